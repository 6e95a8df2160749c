module asq_top_consumer_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         lane_rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_tile,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [3:0]   in_slot,
  input  logic         in_has_slot,

  output logic         cons_valid,
  input  logic         cons_ready,
  output logic [511:0] cons_data,
  output logic [7:0]   cons_tile,
  output logic         cons_last,
  output logic         cons_err,

  output logic         done_valid,
  output logic [7:0]   done_tile,
  output logic [3:0]   done_slot,
  output logic         done_has_slot,
  output logic         cut_event,
  output logic [1:0]   ending_valid,
  output logic [15:0]  ending_tile
);

  // two-row skid buffer: the port register and the row behind it
  logic [1:0]   filled;
  logic [3:0]   head_slot;
  logic         head_has_slot;
  logic [511:0] behind_data;
  logic [7:0]   behind_tile;
  logic         behind_last;
  logic         behind_error;
  logic [3:0]   behind_slot;
  logic         behind_has_slot;

  // At a lane reset the lane row behind the port register is never delivered. A middle row
  // is dropped, because the queue ends that tile with its own error row. A last row has
  // already left the queue, so it becomes the tile's error row in place.
  logic behind_lane_row;
  logic drop;
  logic cut;
  logic behind_kept;
  logic behind_as_error;

  assign behind_lane_row = lane_rst && filled[1] && !behind_error;
  assign drop = behind_lane_row && !behind_last;
  assign cut = behind_lane_row && behind_last;
  assign behind_kept = filled[1] && !drop;
  assign behind_as_error = behind_error || cut;

  // occupancy
  logic       pop;
  logic       push;
  logic       shift;
  logic [1:0] after_pop;
  logic [1:0] filled_next;
  logic       head_load;
  logic       behind_load;

  assign pop = filled[0] && cons_ready;
  assign push = in_valid && in_ready;
  assign shift = pop && behind_kept;
  assign after_pop = pop ? {1'b0, behind_kept} : {behind_kept, filled[0]};

  // a free entry takes the input without a push, which keeps in_valid off the load enables
  assign head_load = shift || !after_pop[0];
  assign behind_load = after_pop[0] && !after_pop[1];
  assign filled_next = after_pop | {push && after_pop[0], push && !after_pop[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      in_ready <= 1'b0;
      cut_event <= 1'b0;
    end else begin
      filled <= filled_next;
      in_ready <= !filled_next[1];
      cut_event <= cut;
    end
  end

  assign cons_valid = filled[0];

  // last and error rows still held here, whose index is freed only once they are taken
  assign ending_valid = {filled[1] && behind_last, filled[0] && cons_last};
  assign ending_tile = {behind_tile, cons_tile};

  // entries
  // Both entries load through enables rather than clock gates. cons_ready comes 420 ps into the
  // cycle, and a clock gate sits high in the tree, so its enable would be due 350 ps earlier.
  // the source depends on occupancy alone, so cons_ready reaches only the load enables
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (behind_kept) begin
        cons_data <= behind_as_error ? '0 : behind_data;
        cons_tile <= behind_tile;
        cons_last <= behind_last;
        cons_err <= behind_as_error;
        head_slot <= behind_slot;
        head_has_slot <= behind_has_slot;
      end else begin
        cons_data <= in_data;
        cons_tile <= in_tile;
        cons_last <= in_last;
        cons_err <= in_error;
        head_slot <= in_slot;
        head_has_slot <= in_has_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (behind_load) begin
      behind_data <= in_data;
      behind_tile <= in_tile;
      behind_last <= in_last;
      behind_slot <= in_slot;
      behind_has_slot <= in_has_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (behind_load) begin
      behind_error <= in_error;
    end else if (cut) begin
      behind_error <= 1'b1;
    end
  end

  // completion is taken from the handshake one cycle late, so cons_ready loads only flops here
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= cons_valid && cons_ready && cons_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cons_valid && cons_last) begin
      done_tile <= cons_tile;
      done_slot <= head_slot;
      done_has_slot <= head_has_slot;
    end
  end

endmodule
