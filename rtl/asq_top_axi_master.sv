module asq_top_axi_master (
  input  logic         clk,
  input  logic         rst,
  input  logic         lane_rst,
  input  logic         scan_en,
  input  logic [18:0]  spill_base,

  input  logic         aw_push,
  input  logic [2:0]   aw_buffer,
  input  logic [3:0]   aw_len,
  input  logic [7:0]   aw_tile,
  input  logic [3:0]   aw_burst,
  input  logic         aw_first,
  input  logic         aw_last,
  output logic [7:0]   aw_dropped,

  output logic         w_desc_valid,
  output logic [2:0]   w_desc_buffer,
  output logic [3:0]   w_desc_len,
  input  logic         w_desc_pop,

  input  logic         w_push,
  input  logic [255:0] w_data,
  input  logic         w_last,
  output logic         w_beat_sent,

  output logic         ar_free,
  input  logic         ar_load,
  input  logic [2:0]   ar_buffer,
  input  logic [3:0]   ar_len,
  input  logic [7:0]   ar_tile,
  input  logic [3:0]   ar_burst,

  output logic         r_valid,
  output logic [255:0] r_data,
  output logic [2:0]   r_buffer,
  output logic [3:0]   r_beat,
  output logic         r_discard,
  output logic         r_last,
  input  logic         r_pop,
  output logic         fill_error,

  output logic         spill_done_valid,
  output logic [7:0]   spill_done_tile,
  output logic         spill_done_error,
  input  logic         spill_done_ready,

  input  logic         loss_start,
  output logic         loss_wait,
  output logic         idle,
  output logic         error_event,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  assign axi_awid = 4'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = '1;
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // value burst n starts at 512 * n, the bitmap burst at 4096, so address bits 8:0 are always 0
  function automatic logic [3:0] burst_offset(input logic [3:0] burst);
    return burst[3] ? 4'b1000 : {1'b0, burst[2:0]};
  endfunction

  logic [30:0] aw_address;
  logic [3:0]  aw_length;
  logic [30:0] ar_address;
  logic [3:0]  ar_length;

  assign axi_awaddr = {aw_address, 9'd0};
  assign axi_awlen = {4'd0, aw_length};
  assign axi_araddr = {ar_address, 9'd0};
  assign axi_arlen = {4'd0, ar_length};

  // staged write bursts
  logic [2:0]  staged_buffer [8];
  logic [3:0]  staged_len [8];
  logic [7:0]  staged_tile [8];
  logic [3:0]  staged_burst [8];
  logic [7:0]  staged_first;
  logic [7:0]  staged_last;
  logic [2:0]  staged_read;
  logic [2:0]  staged_write;
  logic [3:0]  staged_count;

  logic [2:0]  write_issued;
  logic        aw_handshake;
  logic        aw_take;
  logic [2:0]  aw_buffer_q;
  logic        aw_first_q;
  logic        aw_last_q;
  logic        aw_lost_q;
  logic        b_pop;

  assign aw_handshake = axi_awvalid && axi_awready;
  // at most one address every other cycle, so that awready loads only the valid flop and the pointers
  assign aw_take = (staged_count != 4'd0) && !axi_awvalid && (write_issued != 3'd4) && !lane_rst;

  // bursts staged but not yet addressed are dropped at a lane reset, and their buffers freed
  always_comb begin
    aw_dropped = '0;
    if (lane_rst) begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i - int'(staged_read)) < staged_count[2:0] || staged_count == 4'd8) begin
          aw_dropped[staged_buffer[i]] = 1'b1;
        end
      end
      if (aw_push) begin
        aw_dropped[aw_buffer] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_read <= '0;
      staged_write <= '0;
      staged_count <= '0;
    end else if (lane_rst) begin
      staged_read <= staged_write;
      staged_count <= '0;
    end else begin
      if (aw_push) begin
        staged_write <= staged_write + 3'd1;
      end
      if (aw_take) begin
        staged_read <= staged_read + 3'd1;
      end
      staged_count <= staged_count + {3'd0, aw_push} - {3'd0, aw_take};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      staged_buffer[staged_write] <= aw_buffer;
      staged_len[staged_write] <= aw_len;
      staged_tile[staged_write] <= aw_tile;
      staged_burst[staged_write] <= aw_burst;
      staged_first[staged_write] <= aw_first;
      staged_last[staged_write] <= aw_last;
    end
  end

  // write address channel
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
    end else if (aw_take) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address <= {spill_base, staged_tile[staged_read], burst_offset(staged_burst[staged_read])};
      aw_length <= staged_len[staged_read];
      aw_buffer_q <= staged_buffer[staged_read];
      aw_first_q <= staged_first[staged_read];
      aw_last_q <= staged_last[staged_read];
    end
  end

  // a burst whose address is out at a lane reset belongs to a lost tile
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_lost_q <= 1'b0;
    end else if (lane_rst) begin
      aw_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_issued <= '0;
    end else begin
      write_issued <= write_issued + {2'd0, aw_take} - {2'd0, b_pop};
    end
  end

  // bursts whose address went out, waiting for data and response
  logic [2:0] wq_buffer [4];
  logic [3:0] wq_len [4];
  logic [1:0] wq_read;
  logic [1:0] wq_write;
  logic [2:0] wq_count;
  logic [7:0] bq_tile [4];
  logic [3:0] bq_first;
  logic [3:0] bq_last;
  logic [3:0] bq_lost;
  logic [1:0] bq_read;
  logic [1:0] bq_write;
  logic [2:0] bq_count;

  assign w_desc_valid = (wq_count != 3'd0);
  assign w_desc_buffer = wq_buffer[wq_read];
  assign w_desc_len = wq_len[wq_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_read <= '0;
      wq_write <= '0;
      wq_count <= '0;
      bq_read <= '0;
      bq_write <= '0;
      bq_count <= '0;
    end else begin
      if (aw_handshake) begin
        wq_write <= wq_write + 2'd1;
        bq_write <= bq_write + 2'd1;
      end
      if (w_desc_pop) begin
        wq_read <= wq_read + 2'd1;
      end
      if (b_pop) begin
        bq_read <= bq_read + 2'd1;
      end
      wq_count <= wq_count + {2'd0, aw_handshake} - {2'd0, w_desc_pop};
      bq_count <= bq_count + {2'd0, aw_handshake} - {2'd0, b_pop};
    end
  end

  // The next free entries are written while the address waits, so that awready moves only the pointers.
  always_ff @(posedge clk) begin
    if (axi_awvalid) begin
      wq_buffer[wq_write] <= aw_buffer_q;
      wq_len[wq_write] <= aw_length;
      bq_tile[bq_write] <= aw_address[11:4];
      bq_first[bq_write] <= aw_first_q;
      bq_last[bq_write] <= aw_last_q;
    end
  end

  // responses outstanding at a lane reset change no tile state
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (axi_awvalid && bq_write == i[1:0]) begin
        bq_lost[i] <= aw_lost_q || lane_rst;
      end else if (lane_rst) begin
        bq_lost[i] <= 1'b1;
      end
    end
  end

  // write data channel, with room reserved by the reader
  // plain enables, because axi_wready comes 500 ps into the cycle and a clock gate's enable is due
  // well before the registers' clock edge
  logic unused_w_ready;

  asq_top_fifo #(
    .WIDTH (257),
    .DEPTH (3),
    .GATED (1'b0)
  ) u_w_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (1'b1),
    .in_valid  (w_push),
    .in_ready  (unused_w_ready),
    .in_data   ({w_last, w_data}),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wlast, axi_wdata})
  );

  assign w_beat_sent = axi_wvalid && axi_wready;

  // write response channel
  logic       b_valid;
  logic [3:0] b_id;
  logic [1:0] b_resp;
  logic       b_error;
  logic       tile_error;

  asq_top_fifo #(
    .WIDTH (6),
    .DEPTH (2),
    .GATED (1'b0)
  ) u_b_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (1'b1),
    .in_valid  (axi_bvalid),
    .in_ready  (axi_bready),
    .in_data   ({axi_bid, axi_bresp}),
    .out_valid (b_valid),
    .out_ready (b_pop),
    .out_data  ({b_id, b_resp})
  );

  assign b_error = (b_id != 4'd0) || (b_resp >= 2'd2);
  assign b_pop = b_valid && (bq_count != 3'd0) && !spill_done_valid;

  // errors of every burst of a tile are gathered until its last burst answers
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_error <= 1'b0;
      spill_done_valid <= 1'b0;
    end else begin
      if (b_pop) begin
        tile_error <= !bq_last[bq_read] && ((tile_error && !bq_first[bq_read]) || b_error);
      end
      if (b_pop && bq_last[bq_read] && !bq_lost[bq_read]) begin
        spill_done_valid <= 1'b1;
      end else if (spill_done_ready) begin
        spill_done_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_pop && bq_last[bq_read]) begin
      spill_done_tile <= bq_tile[bq_read];
      spill_done_error <= (tile_error && !bq_first[bq_read]) || b_error;
    end
  end

  // read address channel
  logic [2:0] read_issued;
  logic       ar_handshake;
  logic [2:0] ar_buffer_q;
  logic       ar_discard_q;
  logic       r_burst_done;

  assign ar_handshake = axi_arvalid && axi_arready;
  assign ar_free = !axi_arvalid && (read_issued != 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      read_issued <= '0;
    end else begin
      if (ar_load) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      read_issued <= read_issued + {2'd0, ar_load} - {2'd0, r_burst_done};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_address <= {spill_base, ar_tile, burst_offset(ar_burst)};
      ar_length <= ar_len;
      ar_buffer_q <= ar_buffer;
    end
  end

  // a read still waiting for its address handshake at a lane reset belongs to a lost fill
  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_discard_q <= 1'b0;
    end else if (lane_rst) begin
      ar_discard_q <= 1'b1;
    end
  end

  // bursts waiting for read data
  logic [2:0] rq_buffer [4];
  logic [3:0] rq_len [4];
  logic [3:0] rq_discard;
  logic [1:0] rq_read;
  logic [1:0] rq_write;
  logic [2:0] rq_count;
  logic [3:0] beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_read <= '0;
      rq_write <= '0;
      rq_count <= '0;
      beat_count <= '0;
    end else begin
      if (ar_handshake) begin
        rq_write <= rq_write + 2'd1;
      end
      if (r_burst_done) begin
        rq_read <= rq_read + 2'd1;
        beat_count <= '0;
      end else if (r_pop) begin
        beat_count <= beat_count + 4'd1;
      end
      rq_count <= rq_count + {2'd0, ar_handshake} - {2'd0, r_burst_done};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (axi_arvalid && rq_write == i[1:0]) begin
        rq_buffer[i] <= ar_buffer_q;
        rq_len[i] <= ar_length;
        rq_discard[i] <= ar_discard_q || lane_rst;
      end else if (lane_rst) begin
        rq_discard[i] <= 1'b1;
      end
    end
  end

  // read data channel
  logic       r_skid_valid;
  logic [3:0] r_id;
  logic [1:0] r_resp;
  logic       r_beat_error;

  asq_top_fifo #(
    .WIDTH (262),
    .DEPTH (2)
  ) u_r_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (1'b1),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rresp, axi_rdata}),
    .out_valid (r_skid_valid),
    .out_ready (r_pop),
    .out_data  ({r_id, r_resp, r_data})
  );

  // rlast is unused because the beat count of each burst is known here
  logic unused_rlast;
  assign unused_rlast = axi_rlast;

  assign r_valid = r_skid_valid && (rq_count != 3'd0);
  assign r_buffer = rq_buffer[rq_read];
  assign r_beat = beat_count;
  assign r_discard = rq_discard[rq_read] || lane_rst;
  assign r_last = (beat_count == rq_len[rq_read]);
  assign r_burst_done = r_pop && r_last;
  assign r_beat_error = (r_id != 4'd0) || (r_resp >= 2'd2);
  assign fill_error = r_pop && r_beat_error && !r_discard;

  // error events, one per cycle
  logic [2:0] error_backlog;
  logic [1:0] error_new;

  assign error_new = {1'b0, b_pop && b_error} + {1'b0, r_pop && r_beat_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_backlog <= '0;
      error_event <= 1'b0;
    end else begin
      error_event <= (error_backlog != 3'd0) || (error_new != 2'd0);
      error_backlog <= error_backlog + {1'b0, error_new} - {2'd0, (error_backlog != 3'd0) || (error_new != 2'd0)};
    end
  end

  // responses outstanding at a loss hold the ports closed
  logic [2:0] loss_writes;
  logic [2:0] loss_reads;

  logic [2:0] loss_writes_next;
  logic [2:0] loss_reads_next;

  always_comb begin
    loss_writes_next = loss_writes;
    loss_reads_next = loss_reads;
    // A response taken in the cycle of the loss has already returned, so it is left out of the count.
    if (loss_start) begin
      loss_writes_next = bq_count + {2'd0, axi_awvalid} - {2'd0, b_pop};
      loss_reads_next = rq_count + {2'd0, axi_arvalid} - {2'd0, r_burst_done};
    end else begin
      if (b_pop && loss_writes != 3'd0) begin
        loss_writes_next = loss_writes - 3'd1;
      end
      if (r_burst_done && loss_reads != 3'd0) begin
        loss_reads_next = loss_reads - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_writes <= '0;
      loss_reads <= '0;
      loss_wait <= 1'b0;
    end else begin
      loss_writes <= loss_writes_next;
      loss_reads <= loss_reads_next;
      loss_wait <= (loss_writes_next != 3'd0) || (loss_reads_next != 3'd0);
    end
  end
  assign idle = (staged_count == 4'd0) && !axi_awvalid && (write_issued == 3'd0) && !axi_wvalid && !axi_arvalid && (read_issued == 3'd0);

endmodule
