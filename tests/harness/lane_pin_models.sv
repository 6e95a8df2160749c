`timescale 1ns/1ps

// the kit cells and lane SRAMs that the RTL instantiates, as plain models for a two-state build
// The kit's SRAM models write the OR of old and new data, and its clock gate is a latch primitive
// that a two-state build does not take, so neither can stand in here.

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A & B;
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] mem [256];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else
      rd_out <= 'x;
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [63:0] mem [256];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else
      rd_out <= 'x;
endmodule
