module asq_lane_write_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  output logic         push_ready,
  input  logic [1:0]   push_words,
  input  logic [127:0] first_word,
  input  logic [9:0]   first_address,
  input  logic [127:0] second_word,
  input  logic [9:0]   second_address,
  input  logic         bitmap_push,
  input  logic [7:0]   bitmap_address,
  input  logic [63:0]  bitmap_entry,
  input  logic         tile_end,
  input  logic [3:0]   tile_slot,
  input  logic [6:0]   tile_words,

  output logic         value_valid,
  output logic [9:0]   value_address,
  output logic [127:0] value_data,
  input  logic         value_grant,

  output logic         next_valid,
  output logic [9:0]   next_address,
  output logic [127:0] next_data,
  input  logic         next_grant,

  output logic         bitmap_valid,
  output logic         bitmap_full,
  output logic [7:0]   bitmap_write_address,
  output logic [63:0]  bitmap_data,
  input  logic         bitmap_grant,

  output logic         wr_done_valid,
  output logic [3:0]   wr_done_slot,
  output logic [6:0]   wr_done_words
);

  logic       fire;
  logic [1:0] value_taken;
  logic [1:0] value_count;
  logic [1:0] value_next;
  logic [1:0] value_free;
  logic [1:0] value_kept;
  logic [1:0] bitmap_count;
  logic [1:0] bitmap_next;
  logic       bitmap_head;
  logic       bitmap_tail;
  logic       tracker_full;

  // acceptance counts the words leaving in this cycle, from either entry
  assign value_taken = {1'b0, value_grant} + {1'b0, next_grant};
  assign value_free = 2'd3 - value_count + value_taken;
  assign push_ready = (push_words <= value_free)
                   && (!bitmap_push || !bitmap_full || bitmap_grant)
                   && (!tile_end || !tracker_full);
  assign fire = push_valid && push_ready;
  assign value_next = value_count + (fire ? push_words : 2'd0) - value_taken;
  assign bitmap_next = bitmap_count + {1'b0, fire && bitmap_push} - {1'b0, bitmap_grant};

  always_ff @(posedge clk) begin
    if (rst) begin
      value_count <= 2'd0;
      bitmap_count <= 2'd0;
      bitmap_head <= 1'b0;
      bitmap_tail <= 1'b0;
    end else begin
      value_count <= value_next;
      bitmap_count <= bitmap_next;
      bitmap_head <= bitmap_head ^ bitmap_grant;
      bitmap_tail <= bitmap_tail ^ (fire && bitmap_push);
    end
  end

  // value words, up to two per push and two per grant. The head and the second
  // entry drive the memory address and data straight from flops, and the third
  // holds a word that arrives while both wait, such as a tile's partial last word.
  logic [137:0] value_head;
  logic [137:0] value_second;
  logic [137:0] value_third;
  logic         pushed_one;
  logic         pushed_two;
  logic         head_load;
  logic         second_load;
  logic         third_load;

  assign value_kept = value_count - value_taken;
  assign pushed_one = fire && (push_words != 2'd0);
  assign pushed_two = fire && (push_words == 2'd2);
  assign head_load = (value_grant && (value_kept != 2'd0)) || ((value_kept == 2'd0) && pushed_one);
  assign second_load = ((value_kept >= 2'd2) && (value_taken != 2'd0)) || ((value_kept == 2'd1) && pushed_one)
                    || ((value_kept == 2'd0) && pushed_two);
  assign third_load = ((value_kept == 2'd2) && pushed_one) || ((value_kept == 2'd1) && pushed_two);

  asq_lane_register #(
    .WIDTH (138)
  ) u_value_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       ((value_kept == 2'd0) ? {first_address, first_word} : next_grant ? value_third : value_second),
    .q       (value_head)
  );

  asq_lane_register #(
    .WIDTH (138)
  ) u_value_second (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (second_load),
    .d       ((value_kept >= 2'd2) ? value_third
              : (value_kept == 2'd1) ? {first_address, first_word} : {second_address, second_word}),
    .q       (value_second)
  );

  asq_lane_register #(
    .WIDTH (138)
  ) u_value_third (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (third_load),
    .d       ((value_kept == 2'd2) ? {first_address, first_word} : {second_address, second_word}),
    .q       (value_third)
  );

  assign value_valid = (value_count != 2'd0);
  assign {value_address, value_data} = value_head;
  assign next_valid = (value_count >= 2'd2);
  assign {next_address, next_data} = value_second;

  // bitmap entries
  logic [71:0] bitmap_slot_entry [2];

  for (genvar index = 0; index < 2; index++) begin : gen_bitmap
    asq_lane_register #(
      .WIDTH (72)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (fire && bitmap_push && (bitmap_tail == 1'(index))),
      .d       ({bitmap_address, bitmap_entry}),
      .q       (bitmap_slot_entry[index])
    );
  end

  assign bitmap_valid = (bitmap_count != 2'd0);
  assign bitmap_full = (bitmap_count == 2'd2);
  assign {bitmap_write_address, bitmap_data} = bitmap_slot_entry[bitmap_head];

  // completion trackers count the writes still ahead of a finished tile. Grants
  // are applied a cycle late to keep the trackers off the arbiter path. A tracker
  // counts a prefix of the queue, so a write of the second entry does not lower a
  // count of 1, which stands for the head alone.
  logic       value_granted;
  logic       next_granted;
  logic       bitmap_granted;
  logic [2:0] value_ahead;
  logic [1:0] bitmap_ahead;
  logic       tracker_valid [2];
  logic [3:0] tracker_slot [2];
  logic [6:0] tracker_words [2];
  logic [2:0] tracker_values [2];
  logic [1:0] tracker_bitmaps [2];
  logic       tracker_head;
  logic       tracker_tail;
  logic       allocate;
  logic       release_head;

  assign allocate = fire && tile_end;
  assign tracker_full = tracker_valid[0] && tracker_valid[1];
  assign release_head = tracker_valid[tracker_head]
                     && (tracker_values[tracker_head] == 3'd0)
                     && (tracker_bitmaps[tracker_head] == 2'd0);

  assign value_ahead = {1'b0, value_count} + {1'b0, push_words};
  assign bitmap_ahead = bitmap_count + {1'b0, bitmap_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_head <= 1'b0;
      tracker_tail <= 1'b0;
      value_granted <= 1'b0;
      next_granted <= 1'b0;
      bitmap_granted <= 1'b0;
    end else begin
      tracker_head <= tracker_head ^ release_head;
      tracker_tail <= tracker_tail ^ allocate;
      value_granted <= value_grant;
      next_granted <= next_grant;
      bitmap_granted <= bitmap_grant;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_tracker
    always_ff @(posedge clk) begin
      if (rst) begin
        tracker_valid[index] <= 1'b0;
        tracker_values[index] <= 3'd0;
        tracker_bitmaps[index] <= 2'd0;
      end else if (allocate && (tracker_tail == 1'(index))) begin
        tracker_valid[index] <= 1'b1;
        tracker_values[index] <= value_ahead;
        tracker_bitmaps[index] <= bitmap_ahead;
      end else begin
        if (release_head && (tracker_head == 1'(index))) begin
          tracker_valid[index] <= 1'b0;
        end
        tracker_values[index] <= tracker_values[index]
                              - {2'b00, value_granted && (tracker_values[index] != 3'd0)}
                              - {2'b00, next_granted && (tracker_values[index] >= 3'd2)};
        if (bitmap_granted && (tracker_bitmaps[index] != 2'd0)) begin
          tracker_bitmaps[index] <= tracker_bitmaps[index] - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && (tracker_tail == 1'(index))) begin
        tracker_slot[index] <= tile_slot;
        tracker_words[index] <= tile_words;
      end
    end
  end

  // tile fully in memory
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_done_valid <= 1'b0;
      wr_done_slot <= 4'd0;
      wr_done_words <= 7'd0;
    end else begin
      wr_done_valid <= release_head;
      if (release_head) begin
        wr_done_slot <= tracker_slot[tracker_head];
        wr_done_words <= tracker_words[tracker_head];
      end
    end
  end

endmodule
