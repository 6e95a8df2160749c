module asq_lane_refill
  import asq_lane_pkg::*;
#(
  parameter int LOOKAHEAD_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             entry_valid,
  input  logic [63:0]      entry_bitmap,
  input  logic [19:0]      entry_counts,
  input  logic [3:0]       entry_slot,
  input  logic             entry_first,
  input  logic             entry_last,
  input  logic [1:0]       entry_final_row,
  output logic             entry_pop,

  input  logic             row_sent,

  output logic             read_valid,
  output logic [9:0]       read_address,
  input  logic [3:0][127:0] bank_read_data,

  output logic             row_valid,
  output logic [127:0]     row_data,
  output logic             row_last
);

  localparam int CreditWidth = $clog2(LOOKAHEAD_DEPTH + 1);

  // row sequencer, one row per cycle while look-ahead credits remain
  logic [CreditWidth-1:0] credit;
  logic [1:0]  row_select;
  logic [4:0]  byte_offset;
  logic [5:0]  word_next;
  logic        take;
  logic [15:0] row_bitmap;
  logic [4:0]  row_count;
  logic        first_row;
  logic        final_row;
  logic [4:0]  start;
  logic [5:0]  word;
  logic [4:0]  reach;
  logic        need;

  assign take = entry_valid && (credit != '0);
  assign row_bitmap = entry_bitmap[16*row_select +: 16];
  assign row_count = entry_counts[5*row_select +: 5];
  assign first_row = entry_first && (row_select == 2'd0);
  assign final_row = (row_select == entry_final_row);
  assign entry_pop = take && final_row;
  assign start = first_row ? 5'd0 : byte_offset;
  assign word = first_row ? 6'd0 : word_next;
  assign reach = {1'b0, start[3:0]} + row_count;

  // a row needs the next word when its bytes run past the words already read
  assign need = (start[3:0] == 4'd0) ? (row_count != 5'd0) : (reach > 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CreditWidth'(LOOKAHEAD_DEPTH);
      row_select <= 2'd0;
      byte_offset <= 5'd0;
      word_next <= 6'd0;
    end else begin
      credit <= credit - CreditWidth'(take) + CreditWidth'(row_sent);
      if (take) begin
        row_select <= final_row ? 2'd0 : row_select + 2'd1;
        byte_offset <= start + row_count;
        word_next <= word + {5'd0, need};
      end
    end
  end

  // cycle 0 bank read at the memory pins
  logic        m0_valid;
  logic        m0_need;
  logic [4:0]  m0_start;
  logic [15:0] m0_bitmap;
  logic        m0_last;

  asq_lane_register #(
    .WIDTH (33)
  ) u_m0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({entry_last && final_row, row_bitmap, start, {entry_slot, word}, need}),
    .q       ({m0_last, m0_bitmap, m0_start, read_address, m0_need})
  );

  assign read_valid = m0_valid && m0_need;

  // cycle 1 memory data register, prefix sums from the group counts of cycle 0
  logic        m1_valid;
  logic        m1_need;
  logic [1:0]  m1_bank;
  logic [4:0]  m1_start;
  logic [15:0] m1_bitmap;
  logic [27:0] m1_groups;
  logic        m1_last;
  logic [127:0] read_word;

  asq_lane_register #(
    .WIDTH (53)
  ) u_m1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m0_valid),
    .d       ({m0_last, group_counts(m0_bitmap), m0_bitmap, m0_start, read_address[1:0], m0_need}),
    .q       ({m1_last, m1_groups, m1_bitmap, m1_start, m1_bank, m1_need})
  );

  asq_lane_register #(
    .WIDTH (128)
  ) u_read_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m1_valid && m1_need),
    .d       (bank_read_data[m1_bank]),
    .q       (read_word)
  );

  // cycle 2 window update and extraction
  logic        m2_valid;
  logic        m2_need;
  logic        m2_half;
  logic [19:0] m2_shift;
  logic [15:0] m2_bitmap;
  logic [PrefixBits-1:0] m2_prefix;
  logic        m2_last;

  // four copies of the rotate amount, one per eight window bytes, to keep the select fanout low
  asq_lane_register #(
    .WIDTH (39 + PrefixBits)
  ) u_m2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m1_valid),
    .d       ({m1_last, pack_prefix(prefix_counts(m1_bitmap, m1_groups)), m1_bitmap, {4{m1_start}}, m1_bank[0], m1_need}),
    .q       ({m2_last, m2_prefix, m2_bitmap, m2_shift, m2_half, m2_need})
  );

  logic [255:0] window;
  logic [255:0] merged;
  logic [255:0] rotate_stage [6];
  logic [127:0] extracted;

  for (genvar half = 0; half < 2; half++) begin : gen_window
    logic load;

    assign load = m2_valid && m2_need && (m2_half == 1'(half));
    assign merged[128*half +: 128] = load ? read_word : window[128*half +: 128];

    asq_lane_register #(
      .WIDTH (128)
    ) u_window (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load),
      .d       (read_word),
      .q       (window[128*half +: 128])
    );
  end

  // right rotate by whole bytes so the row's first byte lands at byte 0
  always_comb begin
    rotate_stage[0] = merged;
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < 32; k++) begin
        if (m2_shift[5*(k/8) + 4 - s]) begin
          rotate_stage[s + 1][8*k +: 8] = rotate_stage[s][8*((k + (16 >> s)) & 31) +: 8];
        end else begin
          rotate_stage[s + 1][8*k +: 8] = rotate_stage[s][8*k +: 8];
        end
      end
    end
  end

  assign extracted = rotate_stage[5][127:0];

  logic        m3_valid;
  logic [15:0] m3_bitmap;
  logic [PrefixBits-1:0] m3_stored_prefix;
  logic [63:0] m3_prefix;
  logic        m3_last;
  logic [127:0] packed_row;

  asq_lane_register #(
    .WIDTH (17 + PrefixBits)
  ) u_m3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m2_valid),
    .d       ({m2_last, m2_prefix, m2_bitmap}),
    .q       ({m3_last, m3_stored_prefix, m3_bitmap})
  );

  assign m3_prefix = unpack_prefix(m3_stored_prefix);

  asq_lane_register #(
    .WIDTH (128)
  ) u_extracted (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m2_valid),
    .d       (extracted),
    .q       (packed_row)
  );

  // cycle 3 expansion crossbar
  logic [127:0] expanded;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      expanded[8*b +: 8] = 8'd0;
      for (int j = 0; j <= b; j++) begin
        if (m3_bitmap[b] && (m3_prefix[4*b +: 4] == 4'(j))) begin
          expanded[8*b +: 8] = expanded[8*b +: 8] | packed_row[8*j +: 8];
        end
      end
    end
  end

  asq_lane_register #(
    .WIDTH (128)
  ) u_expanded (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m3_valid),
    .d       (expanded),
    .q       (row_data)
  );

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else begin
      m0_valid <= take;
      m1_valid <= m0_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      row_valid <= m3_valid;
      row_last <= m3_valid && m3_last;
    end
  end

endmodule
