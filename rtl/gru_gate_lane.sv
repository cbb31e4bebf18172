// Gate lane

module gru_gate_lane #(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               sum_valid,
  input  logic [2:0]                         sum_row,
  input  logic [31:0]                        sum,
  input  gru_pkg::pass_desc_t                desc,

  input  logic [gru_pkg::ROWS-1:0][15:0]     reset_column,
  input  logic [gru_pkg::ROWS-1:0][15:0]     update_column,
  input  logic [gru_pkg::ROWS-1:0][15:0]     input_column,
  input  logic [1:0][gru_pkg::ROWS-1:0][15:0] hold_column,

  output logic                               input_write_valid,
  output logic [2:0]                         input_write_row,
  output logic [15:0]                        input_write_value,
  output logic                               gate_write_valid,
  output logic                               gate_write_update,
  output logic [2:0]                         gate_write_target,
  output logic [2:0]                         gate_write_row,
  output logic [15:0]                        gate_write_value,

  output logic                               write_valid,
  output logic [8:0]                         write_address,
  output logic                               write_buffer,
  output logic                               write_last,
  output logic [127:0]                       write_data,
  output logic                               busy
);

  import gru_pkg::*;

  localparam logic [1:0] MODE_R = 2'd0;
  localparam logic [1:0] MODE_Z = 2'd1;
  localparam logic [1:0] MODE_NX = 2'd2;
  localparam logic [1:0] MODE_NH = 2'd3;

  // Stage k holds the row whose sum was on the port k cycles before
  localparam int DEPTH = 16;

  // Add a product rounded by 2^14, half to even, and saturate
  function automatic logic [15:0] round_add(logic [15:0] addend, logic [32:0] product);
    logic [19:0] total;
    logic        up;
    up = product[13] & ((|product[12:0]) | product[14]);
    total = {{4{addend[15]}}, addend} + {product[32], product[32:14]} + 20'(up);
    if ((total[19:15] == '0) | (total[19:15] == '1)) begin
      return total[15:0];
    end
    return total[19] ? 16'h8000 : 16'h7fff;
  endfunction

  logic                   take;
  logic                   merged;
  logic                   upper;
  logic                   takes_part;
  logic [1:0]             decoded_mode;
  logic                   joins;
  logic                   data_enable;
  logic                   lane_clk;
  logic                   pass_clk;
  logic                   state_clk;

  logic                   pass_part;
  logic [1:0]             pass_mode;
  logic [2:0]             pass_target;
  logic [31:0]            pass_bias;
  gate_setting_t          pass_gate;

  logic [8:0]             state_address;
  logic                   state_buffer;
  logic                   state_last;
  logic [ROWS-1:0]        state_active;
  logic                   state_bank;

  logic [DEPTH:1]         stage_valid;
  logic [DEPTH:1][2:0]    stage_row;
  logic [12:2][1:0]       stage_mode;
  logic [12:2][2:0]       stage_target;
  logic [31:0]            input_sum;

  logic [15:0]            requantized;
  logic [15:0]            reset_gate;
  logic                   blending;
  logic [16:0]            multiplicand;
  logic [15:0]            multiplier;
  logic [32:0]            product;
  logic [1:0][15:0]       gated_requantized;
  logic [15:0]            candidate_input;
  logic [15:0]            candidate;
  logic [15:0]            activation;
  logic [15:0]            old_state;
  logic [16:0]            difference;
  logic [15:0]            update_gate;
  logic [3:0][15:0]       blend_activation;
  logic [15:0]            new_state;
  logic [ROWS-1:0][15:0]  word;

  // Decode the pass at its row 0
  assign take = sum_valid & (sum_row == 3'd0);
  assign merged = desc.kind == PASS_RZ;
  assign upper = merged & (LANE >= 32'(desc.count));
  assign takes_part = (LANE < 32'(desc.count)) | (merged & (LANE < 32'({desc.count, 1'b0})));

  always_comb begin
    case (desc.kind)
      PASS_Z:  decoded_mode = MODE_Z;
      PASS_RZ: decoded_mode = upper ? MODE_Z : MODE_R;
      PASS_NX: decoded_mode = MODE_NX;
      PASS_NH: decoded_mode = MODE_NH;
      default: decoded_mode = MODE_R;
    endcase
  end

  assign joins = sum_valid & (take ? takes_part : pass_part);
  assign data_enable = joins | (|stage_valid);
  assign busy = (|stage_valid) | write_valid;

  gru_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  gru_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  gru_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (take & takes_part & (desc.kind == PASS_NH)),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // Hold the pass settings for rows 1 to 7
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_part <= 1'b0;
    end else if (take) begin
      pass_part <= takes_part;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_mode <= decoded_mode;
    pass_target <= upper ? 3'(LANE - 32'(desc.count)) : 3'(LANE);
    pass_bias <= desc.bias[LANE];
    pass_gate <= upper ? desc.gate_b : desc.gate_a;
  end

  // Hold the write-back settings of an nh pass. The next nh pass of this lane
  // comes at least 32 k-steps later, after this pass has written its word.
  always_ff @(posedge state_clk) begin
    state_address <= desc.neuron + 9'(LANE);
    state_buffer <= desc.buffer;
    state_last <= desc.last & (32'(desc.count) == LANE + 1);
    state_active <= desc.active;
    state_bank <= desc.group_odd;
  end

  // Track the rows through the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= joins;
      for (int k = 2; k <= 12; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
      stage_valid[13] <= stage_valid[12] & (stage_mode[12] == MODE_NH);
      for (int k = 14; k <= DEPTH; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    input_sum <= sum;
    stage_row[1] <= sum_row;
    for (int k = 2; k <= DEPTH; k++) begin
      stage_row[k] <= stage_row[k-1];
    end
    stage_mode[2] <= pass_mode;
    stage_target[2] <= pass_target;
    for (int k = 3; k <= 12; k++) begin
      stage_mode[k] <= stage_mode[k-1];
      stage_target[k] <= stage_target[k-1];
    end
  end

  // Requantize, stages 2 to 6
  gru_requantizer u_requantizer (
    .clk    (lane_clk),
    .sum    (input_sum),
    .bias   (pass_bias),
    .scale  (pass_gate.scale),
    .shift  (pass_gate.shift),
    .result (requantized)
  );

  // Share one multiplier between the reset gate (stages 6 to 8) and the
  // blend (stages 14 to 16). Both serve only nh rows, and the first row of a
  // pass reaches stage 14 one cycle after its last row has left stage 6.
  assign blending = stage_valid[14];
  assign multiplicand = blending ? difference : {requantized[15], requantized};
  assign multiplier = blending ? update_gate : reset_gate;

  gru_pipelined_multiplier #(
    .A_BITS (17),
    .B_BITS (16)
  ) u_multiplier (
    .clk          (lane_clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // Apply the reset gate
  always_ff @(posedge lane_clk) begin
    reset_gate <= reset_column[stage_row[5]];
    gated_requantized <= {gated_requantized[0], requantized};
    candidate_input <= input_column[stage_row[7]];
  end

  always_ff @(posedge lane_clk) begin
    if (stage_mode[8] == MODE_NH) begin
      candidate <= round_add(candidate_input, product);
    end else begin
      candidate <= gated_requantized[1];
    end
  end

  assign input_write_valid = stage_valid[9] & (stage_mode[9] == MODE_NX);
  assign input_write_row = stage_row[9];
  assign input_write_value = candidate;

  // Activation function, stages 10 to 12
  gru_pwl u_pwl (
    .clk        (lane_clk),
    .value      (candidate),
    .hyperbolic (stage_mode[9] == MODE_NH),
    .result     (activation)
  );

  assign gate_write_valid = stage_valid[12] & ((stage_mode[12] == MODE_R) | (stage_mode[12] == MODE_Z));
  assign gate_write_update = stage_mode[12] == MODE_Z;
  assign gate_write_target = stage_target[12];
  assign gate_write_row = stage_row[12];
  assign gate_write_value = activation;

  // Blend with the old state
  always_ff @(posedge lane_clk) begin
    old_state <= hold_column[state_bank][stage_row[12]];
    difference <= {old_state[15], old_state} - {blend_activation[0][15], blend_activation[0]};
    update_gate <= update_column[stage_row[13]];
    blend_activation <= {blend_activation[2:0], activation};
  end

  assign new_state = state_active[stage_row[DEPTH]] ? round_add(blend_activation[3], product) : 16'd0;

  // Assemble the word of the neuron, one row register each
  for (genvar s = 0; s < ROWS; s++) begin : g_word
    logic        row_clk;
    logic [15:0] entry;

    gru_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (stage_valid[DEPTH] & (stage_row[DEPTH] == 3'(s))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= new_state;
    end

    assign word[s] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid[DEPTH] & (stage_row[DEPTH] == 3'd7);
    end
  end

  assign write_address = state_address;
  assign write_buffer = state_buffer;
  assign write_last = state_last;
  assign write_data = word;

endmodule
