module asq_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             credit
);

  localparam int PointerWidth = $clog2(DEPTH);

  if (DEPTH != (1 << PointerWidth)) begin : gen_depth_check
    $error("asq_lane_fifo: DEPTH must be a power of two");
  end

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  // pointers, count and credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + PointerWidth'(push);
      read_pointer <= read_pointer + PointerWidth'(pop);
      count <= count + (PointerWidth + 1)'(push) - (PointerWidth + 1)'(pop);
      credit <= pop;
    end
  end

  assign valid = (count != '0);
  assign head = entry[read_pointer];

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    asq_lane_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && (write_pointer == PointerWidth'(index))),
      .d       (push_data),
      .q       (entry[index])
    );
  end

endmodule
