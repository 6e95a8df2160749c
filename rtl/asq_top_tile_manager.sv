module asq_top_tile_manager (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         lane_rst,
  input  logic         lane_rst_next,

  input  logic         cfg_enable,
  input  logic         cfg_drain,
  input  logic [4:0]   cfg_low_water,

  // producer side
  output logic [255:0] tile_valid,
  output logic         free_valid,
  output logic [7:0]   free_tile,
  output logic         slot_available,
  output logic [3:0]   slot_index,
  output logic         alloc_block,
  output logic         ports_closed,
  output logic         producer_allow,
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tile,
  input  logic         end_valid,
  input  logic [3:0]   end_slot,
  input  logic [6:0]   end_rows,
  input  logic         end_overflow,

  input  logic [3:0]   wr_done_valid,
  input  logic [15:0]  wr_done_slot,
  input  logic [27:0]  wr_done_words,

  // consumer requests
  input  logic         cons_req_valid,
  output logic         cons_req_ready,
  input  logic [7:0]   cons_req_tile,

  output logic [3:0]   rd_cmd_valid,
  output logic [15:0]  rd_cmd_slot,
  output logic [27:0]  rd_cmd_rows,
  input  logic [3:0]   rd_cmd_credit,

  output logic         deliver_valid,
  output logic [7:0]   deliver_tile,
  output logic [3:0]   deliver_slot,
  output logic         deliver_has_slot,
  output logic         deliver_error,
  input  logic         deliver_pop,

  input  logic         done_valid,
  input  logic [7:0]   done_tile,
  input  logic [3:0]   done_slot,
  input  logic         done_has_slot,
  input  logic         delivery_cut,
  input  logic [1:0]   ending_valid,
  input  logic [15:0]  ending_tile,

  // transfers
  output logic         xfer_start,
  output logic         xfer_fill,
  output logic [3:0]   xfer_slot,
  output logic [7:0]   xfer_tile,
  output logic [6:0]   xfer_words,
  output logic [27:0]  xfer_lane_words,
  output logic [4:0]   xfer_bitmaps,
  output logic [8:0]   xfer_beats,
  input  logic         xfer_busy,
  input  logic         spill_staged,
  input  logic [3:0]   spill_staged_slot,
  input  logic         fill_done,
  input  logic [3:0]   fill_done_slot,
  input  logic         fill_done_error,

  input  logic         spill_done_valid,
  input  logic [7:0]   spill_done_tile,
  input  logic         spill_done_error,
  output logic         spill_done_ready,
  output logic         loss_start,
  input  logic         loss_wait,

  // status
  output logic [4:0]   free_slots,
  output logic         lanes_empty,
  output logic [3:0]   queued,
  output logic [4:0]   lost_event
);

  localparam logic [2:0] WRITING = 3'd0;
  localparam logic [2:0] RESIDENT = 3'd1;
  localparam logic [2:0] READING = 3'd2;
  localparam logic [2:0] SPILLING = 3'd3;
  localparam logic [2:0] FILLING = 3'd4;
  localparam logic [2:0] ERROR_WRITE = 3'd5;

  // table states of a valid index outside the slots
  localparam logic [3:0] TABLE_SPILLED = 4'd1;
  localparam logic [3:0] TABLE_LOST = 4'd2;
  localparam logic [3:0] TABLE_ERROR = 4'd3;

  // slot table
  logic [15:0] slot_busy;
  logic [7:0]  slot_tile [16];
  logic [2:0]  slot_state [16];
  logic [6:0]  slot_rows [16];
  logic [6:0]  slot_words [16][4];
  logic [6:0]  slot_max_words [16];
  logic [3:0]  slot_done [16];
  logic [15:0] slot_written;
  logic [15:0] slot_overflow;
  logic [15:0] slot_requested;
  logic [15:0] slot_newer [16];

  // request queue
  logic        push_valid;
  logic [7:0]  push_tile;
  logic        head_valid;
  logic [7:0]  head_tile;
  logic        serve;
  logic        serve_lane_read;
  logic [3:0]  serve_slot;
  logic        scan_valid;
  logic [7:0]  scan_tile;
  logic        scan_at_head;
  logic        scan_advance;
  logic [15:0] waiting_mask;
  logic [15:0] delivery_mask;
  logic [7:0]  entry_tile [16];
  logic [4:0]  converted_count;

  asq_top_request_queue u_queue (
    .clk              (clk),
    .rst              (rst),
    .lane_rst         (lane_rst),
    .push_valid       (push_valid),
    .push_tile        (push_tile),
    .head_valid       (head_valid),
    .head_tile        (head_tile),
    .serve            (serve),
    .serve_lane_read  (serve_lane_read),
    .serve_slot       (serve_slot),
    .scan_valid       (scan_valid),
    .scan_tile        (scan_tile),
    .scan_at_head     (scan_at_head),
    .scan_advance     (scan_advance),
    .deliver_valid    (deliver_valid),
    .deliver_tile     (deliver_tile),
    .deliver_slot     (deliver_slot),
    .deliver_has_slot (deliver_has_slot),
    .deliver_error    (deliver_error),
    .deliver_pop      (deliver_pop),
    .waiting_mask     (waiting_mask),
    .delivery_mask    (delivery_mask),
    .entry_tile       (entry_tile),
    .converted_count  (converted_count)
  );

  // tile table
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [24:0] unused_table_bits;

  assign unused_table_bits = table_rdata[63:39];

  asq_sram_256x64 u_tile_table (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata)
  );

  function automatic logic [63:0] table_entry(input logic [3:0] state, input logic [6:0] rows, input logic [27:0] words);
    return {25'd0, words, rows, state};
  endfunction

  // spills in flight, from the start until the last write response
  logic [7:0]  flight_valid;
  logic [7:0]  flight_lost;
  logic [7:0]  flight_tile [8];

  // loss marking, one slot per cycle for 16 cycles after the lane reset rises
  logic        lane_rst_q;
  logic        marking;
  logic [3:0]  mark_index;
  logic        mark_write;
  logic [7:0]  mark_tile;
  logic        marking_next;
  logic [3:0]  mark_index_next;
  logic        closed;

  assign loss_start = lane_rst && !lane_rst_q;
  assign closed = lane_rst || marking || loss_wait || (flight_valid & flight_lost) != 8'd0;
  assign ports_closed = closed;
  assign marking_next = loss_start || (marking && mark_index != 4'd15);
  assign mark_index_next = loss_start ? 4'd0 : (mark_index + 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rst_q <= 1'b0;
      marking <= 1'b0;
      mark_index <= '0;
      mark_write <= 1'b0;
    end else begin
      lane_rst_q <= lane_rst;
      marking <= marking_next;
      if (marking_next) begin
        mark_index <= mark_index_next;
      end

      // Each slot is examined a cycle ahead of its write. The ports are closed, so only
      // reading slots can change meanwhile, and those are never written here.
      mark_write <= marking_next && slot_busy[mark_index_next] && (slot_state[mark_index_next] != READING);
    end
  end

  always_ff @(posedge clk) begin
    mark_tile <= slot_tile[mark_index_next];
  end

  // request input register and the count of open requests
  logic [3:0]  requests_open;
  logic [3:0]  open_kept;
  logic [3:0]  open_added;
  logic        request_accept;
  logic        request_allow;

  // both outcomes are formed ahead, so the request valid only selects between them
  assign request_accept = cons_req_valid && cons_req_ready;
  assign open_kept = requests_open - {3'd0, done_valid};
  assign open_added = open_kept + 4'd1;
  assign request_allow = cfg_enable && !lane_rst_next && !closed;
  assign queued = requests_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      requests_open <= '0;
      cons_req_ready <= 1'b0;
      push_valid <= 1'b0;
      producer_allow <= 1'b0;
    end else begin
      requests_open <= request_accept ? open_added : open_kept;
      cons_req_ready <= request_accept ? ((open_added < 4'd14) && request_allow) : ((open_kept < 4'd14) && request_allow);
      push_valid <= request_accept;
      producer_allow <= cfg_enable && !cfg_drain && !lane_rst_next && !closed;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      push_tile <= cons_req_tile;
    end
  end

  // free slot choice for the next allocation
  logic [15:0] free_mask;
  logic [15:0] alloc_mask;
  logic [15:0] busy_next;
  logic        fill_start;
  logic        spill_start;
  logic        producer_alloc;

  assign producer_alloc = alloc_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_available <= 1'b0;
      slot_index <= '0;
      free_slots <= 5'd16;
    end else begin
      slot_available <= (busy_next != 16'hffff);
      slot_index <= '0;
      for (int s = 15; s >= 0; s--) begin
        if (!busy_next[s]) begin
          slot_index <= s[3:0];
        end
      end
      free_slots <= 5'd16 - count_busy(slot_busy);
    end
  end

  function automatic logic [4:0] count_busy(input logic [15:0] busy);
    logic [4:0] total;
    total = '0;
    for (int s = 0; s < 16; s++) begin
      total = total + {4'd0, busy[s]};
    end
    return total;
  endfunction

  assign lanes_empty = (slot_busy == 16'd0);

  // valid vector
  assign free_valid = done_valid;
  assign free_tile = done_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= '0;
    end else begin
      if (done_valid) begin
        tile_valid[done_tile] <= 1'b0;
      end
      if (producer_alloc) begin
        tile_valid[alloc_tile] <= 1'b1;
      end
    end
  end

  logic        flight_space;
  logic [2:0]  flight_free;
  logic [7:0]  spill_tile;
  logic        last_was_fill;

  assign flight_space = (flight_valid != 8'hff);

  always_comb begin
    flight_free = '0;
    for (int f = 7; f >= 0; f--) begin
      if (!flight_valid[f]) begin
        flight_free = f[2:0];
      end
    end
  end

  function automatic logic in_flight(input logic [7:0] tile, input logic [7:0] valid, input logic [7:0] tiles [8]);
    logic found;
    found = 1'b0;
    for (int f = 0; f < 8; f++) begin
      found = found || (valid[f] && tiles[f] == tile);
    end
    return found;
  endfunction

  // Every spill in flight is lost at once at a lane reset, also one whose slot is already free.
  // Its table entry is rewritten afterwards, one per cycle, before the ports open again.
  logic       clean_valid;
  logic [2:0] clean_index;
  logic [3:0] flight_count;
  logic       spilling_in_slot;

  always_comb begin
    clean_valid = 1'b0;
    clean_index = '0;
    flight_count = '0;
    spilling_in_slot = 1'b0;
    for (int f = 7; f >= 0; f--) begin
      if (flight_valid[f] && flight_lost[f]) begin
        clean_valid = 1'b1;
        clean_index = f[2:0];
      end
      flight_count = flight_count + {3'd0, flight_valid[f]};
    end
    for (int s = 0; s < 16; s++) begin
      spilling_in_slot = spilling_in_slot || (slot_busy[s] && slot_state[s] == SPILLING);
    end
  end

  // tile table access, one per cycle
  logic        commit_pending;
  logic [7:0]  commit_tile;
  logic [63:0] commit_data;
  logic        error_slot_valid;
  logic [3:0]  error_slot;
  logic        grant_mark;
  logic        grant_commit;
  logic        grant_spill_error;
  logic        grant_error_slot;
  logic        grant_clean;
  logic        spill_done_early;
  logic        grant_scan_read;
  logic        grant_head_read;
  logic        want_scan_read;
  logic        want_head_read;

  always_comb begin
    error_slot_valid = 1'b0;
    error_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (slot_busy[s] && slot_state[s] == ERROR_WRITE) begin
        error_slot_valid = 1'b1;
        error_slot = s[3:0];
      end
    end
  end

  always_comb begin
    grant_mark = mark_write;
    grant_commit = commit_pending && !grant_mark;
    grant_spill_error = spill_done_valid && spill_done_error && !spill_done_early && !grant_mark && !grant_commit;
    grant_error_slot = error_slot_valid && !lane_rst && !marking && !grant_commit && !grant_spill_error;
    grant_clean = clean_valid && !lane_rst && !marking && !grant_commit && !grant_spill_error && !grant_error_slot;
    grant_scan_read = want_scan_read && !marking && !grant_commit && !grant_spill_error && !grant_error_slot && !grant_clean;
    grant_head_read = want_head_read && !marking && !grant_commit && !grant_spill_error && !grant_error_slot && !grant_clean && !want_scan_read;

    table_ce = grant_mark || grant_commit || grant_spill_error || grant_error_slot || grant_clean || grant_scan_read || grant_head_read;
    table_we = grant_mark || grant_commit || grant_spill_error || grant_error_slot || grant_clean;
    table_addr = head_tile;
    table_wdata = '0;
    if (grant_mark) begin
      table_addr = mark_tile;
      table_wdata = table_entry(TABLE_LOST, 7'd0, 28'd0);
    end else if (grant_commit) begin
      table_addr = commit_tile;
      table_wdata = commit_data;
    end else if (grant_spill_error) begin
      table_addr = spill_done_tile;
      table_wdata = table_entry(TABLE_ERROR, 7'd0, 28'd0);
    end else if (grant_error_slot) begin
      table_addr = slot_tile[error_slot];
      table_wdata = table_entry(TABLE_ERROR, 7'd0, 28'd0);
    end else if (grant_clean) begin
      table_addr = flight_tile[clean_index];
      table_wdata = table_entry(TABLE_LOST, 7'd0, 28'd0);
    end else if (grant_scan_read) begin
      table_addr = scan_tile;
    end
  end

  // A spill ends with its last write response and the lanes' done, in either order, and a
  // failed spill is recorded before its tile leaves the in-flight list.
  assign spill_done_early = xfer_busy && !last_was_fill && spill_tile == spill_done_tile;
  assign spill_done_ready = spill_done_valid && !spill_done_early && (!spill_done_error || grant_spill_error);

  logic [3:0] result_state;

  assign result_state = table_rdata[3:0];

  // victim is the resident, unrequested tile that completed last
  logic [15:0] eligible;
  logic        victim_valid;
  logic [3:0]  victim_slot;
  logic        victim_ok;
  logic        spill_wanted;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      eligible[s] = slot_busy[s] && slot_state[s] == RESIDENT && !slot_requested[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_valid <= 1'b0;
      victim_slot <= '0;
    end else begin
      victim_valid <= 1'b0;
      victim_slot <= '0;
      for (int s = 15; s >= 0; s--) begin
        if (eligible[s] && ((slot_newer[s] | ~eligible | (16'd1 << s)) == 16'hffff)) begin
          victim_valid <= 1'b1;
          victim_slot <= s[3:0];
        end
      end
    end
  end

  function automatic logic [4:0] bitmap_count(input logic [6:0] rows);
    return 5'((rows + 7'd3) >> 2);
  endfunction

  // The victim's table fields are read into registers a cycle after its choice. A resident
  // slot keeps its fields, so they still hold while the same slot stays the victim.
  logic        victim_read;
  logic [3:0]  victim_read_slot;
  logic [7:0]  victim_tile;
  logic [6:0]  victim_rows;
  logic [4:0]  victim_bitmaps;
  logic [8:0]  victim_beats;
  logic [6:0]  victim_words;
  logic [27:0] victim_lane_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_read <= 1'b0;
    end else begin
      victim_read <= victim_valid;
    end
  end

  always_ff @(posedge clk) begin
    victim_read_slot <= victim_slot;
    victim_tile <= slot_tile[victim_slot];
    victim_rows <= slot_rows[victim_slot];
    victim_bitmaps <= bitmap_count(slot_rows[victim_slot]);
    victim_beats <= {1'b0, slot_max_words[victim_slot], 1'b0} + {4'd0, bitmap_count(slot_rows[victim_slot])};
    victim_words <= slot_max_words[victim_slot];
    victim_lane_words <= {slot_words[victim_slot][3], slot_words[victim_slot][2], slot_words[victim_slot][1], slot_words[victim_slot][0]};
  end

  assign spill_wanted = cfg_drain || (free_slots < cfg_low_water);
  assign victim_ok = victim_valid && victim_read && victim_read_slot == victim_slot && eligible[victim_slot] && !(push_valid && push_tile == victim_tile);

  // head of the queue
  localparam logic [1:0] LOOK = 2'd0;
  localparam logic [1:0] DECIDE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] RESULT = 2'd3;

  logic [1:0]  head_step;
  logic [15:0] head_match;
  logic        head_indexed;
  logic        head_delivering;
  logic        head_stale;
  logic        head_freed;
  logic        head_abort;
  logic        head_hit;
  logic [3:0]  head_slot;
  logic [2:0]  command_credit [4];
  logic        command_ok;
  logic        serve_read;
  logic        serve_error;

  assign command_ok = (command_credit[0] != 3'd0) && (command_credit[1] != 3'd0) && (command_credit[2] != 3'd0) && (command_credit[3] != 3'd0);

  always_comb begin
    head_hit = 1'b0;
    head_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (head_match[s] && slot_busy[s]) begin
        head_hit = 1'b1;
        head_slot = s[3:0];
      end
    end
  end

  // A freed index invalidates a lookup in progress, because the table entry may then belong
  // to the previous tile of that index.
  // with the queue empty, a request is looked up as it is pushed, to save a cycle of latency
  logic [7:0] lookup_tile;
  logic       lookup_freed;

  assign lookup_tile = head_valid ? head_tile : push_tile;
  assign lookup_freed = done_valid && done_tile == lookup_tile;
  assign head_freed = done_valid && done_tile == head_tile;
  // Error rows are still served while the lanes are in reset or isolated, but not while
  // lost tiles are being marked.
  logic head_lost_flight;

  assign head_lost_flight = in_flight(head_tile, flight_valid & flight_lost, flight_tile);
  assign head_abort = head_stale || (head_freed && head_step != LOOK) || marking;
  assign want_head_read = (head_step == READ) && !head_abort;
  assign serve_read = (head_step == DECIDE) && !head_abort && !closed && head_hit && slot_state[head_slot] == RESIDENT && command_ok;
  assign serve_error = (head_step == RESULT) && !head_abort && (result_state == TABLE_LOST || result_state == TABLE_ERROR || head_lost_flight);
  assign serve = serve_read || serve_error;
  assign serve_lane_read = serve_read;
  assign serve_slot = head_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_step <= LOOK;
      head_stale <= 1'b0;
    end else begin
      head_stale <= 1'b0;
      if (head_abort) begin
        head_step <= LOOK;
      end else begin
        case (head_step)
          LOOK: begin
            if (head_valid || push_valid) begin
              head_step <= DECIDE;
            end
          end
          DECIDE: begin
            // an earlier request for this index owns the table entry until its last row is taken
            if (!head_hit && head_indexed && !head_delivering) begin
              head_step <= READ;
            end else begin
              head_step <= LOOK;
            end
          end
          READ: begin
            if (grant_head_read) begin
              head_step <= RESULT;
            end
          end
          default: begin
            head_step <= LOOK;
          end
        endcase
      end
      if (head_step == LOOK && lookup_freed) begin
        head_stale <= 1'b1;
      end
    end
  end

  // Last rows waiting in the consumer port are compared with both sources of the lookup, so
  // that they add no load to lookup_tile.
  logic head_ending;
  logic push_ending;

  always_comb begin
    head_ending = 1'b0;
    push_ending = 1'b0;
    for (int e = 0; e < 2; e++) begin
      head_ending = head_ending || (ending_valid[e] && ending_tile[8*e +: 8] == head_tile);
      push_ending = push_ending || (ending_valid[e] && ending_tile[8*e +: 8] == push_tile);
    end
  end

  always_ff @(posedge clk) begin
    if (head_step == LOOK) begin
      head_delivering <= 1'b0;
      for (int s = 0; s < 16; s++) begin
        head_match[s] <= slot_busy[s] && slot_tile[s] == lookup_tile;
      end
      for (int e = 0; e < 16; e++) begin
        if (delivery_mask[e] && entry_tile[e] == lookup_tile) begin
          head_delivering <= 1'b1;
        end
      end
      if (head_valid ? head_ending : push_ending) begin
        head_delivering <= 1'b1;
      end
      head_indexed <= tile_valid[lookup_tile];
    end
  end

  // read commands, one register copy per lane
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      rd_cmd_valid <= '0;
    end else begin
      rd_cmd_valid <= {4{serve_read}};
    end
  end

  always_ff @(posedge clk) begin
    if (serve_read) begin
      rd_cmd_slot <= {4{head_slot}};
      rd_cmd_rows <= {4{slot_rows[head_slot]}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_command_credit
    logic [2:0] kept;
    logic [2:0] spent;

    assign kept = command_credit[lane] + {2'd0, rd_cmd_credit[lane]};
    assign spent = kept - 3'd1;

    always_ff @(posedge clk) begin
      if (lane_rst) begin
        command_credit[lane] <= 3'd4;
      end else begin
        command_credit[lane] <= serve_read ? spent : kept;
      end
    end
  end

  // fill scan over the queued requests in order
  localparam logic [2:0] SCAN_LOOK = 3'd0;
  localparam logic [2:0] SCAN_DECIDE = 3'd1;
  localparam logic [2:0] SCAN_READ = 3'd2;
  localparam logic [2:0] SCAN_RESULT = 3'd3;
  localparam logic [2:0] SCAN_READY = 3'd4;

  logic [2:0]  scan_step;
  logic [15:0] scan_match;
  logic        scan_indexed;
  logic        scan_stale;
  logic        scan_hit;
  logic        scan_dragged;
  logic        scan_freed;
  logic        scan_abort;
  logic [6:0]  fill_rows;
  logic [27:0] fill_words;
  logic [7:0]  fill_tile;
  logic        fill_armed;
  logic [6:0]  fill_max_words;
  logic [4:0]  fill_bitmaps;
  logic [8:0]  fill_beats;

  // A tile found spilling will leave its slot and then need a fill, so its entry is looked at again.
  logic [15:0] slot_spilling;
  logic        scan_wait;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_spilling[s] = slot_busy[s] && slot_state[s] == SPILLING;
    end
  end

  assign scan_hit = |(scan_match & slot_busy & ~slot_spilling);
  assign scan_wait = |(scan_match & slot_spilling);
  assign scan_dragged = serve && scan_at_head;
  assign scan_freed = done_valid && done_tile == scan_tile;
  assign scan_abort = scan_dragged || scan_stale || scan_freed;
  assign want_scan_read = (scan_step == SCAN_READ) && !scan_abort;

  always_comb begin
    scan_advance = 1'b0;
    if (!scan_abort) begin
      case (scan_step)
        SCAN_DECIDE: scan_advance = !scan_wait && (scan_hit || !scan_indexed);
        SCAN_RESULT: scan_advance = (result_state != TABLE_SPILLED) || in_flight(scan_tile, flight_valid & flight_lost, flight_tile);
        SCAN_READY: scan_advance = fill_start;
        default: scan_advance = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_step <= SCAN_LOOK;
      scan_stale <= 1'b0;
    end else begin
      scan_stale <= 1'b0;
      if (scan_abort) begin
        scan_step <= SCAN_LOOK;
      end else begin
        case (scan_step)
          SCAN_LOOK: begin
            if (scan_valid) begin
              scan_step <= SCAN_DECIDE;
            end
          end
          SCAN_DECIDE: begin
            scan_step <= (scan_wait || scan_hit || !scan_indexed) ? SCAN_LOOK : SCAN_READ;
          end
          SCAN_READ: begin
            if (grant_scan_read) begin
              scan_step <= SCAN_RESULT;
            end
          end
          SCAN_RESULT: begin
            if (scan_advance) begin
              scan_step <= SCAN_LOOK;
            end else if (!in_flight(scan_tile, flight_valid, flight_tile)) begin
              scan_step <= SCAN_READY;
            end else begin
              scan_step <= SCAN_LOOK;
            end
          end
          default: begin
            if (fill_start) begin
              scan_step <= SCAN_LOOK;
            end
          end
        endcase
      end
      if (scan_step == SCAN_LOOK && scan_valid && scan_freed) begin
        scan_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step == SCAN_LOOK) begin
      for (int s = 0; s < 16; s++) begin
        scan_match[s] <= slot_busy[s] && slot_tile[s] == scan_tile;
      end
      scan_indexed <= tile_valid[scan_tile];
    end
    if (scan_step == SCAN_RESULT) begin
      fill_rows <= table_rdata[10:4];
      fill_words <= table_rdata[38:11];
      fill_tile <= scan_tile;
    end
  end

  // spill and fill take turns when both are ready
  logic        fill_ready;
  logic        spill_ready;

  function automatic logic [6:0] max_words(input logic [27:0] words);
    logic [6:0] low;
    logic [6:0] high;
    low = (words[6:0] > words[13:7]) ? words[6:0] : words[13:7];
    high = (words[20:14] > words[27:21]) ? words[20:14] : words[27:21];
    return (low > high) ? low : high;
  endfunction

  // The sizes of a fill are formed in its first ready cycle, and the fill starts a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_armed <= 1'b0;
    end else begin
      fill_armed <= (scan_step == SCAN_READY);
    end
  end

  always_ff @(posedge clk) begin
    fill_max_words <= max_words(fill_words);
    fill_bitmaps <= bitmap_count(fill_rows);
    fill_beats <= {1'b0, max_words(fill_words), 1'b0} + {4'd0, bitmap_count(fill_rows)};
  end

  // the head never serves a spilled tile, so the entry of a ready fill cannot be dragged away
  assign fill_ready = (scan_step == SCAN_READY) && fill_armed && slot_available && !xfer_busy && !closed;
  assign spill_ready = spill_wanted && victim_ok && flight_space && !commit_pending && !xfer_busy && !closed;
  assign fill_start = fill_ready && (!spill_ready || !last_was_fill);
  assign spill_start = spill_ready && !fill_start;
  // A ready fill keeps the producer off the free slots. While a transfer runs it does so only once
  // at most two are free, since free_slots lags the slot table by up to two cycles, so the slot
  // that a running spill frees goes to the fill and the producer waits only when slots are scarce.
  assign alloc_block = (scan_step == SCAN_READY) && (!xfer_busy || (free_slots <= 5'd2));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_fill <= 1'b0;
    end else if (fill_start) begin
      last_was_fill <= 1'b1;
    end else if (spill_start) begin
      last_was_fill <= 1'b0;
    end
  end

  assign xfer_start = fill_start || spill_start;
  assign xfer_fill = fill_start;
  assign xfer_slot = fill_start ? slot_index : victim_slot;
  assign xfer_tile = fill_start ? fill_tile : victim_tile;
  assign xfer_words = fill_start ? fill_max_words : victim_words;
  assign xfer_lane_words = victim_lane_words;
  assign xfer_bitmaps = fill_start ? fill_bitmaps : victim_bitmaps;
  assign xfer_beats = fill_start ? fill_beats : victim_beats;

  // tile table record of a spill, written before the slot can be freed
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (spill_start) begin
      commit_pending <= 1'b1;
    end else if (grant_commit || lane_rst) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start) begin
      commit_tile <= victim_tile;
      commit_data <= table_entry(TABLE_SPILLED, victim_rows, victim_lane_words);
      spill_tile <= victim_tile;
    end
  end

  // in-flight list
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_lost <= '0;
    end else begin
      for (int f = 0; f < 8; f++) begin
        // A spill that is lost, or is being lost in this cycle, is left for its clean even when its
        // last response arrives, so the tile ends lost, as it was counted. The lane reset stands in
        // for loss_start here to keep load off the lost count.
        if (spill_done_ready && !lane_rst && !flight_lost[f] && flight_tile[f] == spill_done_tile) begin
          flight_valid[f] <= 1'b0;
        end
        if (grant_clean && clean_index == f[2:0]) begin
          flight_valid[f] <= 1'b0;
          flight_lost[f] <= 1'b0;
        end
      end
      if (loss_start) begin
        flight_lost <= flight_valid;
      end
      if (spill_start) begin
        flight_valid[flight_free] <= 1'b1;
        flight_lost[flight_free] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start) begin
      flight_tile[flight_free] <= victim_tile;
    end
  end

  // slot allocation and release
  logic [15:0] requested_by_queue;
  logic        alloc_requested;

  always_comb begin
    alloc_requested = push_valid && push_tile == alloc_tile;
    for (int e = 0; e < 16; e++) begin
      alloc_requested = alloc_requested || (waiting_mask[e] && entry_tile[e] == alloc_tile);
    end
    for (int s = 0; s < 16; s++) begin
      requested_by_queue[s] = push_valid && slot_busy[s] && slot_tile[s] == push_tile;
    end
  end

  always_comb begin
    free_mask = '0;
    alloc_mask = '0;
    if (spill_staged) begin
      free_mask[spill_staged_slot] = 1'b1;
    end
    if (done_valid && done_has_slot) begin
      free_mask[done_slot] = 1'b1;
    end
    if (grant_error_slot) begin
      free_mask[error_slot] = 1'b1;
    end
    if (grant_mark) begin
      free_mask[mark_index] = 1'b1;
    end
    if (producer_alloc || fill_start) begin
      alloc_mask[slot_index] = 1'b1;
    end
    busy_next = (slot_busy & ~free_mask) | alloc_mask;
  end

  // completion of writes and fills
  logic [15:0] write_complete;
  logic [15:0] completing;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      write_complete[s] = slot_busy[s] && slot_state[s] == WRITING && slot_written[s] && (&slot_done[s]);
    end
    completing = write_complete;
    if (fill_done) begin
      completing[fill_done_slot] = !fill_done_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (write_complete[s]) begin
        slot_state[s] <= slot_overflow[s] ? ERROR_WRITE : RESIDENT;
        slot_max_words[s] <= max_words({slot_words[s][3], slot_words[s][2], slot_words[s][1], slot_words[s][0]});
      end
      if (fill_done && fill_done_slot == s[3:0]) begin
        slot_state[s] <= fill_done_error ? ERROR_WRITE : RESIDENT;
      end
      if (serve_read && head_slot == s[3:0]) begin
        slot_state[s] <= READING;
      end
      if (spill_start && victim_slot == s[3:0]) begin
        slot_state[s] <= SPILLING;
      end

      if (alloc_mask[s]) begin
        slot_tile[s] <= fill_start ? fill_tile : alloc_tile;
        slot_state[s] <= fill_start ? FILLING : WRITING;
        slot_done[s] <= '0;
        slot_written[s] <= fill_start;
        slot_overflow[s] <= 1'b0;
        slot_requested[s] <= fill_start || alloc_requested;
        if (fill_start) begin
          slot_rows[s] <= fill_rows;
          slot_max_words[s] <= fill_max_words;
          for (int lane = 0; lane < 4; lane++) begin
            slot_words[s][lane] <= fill_words[7*lane +: 7];
          end
        end
      end else if (requested_by_queue[s]) begin
        slot_requested[s] <= 1'b1;
      end

      if (end_valid && end_slot == s[3:0]) begin
        slot_written[s] <= 1'b1;
        slot_rows[s] <= end_rows;
        slot_overflow[s] <= end_overflow;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (wr_done_valid[lane] && wr_done_slot[4*lane +: 4] == s[3:0]) begin
          slot_done[s][lane] <= 1'b1;
          slot_words[s][lane] <= wr_done_words[7*lane +: 7];
        end
      end
    end
  end

  // completion order for the victim choice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 16; t++) begin
        if (completing[s] && completing[t]) begin
          slot_newer[s][t] <= (s < t);
        end else if (completing[s]) begin
          slot_newer[s][t] <= 1'b1;
        end else if (completing[t]) begin
          slot_newer[s][t] <= 1'b0;
        end
      end
    end
  end

  // lost tiles, the converted deliveries counted a cycle later and the cut ones as they come
  logic [4:0] converted_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      converted_late <= '0;
      lost_event <= '0;
    end else begin
      converted_late <= converted_count;
      lost_event <= converted_late + {4'd0, grant_mark} + {4'd0, delivery_cut} + (loss_start ? ({1'b0, flight_count} - {4'd0, spilling_in_slot}) : 5'd0);
    end
  end

endmodule
