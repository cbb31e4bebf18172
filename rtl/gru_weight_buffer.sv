// Weight buffer

module gru_weight_buffer #(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [63:0] word_data,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        engine_empty,
  input  logic [9:0]  stall_level,
  output logic        own_stall,

  input  logic [9:0]  size_hidden,
  input  logic [8:0]  size_input,
  output logic        framing_error,
  output logic        framed,
  output logic [9:0]  active_hidden,
  output logic [8:0]  active_input,
  output logic        size_pending,
  output logic [9:0]  weight_words_long,
  output logic [9:0]  weight_words_input,
  output logic [9:0]  weight_words_hidden,
  output logic [2:0]  tail_bytes_long,
  output logic [2:0]  tail_bytes_input,
  output logic [2:0]  tail_bytes_hidden,

  output logic [3:0]  steps_written,
  output logic        restart,
  output logic        discard,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int QUEUE_DEPTH = 5;

  logic        accept;
  logic        step_begin;
  logic        step_restart;
  logic        apply_size;
  logic        skip;

  logic [9:0]  write_pointer;
  logic [9:0]  step_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  consume_pointer;
  logic [9:0]  occupancy;
  logic        full;

  logic        write_enable;
  logic [9:0]  write_target;
  logic        read_enable;
  logic        rewind;
  logic        consumer_inside;

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;

  logic [1:0]  read_delay;
  logic [1:0]  bank_delay;

  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_credit;
  logic        queue_push;
  logic        queue_pop;

  // Framing
  gru_weight_framer #(
    .COLUMNS (COLUMNS)
  ) u_framer (
    .clk                 (clk),
    .reset               (reset),
    .word_valid          (word_valid),
    .word_first          (word_first),
    .engine_empty        (engine_empty),
    .size_hidden         (size_hidden),
    .size_input          (size_input),
    .accept              (accept),
    .step_begin          (step_begin),
    .restart             (step_restart),
    .apply_size          (apply_size),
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
    .tail_bytes_hidden   (tail_bytes_hidden)
  );

  // Write side
  // A misplaced marker overwrites the start of its step while the consumer
  // has not reached that step. Once the consumer is inside the step, the start
  // may already be overwritten, so the marker is written in turn and the
  // consumer skips to it.
  assign occupancy = write_pointer - consume_pointer;
  assign full = occupancy[9];
  assign write_enable = accept & (step_restart | ~full);
  assign write_target = (step_restart & ~consumer_inside) ? step_pointer : write_pointer;
  assign skip = write_enable & ((step_restart & consumer_inside) | apply_size);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      step_pointer <= '0;
      steps_written <= '0;
    end else if (write_enable) begin
      write_pointer <= write_target + 10'd1;
      if (step_begin || skip)
        step_pointer <= write_pointer;
      if (step_begin)
        steps_written <= steps_written + 4'd1;
    end
  end

  // Note when the consumer takes the first word of the step being written
  always_ff @(posedge clk) begin
    if (reset)
      consumer_inside <= 1'b0;
    else if (write_enable && (step_begin || step_restart))
      consumer_inside <= 1'b0;
    else if (queue_pop && consume_pointer == step_pointer)
      consumer_inside <= 1'b1;
  end

  // Own stall from the free space
  always_ff @(posedge clk) begin
    if (reset)
      own_stall <= 1'b0;
    else
      own_stall <= (11'd512 - 11'(occupancy)) < 11'(stall_level);
  end

  // Refetch after a misplaced marker, and restart the consumer if it is inside the step.
  // New sizes drop every buffered word, which can only belong to idle steps.
  assign rewind = write_enable & (step_restart | apply_size);

  always_ff @(posedge clk) begin
    if (reset) begin
      restart <= 1'b0;
      discard <= 1'b0;
    end else begin
      restart <= write_enable & step_restart & consumer_inside;
      discard <= write_enable & apply_size;
    end
  end

  // Read ahead from the bank that the stream is not writing
  assign queue_credit = queue_count + 3'(read_delay[0]) + 3'(read_delay[1]);
  assign read_enable = (read_pointer != write_pointer)
                       & (queue_credit < 3'(QUEUE_DEPTH))
                       & ~rewind
                       & ~(write_enable & (write_target[0] == read_pointer[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = read_pointer[8:1];
      if (write_enable && write_target[0] == b[0]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = write_target[8:1];
      end else if (read_enable && read_pointer[0] == b[0]) begin
        bank_enable[b] = 1'b1;
      end
    end
  end

  gru_sram_256x64 u_weight0 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (word_data),
    .read_data  (bank_data[0])
  );

  gru_sram_256x64 u_weight1 (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (word_data),
    .read_data  (bank_data[1])
  );

  always_ff @(posedge clk) begin
    if (reset || rewind)
      read_delay <= '0;
    else
      read_delay <= {read_delay[0], read_enable};
  end

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[0], read_pointer[0]};
  end

  // Read-ahead queue
  assign queue_push = read_delay[1];
  assign head_valid = (queue_count != '0) & ~rewind;
  assign head_data = queue_data[queue_head];
  assign queue_pop = head_pop & head_valid;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry;

    gru_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_tail == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bank_data[bank_delay[1]];
    end

    assign queue_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (rewind) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 3'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Pointers of the read side
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      consume_pointer <= '0;
    end else if (rewind) begin
      read_pointer <= skip ? write_pointer : consume_pointer;
      consume_pointer <= skip ? write_pointer : consume_pointer;
    end else begin
      if (read_enable)
        read_pointer <= read_pointer + 10'd1;
      if (queue_pop)
        consume_pointer <= consume_pointer + 10'd1;
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(accept && !step_restart && full));
      assert (occupancy <= 10'd512);
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH)));
      assert (!(read_enable && write_enable && write_target[0] == read_pointer[0]));
    end
  end

endmodule
