// Requantizer

module gru_requantizer (
  input  logic        clk,
  input  logic [31:0] sum,
  input  logic [31:0] bias,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  output logic [15:0] result
);

  logic [32:0]        biased;
  logic [15:0]        biased_scale;
  logic [4:0]         biased_shift;
  logic [50:0]        product;
  logic [1:0][4:0]    product_shift;
  logic signed [49:0] extended;
  logic signed [49:0] shifted;
  logic [29:0]        below_round;
  logic [15:0]        low;
  logic               sign;
  logic               fits;
  logic               round;
  logic               sticky;
  logic               up;

  // Add the bias
  always_ff @(posedge clk) begin
    biased <= {sum[31], sum} + {bias[31], bias};
    biased_scale <= scale;
    biased_shift <= shift;
  end

  // Scale
  gru_pipelined_multiplier #(
    .A_BITS (33),
    .B_BITS (18)
  ) u_multiplier (
    .clk          (clk),
    .multiplicand (biased),
    .multiplier   ({2'b00, biased_scale}),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    product_shift <= {product_shift[0], biased_shift};
  end

  // Shift with one extra bit below, which becomes the round bit
  assign extended = {product[48:0], 1'b0};
  assign shifted = extended >>> product_shift[1];

  always_comb begin
    for (int k = 0; k < 30; k++) begin
      below_round[k] = 5'(k + 2) <= product_shift[1];
    end
  end

  always_ff @(posedge clk) begin
    low <= shifted[16:1];
    sign <= shifted[49];
    fits <= (shifted[49:16] == '0) | (shifted[49:16] == '1);
    round <= shifted[0];
    sticky <= |(product[29:0] & below_round);
  end

  // Round half to even and saturate
  assign up = round & (sticky | low[0]);

  always_ff @(posedge clk) begin
    if (!fits) begin
      result <= sign ? 16'h8000 : 16'h7fff;
    end else if (up & (low == 16'h7fff)) begin
      result <= 16'h7fff;
    end else begin
      result <= low + 16'(up);
    end
  end

endmodule
