// Stream scheduler

module gru_sequencer #(
  parameter int COLUMNS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [3:0]        steps_written,
  input  logic              restart,
  input  logic              discard,
  input  logic [9:0]        active_hidden,
  input  logic [8:0]        active_input,
  input  logic [9:0]        weight_words_long,
  input  logic [9:0]        weight_words_input,
  input  logic [9:0]        weight_words_hidden,
  input  logic [2:0]        tail_bytes_long,
  input  logic [2:0]        tail_bytes_input,
  input  logic [2:0]        tail_bytes_hidden,

  input  logic              frame_available,
  input  logic              frame_buffer,
  input  logic [7:0]        frame_active,
  input  logic [7:0]        frame_start,
  output logic              frame_take,
  output logic              frame_release,

  input  gru_pkg::gate_setting_t gate_r,
  input  gru_pkg::gate_setting_t gate_z,
  input  gru_pkg::gate_setting_t gate_nx,
  input  gru_pkg::gate_setting_t gate_nh,

  output logic              column_pass_valid,
  input  logic              column_pass_ready,
  output logic              column_pass_drop,
  output logic [9:0]        column_pass_words,
  output logic [2:0]        column_pass_tail,
  output logic [2:0]        column_pass_kind,
  output logic [8:0]        column_pass_neuron,
  output logic [2:0]        column_pass_count,
  output logic              column_pass_group_odd,
  output gru_pkg::gate_setting_t column_pass_gate_a,
  output gru_pkg::gate_setting_t column_pass_gate_b,
  output logic [7:0]        column_pass_active,
  output logic              column_pass_buffer,
  output logic              column_pass_last,

  output logic              row_pass_valid,
  input  logic              row_pass_ready,
  output logic [8:0]        row_pass_frame_count,
  output logic [9:0]        row_pass_state_count,
  output logic              row_pass_frame_buffer,
  output logic              row_pass_state_buffer,
  output logic [7:0]        row_pass_active,
  output logic [7:0]        row_pass_start,
  output logic              row_pass_hold,
  output logic [8:0]        row_pass_neuron,
  output logic [2:0]        row_pass_count,
  output logic              row_pass_group_odd,
  output logic [2:0]        row_pass_index,
  output logic              row_pass_step_last,

  input  logic              step_issued,
  input  logic              column_busy,
  output logic              feed_flush,
  output logic              column_hold,

  output logic [2:0]        ended_count,
  output logic [2:0]        sent_count,
  output logic [2:0]        latest_index,

  input  logic              wb_valid,
  input  logic              wb_last,

  output logic              out_start,
  output logic              out_start_buffer,
  output logic [9:0]        out_start_hidden,
  input  logic              out_sent,

  input  logic [7:0]        queue_valid,
  input  logic [7:0][15:0]  queue_length,
  output logic [7:0]        queue_pop,
  output logic [7:0]        end_set,
  output logic              queue_empty_set,
  output logic              step_end,
  output logic [7:0]        last_active,
  output logic [7:0][15:0]  remaining,
  output logic              step_running,
  output logic              active_running
);

  import gru_pkg::*;

  localparam logic [1:0] KIND_LONG = 2'd0;
  localparam logic [1:0] KIND_Z = 2'd1;
  localparam logic [1:0] KIND_NX = 2'd2;
  localparam logic [1:0] KIND_NH = 2'd3;

  localparam logic [1:0] GEN_IDLE = 2'd0;
  localparam logic [1:0] GEN_RUN = 2'd1;
  localparam logic [1:0] GEN_ABORT = 2'd2;

  logic [1:0]  gen_state;
  logic [3:0]  steps_started;
  logic        step_waiting;
  logic        take_allowed;
  logic        step_begin;
  logic        begin_active;

  logic        step_active;
  logic [7:0]  step_rows;
  logic [7:0]  step_start_rows;
  logic        step_frame_buffer;
  logic        step_read_buffer;
  logic        step_write_buffer;
  logic [2:0]  step_index;
  gate_setting_t step_gate_r;
  gate_setting_t step_gate_z;
  gate_setting_t step_gate_nx;
  gate_setting_t step_gate_nh;
  logic        state_buffer;
  logic [2:0]  started_count;
  logic        step_pushed;

  logic [1:0]  pass_kind;
  logic [8:0]  group_neuron;
  logic        group_odd;
  logic [9:0]  group_end;
  logic        last_group;
  logic [9:0]  last_group_size;
  logic [2:0]  group_size;
  logic        merged_group;
  logic        pass_push;
  logic        pass_final;

  logic [2:0]  row_pending;
  logic        row_step_pushed;
  logic        release_issued;
  logic        abort_ready;

  logic [1:0]  release_count;
  logic [1:0]  release_zero;
  logic [1:0]  issued_pending;
  logic        release_head_zero;

  logic [3:0][7:0] end_rows;
  logic [3:0][7:0] end_start_rows;
  logic [3:0]      end_buffer;
  logic        wb_done;
  logic        count_update;
  logic [7:0]  update_rows;
  logic [7:0]  update_start;
  logic [7:0]  ended_rows;
  logic        end_check;

  // Start a step when its first word is in the buffer
  assign step_waiting = steps_written != steps_started;
  assign take_allowed = (started_count - ended_count) < 3'd3;
  assign step_begin = (gen_state == GEN_IDLE) & step_waiting & ~restart & ~discard
                      & (~frame_available | take_allowed);
  assign frame_take = step_begin & frame_available;
  assign begin_active = frame_take & (frame_active != 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      steps_started <= '0;
      started_count <= '0;
      state_buffer <= 1'b0;
      step_active <= 1'b0;
      last_active <= '0;
    end else if (discard) begin
      steps_started <= steps_written - 4'd1;
    end else if (step_begin) begin
      steps_started <= steps_started + 4'd1;
      step_active <= begin_active;
      last_active <= begin_active ? frame_active : 8'd0;
      if (begin_active) begin
        started_count <= started_count + 3'd1;
        state_buffer <= ~state_buffer;
      end
    end
  end

  // Copy the step's settings
  // Step settings, clocked only when a step begins
  logic step_clk;

  gru_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_begin),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    begin
      step_rows <= frame_active;
      step_start_rows <= frame_start;
      step_frame_buffer <= frame_buffer;
      step_read_buffer <= state_buffer;
      step_write_buffer <= ~state_buffer;
      step_index <= started_count;
      step_gate_r <= gate_r;
      step_gate_z <= gate_z;
      step_gate_nx <= gate_nx;
      step_gate_nh <= gate_nh;
    end
  end

  // Row sets of the steps in flight, clocked only when an active step begins
  logic end_clk;

  gru_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (begin_active),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    begin
      end_rows[started_count[1:0]] <= frame_active;
      end_start_rows[started_count[1:0]] <= frame_start;
      end_buffer[started_count[1:0]] <= ~state_buffer;
    end
  end

  assign latest_index = started_count - 3'd1;

  // Walk groups and passes
  assign group_end = 10'(group_neuron) + 10'(COLUMNS);
  assign last_group = group_end >= active_hidden;
  assign last_group_size = active_hidden - 10'(group_neuron);
  assign group_size = last_group ? last_group_size[2:0] : 3'(COLUMNS);
  assign merged_group = last_group & ({last_group_size, 1'b0} <= 11'(COLUMNS));
  assign pass_final = (pass_kind == KIND_NH) & last_group;

  assign pass_push = (gen_state == GEN_RUN) & ~restart & column_pass_ready
                     & (~step_active | row_pass_ready);
  assign column_pass_valid = pass_push;
  assign row_pass_valid = pass_push & step_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      gen_state <= GEN_IDLE;
      pass_kind <= KIND_LONG;
      group_neuron <= '0;
      group_odd <= 1'b0;
      step_pushed <= 1'b0;
    end else if (discard) begin
      gen_state <= GEN_IDLE;
    end else if (restart) begin
      gen_state <= GEN_ABORT;
    end else if (gen_state == GEN_ABORT) begin
      if (abort_ready) begin
        gen_state <= GEN_RUN;
        pass_kind <= KIND_LONG;
        group_neuron <= '0;
        group_odd <= 1'b0;
        step_pushed <= 1'b0;
      end
    end else if (step_begin) begin
      gen_state <= GEN_RUN;
      pass_kind <= KIND_LONG;
      group_neuron <= '0;
      group_odd <= 1'b0;
      step_pushed <= 1'b0;
    end else if (pass_push) begin
      step_pushed <= 1'b1;
      case (pass_kind)
        KIND_LONG: pass_kind <= merged_group ? KIND_NX : KIND_Z;
        KIND_Z:    pass_kind <= KIND_NX;
        KIND_NX:   pass_kind <= KIND_NH;
        default: begin
          pass_kind <= KIND_LONG;
          group_neuron <= group_end[8:0];
          group_odd <= ~group_odd;
          if (last_group)
            gen_state <= GEN_IDLE;
        end
      endcase
    end
  end

  // Pass records for the feeds
  always_comb begin
    column_pass_drop = ~step_active;
    column_pass_neuron = group_neuron;
    column_pass_count = group_size;
    column_pass_group_odd = group_odd;
    column_pass_active = step_rows;
    column_pass_buffer = step_write_buffer;
    column_pass_last = pass_final;
    case (pass_kind)
      KIND_LONG: begin
        column_pass_words = weight_words_long;
        column_pass_tail = tail_bytes_long;
        column_pass_kind = merged_group ? PASS_RZ : PASS_R;
        column_pass_gate_a = step_gate_r;
        column_pass_gate_b = merged_group ? step_gate_z : step_gate_r;
      end
      KIND_Z: begin
        column_pass_words = weight_words_long;
        column_pass_tail = tail_bytes_long;
        column_pass_kind = PASS_Z;
        column_pass_gate_a = step_gate_z;
        column_pass_gate_b = step_gate_z;
      end
      KIND_NX: begin
        column_pass_words = weight_words_input;
        column_pass_tail = tail_bytes_input;
        column_pass_kind = PASS_NX;
        column_pass_gate_a = step_gate_nx;
        column_pass_gate_b = step_gate_nx;
      end
      default: begin
        column_pass_words = weight_words_hidden;
        column_pass_tail = tail_bytes_hidden;
        column_pass_kind = PASS_NH;
        column_pass_gate_a = step_gate_nh;
        column_pass_gate_b = step_gate_nh;
      end
    endcase
  end

  assign row_pass_frame_count = (pass_kind == KIND_NH) ? 9'd0 : active_input;
  assign row_pass_state_count = (pass_kind == KIND_NX) ? 10'd0 : active_hidden;
  assign row_pass_frame_buffer = step_frame_buffer;
  assign row_pass_state_buffer = step_read_buffer;
  assign row_pass_active = step_rows;
  assign row_pass_start = step_start_rows;
  assign row_pass_hold = pass_kind == KIND_NH;
  assign row_pass_neuron = group_neuron;
  assign row_pass_count = group_size;
  assign row_pass_group_odd = group_odd;
  assign row_pass_index = step_index;
  assign row_pass_step_last = pass_final;

  assign row_step_pushed = row_pass_valid & ~step_pushed;

  // Count active steps in the row feed, and restart once only the aborted one is left
  always_ff @(posedge clk) begin
    if (reset)
      row_pending <= '0;
    else if (feed_flush)
      row_pending <= '0;
    else
      row_pending <= row_pending + 3'(row_step_pushed) - 3'(step_issued);
  end

  assign abort_ready = (gen_state == GEN_ABORT)
                       & (row_pending == 3'(step_active & step_pushed));
  assign feed_flush = (abort_ready & ~restart) | discard;
  assign column_hold = (gen_state == GEN_ABORT) | restart;

  // Release frames in the order they were taken, never in a take cycle
  assign release_head_zero = release_zero[0];
  assign frame_release = (release_count != 2'd0) & ~frame_take
                         & (release_head_zero | (issued_pending != 2'd0));

  assign release_issued = frame_release & ~release_head_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= '0;
      release_zero <= '0;
      issued_pending <= '0;
    end else begin
      case ({frame_take, frame_release})
        2'b10: begin
          release_zero[release_count[0]] <= frame_active == 8'd0;
          release_count <= release_count + 2'd1;
        end
        2'b01: begin
          release_zero <= {1'b0, release_zero[1]};
          release_count <= release_count - 2'd1;
        end
        default: ;
      endcase
      issued_pending <= issued_pending + 2'(step_issued) - 2'(release_issued);
    end
  end

  // End an active step at its last state write
  assign wb_done = wb_valid & wb_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_update <= 1'b0;
      end_check <= 1'b0;
      ended_count <= '0;
      sent_count <= '0;
      out_start <= 1'b0;
    end else begin
      count_update <= wb_done;
      end_check <= count_update;
      out_start <= wb_done;
      if (wb_done)
        ended_count <= ended_count + 3'd1;
      if (out_sent)
        sent_count <= sent_count + 3'd1;
    end
  end

  // Row sets of the ended step, clocked only when its state is written
  logic update_clk;

  gru_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (wb_done),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    begin
      update_rows <= end_rows[ended_count[1:0]];
      update_start <= end_start_rows[ended_count[1:0]];
      out_start_buffer <= end_buffer[ended_count[1:0]];
      out_start_hidden <= active_hidden;
    end
  end

  // Update the utterance counts of the ended step
  // Clocked only at reset and on the update
  logic remaining_clk;

  gru_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (reset | count_update),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (count_update) begin
      for (int s = 0; s < 8; s++) begin
        if (update_rows[s]) begin
          if (update_start[s])
            remaining[s] <= (queue_valid[s] ? queue_length[s] : 16'd0) - 16'd1;
          else
            remaining[s] <= remaining[s] - 16'd1;
        end
      end
    end
  end

  assign queue_pop = count_update ? (update_rows & update_start & queue_valid) : 8'd0;
  assign queue_empty_set = count_update & ((update_rows & update_start & ~queue_valid) != 8'd0);
  assign step_end = count_update;

  always_ff @(posedge clk) begin
    if (count_update)
      ended_rows <= update_rows;
  end

  always_comb begin
    for (int s = 0; s < 8; s++)
      end_set[s] = end_check & ended_rows[s] & (remaining[s] == 16'd0);
  end

  assign step_running = (gen_state != GEN_IDLE) | column_busy | (started_count != ended_count);
  assign active_running = started_count != ended_count;

  // Protocol checks
  release_in_order : assert property (@(posedge clk) disable iff (reset)
    !step_issued || (release_count != 2'd0));
  steps_bounded : assert property (@(posedge clk) disable iff (reset)
    (started_count - ended_count) <= 3'd3);
  state_out_bounded : assert property (@(posedge clk) disable iff (reset)
    (ended_count - sent_count) <= 3'd2);
  discard_when_idle : assert property (@(posedge clk) disable iff (reset)
    !discard || (row_pending == 3'd0));
  end_needs_step : assert property (@(posedge clk) disable iff (reset)
    !wb_done || (started_count != ended_count));

endmodule
