package asq_lane_pkg;

  // bit counts of aligned pairs (bits 15:0) and quads (bits 27:16)
  function automatic logic [27:0] group_counts(input logic [15:0] bits);
    logic [27:0] groups;

    for (int p = 0; p < 8; p++) begin
      groups[2*p +: 2] = {1'b0, bits[2*p]} + {1'b0, bits[2*p+1]};
    end

    for (int q = 0; q < 4; q++) begin
      groups[16 + 3*q +: 3] = {1'b0, groups[4*q +: 2]} + {1'b0, groups[4*q+2 +: 2]};
    end

    return groups;
  endfunction

  // set bits below each position, four bits per position, from the group counts
  function automatic logic [63:0] prefix_counts(input logic [15:0] bits, input logic [27:0] groups);
    logic [3:0]  octet_term;
    logic [3:0]  quad_term;
    logic [3:0]  pair_term;
    logic [3:0]  bit_term;
    logic [63:0] prefix;

    // a position sums the aligned blocks named by its own set bits
    for (int b = 0; b < 16; b++) begin
      octet_term = (b >= 8) ? ({1'b0, groups[16 +: 3]} + {1'b0, groups[19 +: 3]}) : 4'd0;
      quad_term = b[2] ? {1'b0, groups[16 + 3*(2*(b/8)) +: 3]} : 4'd0;
      pair_term = b[1] ? {2'b00, groups[2*(2*(b/4)) +: 2]} : 4'd0;
      bit_term = (b % 2 == 1) ? {3'b000, bits[b - 1]} : 4'd0;
      prefix[4*b +: 4] = (octet_term + quad_term) + (pair_term + bit_term);
    end

    return prefix;
  endfunction

  // set bits in total, from the quad counts
  function automatic logic [4:0] quad_total(input logic [11:0] quads);
    return ({2'b00, quads[0 +: 3]} + {2'b00, quads[3 +: 3]}) + ({2'b00, quads[6 +: 3]} + {2'b00, quads[9 +: 3]});
  endfunction

  // number of set bits, as an adder tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];

    for (int p = 0; p < 8; p++) begin
      pair[p] = {1'b0, bits[2*p]} + {1'b0, bits[2*p+1]};
    end

    for (int q = 0; q < 4; q++) begin
      quad[q] = {1'b0, pair[2*q]} + {1'b0, pair[2*q+1]};
    end

    return ({2'b00, quad[0]} + {2'b00, quad[1]}) + ({2'b00, quad[2]} + {2'b00, quad[3]});
  endfunction

  // a prefix count at position b never exceeds b, so only the bits it can set are stored
  localparam int PrefixBits = 49;

  function automatic logic [PrefixBits-1:0] pack_prefix(input logic [63:0] prefix);
    logic [PrefixBits-1:0] stored;
    int index;

    index = 0;
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 4; k++) begin
        if ((1 << k) <= b) begin
          stored[index] = prefix[4*b + k];
          index++;
        end
      end
    end
    return stored;
  endfunction

  function automatic logic [63:0] unpack_prefix(input logic [PrefixBits-1:0] stored);
    logic [63:0] prefix;
    int index;

    index = 0;
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 4; k++) begin
        if ((1 << k) <= b) begin
          prefix[4*b + k] = stored[index];
          index++;
        end else begin
          prefix[4*b + k] = 1'b0;
        end
      end
    end
    return prefix;
  endfunction

endpackage
