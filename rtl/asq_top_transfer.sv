module asq_top_transfer #(
  parameter int SPILL_DEPTH = 5,
  parameter logic [3:0] FILL_CREDITS = 4'd8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         lane_rst,
  input  logic         scan_en,

  input  logic         start_valid,
  input  logic         start_fill,
  input  logic [3:0]   start_slot,
  input  logic [7:0]   start_tile,
  input  logic [6:0]   start_words,
  input  logic [27:0]  start_lane_words,
  input  logic [4:0]   start_bitmaps,
  input  logic [8:0]   start_beats,
  output logic         busy,
  output logic         spill_staged,
  output logic [3:0]   spill_staged_slot,
  output logic         fill_done,
  output logic [3:0]   fill_done_slot,
  output logic         fill_done_error,
  output logic         idle,

  output logic [3:0]   xfer_cmd_valid,
  output logic [3:0]   xfer_cmd_fill,
  output logic [15:0]  xfer_cmd_slot,
  output logic [27:0]  xfer_cmd_words,
  output logic [19:0]  xfer_cmd_bitmaps,
  input  logic [3:0]   xfer_done,
  input  logic [3:0]   sp_valid,
  input  logic [255:0] sp_data,
  output logic [3:0]   sp_credit,
  output logic [3:0]   fl_valid,
  output logic [255:0] fl_data,
  input  logic [3:0]   fl_credit,

  input  logic [7:0]   aw_dropped,
  output logic         aw_push,
  output logic [2:0]   aw_buffer,
  output logic [3:0]   aw_len,
  output logic [7:0]   aw_tile,
  output logic [3:0]   aw_burst,
  output logic         aw_first,
  output logic         aw_last,
  input  logic         w_desc_valid,
  input  logic [2:0]   w_desc_buffer,
  input  logic [3:0]   w_desc_len,
  output logic         w_desc_pop,
  output logic         w_push,
  output logic [255:0] w_data,
  output logic         w_last,
  input  logic         w_beat_sent,
  input  logic         ar_free,
  output logic         ar_load,
  output logic [2:0]   ar_buffer,
  output logic [3:0]   ar_len,
  output logic [7:0]   ar_tile,
  output logic [3:0]   ar_burst,
  input  logic         r_valid,
  input  logic [255:0] r_data,
  input  logic [2:0]   r_buffer,
  input  logic [3:0]   r_beat,
  input  logic         r_discard,
  input  logic         r_last,
  output logic         r_pop,
  input  logic         fill_error
);

  // transfer of one tile at a time, cleared by the lane reset
  logic       active;
  logic       is_fill;
  logic [3:0] tile_slot;
  logic [7:0] tile_index;
  logic [3:0] bitmap_len;
  logic [27:0] lane_words;
  logic [7:0] value_beats;
  logic [7:0] spill_beat;
  logic [3:0] done_mask;
  logic       tile_error;

  // burst sequence of value bursts of up to 16 beats, then one bitmap burst
  logic [7:0] value_left;
  logic       bitmap_left;
  logic [2:0] burst_index;
  logic       burst_first;
  logic       burst_pending;
  logic [3:0] burst_len;
  logic [3:0] burst_code;
  logic       burst_advance;

  assign burst_pending = active && (value_left != 8'd0 || bitmap_left);
  assign burst_len = (value_left != 8'd0) ? ((value_left >= 8'd16) ? 4'd15 : (value_left[3:0] - 4'd1)) : bitmap_len;
  assign burst_code = (value_left != 8'd0) ? {1'b0, burst_index} : 4'b1000;

  // staging buffers of 16 beats, beat k of buffer b in memory k[0] at row {b, k[3:1]}
  logic [7:0] buffer_busy;
  logic [7:0] buffer_lane;
  logic [3:0] buffer_len [8];
  logic       candidate_valid;
  logic [2:0] candidate;
  logic [7:0] buffer_spill;
  logic       allocate;
  logic       allocate_spill;

  // memory ports
  logic [1:0] grant_r;
  logic [1:0] grant_w;
  logic [1:0] grant_s;
  logic [1:0] grant_f;
  logic [1:0] memory_ce;
  logic [1:0] memory_we;
  logic [5:0] memory_addr [2];
  logic [255:0] memory_wdata [2];
  logic [255:0] memory_rdata [2];

  // spill writer
  logic       write_has_buffer;
  logic [2:0] write_buffer;
  logic [3:0] write_beat;
  logic [3:0] write_len;
  logic [3:0] write_code;
  logic       write_first;
  logic       write_last;
  logic       spill_all_staged;
  logic       beat_valid;
  logic [255:0] beat_data;
  logic [3:0] chunk_valid;
  logic [63:0] chunk_data [4];
  logic       chunk_pop;
  logic       beat_written;

  // fill reader
  logic [2:0] ready_buffer [8];
  logic [2:0] ready_read;
  logic [2:0] ready_write;
  logic [3:0] ready_count;
  logic       ready_push;
  logic       ready_pop;
  logic [3:0] read_beat;
  logic [8:0] fill_beats_left;
  logic [3:0] fill_credit [4];
  logic       fill_credits_ok;
  logic       fill_read;
  logic [1:0] fill_read_q;

  // write data reader
  logic [3:0] w_beat;
  logic [1:0] w_reserved;
  logic       w_read;
  logic [1:0] w_read_q;
  logic       w_last_q;

  logic       spill_finished;
  logic       fill_finished;

  // transfer sequence
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      active <= 1'b0;
      is_fill <= 1'b0;
      done_mask <= '0;
      value_left <= '0;
      bitmap_left <= 1'b0;
      burst_index <= '0;
      burst_first <= 1'b0;
      tile_error <= 1'b0;
      spill_all_staged <= 1'b0;
      fill_beats_left <= '0;
    end else if (start_valid) begin
      active <= 1'b1;
      is_fill <= start_fill;
      done_mask <= '0;
      value_left <= {start_words, 1'b0};
      bitmap_left <= 1'b1;
      burst_index <= '0;
      burst_first <= 1'b1;
      tile_error <= 1'b0;
      spill_all_staged <= 1'b0;
      fill_beats_left <= start_beats;
    end else begin
      done_mask <= done_mask | xfer_done;
      if (burst_advance) begin
        burst_first <= 1'b0;
        if (value_left != 8'd0) begin
          value_left <= value_left - {3'd0, burst_len} - 8'd1;
          burst_index <= burst_index + 3'd1;
        end else begin
          bitmap_left <= 1'b0;
        end
      end
      if (fill_error) begin
        tile_error <= 1'b1;
      end
      if (beat_written && write_beat == write_len && write_last) begin
        spill_all_staged <= 1'b1;
      end
      if (fill_read) begin
        fill_beats_left <= fill_beats_left - 9'd1;
      end
      if (spill_finished || fill_finished) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      tile_slot <= start_slot;
      tile_index <= start_tile;
      bitmap_len <= 4'(start_bitmaps - 5'd1);
      lane_words <= start_lane_words;
      value_beats <= {start_words, 1'b0};
    end
  end

  assign spill_finished = active && !is_fill && spill_all_staged && (&done_mask);
  assign fill_finished = active && is_fill && (fill_beats_left == 9'd0) && (&done_mask) && !fill_read_q[0] && !fill_read_q[1];
  assign busy = active;

  // the slot is free once every beat is staged, even before the lanes report done
  assign spill_staged = beat_written && write_beat == write_len && write_last;
  assign spill_staged_slot = tile_slot;
  assign fill_done = fill_finished;
  assign fill_done_slot = tile_slot;
  assign fill_done_error = tile_error;

  // lane transfer command, one register copy per lane
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      xfer_cmd_valid <= '0;
    end else begin
      xfer_cmd_valid <= {4{start_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      xfer_cmd_fill <= {4{start_fill}};
      xfer_cmd_slot <= {4{start_slot}};
      xfer_cmd_words <= {4{start_words}};
      xfer_cmd_bitmaps <= {4{start_bitmaps}};
    end
  end

  // buffer allocation
  // the next buffer is taken in the cycle of the last beat, so bursts are staged back to back
  logic write_ending;

  assign write_ending = beat_written && (write_beat == write_len);
  assign allocate_spill = burst_pending && !is_fill && (!write_has_buffer || write_ending) && candidate_valid && !lane_rst;
  // Read bursts wait until no spill data is left in staging, so read data and write data never
  // meet in one memory. Neither may wait once started.
  assign ar_load = burst_pending && is_fill && candidate_valid && ar_free && !lane_rst && ((buffer_busy & buffer_spill) == 8'd0);
  assign allocate = allocate_spill || ar_load;
  assign burst_advance = allocate;

  assign ar_buffer = candidate;
  assign ar_len = burst_len;
  assign ar_tile = tile_index;
  assign ar_burst = burst_code;

  logic [7:0] release_mask;
  logic [7:0] busy_next;
  logic [7:0] lane_next;

  always_comb begin
    release_mask = '0;
    if (w_read && w_beat == w_desc_len) begin
      release_mask[w_desc_buffer] = 1'b1;
    end
    if (r_pop && r_discard && r_last) begin
      release_mask[r_buffer] = 1'b1;
    end
    if (fill_read && read_beat == buffer_len[ready_buffer[ready_read]]) begin
      release_mask[ready_buffer[ready_read]] = 1'b1;
    end

    release_mask = release_mask | aw_dropped;
    busy_next = buffer_busy & ~release_mask;
    lane_next = buffer_lane & ~release_mask;
    if (allocate) begin
      busy_next[candidate] = 1'b1;
      lane_next[candidate] = allocate_spill;
    end
    if (write_ending) begin
      lane_next[write_buffer] = 1'b0;
    end
    if (ready_push) begin
      lane_next[r_buffer] = 1'b1;
    end

    // buffers held for the lanes are dropped with the lane state
    if (lane_rst) begin
      busy_next = busy_next & ~lane_next;
      lane_next = '0;
    end
  end

  // lowest free buffer
  // A buffer released in this cycle is offered one cycle later, to keep the release logic off this path.
  logic [7:0] busy_held;
  logic [2:0] candidate_next;

  always_comb begin
    busy_held = buffer_busy;
    if (allocate) begin
      busy_held[candidate] = 1'b1;
    end
    candidate_next = '0;
    for (int b = 7; b >= 0; b--) begin
      if (!busy_held[b]) begin
        candidate_next = b[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
      buffer_lane <= '0;
      buffer_spill <= '0;
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else begin
      buffer_busy <= busy_next;
      buffer_lane <= lane_next;
      if (allocate) begin
        buffer_spill[candidate] <= allocate_spill;
      end
      candidate_valid <= (busy_held != 8'hff);
      candidate <= candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_len[candidate] <= burst_len;
    end
  end

  // spill chunk fifos
  for (genvar lane = 0; lane < 4; lane++) begin : g_spill_fifo
    asq_top_lane_fifo #(
      .WIDTH        (64),
      .DEPTH        (SPILL_DEPTH),
      .PASS_THROUGH (1'b1)
    ) u_fifo (
      .clk       (clk),
      .rst       (lane_rst),
      .scan_en   (scan_en),
      .in_valid  (sp_valid[lane]),
      .in_data   (sp_data[64*lane +: 64]),
      .out_valid (chunk_valid[lane]),
      .out_data  (chunk_data[lane]),
      .out_pop   (chunk_pop),
      .credit    (sp_credit[lane])
    );
  end

  // beat assembly, lane i in bytes 8i to 8i+7
  assign beat_written = beat_valid && write_has_buffer && (grant_s != 2'b00);
  assign chunk_pop = (&chunk_valid) && (!beat_valid || beat_written) && !lane_rst;

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      beat_valid <= 1'b0;
    end else if (chunk_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_written) begin
      beat_valid <= 1'b0;
    end
  end

  logic beat_clk;

  asq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (chunk_pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // A lane with fewer value words than the tile sends chunks it never wrote, so these go out as zero.
  logic [255:0] beat_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic own_chunk;
      own_chunk = (spill_beat >= value_beats) || (spill_beat < {lane_words[7*lane +: 7], 1'b0});
      beat_next[64*lane +: 64] = own_chunk ? chunk_data[lane] : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_rst || start_valid) begin
      spill_beat <= '0;
    end else if (chunk_pop) begin
      spill_beat <= spill_beat + 8'd1;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_next;
  end

  // spill writer
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      write_has_buffer <= 1'b0;
      write_beat <= '0;
    end else if (allocate_spill) begin
      write_has_buffer <= 1'b1;
      write_beat <= '0;
    end else if (beat_written) begin
      write_beat <= write_beat + 4'd1;
      if (write_beat == write_len) begin
        write_has_buffer <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_spill) begin
      write_buffer <= candidate;
      write_len <= burst_len;
      write_code <= burst_code;
      write_first <= burst_first;
      write_last <= (value_left == 8'd0);
    end
  end

  // the finished burst is announced a cycle later, off the memory arbitration path
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_push <= 1'b0;
    end else begin
      aw_push <= write_ending;
    end
  end

  always_ff @(posedge clk) begin
    if (write_ending) begin
      aw_buffer <= write_buffer;
      aw_len <= write_len;
      aw_burst <= write_code;
      aw_first <= write_first;
      aw_last <= write_last;
    end
  end

  assign aw_tile = tile_index;

  // write data reader, three beats reserved in the output fifo for one beat per cycle
  assign w_read = (grant_w != 2'b00);
  assign w_desc_pop = w_read && (w_beat == w_desc_len);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_beat <= '0;
      w_reserved <= '0;
      w_read_q <= '0;
    end else begin
      if (w_desc_pop) begin
        w_beat <= '0;
      end else if (w_read) begin
        w_beat <= w_beat + 4'd1;
      end
      w_reserved <= w_reserved + {1'b0, w_read} - {1'b0, w_beat_sent};
      w_read_q <= grant_w;
    end
  end

  always_ff @(posedge clk) begin
    if (w_read) begin
      w_last_q <= (w_beat == w_desc_len);
    end
  end

  assign w_push = (w_read_q != 2'b00);
  assign w_data = w_read_q[1] ? memory_rdata[1] : memory_rdata[0];
  assign w_last = w_last_q;

  // read data writer, and the queue of filled buffers for the lanes
  assign r_pop = r_valid && (r_discard || (grant_r != 2'b00));
  assign ready_push = r_pop && !r_discard && r_last;

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      ready_read <= '0;
      ready_write <= '0;
      ready_count <= '0;
    end else begin
      if (ready_push) begin
        ready_write <= ready_write + 3'd1;
      end
      if (ready_pop) begin
        ready_read <= ready_read + 3'd1;
      end
      ready_count <= ready_count + {3'd0, ready_push} - {3'd0, ready_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_buffer[ready_write] <= r_buffer;
    end
  end

  // fill reader
  assign fill_credits_ok = (fill_credit[0] != 4'd0) && (fill_credit[1] != 4'd0) && (fill_credit[2] != 4'd0) && (fill_credit[3] != 4'd0);
  assign fill_read = (grant_f != 2'b00);
  assign ready_pop = fill_read && (read_beat == buffer_len[ready_buffer[ready_read]]);

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      read_beat <= '0;
      fill_read_q <= '0;
    end else begin
      if (ready_pop) begin
        read_beat <= '0;
      end else if (fill_read) begin
        read_beat <= read_beat + 4'd1;
      end
      fill_read_q <= grant_f;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_fill_credit
    always_ff @(posedge clk) begin
      if (lane_rst) begin
        fill_credit[lane] <= FILL_CREDITS;
      end else begin
        fill_credit[lane] <= fill_credit[lane] - {3'd0, fill_read} + {3'd0, fl_credit[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      fl_valid <= '0;
    end else begin
      fl_valid <= {4{fill_read_q != 2'b00}};
    end
  end

  logic fill_clk;

  asq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_read_q != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fl_data <= fill_read_q[1] ? memory_rdata[1] : memory_rdata[0];
  end

  // Memory arbitration puts read data first, then write data, fill beats and spill beats.
  // Read data and write data never wait. A reader and a writer of one direction both step
  // through the memories beat by beat, so after one wait of the lane side they stay out of phase.
  // Spill beats and fill beats never compete, because one transfer runs at a time.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic request_r;
      logic request_w;
      logic request_s;
      logic request_f;
      request_r = r_valid && !r_discard && (r_beat[0] == m[0]);
      request_w = w_desc_valid && (w_reserved != 2'd3) && (w_beat[0] == m[0]);
      request_s = beat_valid && write_has_buffer && !lane_rst && (write_beat[0] == m[0]);
      request_f = active && is_fill && (ready_count != 4'd0) && fill_credits_ok && !lane_rst && (read_beat[0] == m[0]);
      grant_r[m] = request_r;
      grant_w[m] = request_w && !request_r;
      grant_f[m] = request_f && !request_r && !request_w;
      grant_s[m] = request_s && !request_r && !request_w;
      memory_ce[m] = request_r || request_w || request_s || request_f;
      memory_we[m] = grant_r[m] || grant_s[m];
      if (grant_r[m]) begin
        memory_addr[m] = {r_buffer, r_beat[3:1]};
        memory_wdata[m] = r_data;
      end else if (grant_w[m]) begin
        memory_addr[m] = {w_desc_buffer, w_beat[3:1]};
        memory_wdata[m] = beat_data;
      end else if (grant_s[m]) begin
        memory_addr[m] = {write_buffer, write_beat[3:1]};
        memory_wdata[m] = beat_data;
      end else begin
        memory_addr[m] = {ready_buffer[ready_read], read_beat[3:1]};
        memory_wdata[m] = beat_data;
      end
    end
  end

  // staging memories, used as a ping-pong pair
  for (genvar m = 0; m < 2; m++) begin : g_staging
    asq_sram_64x256 u_staging (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (memory_ce[m]),
      .we          (memory_we[m]),
      .addr        (memory_addr[m]),
      .wdata       (memory_wdata[m]),
      .rdata       (memory_rdata[m])
    );
  end

  assign idle = (buffer_busy == 8'd0) && !active;

endmodule
