// Radix-4 Booth multiplier

module gru_booth_multiplier #(
  parameter int A_BITS = 8,
  parameter int B_BITS = 8
) (
  input  logic [A_BITS-1:0]        multiplicand,
  input  logic [B_BITS-1:0]        multiplier,
  output logic [A_BITS+B_BITS-1:0] sum,
  output logic [A_BITS+B_BITS-1:0] carry
);

  // Both operands are signed and B_BITS is even. The product is sum + carry
  // modulo 2^(A_BITS + B_BITS).
  localparam int WIDTH = A_BITS + B_BITS;
  localparam int DIGITS = B_BITS / 2;
  localparam int TERMS = DIGITS + 2;

  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Each partial product keeps its sign as an inverted top bit, and one
  // constant row pays back all of those sign offsets at once. This removes
  // the sign extension from every row of the tree.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value -= WIDTH'(1) << (A_BITS + 2 * digit);
    end
    return value;
  endfunction

  localparam int LEVELS = tree_depth();

  logic [WIDTH-1:0]  term [TERMS];
  logic [B_BITS:0]   window_bits;
  logic [DIGITS-1:0] negative;

  assign window_bits = {multiplier, 1'b0};

  // Recode the multiplier and select the partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]      window;
    logic            one;
    logic            two;
    logic [A_BITS:0] magnitude;
    logic [A_BITS:0] selected;

    assign window = window_bits[2*digit+2:2*digit];
    assign one = window[1] ^ window[0];
    assign two = (window == 3'b011) | (window == 3'b100);
    assign negative[digit] = window[2];
    assign magnitude = ({(A_BITS+1){one}} & {multiplicand[A_BITS-1], multiplicand})
                     | ({(A_BITS+1){two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {(A_BITS+1){negative[digit]}};
    assign term[digit] = WIDTH'({~selected[A_BITS], selected[A_BITS-1:0]}) << (2 * digit);
  end

  // Add the negation ones and the sign correction as two more rows
  always_comb begin
    term[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      term[DIGITS][2*digit] = negative[digit];
    end
  end

  assign term[DIGITS+1] = sign_correction();

  // Reduce the rows with full adders until two are left
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);

    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_terms
      assign row = term;
    end else begin : g_adders
      localparam int TRIPLES = rows_after(level - 1) / 3;
      localparam int SPARE = rows_after(level - 1) % 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].row[3*triple];
        assign b = g_level[level-1].row[3*triple+1];
        assign c = g_level[level-1].row[3*triple+2];
        assign row[2*triple] = a ^ b ^ c;
        assign row[2*triple+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar spare = 0; spare < SPARE; spare++) begin : g_pass
        assign row[2*TRIPLES+spare] = g_level[level-1].row[3*TRIPLES+spare];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
