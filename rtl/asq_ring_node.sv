module asq_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  logic ring_rst;

  asq_reset_sync u_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  logic ack_sync;

  asq_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (access_ack),
    .q   (ack_sync)
  );

  // packet receive
  logic [2:0] byte_count;
  logic       packet_local;
  logic       packet_accepted;
  logic       first_byte;
  logic       last_byte;
  logic       header_local;
  logic       header_accepted;
  logic       request_pending;
  logic       forward;

  assign first_byte = ring_in_valid && (byte_count == 3'd0);
  assign last_byte = ring_in_valid && (byte_count == 3'd5);
  assign header_local = (ring_in_data[7:4] == ring_node_id) && !ring_in_data[3];
  assign header_accepted = header_local && !access_req && !request_pending;
  assign forward = ring_in_valid && (first_byte ? !header_local : !packet_local);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_count <= 3'd0;
      packet_local <= 1'b0;
      packet_accepted <= 1'b0;
    end else if (ring_in_valid) begin
      byte_count <= last_byte ? 3'd0 : byte_count + 3'd1;
      if (first_byte) begin
        packet_local <= header_local;
        packet_accepted <= header_accepted;
      end
    end
  end

  // Held for the core side from the rise of access_req until its acknowledge.
  // A local request that arrives while one is still open is dropped unanswered.
  always_ff @(posedge ring_clk) begin
    if (first_byte && header_accepted) begin
      access_write <= ring_in_data[2];
    end
    if (ring_in_valid && packet_accepted) begin
      case (byte_count)
        3'd1: access_addr <= ring_in_data;
        3'd2: access_wdata[7:0] <= ring_in_data;
        3'd3: access_wdata[15:8] <= ring_in_data;
        3'd4: access_wdata[23:16] <= ring_in_data;
        3'd5: access_wdata[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // four-phase handshake
  logic response_start;

  assign response_start = access_req && ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_pending <= 1'b0;
      access_req <= 1'b0;
    end else begin
      if (last_byte && packet_accepted) begin
        request_pending <= 1'b1;
      end else if (request_pending && !ack_sync) begin
        request_pending <= 1'b0;
      end
      if (request_pending && !ack_sync) begin
        access_req <= 1'b1;
      end else if (ack_sync) begin
        access_req <= 1'b0;
      end
    end
  end

  // response
  logic [2:0]  send_count;
  logic [39:0] send_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      send_count <= 3'd0;
    end else if (response_start) begin
      send_count <= 3'd5;
    end else if (send_count != 3'd0) begin
      send_count <= send_count - 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      send_data <= {access_rdata, access_addr};
    end else if (send_count != 3'd0) begin
      send_data <= {8'd0, send_data[39:8]};
    end
  end

  // Response bytes take the output over, so a foreign byte that arrives
  // during a response is lost. The ring carries one packet at a time.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || response_start || (send_count != 3'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      ring_out_data <= {ring_node_id, 1'b1, access_write, 2'b00};
    end else if (send_count != 3'd0) begin
      ring_out_data <= send_data[7:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
