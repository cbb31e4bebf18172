// Frame loader and frame store testbench

`timescale 1ns / 1ps

module tb_frame_loader;

  logic        clk = 1'b0;
  logic        reset = 1'b1;

  logic [63:0] frame_in_data = '0;
  logic        frame_in_valid = 1'b0;
  logic        frame_in_ready;
  logic [8:0]  input_size = 9'd128;
  logic        size_pending = 1'b0;
  logic        frame_available;
  logic        frame_buffer;
  logic [7:0]  frame_active;
  logic [7:0]  frame_start;
  logic        frame_take = 1'b0;
  logic        taken_complete;
  logic        frame_release = 1'b0;
  logic        loader_empty;
  logic        mem_write_valid;
  logic        mem_write_buffer;
  logic [7:0]  mem_write_address;
  logic [63:0] mem_write_data;
  logic        read_valid = 1'b0;
  logic        read_buffer = 1'b0;
  logic [7:0]  read_address = '0;
  logic [63:0] read_data;
  logic        read_data_valid;

  always #0.5 clk = ~clk;

  // The stimulus processes wait on the clock and drive the inputs 10 ps after each
  // edge. Verilator resumes such a process before it evaluates the clocks that the
  // design's clock gates derive from clk, so an input driven at the edge itself would
  // reach a gated register early.

  gru_frame_loader dut_loader (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .frame_in_data     (frame_in_data),
    .frame_in_valid    (frame_in_valid),
    .frame_in_ready    (frame_in_ready),
    .input_size        (input_size),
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

  gru_frame_store dut_store (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .mem_write_valid   (mem_write_valid),
    .mem_write_buffer  (mem_write_buffer),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data),
    .read_valid        (read_valid),
    .read_buffer       (read_buffer),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_data_valid   (read_data_valid)
  );

  // Frames as sent, in order
  typedef struct {
    logic [7:0]  active;
    logic [7:0]  start;
    int          size;
    logic [63:0] words [256];
  } frame_t;

  frame_t sent_frames [$];
  frame_t taken_frames [$];
  logic [63:0] expected_reads [$];

  int errors = 0;
  int frames_sent = 0;
  int frames_checked = 0;
  int words_checked = 0;
  int valid_percent = 100;
  int take_delay_max = 4;
  int release_delay_max = 4;
  int corrupt = 0;
  bit sequencer_enable = 1'b0;
  bit check_streaming = 1'b0;
  int held_by_sequencer = 0;
  int headers_accepted = 0;
  int releases = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Build a random frame and its transposed words
  function automatic frame_t make_frame(logic [7:0] active, int size);
    frame_t frame;
    logic [7:0] element;
    frame.active = active;
    frame.start = 8'($urandom);
    frame.size = size;
    for (int k = 0; k < size; k++) begin
      frame.words[k] = '0;
      for (int s = 0; s < 8; s++) begin
        element = 8'($urandom);
        if (active[s])
          frame.words[k][8*s +: 8] = element;
      end
    end
    return frame;
  endfunction

  function automatic logic [7:0] random_active();
    int kind = $urandom_range(0, 9);
    if (kind == 0)
      return 8'h00;
    else if (kind == 1)
      return 8'hff;
    else if (kind == 2)
      return 8'(1 << $urandom_range(0, 7));
    else
      return 8'($urandom);
  endfunction

  // Send one frame on the DMA port
  task automatic send_word(logic [63:0] word);
    while ($urandom_range(1, 100) > valid_percent)
      @(posedge clk);
    frame_in_valid <= #0.01 1'b1;
    frame_in_data <= #0.01 word;
    do
      @(posedge clk);
    while (!frame_in_ready);
    frame_in_valid <= #0.01 1'b0;
    frame_in_data <= #0.01 'x;
  endtask

  task automatic send_frame(frame_t frame);
    logic [63:0] word;
    sent_frames.push_back(frame);
    send_word({48'($urandom), frame.start, frame.active});
    for (int m = 0; m < frame.size / 8; m++) begin
      for (int s = 0; s < 8; s++) begin
        if (frame.active[s]) begin
          for (int i = 0; i < 8; i++)
            word[8*i +: 8] = frame.words[8*m + i][8*s +: 8];
          if (corrupt != 0 && frames_sent == 3 && m == 0)
            word[0] = ~word[0];
          send_word(word);
        end
      end
    end
    frames_sent++;
  endtask

  // Act as the sequencer: take, wait, read back and release
  task automatic release_oldest();
    @(posedge clk);
    frame_release <= #0.01 1'b1;
    @(posedge clk);
    frame_release <= #0.01 1'b0;
    held_by_sequencer--;
  endtask

  initial begin
    frame_t frame;
    logic expected_buffer;
    expected_buffer = 1'b0;
    forever begin
      @(posedge clk);
      if (reset) begin
        expected_buffer = 1'b0;
        held_by_sequencer = 0;
        continue;
      end
      if (!sequencer_enable) begin
        if (held_by_sequencer > 0)
          release_oldest();
        continue;
      end
      if (!frame_available) begin
        if (held_by_sequencer > 0 && $urandom_range(0, 20) == 0)
          release_oldest();
        continue;
      end

      repeat ($urandom_range(0, take_delay_max))
        @(posedge clk);
      if (reset)
        continue;
      if (sent_frames.size() == 0) begin
        fail("frame available with no header sent");
        continue;
      end
      frame = sent_frames.pop_front();
      if (frame_active !== frame.active)
        fail($sformatf("frame_active %h, expected %h", frame_active, frame.active));
      if (frame_start !== (frame.start & frame.active))
        fail($sformatf("frame_start %h, expected %h", frame_start, frame.start & frame.active));
      if (frame_buffer !== expected_buffer)
        fail($sformatf("frame_buffer %0d, expected %0d", frame_buffer, expected_buffer));
      frame_take <= #0.01 1'b1;
      @(posedge clk);
      frame_take <= #0.01 1'b0;
      held_by_sequencer++;

      // Release the previous frame early, as an overlapping step would
      if (held_by_sequencer > 1 && $urandom_range(0, 1) == 1)
        release_oldest();

      @(posedge clk);
      if (frame.active == 8'h00 && !taken_complete)
        fail("zero-row frame not complete at once");
      while (!taken_complete && !reset)
        @(posedge clk);
      if (reset)
        continue;

      for (int k = 0; k < frame.size && frame.active != 8'h00; k++) begin
        read_valid <= #0.01 1'b1;
        read_buffer <= #0.01 expected_buffer;
        read_address <= #0.01 8'(k);
        expected_reads.push_back(frame.words[k]);
        @(posedge clk);
      end
      read_valid <= #0.01 1'b0;
      repeat (3)
        @(posedge clk);

      if (held_by_sequencer > 1)
        release_oldest();
      repeat ($urandom_range(0, release_delay_max))
        @(posedge clk);
      if ($urandom_range(0, 1) == 1)
        release_oldest();
      expected_buffer = ~expected_buffer;
      frames_checked++;
    end
  end

  // Check read data against the model
  always @(posedge clk) begin
    if (read_data_valid && !reset) begin
      if (expected_reads.size() == 0) begin
        fail("read data with no read outstanding");
      end else begin
        logic [63:0] expected;
        expected = expected_reads.pop_front();
        words_checked++;
        if (read_data !== expected)
          fail($sformatf("read data %h, expected %h", read_data, expected));
      end
    end
  end

  // Check the port rules
  logic size_pending_before = 1'b0;
  logic expect_header = 1'b1;
  int   rows_in_frame = 0;
  int   data_left = 0;
  int   gap_cycles = 0;
  logic streaming = 1'b0;

  // Ready is a register, so it falls in the second cycle of reset
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    size_pending_before <= size_pending;
    reset_before <= reset;
    if (reset) begin
      expect_header <= 1'b1;
      data_left <= 0;
      streaming <= 1'b0;
      if (frame_in_ready && reset_before)
        fail("frame_in_ready high in reset");
    end else begin
      if (frame_in_valid && frame_in_ready) begin
        if (expect_header) begin
          if (size_pending_before)
            fail("header accepted while a size change was pending");
          if (headers_accepted - releases >= 2)
            fail("header accepted with both buffers held");
          headers_accepted <= headers_accepted + 1;
          rows_in_frame = $countones(frame_in_data[7:0]);
          data_left <= rows_in_frame * (input_size / 8);
          expect_header <= (rows_in_frame == 0);
          streaming <= 1'b0;
        end else begin
          data_left <= data_left - 1;
          expect_header <= (data_left == 1);
          streaming <= 1'b1;
        end
      end else if (check_streaming && streaming && !expect_header && frame_in_valid) begin
        gap_cycles <= gap_cycles + 1;
      end
      if (frame_release)
        releases <= releases + 1;
    end
  end

  // Load frames at one size
  task automatic run_frames(int size, int count);
    frame_t frame;
    wait (loader_empty);
    @(posedge clk);
    input_size <= #0.01 9'(size);
    @(posedge clk);
    for (int n = 0; n < count; n++) begin
      frame = make_frame(random_active(), size);
      send_frame(frame);
    end
  endtask

  task automatic drain_all();
    int timeout = 0;
    while ((sent_frames.size() != 0 || !loader_empty) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (10)
      @(posedge clk);
    if (!loader_empty)
      fail("loader not empty after every frame was released");
  endtask

  task automatic do_reset(int cycles);
    reset <= #0.01 1'b1;
    repeat (cycles)
      @(posedge clk);
    frame_in_valid <= #0.01 1'b0;
    sent_frames.delete();
    expected_reads.delete();
    headers_accepted <= 0;
    releases <= 0;
    reset <= #0.01 1'b0;
    @(posedge clk);
    if (frame_available || !loader_empty || mem_write_valid)
      fail("loader not idle after reset");
  endtask

  initial begin
    int seed;
    frame_t frame;
    int size_list [5] = '{8, 64, 256, 128, 24};

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("tb_frame_loader: seed %0d", seed);

    repeat (8)
      @(posedge clk);
    do_reset(1);
    sequencer_enable = 1'b1;

    // Random frames at several sizes with back-pressure
    foreach (size_list[i]) begin
      valid_percent = $urandom_range(30, 100);
      take_delay_max = $urandom_range(0, 40);
      release_delay_max = $urandom_range(0, 40);
      $display("phase: X = %0d, valid %0d%%, take delay up to %0d", size_list[i], valid_percent, take_delay_max);
      run_frames(size_list[i], 12);
      drain_all();
    end

    // Slow sequencer, so both buffers stay held
    $display("phase: both buffers held");
    take_delay_max = 400;
    valid_percent = 100;
    run_frames(64, 6);
    drain_all();
    take_delay_max = 4;

    // Size change pending at the header
    $display("phase: size change pending");
    fork
      run_frames(32, 8);
      begin
        repeat (5) begin
          repeat ($urandom_range(20, 200))
            @(posedge clk);
          size_pending <= #0.01 1'b1;
          repeat ($urandom_range(20, 200))
            @(posedge clk);
          size_pending <= #0.01 1'b0;
        end
      end
    join
    size_pending <= #0.01 1'b0;
    drain_all();

    // Streaming rate with eight rows
    $display("phase: eight rows at one word a cycle");
    wait (loader_empty);
    input_size <= #0.01 9'd256;
    @(posedge clk);
    gap_cycles <= 0;
    check_streaming = 1'b1;
    for (int n = 0; n < 3; n++) begin
      frame = make_frame(8'hff, 256);
      send_frame(frame);
    end
    drain_all();
    check_streaming = 1'b0;
    if (gap_cycles != 0)
      fail($sformatf("%0d gap cycles inside eight-row frames", gap_cycles));

    // Reset in mid-frame, then a frame in the first cycle after it
    $display("phase: reset in mid-frame");
    input_size <= #0.01 9'd128;
    fork
      begin
        frame = make_frame(8'h5a, 128);
        send_frame(frame);
      end
      begin
        repeat ($urandom_range(10, 60))
          @(posedge clk);
      end
    join_any
    disable fork;
    sequencer_enable = 1'b0;
    do_reset(8);
    sequencer_enable = 1'b1;
    run_frames(128, 6);
    drain_all();

    $display("frames sent %0d, frames checked %0d, words checked %0d", frames_sent, frames_checked, words_checked);
    if (frames_checked < 60)
      fail("too few frames checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
