module asq_lane_bank_arbiter (
  input  logic                  refill_valid,
  input  logic [9:0]            refill_address,

  input  logic                  packer_valid,
  input  logic [9:0]            packer_address,
  input  logic [127:0]          packer_data,
  output logic                  packer_grant,

  input  logic                  packer_next_valid,
  input  logic [9:0]            packer_next_address,
  input  logic [127:0]          packer_next_data,
  output logic                  packer_next_grant,

  input  logic                  transfer_valid,
  input  logic                  transfer_write,
  input  logic [9:0]            transfer_address,
  input  logic [127:0]          transfer_data,
  output logic                  transfer_grant,

  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write,
  output logic [3:0][7:0]       bank_address,
  output logic [3:0][127:0]     bank_write_data,

  input  logic                  fetch_valid,
  input  logic [7:0]            fetch_address,
  output logic                  fetch_grant,

  input  logic                  packer_bitmap_valid,
  input  logic                  packer_bitmap_full,
  input  logic [7:0]            packer_bitmap_address,
  input  logic [63:0]           packer_bitmap_data,
  output logic                  packer_bitmap_grant,

  input  logic                  transfer_bitmap_valid,
  input  logic                  transfer_bitmap_write,
  input  logic [7:0]            transfer_bitmap_address,
  input  logic [63:0]           transfer_bitmap_data,
  output logic                  transfer_bitmap_grant,

  output logic                  bitmap_enable,
  output logic                  bitmap_write,
  output logic [7:0]            bitmap_address,
  output logic [63:0]           bitmap_write_data
);

  // value banks, refill read ahead of packer write ahead of transfer
  logic [3:0] refill_hit;
  logic [3:0] packer_wants;
  logic [3:0] packer_hit;
  logic [3:0] next_wants;
  logic [3:0] next_hit;
  logic [3:0] transfer_hit;

  // the write data select ignores the refill, whose read makes it a don't-care
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      refill_hit[k] = refill_valid && (refill_address[1:0] == 2'(k));
      packer_wants[k] = packer_valid && (packer_address[1:0] == 2'(k));
      packer_hit[k] = packer_wants[k] && !refill_hit[k];
      // the packer's second word takes a bank that neither the refill nor its head holds
      next_wants[k] = packer_next_valid && (packer_next_address[1:0] == 2'(k));
      next_hit[k] = next_wants[k] && !refill_hit[k] && !packer_wants[k];
      transfer_hit[k] = transfer_valid && (transfer_address[1:0] == 2'(k)) && !refill_hit[k] && !packer_wants[k]
                     && !next_hit[k];
      bank_enable[k] = refill_hit[k] || packer_hit[k] || next_hit[k] || transfer_hit[k];
      bank_write[k] = packer_hit[k] || next_hit[k] || (transfer_hit[k] && transfer_write);
      if (refill_hit[k]) begin
        bank_address[k] = refill_address[9:2];
      end else if (packer_wants[k]) begin
        bank_address[k] = packer_address[9:2];
      end else if (next_hit[k]) begin
        bank_address[k] = packer_next_address[9:2];
      end else begin
        bank_address[k] = transfer_address[9:2];
      end
      if (packer_wants[k]) begin
        bank_write_data[k] = packer_data;
      end else if (next_hit[k]) begin
        bank_write_data[k] = packer_next_data;
      end else begin
        bank_write_data[k] = transfer_data;
      end
    end
  end

  assign packer_grant = |packer_hit;
  assign packer_next_grant = |next_hit;
  assign transfer_grant = |transfer_hit;

  // bitmap memory, where a full packer queue goes ahead of the bitmap fetch
  assign fetch_grant = fetch_valid && !packer_bitmap_full;
  assign packer_bitmap_grant = packer_bitmap_valid && !fetch_grant;
  assign transfer_bitmap_grant = transfer_bitmap_valid && !fetch_valid && !packer_bitmap_valid;
  assign bitmap_enable = fetch_grant || packer_bitmap_grant || transfer_bitmap_grant;
  assign bitmap_write = packer_bitmap_grant || (transfer_bitmap_grant && transfer_bitmap_write);

  always_comb begin
    if (fetch_grant) begin
      bitmap_address = fetch_address;
    end else if (packer_bitmap_grant) begin
      bitmap_address = packer_bitmap_address;
    end else begin
      bitmap_address = transfer_bitmap_address;
    end
  end

  assign bitmap_write_data = packer_bitmap_grant ? packer_bitmap_data : transfer_bitmap_data;

endmodule
