module asq_top_lane_fifo #(
  parameter int WIDTH = 64,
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

  // four entries, matching the four credits held by the lane
  logic [WIDTH-1:0] entry [4];
  logic [1:0]       read_index;
  logic [1:0]       write_index;
  logic [2:0]       count;
  logic             empty;
  logic             bypass;
  logic             store;
  logic             take;

  assign empty = (count == 3'd0);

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
        write_index <= write_index + 2'd1;
      end
      if (take) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'b00, store} - {2'b00, take};
      credit <= out_pop && out_valid;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [WIDTH-1:0] value;
    logic             entry_clk;

    asq_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_index == i[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

endmodule
