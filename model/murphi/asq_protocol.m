-- spill and fill protocol of the tile manager, message level

const
  TILES: 3;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  LOW_WATER: 1;
  BURSTS: 2;
  MAX_WRITES: 2;
  MAX_READS: 2;
  MAX_ROWS: 2;

type
  tile_t: scalarset(TILES);
  slot_t: scalarset(SLOTS);
  burst_t: 0 .. BURSTS - 1;
  beat_t: 0 .. 2;
  state_t: enum { FREE, WRITING, RESIDENT, READING, SPILLING, SPILLED, FILLING, LOST, ERR };
  xfer_t: enum { IDLE, SPILL, FILL };

  -- copy of tile data with its owner and whether it is the newest version
  data_t: record
    owner: tile_t;
    fresh: boolean;
  end;

  tile_entry_t: record
    state: state_t;
    has_slot: boolean;
    slot: slot_t;
    rows: 1 .. MAX_ROWS;
    pending: 0 .. BURSTS;
    failed: boolean;
  end;

  write_entry_t: record
    tile: tile_t;
    burst: burst_t;
    data: data_t;
    applied: boolean;
    at_loss: boolean;
  end;

  read_entry_t: record
    tile: tile_t;
    burst: burst_t;
    beats: beat_t;
    served: boolean;
    data: data_t;
    at_loss: boolean;
  end;

  staged_entry_t: record
    tile: tile_t;
    burst: burst_t;
    data: data_t;
  end;

var
  -- tile and slot tables
  tile: array [tile_t] of tile_entry_t;
  slot_busy: array [slot_t] of boolean;
  slot_tile: array [slot_t] of tile_t;

  -- request queue and consumer port
  queue: array [0 .. QUEUE_DEPTH - 1] of tile_t;
  queue_count: 0 .. QUEUE_DEPTH;
  rows_sent: 0 .. MAX_ROWS;

  -- transfer sequencer and staging
  xfer: xfer_t;
  xfer_tile: tile_t;
  xfer_slot: slot_t;
  xfer_bursts: 0 .. BURSTS;
  xfer_filled: 0 .. BURSTS;
  xfer_done: boolean;
  staged: array [0 .. BURSTS - 1] of staged_entry_t;
  staged_count: 0 .. BURSTS;

  -- axi master and system cache
  writes: array [0 .. MAX_WRITES - 1] of write_entry_t;
  write_count: 0 .. MAX_WRITES;
  reads: array [0 .. MAX_READS - 1] of read_entry_t;
  read_count: 0 .. MAX_READS;
  memory_written: array [tile_t] of array [burst_t] of boolean;
  memory: array [tile_t] of array [burst_t] of data_t;

  -- lanes
  lane_data: array [slot_t] of data_t;
  write_done: array [slot_t] of boolean;

  -- producer receive state
  in_tile: boolean;
  in_index: tile_t;
  dropping: boolean;

  -- control
  lane_reset: boolean;

  -- environment and reference
  faults_allowed: boolean;
  damaged: array [tile_t] of boolean;
  expected: array [0 .. QUEUE_DEPTH - 1] of tile_t;

function beats_of(b: burst_t): beat_t;
begin
  if b = 0 then
    return 2;
  else
    return 1;
  end;
end;

function free_slots(): 0 .. SLOTS;
var
  count: 0 .. SLOTS;
