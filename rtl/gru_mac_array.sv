// Systolic MAC array

module gru_mac_array #(
  parameter int COLUMNS = 4
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic [gru_pkg::ROWS-1:0][7:0]     row_act,
  input  logic [gru_pkg::ROWS-1:0]          row_valid,
  input  logic [gru_pkg::ROWS-1:0]          row_first,
  input  logic [gru_pkg::ROWS-1:0]          row_last,
  input  logic [COLUMNS-1:0][7:0]           column_weight,

  output logic [COLUMNS-1:0]                sum_valid,
  output logic [COLUMNS-1:0][2:0]           sum_row,
  output logic [COLUMNS-1:0][31:0]          sum
);

  localparam int ROWS = gru_pkg::ROWS;

  // When the last k-step of a pass is at row input s in cycle T + s, the sum
  // of row s and column c is on port c in cycle T + s + c + SUM_LATENCY.
  localparam int SUM_LATENCY = 3;

  // Operands and flags entering each cell
  logic [ROWS-1:0][COLUMNS:0][7:0]   act;
  logic [ROWS-1:0][COLUMNS:0]        valid;
  logic [ROWS-1:0][COLUMNS:0]        first;
  logic [ROWS-1:0][COLUMNS:0]        last;
  logic [ROWS:0][COLUMNS-1:0][7:0]   weight;
  logic [COLUMNS-1:0][ROWS-1:0]      drain_valid;
  logic [COLUMNS-1:0][ROWS-1:0][31:0] drain_sum;

  for (genvar s = 0; s < ROWS; s++) begin : g_row_input
    assign act[s][0] = row_act[s];
    assign valid[s][0] = row_valid[s];
    assign first[s][0] = row_first[s];
    assign last[s][0] = row_last[s];
  end

  assign weight[0] = column_weight;

  // Cells
  for (genvar s = 0; s < ROWS; s++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      gru_mac_cell u_cell (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .act_in      (act[s][c]),
        .valid_in    (valid[s][c]),
        .first_in    (first[s][c]),
        .last_in     (last[s][c]),
        .weight_in   (weight[s][c]),
        .act_out     (act[s][c+1]),
        .valid_out   (valid[s][c+1]),
        .first_out   (first[s][c+1]),
        .last_out    (last[s][c+1]),
        .weight_out  (weight[s+1][c]),
        .drain_valid (drain_valid[c][s]),
        .drain_sum   (drain_sum[c][s])
      );
    end
  end

  // Column outputs. The rows of a pass finish one cycle apart and passes are
  // at least eight k-steps long, so at most one drain register of a column is
  // new in any cycle and a plain select never drops a sum.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_output
    logic        output_clk;
    logic        finished;
    logic        presented;
    logic [2:0]  presented_row;
    logic [31:0] presented_sum;
    logic [2:0]  finished_row;
    logic [31:0] finished_sum;

    assign finished = |drain_valid[c];

    always_comb begin
      finished_row = '0;
      finished_sum = '0;
      for (int s = 0; s < ROWS; s++) begin
        finished_row |= drain_valid[c][s] ? 3'(s) : 3'd0;
        finished_sum |= drain_valid[c][s] ? drain_sum[c][s] : 32'd0;
      end
    end

    gru_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (finished),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      presented_row <= finished_row;
      presented_sum <= finished_sum;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        presented <= 1'b0;
      end else begin
        presented <= finished;
      end
    end

    assign sum_valid[c] = presented;
    assign sum_row[c] = presented_row;
    assign sum[c] = presented_sum;

    // Check that no two sums of a column finish together
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ((drain_valid[c] & (drain_valid[c] - 1'b1)) == '0);
      end
    end
  end

endmodule
