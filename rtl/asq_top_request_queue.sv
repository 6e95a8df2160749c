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

  // the head entry is kept in registers, so the head lookup starts from flops
  logic [3:0] serve_ptr_following;
  logic       push_at_head;
  logic       push_at_following;

  assign serve_ptr_following = serve_ptr + 4'd1;
  assign push_at_head = push_valid && tail_ptr == serve_ptr;
  assign push_at_following = push_valid && tail_ptr == serve_ptr_following;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (serve) begin
      head_valid <= waiting_mask[serve_ptr_following] || push_at_following;
    end else begin
      head_valid <= waiting_mask[serve_ptr] || push_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      head_tile <= push_at_following ? push_tile : entry_tile[serve_ptr_following];
    end else begin
      head_tile <= push_at_head ? push_tile : entry_tile[serve_ptr];
    end
  end
  assign scan_valid = waiting_mask[scan_ptr];
  assign scan_tile = entry_tile[scan_ptr];
  assign scan_at_head = (scan_ptr == serve_ptr);
  // A delivery pop is taken a cycle late, so the entry at the pointer and the one after it
  // are both held in registers, and the late pop selects between them.
  logic        deliver_step;
  logic [3:0]  deliver_ptr_next;
  logic [15:0] finishing;
  logic [14:0] current_info;
  logic [14:0] following_info;

  assign {deliver_valid, deliver_tile, deliver_slot, deliver_has_slot, deliver_error} = deliver_step ? following_info : current_info;

  assign deliver_ptr_next = deliver_ptr + {3'd0, deliver_step};
  assign finishing = deliver_step ? (16'd1 << deliver_ptr) : '0;

  // lane reads still in delivery end with an error row after a lane reset
  assign converting = lane_rst ? (delivery_mask & entry_lane_read & ~finishing) : '0;

  // entry fields as they stand after this cycle, with a serve in this cycle forwarded last
  function automatic logic [14:0] entry_info(input logic [3:0] index);
    logic       valid;
    logic [3:0] slot;
    logic       has_slot;
    logic       lane_read;
    valid = delivery_mask[index] && !finishing[index];
    slot = entry_slot[index];
    has_slot = entry_has_slot[index];
    lane_read = entry_lane_read[index] && !converting[index];
    if (serve && serve_ptr == index) begin
      valid = 1'b1;
      slot = serve_slot;
      has_slot = serve_lane_read;
      lane_read = serve_lane_read;
    end
    return {valid, entry_tile[index], slot, has_slot, !lane_read};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_step <= 1'b0;
      current_info <= '0;
      following_info <= '0;
    end else begin
      deliver_step <= deliver_pop;
      current_info <= entry_info(deliver_ptr_next);
      following_info <= entry_info(deliver_ptr_next + 4'd1);
    end
  end

  // count of converted entries, written as full and half adders: the equivalence proof
  // gave up on an adder chain that synthesis had rebuilt as a different tree
  logic [4:0] ones_sum;
  logic [4:0] ones_carry;
  logic [1:0] pair_sum;
  logic [1:0] pair_carry;
  logic       ones_half;
  logic [1:0] twos_sum;
  logic [1:0] twos_carry;
  logic       twos_final;
  logic       twos_half;
  logic       fours_sum;
  logic       fours_carry;
  logic       fours_half;
  logic       eights_carry;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      ones_sum[i] = converting[3*i] ^ converting[3*i+1] ^ converting[3*i+2];
      ones_carry[i] = (converting[3*i] & converting[3*i+1]) | (converting[3*i+2] & (converting[3*i] ^ converting[3*i+1]));
    end

    pair_sum[0] = ones_sum[0] ^ ones_sum[1] ^ ones_sum[2];
    pair_carry[0] = (ones_sum[0] & ones_sum[1]) | (ones_sum[2] & (ones_sum[0] ^ ones_sum[1]));
    pair_sum[1] = ones_sum[3] ^ ones_sum[4] ^ converting[15];
    pair_carry[1] = (ones_sum[3] & ones_sum[4]) | (converting[15] & (ones_sum[3] ^ ones_sum[4]));
    ones_half = pair_sum[0] & pair_sum[1];

    twos_sum[0] = ones_carry[0] ^ ones_carry[1] ^ ones_carry[2];
    twos_carry[0] = (ones_carry[0] & ones_carry[1]) | (ones_carry[2] & (ones_carry[0] ^ ones_carry[1]));
    twos_sum[1] = ones_carry[3] ^ ones_carry[4] ^ pair_carry[0];
    twos_carry[1] = (ones_carry[3] & ones_carry[4]) | (pair_carry[0] & (ones_carry[3] ^ ones_carry[4]));
    twos_final = twos_sum[0] ^ twos_sum[1] ^ pair_carry[1];
    fours_carry = (twos_sum[0] & twos_sum[1]) | (pair_carry[1] & (twos_sum[0] ^ twos_sum[1]));
    twos_half = twos_final & ones_half;

    fours_sum = twos_carry[0] ^ twos_carry[1] ^ fours_carry;
    eights_carry = (twos_carry[0] & twos_carry[1]) | (fours_carry & (twos_carry[0] ^ twos_carry[1]));
    fours_half = fours_sum & twos_half;

    converted_count[0] = pair_sum[0] ^ pair_sum[1];
    converted_count[1] = twos_final ^ ones_half;
    converted_count[2] = fours_sum ^ twos_half;
    converted_count[3] = eights_carry ^ fours_half;
    converted_count[4] = eights_carry & fours_half;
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
      deliver_ptr <= deliver_ptr_next;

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
        end else if (finishing[i]) begin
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
