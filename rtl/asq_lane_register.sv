module asq_lane_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  asq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
