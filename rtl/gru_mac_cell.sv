// MAC array cell

module gru_mac_cell (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [7:0]  act_in,
  input  logic        valid_in,
  input  logic        first_in,
  input  logic        last_in,
  input  logic [7:0]  weight_in,

  output logic [7:0]  act_out,
  output logic        valid_out,
  output logic        first_out,
  output logic        last_out,
  output logic [7:0]  weight_out,

  output logic        drain_valid,
  output logic [31:0] drain_sum
);

  logic        multiply_clk;
  logic        accumulate_clk;
  logic        drain_clk;
  logic [15:0] tree_sum;
  logic [15:0] tree_carry;
  logic [15:0] product;
  logic [31:0] accumulator;
  logic [31:0] total;

  // Gate each stage by the valid bit of its k-step
  gru_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (valid_in),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  gru_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (valid_out),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  gru_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (valid_out & last_out),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  // Multiply stage
  gru_booth_multiplier #(
    .A_BITS (8),
    .B_BITS (8)
  ) u_multiplier (
    .multiplicand (act_in),
    .multiplier   (weight_in),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  always_ff @(posedge multiply_clk) begin
    product <= tree_sum + tree_carry;
    act_out <= act_in;
    weight_out <= weight_in;
  end

  // The flags of the product stage also go east
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= 1'b0;
      first_out <= 1'b0;
      last_out <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      valid_out <= valid_in;
      first_out <= first_in;
      last_out <= last_in;
      drain_valid <= valid_out & last_out;
    end
  end

  // Accumulate stage
  assign total = (first_out ? 32'd0 : accumulator) + {{16{product[15]}}, product};

  always_ff @(posedge accumulate_clk) begin
    accumulator <= total;
  end

  // Move the finished sum out of the accumulator
  always_ff @(posedge drain_clk) begin
    drain_sum <= total;
  end

endmodule
