// dewberry-gru engine

module dewberry_gru #(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic [63:0] weight_in_data,
  input  logic        weight_in_valid,
  input  logic        weight_in_first,
  output logic        stall_out,
  output logic [63:0] weight_out_data,
  output logic        weight_out_valid,
  output logic        weight_out_first,
  input  logic        stall_in,

  input  logic [63:0] frame_in_data,
  input  logic        frame_in_valid,
  output logic        frame_in_ready,

  output logic [63:0] state_out_data,
  output logic        state_out_valid,
  output logic        state_out_last,
  input  logic        state_out_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import gru_pkg::*;

  logic reset;
  logic axi_reset;

  // Weight chain and buffer
  logic [63:0] word_data;
  logic        word_valid;
  logic        word_first;
  logic        own_stall;
  logic        engine_empty;
  logic        framing_error;
  logic        framed;
  logic [9:0]  active_hidden;
  logic [8:0]  active_input;
  logic        size_pending;
  logic [9:0]  weight_words_long;
  logic [9:0]  weight_words_input;
  logic [9:0]  weight_words_hidden;
  logic [2:0]  tail_bytes_long;
  logic [2:0]  tail_bytes_input;
  logic [2:0]  tail_bytes_hidden;
  logic [3:0]  steps_written;
  logic        restart;
  logic        discard;
  logic        active_running;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;

  // Register file
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        axi_in_reset;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        core_in_reset;
  logic        interrupt;
  logic [9:0]  size_hidden;
  logic [8:0]  size_input;
  logic [9:0]  stall_level;
  gate_setting_t gate_r;
  gate_setting_t gate_z;
  gate_setting_t gate_nx;
  gate_setting_t gate_nh;
  logic [7:0]  queue_valid;
  logic [7:0][15:0] queue_length;
  logic [7:0]  queue_pop;
  logic [7:0]  end_set;
  logic        queue_empty_set;
  logic        step_end;
  logic [7:0]  last_active;
  logic [7:0][15:0] remaining;
  logic        step_running;

  // Frames
  logic        frame_available;
  logic        frame_buffer;
  logic [7:0]  frame_active;
  logic [7:0]  frame_start;
  logic        frame_take;
  logic        taken_complete;
  logic        frame_release;
  logic        loader_empty;
  logic        mem_write_valid;
  logic        mem_write_buffer;
  logic [7:0]  mem_write_address;
  logic [63:0] mem_write_data;
  logic        frame_read_valid;
  logic        frame_read_buffer;
  logic [7:0]  frame_read_address;
  logic [63:0] frame_read_data;
  logic        frame_read_data_valid;

  // Scheduler to feeds
  logic        column_pass_valid;
  logic        column_pass_ready;
  logic        column_pass_drop;
  logic [9:0]  column_pass_words;
  logic [2:0]  column_pass_tail;
  logic [2:0]  column_pass_kind;
  logic [8:0]  column_pass_neuron;
  logic [2:0]  column_pass_count;
  logic        column_pass_group_odd;
  gate_setting_t column_pass_gate_a;
  gate_setting_t column_pass_gate_b;
  logic [7:0]  column_pass_active;
  logic        column_pass_buffer;
  logic        column_pass_last;
  logic        row_pass_valid;
  logic        row_pass_ready;
  logic [8:0]  row_pass_frame_count;
  logic [9:0]  row_pass_state_count;
  logic        row_pass_frame_buffer;
  logic        row_pass_state_buffer;
  logic [7:0]  row_pass_active;
  logic [7:0]  row_pass_start;
  logic        row_pass_hold;
  logic [8:0]  row_pass_neuron;
  logic [2:0]  row_pass_count;
  logic        row_pass_group_odd;
  logic [2:0]  row_pass_index;
  logic        row_pass_step_last;
  logic        step_issued;
  logic        column_busy;
  logic        feed_flush;
  logic        column_hold;
  logic [2:0]  ended_count;
  logic [2:0]  sent_count;
  logic [2:0]  latest_index;

  // Array and gate unit
  logic        weight_ready;
  logic        issue;
  logic        issue_last;
  logic [7:0][7:0] row_act;
  logic [7:0]  row_valid;
  logic [7:0]  row_first;
  logic [7:0]  row_last;
  logic [COLUMNS-1:0][7:0] col_weight;
  logic        desc_valid;
  pass_desc_t  desc;
  logic [COLUMNS-1:0]       sum_valid;
  logic [COLUMNS-1:0][2:0]  sum_row;
  logic [COLUMNS-1:0][31:0] sum;
  logic        hold_valid;
  logic        hold_bank;
  logic [2:0]  hold_lane;
  logic [127:0] hold_word;
  logic        wb_valid;
  logic [8:0]  wb_address;
  logic        wb_buffer;
  logic [127:0] wb_data;
  logic        wb_last;
  logic        gate_busy;
  logic        engine_busy_late;
  logic        engine_busy_later;

  // State memory and state-out
  logic        state_read_valid;
  logic        state_read_buffer;
  logic [8:0]  state_read_address;
  logic [127:0] state_read_data;
  logic        state_read_data_valid;
  logic        out_start;
  logic        out_start_buffer;
  logic [9:0]  out_start_hidden;
  logic        out_sent;
  logic        out_busy;
  logic        out_read_request;
  logic        out_read_buffer;
  logic [8:0]  out_read_address;
  logic        out_read_grant;
  logic [127:0] out_read_data;
  logic        out_read_data_valid;

  assign scan_out = '0;

  // Resets
  gru_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  gru_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset      (axi_reset)
  );

  // Weight stream
  gru_weight_chain u_weight_chain (
    .clk              (clk),
    .weight_in_data   (weight_in_data),
    .weight_in_valid  (weight_in_valid),
    .weight_in_first  (weight_in_first),
    .weight_out_data  (weight_out_data),
    .weight_out_valid (weight_out_valid),
    .weight_out_first (weight_out_first),
    .stall_in         (stall_in),
    .stall_out        (stall_out),
    .own_stall        (own_stall),
    .word_data        (word_data),
    .word_valid       (word_valid),
    .word_first       (word_first)
  );

  // Register the busy flags of the step, the gate unit and state-out for two cycles. A step
  // can only start on a held frame, which loader_empty shows at once, and the flags hand over
  // from one to the next within a cycle at a step end, so two clean cycles mean empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy_late <= 1'b0;
      engine_busy_later <= 1'b0;
    end else begin
      engine_busy_late <= active_running | out_busy | gate_busy;
      engine_busy_later <= engine_busy_late;
    end
  end

  // Idle steps do not hold back a size change, because their words can be dropped
  assign engine_empty = loader_empty & ~engine_busy_late & ~engine_busy_later;

  gru_weight_buffer #(
    .COLUMNS (COLUMNS)
  ) u_weight_buffer (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .word_data           (word_data),
    .word_valid          (word_valid),
    .word_first          (word_first),
    .engine_empty        (engine_empty),
    .stall_level         (stall_level),
    .own_stall           (own_stall),
    .size_hidden         (size_hidden),
    .size_input          (size_input),
    .framing_error       (framing_error),
    .framed              (framed),
    .active_hidden       (active_hidden),
    .active_input        (active_input),
    .size_pending        (size_pending),
    .weight_words_long   (weight_words_long),
    .weight_words_input  (weight_words_input),
    .weight_words_hidden (weight_words_hidden),
    .tail_bytes_long     (tail_bytes_long),
    .tail_bytes_input    (tail_bytes_input),
    .tail_bytes_hidden   (tail_bytes_hidden),
    .steps_written       (steps_written),
    .restart             (restart),
    .discard             (discard),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_pop            (head_pop)
  );

  // Registers and AXI4-Lite
  gru_axi_slave u_axi_slave (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .axi_in_reset      (axi_in_reset),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_in_reset     (core_in_reset),
    .interrupt         (interrupt)
  );

  gru_register_file #(
    .COLUMNS (COLUMNS)
  ) u_register_file (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .axi_in_reset      (axi_in_reset),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_in_reset     (core_in_reset),
    .interrupt         (interrupt),
    .size_hidden       (size_hidden),
    .size_input        (size_input),
    .stall_level       (stall_level),
    .gate_r            (gate_r),
    .gate_z            (gate_z),
    .gate_nx           (gate_nx),
    .gate_nh           (gate_nh),
    .queue_valid       (queue_valid),
    .queue_length      (queue_length),
    .queue_pop         (queue_pop),
    .end_set           (end_set),
    .framing_set       (framing_error),
    .queue_empty_set   (queue_empty_set),
    .step_end          (step_end),
    .active_hidden     (active_hidden),
    .active_input      (active_input),
    .size_pending      (size_pending),
    .step_running      (step_running),
    .framed            (framed),
    .last_active       (last_active),
    .remaining         (remaining)
  );

  // Frames
  gru_frame_loader u_frame_loader (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .frame_in_data     (frame_in_data),
    .frame_in_valid    (frame_in_valid),
    .frame_in_ready    (frame_in_ready),
    .input_size        (active_input),
    .size_pending      (size_pending),
    .frame_available   (frame_available),
    .frame_buffer      (frame_buffer),
    .frame_active      (frame_active),
    .frame_start       (frame_start),
    .frame_take        (frame_take),
    .taken_complete    (taken_complete),
    .frame_release     (frame_release),
    .loader_empty      (loader_empty),
    .mem_write_valid   (mem_write_valid),
    .mem_write_buffer  (mem_write_buffer),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data)
  );

  gru_frame_store u_frame_store (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mem_write_valid   (mem_write_valid),
    .mem_write_buffer  (mem_write_buffer),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data),
    .read_valid        (frame_read_valid),
    .read_buffer       (frame_read_buffer),
    .read_address      (frame_read_address),
    .read_data         (frame_read_data),
    .read_data_valid   (frame_read_data_valid)
  );

  // Scheduler
  gru_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .steps_written         (steps_written),
    .restart               (restart),
    .discard               (discard),
    .active_hidden         (active_hidden),
    .active_input          (active_input),
    .weight_words_long     (weight_words_long),
    .weight_words_input    (weight_words_input),
    .weight_words_hidden   (weight_words_hidden),
    .tail_bytes_long       (tail_bytes_long),
    .tail_bytes_input      (tail_bytes_input),
    .tail_bytes_hidden     (tail_bytes_hidden),
    .frame_available       (frame_available),
    .frame_buffer          (frame_buffer),
    .frame_active          (frame_active),
    .frame_start           (frame_start),
    .frame_take            (frame_take),
    .frame_release         (frame_release),
    .gate_r                (gate_r),
    .gate_z                (gate_z),
    .gate_nx               (gate_nx),
    .gate_nh               (gate_nh),
    .column_pass_valid     (column_pass_valid),
    .column_pass_ready     (column_pass_ready),
    .column_pass_drop      (column_pass_drop),
    .column_pass_words     (column_pass_words),
    .column_pass_tail      (column_pass_tail),
    .column_pass_kind      (column_pass_kind),
    .column_pass_neuron    (column_pass_neuron),
    .column_pass_count     (column_pass_count),
    .column_pass_group_odd (column_pass_group_odd),
    .column_pass_gate_a    (column_pass_gate_a),
    .column_pass_gate_b    (column_pass_gate_b),
    .column_pass_active    (column_pass_active),
    .column_pass_buffer    (column_pass_buffer),
    .column_pass_last      (column_pass_last),
    .row_pass_valid        (row_pass_valid),
    .row_pass_ready        (row_pass_ready),
    .row_pass_frame_count  (row_pass_frame_count),
    .row_pass_state_count  (row_pass_state_count),
    .row_pass_frame_buffer (row_pass_frame_buffer),
    .row_pass_state_buffer (row_pass_state_buffer),
    .row_pass_active       (row_pass_active),
    .row_pass_start        (row_pass_start),
    .row_pass_hold         (row_pass_hold),
    .row_pass_neuron       (row_pass_neuron),
    .row_pass_count        (row_pass_count),
    .row_pass_group_odd    (row_pass_group_odd),
    .row_pass_index        (row_pass_index),
    .row_pass_step_last    (row_pass_step_last),
    .step_issued           (step_issued),
    .column_busy           (column_busy),
    .feed_flush            (feed_flush),
    .column_hold           (column_hold),
    .ended_count           (ended_count),
    .sent_count            (sent_count),
    .latest_index          (latest_index),
    .wb_valid              (wb_valid),
    .wb_last               (wb_last),
    .out_start             (out_start),
    .out_start_buffer      (out_start_buffer),
    .out_start_hidden      (out_start_hidden),
    .out_sent              (out_sent),
    .queue_valid           (queue_valid),
    .queue_length          (queue_length),
    .queue_pop             (queue_pop),
    .end_set               (end_set),
    .queue_empty_set       (queue_empty_set),
    .step_end              (step_end),
    .last_active           (last_active),
    .remaining             (remaining),
    .step_running          (step_running),
    .active_running        (active_running)
  );

  // Feeds
  gru_column_feed #(
    .COLUMNS (COLUMNS)
  ) u_column_feed (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .pass_valid     (column_pass_valid),
    .pass_ready     (column_pass_ready),
    .pass_drop      (column_pass_drop),
    .pass_words     (column_pass_words),
    .pass_tail      (column_pass_tail),
    .pass_kind      (column_pass_kind),
    .pass_neuron    (column_pass_neuron),
    .pass_count     (column_pass_count),
    .pass_group_odd (column_pass_group_odd),
    .pass_gate_a    (column_pass_gate_a),
    .pass_gate_b    (column_pass_gate_b),
    .pass_active    (column_pass_active),
    .pass_buffer    (column_pass_buffer),
    .pass_last      (column_pass_last),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .hold           (column_hold),
    .flush          (feed_flush),
    .busy           (column_busy),
    .weight_ready   (weight_ready),
    .issue          (issue),
    .issue_last     (issue_last),
    .col_weight     (col_weight),
    .desc_valid     (desc_valid),
    .desc           (desc)
  );

  gru_row_feed u_row_feed (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .pass_valid            (row_pass_valid),
    .pass_ready            (row_pass_ready),
    .pass_frame_count      (row_pass_frame_count),
    .pass_state_count      (row_pass_state_count),
    .pass_frame_buffer     (row_pass_frame_buffer),
    .pass_state_buffer     (row_pass_state_buffer),
    .pass_active           (row_pass_active),
    .pass_start            (row_pass_start),
    .pass_hold             (row_pass_hold),
    .pass_neuron           (row_pass_neuron),
    .pass_count            (row_pass_count),
    .pass_group_odd        (row_pass_group_odd),
    .pass_index            (row_pass_index),
    .pass_step_last        (row_pass_step_last),
    .ended_count           (ended_count),
    .sent_count            (sent_count),
    .latest_index          (latest_index),
    .frame_complete        (taken_complete),
    .flush                 (feed_flush),
    .frame_read_valid      (frame_read_valid),
    .frame_read_buffer     (frame_read_buffer),
    .frame_read_address    (frame_read_address),
    .frame_read_data       (frame_read_data),
    .frame_read_data_valid (frame_read_data_valid),
    .state_read_valid      (state_read_valid),
    .state_read_buffer     (state_read_buffer),
    .state_read_address    (state_read_address),
    .state_read_data       (state_read_data),
    .state_read_data_valid (state_read_data_valid),
    .weight_ready          (weight_ready),
    .issue                 (issue),
    .issue_last            (issue_last),
    .step_issued           (step_issued),
    .row_act               (row_act),
    .row_valid             (row_valid),
    .row_first             (row_first),
    .row_last              (row_last),
    .hold_valid            (hold_valid),
    .hold_bank             (hold_bank),
    .hold_lane             (hold_lane),
    .hold_word             (hold_word)
  );

  // Array and gate unit
  gru_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_act    (row_act),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_last   (row_last),
    .column_weight (col_weight),
    .sum_valid  (sum_valid),
    .sum_row    (sum_row),
    .sum        (sum)
  );

  gru_gate_unit #(
    .COLUMNS (COLUMNS)
  ) u_gate_unit (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .desc_valid (desc_valid),
    .desc       (desc),
    .sum_valid  (sum_valid),
    .sum_row    (sum_row),
    .sum        (sum),
    .hold_valid (hold_valid),
    .hold_bank  (hold_bank),
    .hold_lane  (hold_lane),
    .hold_word  (hold_word),
    .wb_valid   (wb_valid),
    .wb_address (wb_address),
    .wb_buffer  (wb_buffer),
    .wb_data    (wb_data),
    .wb_last    (wb_last),
    .busy       (gate_busy)
  );

  // State memory and state-out
  gru_state_store u_state_store (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .write_valid          (wb_valid),
    .write_address        (wb_address),
    .write_buffer         (wb_buffer),
    .write_data           (wb_data),
    .feed_read_valid      (state_read_valid),
    .feed_read_buffer     (state_read_buffer),
    .feed_read_address    (state_read_address),
    .feed_read_data_valid (state_read_data_valid),
    .feed_read_data       (state_read_data),
    .out_read_request     (out_read_request),
    .out_read_buffer      (out_read_buffer),
    .out_read_address     (out_read_address),
    .out_read_grant       (out_read_grant),
    .out_read_data_valid  (out_read_data_valid),
    .out_read_data        (out_read_data)
  );

  gru_state_out u_state_out (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (out_start),
    .start_buffer    (out_start_buffer),
    .start_hidden    (out_start_hidden),
    .sent            (out_sent),
    .busy            (out_busy),
    .read_request    (out_read_request),
    .read_buffer     (out_read_buffer),
    .read_address    (out_read_address),
    .read_grant      (out_read_grant),
    .read_data       (out_read_data),
    .read_data_valid (out_read_data_valid),
    .state_out_data  (state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_last  (state_out_last),
    .state_out_ready (state_out_ready)
  );

  // Interlock checks
  write_after_state_out : assert property (@(posedge clk) disable iff (reset)
    !(wb_valid && out_read_request && (wb_buffer == out_read_buffer)));

endmodule
