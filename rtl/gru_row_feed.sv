// Row feed

module gru_row_feed (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               pass_valid,
  output logic               pass_ready,
  input  logic [8:0]         pass_frame_count,
  input  logic [9:0]         pass_state_count,
  input  logic               pass_frame_buffer,
  input  logic               pass_state_buffer,
  input  logic [7:0]         pass_active,
  input  logic [7:0]         pass_start,
  input  logic               pass_hold,
  input  logic [8:0]         pass_neuron,
  input  logic [2:0]         pass_count,
  input  logic               pass_group_odd,
  input  logic [2:0]         pass_index,
  input  logic               pass_step_last,

  input  logic [2:0]         ended_count,
  input  logic [2:0]         sent_count,
  input  logic [2:0]         latest_index,
  input  logic               frame_complete,
  input  logic               flush,

  output logic               frame_read_valid,
  output logic               frame_read_buffer,
  output logic [7:0]         frame_read_address,
  input  logic [63:0]        frame_read_data,
  input  logic               frame_read_data_valid,

  output logic               state_read_valid,
  output logic               state_read_buffer,
  output logic [8:0]         state_read_address,
  input  logic [127:0]       state_read_data,
  input  logic               state_read_data_valid,

  input  logic               weight_ready,
  output logic               issue,
  output logic               issue_last,
  output logic               step_issued,

  output logic [7:0][7:0]    row_act,
  output logic [7:0]         row_valid,
  output logic [7:0]         row_first,
  output logic [7:0]         row_last,

  output logic               hold_valid,
  output logic               hold_bank,
  output logic [2:0]         hold_lane,
  output logic [127:0]       hold_word
);

  localparam int DEPTH = 6;
  localparam int MIN_PASS_CYCLES = 16;

  typedef struct packed {
    logic [8:0] frame_count;
    logic [9:0] state_count;
    logic       frame_buffer;
    logic       state_buffer;
    logic [7:0] active;
    logic [7:0] start;
    logic       hold;
    logic [8:0] neuron;
    logic [2:0] count;
    logic       group_odd;
    logic [2:0] index;
    logic       step_last;
  } record_t;

  typedef struct packed {
    logic       valid;
    logic       state;
    logic [7:0] mask;
    logic       first;
    logic       last;
    logic       step_last;
    logic       hold;
    logic       hold_bank;
    logic [2:0] hold_lane;
  } meta_t;

  typedef struct packed {
    logic [63:0] act;
    logic        first;
    logic        last;
    logic        step_last;
  } entry_t;

  record_t [1:0] record_queue;
  logic [1:0]    record_count;
  logic          record_head;
  logic          record_tail;
  record_t       record_new;
  record_t       current;
  logic          record_pop;

  logic [8:0]    frame_index;
  logic [9:0]    neuron_index;
  logic          in_frame;
  logic          fetch_first;
  logic          fetch_last;
  logic [9:0]    hold_offset;
  logic          fetch_hold;
  logic          pass_go;
  logic          state_go;
  logic [2:0]    credit;
  logic          request;

  meta_t         meta_request;
  meta_t         meta_wait;
  meta_t         meta_data;

  logic [7:0][7:0] state_act;
  logic [63:0]   arrival_act;
  logic [127:0]  masked_state;

  entry_t [DEPTH-1:0] fifo;
  logic [2:0]    fifo_head;
  logic [2:0]    fifo_tail;
  logic [2:0]    fifo_count;
  entry_t        head;
  logic          fifo_push;

  logic [4:0]    spacing;
  logic          spacing_ok;

  logic [63:0]   stage_act;
  logic          stage_valid;
  logic          stage_first;
  logic          stage_last;
  logic [7:0][6:0][7:0] skew_act;
  logic [7:0][6:0] skew_valid;
  logic [7:0][6:0] skew_first;
  logic [7:0][6:0] skew_last;

  // Pass records
  assign record_new.frame_count = pass_frame_count;
  assign record_new.state_count = pass_state_count;
  assign record_new.frame_buffer = pass_frame_buffer;
  assign record_new.state_buffer = pass_state_buffer;
  assign record_new.active = pass_active;
  assign record_new.start = pass_start;
  assign record_new.hold = pass_hold;
  assign record_new.neuron = pass_neuron;
  assign record_new.count = pass_count;
  assign record_new.group_odd = pass_group_odd;
  assign record_new.index = pass_index;
  assign record_new.step_last = pass_step_last;

  assign pass_ready = record_count != 2'd2;
  assign current = record_queue[record_head];

  always_ff @(posedge clk) begin
    if (pass_valid & pass_ready)
      record_queue[record_tail] <= record_new;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      record_count <= '0;
      record_head <= 1'b0;
      record_tail <= 1'b0;
    end else begin
      if (pass_valid & pass_ready)
        record_tail <= ~record_tail;
      if (record_pop)
        record_head <= ~record_head;
      record_count <= record_count + 2'(pass_valid & pass_ready) - 2'(record_pop);
    end
  end

  // Interlocks of the step being fetched
  assign pass_go = ((current.index - sent_count) <= 3'd1)
                   & ((current.index != latest_index) | frame_complete);
  assign state_go = ended_count == current.index;

  // Fetch one activation word a cycle, input part first
  assign in_frame = frame_index != current.frame_count;
  assign fetch_first = (frame_index == '0) & (neuron_index == '0);
  assign fetch_last = in_frame ? ((10'(frame_index) + 10'd1 == 10'(current.frame_count))
                                  & (current.state_count == '0))
                               : (neuron_index + 10'd1 == current.state_count);
  assign hold_offset = neuron_index - 10'(current.neuron);
  assign fetch_hold = current.hold & (hold_offset < 10'(current.count));

  assign credit = fifo_count + 3'(meta_request.valid) + 3'(meta_wait.valid) + 3'(meta_data.valid);
  assign request = (record_count != 2'd0) & (credit < 3'(DEPTH)) & pass_go
                   & (in_frame | state_go) & ~flush;
  assign record_pop = request & fetch_last;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      frame_index <= '0;
      neuron_index <= '0;
    end else if (request) begin
      if (fetch_last) begin
        frame_index <= '0;
        neuron_index <= '0;
      end else if (in_frame) begin
        frame_index <= frame_index + 9'd1;
      end else begin
        neuron_index <= neuron_index + 10'd1;
      end
    end
  end

  // Register the request next to the memories
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      frame_read_valid <= 1'b0;
      state_read_valid <= 1'b0;
    end else begin
      frame_read_valid <= request & in_frame;
      state_read_valid <= request & ~in_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      frame_read_buffer <= current.frame_buffer;
      frame_read_address <= frame_index[7:0];
      state_read_buffer <= current.state_buffer;
      state_read_address <= neuron_index[8:0];
    end
  end

  // Carry the word's flags to its data, two cycles after the request
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      meta_request.valid <= 1'b0;
      meta_wait.valid <= 1'b0;
      meta_data.valid <= 1'b0;
    end else begin
      meta_request.valid <= request;
      meta_wait.valid <= meta_request.valid;
      meta_data.valid <= meta_wait.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      meta_request.state <= ~in_frame;
      meta_request.mask <= in_frame ? current.active : (current.active & ~current.start);
      meta_request.first <= fetch_first;
      meta_request.last <= fetch_last;
      meta_request.step_last <= fetch_last & current.step_last;
      meta_request.hold <= ~in_frame & fetch_hold;
      meta_request.hold_bank <= current.group_odd;
      meta_request.hold_lane <= hold_offset[2:0];
    end
    meta_wait[$bits(meta_t)-2:0] <= meta_request[$bits(meta_t)-2:0];
    meta_data[$bits(meta_t)-2:0] <= meta_wait[$bits(meta_t)-2:0];
  end

  // Round each state to INT8, and zero idle and starting rows
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0] whole;
      logic [7:0] fraction;
      logic       round_up;
      whole = state_read_data[16 * s + 8 +: 8];
      fraction = state_read_data[16 * s +: 8];
      round_up = (fraction > 8'd128) | ((fraction == 8'd128) & whole[0]);
      state_act[s] = (round_up & (whole != 8'h7f)) ? whole + 8'd1 : whole;
      arrival_act[8 * s +: 8] = meta_data.mask[s]
                                ? (meta_data.state ? state_act[s] : frame_read_data[8 * s +: 8])
                                : 8'd0;
      masked_state[16 * s +: 16] = meta_data.mask[s] ? state_read_data[16 * s +: 16] : 16'd0;
    end
  end

  // Old state of the group's neurons for the blend
  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else
      hold_valid <= meta_data.valid & meta_data.hold & ~flush;
  end

  logic hold_clk;

  gru_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (meta_data.valid & meta_data.hold),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bank <= meta_data.hold_bank;
    hold_lane <= meta_data.hold_lane;
    hold_word <= masked_state;
  end

  // Activation queue
  assign fifo_push = meta_data.valid;
  assign head = fifo[fifo_head];

  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo
    logic   entry_clk;
    entry_t entry;

    gru_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (fifo_push & (fifo_tail == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.act <= arrival_act;
      entry.first <= meta_data.first;
      entry.last <= meta_data.last;
      entry.step_last <= meta_data.step_last;
    end

    assign fifo[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_tail <= (fifo_tail == 3'(DEPTH - 1)) ? '0 : fifo_tail + 3'd1;
      if (issue)
        fifo_head <= (fifo_head == 3'(DEPTH - 1)) ? '0 : fifo_head + 3'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(issue);
    end
  end

  // Keep passes apart so that their sums never meet in the drain
  always_ff @(posedge clk) begin
    if (reset)
      spacing <= 5'(MIN_PASS_CYCLES);
    else if (issue & head.first)
      spacing <= 5'd1;
    else if (spacing != 5'(MIN_PASS_CYCLES))
      spacing <= spacing + 5'd1;
  end

  assign spacing_ok = spacing == 5'(MIN_PASS_CYCLES);

  // Issue a k-step when its weights and activations are both ready
  assign issue = (fifo_count != '0) & weight_ready & (~head.first | spacing_ok) & ~flush;
  assign issue_last = issue & head.last;
  assign step_issued = issue & head.step_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= issue;
      stage_first <= issue & head.first;
      stage_last <= issue & head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      stage_act <= head.act;
  end

  // Skew, row s delayed by s cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      skew_valid <= '0;
      skew_first <= '0;
      skew_last <= '0;
    end else begin
      for (int s = 1; s < 8; s++) begin
        skew_valid[s][0] <= stage_valid;
        skew_first[s][0] <= stage_first;
        skew_last[s][0] <= stage_last;
        for (int d = 1; d < 7; d++) begin
          skew_valid[s][d] <= skew_valid[s][d - 1];
          skew_first[s][d] <= skew_first[s][d - 1];
          skew_last[s][d] <= skew_last[s][d - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 8; s++) begin
      skew_act[s][0] <= stage_act[8 * s +: 8];
      for (int d = 1; d < 7; d++)
        skew_act[s][d] <= skew_act[s][d - 1];
    end
  end

  always_comb begin
    row_act[0] = stage_act[7:0];
    row_valid[0] = stage_valid;
    row_first[0] = stage_first;
    row_last[0] = stage_last;
    for (int s = 1; s < 8; s++) begin
      row_act[s] = skew_act[s][s - 1];
      row_valid[s] = skew_valid[s][s - 1];
      row_first[s] = skew_first[s][s - 1];
      row_last[s] = skew_last[s][s - 1];
    end
  end

  // Invariants
  frame_data_aligned : assert property (@(posedge clk) disable iff (reset)
    !(meta_data.valid && !meta_data.state) || frame_read_data_valid);
  state_data_aligned : assert property (@(posedge clk) disable iff (reset)
    !(meta_data.valid && meta_data.state) || state_read_data_valid);
  fifo_bounded : assert property (@(posedge clk) disable iff (reset)
    !(fifo_push && fifo_count == 3'(DEPTH) && !issue));

endmodule
