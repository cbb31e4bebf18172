// State-out testbench

`timescale 1ns / 1ps

module tb_state_out;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic         start_buffer = 1'b0;
  logic [9:0]   start_hidden = '0;
  logic         sent;
  logic         busy;
  logic         read_request;
  logic         read_buffer;
  logic [8:0]   read_address;
  logic         read_grant;
  logic [127:0] read_data;
  logic         read_data_valid;
  logic [63:0]  state_out_data;
  logic         state_out_valid;
  logic         state_out_last;
  logic         state_out_ready = 1'b0;

  always #0.5 clk = ~clk;

  gru_state_out dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en           (1'b0),
    .start           (start),
    .start_buffer    (start_buffer),
    .start_hidden    (start_hidden),
    .sent            (sent),
    .busy            (busy),
    .read_request    (read_request),
    .read_buffer     (read_buffer),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .state_out_data  (state_out_data),
    .state_out_valid (state_out_valid),
    .state_out_last  (state_out_last),
    .state_out_ready (state_out_ready)
  );

  // State memory model, two buffers of 512 neurons
  logic [127:0] memory [2][512];
  logic [1:0]         return_valid = '0;
  logic [1:0][127:0]  return_data;

  int grant_percent = 100;
  int ready_percent = 100;
  int corrupt = 0;
  int errors = 0;
  int states_started = 0;
  int states_sent = 0;
  int words_checked = 0;
  int sent_pulses = 0;

  logic [63:0] expected_words [$];
  bit          expected_last [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Grant at random, return data two cycles later
  always @(posedge clk) begin
    read_grant <= ($urandom_range(1, 100) <= grant_percent);
  end

  always @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[0], read_request & read_grant};
      return_data[0] <= memory[read_buffer][read_address];
      return_data[1] <= return_data[0];
    end
  end

  assign read_data_valid = return_valid[1];
  assign read_data = return_valid[1] ? return_data[1] : 'x;

  // Drive the DMA ready
  always @(posedge clk) begin
    state_out_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // Check every word, the hold rule and the sent pulse
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          gap_cycles = 0;
  bit          count_gaps = 1'b0;
  logic        in_state = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      in_state <= 1'b0;
    end else begin
      if (held_valid && (!state_out_valid || state_out_data !== held_data || state_out_last !== held_last))
        fail("state-out word changed before it was accepted");
      held_valid <= state_out_valid && !state_out_ready;
      held_data <= state_out_data;
      held_last <= state_out_last;

      if (sent !== (state_out_valid && state_out_ready && state_out_last))
        fail("sent pulse does not match the last word");
      if (sent)
        sent_pulses <= sent_pulses + 1;

      if (count_gaps && in_state && !state_out_valid)
        gap_cycles <= gap_cycles + 1;

      if (state_out_valid && state_out_ready) begin
        in_state <= !state_out_last;
        if (expected_words.size() == 0) begin
          fail("state-out word with none expected");
        end else begin
          logic [63:0] word;
          bit last;
          word = expected_words.pop_front();
          last = expected_last.pop_front();
          words_checked <= words_checked + 1;
          if (state_out_data !== word)
            fail($sformatf("word %h, expected %h", state_out_data, word));
          if (state_out_last !== last)
            fail($sformatf("last %b, expected %b", state_out_last, last));
          if (last)
            states_sent <= states_sent + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset && $past(reset) && state_out_valid)
      fail("state_out_valid high in reset");
  end

  // Fill a buffer and start sending it
  task automatic start_state(int hidden);
    logic b;
    b = 1'(states_started);
    for (int j = 0; j < hidden; j++) begin
      memory[b][j] = {$urandom, $urandom, $urandom, $urandom};
      expected_words.push_back(memory[b][j][63:0]);
      expected_last.push_back(1'b0);
      if (corrupt != 0 && states_started == 2 && j == 5)
        expected_words[expected_words.size() - 1][17] = ~memory[b][j][17];
      expected_words.push_back(memory[b][j][127:64]);
      expected_last.push_back(j == hidden - 1);
    end
    start <= 1'b1;
    start_buffer <= b;
    start_hidden <= 10'(hidden);
    @(posedge clk);
    start <= 1'b0;
    start_buffer <= 1'bx;
    start_hidden <= 'x;
    states_started++;
  endtask

  // Start states as the sequencer may: at most two not yet sent
  task automatic run_states(int count, int hidden_max, int delay_max);
    for (int n = 0; n < count; n++) begin
      while (states_started - sent_pulses >= 2)
        @(posedge clk);
      repeat ($urandom_range(0, delay_max))
        @(posedge clk);
      start_state(8 * $urandom_range(1, hidden_max / 8));
    end
  endtask

  task automatic wait_idle();
    int timeout = 0;
    while ((busy || expected_words.size() != 0) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    @(posedge clk);
    if (busy || expected_words.size() != 0)
      fail("state-out did not finish");
  endtask

  initial begin
    int seed;
    int first_word;
    int started_at;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("tb_state_out: seed %0d", seed);

    repeat (8)
      @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // Latency of the first word
    $display("phase: latency");
    started_at = int'($time);
    start_state(8);
    while (!state_out_valid)
      @(posedge clk);
    first_word = int'($time) - started_at;
    $display("first word %0d cycles after start", first_word);
    wait_idle();

    // Full rate with the DMA and the store always ready
    $display("phase: full rate, pending starts");
    count_gaps = 1'b1;
    gap_cycles = 0;
    run_states(6, 512, 0);
    wait_idle();
    count_gaps = 1'b0;
    if (gap_cycles != 0)
      fail($sformatf("%0d gap cycles inside a state at full rate", gap_cycles));

    // Back-pressure and grant gaps
    for (int p = 0; p < 6; p++) begin
      ready_percent = $urandom_range(10, 100);
      grant_percent = $urandom_range(10, 100);
      $display("phase: ready %0d%%, grant %0d%%", ready_percent, grant_percent);
      run_states(5, (p % 2 == 0) ? 64 : 512, (p < 3) ? 0 : 300);
      wait_idle();
    end

    // Long stretches of ready low
    $display("phase: ready low for long stretches");
    fork
      run_states(4, 128, 0);
      repeat (20) begin
        ready_percent = 0;
        repeat ($urandom_range(20, 100))
          @(posedge clk);
        ready_percent = 100;
        repeat ($urandom_range(1, 30))
          @(posedge clk);
      end
    join
    ready_percent = 100;
    grant_percent = 100;
    wait_idle();

    // Reset in mid-state, then a start in the first cycle after it
    $display("phase: reset in mid-state");
    ready_percent = 50;
    fork
      run_states(2, 256, 0);
      repeat ($urandom_range(50, 200))
        @(posedge clk);
    join_any
    disable fork;
    reset <= 1'b1;
    repeat (8)
      @(posedge clk);
    expected_words.delete();
    expected_last.delete();
    states_started = 0;
    sent_pulses = 0;
    reset <= 1'b0;
    start_state(16);
    wait_idle();

    $display("states sent %0d, words checked %0d", states_sent, words_checked);
    if (states_sent < 40)
      fail("too few states sent");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
