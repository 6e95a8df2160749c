`timescale 1ns/1ps

module tb;

  int unknown_samples;
  int unknown_signals;
  bit reported [string];

  function automatic void check_one(string phase, string name, bit unknown, int cycle);
    if (!unknown) return;
    unknown_samples++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown_signals++;
      $display("unknown after %s: %s in cycle %0d", phase, name, cycle);
    end
  endfunction

  // clocks, reset phases, the design under test and its checks
  `include "setup.svh"

  // every flop starts unknown and every input other than clocks and resets is held at 0
  initial begin
    int unknown_at_start;

    // before the first clock edge the outputs must be unknown, or the start was not all-X
    #0.2;
    unknown_at_start = count_unknown();
    $display("%0d of %0d outputs unknown before the first clock edge", unknown_at_start, CHECKED_OUTPUTS);
    if (unknown_at_start == 0) $error("reset check failed: the design did not start unknown");
    unknown_at_start = count_unknown_flops();
    $display("%0d of %0d valid or ready flops unknown before the first clock edge", unknown_at_start, CHECKED_FLOPS);
    if (CHECKED_FLOPS && unknown_at_start == 0) $error("reset check failed: the flops did not start unknown");

    unknown_samples = 0;
    unknown_signals = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      apply_phase(phase);
      for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge check_clock);
        check_outputs(PHASE_NAME[phase], cycle);
      end
      $display("%s: %0d outputs and %0d valid or ready flops checked over %0d cycles, %0d unknown so far",
               PHASE_NAME[phase], CHECKED_OUTPUTS, CHECKED_FLOPS, CHECK_CYCLES, unknown_signals);
    end
    $display("%0d outputs and flops unknown after reset, %0d unknown samples", unknown_signals, unknown_samples);
    if (unknown_signals) $error("reset check failed: %0d outputs or flops unknown after reset", unknown_signals);
    else $display("reset check passed");
    $finish;
  end

endmodule
