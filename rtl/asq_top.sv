module asq_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic         lane_iso_en,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         prod_valid,
  output logic         prod_ready,
  input  logic [511:0] prod_data,
  input  logic [7:0]   prod_tile,
  input  logic         prod_last,

  input  logic         cons_req_valid,
  output logic         cons_req_ready,
  input  logic [7:0]   cons_req_tile,
  output logic         cons_valid,
  input  logic         cons_ready,
  output logic [511:0] cons_data,
  output logic [7:0]   cons_tile,
  output logic         cons_last,
  output logic         cons_err,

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
  input  logic         axi_rlast,

  input  logic         nbr_in_valid,
  input  logic [511:0] nbr_in_data,
  output logic         nbr_out_valid,
  output logic [511:0] nbr_out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  input  logic [3:0]   ring_node_id,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // resets and synchronizers
  logic rst;
  logic lane_rst_sync;
  logic iso_sync;
  logic lane_reset_next;
  logic lane_reset_q;

  asq_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  asq_sync #(
    .WIDTH (1)
  ) u_lane_rst_sync (
    .clk (clk),
    .d   (!lane_rst_n),
    .q   (lane_rst_sync)
  );

  asq_sync #(
    .WIDTH (1)
  ) u_iso_sync (
    .clk (clk),
    .d   (lane_iso_en),
    .q   (iso_sync)
  );

  // lane reset flop of the top's lane-facing state, and one copy in front of each lane
  logic [3:0] lane_reset;
  logic       lane_live;

  assign lane_reset_next = rst || lane_rst_sync || iso_sync;

  always_ff @(posedge clk) begin
    lane_reset_q <= lane_reset_next;
    lane_reset <= {4{lane_reset_next}};
    lane_live <= !lane_reset_q;
  end

  // lane clocks stop only while the lanes are both isolated and held in reset
  logic [3:0] lane_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    asq_clock_gate u_gate (
      .clk         (clk),
      .enable      (!(iso_sync && lane_rst_sync)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  // signals to the lanes, each from a register of its own lane
  logic [3:0]   wr_valid;
  logic [511:0] wr_data;
  logic [15:0]  wr_slot;
  logic [23:0]  wr_row;
  logic [3:0]   wr_last;
  logic [3:0]   rd_cmd_valid;
  logic [15:0]  rd_cmd_slot;
  logic [27:0]  rd_cmd_rows;
  logic [3:0]   rd_credit;
  logic [3:0]   xfer_cmd_valid;
  logic [3:0]   xfer_cmd_fill;
  logic [15:0]  xfer_cmd_slot;
  logic [27:0]  xfer_cmd_words;
  logic [19:0]  xfer_cmd_bitmaps;
  logic [3:0]   sp_credit;
  logic [3:0]   fl_valid;
  logic [255:0] fl_data;

  // lane outputs as driven, and after the clamps
  logic [214:0] lane_raw [4];
  logic [214:0] lane_clamped [4];

  // lane outputs registered after the clamps, valids masked while the lanes are in reset
  logic [3:0]   wr_credit;
  logic [3:0]   wr_done_valid;
  logic [15:0]  wr_done_slot;
  logic [27:0]  wr_done_words;
  logic [3:0]   rd_cmd_credit;
  logic [3:0]   rd_row_valid;
  logic [511:0] rd_row_data;
  logic [3:0]   rd_row_last;
  logic [3:0]   xfer_done;
  logic [3:0]   sp_valid;
  logic [255:0] sp_data;
  logic [3:0]   fl_credit;
  logic [15:0]  lane_scan_out;

  // lane partitions
  asq_lane u_lane0 (
    .clk              (lane_clk[0]),
    .rst              (lane_reset[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (lane_raw[0][214:211]),
    .wr_valid         (wr_valid[0]),
    .wr_data          (wr_data[127:0]),
    .wr_slot          (wr_slot[3:0]),
    .wr_row           (wr_row[5:0]),
    .wr_last          (wr_last[0]),
    .wr_credit        (lane_raw[0][0]),
    .wr_done_valid    (lane_raw[0][1]),
    .wr_done_slot     (lane_raw[0][5:2]),
    .wr_done_words    (lane_raw[0][12:6]),
    .rd_cmd_valid     (rd_cmd_valid[0]),
    .rd_cmd_slot      (rd_cmd_slot[3:0]),
    .rd_cmd_rows      (rd_cmd_rows[6:0]),
    .rd_cmd_credit    (lane_raw[0][13]),
    .rd_row_valid     (lane_raw[0][14]),
    .rd_row_data      (lane_raw[0][142:15]),
    .rd_row_last      (lane_raw[0][143]),
    .rd_credit        (rd_credit[0]),
    .xfer_cmd_valid   (xfer_cmd_valid[0]),
    .xfer_cmd_fill    (xfer_cmd_fill[0]),
    .xfer_cmd_slot    (xfer_cmd_slot[3:0]),
    .xfer_cmd_words   (xfer_cmd_words[6:0]),
    .xfer_cmd_bitmaps (xfer_cmd_bitmaps[4:0]),
    .xfer_done        (lane_raw[0][144]),
    .sp_valid         (lane_raw[0][145]),
    .sp_data          (lane_raw[0][209:146]),
    .sp_credit        (sp_credit[0]),
    .fl_valid         (fl_valid[0]),
    .fl_data          (fl_data[63:0]),
    .fl_credit        (lane_raw[0][210])
  );

  asq_lane u_lane1 (
    .clk              (lane_clk[1]),
    .rst              (lane_reset[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (lane_raw[1][214:211]),
    .wr_valid         (wr_valid[1]),
    .wr_data          (wr_data[255:128]),
    .wr_slot          (wr_slot[7:4]),
    .wr_row           (wr_row[11:6]),
    .wr_last          (wr_last[1]),
    .wr_credit        (lane_raw[1][0]),
    .wr_done_valid    (lane_raw[1][1]),
    .wr_done_slot     (lane_raw[1][5:2]),
    .wr_done_words    (lane_raw[1][12:6]),
    .rd_cmd_valid     (rd_cmd_valid[1]),
    .rd_cmd_slot      (rd_cmd_slot[7:4]),
    .rd_cmd_rows      (rd_cmd_rows[13:7]),
    .rd_cmd_credit    (lane_raw[1][13]),
    .rd_row_valid     (lane_raw[1][14]),
    .rd_row_data      (lane_raw[1][142:15]),
    .rd_row_last      (lane_raw[1][143]),
    .rd_credit        (rd_credit[1]),
    .xfer_cmd_valid   (xfer_cmd_valid[1]),
    .xfer_cmd_fill    (xfer_cmd_fill[1]),
    .xfer_cmd_slot    (xfer_cmd_slot[7:4]),
    .xfer_cmd_words   (xfer_cmd_words[13:7]),
    .xfer_cmd_bitmaps (xfer_cmd_bitmaps[9:5]),
    .xfer_done        (lane_raw[1][144]),
    .sp_valid         (lane_raw[1][145]),
    .sp_data          (lane_raw[1][209:146]),
    .sp_credit        (sp_credit[1]),
    .fl_valid         (fl_valid[1]),
    .fl_data          (fl_data[127:64]),
    .fl_credit        (lane_raw[1][210])
  );

  asq_lane u_lane2 (
    .clk              (lane_clk[2]),
    .rst              (lane_reset[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (lane_raw[2][214:211]),
    .wr_valid         (wr_valid[2]),
    .wr_data          (wr_data[383:256]),
    .wr_slot          (wr_slot[11:8]),
    .wr_row           (wr_row[17:12]),
    .wr_last          (wr_last[2]),
    .wr_credit        (lane_raw[2][0]),
    .wr_done_valid    (lane_raw[2][1]),
    .wr_done_slot     (lane_raw[2][5:2]),
    .wr_done_words    (lane_raw[2][12:6]),
    .rd_cmd_valid     (rd_cmd_valid[2]),
    .rd_cmd_slot      (rd_cmd_slot[11:8]),
    .rd_cmd_rows      (rd_cmd_rows[20:14]),
    .rd_cmd_credit    (lane_raw[2][13]),
    .rd_row_valid     (lane_raw[2][14]),
    .rd_row_data      (lane_raw[2][142:15]),
    .rd_row_last      (lane_raw[2][143]),
    .rd_credit        (rd_credit[2]),
    .xfer_cmd_valid   (xfer_cmd_valid[2]),
    .xfer_cmd_fill    (xfer_cmd_fill[2]),
    .xfer_cmd_slot    (xfer_cmd_slot[11:8]),
    .xfer_cmd_words   (xfer_cmd_words[20:14]),
    .xfer_cmd_bitmaps (xfer_cmd_bitmaps[14:10]),
    .xfer_done        (lane_raw[2][144]),
    .sp_valid         (lane_raw[2][145]),
    .sp_data          (lane_raw[2][209:146]),
    .sp_credit        (sp_credit[2]),
    .fl_valid         (fl_valid[2]),
    .fl_data          (fl_data[191:128]),
    .fl_credit        (lane_raw[2][210])
  );

  asq_lane u_lane3 (
    .clk              (lane_clk[3]),
    .rst              (lane_reset[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (lane_raw[3][214:211]),
    .wr_valid         (wr_valid[3]),
    .wr_data          (wr_data[511:384]),
    .wr_slot          (wr_slot[15:12]),
    .wr_row           (wr_row[23:18]),
    .wr_last          (wr_last[3]),
    .wr_credit        (lane_raw[3][0]),
    .wr_done_valid    (lane_raw[3][1]),
    .wr_done_slot     (lane_raw[3][5:2]),
    .wr_done_words    (lane_raw[3][12:6]),
    .rd_cmd_valid     (rd_cmd_valid[3]),
    .rd_cmd_slot      (rd_cmd_slot[15:12]),
    .rd_cmd_rows      (rd_cmd_rows[27:21]),
    .rd_cmd_credit    (lane_raw[3][13]),
    .rd_row_valid     (lane_raw[3][14]),
    .rd_row_data      (lane_raw[3][142:15]),
    .rd_row_last      (lane_raw[3][143]),
    .rd_credit        (rd_credit[3]),
    .xfer_cmd_valid   (xfer_cmd_valid[3]),
    .xfer_cmd_fill    (xfer_cmd_fill[3]),
    .xfer_cmd_slot    (xfer_cmd_slot[15:12]),
    .xfer_cmd_words   (xfer_cmd_words[27:21]),
    .xfer_cmd_bitmaps (xfer_cmd_bitmaps[19:15]),
    .xfer_done        (lane_raw[3][144]),
    .sp_valid         (lane_raw[3][145]),
    .sp_data          (lane_raw[3][209:146]),
    .sp_credit        (sp_credit[3]),
    .fl_valid         (fl_valid[3]),
    .fl_data          (fl_data[255:192]),
    .fl_credit        (lane_raw[3][210])
  );

  // clamps on every lane output, enabled by the raw isolation pin
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_out
    logic [15:0] status;
    logic [64:0] spill;

    asq_clamp #(
      .WIDTH (215)
    ) u_clamp (
      .iso_en (lane_iso_en),
      .d      (lane_raw[lane]),
      .q      (lane_clamped[lane])
    );

    // Every output except the read row is registered straight after its clamp, and the read
    // row passes on to the read FIFOs, which register it there.
    always_ff @(posedge clk) begin
      status <= {lane_clamped[lane][210], lane_clamped[lane][144], lane_clamped[lane][13:0]};
      spill <= lane_clamped[lane][209:145];
    end

    // The valids are masked with the lane reset of the cycle they were taken in, so that
    // unknown outputs of a lane coming out of power-down never reach the always-on flops.
    assign wr_credit[lane] = status[0] && lane_live;
    assign wr_done_valid[lane] = status[1] && lane_live;
    assign wr_done_slot[4*lane +: 4] = status[5:2];
    assign wr_done_words[7*lane +: 7] = status[12:6];
    assign rd_cmd_credit[lane] = status[13] && lane_live;
    assign rd_row_valid[lane] = lane_clamped[lane][14];
    assign rd_row_data[128*lane +: 128] = lane_clamped[lane][142:15];
    assign rd_row_last[lane] = lane_clamped[lane][143];
    assign xfer_done[lane] = status[14] && lane_live;
    assign sp_valid[lane] = spill[0] && lane_live;
    assign sp_data[64*lane +: 64] = spill[64:1];
    assign fl_credit[lane] = status[15] && lane_live;
    assign lane_scan_out[4*lane +: 4] = lane_clamped[lane][214:211];
  end

  // lane scan chains pass through, and the flow stitches the chains of the top
  logic [3:0] unused_scan_in;

  assign scan_out = {4'd0, lane_scan_out};
  assign unused_scan_in = scan_in[19:16];

  // configuration ring and registers
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        cfg_enable;
  logic        cfg_drain;
  logic [18:0] cfg_spill_base;
  logic [4:0]  cfg_low_water;
  logic        axi_idle;
  logic        transfer_idle;
  logic        lanes_empty;
  logic        ports_closed;
  logic [4:0]  free_slots;
  logic [3:0]  queued;
  logic        axi_error_event;
  logic        overflow_event;
  logic [4:0]  lost_event;

  asq_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  asq_config_regs u_config_regs (
    .clk               (clk),
    .rst               (rst),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_drain         (cfg_drain),
    .cfg_spill_base    (cfg_spill_base),
    .cfg_low_water     (cfg_low_water),
    .stat_axi_idle     (axi_idle && transfer_idle),
    .stat_lanes_empty  (lanes_empty),
    .stat_isolated     (iso_sync),
    .stat_ports_closed (ports_closed),
    .stat_free_slots   (free_slots),
    .stat_queued       (queued),
    .evt_axi_error     (axi_error_event),
    .evt_overflow      (overflow_event),
    .evt_lost          (lost_event)
  );

  // neighbor bus, one stage near each edge
  logic         nbr_mid_valid;
  logic [511:0] nbr_mid_data;

  asq_neighbor_stage u_nbr_west (
    .clk       (clk),
    .in_valid  (nbr_in_valid),
    .in_data   (nbr_in_data),
    .out_valid (nbr_mid_valid),
    .out_data  (nbr_mid_data)
  );

  asq_neighbor_stage u_nbr_east (
    .clk       (clk),
    .in_valid  (nbr_mid_valid),
    .in_data   (nbr_mid_data),
    .out_valid (nbr_out_valid),
    .out_data  (nbr_out_data)
  );

  // producer port
  logic         producer_allow;
  logic         accept_hold;
  logic         row_valid;
  logic         row_ready;
  logic [511:0] row_data;
  logic [7:0]   row_tile;
  logic         row_last;

  asq_top_fifo #(
    .WIDTH (521),
    .DEPTH (2)
  ) u_producer_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (producer_allow && !accept_hold),
    .in_valid  (prod_valid),
    .in_ready  (prod_ready),
    .in_data   ({prod_last, prod_tile, prod_data}),
    .out_valid (row_valid),
    .out_ready (row_ready),
    .out_data  ({row_last, row_tile, row_data})
  );

  // row distribution to the lanes
  logic [255:0] tile_valid;
  logic         free_valid;
  logic [7:0]   free_tile;
  logic         slot_available;
  logic [3:0]   slot_index;
  logic         alloc_block;
  logic         alloc_valid;
  logic [7:0]   alloc_tile;
  logic         end_valid;
  logic [3:0]   end_slot;
  logic [6:0]   end_rows;
  logic         end_overflow;

  asq_top_write_dist u_write_dist (
    .clk            (clk),
    .rst            (rst),
    .lane_rst       (lane_reset_q),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .row_tile       (row_tile),
    .row_last       (row_last),
    .tile_valid     (tile_valid),
    .free_valid     (free_valid),
    .free_tile      (free_tile),
    .slot_available (slot_available),
    .slot_index     (slot_index),
    .alloc_block    (alloc_block),
    .ports_closed   (ports_closed),
    .accept_hold    (accept_hold),
    .alloc_valid    (alloc_valid),
    .alloc_tile     (alloc_tile),
    .end_valid      (end_valid),
    .end_slot       (end_slot),
    .end_rows       (end_rows),
    .end_overflow   (end_overflow),
    .overflow_event (overflow_event),
    .wr_credit      (wr_credit),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_slot        (wr_slot),
    .wr_row         (wr_row),
    .wr_last        (wr_last)
  );

  // tile manager
  logic         deliver_valid;
  logic [7:0]   deliver_tile;
  logic [3:0]   deliver_slot;
  logic         deliver_has_slot;
  logic         deliver_error;
  logic         deliver_pop;
  logic         done_valid;
  logic [7:0]   done_tile;
  logic [3:0]   done_slot;
  logic         done_has_slot;
  logic         delivery_cut;
  logic [1:0]   ending_valid;
  logic [15:0]  ending_tile;
  logic         xfer_start;
  logic         xfer_fill;
  logic [3:0]   xfer_slot;
  logic [7:0]   xfer_tile;
  logic [6:0]   xfer_words;
  logic [27:0]  xfer_lane_words;
  logic [4:0]   xfer_bitmaps;
  logic [8:0]   xfer_beats;
  logic         xfer_busy;
  logic         spill_staged;
  logic [3:0]   spill_staged_slot;
  logic         fill_done;
  logic [3:0]   fill_done_slot;
  logic         fill_done_error;
  logic         spill_done_valid;
  logic [7:0]   spill_done_tile;
  logic         spill_done_error;
  logic         spill_done_ready;
  logic         loss_start;
  logic         loss_wait;

  asq_top_tile_manager u_tile_manager (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst               (rst),
    .lane_rst          (lane_reset_q),
    .lane_rst_next     (lane_reset_next),
    .cfg_enable        (cfg_enable),
    .cfg_drain         (cfg_drain),
    .cfg_low_water     (cfg_low_water),
    .tile_valid        (tile_valid),
    .free_valid        (free_valid),
    .free_tile         (free_tile),
    .slot_available    (slot_available),
    .slot_index        (slot_index),
    .alloc_block       (alloc_block),
    .ports_closed      (ports_closed),
    .producer_allow    (producer_allow),
    .alloc_valid       (alloc_valid),
    .alloc_tile        (alloc_tile),
    .end_valid         (end_valid),
    .end_slot          (end_slot),
    .end_rows          (end_rows),
    .end_overflow      (end_overflow),
    .wr_done_valid     (wr_done_valid),
    .wr_done_slot      (wr_done_slot),
    .wr_done_words     (wr_done_words),
    .cons_req_valid    (cons_req_valid),
    .cons_req_ready    (cons_req_ready),
    .cons_req_tile     (cons_req_tile),
    .rd_cmd_valid      (rd_cmd_valid),
    .rd_cmd_slot       (rd_cmd_slot),
    .rd_cmd_rows       (rd_cmd_rows),
    .rd_cmd_credit     (rd_cmd_credit),
    .deliver_valid     (deliver_valid),
    .deliver_tile      (deliver_tile),
    .deliver_slot      (deliver_slot),
    .deliver_has_slot  (deliver_has_slot),
    .deliver_error     (deliver_error),
    .deliver_pop       (deliver_pop),
    .done_valid        (done_valid),
    .done_tile         (done_tile),
    .done_slot         (done_slot),
    .done_has_slot     (done_has_slot),
    .delivery_cut      (delivery_cut),
    .ending_valid      (ending_valid),
    .ending_tile       (ending_tile),
    .xfer_start        (xfer_start),
    .xfer_fill         (xfer_fill),
    .xfer_slot         (xfer_slot),
    .xfer_tile         (xfer_tile),
    .xfer_words        (xfer_words),
    .xfer_lane_words   (xfer_lane_words),
    .xfer_bitmaps      (xfer_bitmaps),
    .xfer_beats        (xfer_beats),
    .xfer_busy         (xfer_busy),
    .spill_staged      (spill_staged),
    .spill_staged_slot (spill_staged_slot),
    .fill_done         (fill_done),
    .fill_done_slot    (fill_done_slot),
    .fill_done_error   (fill_done_error),
    .spill_done_valid  (spill_done_valid),
    .spill_done_tile   (spill_done_tile),
    .spill_done_error  (spill_done_error),
    .spill_done_ready  (spill_done_ready),
    .loss_start        (loss_start),
    .loss_wait         (loss_wait),
    .free_slots        (free_slots),
    .lanes_empty       (lanes_empty),
    .queued            (queued),
    .lost_event        (lost_event)
  );

  // spill and fill transfers
  logic [7:0]   aw_dropped;
  logic         aw_push;
  logic [2:0]   aw_buffer;
  logic [3:0]   aw_len;
  logic [7:0]   aw_tile;
  logic [3:0]   aw_burst;
  logic         aw_first;
  logic         aw_last;
  logic         w_desc_valid;
  logic [2:0]   w_desc_buffer;
  logic [3:0]   w_desc_len;
  logic         w_desc_pop;
  logic         w_push;
  logic [255:0] w_data;
  logic         w_last;
  logic         w_beat_sent;
  logic         ar_free;
  logic         ar_load;
  logic [2:0]   ar_buffer;
  logic [3:0]   ar_len;
  logic [7:0]   ar_tile;
  logic [3:0]   ar_burst;
  logic         r_valid;
  logic [255:0] r_data;
  logic [2:0]   r_buffer;
  logic [3:0]   r_beat;
  logic         r_discard;
  logic         r_last;
  logic         r_pop;
  logic         fill_error;

  asq_top_transfer u_transfer (
    .clk               (clk),
    .rst               (rst),
    .lane_rst          (lane_reset_q),
    .scan_en           (scan_en),
    .start_valid       (xfer_start),
    .start_fill        (xfer_fill),
    .start_slot        (xfer_slot),
    .start_tile        (xfer_tile),
    .start_words       (xfer_words),
    .start_lane_words  (xfer_lane_words),
    .start_bitmaps     (xfer_bitmaps),
    .start_beats       (xfer_beats),
    .busy              (xfer_busy),
    .spill_staged      (spill_staged),
    .spill_staged_slot (spill_staged_slot),
    .fill_done         (fill_done),
    .fill_done_slot    (fill_done_slot),
    .fill_done_error   (fill_done_error),
    .idle              (transfer_idle),
    .xfer_cmd_valid    (xfer_cmd_valid),
    .xfer_cmd_fill     (xfer_cmd_fill),
    .xfer_cmd_slot     (xfer_cmd_slot),
    .xfer_cmd_words    (xfer_cmd_words),
    .xfer_cmd_bitmaps  (xfer_cmd_bitmaps),
    .xfer_done         (xfer_done),
    .sp_valid          (sp_valid),
    .sp_data           (sp_data),
    .sp_credit         (sp_credit),
    .fl_valid          (fl_valid),
    .fl_data           (fl_data),
    .fl_credit         (fl_credit),
    .aw_dropped        (aw_dropped),
    .aw_push           (aw_push),
    .aw_buffer         (aw_buffer),
    .aw_len            (aw_len),
    .aw_tile           (aw_tile),
    .aw_burst          (aw_burst),
    .aw_first          (aw_first),
    .aw_last           (aw_last),
    .w_desc_valid      (w_desc_valid),
    .w_desc_buffer     (w_desc_buffer),
    .w_desc_len        (w_desc_len),
    .w_desc_pop        (w_desc_pop),
    .w_push            (w_push),
    .w_data            (w_data),
    .w_last            (w_last),
    .w_beat_sent       (w_beat_sent),
    .ar_free           (ar_free),
    .ar_load           (ar_load),
    .ar_buffer         (ar_buffer),
    .ar_len            (ar_len),
    .ar_tile           (ar_tile),
    .ar_burst          (ar_burst),
    .r_valid           (r_valid),
    .r_data            (r_data),
    .r_buffer          (r_buffer),
    .r_beat            (r_beat),
    .r_discard         (r_discard),
    .r_last            (r_last),
    .r_pop             (r_pop),
    .fill_error        (fill_error)
  );

  // system cache master
  asq_top_axi_master u_axi_master (
    .clk              (clk),
    .rst              (rst),
    .lane_rst         (lane_reset_q),
    .scan_en          (scan_en),
    .spill_base       (cfg_spill_base),
    .aw_push          (aw_push),
    .aw_buffer        (aw_buffer),
    .aw_len           (aw_len),
    .aw_tile          (aw_tile),
    .aw_burst         (aw_burst),
    .aw_first         (aw_first),
    .aw_last          (aw_last),
    .aw_dropped       (aw_dropped),
    .w_desc_valid     (w_desc_valid),
    .w_desc_buffer    (w_desc_buffer),
    .w_desc_len       (w_desc_len),
    .w_desc_pop       (w_desc_pop),
    .w_push           (w_push),
    .w_data           (w_data),
    .w_last           (w_last),
    .w_beat_sent      (w_beat_sent),
    .ar_free          (ar_free),
    .ar_load          (ar_load),
    .ar_buffer        (ar_buffer),
    .ar_len           (ar_len),
    .ar_tile          (ar_tile),
    .ar_burst         (ar_burst),
    .r_valid          (r_valid),
    .r_data           (r_data),
    .r_buffer         (r_buffer),
    .r_beat           (r_beat),
    .r_discard        (r_discard),
    .r_last           (r_last),
    .r_pop            (r_pop),
    .fill_error       (fill_error),
    .spill_done_valid (spill_done_valid),
    .spill_done_tile  (spill_done_tile),
    .spill_done_error (spill_done_error),
    .spill_done_ready (spill_done_ready),
    .loss_start       (loss_start),
    .loss_wait        (loss_wait),
    .idle             (axi_idle),
    .error_event      (axi_error_event),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  // read rows and the consumer port
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_data;
  logic [7:0]   out_tile;
  logic         out_last;
  logic         out_error;
  logic [3:0]   out_slot;
  logic         out_has_slot;

  asq_top_read_assembly u_read_assembly (
    .clk              (clk),
    .lane_rst         (lane_reset_q),
    .scan_en          (scan_en),
    .rd_row_valid     (rd_row_valid),
    .rd_row_data      (rd_row_data),
    .rd_row_last      (rd_row_last),
    .rd_credit        (rd_credit),
    .deliver_valid    (deliver_valid),
    .deliver_tile     (deliver_tile),
    .deliver_slot     (deliver_slot),
    .deliver_has_slot (deliver_has_slot),
    .deliver_error    (deliver_error),
    .deliver_pop      (deliver_pop),
    .out_ready        (out_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_tile         (out_tile),
    .out_last         (out_last),
    .out_error        (out_error),
    .out_slot         (out_slot),
    .out_has_slot     (out_has_slot)
  );

  asq_top_consumer_port u_consumer_port (
    .clk           (clk),
    .rst           (rst),
    .lane_rst      (lane_reset_q),
    .in_valid      (out_valid),
    .in_ready      (out_ready),
    .in_data       (out_data),
    .in_tile       (out_tile),
    .in_last       (out_last),
    .in_error      (out_error),
    .in_slot       (out_slot),
    .in_has_slot   (out_has_slot),
    .cons_valid    (cons_valid),
    .cons_ready    (cons_ready),
    .cons_data     (cons_data),
    .cons_tile     (cons_tile),
    .cons_last     (cons_last),
    .cons_err      (cons_err),
    .done_valid    (done_valid),
    .done_tile     (done_tile),
    .done_slot     (done_slot),
    .done_has_slot (done_has_slot),
    .cut_event     (delivery_cut),
    .ending_valid  (ending_valid),
    .ending_tile   (ending_tile)
  );

endmodule
