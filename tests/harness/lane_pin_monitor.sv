`timescale 1ns/1ps

module lane_pin_monitor
  import asq_bench_pkg::*;
(
  input logic       clk,
  input logic       lane_rst_n,
  input logic       lane_iso_en,
  input logic       scan_en,
  input logic [3:0] lane_clk,
  input logic [3:0] lane_rst,
  input logic [3:0] xfer_cmd_valid,
  input logic [3:0] xfer_done
);

  longint edges[4] = '{default: 0};
  longint edges_before[4] = '{default: 0};
  longint checked_cycles = 0;
  bit [2:0] stop_history = '0;
  bit [2:0] scan_history = '0;
  bit must_stop;
  bit must_run;

  bit sampled_rst[4] = '{default: 0};
  bit sampled_command[4] = '{default: 0};
  bit sampled_done[4] = '{default: 0};
  bit reset_seen[4] = '{default: 0};
  int outstanding[4] = '{default: 0};

  longint stopped_cycles = 0;
  longint commands_taken = 0;
  longint transfers_done = 0;
  longint transfers_cut = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge lane_clk[lane])
      edges[lane]++;
  end

  // stop condition before each clk edge
  // The pins change away from the clk edge, so the value read here is the one
  // that the synchronizers take at this edge.
  always @(posedge clk) begin
    stop_history <= {stop_history[1:0], lane_iso_en === 1'b1 && lane_rst_n === 1'b0};
    scan_history <= {scan_history[1:0], scan_en === 1'b1};
  end

  // clock and transfer checks
  // Both run at the falling edge of clk, half a cycle clear of the edges of
  // clk and of the gated lane clocks. The pins read here are those that the
  // lane takes at its next edge, so each lane edge uses the previous sample.
  always @(negedge clk) begin
    checked_cycles++;
    must_stop = stop_history == 3'b111 && scan_history == 3'b000;
    must_run = stop_history == 3'b000 || scan_history[0];

    for (int lane = 0; lane < 4; lane++) begin
      longint seen;
      seen = edges[lane] - edges_before[lane];
      edges_before[lane] = edges[lane];

      if (checked_cycles > 8) begin
        if (seen > 1)
          fail($sformatf("lane %0d clk has %0d rising edges in one clk cycle", lane, seen));
        if (must_stop && seen != 0)
          fail($sformatf("lane %0d clk runs with lane_iso_en high and lane_rst_n low for 3 cycles", lane));
        if (must_run && seen == 0)
          fail($sformatf("lane %0d clk stopped with %s", lane,
                         scan_history[0] ? "scan_en at 1" : "lane_iso_en and lane_rst_n not asserted together for 3 cycles"));
        if (lane == 0 && seen == 0)
          stopped_cycles++;
      end

      if (seen != 0) begin
        if (sampled_done[lane] && reset_seen[lane]) begin
          if (outstanding[lane] == 0)
            fail($sformatf("lane %0d xfer_done with no transfer command outstanding", lane));
          else begin
            outstanding[lane]--;
            transfers_done++;
          end
        end
        if (sampled_rst[lane]) begin
          transfers_cut += outstanding[lane];
          outstanding[lane] = 0;
          reset_seen[lane] = 1;
        end else if (sampled_command[lane]) begin
          outstanding[lane]++;
          commands_taken++;
        end
      end

      sampled_rst[lane] = lane_rst[lane] === 1'b1;
      sampled_command[lane] = xfer_cmd_valid[lane] === 1'b1;
      sampled_done[lane] = xfer_done[lane] === 1'b1;
    end
  end

  final
    if (verbose)
      note($sformatf("lane clocks stopped for %0d cycles, %0d transfer commands taken, %0d done, %0d cut by a lane reset",
                     stopped_cycles, commands_taken, transfers_done, transfers_cut));

endmodule
