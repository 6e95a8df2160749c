module asq_lane_bitmap_fetch
  import asq_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rd_cmd_valid,
  input  logic [3:0]  rd_cmd_slot,
  input  logic [6:0]  rd_cmd_rows,
  output logic        rd_cmd_credit,

  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  output logic        entry_valid,
  output logic [63:0] entry_bitmap,
  output logic [19:0] entry_counts,
  output logic [3:0]  entry_slot,
  output logic        entry_first,
  output logic        entry_last,
  output logic [1:0]  entry_final_row,
  input  logic        entry_pop
);

  // read commands
  logic       command_valid;
  logic       command_pop;
  logic [3:0] command_slot;
  logic [6:0] command_rows;

  asq_lane_fifo #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_command_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (rd_cmd_valid),
    .push_data ({rd_cmd_slot, rd_cmd_rows}),
    .pop       (command_pop),
    .valid     (command_valid),
    .head      ({command_slot, command_rows}),
    .credit    (rd_cmd_credit)
  );

  // one entry read per four rows of the command, queue space reserved at issue
  logic [3:0] entry_index;
  logic [5:0] final_row_index;
  logic       final_entry;
  logic       request_load;
  logic [2:0] queue_credit;
  logic       queue_return;
  logic       request_first;
  logic       request_last;
  logic [1:0] request_final_row;

  assign final_row_index = 6'(command_rows - 7'd1);
  assign final_entry = (entry_index == final_row_index[5:2]);
  assign request_load = command_valid && (queue_credit != 3'd0) && (!read_valid || read_grant);
  assign command_pop = request_load && final_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_index <= 4'd0;
      read_valid <= 1'b0;
      queue_credit <= 3'd4;
    end else begin
      if (request_load) begin
        entry_index <= final_entry ? 4'd0 : entry_index + 4'd1;
      end
      if (request_load) begin
        read_valid <= 1'b1;
      end else if (read_grant) begin
        read_valid <= 1'b0;
      end
      queue_credit <= queue_credit - {2'd0, request_load} + {2'd0, queue_return};
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      read_address <= {command_slot, entry_index};
      request_first <= (entry_index == 4'd0);
      request_last <= final_entry;
      request_final_row <= final_entry ? final_row_index[1:0] : 2'd3;
    end
  end

  // memory output, then popcounts into the queue
  logic       pending_valid;
  logic [7:0] pending_tag;
  logic       capture_valid;
  logic [7:0] capture_tag;
  logic [63:0] capture_bitmap;
  logic [19:0] capture_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      pending_valid <= read_grant;
      capture_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      pending_tag <= {read_address[7:4], request_first, request_last, request_final_row};
    end
    if (pending_valid) begin
      capture_tag <= pending_tag;
    end
  end

  asq_lane_register #(
    .WIDTH (64)
  ) u_capture (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pending_valid),
    .d       (read_data),
    .q       (capture_bitmap)
  );

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      capture_counts[5*r +: 5] = count_ones(capture_bitmap[16*r +: 16]);
    end
  end

  asq_lane_fifo #(
    .WIDTH (92),
    .DEPTH (4)
  ) u_entry_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (capture_valid),
    .push_data ({capture_tag, capture_counts, capture_bitmap}),
    .pop       (entry_pop),
    .valid     (entry_valid),
    .head      ({entry_slot, entry_first, entry_last, entry_final_row, entry_counts, entry_bitmap}),
    .credit    (queue_return)
  );

endmodule
