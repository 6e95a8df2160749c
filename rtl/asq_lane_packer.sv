module asq_lane_packer
  import asq_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [3:0]   row_slot,
  input  logic [5:0]   row_index,
  input  logic         row_last,
  output logic         row_pop,

  output logic         push_valid,
  input  logic         push_ready,
  output logic [1:0]   push_words,
  output logic [127:0] first_word,
  output logic [9:0]   first_address,
  output logic [127:0] second_word,
  output logic [9:0]   second_address,
  output logic         bitmap_push,
  output logic [7:0]   bitmap_address,
  output logic [63:0]  bitmap_entry,
  output logic         tile_end,
  output logic [3:0]   tile_slot,
  output logic [6:0]   tile_words
);

  logic advance;
  logic p0_valid;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  logic p4_valid;

  // the whole pipeline holds while the write queue refuses the row in p4
  assign advance = !p4_valid || push_ready;
  assign row_pop = advance && row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else if (advance) begin
      p0_valid <= row_valid;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  // p0 lane input register, with the zero detect and group counts ahead of it to shorten p1
  logic [15:0]  row_bitmap;
  logic [127:0] p0_data;
  logic [15:0]  p0_bitmap;
  logic [27:0]  p0_groups;
  logic [3:0]   p0_slot;
  logic [5:0]   p0_row;
  logic         p0_last;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      row_bitmap[b] = |row_data[8*b +: 8];
    end
  end

  asq_lane_register #(
    .WIDTH (183)
  ) u_p0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (row_pop),
    .d       ({row_last, row_index, row_slot, group_counts(row_bitmap), row_bitmap, row_data}),
    .q       ({p0_last, p0_row, p0_slot, p0_groups, p0_bitmap, p0_data})
  );

  // p1 prefix sums and popcount
  logic [63:0] p0_prefix;
  logic [4:0]  p0_count;

  assign p0_prefix = prefix_counts(p0_bitmap, p0_groups);
  assign p0_count = quad_total(p0_groups[27:16]);

  logic [127:0]          p1_data;
  logic [15:0]           p1_bitmap;
  logic [PrefixBits-1:0] p1_stored_prefix;
  logic [63:0]           p1_prefix;
  logic [4:0]            p1_count;
  logic [3:0]            p1_slot;
  logic [5:0]            p1_row;
  logic                  p1_last;

  asq_lane_register #(
    .WIDTH (160 + PrefixBits)
  ) u_p1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && p0_valid),
    .d       ({p0_last, p0_row, p0_slot, p0_count, pack_prefix(p0_prefix), p0_bitmap, p0_data}),
    .q       ({p1_last, p1_row, p1_slot, p1_count, p1_stored_prefix, p1_bitmap, p1_data})
  );

  assign p1_prefix = unpack_prefix(p1_stored_prefix);

  // p2 compaction
  logic [127:0] p1_packed;

  // zero bytes add nothing to the OR, so only the prefix value selects
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      p1_packed[8*j +: 8] = 8'd0;
      for (int b = j; b < 16; b++) begin
        if (p1_prefix[4*b +: 4] == 4'(j)) begin
          p1_packed[8*j +: 8] = p1_packed[8*j +: 8] | p1_data[8*b +: 8];
        end
      end
    end
  end

  // p2 write offset recurrence, restarted at row 0
  logic [10:0] byte_count;
  logic [10:0] p1_start;
  logic [10:0] p1_end;

  assign p1_start = (p1_row == 6'd0) ? 11'd0 : byte_count;
  assign p1_end = p1_start + {6'd0, p1_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 11'd0;
    end else if (advance && p1_valid) begin
      byte_count <= p1_end;
    end
  end

  logic [127:0] p2_packed;
  logic [15:0]  p2_bitmap;
  logic [10:4]  p2_start;
  logic [10:0]  p2_end;
  logic [4:0]   p2_count;
  logic [3:0]   p2_slot;
  logic [5:0]   p2_row;
  logic         p2_last;
  logic [19:0]  p2_shift;

  // four copies of the rotate amount, one per eight window bytes, to keep the select fanout low
  asq_lane_register #(
    .WIDTH (198)
  ) u_p2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && p1_valid),
    .d       ({{4{p1_start[4:0]}}, p1_last, p1_row, p1_slot, p1_count, p1_end, p1_start[10:4], p1_bitmap, p1_packed}),
    .q       ({p2_shift, p2_last, p2_row, p2_slot, p2_count, p2_end, p2_start, p2_bitmap, p2_packed})
  );

  // p3 alignment crossbar onto the 32-byte window
  logic [255:0] p2_rotated;
  logic [31:0]  p2_mask;
  logic [255:0] rotate_stage [6];
  logic [31:0]  mask_stage [6];
  logic [15:0]  p2_fill;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      p2_fill[i] = 5'(i) < p2_count;
    end
  end

  // left rotate by whole bytes, largest step first
  always_comb begin
    rotate_stage[0] = {128'd0, p2_packed};
    mask_stage[0] = {16'd0, p2_fill};
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < 32; k++) begin
        if (p2_shift[5*(k/8) + 4 - s]) begin
          rotate_stage[s + 1][8*k +: 8] = rotate_stage[s][8*((k - (16 >> s)) & 31) +: 8];
          mask_stage[s + 1][k] = mask_stage[s][(k - (16 >> s)) & 31];
        end else begin
          rotate_stage[s + 1][8*k +: 8] = rotate_stage[s][8*k +: 8];
          mask_stage[s + 1][k] = mask_stage[s][k];
        end
      end
    end
  end

  assign p2_rotated = rotate_stage[5];
  assign p2_mask = mask_stage[5];

  // p3 words to push
  logic       p2_full;
  logic       p2_partial;
  logic [1:0] p2_words_pushed;
  logic [5:0] p2_first_index;
  logic       p2_first_partial;
  logic [14:0] p2_keep;
  logic [6:0] p2_tile_words;

  assign p2_full = (p2_end[10:4] != p2_start[10:4]);
  assign p2_partial = p2_last && (p2_end[3:0] != 4'd0);
  assign p2_words_pushed = {1'b0, p2_full} + {1'b0, p2_partial};
  assign p2_first_index = p2_full ? p2_start[9:4] : p2_end[9:4];
  assign p2_first_partial = !p2_full;
  assign p2_tile_words = p2_end[10:4] + {6'd0, p2_partial};

  // a final word has at most 15 bytes
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      p2_keep[i] = 4'(i) < p2_end[3:0];
    end
  end

  logic [255:0] p3_rotated;
  logic [31:0]  p3_mask;
  logic [14:0]  p3_keep;
  logic [1:0]   p3_words_pushed;
  logic [5:0]   p3_first_index;
  logic         p3_first_partial;
  logic [5:0]   p3_second_index;
  logic [6:0]   p3_tile_words;
  logic [15:0]  p3_bitmap;
  logic [3:0]   p3_slot;
  logic [5:0]   p3_row;
  logic         p3_last;

  asq_lane_register #(
    .WIDTH (352)
  ) u_p3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && p2_valid),
    .d       ({p2_last, p2_row, p2_slot, p2_bitmap, p2_tile_words, p2_end[9:4], p2_first_partial,
               p2_first_index, p2_words_pushed, p2_keep, p2_mask, p2_rotated}),
    .q       ({p3_last, p3_row, p3_slot, p3_bitmap, p3_tile_words, p3_second_index, p3_first_partial,
               p3_first_index, p3_words_pushed, p3_keep, p3_mask, p3_rotated})
  );

  // p4 merge into the window
  logic         fire;
  logic [255:0] window;
  logic [255:0] merged;
  logic [127:0] keep_bits;
  logic [127:0] first_half;
  logic [127:0] second_half;

  assign fire = p4_valid && push_ready;

  logic [255:0] p4_rotated;
  logic [31:0]  p4_mask;
  logic [14:0]  p4_keep;
  logic [5:0]   p4_first_index;
  logic         p4_first_partial;
  logic [5:0]   p4_second_index;
  logic [15:0]  p4_bitmap;
  logic [5:0]   p4_row;

  asq_lane_register #(
    .WIDTH (352)
  ) u_p4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && p3_valid),
    .d       ({p3_last, p3_row, p3_slot, p3_bitmap, p3_tile_words, p3_second_index, p3_first_partial,
               p3_first_index, p3_words_pushed, p3_keep, p3_mask, p3_rotated}),
    .q       ({tile_end, p4_row, tile_slot, p4_bitmap, tile_words, p4_second_index, p4_first_partial,
               p4_first_index, push_words, p4_keep, p4_mask, p4_rotated})
  );

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      merged[8*k +: 8] = p4_mask[k] ? p4_rotated[8*k +: 8] : window[8*k +: 8];
    end
    for (int i = 0; i < 15; i++) begin
      keep_bits[8*i +: 8] = {8{p4_keep[i]}};
    end
    keep_bits[127:120] = 8'd0;
  end

  for (genvar half = 0; half < 2; half++) begin : gen_window
    asq_lane_register #(
      .WIDTH (128)
    ) u_window (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (fire && (p4_mask[16*half +: 16] != 16'd0)),
      .d       (merged[128*half +: 128]),
      .q       (window[128*half +: 128])
    );
  end

  // p4 completed and final words, unused bytes of a final word as zero
  assign first_half = p4_first_index[0] ? merged[255:128] : merged[127:0];
  assign second_half = p4_second_index[0] ? merged[255:128] : merged[127:0];
  assign first_word = p4_first_partial ? (first_half & keep_bits) : first_half;
  assign second_word = second_half & keep_bits;
  assign first_address = {tile_slot, p4_first_index};
  assign second_address = {tile_slot, p4_second_index};
  assign push_valid = p4_valid;

  // p4 bitmap gather, one entry per four rows
  logic [63:0] gather;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (p4_row[1:0] == 2'(r)) begin
        bitmap_entry[16*r +: 16] = p4_bitmap;
      end else if (p4_row[1:0] == 2'd0) begin
        bitmap_entry[16*r +: 16] = 16'd0;
      end else begin
        bitmap_entry[16*r +: 16] = gather[16*r +: 16];
      end
    end
  end

  asq_lane_register #(
    .WIDTH (64)
  ) u_gather (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fire),
    .d       (bitmap_entry),
    .q       (gather)
  );

  assign bitmap_push = tile_end || (p4_row[1:0] == 2'd3);
  assign bitmap_address = {tile_slot, p4_row[5:2]};

endmodule
