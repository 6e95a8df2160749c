module asq_lane_transfer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             xfer_cmd_valid,
  input  logic             xfer_cmd_fill,
  input  logic [3:0]       xfer_cmd_slot,
  input  logic [6:0]       xfer_cmd_words,
  input  logic [4:0]       xfer_cmd_bitmaps,
  output logic             xfer_done,

  output logic             sp_valid,
  output logic [63:0]      sp_data,
  input  logic             sp_credit,

  input  logic             fl_valid,
  input  logic [63:0]      fl_data,
  output logic             fl_credit,

  output logic             value_valid,
  output logic             value_write,
  output logic [9:0]       value_address,
  output logic [127:0]     value_data,
  input  logic             value_grant,
  input  logic [3:0][127:0] bank_read_data,

  output logic             bitmap_valid,
  output logic             bitmap_write,
  output logic [7:0]       bitmap_address,
  output logic [63:0]      bitmap_data,
  input  logic             bitmap_grant,
  input  logic [63:0]      bitmap_read_data
);

  // command register, loaded again only after xfer_done
  logic       active;
  logic       fill;
  logic [3:0] slot;
  logic [6:0] words;
  logic [4:0] bitmaps;
  logic [6:0] items_left;
  logic       item_done;
  logic       item_counted;
  logic       finished;

  // finished items are counted a cycle late to keep the count off the grant path
  assign finished = active && (items_left == 7'd0) && !item_counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      xfer_done <= 1'b0;
      items_left <= 7'd0;
      item_counted <= 1'b0;
    end else begin
      xfer_done <= finished;
      item_counted <= item_done;
      if (xfer_cmd_valid) begin
        active <= 1'b1;
        items_left <= xfer_cmd_words + {2'd0, xfer_cmd_bitmaps};
      end else begin
        if (finished) begin
          active <= 1'b0;
        end
        if (item_counted) begin
          items_left <= items_left - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 1'b0;
      slot <= 4'd0;
      words <= 7'd0;
      bitmaps <= 5'd0;
    end else if (xfer_cmd_valid) begin
      fill <= xfer_cmd_fill;
      slot <= xfer_cmd_slot;
      words <= xfer_cmd_words;
      bitmaps <= xfer_cmd_bitmaps;
    end
  end

  // item order, value words before bitmap entries
  logic [6:0] word_index;
  logic [4:0] bitmap_index;
  logic       value_phase;
  logic       bitmap_phase;
  logic       advance_item;

  assign value_phase = (word_index != words);
  assign bitmap_phase = !value_phase && (bitmap_index != bitmaps);

  always_ff @(posedge clk) begin
    if (rst || xfer_cmd_valid) begin
      word_index <= 7'd0;
      bitmap_index <= 5'd0;
    end else if (advance_item) begin
      if (value_phase) begin
        word_index <= word_index + 7'd1;
      end else begin
        bitmap_index <= bitmap_index + 5'd1;
      end
    end
  end

  // two-word buffer
  logic [1:0]   buffer_count;
  logic         buffer_head;
  logic         buffer_tail;
  logic         buffer_push;
  logic         buffer_pop;
  logic [138:0] buffer_push_data;
  logic [138:0] buffer_entry [2];
  logic         head_bitmap;
  logic [9:0]   head_address;
  logic [127:0] head_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
      buffer_head <= buffer_head ^ buffer_pop;
      buffer_tail <= buffer_tail ^ buffer_push;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_buffer
    asq_lane_register #(
      .WIDTH (139)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (buffer_push && (buffer_tail == 1'(index))),
      .d       (buffer_push_data),
      .q       (buffer_entry[index])
    );
  end

  assign {head_bitmap, head_address, head_data} = buffer_entry[buffer_head];

  // spill reads into reserved buffer space
  logic       spill_request;
  logic [1:0] reserved;
  logic       read_grant;
  logic       read_pending;
  logic       read_bitmap;
  logic [1:0] read_bank;
  logic       chunk_high;
  logic       chunk_send;
  logic       chunk_final;
  logic [2:0] spill_credit;
  logic       spill_return;

  assign spill_request = active && !fill && (reserved != 2'd2);
  assign read_grant = spill_request && (value_phase ? value_grant : bitmap_grant);
  assign chunk_send = active && !fill && (buffer_count != 2'd0) && (spill_credit != 3'd0);
  assign chunk_final = head_bitmap || chunk_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 2'd0;
      read_pending <= 1'b0;
      chunk_high <= 1'b0;
      spill_credit <= 3'd5;
      spill_return <= 1'b0;
      sp_valid <= 1'b0;
      sp_data <= 64'd0;
    end else begin
      reserved <= reserved + {1'b0, read_grant} - {1'b0, chunk_send && chunk_final};
      read_pending <= read_grant;
      if (chunk_send) begin
        chunk_high <= !chunk_final;
      end
      spill_credit <= spill_credit - {2'd0, chunk_send} + {2'd0, spill_return};
      spill_return <= sp_credit;
      sp_valid <= chunk_send;
      if (chunk_send) begin
        sp_data <= chunk_high ? head_data[127:64] : head_data[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bitmap <= !value_phase;
      read_bank <= word_index[1:0];
    end
  end

  // fill chunks assembled into words and bitmap entries
  logic        chunk_valid;
  logic [63:0] chunk;
  logic        chunk_accept;
  logic        low_present;
  logic [63:0] low_chunk;

  asq_lane_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_fill_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (fl_valid),
    .push_data (fl_data),
    .pop       (chunk_accept),
    .valid     (chunk_valid),
    .head      (chunk),
    .credit    (fl_credit)
  );

  assign chunk_accept = active && fill && chunk_valid && (value_phase || bitmap_phase) && (buffer_count != 2'd2);

  always_ff @(posedge clk) begin
    if (rst || xfer_cmd_valid) begin
      low_present <= 1'b0;
    end else if (chunk_accept && value_phase) begin
      low_present <= !low_present;
    end
  end

  asq_lane_register #(
    .WIDTH (64)
  ) u_low_chunk (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (chunk_accept && value_phase && !low_present),
    .d       (chunk),
    .q       (low_chunk)
  );

  // buffer traffic by direction
  always_comb begin
    if (fill) begin
      buffer_push = chunk_accept && (bitmap_phase || low_present);
      buffer_pop = head_bitmap ? bitmap_grant : value_grant;
      advance_item = buffer_push;
      item_done = buffer_pop;
      if (value_phase) begin
        buffer_push_data = {1'b0, slot, word_index[5:0], chunk, low_chunk};
      end else begin
        buffer_push_data = {1'b1, 2'b00, slot, bitmap_index[3:0], 64'd0, chunk};
      end
    end else begin
      buffer_push = read_pending;
      buffer_pop = chunk_send && chunk_final;
      advance_item = read_grant;
      item_done = buffer_pop;
      if (read_bitmap) begin
        buffer_push_data = {1'b1, 10'd0, 64'd0, bitmap_read_data};
      end else begin
        buffer_push_data = {1'b0, 10'd0, bank_read_data[read_bank]};
      end
    end
  end

  // memory requests
  always_comb begin
    if (fill) begin
      value_valid = active && (buffer_count != 2'd0) && !head_bitmap;
      value_address = head_address;
      bitmap_valid = active && (buffer_count != 2'd0) && head_bitmap;
      bitmap_address = head_address[7:0];
    end else begin
      value_valid = spill_request && value_phase;
      value_address = {slot, word_index[5:0]};
      bitmap_valid = spill_request && bitmap_phase;
      bitmap_address = {slot, bitmap_index[3:0]};
    end
  end

  assign value_write = fill;
  assign bitmap_write = fill;
  assign value_data = head_data;
  assign bitmap_data = head_data[63:0];

endmodule
