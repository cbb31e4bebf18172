// Weight stream framing

module gru_weight_framer #(
  parameter int COLUMNS = 4
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       word_valid,
  input  logic       word_first,
  input  logic       engine_empty,

  input  logic [9:0] size_hidden,
  input  logic [8:0] size_input,

  output logic       accept,
  output logic       step_begin,
  output logic       restart,
  output logic       apply_size,
  output logic       framing_error,
  output logic       framed,

  output logic [9:0] active_hidden,
  output logic [8:0] active_input,
  output logic       size_pending,
  output logic [9:0] weight_words_long,
  output logic [9:0] weight_words_input,
  output logic [9:0] weight_words_hidden,
  output logic [2:0] tail_bytes_long,
  output logic [2:0] tail_bytes_input,
  output logic [2:0] tail_bytes_hidden
);

  localparam int BIAS_WORDS = (COLUMNS + 1) / 2;

  localparam logic [1:0] KIND_LONG = 2'd0;
  localparam logic [1:0] KIND_Z = 2'd1;
  localparam logic [1:0] KIND_NX = 2'd2;
  localparam logic [1:0] KIND_NH = 2'd3;

  logic [9:0]  request_hidden;
  logic [8:0]  request_input;
  logic [9:0]  sum_hidden;
  logic [8:0]  sum_input;
  logic [9:0]  sum_long;
  logic [9:0]  product_hidden_size;
  logic [8:0]  product_input_size;
  logic [12:0] product_long;
  logic [12:0] product_input;
  logic [12:0] product_hidden;
  logic [9:0]  derived_hidden;
  logic [8:0]  derived_input;
  logic [9:0]  derived_words_long;
  logic [9:0]  derived_words_input;
  logic [9:0]  derived_words_hidden;
  logic [2:0]  derived_tail_long;
  logic [2:0]  derived_tail_input;
  logic [2:0]  derived_tail_hidden;
  logic [9:0]  derived_last_long;
  logic [9:0]  derived_last_input;
  logic [9:0]  derived_last_hidden;

  logic [9:0]  last_word_long;
  logic [9:0]  last_word_input;
  logic [9:0]  last_word_hidden;

  logic        step_done;
  logic [9:0]  word_count;
  logic [1:0]  pass_kind;
  logic [8:0]  group_neuron;
  logic [9:0]  group_end;
  logic        last_group;
  logic [9:0]  last_group_size;
  logic        merged_group;
  logic [9:0]  pass_last_word;
  logic        pass_end;
  logic        count_word;
  logic        begin_walk;

  // Derive the pass lengths of the requested sizes, one stage at a time
  always_ff @(posedge clk) begin
    request_hidden <= size_hidden;
    request_input <= size_input;

    sum_hidden <= request_hidden;
    sum_input <= request_input;
    sum_long <= request_hidden + {1'b0, request_input};

    product_hidden_size <= sum_hidden;
    product_input_size <= sum_input;
    product_long <= 13'(sum_long) * 13'(COLUMNS);
    product_input <= 13'(sum_input) * 13'(COLUMNS);
    product_hidden <= 13'(sum_hidden) * 13'(COLUMNS);

    derived_hidden <= product_hidden_size;
    derived_input <= product_input_size;
    derived_words_long <= 10'((product_long + 13'd7) >> 3);
    derived_words_input <= 10'((product_input + 13'd7) >> 3);
    derived_words_hidden <= 10'((product_hidden + 13'd7) >> 3);
    derived_tail_long <= product_long[2:0];
    derived_tail_input <= product_input[2:0];
    derived_tail_hidden <= product_hidden[2:0];
    derived_last_long <= 10'((product_long + 13'd7) >> 3) + 10'(BIAS_WORDS - 1);
    derived_last_input <= 10'((product_input + 13'd7) >> 3) + 10'(BIAS_WORDS - 1);
    derived_last_hidden <= 10'((product_hidden + 13'd7) >> 3) + 10'(BIAS_WORDS - 1);
  end

  always_ff @(posedge clk) begin
    if (reset)
      size_pending <= 1'b0;
    else
      size_pending <= (derived_hidden != active_hidden) | (derived_input != active_input);
  end

  // Apply new sizes at a marker that finds the engine empty
  assign apply_size = word_valid & word_first & engine_empty & size_pending & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_hidden <= 10'd128;
      active_input <= 9'd128;
      weight_words_long <= 10'((256 * COLUMNS + 7) / 8);
      weight_words_input <= 10'((128 * COLUMNS + 7) / 8);
      weight_words_hidden <= 10'((128 * COLUMNS + 7) / 8);
      tail_bytes_long <= 3'((256 * COLUMNS) % 8);
      tail_bytes_input <= 3'((128 * COLUMNS) % 8);
      tail_bytes_hidden <= 3'((128 * COLUMNS) % 8);
      last_word_long <= 10'((256 * COLUMNS + 7) / 8 + BIAS_WORDS - 1);
      last_word_input <= 10'((128 * COLUMNS + 7) / 8 + BIAS_WORDS - 1);
      last_word_hidden <= 10'((128 * COLUMNS + 7) / 8 + BIAS_WORDS - 1);
    end else if (apply_size) begin
      active_hidden <= derived_hidden;
      active_input <= derived_input;
      weight_words_long <= derived_words_long;
      weight_words_input <= derived_words_input;
      weight_words_hidden <= derived_words_hidden;
      tail_bytes_long <= derived_tail_long;
      tail_bytes_input <= derived_tail_input;
      tail_bytes_hidden <= derived_tail_hidden;
      last_word_long <= derived_last_long;
      last_word_input <= derived_last_input;
      last_word_hidden <= derived_last_hidden;
    end
  end

  // Classify the word against the count
  always_comb begin
    accept = 1'b0;
    step_begin = 1'b0;
    restart = 1'b0;
    framing_error = 1'b0;
    if (word_valid && !reset) begin
      if (!framed) begin
        accept = word_first;
        step_begin = word_first;
      end else if (step_done) begin
        accept = word_first;
        step_begin = word_first;
        framing_error = ~word_first;
      end else begin
        accept = 1'b1;
        step_begin = word_first & apply_size;
        restart = word_first & ~apply_size;
        framing_error = word_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      framed <= 1'b0;
    else if (word_valid)
      framed <= word_first | (framed & ~step_done);
  end

  // Walk groups and passes
  assign group_end = 10'(group_neuron) + 10'(COLUMNS);
  assign last_group = group_end >= active_hidden;
  assign last_group_size = active_hidden - 10'(group_neuron);
  assign merged_group = last_group & ({last_group_size, 1'b0} <= 11'(COLUMNS));

  always_comb begin
    case (pass_kind)
      KIND_LONG,
      KIND_Z:  pass_last_word = last_word_long;
      KIND_NX: pass_last_word = last_word_input;
      default: pass_last_word = last_word_hidden;
    endcase
  end

  assign pass_end = word_count == pass_last_word;
  assign begin_walk = step_begin | restart;
  assign count_word = accept & ~begin_walk;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_done <= 1'b0;
      word_count <= '0;
      pass_kind <= KIND_LONG;
      group_neuron <= '0;
    end else if (begin_walk) begin
      step_done <= 1'b0;
      word_count <= 10'd1;
      pass_kind <= KIND_LONG;
      group_neuron <= '0;
    end else if (count_word) begin
      if (!pass_end) begin
        word_count <= word_count + 10'd1;
      end else begin
        word_count <= '0;
        case (pass_kind)
          KIND_LONG: pass_kind <= merged_group ? KIND_NX : KIND_Z;
          KIND_Z:    pass_kind <= KIND_NX;
          KIND_NX:   pass_kind <= KIND_NH;
          default: begin
            pass_kind <= KIND_LONG;
            if (last_group)
              step_done <= 1'b1;
            else
              group_neuron <= group_end[8:0];
          end
        endcase
      end
    end
  end

endmodule