begin
  count := 0;
  for s: slot_t do
    if !slot_busy[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function queued(t: tile_t): boolean;
begin
  for i: 0 .. QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function responses_at_loss(): boolean;
begin
  for i: 0 .. MAX_WRITES - 1 do
    if i < write_count then
      if writes[i].at_loss then
        return true;
      end;
    end;
  end;
  for i: 0 .. MAX_READS - 1 do
    if i < read_count then
      if reads[i].at_loss then
        return true;
      end;
    end;
  end;
  return false;
end;

function ports_open(): boolean;
begin
  return !lane_reset & !responses_at_loss();
end;

function region_unacknowledged(t: tile_t): boolean;
begin
  for i: 0 .. MAX_WRITES - 1 do
    if i < write_count then
      if writes[i].tile = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- every older copy of the tile becomes stale
procedure new_version(t: tile_t);
begin
  for u: tile_t do
    for b: burst_t do
      if memory_written[u][b] & memory[u][b].owner = t then
        memory[u][b].fresh := false;
      end;
    end;
  end;
  for s: slot_t do
    if !isundefined(lane_data[s].owner) then
      if lane_data[s].owner = t then
        lane_data[s].fresh := false;
      end;
    end;
  end;
  for i: 0 .. MAX_WRITES - 1 do
    if i < write_count & writes[i].data.owner = t then
      writes[i].data.fresh := false;
    end;
  end;
  for i: 0 .. MAX_READS - 1 do
    if i < read_count then
      if reads[i].served then
        if reads[i].data.owner = t then
          reads[i].data.fresh := false;
        end;
      end;
    end;
  end;
  for i: 0 .. BURSTS - 1 do
    if i < staged_count & staged[i].data.owner = t then
      staged[i].data.fresh := false;
    end;
  end;
end;

procedure release_slot(t: tile_t);
var
  s: slot_t;
begin
  s := tile[t].slot;
  slot_busy[s] := false;
  undefine slot_tile[s];
  undefine lane_data[s];
  tile[t].has_slot := false;
  undefine tile[t].slot;
end;

procedure clear_tile(t: tile_t);
begin
  tile[t].state := FREE;
  tile[t].has_slot := false;
  undefine tile[t].slot;
  undefine tile[t].rows;
  undefine tile[t].pending;
  undefine tile[t].failed;
end;

procedure pop_request();
begin
  for i: 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
      expected[i] := expected[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  undefine expected[queue_count];
  rows_sent := 0;
end;

procedure end_transfer();
begin
  xfer := IDLE;
  undefine xfer_tile;
  undefine xfer_slot;
  undefine xfer_bursts;
  undefine xfer_filled;
  xfer_done := false;
end;

procedure finish_spill(t: tile_t);
begin
  tile[t].pending := 0;
  if tile[t].failed then
    tile[t].state := ERR;
  else
    tile[t].state := SPILLED;
  end;
end;

startstate
begin
  for t: tile_t do
    clear_tile(t);
    damaged[t] := false;
    for b: burst_t do
      memory_written[t][b] := false;
      undefine memory[t][b];
    end;
  end;
  for s: slot_t do
    slot_busy[s] := false;
    undefine slot_tile[s];
    undefine lane_data[s];
    write_done[s] := false;
  end;
  undefine queue;
  undefine expected;
  queue_count := 0;
  rows_sent := 0;
  undefine staged;
  staged_count := 0;
  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;
  end_transfer();
  in_tile := false;
  undefine in_index;
  dropping := false;
  lane_reset := false;
  faults_allowed := true;
end;

-- producer

ruleset t: tile_t; s: slot_t; last: boolean do
  rule "first row"
    !in_tile & ports_open() & tile[t].state = FREE & !slot_busy[s]
  ==>
  begin
    new_version(t);
    tile[t].state := WRITING;
    tile[t].has_slot := true;
    tile[t].slot := s;
    slot_busy[s] := true;
    slot_tile[s] := t;
    lane_data[s].owner := t;
    lane_data[s].fresh := true;
    if last then
      tile[t].rows := 1;
      write_done[s] := true;
    else
      in_tile := true;
      in_index := t;
    end;
  end;
end;

rule "last row"
  in_tile & ports_open()
==>
var
  t: tile_t;
begin
  if dropping then
    dropping := false;
  else
    t := in_index;
    assert "row for a tile not being written" tile[t].state = WRITING;
    tile[t].rows := MAX_ROWS;
    write_done[tile[t].slot] := true;
  end;
  in_tile := false;
  undefine in_index;
end;

-- lanes report a tile complete in every lane

ruleset s: slot_t do
  rule "write done"
    write_done[s]
  ==>
  var
    t: tile_t;
  begin
    assert "write done for an idle slot" slot_busy[s];
    t := slot_tile[s];
    assert "write done for a tile not being written" tile[t].state = WRITING;
    tile[t].state := RESIDENT;
    write_done[s] := false;
  end;
end;

-- consumer

ruleset t: tile_t do
  rule "request"
    queue_count < QUEUE_DEPTH & ports_open()
  ==>
  begin
    queue[queue_count] := t;
    expected[queue_count] := t;
    queue_count := queue_count + 1;
  end;
end;

rule "start read"
  queue_count > 0 & tile[queue[0]].state = RESIDENT
==>
begin
  tile[queue[0]].state := READING;
  rows_sent := 0;
end;

rule "data row"
  queue_count > 0 & tile[queue[0]].state = READING
==>
var
  t: tile_t;
  row: data_t;
begin
  t := queue[0];
  assert "row out of order" t = expected[0];
  row := lane_data[tile[t].slot];
  assert "row of another tile" row.owner = t;
  assert "stale row" row.fresh;
  rows_sent := rows_sent + 1;
  cover "filled tile read" rows_sent = tile[t].rows & memory_written[t][0];
  if rows_sent = tile[t].rows then
    release_slot(t);
    clear_tile(t);
    pop_request();
  end;
end;

rule "error row"
  queue_count > 0 & (tile[queue[0]].state = LOST | tile[queue[0]].state = ERR)
==>
var
  t: tile_t;
begin
  t := queue[0];
  cover "error row" true;
  assert "row out of order" t = expected[0];
  assert "error row for a sound tile" damaged[t];
  damaged[t] := false;
  clear_tile(t);
  pop_request();
end;

-- spill

ruleset t: tile_t do
  rule "start spill"
    xfer = IDLE & staged_count = 0 & ports_open() &
    free_slots() < LOW_WATER &
    tile[t].state = RESIDENT & !queued(t)
  ==>
  begin
    tile[t].state := SPILLING;
    tile[t].pending := BURSTS;
    tile[t].failed := false;
    xfer := SPILL;
    xfer_tile := t;
    xfer_slot := tile[t].slot;
    xfer_bursts := 0;
    xfer_done := false;
  end;
end;

rule "lane sends burst"
  xfer = SPILL & !xfer_done & staged_count < BURSTS
==>
begin
  staged[staged_count].tile := xfer_tile;
  staged[staged_count].burst := xfer_bursts;
  staged[staged_count].data := lane_data[xfer_slot];
  staged_count := staged_count + 1;
  xfer_bursts := xfer_bursts + 1;
  if xfer_bursts = BURSTS then
    xfer_done := true;
  end;
end;

-- the slot is freed once every beat is staged
rule "spill transfer done"
  xfer = SPILL & xfer_done
==>
var
  t: tile_t;
begin
  t := xfer_tile;
  assert "transfer done for a tile not spilling" tile[t].state = SPILLING & tile[t].has_slot;
  release_slot(t);
  if tile[t].pending = 0 then
    finish_spill(t);
  end;
  end_transfer();
end;

rule "issue write"
  staged_count > 0 & write_count < MAX_WRITES
==>
begin
  writes[write_count].tile := staged[0].tile;
  writes[write_count].burst := staged[0].burst;
  writes[write_count].data := staged[0].data;
  writes[write_count].applied := false;
  writes[write_count].at_loss := false;
  write_count := write_count + 1;
  for i: 0 .. BURSTS - 2 do
    if i + 1 < staged_count then
      staged[i] := staged[i + 1];
    end;
  end;
  staged_count := staged_count - 1;
  undefine staged[staged_count];
end;

ruleset i: 0 .. MAX_WRITES - 1 do
  rule "cache applies write"
    i < write_count & !writes[i].applied & (i = 0 | writes[i - 1].applied)
  ==>
  begin
    memory_written[writes[i].tile][writes[i].burst] := true;
    memory[writes[i].tile][writes[i].burst] := writes[i].data;
    writes[i].applied := true;
  end;
end;

ruleset bad: boolean do
  rule "write response"
    write_count > 0 & writes[0].applied & (!bad | faults_allowed)
  ==>
  var
    t: tile_t;
    late: boolean;
  begin
    t := writes[0].tile;
    late := writes[0].at_loss;
    for i: 0 .. MAX_WRITES - 2 do
      if i + 1 < write_count then
        writes[i] := writes[i + 1];
      end;
    end;
    write_count := write_count - 1;
    undefine writes[write_count];
    cover "spill survives a lane reset" late & tile[t].state = SPILLING;
    cover "spill error" bad & tile[t].state = SPILLING;
    if tile[t].state != SPILLING then
      assert "write response for a tile not spilling" late;
      assert "late write response for a live tile" tile[t].state = LOST | tile[t].state = FREE;
    else
      if bad then
        tile[t].failed := true;
        damaged[t] := true;
      end;
      tile[t].pending := tile[t].pending - 1;
      if tile[t].pending = 0 & !tile[t].has_slot then
        finish_spill(t);
      end;
    end;
  end;
end;

-- fill

ruleset i: 0 .. QUEUE_DEPTH - 1; s: slot_t do
  rule "start fill"
    xfer = IDLE & ports_open() & i < queue_count & !slot_busy[s] &
    tile[queue[i]].state = SPILLED &
    (forall j: 0 .. QUEUE_DEPTH - 1 do j >= i | tile[queue[j]].state != SPILLED end)
  ==>
  var
    t: tile_t;
  begin
    t := queue[i];
    cover "fill ahead of the head request" i > 0;
    tile[t].state := FILLING;
    tile[t].has_slot := true;
    tile[t].slot := s;
    tile[t].pending := BURSTS;
    tile[t].failed := false;
    slot_busy[s] := true;
    slot_tile[s] := t;
    lane_data[s].owner := t;
    lane_data[s].fresh := true;
    xfer := FILL;
    xfer_tile := t;
    xfer_slot := s;
    xfer_bursts := 0;
    xfer_filled := 0;
    xfer_done := false;
  end;
end;

rule "issue read"
  xfer = FILL & xfer_bursts < BURSTS & read_count < MAX_READS
==>
begin
  assert "fill reads a region with unacknowledged writes" !region_unacknowledged(xfer_tile);
  reads[read_count].tile := xfer_tile;
  reads[read_count].burst := xfer_bursts;
  reads[read_count].beats := beats_of(xfer_bursts);
  reads[read_count].served := false;
  undefine reads[read_count].data;
  reads[read_count].at_loss := false;
  read_count := read_count + 1;
  xfer_bursts := xfer_bursts + 1;
end;

ruleset i: 0 .. MAX_READS - 1 do
  rule "cache serves read"
    i < read_count & !reads[i].served & (i = 0 | reads[i - 1].served)
  ==>
  begin
    if memory_written[reads[i].tile][reads[i].burst] then
      reads[i].data := memory[reads[i].tile][reads[i].burst];
    else
      reads[i].data.owner := reads[i].tile;
      reads[i].data.fresh := false;
    end;
    reads[i].served := true;
  end;
end;

ruleset bad: boolean do
  rule "read beat"
    read_count > 0 & reads[0].served & (!bad | faults_allowed)
  ==>
  var
    t: tile_t;
    beat: data_t;
    late: boolean;
    last: boolean;
  begin
    t := reads[0].tile;
    beat := reads[0].data;
    late := reads[0].at_loss;
    reads[0].beats := reads[0].beats - 1;
    last := reads[0].beats = 0;
    if last then
      for i: 0 .. MAX_READS - 2 do
        if i + 1 < read_count then
          reads[i].tile := reads[i + 1].tile;
          reads[i].burst := reads[i + 1].burst;
          reads[i].beats := reads[i + 1].beats;
          reads[i].served := reads[i + 1].served;
          reads[i].at_loss := reads[i + 1].at_loss;
          if reads[i + 1].served then
            reads[i].data := reads[i + 1].data;
          else
            undefine reads[i].data;
          end;
        end;
      end;
      read_count := read_count - 1;
      undefine reads[read_count];
    end;
    cover "read data of a lost fill dropped" late;
    cover "fill error" bad & !late;
    if late then
      assert "late read data for a live tile" tile[t].state = LOST | tile[t].state = FREE;
    else
      assert "read data for a tile not filling" tile[t].state = FILLING & xfer = FILL & xfer_tile = t;
      if bad then
        tile[t].failed := true;
        damaged[t] := true;
      end;
      if !(beat.owner = t & beat.fresh) then
        lane_data[xfer_slot] := beat;
      end;
      if last then
        tile[t].pending := tile[t].pending - 1;
        xfer_filled := xfer_filled + 1;
        if xfer_filled = BURSTS then
          xfer_done := true;
        end;
      end;
    end;
  end;
end;

-- a failed fill keeps its slot until the lanes have taken every chunk
rule "fill transfer done"
  xfer = FILL & xfer_done
==>
var
  t: tile_t;
begin
  t := xfer_tile;
  assert "transfer done for a tile not filling" tile[t].state = FILLING & tile[t].pending = 0;
  if tile[t].failed then
    release_slot(t);
    tile[t].state := ERR;
  else
    tile[t].state := RESIDENT;
  end;
  undefine tile[t].pending;
  end_transfer();
end;

-- lane reset or isolation

rule "lane reset"
  !lane_reset & faults_allowed
==>
var
  kept: 0 .. BURSTS;
begin
  -- a spilling tile whose every beat is staged has left its slot and goes on
  for t: tile_t do
    if tile[t].has_slot | tile[t].state = READING then
      tile[t].state := LOST;
      tile[t].has_slot := false;
      undefine tile[t].slot;
      undefine tile[t].pending;
      undefine tile[t].failed;
      undefine tile[t].rows;
      damaged[t] := true;
    end;
  end;
  for s: slot_t do
    slot_busy[s] := false;
    undefine slot_tile[s];
    undefine lane_data[s];
    write_done[s] := false;
  end;
  end_transfer();
  kept := 0;
  for i: 0 .. BURSTS - 1 do
    if i < staged_count then
      if tile[staged[i].tile].state = SPILLING then
        staged[kept] := staged[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0 .. BURSTS - 1 do
    if i >= kept then
      undefine staged[i];
    end;
  end;
  staged_count := kept;
  for i: 0 .. MAX_WRITES - 1 do
    if i < write_count then
      writes[i].at_loss := true;
    end;
  end;
  for i: 0 .. MAX_READS - 1 do
    if i < read_count then
      reads[i].at_loss := true;
    end;
  end;
  if in_tile then
    dropping := true;
    undefine in_index;
  end;
  lane_reset := true;
end;

rule "lane reset released"
  lane_reset
==>
begin
  lane_reset := false;
end;

-- from here on no lane reset and no error response
rule "faults end"
  faults_allowed
==>
begin
  faults_allowed := false;
end;

-- ownership

invariant "slot table and tile table agree"
  forall s: slot_t do
    slot_busy[s] ->
      (tile[slot_tile[s]].has_slot & tile[slot_tile[s]].slot = s)
  end;

invariant "a tile is in at most one slot"
  forall t: tile_t do
    tile[t].has_slot -> (slot_busy[tile[t].slot] & slot_tile[tile[t].slot] = t)
  end;

invariant "slot held exactly by lane-held states"
  forall t: tile_t do
    tile[t].has_slot =
      (tile[t].state = WRITING | tile[t].state = RESIDENT | tile[t].state = READING |
       tile[t].state = FILLING | (tile[t].state = SPILLING & xfer = SPILL & xfer_tile = t))
  end;

-- data

invariant "resident tile holds its own current data"
  forall t: tile_t do
    (tile[t].state = RESIDENT | tile[t].state = READING |
     (tile[t].state = SPILLING & tile[t].has_slot)) ->
      (lane_data[tile[t].slot].owner = t & lane_data[tile[t].slot].fresh)
  end;

invariant "spilled tile is current in the cache"
  forall t: tile_t do
    tile[t].state = SPILLED ->
      (!region_unacknowledged(t) &
       forall b: burst_t do
         memory_written[t][b] & memory[t][b].owner = t & memory[t][b].fresh
       end)
  end;

invariant "ports closed while lane reset is asserted"
  lane_reset -> !ports_open();

-- progress without further faults
liveness "every request completes and the sequencer goes idle"
  faults_allowed |
  (queue_count = 0 & xfer = IDLE & write_count = 0 & read_count = 0 & !lane_reset &
   forall t: tile_t do
     tile[t].state != SPILLING & tile[t].state != FILLING & tile[t].state != WRITING
   end);
