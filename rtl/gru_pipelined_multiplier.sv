// Two-stage signed multiplier

module gru_pipelined_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                     clk,
  input  logic [A_BITS-1:0]        multiplicand,
  input  logic [B_BITS-1:0]        multiplier,
  output logic [A_BITS+B_BITS-1:0] product
);

  logic [A_BITS+B_BITS-1:0] tree_sum;
  logic [A_BITS+B_BITS-1:0] tree_carry;
  logic [A_BITS+B_BITS-1:0] saved_sum;
  logic [A_BITS+B_BITS-1:0] saved_carry;

  gru_booth_multiplier #(
    .A_BITS (A_BITS),
    .B_BITS (B_BITS)
  ) u_tree (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // Register the carry-save pair, then resolve it
  always_ff @(posedge clk) begin
    saved_sum <= tree_sum;
    saved_carry <= tree_carry;
    product <= saved_sum + saved_carry;
  end

endmodule
