module asq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic release_q;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b1;
      release_q <= 1'b1;
    end else begin
      meta <= 1'b0;
      release_q <= meta;
    end
  end

  // scan bypass
  assign rst = test_mode ? !arst_n : release_q;

endmodule
