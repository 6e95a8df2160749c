module asq_top_consumer_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_tile,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [3:0]   in_slot,
  input  logic         in_has_slot,

  output logic         cons_valid,
  input  logic         cons_ready,
  output logic [511:0] cons_data,
  output logic [7:0]   cons_tile,
  output logic         cons_last,
  output logic         cons_err,

  output logic         done_valid,
  output logic [7:0]   done_tile,
  output logic [3:0]   done_slot,
  output logic         done_has_slot
);

  logic [3:0] head_slot;
  logic       head_has_slot;

  asq_top_fifo #(
    .WIDTH     (527),
    .DEPTH     (2),
    .LOAD_FREE (1'b1)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (1'b1),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_has_slot, in_slot, in_error, in_last, in_tile, in_data}),
    .out_valid (cons_valid),
    .out_ready (cons_ready),
    .out_data  ({head_has_slot, head_slot, cons_err, cons_last, cons_tile, cons_data})
  );

  // completion is taken from the handshake one cycle late, so cons_ready loads only flops here
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= cons_valid && cons_ready && cons_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cons_valid && cons_last) begin
      done_tile <= cons_tile;
      done_slot <= head_slot;
      done_has_slot <= head_has_slot;
    end
  end

endmodule
