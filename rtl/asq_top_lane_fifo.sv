module asq_top_lane_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter bit PASS_THROUGH = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,

  output logic             credit
);

  localparam int IndexWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [IndexWidth-1:0] LastIndex = IndexWidth'(DEPTH - 1);

  // as many entries as the lane holds credits for
  logic [WIDTH-1:0]      entry [2**IndexWidth];
  logic [IndexWidth-1:0] read_index;
  logic [IndexWidth-1:0] write_index;
  logic [CountWidth-1:0] count;
  logic                  empty;
  logic                  bypass;
  logic                  store;
  logic                  take;

  assign empty = (count == '0);

  if (PASS_THROUGH) begin : g_pass
    assign bypass = empty && in_valid && out_pop;
    assign out_valid = !empty || in_valid;
    assign out_data = empty ? in_data : entry[read_index];
  end else begin : g_queue
    assign bypass = 1'b0;
    assign out_valid = !empty;
    assign out_data = entry[read_index];
  end

  assign store = in_valid && !bypass;
  assign take = out_pop && !empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (store) begin
        write_index <= (write_index == LastIndex) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= (read_index == LastIndex) ? '0 : read_index + 1'b1;
      end
      count <= count + CountWidth'(store) - CountWidth'(take);
      credit <= out_pop && out_valid;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;
    logic             entry_clk;

    asq_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_index == IndexWidth'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // indices past the last entry are never reached, and read as zero
  for (genvar i = DEPTH; i < 2**IndexWidth; i++) begin : g_spare
    assign entry[i] = '0;
  end

endmodule
