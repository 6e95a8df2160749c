`timescale 1ns/1ps

module tb;

  localparam real PERIOD = 10.0;

  // the clock starts high, so that the first rising edge follows the first bit
  logic shift_clk = 1'b1;

  always #(PERIOD / 2) shift_clk = !shift_clk;

  // chain lengths, inversions and the design under test
  `include "setup.svh"

  localparam int PATTERN_LENGTH = 3 * SEGMENT;

  // walking one, then alternating bits, then a scrambled run, each longer than any chain
  function automatic logic pattern_bit(int chain, int position);
    int unsigned scrambled;
    if (position < SEGMENT) return position == chain + 1;
    if (position < 2 * SEGMENT) return logic'((position + chain) % 2);
    scrambled = (position * 32'd2654435761) ^ (chain * 32'd40503);
    return scrambled[17];
  endfunction

  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int first_wrong [CHAINS];

  // inputs change on the falling edge, and scan_out is read there after each rising edge
  initial begin
    int longest;
    int failed;

    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
      first_wrong[chain] = -1;
    end
    scan_in = '0;

    for (int edges = 0; edges <= longest + PATTERN_LENGTH; edges++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edges - LENGTH[chain];

        // the flops start unknown, so a known bit before LENGTH edges means a shorter path
        if (position < 0) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if (position < PATTERN_LENGTH) begin
          expected = pattern_bit(chain, position) ^ INVERT[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = position;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = position;
          end
        end
        if (edges < PATTERN_LENGTH) scan_in[chain] = pattern_bit(chain, edges);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, invert %0d, %0d bits compared, %0d wrong, %0d unknown, %0d known early, first bad bit %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], wrong[chain], unknown[chain], early[chain],
               first_wrong[chain]);
      if (wrong[chain] || unknown[chain] || early[chain] || compared[chain] != PATTERN_LENGTH) failed++;
    end
    if (failed) $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    else $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end

endmodule
