module asq_top_read_assembly #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         lane_rst,
  input  logic         scan_en,

  input  logic [3:0]   rd_row_valid,
  input  logic [511:0] rd_row_data,
  input  logic [3:0]   rd_row_last,
  output logic [3:0]   rd_credit,

  input  logic         deliver_valid,
  input  logic [7:0]   deliver_tile,
  input  logic [3:0]   deliver_slot,
  input  logic         deliver_has_slot,
  input  logic         deliver_error,
  output logic         deliver_pop,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_tile,
  output logic         out_last,
  output logic         out_error,
  output logic [3:0]   out_slot,
  output logic         out_has_slot
);

  localparam int IndexWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [IndexWidth-1:0] LastIndex = IndexWidth'(DEPTH - 1);

  logic [3:0]   row_ready;
  logic [128:0] row_head [4];
  logic         lane_row;
  logic         error_row;
  logic         row_last;
  logic         pop;
  logic         popped;
  logic         row_live;

  // The lane pins drive only the pass-through, the row valid and the port register load.
  // Every pointer, count and credit follows one cycle later from the registered copies.
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
    row_live <= !lane_rst;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                  arrived;
    logic                  arrived_live;
    logic [128:0]          stage;
    logic [128:0]          entry [2**IndexWidth];
    logic [IndexWidth-1:0] read_index;
    logic [IndexWidth-1:0] read_index_next;
    logic [IndexWidth-1:0] write_index;
    logic [CountWidth-1:0] count;
    logic                  stored_ready;
    logic                  stage_ready;

    // registers right after the clamps
    always_ff @(posedge clk) begin
      arrived <= rd_row_valid[lane];
      stage <= {rd_row_last[lane], rd_row_data[128*lane +: 128]};
    end

    assign arrived_live = arrived && row_live;

    // a row popped last cycle is still counted, and a row that passed straight through is
    // still written, so both are skipped here
    assign stored_ready = (count > CountWidth'(popped));
    assign stage_ready = arrived_live && (count == CountWidth'(popped));
    assign row_ready[lane] = stored_ready || stage_ready;

    always_comb begin
      if (stored_ready) begin
        row_head[lane] = entry[popped ? read_index_next : read_index];
      end else if (stage_ready) begin
        row_head[lane] = stage;
      end else begin
        row_head[lane] = {rd_row_last[lane], rd_row_data[128*lane +: 128]};
      end
    end

    // bookkeeping
    always_ff @(posedge clk) begin
      if (lane_rst) begin
        read_index <= '0;
        read_index_next <= IndexWidth'(1);
        write_index <= '0;
        count <= '0;
        rd_credit[lane] <= 1'b0;
      end else begin
        if (arrived_live) begin
          write_index <= (write_index == LastIndex) ? '0 : write_index + 1'b1;
        end
        if (popped) begin
          read_index <= read_index_next;
          read_index_next <= (read_index_next == LastIndex) ? '0 : read_index_next + 1'b1;
        end
        count <= count + CountWidth'(arrived_live) - CountWidth'(popped);
        rd_credit[lane] <= popped;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [128:0] value;
      logic         entry_clk;

      asq_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrived_live && (write_index == IndexWidth'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= stage;
      end

      assign entry[i] = value;
    end

    for (genvar i = DEPTH; i < 2**IndexWidth; i++) begin : g_spare
      assign entry[i] = '0;
    end
  end

  // row assembly
  assign error_row = deliver_valid && deliver_error;
  assign lane_row = deliver_valid && !deliver_error && (&(row_ready | rd_row_valid)) && !lane_rst;
  assign row_last = row_head[0][128];
  assign out_valid = error_row || lane_row;
  assign pop = lane_row && out_ready;
  assign deliver_pop = out_ready && (error_row || (lane_row && row_last));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      out_data[128*lane +: 128] = deliver_error ? 128'd0 : row_head[lane][127:0];
    end
  end

  assign out_tile = deliver_tile;
  assign out_last = error_row || row_last;
  assign out_error = error_row;
  assign out_slot = deliver_slot;
  assign out_has_slot = deliver_has_slot;

endmodule
