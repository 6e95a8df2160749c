`timescale 1ns/1ps

module tb;

  asq_tb asq_tb ();

  logic [3:0] lane_clk;
  logic [3:0] xfer_done;

  assign lane_clk[1] = asq_tb.dut.u_lane1.clk;
  assign lane_clk[2] = asq_tb.dut.u_lane2.clk;
  assign lane_clk[3] = asq_tb.dut.u_lane3.clk;
  assign xfer_done[1] = asq_tb.dut.u_lane1.xfer_done;
  assign xfer_done[2] = asq_tb.dut.u_lane2.xfer_done;
  assign xfer_done[3] = asq_tb.dut.u_lane3.xfer_done;

  // damaged inputs, which the check must fail on
`ifdef UNGATED_LANE_CLOCK
  assign lane_clk[0] = asq_tb.clk;
`elsif STOPPED_LANE_CLOCK
  assign lane_clk[0] = 1'b0;
`else
  assign lane_clk[0] = asq_tb.dut.u_lane0.clk;
`endif

`ifdef EXTRA_XFER_DONE
  int reset_cycles = 0;
  always @(posedge asq_tb.dut.u_lane0.clk)
    reset_cycles <= asq_tb.dut.u_lane0.rst ? reset_cycles + 1 : 0;
  assign xfer_done[0] = asq_tb.dut.u_lane0.xfer_done || reset_cycles == 3;
`else
  assign xfer_done[0] = asq_tb.dut.u_lane0.xfer_done;
`endif

  // the lane pins, which the testbench itself may not read
  lane_pin_monitor monitor (
    .clk            (asq_tb.clk),
    .lane_rst_n     (asq_tb.lane_rst_n),
    .lane_iso_en    (asq_tb.lane_iso_en),
    .scan_en        (asq_tb.scan_en),
    .lane_clk       (lane_clk),
    .lane_rst       ({asq_tb.dut.u_lane3.rst, asq_tb.dut.u_lane2.rst, asq_tb.dut.u_lane1.rst, asq_tb.dut.u_lane0.rst}),
    .xfer_cmd_valid ({asq_tb.dut.u_lane3.xfer_cmd_valid, asq_tb.dut.u_lane2.xfer_cmd_valid,
                      asq_tb.dut.u_lane1.xfer_cmd_valid, asq_tb.dut.u_lane0.xfer_cmd_valid}),
    .xfer_done      (xfer_done)
  );

endmodule
