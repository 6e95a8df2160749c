`timescale 1ns/1ps

module tb;

  int unknown_samples;
  int unknown_outputs;
  bit reported [string];

  function automatic void check_one(string name, bit unknown, int cycle);
    if (!unknown) return;
    unknown_samples++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown_outputs++;
      $display("unknown after reset: %s in cycle %0d", name, cycle);
    end
  endfunction

  // clocks, reset holds, the design under test and its output check
  `include "setup.svh"

  // every flop starts unknown and every input other than clocks and resets is held at 0
  initial begin
    int unknown_at_start;

    // before the first clock edge the outputs must be unknown, or the start was not all-X
    #0.2;
    unknown_at_start = count_unknown();
    $display("%0d of %0d outputs unknown before the first clock edge", unknown_at_start, CHECKED_OUTPUTS);
    if (unknown_at_start == 0) $error("reset check failed: the design did not start unknown");

    unknown_samples = 0;
    unknown_outputs = 0;
    wait (!resets_held);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge check_clock);
      check_outputs(cycle);
    end
    $display("%0d outputs checked over %0d cycles after reset, %0d unknown, %0d unknown samples",
             CHECKED_OUTPUTS, CHECK_CYCLES, unknown_outputs, unknown_samples);
    if (unknown_outputs) $error("reset check failed: %0d outputs unknown after reset", unknown_outputs);
    else $display("reset check passed");
    $finish;
  end

endmodule
