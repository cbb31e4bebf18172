// Piecewise-linear sigmoid and tanh

module gru_pwl (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic        hyperbolic,
  output logic [15:0] result
);

  logic [4:0]       segment;
  logic [15:0]      slope;
  logic [27:0]      tree_sum;
  logic [27:0]      tree_carry;
  logic [27:0]      saved_sum;
  logic [27:0]      saved_carry;
  logic [27:0]      product;
  logic [1:0][15:0] base;
  logic             up;

  // Look up the segment and multiply its slope by the offset
  assign segment = {~value[15], value[14:11]};
  assign slope = hyperbolic ? gru_pwl_table::TANH_SLOPE[segment] : gru_pwl_table::SIGMOID_SLOPE[segment];

  gru_booth_multiplier #(
    .A_BITS (16),
    .B_BITS (12)
  ) u_multiplier (
    .multiplicand (slope),
    .multiplier   ({1'b0, value[10:0]}),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  always_ff @(posedge clk) begin
    saved_sum <= tree_sum;
    saved_carry <= tree_carry;
    base[0] <= hyperbolic ? gru_pwl_table::TANH_BASE[segment] : gru_pwl_table::SIGMOID_BASE[segment];
    base[1] <= base[0];
    product <= saved_sum + saved_carry;
  end

  // Add the rounded slope term to the segment base
  assign up = product[10] & ((|product[9:0]) | product[11]);

  always_ff @(posedge clk) begin
    result <= base[1] + product[26:11] + 16'(up);
  end

endmodule
