-- tile manager pipeline, one rule firing per clock cycle

const
  TILES: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  LOW_WATER: 1;
  WRITE_BUFFER: 3;

type
  tile_t: 0 .. TILES - 1;
  slot_t: 0 .. SLOTS - 1;
  position_t: 0 .. QUEUE_DEPTH - 1;
  slot_state_t: enum { S_FREE, S_WRITING, S_RESIDENT, S_READING, S_SPILLING, S_FILLING };
  table_state_t: enum { T_NONE, T_IN_SLOT, T_SPILLING, T_SPILLED, T_LOST };
  class_t: enum { C_UNKNOWN, C_WAIT, C_SLOT, C_SPILLED, C_BAD };
  xfer_t: enum { X_IDLE, X_SPILL, X_FILL };

  slot_entry_t: record
    state: slot_state_t;
    tile: tile_t;
    current: boolean;
    done_pending: boolean;
  end;

  request_t: record
    tile: tile_t;
    class: class_t;
    slot: slot_t;
  end;

  table_write_t: record
    tile: tile_t;
    state: table_state_t;
  end;

  machine_t: record
    -- tile table, valid vector in flops and state in the single-port SRAM
    valid: array [tile_t] of boolean;
    table: array [tile_t] of table_state_t;
    pending_writes: array [0 .. WRITE_BUFFER - 1] of table_write_t;
    pending_count: 0 .. WRITE_BUFFER;

    -- slot table in flops, with the lanes' copy of each slot
    slot: array [slot_t] of slot_entry_t;

    -- request queue
    queue: array [position_t] of request_t;
    queue_count: 0 .. QUEUE_DEPTH;

    -- lookup pipeline, slot search and SRAM read then classify
    lookup_valid: boolean;
    lookup_position: position_t;
    lookup_tile: tile_t;
    lookup_hit: boolean;
    lookup_slot: slot_t;
    lookup_table_valid: boolean;
    lookup_table_state: table_state_t;

    -- read assembly, cleared with the lanes
    read_active: boolean;

    -- victim selection, one cycle ahead of the spill start
    victim_valid: boolean;
    victim_slot: slot_t;

    -- transfer sequencer and axi master
    xfer: xfer_t;
    xfer_slot: slot_t;
    xfer_tile: tile_t;
    write_outstanding: boolean;
    write_tile: tile_t;
    write_current: boolean;
    write_at_loss: boolean;
    read_outstanding: boolean;
    read_tile: tile_t;
    read_at_loss: boolean;
    fill_data_in: boolean;

    -- lane reset and loss marking
    lane_reset: boolean;
    marking: boolean;
    mark_slot: slot_t;

    -- system cache contents and reference state
    region_current: array [tile_t] of boolean;
    damaged: array [tile_t] of boolean;
    expected: array [position_t] of tile_t;
    faults_allowed: boolean;
  end;

var
  m: machine_t;

function ports_open(o: machine_t): boolean;
begin
  return !o.lane_reset & !o.marking &
         !(o.write_outstanding & o.write_at_loss) &
         !(o.read_outstanding & o.read_at_loss);
end;

function free_slots(o: machine_t): 0 .. SLOTS;
var
  count: 0 .. SLOTS;
begin
  count := 0;
  for s: slot_t do
    if o.slot[s].state = S_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_slot(o: machine_t; t: tile_t): boolean;
begin
  return exists s: slot_t do o.slot[s].state != S_FREE & o.slot[s].tile = t end;
end;

function queued(o: machine_t; t: tile_t): boolean;
begin
  return exists p: position_t do p < o.queue_count & o.queue[p].tile = t end;
end;

procedure clear_slot(s: slot_t);
begin
  m.slot[s].state := S_FREE;
  m.slot[s].tile := 0;
  m.slot[s].current := false;
  m.slot[s].done_pending := false;
end;

procedure clear_lookup();
begin
  m.lookup_valid := false;
  m.lookup_position := 0;
  m.lookup_tile := 0;
  m.lookup_hit := false;
  m.lookup_slot := 0;
  m.lookup_table_valid := false;
  m.lookup_table_state := T_NONE;
end;

