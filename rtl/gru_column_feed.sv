// Column feed

module gru_column_feed #(
  parameter int COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   pass_valid,
  output logic                   pass_ready,
  input  logic                   pass_drop,
  input  logic [9:0]             pass_words,
  input  logic [2:0]             pass_tail,
  input  logic [2:0]             pass_kind,
  input  logic [8:0]             pass_neuron,
  input  logic [2:0]             pass_count,
  input  logic                   pass_group_odd,
  input  gru_pkg::gate_setting_t pass_gate_a,
  input  gru_pkg::gate_setting_t pass_gate_b,
  input  logic [7:0]             pass_active,
  input  logic                   pass_buffer,
  input  logic                   pass_last,

  input  logic                   head_valid,
  input  logic [63:0]            head_data,
  output logic                   head_pop,

  input  logic                   hold,
  input  logic                   flush,
  output logic                   busy,

  output logic                   weight_ready,
  input  logic                   issue,
  input  logic                   issue_last,

  output logic [COLUMNS-1:0][7:0] col_weight,
  output logic                   desc_valid,
  output gru_pkg::pass_desc_t    desc
);

  import gru_pkg::*;

  localparam int BIAS_WORDS = (COLUMNS + 1) / 2;
  localparam int BYTE_DEPTH = 8 * ((COLUMNS * (BIAS_WORDS + 2) + 15) / 8);
  localparam int COUNT_BITS = $clog2(BYTE_DEPTH + 1);

  typedef struct packed {
    logic          drop;
    logic [9:0]    last_word;
    logic [3:0]    tail;
    logic [2:0]    kind;
    logic [8:0]    neuron;
    logic [2:0]    count;
    logic          group_odd;
    gate_setting_t gate_a;
    gate_setting_t gate_b;
    logic [7:0]    active;
    logic          buffer;
    logic          last;
  } record_t;

  record_t       record_new;
  record_t       current;
  record_t       spare;
  logic          current_valid;
  logic          spare_valid;
  logic          record_push;
  logic          record_pop;

  logic [9:0]    word_index;
  logic          in_bias;
  logic          last_bias;
  logic          last_word;
  logic          byte_room;
  logic          word_take;
  logic          take_bias;
  logic          take_weight;
  logic [3:0]    push_bytes;

  typedef struct packed {
    logic [2:0]    kind;
    logic [8:0]    neuron;
    logic [2:0]    count;
    logic          group_odd;
    gate_setting_t gate_a;
    gate_setting_t gate_b;
    logic [7:0]    active;
    logic          buffer;
    logic          last;
    logic [COLUMNS-1:0][31:0] bias;
  } entry_t;

  entry_t [1:0]  desc_queue;
  entry_t        desc_entry;
  logic [1:0]    desc_count;
  logic          desc_head;
  logic          desc_tail;
  logic          desc_push;
  logic          desc_pop;

  logic [BYTE_DEPTH-1:0][7:0] byte_data;
  logic [COUNT_BITS-1:0]      byte_count;
  logic [COUNT_BITS-1:0]      byte_count_next;
  logic [BYTE_DEPTH:0]        byte_fill;
  logic [BYTE_DEPTH:0]        byte_fill_used;
  logic [BYTE_DEPTH:0]        byte_fill_next;
  logic [BYTE_DEPTH-1:0][7:0] keep_bytes;
  logic [BYTE_DEPTH-1:0][7:0] shift_bytes;

  logic [COLUMNS-1:0][7:0]    issue_weight;
  logic [COLUMNS-1:0][COLUMNS-1:0][7:0] skew;

  // Pass records
  assign record_new.drop = pass_drop;
  assign record_new.last_word = pass_words + 10'(BIAS_WORDS - 1);
  assign record_new.tail = (pass_tail == 3'd0) ? 4'd8 : {1'b0, pass_tail};
  assign record_new.kind = pass_kind;
  assign record_new.neuron = pass_neuron;
  assign record_new.count = pass_count;
  assign record_new.group_odd = pass_group_odd;
  assign record_new.gate_a = pass_gate_a;
  assign record_new.gate_b = pass_gate_b;
  assign record_new.active = pass_active;
  assign record_new.buffer = pass_buffer;
  assign record_new.last = pass_last;

  // Two records, the one in use held in its own register so that its fields need no select
  assign pass_ready = ~spare_valid;
  assign record_push = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      current_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (record_pop || !current_valid)
        current_valid <= spare_valid | record_push;
      spare_valid <= (current_valid & ~record_pop) ? (spare_valid | record_push)
                                                   : (spare_valid & record_push);
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop || !current_valid)
      current <= spare_valid ? spare : record_new;
    if (record_push && (spare_valid || (current_valid && !record_pop)))
      spare <= record_new;
  end

  // Take words: biases into the descriptor, weights into the byte queue
  assign in_bias = word_index < 10'(BIAS_WORDS);
  assign last_bias = word_index == 10'(BIAS_WORDS - 1);
  assign last_word = word_index == current.last_word;
  assign byte_room = byte_count <= COUNT_BITS'(BYTE_DEPTH - 8);

  always_comb begin
    word_take = 1'b0;
    if (current_valid && head_valid && !hold && !flush) begin
      if (current.drop)
        word_take = 1'b1;
      else if (in_bias)
        word_take = desc_count != 2'd2;
      else
        word_take = byte_room;
    end
  end

  assign head_pop = word_take;
  assign take_bias = word_take & ~current.drop & in_bias;
  assign take_weight = word_take & ~current.drop & ~in_bias;
  assign record_pop = word_take & last_word;
  assign push_bytes = last_word ? current.tail : 4'd8;

  always_ff @(posedge clk) begin
    if (reset || flush)
      word_index <= '0;
    else if (word_take)
      word_index <= last_word ? 10'd0 : word_index + 10'd1;
  end

  // Descriptor queue, built in place from the bias words
  assign desc_push = take_bias & last_bias;

  for (genvar e = 0; e < 2; e++) begin : g_desc
    logic   fields_clk;
    record_t fields;

    gru_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (desc_push & (desc_tail == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= current;
    end

    assign desc_queue[e].kind = fields.kind;
    assign desc_queue[e].neuron = fields.neuron;
    assign desc_queue[e].count = fields.count;
    assign desc_queue[e].group_odd = fields.group_odd;
    assign desc_queue[e].gate_a = fields.gate_a;
    assign desc_queue[e].gate_b = fields.gate_b;
    assign desc_queue[e].active = fields.active;
    assign desc_queue[e].buffer = fields.buffer;
    assign desc_queue[e].last = fields.last;

    for (genvar i = 0; i < BIAS_WORDS; i++) begin : g_bias
      logic        bias_clk;
      logic [31:0] bias_low;
      logic [31:0] bias_high;

      gru_clock_gate u_bias_gate (
        .clk       (clk),
        .enable    (take_bias & (desc_tail == 1'(e)) & (word_index == 10'(i))),
        .scan_en   (scan_en),
        .gated_clk (bias_clk)
      );

      always_ff @(posedge bias_clk) begin
        bias_low <= head_data[31:0];
        bias_high <= head_data[63:32];
      end

      assign desc_queue[e].bias[2 * i] = bias_low;
      if (2 * i + 1 < COLUMNS) begin : g_odd
        assign desc_queue[e].bias[2 * i + 1] = bias_high;
      end
    end
  end

  // Present the descriptor with the last k-step of its pass
  always_ff @(posedge clk) begin
    if (reset)
      desc_valid <= 1'b0;
    else
      desc_valid <= issue_last;
  end

  assign desc_entry = desc_queue[desc_head];

  always_comb begin
    desc.kind = desc_entry.kind;
    desc.neuron = desc_entry.neuron;
    desc.count = desc_entry.count;
    desc.group_odd = desc_entry.group_odd;
    desc.gate_a = desc_entry.gate_a;
    desc.gate_b = desc_entry.gate_b;
    desc.active = desc_entry.active;
    desc.buffer = desc_entry.buffer;
    desc.last = desc_entry.last;
    desc.bias = '0;
    for (int c = 0; c < COLUMNS; c++)
      desc.bias[c] = desc_entry.bias[c];
  end
  assign desc_pop = desc_valid;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      desc_count <= '0;
      desc_head <= 1'b0;
      desc_tail <= 1'b0;
    end else begin
      if (desc_push)
        desc_tail <= ~desc_tail;
      if (desc_pop)
        desc_head <= ~desc_head;
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
    end
  end

  // Byte queue: both outcomes of the issue are formed, then selected.
  // The head word is written past the count in every cycle, because bytes
  // there are unused until the count moves over them.
  always_comb begin
    for (int p = 0; p < BYTE_DEPTH; p++) begin
      keep_bytes[p] = byte_data[p];
      shift_bytes[p] = (p + COLUMNS < BYTE_DEPTH) ? byte_data[(p + COLUMNS) % BYTE_DEPTH] : 8'd0;
      for (int i = 0; i < 8; i++) begin
        if (p >= i && byte_fill[p - i])
          keep_bytes[p] = head_data[8 * i +: 8];
        if (p + COLUMNS >= i && p - i + COLUMNS <= BYTE_DEPTH && byte_fill[(p - i + COLUMNS) % (BYTE_DEPTH + 1)])
          shift_bytes[p] = head_data[8 * i +: 8];
      end
    end
  end

  assign byte_count_next = byte_count - (issue ? COUNT_BITS'(COLUMNS) : '0)
                           + (take_weight ? COUNT_BITS'(push_bytes) : '0);

  always_ff @(posedge clk) begin
    byte_data <= issue ? shift_bytes : keep_bytes;
  end

  // Keep the count also as a one-hot fill position, which selects the bytes without a decoder
  assign byte_fill_used = issue ? (byte_fill >> COLUMNS) : byte_fill;
  assign byte_fill_next = take_weight ? (byte_fill_used << push_bytes) : byte_fill_used;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      byte_count <= '0;
      byte_fill <= (BYTE_DEPTH + 1)'(1);
    end else begin
      byte_count <= byte_count_next;
      byte_fill <= byte_fill_next;
    end
  end

  assign weight_ready = byte_count >= COUNT_BITS'(COLUMNS);
  assign busy = current_valid | (byte_count != '0) | (desc_count != 2'd0);

  // Issue and skew, column c delayed by c cycles
  always_comb begin
    for (int c = 0; c < COLUMNS; c++)
      issue_weight[c] = byte_data[c];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      skew[c][0] <= issue_weight[c];
      for (int d = 1; d < COLUMNS; d++)
        skew[c][d] <= skew[c][d - 1];
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++)
      col_weight[c] = skew[c][c];
  end

  // Invariants
  byte_queue_bounded : assert property (@(posedge clk) disable iff (reset)
    32'(byte_count) <= BYTE_DEPTH);
  byte_fill_matches : assert property (@(posedge clk) disable iff (reset)
    byte_fill == ((BYTE_DEPTH + 1)'(1) << byte_count));
  issue_has_bytes : assert property (@(posedge clk) disable iff (reset)
    !issue || weight_ready);
  last_has_descriptor : assert property (@(posedge clk) disable iff (reset)
    !issue_last || (desc_count != 2'd0));

endmodule
