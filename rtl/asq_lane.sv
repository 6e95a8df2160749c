module asq_lane #(
  parameter int LOOKAHEAD_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [3:0]   wr_slot,
  input  logic [5:0]   wr_row,
  input  logic         wr_last,
  output logic         wr_credit,
  output logic         wr_done_valid,
  output logic [3:0]   wr_done_slot,
  output logic [6:0]   wr_done_words,

  input  logic         rd_cmd_valid,
  input  logic [3:0]   rd_cmd_slot,
  input  logic [6:0]   rd_cmd_rows,
  output logic         rd_cmd_credit,
  output logic         rd_row_valid,
  output logic [127:0] rd_row_data,
  output logic         rd_row_last,
  input  logic         rd_credit,

  input  logic         xfer_cmd_valid,
  input  logic         xfer_cmd_fill,
  input  logic [3:0]   xfer_cmd_slot,
  input  logic [6:0]   xfer_cmd_words,
  input  logic [4:0]   xfer_cmd_bitmaps,
  output logic         xfer_done,
  output logic         sp_valid,
  output logic [63:0]  sp_data,
  input  logic         sp_credit,
  input  logic         fl_valid,
  input  logic [63:0]  fl_data,
  output logic         fl_credit
);

  if (LOOKAHEAD_DEPTH < 7 || LOOKAHEAD_DEPTH > 12) begin : gen_depth_check
    $error("asq_lane: LOOKAHEAD_DEPTH must lie within 7 to 12");
  end

  // the scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // write row FIFO
  logic         row_valid;
  logic [127:0] row_data;
  logic [3:0]   row_slot;
  logic [5:0]   row_index;
  logic         row_last;
  logic         row_pop;

  asq_lane_fifo #(
    .WIDTH (139),
    .DEPTH (8)
  ) u_write_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (wr_valid),
    .push_data ({wr_last, wr_row, wr_slot, wr_data}),
    .pop       (row_pop),
    .valid     (row_valid),
    .head      ({row_last, row_index, row_slot, row_data}),
    .credit    (wr_credit)
  );

  // packer
  logic         push_valid;
  logic         push_ready;
  logic [1:0]   push_words;
  logic [127:0] first_word;
  logic [9:0]   first_address;
  logic [127:0] second_word;
  logic [9:0]   second_address;
  logic         bitmap_push;
  logic [7:0]   bitmap_push_address;
  logic [63:0]  bitmap_entry;
  logic         tile_end;
  logic [3:0]   tile_slot;
  logic [6:0]   tile_words;

  asq_lane_packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_slot       (row_slot),
    .row_index      (row_index),
    .row_last       (row_last),
    .row_pop        (row_pop),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_words     (push_words),
    .first_word     (first_word),
    .first_address  (first_address),
    .second_word    (second_word),
    .second_address (second_address),
    .bitmap_push    (bitmap_push),
    .bitmap_address (bitmap_push_address),
    .bitmap_entry   (bitmap_entry),
    .tile_end       (tile_end),
    .tile_slot      (tile_slot),
    .tile_words     (tile_words)
  );

  // packer write queue
  logic         packer_valid;
  logic [9:0]   packer_address;
  logic [127:0] packer_data;
  logic         packer_grant;
  logic         packer_next_valid;
  logic [9:0]   packer_next_address;
  logic [127:0] packer_next_data;
  logic         packer_next_grant;
  logic         packer_bitmap_valid;
  logic         packer_bitmap_full;
  logic [7:0]   packer_bitmap_address;
  logic [63:0]  packer_bitmap_data;
  logic         packer_bitmap_grant;

  asq_lane_write_queue u_write_queue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .push_valid           (push_valid),
    .push_ready           (push_ready),
    .push_words           (push_words),
    .first_word           (first_word),
    .first_address        (first_address),
    .second_word          (second_word),
    .second_address       (second_address),
    .bitmap_push          (bitmap_push),
    .bitmap_address       (bitmap_push_address),
    .bitmap_entry         (bitmap_entry),
    .tile_end             (tile_end),
    .tile_slot            (tile_slot),
    .tile_words           (tile_words),
    .value_valid          (packer_valid),
    .value_address        (packer_address),
    .value_data           (packer_data),
    .value_grant          (packer_grant),
    .next_valid           (packer_next_valid),
    .next_address         (packer_next_address),
    .next_data            (packer_next_data),
    .next_grant           (packer_next_grant),
    .bitmap_valid         (packer_bitmap_valid),
    .bitmap_full          (packer_bitmap_full),
    .bitmap_write_address (packer_bitmap_address),
    .bitmap_data          (packer_bitmap_data),
    .bitmap_grant         (packer_bitmap_grant),
    .wr_done_valid        (wr_done_valid),
    .wr_done_slot         (wr_done_slot),
    .wr_done_words        (wr_done_words)
  );

  // bitmap fetch ahead of the refill
  logic        fetch_valid;
  logic [7:0]  fetch_address;
  logic        fetch_grant;
  logic        entry_valid;
  logic [63:0] entry_bitmap;
  logic [19:0] entry_counts;
  logic [3:0]  entry_slot;
  logic        entry_first;
  logic        entry_last;
  logic [1:0]  entry_final_row;
  logic        entry_pop;
  logic [63:0] bitmap_read_data;

  asq_lane_bitmap_fetch u_bitmap_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rd_cmd_valid    (rd_cmd_valid),
    .rd_cmd_slot     (rd_cmd_slot),
    .rd_cmd_rows     (rd_cmd_rows),
    .rd_cmd_credit   (rd_cmd_credit),
    .read_valid      (fetch_valid),
    .read_address    (fetch_address),
    .read_grant      (fetch_grant),
    .read_data       (bitmap_read_data),
    .entry_valid     (entry_valid),
    .entry_bitmap    (entry_bitmap),
    .entry_counts    (entry_counts),
    .entry_slot      (entry_slot),
    .entry_first     (entry_first),
    .entry_last      (entry_last),
    .entry_final_row (entry_final_row),
    .entry_pop       (entry_pop)
  );

  // refill
  logic                refill_valid;
  logic [9:0]          refill_address;
  logic [3:0][127:0]   bank_read_data;
  logic                expanded_valid;
  logic [127:0]        expanded_data;
  logic                expanded_last;
  logic                row_sent;

  asq_lane_refill #(
    .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
  ) u_refill (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_bitmap    (entry_bitmap),
    .entry_counts    (entry_counts),
    .entry_slot      (entry_slot),
    .entry_first     (entry_first),
    .entry_last      (entry_last),
    .entry_final_row (entry_final_row),
    .entry_pop       (entry_pop),
    .row_sent        (row_sent),
    .read_valid      (refill_valid),
    .read_address    (refill_address),
    .bank_read_data  (bank_read_data),
    .row_valid       (expanded_valid),
    .row_data        (expanded_data),
    .row_last        (expanded_last)
  );

  // look-ahead buffer and lane output register
  asq_lane_lookahead #(
    .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
  ) u_lookahead (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .row_valid    (expanded_valid),
    .row_data     (expanded_data),
    .row_last     (expanded_last),
    .row_sent     (row_sent),
    .rd_credit    (rd_credit),
    .rd_row_valid (rd_row_valid),
    .rd_row_data  (rd_row_data),
    .rd_row_last  (rd_row_last)
  );

  // spill and fill transfer port
  logic         transfer_valid;
  logic         transfer_write;
  logic [9:0]   transfer_address;
  logic [127:0] transfer_data;
  logic         transfer_grant;
  logic         transfer_bitmap_valid;
  logic         transfer_bitmap_write;
  logic [7:0]   transfer_bitmap_address;
  logic [63:0]  transfer_bitmap_data;
  logic         transfer_bitmap_grant;

  asq_lane_transfer u_transfer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .xfer_cmd_valid   (xfer_cmd_valid),
    .xfer_cmd_fill    (xfer_cmd_fill),
    .xfer_cmd_slot    (xfer_cmd_slot),
    .xfer_cmd_words   (xfer_cmd_words),
    .xfer_cmd_bitmaps (xfer_cmd_bitmaps),
    .xfer_done        (xfer_done),
    .sp_valid         (sp_valid),
    .sp_data          (sp_data),
    .sp_credit        (sp_credit),
    .fl_valid         (fl_valid),
    .fl_data          (fl_data),
    .fl_credit        (fl_credit),
    .value_valid      (transfer_valid),
    .value_write      (transfer_write),
    .value_address    (transfer_address),
    .value_data       (transfer_data),
    .value_grant      (transfer_grant),
    .bank_read_data   (bank_read_data),
    .bitmap_valid     (transfer_bitmap_valid),
    .bitmap_write     (transfer_bitmap_write),
    .bitmap_address   (transfer_bitmap_address),
    .bitmap_data      (transfer_bitmap_data),
    .bitmap_grant     (transfer_bitmap_grant),
    .bitmap_read_data (bitmap_read_data)
  );

  // memory arbitration
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic              bitmap_enable;
  logic              bitmap_write;
  logic [7:0]        bitmap_address;
  logic [63:0]       bitmap_write_data;

  asq_lane_bank_arbiter u_bank_arbiter (
    .refill_valid            (refill_valid),
    .refill_address          (refill_address),
    .packer_valid            (packer_valid),
    .packer_address          (packer_address),
    .packer_data             (packer_data),
    .packer_grant            (packer_grant),
    .packer_next_valid       (packer_next_valid),
    .packer_next_address     (packer_next_address),
    .packer_next_data        (packer_next_data),
    .packer_next_grant       (packer_next_grant),
    .transfer_valid          (transfer_valid),
    .transfer_write          (transfer_write),
    .transfer_address        (transfer_address),
    .transfer_data           (transfer_data),
    .transfer_grant          (transfer_grant),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_address            (bank_address),
    .bank_write_data         (bank_write_data),
    .fetch_valid             (fetch_valid),
    .fetch_address           (fetch_address),
    .fetch_grant             (fetch_grant),
    .packer_bitmap_valid     (packer_bitmap_valid),
    .packer_bitmap_full      (packer_bitmap_full),
    .packer_bitmap_address   (packer_bitmap_address),
    .packer_bitmap_data      (packer_bitmap_data),
    .packer_bitmap_grant     (packer_bitmap_grant),
    .transfer_bitmap_valid   (transfer_bitmap_valid),
    .transfer_bitmap_write   (transfer_bitmap_write),
    .transfer_bitmap_address (transfer_bitmap_address),
    .transfer_bitmap_data    (transfer_bitmap_data),
    .transfer_bitmap_grant   (transfer_bitmap_grant),
    .bitmap_enable           (bitmap_enable),
    .bitmap_write            (bitmap_write),
    .bitmap_address          (bitmap_address),
    .bitmap_write_data       (bitmap_write_data)
  );

  // value banks, word a in bank a[1:0] at entry a[9:2]
  asq_sram_256x128 u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_enable[0]),
    .we          (bank_write[0]),
    .addr        (bank_address[0]),
    .wdata       (bank_write_data[0]),
    .rdata       (bank_read_data[0])
  );

  asq_sram_256x128 u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_enable[1]),
    .we          (bank_write[1]),
    .addr        (bank_address[1]),
    .wdata       (bank_write_data[1]),
    .rdata       (bank_read_data[1])
  );

  asq_sram_256x128 u_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_enable[2]),
    .we          (bank_write[2]),
    .addr        (bank_address[2]),
    .wdata       (bank_write_data[2]),
    .rdata       (bank_read_data[2])
  );

  asq_sram_256x128 u_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_enable[3]),
    .we          (bank_write[3]),
    .addr        (bank_address[3]),
    .wdata       (bank_write_data[3]),
    .rdata       (bank_read_data[3])
  );

  // bitmap memory, entry 16*slot + row/4
  asq_sram_256x64 u_bitmap_memory (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bitmap_enable),
    .we          (bitmap_write),
    .addr        (bitmap_address),
    .wdata       (bitmap_write_data),
    .rdata       (bitmap_read_data)
  );

endmodule