procedure clear_request(p: position_t);
begin
  m.queue[p].tile := 0;
  m.queue[p].class := C_UNKNOWN;
  m.queue[p].slot := 0;
  m.expected[p] := 0;
end;

procedure table_write(t: tile_t; state: table_state_t);
begin
  assert "tile table write buffer overflow" m.pending_count < WRITE_BUFFER;
  m.pending_writes[m.pending_count].tile := t;
  m.pending_writes[m.pending_count].state := state;
  m.pending_count := m.pending_count + 1;
end;

-- every state change of a tile sends its queued requests back to lookup
procedure touch(t: tile_t; var touched: array [tile_t] of boolean);
begin
  touched[t] := true;
  for p: position_t do
    if p < m.queue_count & m.queue[p].tile = t then
      m.queue[p].class := C_UNKNOWN;
      m.queue[p].slot := 0;
    end;
  end;
end;

procedure pop_request();
begin
  for p: position_t do
    if p + 1 < QUEUE_DEPTH then
      m.queue[p] := m.queue[p + 1];
      m.expected[p] := m.expected[p + 1];
    end;
  end;
  clear_request(QUEUE_DEPTH - 1);
  m.queue_count := m.queue_count - 1;
end;

startstate
begin
  for t: tile_t do
    m.valid[t] := false;
    m.table[t] := T_NONE;
    m.region_current[t] := false;
    m.damaged[t] := false;
  end;
  for i: 0 .. WRITE_BUFFER - 1 do
    m.pending_writes[i].tile := 0;
    m.pending_writes[i].state := T_NONE;
  end;
  m.pending_count := 0;
  for s: slot_t do
    clear_slot(s);
  end;
  for p: position_t do
    clear_request(p);
  end;
  m.queue_count := 0;
  clear_lookup();
  m.read_active := false;
  m.victim_valid := false;
  m.victim_slot := 0;
  m.xfer := X_IDLE;
  m.xfer_slot := 0;
  m.xfer_tile := 0;
  m.write_outstanding := false;
  m.write_tile := 0;
  m.write_current := false;
  m.write_at_loss := false;
  m.read_outstanding := false;
  m.read_tile := 0;
  m.read_at_loss := false;
  m.fill_data_in := false;
  m.lane_reset := false;
  m.marking := false;
  m.mark_slot := 0;
  m.faults_allowed := true;
end;

-- inputs of one cycle are a producer row, a consumer request, a lane event
-- (1 write done, 2 transfer done), an axi event (1 B, 2 R) and the lane reset
ruleset produce: 0 .. TILES; request: 0 .. TILES; lane: 0 .. 2; axi: 0 .. 2; reset: boolean do
rule "cycle"
  (produce = 0 |
   (ports_open(m) & !m.valid[produce - 1] & !in_slot(m, produce - 1) & free_slots(m) > 0)) &
  (request = 0 | (ports_open(m) & m.queue_count < QUEUE_DEPTH)) &
  (lane != 1 | (!m.lane_reset & exists s: slot_t do m.slot[s].done_pending end)) &
  (lane != 2 | (!m.lane_reset & (m.xfer = X_SPILL | (m.xfer = X_FILL & m.fill_data_in)))) &
  (axi != 1 | m.write_outstanding) &
  (axi != 2 | (m.read_outstanding & !m.fill_data_in)) &
  (!reset | m.faults_allowed | m.lane_reset)
==>
var
  o: machine_t;
  touched: array [tile_t] of boolean;
  t: tile_t;
  s: slot_t;
  found: boolean;
  popped: boolean;
  port_busy: boolean;
  class: class_t;
  started: boolean;
  kept: 0 .. WRITE_BUFFER;
  waiting: 0 .. WRITE_BUFFER;
