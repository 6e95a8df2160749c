module asq_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic pass;

  INVx1_ASAP7_75t_R u_inv (
    .A (iso_en),
    .Y (pass)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (d[bit_index]),
      .B (pass),
      .Y (q[bit_index])
    );
  end

endmodule
