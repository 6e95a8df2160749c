module asq_top_read_assembly (
  input  logic         clk,
  input  logic         lane_rst,
  input  logic         scan_en,

  input  logic [3:0]   rd_row_valid,
  input  logic [511:0] rd_row_data,
  input  logic [3:0]   rd_row_last,
  output logic [3:0]   rd_credit,

  input  logic         deliver_valid,
  input  logic [7:0]   deliver_tile,
  input  logic [3:0]   deliver_slot,
  input  logic         deliver_has_slot,
  input  logic         deliver_error,
  output logic         deliver_pop,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_tile,
  output logic         out_last,
  output logic         out_error,
  output logic [3:0]   out_slot,
  output logic         out_has_slot
);

  logic [3:0]   row_valid;
  logic [128:0] row_entry [4];
  logic         lane_pop;
  logic         error_row;
  logic         lane_row;
  logic         row_last;

  // read row fifos, passed straight through when empty
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    asq_top_lane_fifo #(
      .WIDTH        (129),
      .PASS_THROUGH (1'b1)
    ) u_fifo (
      .clk       (clk),
      .rst       (lane_rst),
      .scan_en   (scan_en),
      .in_valid  (rd_row_valid[lane]),
      .in_data   ({rd_row_last[lane], rd_row_data[128*lane +: 128]}),
      .out_valid (row_valid[lane]),
      .out_data  (row_entry[lane]),
      .out_pop   (lane_pop),
      .credit    (rd_credit[lane])
    );
  end

  // row assembly
  assign error_row = deliver_valid && deliver_error;
  assign lane_row = deliver_valid && !deliver_error && (&row_valid) && !lane_rst;
  assign row_last = row_entry[0][128];
  assign out_valid = error_row || lane_row;
  assign lane_pop = lane_row && out_ready;
  assign deliver_pop = out_ready && (error_row || (lane_row && row_last));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      out_data[128*lane +: 128] = error_row ? 128'd0 : row_entry[lane][127:0];
    end
  end

  assign out_tile = deliver_tile;
  assign out_last = error_row || row_last;
  assign out_error = error_row;
  assign out_slot = deliver_slot;
  assign out_has_slot = deliver_has_slot;

endmodule