begin
  o := m;
  for u: tile_t do
    touched[u] := false;
  end;
  popped := false;
  port_busy := false;
  waiting := o.pending_count;

  -- lane reset and loss marking, one slot per cycle
  m.lane_reset := reset;
  if reset & !o.lane_reset then
    m.marking := true;
    m.mark_slot := 0;
    if o.write_outstanding then
      m.write_at_loss := true;
    end;
    if o.read_outstanding then
      m.read_at_loss := true;
    end;

  end;
  if reset then
    for u: slot_t do
      m.slot[u].current := false;
      m.slot[u].done_pending := false;
    end;
    m.xfer := X_IDLE;
    m.xfer_slot := 0;
    m.xfer_tile := 0;
    m.fill_data_in := false;
    m.read_active := false;
  end;
  if o.marking then
    s := o.mark_slot;
    if o.slot[s].state != S_FREE then
      t := o.slot[s].tile;
      m.table[t] := T_LOST;
      m.valid[t] := true;
      m.damaged[t] := true;
      clear_slot(s);
      touch(t, touched);
      port_busy := true;
    end;
    if o.mark_slot = SLOTS - 1 then
      m.marking := false;
      m.mark_slot := 0;
    else
      m.mark_slot := o.mark_slot + 1;
    end;
  end;

  -- lanes report a tile written
  if lane = 1 then
    found := false;
    for u: slot_t do
      if !found & o.slot[u].done_pending then
        found := true;
        s := u;
      end;
    end;
    t := o.slot[s].tile;
    assert "write done for a slot not being written" o.slot[s].state = S_WRITING;
    m.slot[s].state := S_RESIDENT;
    m.slot[s].done_pending := false;
    m.valid[t] := true;
    table_write(t, T_IN_SLOT);
    touch(t, touched);
  end;

  -- lanes report a transfer done
  if lane = 2 then
    s := o.xfer_slot;
    t := o.xfer_tile;
    if o.xfer = X_SPILL then
      assert "spill done for a slot not spilling" o.slot[s].state = S_SPILLING & o.slot[s].tile = t;
      assert "write issued with a write outstanding" !o.write_outstanding;
      m.write_outstanding := true;
      m.write_tile := t;
      m.write_current := o.slot[s].current;
      m.write_at_loss := false;
      clear_slot(s);
      table_write(t, T_SPILLING);
    else
      assert "fill done for a slot not filling" o.slot[s].state = S_FILLING & o.slot[s].tile = t;
      m.slot[s].state := S_RESIDENT;
      m.fill_data_in := false;
    end;
    m.xfer := X_IDLE;
    m.xfer_slot := 0;
    m.xfer_tile := 0;
    touch(t, touched);
  end;

  -- write response, the burst is in the cache from here on
  if axi = 1 then
    t := o.write_tile;
    cover "spill completes across a lane reset" o.write_at_loss;
    m.region_current[t] := o.write_current;
    m.write_outstanding := false;
    m.write_tile := 0;
    m.write_current := false;
    m.write_at_loss := false;
    table_write(t, T_SPILLED);
    touch(t, touched);
  end;

  -- read data go to the lanes unless the fill was lost
  if axi = 2 then
    t := o.read_tile;
    if !o.read_at_loss & !reset then
      assert "read data for a tile not filling" o.xfer = X_FILL & o.xfer_tile = t;
      m.slot[o.xfer_slot].current := o.region_current[t];
      m.fill_data_in := true;
    end;
    m.read_outstanding := false;
    m.read_tile := 0;
    m.read_at_loss := false;
  end;

  -- consumer port sends the row read last cycle or an error row
  if o.queue_count > 0 & !popped then
    t := o.queue[0].tile;
    s := o.queue[0].slot;
    if o.queue[0].class = C_SLOT & o.slot[s].state = S_READING & o.read_active & !o.lane_reset then
      assert "row out of order" t = o.expected[0];
      assert "row of another tile" o.slot[s].tile = t;
      assert "stale row" o.slot[s].current;
      cover "filled tile read" o.region_current[t];
      clear_slot(s);
      m.read_active := false;
      m.valid[t] := false;
      pop_request();
      popped := true;
      touch(t, touched);
    elsif o.queue[0].class = C_BAD then
      assert "row out of order" t = o.expected[0];
      assert "error row for a sound tile" o.damaged[t];
      cover "error row" true;
      m.damaged[t] := false;
      m.valid[t] := false;
      pop_request();
      popped := true;
      touch(t, touched);
    end;
  end;

  -- start of a read for the head request
  if !popped & o.queue_count > 0 & !o.lane_reset & !o.marking then
    if o.queue[0].class = C_SLOT & o.slot[o.queue[0].slot].state = S_RESIDENT &
       m.slot[o.queue[0].slot].state = S_RESIDENT then
      s := o.queue[0].slot;
      assert "read of a slot of another tile" o.slot[s].tile = o.queue[0].tile;
      m.slot[s].state := S_READING;
      m.read_active := !reset;
    end;
  end;

  -- spill start from the victim chosen last cycle; a request taken since
  -- then cancels it, so the queue is searched again here
  started := false;
  cover "victim dropped for a new request"
    o.victim_valid & queued(o, o.slot[o.victim_slot].tile);
  if o.victim_valid & o.xfer = X_IDLE & m.xfer = X_IDLE & !o.write_outstanding &
     ports_open(o) & !reset & o.slot[o.victim_slot].state = S_RESIDENT &
     m.slot[o.victim_slot].state = S_RESIDENT & !queued(o, o.slot[o.victim_slot].tile) then
    s := o.victim_slot;
    t := o.slot[s].tile;
    assert "victim has a queued request" !queued(m, t);
    cover "spill started" true;
    m.slot[s].state := S_SPILLING;
    m.xfer := X_SPILL;
    m.xfer_slot := s;
    m.xfer_tile := t;
    touch(t, touched);
    started := true;
  end;

  -- fill start for the first queued request of a spilled tile
  if !started & o.xfer = X_IDLE & m.xfer = X_IDLE & !o.read_outstanding &
     ports_open(o) & !reset then
    found := false;
    for p: position_t do
      if !found & p < m.queue_count then
        if m.queue[p].class = C_SPILLED then
          found := true;
          t := m.queue[p].tile;
        end;
      end;
    end;
    if found then
      found := false;
      for u: slot_t do
        if !found & m.slot[u].state = S_FREE & o.slot[u].state = S_FREE then
          found := true;
          s := u;
        end;
      end;
      if found then
        assert "fill reads a region with an unacknowledged write"
          !(m.write_outstanding & m.write_tile = t);
        assert "fill of a tile already in a slot" !in_slot(m, t);
        cover "fill started" true;
        m.slot[s].state := S_FILLING;
        m.slot[s].tile := t;
        m.slot[s].current := false;
        m.xfer := X_FILL;
        m.xfer_slot := s;
        m.xfer_tile := t;
        m.read_outstanding := true;
        m.read_tile := t;
        m.read_at_loss := false;
        m.fill_data_in := false;
        touch(t, touched);
      end;
    end;
  end;

  -- victim selection for the next cycle
  m.victim_valid := false;
  m.victim_slot := 0;
  if free_slots(o) < LOW_WATER then
    found := false;
    for u: slot_t do
      if !found & o.slot[u].state = S_RESIDENT & !queued(o, o.slot[u].tile) then
        found := true;
        m.victim_valid := true;
        m.victim_slot := u;
      end;
    end;
  end;

  -- producer writes a one-row tile into the lowest free slot
  if produce > 0 then
    t := produce - 1;
    found := false;
    for u: slot_t do
      if !found & o.slot[u].state = S_FREE & m.slot[u].state = S_FREE then
        found := true;
        s := u;
      end;
    end;
    if found then
      m.slot[s].state := S_WRITING;
      m.slot[s].tile := t;
      m.slot[s].current := !reset;
      m.slot[s].done_pending := !reset;
      m.region_current[t] := false;
      if m.write_outstanding & m.write_tile = t then
        m.write_current := false;
      end;
      touch(t, touched);
    end;
  end;

  -- classify the lookup issued last cycle
  cover "lookup cancelled by a change of its tile" o.lookup_valid & !popped & touched[o.lookup_tile];
  if o.lookup_valid & !popped & !touched[o.lookup_tile] then
    if o.lookup_hit then
      class := C_SLOT;
    elsif !o.lookup_table_valid then
      class := C_WAIT;
    else
      switch o.lookup_table_state
        case T_SPILLING:
          class := C_WAIT;
        case T_SPILLED:
          class := C_SPILLED;
        case T_LOST:
          class := C_BAD;
        else
          class := C_UNKNOWN;
      end;
    end;
    m.queue[o.lookup_position].class := class;
    if class = C_SLOT then
      m.queue[o.lookup_position].slot := o.lookup_slot;
    end;
  end;

  -- completion writes still buffered at the loss would land after the
  -- lost marks, so they are dropped, also the one taken this cycle
  if reset & !o.lane_reset then
    cover "completion write dropped at a loss"
      exists i: 0 .. WRITE_BUFFER - 1 do i < m.pending_count & m.pending_writes[i].state = T_IN_SLOT end;
    kept := 0;
    waiting := 0;
    for i: 0 .. WRITE_BUFFER - 1 do
      if i < m.pending_count & m.pending_writes[i].state != T_IN_SLOT then
        m.pending_writes[kept] := m.pending_writes[i];
        kept := kept + 1;
        if i < o.pending_count then
          waiting := waiting + 1;
        end;
      end;
    end;
    for i: 0 .. WRITE_BUFFER - 1 do
      if i >= kept then
        m.pending_writes[i].tile := 0;
        m.pending_writes[i].state := T_NONE;
      end;
    end;
    m.pending_count := kept;
  end;

  -- tile table port, buffered writes ahead of a lookup read
  clear_lookup();
  if !port_busy & waiting > 0 then
    m.table[m.pending_writes[0].tile] := m.pending_writes[0].state;
    for i: 0 .. WRITE_BUFFER - 2 do
      m.pending_writes[i] := m.pending_writes[i + 1];
    end;
    m.pending_writes[WRITE_BUFFER - 1].tile := 0;
    m.pending_writes[WRITE_BUFFER - 1].state := T_NONE;
    m.pending_count := m.pending_count - 1;
    port_busy := true;
  end;
  if !port_busy & o.pending_count = 0 then
    found := false;
    for p: position_t do
      if !found & p < m.queue_count then
        if m.queue[p].class = C_UNKNOWN & !touched[m.queue[p].tile] then
          found := true;
          t := m.queue[p].tile;
          m.lookup_valid := true;
          m.lookup_position := p;
          m.lookup_tile := t;
          for u: slot_t do
            if o.slot[u].state != S_FREE & o.slot[u].tile = t then
              m.lookup_hit := true;
              m.lookup_slot := u;
            end;
          end;
          m.lookup_table_valid := o.valid[t];
          m.lookup_table_state := o.table[t];
        end;
      end;
    end;
  end;

  -- consumer request
  if request > 0 then
    m.queue[m.queue_count].tile := request - 1;
    m.queue[m.queue_count].class := C_UNKNOWN;
    m.queue[m.queue_count].slot := 0;
    m.expected[m.queue_count] := request - 1;
    m.queue_count := m.queue_count + 1;
  end;
