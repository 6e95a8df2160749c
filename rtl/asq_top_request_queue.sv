module asq_top_request_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_rst,

  input  logic        push_valid,
  input  logic [7:0]  push_tile,

  output logic        head_valid,
  output logic [7:0]  head_tile,
  input  logic        serve,
  input  logic        serve_lane_read,
  input  logic [3:0]  serve_slot,

  output logic        scan_valid,
  output logic [7:0]  scan_tile,
  output logic        scan_at_head,
  input  logic        scan_advance,

  output logic        deliver_valid,
  output logic [7:0]  deliver_tile,
  output logic [3:0]  deliver_slot,
  output logic        deliver_has_slot,
  output logic        deliver_error,
  input  logic        deliver_pop,

  output logic [15:0] waiting_mask,
  output logic [15:0] delivery_mask,
  output logic [7:0]  entry_tile [16],
  output logic [4:0]  converted_count
);

  // one ring holds both the waiting requests and the served ones still in delivery
  logic [3:0]  tail_ptr;
  logic [3:0]  serve_ptr;
  logic [3:0]  scan_ptr;
  logic [3:0]  deliver_ptr;
  logic [3:0]  entry_slot [16];
  logic [15:0] entry_lane_read;
  logic [15:0] entry_has_slot;
  logic [15:0] converting;

  assign head_valid = waiting_mask[serve_ptr];
  assign head_tile = entry_tile[serve_ptr];
  assign scan_valid = waiting_mask[scan_ptr];
  assign scan_tile = entry_tile[scan_ptr];
  assign scan_at_head = (scan_ptr == serve_ptr);
  assign deliver_valid = delivery_mask[deliver_ptr];
  assign deliver_tile = entry_tile[deliver_ptr];
  assign deliver_slot = entry_slot[deliver_ptr];
  assign deliver_has_slot = entry_has_slot[deliver_ptr];
  assign deliver_error = !entry_lane_read[deliver_ptr];

  // lane reads still in delivery end with an error row after a lane reset
  assign converting = lane_rst ? (delivery_mask & entry_lane_read) : '0;

  always_comb begin
    converted_count = '0;
    for (int i = 0; i < 16; i++) begin
      converted_count = converted_count + {4'd0, converting[i]};
    end
  end

  // pointers and region masks
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_ptr <= '0;
      serve_ptr <= '0;
      scan_ptr <= '0;
      deliver_ptr <= '0;
      waiting_mask <= '0;
      delivery_mask <= '0;
    end else begin
      if (push_valid) begin
        tail_ptr <= tail_ptr + 4'd1;
      end
      if (serve) begin
        serve_ptr <= serve_ptr + 4'd1;
      end
      if (deliver_pop) begin
        deliver_ptr <= deliver_ptr + 4'd1;
      end

      if (serve && scan_at_head) begin
        scan_ptr <= serve_ptr + 4'd1;
      end else if (scan_advance) begin
        scan_ptr <= scan_ptr + 4'd1;
      end

      for (int i = 0; i < 16; i++) begin
        if (push_valid && tail_ptr == i[3:0]) begin
          waiting_mask[i] <= 1'b1;
        end else if (serve && serve_ptr == i[3:0]) begin
          waiting_mask[i] <= 1'b0;
        end

        if (serve && serve_ptr == i[3:0]) begin
          delivery_mask[i] <= 1'b1;
        end else if (deliver_pop && deliver_ptr == i[3:0]) begin
          delivery_mask[i] <= 1'b0;
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (push_valid && tail_ptr == i[3:0]) begin
        entry_tile[i] <= push_tile;
      end

      if (serve && serve_ptr == i[3:0]) begin
        entry_slot[i] <= serve_slot;
        entry_lane_read[i] <= serve_lane_read;
        entry_has_slot[i] <= serve_lane_read;
      end else if (converting[i]) begin
        entry_lane_read[i] <= 1'b0;
      end
    end
  end

endmodule
