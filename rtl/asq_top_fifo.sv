module asq_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b1,
  parameter bit LOAD_FREE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // entry 0 is the head, so the outputs come straight from flops
  logic [DEPTH-1:0] filled;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] filled_after_pop;
  logic [DEPTH-1:0] filled_next;
  logic [DEPTH-1:0] load;
  logic [WIDTH-1:0] source [DEPTH];
  logic             push;
  logic             pop;

  assign pop = filled[0] && out_ready;
  assign push = in_valid && in_ready;
  assign filled_after_pop = pop ? (filled >> 1) : filled;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic first_free;
      logic shift_in;
      first_free = !filled_after_pop[i] && (i == 0 || filled_after_pop[(i == 0) ? 0 : i-1]);
      shift_in = pop && (i + 1 < DEPTH) && filled[(i + 1 < DEPTH) ? i+1 : i];
      // A free entry may also take the input without a push, which keeps in_valid off the
      // load enables. Its data is then never read, because the entry stays empty.
      load[i] = shift_in || (first_free && (push || LOAD_FREE));
      // The source depends on occupancy alone, so out_ready reaches only the load enables.
      source[i] = ((i + 1 < DEPTH) && filled[(i + 1 < DEPTH) ? i+1 : i]) ? entry[(i + 1 < DEPTH) ? i+1 : i] : in_data;
      filled_next[i] = filled_after_pop[i] || (push && first_free);
    end
  end

  // occupancy and registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      in_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      in_ready <= !filled_next[DEPTH-1] && in_allow;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    if (GATED) begin : g_gated
      logic entry_clk;

      asq_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= source[i];
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load[i]) begin
          value <= source[i];
        end
      end
    end

    assign entry[i] = value;
  end

  if (!GATED) begin : g_no_gate
    logic unused_scan_en;
    assign unused_scan_en = scan_en;
  end

  assign out_valid = filled[0];
  assign out_data = entry[0];

endmodule