end;
end;

rule "faults end"
  m.faults_allowed
==>
begin
  m.faults_allowed := false;
end;

invariant "a tile is in at most one slot"
  forall a: slot_t do
    forall b: slot_t do
      (a != b & m.slot[a].state != S_FREE & m.slot[b].state != S_FREE) ->
        m.slot[a].tile != m.slot[b].tile
    end
  end;

invariant "lane-held tile holds its own current data once marking is over"
  forall s: slot_t do
    (!m.lane_reset & !m.marking) &
    (m.slot[s].state = S_RESIDENT | m.slot[s].state = S_READING |
     m.slot[s].state = S_SPILLING) -> m.slot[s].current
  end;

invariant "a request classed in a slot names that tile's slot"
  forall p: position_t do
    (p < m.queue_count & m.queue[p].class = C_SLOT) ->
      (m.slot[m.queue[p].slot].state != S_FREE & m.slot[m.queue[p].slot].tile = m.queue[p].tile)
  end;

invariant "a spilled tile is current in the cache"
  forall t: tile_t do
    (m.table[t] = T_SPILLED & m.valid[t] & !in_slot(m, t)) -> m.region_current[t]
  end;

liveness "every request completes and the tile manager goes idle"
  m.faults_allowed |
  (m.queue_count = 0 & m.xfer = X_IDLE & !m.write_outstanding & !m.read_outstanding &
   !m.lane_reset & !m.marking & m.pending_count = 0 &
   forall s: slot_t do m.slot[s].state != S_WRITING end);
