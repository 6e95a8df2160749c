module asq_lane_lookahead #(
  parameter int LOOKAHEAD_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic         row_last,
  output logic         row_sent,

  input  logic         rd_credit,
  output logic         rd_row_valid,
  output logic [127:0] rd_row_data,
  output logic         rd_row_last
);

  localparam int PointerWidth = $clog2(LOOKAHEAD_DEPTH);
  localparam int CountWidth = $clog2(LOOKAHEAD_DEPTH + 1);

  logic [PointerWidth-1:0] head;
  logic [PointerWidth-1:0] tail;
  logic [CountWidth-1:0]   count;
  logic [2:0]              port_credit;
  logic                    credit_return;
  logic                    buffered;
  logic                    send;
  logic                    write;
  logic                    read;
  logic [128:0]            entry [LOOKAHEAD_DEPTH];
  logic [128:0]            outgoing;

  // an empty buffer passes the row straight to the output register
  assign buffered = (count != '0);
  assign send = (port_credit != 3'd0) && (buffered || row_valid);
  assign read = send && buffered;
  assign write = row_valid && (buffered || !send);
  assign outgoing = buffered ? entry[head] : {row_last, row_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      port_credit <= 3'd5;
      credit_return <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      if (read) begin
        head <= (head == PointerWidth'(LOOKAHEAD_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (write) begin
        tail <= (tail == PointerWidth'(LOOKAHEAD_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + CountWidth'(write) - CountWidth'(read);
      port_credit <= port_credit - {2'd0, send} + {2'd0, credit_return};
      credit_return <= rd_credit;
      row_sent <= send;
    end
  end

  // look-ahead entries
  for (genvar index = 0; index < LOOKAHEAD_DEPTH; index++) begin : gen_entry
    asq_lane_register #(
      .WIDTH (129)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write && (tail == PointerWidth'(index))),
      .d       ({row_last, row_data}),
      .q       (entry[index])
    );
  end

  // lane output register, cleared in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_row_valid <= 1'b0;
      rd_row_last <= 1'b0;
    end else begin
      rd_row_valid <= send;
      rd_row_last <= send && outgoing[128];
    end
  end

  asq_lane_register #(
    .WIDTH (128)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (send || rst),
    .d       (rst ? 128'd0 : outgoing[127:0]),
    .q       (rd_row_data)
  );

endmodule
