module asq_top_write_dist #(
  parameter logic [3:0] WRITE_CREDITS = 4'd8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         lane_rst,
  input  logic         scan_en,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [511:0] row_data,
  input  logic [7:0]   row_tile,
  input  logic         row_last,

  input  logic [255:0] tile_valid,
  input  logic         free_valid,
  input  logic [7:0]   free_tile,
  input  logic         slot_available,
  input  logic [3:0]   slot_index,
  input  logic         alloc_block,
  input  logic         ports_closed,
  output logic         accept_hold,

  output logic         alloc_valid,
  output logic [7:0]   alloc_tile,
  output logic         end_valid,
  output logic [3:0]   end_slot,
  output logic [6:0]   end_rows,
  output logic         end_overflow,
  output logic         overflow_event,

  input  logic [3:0]   wr_credit,
  output logic [3:0]   wr_valid,
  output logic [511:0] wr_data,
  output logic [15:0]  wr_slot,
  output logic [23:0]  wr_row,
  output logic [3:0]   wr_last
);

  // head row register
  logic         head_valid;
  logic [511:0] head_data;
  logic [7:0]   head_tile;
  logic         head_last;
  logic         head_busy;
  logic         head_load;
  logic         head_done;
  logic         lookup_busy;

  // receive state, cleared by the core reset only
  logic         in_tile;
  logic         dropping;
  logic [5:0]   row_count;
  logic [3:0]   tile_slot;

  // lane write credits
  logic [3:0]   credit_count [4];
  logic         credits_ok;

  logic         issue_first;
  logic         issue_next;
  logic         issue;
  logic         drop;
  logic         row_is_64;

  assign credits_ok = (credit_count[0] != 4'd0) && (credit_count[1] != 4'd0) && (credit_count[2] != 4'd0) && (credit_count[3] != 4'd0);

  // issue decision
  assign drop = head_valid && !ports_closed && dropping;
  assign issue_next = head_valid && !ports_closed && in_tile && !dropping && credits_ok;
  assign issue_first = head_valid && !ports_closed && !in_tile && credits_ok && !head_busy && slot_available && !alloc_block;
  assign issue = issue_first || issue_next;
  assign head_done = drop || issue;
  assign head_load = !head_valid || head_done;
  assign row_ready = head_load;
  assign row_is_64 = in_tile && (row_count == 6'd63);

  assign alloc_valid = issue_first;
  assign alloc_tile = head_tile;

  // index lookup for the row entering the head register
  // A free or an allocation in this same cycle is not yet in tile_valid, so both are forwarded here.
  assign lookup_busy = (tile_valid[row_tile] && !(free_valid && free_tile == row_tile)) || (alloc_valid && alloc_tile == row_tile);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_busy <= 1'b0;
    end else if (head_load) begin
      head_valid <= row_valid;
      head_busy <= lookup_busy;
    end else if (free_valid && free_tile == head_tile) begin
      head_busy <= 1'b0;
    end
  end

  logic head_clk;

  asq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load && row_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= row_data;
    head_tile <= row_tile;
    head_last <= row_last;
  end

  // A first row that will wait closes the port while it is still in the skid buffer, so at
  // most two rows of the waiting tile are taken in. A first row held only once it is in the head
  // register, because a fill took the last free slot or became ready, leaves three (the head row
  // and two in the skid buffer), and they are stored in order.
  logic next_first;
  logic first_blocked;

  assign first_blocked = !slot_available || alloc_block;
  assign next_first = head_valid ? head_last : !in_tile;
  assign accept_hold = (row_valid && next_first && (lookup_busy || first_blocked)) || (head_valid && !in_tile && (head_busy || first_blocked));

  // receive state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile <= 1'b0;
      dropping <= 1'b0;
      row_count <= '0;
      tile_slot <= '0;
    end else begin
      if (drop) begin
        if (head_last) begin
          in_tile <= 1'b0;
          dropping <= 1'b0;
        end
      end else if (issue_first) begin
        in_tile <= !head_last;
        row_count <= 6'd1;
        tile_slot <= slot_index;
      end else if (issue_next) begin
        row_count <= row_count + 6'd1;
        if (head_last) begin
          in_tile <= 1'b0;
        end else if (row_is_64) begin
          dropping <= 1'b1;
        end
      end

      // a tile cut off by a lane reset is dropped through its last row
      if (lane_rst && in_tile && !dropping && !drop) begin
        dropping <= 1'b1;
      end
    end
  end

  // tile end and overflow
  always_comb begin
    end_valid = (issue_first && head_last) || (issue_next && (head_last || row_is_64));
    end_slot = issue_first ? slot_index : tile_slot;
    end_rows = issue_first ? 7'd1 : ({1'b0, row_count} + 7'd1);
    end_overflow = issue_next && !head_last && row_is_64;
  end

  assign overflow_event = end_overflow;

  // credits, both sums formed ahead so that the late issue only selects
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    logic [3:0] kept;
    logic [3:0] spent;

    assign kept = credit_count[lane] + {3'd0, wr_credit[lane]};
    assign spent = kept - 4'd1;

    always_ff @(posedge clk) begin
      if (lane_rst) begin
        credit_count[lane] <= WRITE_CREDITS;
      end else begin
        credit_count[lane] <= issue ? spent : kept;
      end
    end
  end

  // lane write port, one register copy per lane
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {4{issue}};
    end
  end

  logic lane_clk;

  asq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    wr_data <= head_data;
    wr_slot <= {4{issue_first ? slot_index : tile_slot}};
    wr_row <= {4{issue_first ? 6'd0 : row_count}};
    wr_last <= {4{head_last || row_is_64}};
  end

endmodule
