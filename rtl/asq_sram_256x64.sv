module asq_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // the memory draws its clock energy on every edge, enabled or not, so its clock stops while it is idle
  logic ram_clk;

  asq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
