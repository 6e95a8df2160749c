module reset_bypass_proof (
  input logic clk,
  input logic arst_n
);

  logic rst;

  asq_reset_sync u_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (1'b1),
    .rst       (rst)
  );

  // with the bypass on, the output follows the pin whatever the synchronizer's flops hold
  always_comb begin
    assert (rst == !arst_n);
  end

endmodule
