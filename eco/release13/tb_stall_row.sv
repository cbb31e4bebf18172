// Row stall bench

`timescale 1ns / 1ps

module stall_row_source
  import gru_tb_pkg::*;
(
  input  logic        clk,
  input  logic        stall_out,
  output logic [63:0] weight_in_data,
  output logic        weight_in_valid,
  output logic        weight_in_first
);

  localparam int IMAGE_WORDS = 4096;

  logic [63:0] image [IMAGE_WORDS];
  int image_length;

  // Controls
  bit running;
  int allowance;
  int extra;
  longint stop_after;

  // Progress
  int position;
  int high_cycles;
  longint words_sent;
  longint markers_sent;
  int after_rise;
  bit rise_word;
  longint rise_cycle;

  logic send;
  logic [63:0] noise;
  logic noise_first;

  initial begin
    image_length = 0;
    running = 1'b0;
    allowance = 0;
    extra = 0;
    stop_after = 0;
    position = 0;
    high_cycles = 0;
    words_sent = 0;
    markers_sent = 0;
    after_rise = 0;
    rise_word = 1'b0;
    rise_cycle = 0;
    noise = '0;
    noise_first = 1'b0;
  end

  function automatic void load(string path, int words);
    logic [63:0] words_read [int];
    if (words > IMAGE_WORDS) begin
      fail($sformatf("step image of %0d words does not fit the source", words));
      return;
    end
    $readmemh(path, words_read, 0, words - 1);
    for (int i = 0; i < words; i++)
      image[i] = words_read[i];
    image_length = words;
  endfunction

  function automatic void restart();
    position = 0;
    after_rise = 0;
  endfunction

  // Send in every cycle but those after the allowance of the current stall. The cycle in which
  // stall_out rises and the one in which it falls both still carry a word.
  always_comb begin
    int high_now;
    high_now = stall_out ? high_cycles + 1 : 0;
    send = running && image_length > 0 && (stop_after == 0 || words_sent < stop_after)
           && high_now <= allowance + extra + 1;
    weight_in_valid = send;
    weight_in_data = send ? image[position] : noise;
    weight_in_first = send ? position == 0 : noise_first;
  end

  // Check the rule on every word
  always @(posedge clk) begin
    if (stall_out && high_cycles == 0) begin
      rise_cycle = cycle;
      rise_word = weight_in_valid;
      after_rise = 0;
    end else if (stall_out && weight_in_valid) begin
      after_rise++;
      if (after_rise > allowance)
        fail($sformatf("source sent %0d words after stall_out of engine 0 rose in cycle %0d, the rule allows %0d",
                       after_rise, rise_cycle, allowance));
    end

    // Check that the source is at the limit, not below it
    if (stall_out && running && stop_after == 0 && high_cycles == allowance + 1
        && !(rise_word && after_rise == allowance))
      fail($sformatf("source below the limit after stall_out of engine 0 rose in cycle %0d: %0d words in that cycle, %0d after it, %0d allowed",
                     rise_cycle, rise_word, after_rise, allowance));

    high_cycles <= stall_out ? high_cycles + 1 : 0;
    if (weight_in_valid) begin
      words_sent++;
      if (weight_in_first)
        markers_sent++;
      position <= position + 1 == image_length ? 0 : position + 1;
    end
    noise <= {$urandom, $urandom};
    noise_first <= 1'($urandom_range(1));
  end

endmodule

module tb_stall_row;

  import gru_tb_pkg::*;

  localparam int ENGINES = 8;
  localparam int BUFFER_WORDS = 512;
  localparam int STALL_FLOOR = 33;

  // Registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SIZE = 12'h004;
  localparam logic [11:0] SIZE_ACTIVE = 12'h008;
  localparam logic [11:0] STALL_LEVEL = 12'h00C;
  localparam logic [11:0] GATE_R = 12'h010;
  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] STATUS = 12'h028;
  localparam logic [11:0] STEP_COUNT = 12'h02C;
  localparam logic [11:0] REMAINING0 = 12'h060;

  // Case
  localparam int RECORD_WORDS = 32;
  localparam int FRAMES = 6;
  localparam int CHECK = 1 << 1;
  localparam int WRITE_GATES = 1 << 2;

  string cases;
  logic [31:0] config_word [16];
  logic [31:0] record_word [FRAMES * RECORD_WORDS];
  int frame_length [FRAMES];
  int state_length [FRAMES];
  int markers_before_frames;

  // Run
  int level;
  int allowance;
  string positions;
  int first_blocked;
  bit hold;
  bit unblock;
  string stage;
  longint pattern_start;
  bit pattern_running;
  longint settle_cycles;
  longint fill_limit;

  // Engine commands
  localparam int COMMAND_LOAD = 1;
  localparam int COMMAND_CONFIGURE = 2;
  localparam int COMMAND_RELEASE = 3;
  localparam int COMMAND_FRAMES = 4;
  localparam int COMMAND_WAIT_STATES = 5;
  localparam int COMMAND_CHECK = 6;

  int command [ENGINES];
  int least_free [ENGINES];
  int checked [ENGINES];

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Put the rising edges on whole nanoseconds and start the count at 1, so that an assertion
  // message at time n ns belongs to cycle n of the progress lines
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    #0.5;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Weight and stall chain, west to east
  logic [63:0] chain_data [ENGINES + 1] /*verilator split_var*/;
  logic        chain_valid [ENGINES + 1] /*verilator split_var*/;
  logic        chain_first [ENGINES + 1] /*verilator split_var*/;
  logic        stall [ENGINES + 1] /*verilator split_var*/;

  assign stall[ENGINES] = 1'b0;

  logic [ENGINES:0] stall_now;

  for (genvar e = 0; e <= ENGINES; e++) begin : stall_tap
    assign stall_now[e] = stall[e];
  end

  stall_row_source source (
    .clk             (clk),
    .stall_out       (stall[0]),
    .weight_in_data  (chain_data[0]),
    .weight_in_valid (chain_valid[0]),
    .weight_in_first (chain_first[0])
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    logic [63:0] frame_in_data;
    logic        frame_in_valid;
    logic        frame_in_ready;
    logic [63:0] state_out_data;
    logic        state_out_valid;
    logic        state_out_last;
    logic        state_out_ready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        irq;
    logic [15:0] scan_out;

    dewberry_gru dut (
      .clk              (clk),
      .axi_clk          (axi_clk),
      .rst_n            (rst_n),
      .axi_rst_n        (axi_rst_n),
      .weight_in_data   (chain_data[e]),
      .weight_in_valid  (chain_valid[e]),
      .weight_in_first  (chain_first[e]),
      .stall_out        (stall[e]),
      .weight_out_data  (chain_data[e + 1]),
      .weight_out_valid (chain_valid[e + 1]),
      .weight_out_first (chain_first[e + 1]),
      .stall_in         (stall[e + 1]),
      .frame_in_data    (frame_in_data),
      .frame_in_valid   (frame_in_valid),
      .frame_in_ready   (frame_in_ready),
      .state_out_data   (state_out_data),
      .state_out_valid  (state_out_valid),
      .state_out_last   (state_out_last),
      .state_out_ready  (state_out_ready),
      .s_axi_awaddr     (s_axi_awaddr),
      .s_axi_awvalid    (s_axi_awvalid),
      .s_axi_awready    (s_axi_awready),
      .s_axi_wdata      (s_axi_wdata),
      .s_axi_wstrb      (s_axi_wstrb),
      .s_axi_wvalid     (s_axi_wvalid),
      .s_axi_wready     (s_axi_wready),
      .s_axi_bresp      (s_axi_bresp),
      .s_axi_bvalid     (s_axi_bvalid),
      .s_axi_bready     (s_axi_bready),
      .s_axi_araddr     (s_axi_araddr),
      .s_axi_arvalid    (s_axi_arvalid),
      .s_axi_arready    (s_axi_arready),
      .s_axi_rdata      (s_axi_rdata),
      .s_axi_rresp      (s_axi_rresp),
      .s_axi_rvalid     (s_axi_rvalid),
      .s_axi_rready     (s_axi_rready),
      .irq              (irq),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (16'd0),
      .scan_out         (scan_out)
    );

    gru_tb_frame_dma dma (
      .clk            (clk),
      .frame_in_ready (frame_in_ready),
      .frame_in_data  (frame_in_data),
      .frame_in_valid (frame_in_valid)
    );

    gru_tb_state_sink sink (
      .clk             (clk),
      .rst_n           (rst_n),
      .state_out_data  (state_out_data),
      .state_out_valid (state_out_valid),
      .state_out_last  (state_out_last),
      .state_out_ready (state_out_ready)
    );

    gru_tb_axi_master axi (
      .axi_clk       (axi_clk),
      .axi_rst_n     (axi_rst_n),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (s_axi_awready),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (s_axi_wready),
      .s_axi_bresp   (s_axi_bresp),
      .s_axi_bvalid  (s_axi_bvalid),
      .s_axi_bready  (s_axi_bready),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (s_axi_arready),
      .s_axi_rdata   (s_axi_rdata),
      .s_axi_rresp   (s_axi_rresp),
      .s_axi_rvalid  (s_axi_rvalid),
      .s_axi_rready  (s_axi_rready)
    );

    // Frames of the case, frame 0 also split before its last word
    int frame_full [FRAMES];
    int frame_head;
    int frame_tail;

    task automatic register_write(logic [11:0] address, logic [31:0] data);
      logic [1:0] response;
      bit aborted;
      engine[e].axi.write(address, data, 4'b1111, response, aborted);
    endtask

    task automatic register_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      engine[e].axi.read(address, data, response, aborted);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("engine %0d: %s reads %h, expected %h (mask %h)", e, name, data, expected, mask));
    endtask

    task automatic load();
      int frame_base;
      int state_base;
      int frame_position;
      int state_position;
      frame_base = engine[e].dma.add_words({cases, "/small.frames.hex"}, config_word[3]);
      state_base = engine[e].sink.add_words({cases, "/small.expect.hex"}, config_word[4]);
      frame_position = 0;
      state_position = 0;
      for (int r = 0; r < FRAMES; r++) begin
        frame_full[r] = engine[e].dma.add_frame(frame_base + frame_position, frame_length[r]);
        void'(engine[e].sink.add_step(state_base + state_position, state_length[r],
                            $sformatf("small frame %0d in engine %0d", r, e)));
        frame_position += frame_length[r];
        state_position += state_length[r];
      end
      frame_head = engine[e].dma.add_frame(frame_base, frame_length[0] - 1);
      frame_tail = engine[e].dma.add_frame(frame_base + frame_length[0] - 1, 1);
    endtask

    // Set sizes, level and gates, then offer frame 0 to a blocked engine
    task automatic configure();
      register_expect(ID, config_word[0], 32'hff, "ID column count");
      register_write(SIZE, (config_word[6] << 16) | config_word[5]);
      register_expect(STATUS, 32'h4, 32'h4, "STATUS size change pending");
      register_write(STALL_LEVEL, 32'(level));
      register_expect(STALL_LEVEL, 32'(level), 32'hffff_ffff, "STALL_LEVEL");
      for (int g = 0; g < 4; g++)
        register_write(GATE_R + 12'(4 * g), record_word[4 + g]);
      engine[e].sink.restart(0);
      engine[e].sink.limit = 0;
      if (e >= first_blocked)
        engine[e].dma.send(hold ? frame_head : frame_full[0]);
    endtask

    // Send the held word, or all of frame 0 to an engine that was not blocked. A state word before
    // this point fails in the sink, because its limit is 0 until here.
    task automatic release_frame();
      engine[e].sink.limit = FRAMES;
      if (e < first_blocked)
        engine[e].dma.send(frame_full[0]);
      else if (hold && unblock)
        engine[e].dma.send(frame_tail);
    endtask

    task automatic send_frames();
      for (int r = 1; r < FRAMES; r++)
        engine[e].dma.send(frame_full[r]);
    endtask

    task automatic wait_states();
      while (engine[e].sink.steps_done < FRAMES && !failed)
        @(posedge clk);
    endtask

    always @(posedge clk)
      checked[e] = engine[e].sink.steps_done;

    // Compare the registers of the case's last record
    task automatic check_registers();
      int last;
      last = RECORD_WORDS * (FRAMES - 1);
      register_expect(IRQ_STATUS, record_word[last + 17], 32'hffff_ffff, "IRQ_STATUS");
      register_expect(STATUS, record_word[last + 18] << 16, 32'h00ff_0000, "STATUS queue valid bits");
      register_expect(STEP_COUNT, record_word[last + 19], 32'hffff_ffff, "STEP_COUNT");
      register_expect(SIZE_ACTIVE, (config_word[6] << 16) | config_word[5], 32'hffff_ffff, "SIZE_ACTIVE");
      for (int s = 0; s < 8; s++)
        register_expect(REMAINING0 + 12'(4 * s), record_word[last + 20 + s], 32'hffff_ffff,
                        $sformatf("REMAINING%0d", s));
    endtask

    initial begin
      command[e] = 0;
      forever begin
        @(posedge clk iff command[e] != 0);
        case (command[e])
          COMMAND_LOAD: load();
          COMMAND_CONFIGURE: configure();
          COMMAND_RELEASE: release_frame();
          COMMAND_FRAMES: send_frames();
          COMMAND_WAIT_STATES: wait_states();
          COMMAND_CHECK: check_registers();
        endcase
        command[e] = 0;
      end
    end

    // Track the least free space from the buffer's own count, for the progress lines only
    always @(posedge clk) begin
      if (rst_n && BUFFER_WORDS - int'(dut.u_weight_buffer.occupancy) < least_free[e])
        least_free[e] = BUFFER_WORDS - int'(dut.u_weight_buffer.occupancy);
    end
  end

  task automatic run_command(int which);
    for (int e = 0; e < ENGINES; e++)
      command[e] = which;
    for (int e = 0; e < ENGINES; e++)
      while (command[e] != 0 && !failed)
        @(posedge clk);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Trace each rise of stall_out of engine 0 back to the engine whose own stall caused it.
  // An engine's stall_out follows its stall_in two cycles late, so the trace steps east while the
  // east neighbour's stall_out was high two cycles before.
  localparam int HISTORY = 64;

  logic [ENGINES:0] stall_history [HISTORY];
  bit stall_was_high;
  int rises;
  longint first_rise;
  int first_origin;

  always @(posedge clk) begin
    stall_history[cycle % HISTORY] = stall_now;
    if (stall_now[0] && !stall_was_high && rst_n) begin
      int origin;
      longint when;
      origin = 0;
      when = cycle;
      while (origin < ENGINES - 1 && when >= 2 && stall_history[(when - 2) % HISTORY][origin + 1]) begin
        origin++;
        when -= 2;
      end
      if (rises == 0) begin
        first_rise = cycle;
        first_origin = origin;
      end
      rises++;
    end
    stall_was_high = stall_now[0];
  end

  // Both resets, as at power-up
  task automatic reset_both();
    source.running = 1'b0;
    clocks(2 * ENGINES + 8);
    @(posedge clk iff axi_clk);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    clocks(16);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    clocks(4);
  endtask

  // Watchdog of a pattern
  localparam int PATTERN_CYCLES = 20000;

  always @(posedge clk) begin
    if (pattern_running && cycle - pattern_start > PATTERN_CYCLES) begin
      string progress;
      progress = "";
      for (int e = 0; e < ENGINES; e++)
        progress = {progress, $sformatf(" %0d", checked[e])};
      fail($sformatf("level %0d, engines %0d to %0d blocked: not done in %0d cycles while %s, frames checked by engine:%s",
                     level, first_blocked, ENGINES - 1, PATTERN_CYCLES, stage, progress));
    end
  end

  // Run one fill and release with engines first_blocked to 7 blocked
  task automatic run_pattern(int blocked);
    longint start;
    longint markers;
    longint quiet;
    string free_list;
    string pattern;

    first_blocked = blocked;
    pattern = $sformatf("level %0d, engines %0d to %0d blocked", level, blocked, ENGINES - 1);
    reset_both();
    for (int e = 0; e < ENGINES; e++)
      least_free[e] = BUFFER_WORDS;
    rises = 0;
    pattern_start = cycle;
    pattern_running = 1'b1;
    stage = "configuring";
    run_command(COMMAND_CONFIGURE);

    // Fill the buffers
    stage = "filling";
    source.restart();
    source.allowance = allowance;
    source.running = 1'b1;
    note($sformatf("%s: stream started", pattern));
    start = cycle;
    while (rises == 0 && !failed) begin
      @(posedge clk);
      if (cycle - start > fill_limit)
        fail($sformatf("%s: stall_out of engine 0 did not rise in %0d cycles", pattern, fill_limit));
    end

    // Let every word in flight land
    stage = "waiting for the stream to stop";
    quiet = 0;
    while (quiet < settle_cycles && !failed) begin
      @(posedge clk);
      quiet = source.send ? 0 : quiet + 1;
    end
    free_list = "";
    for (int e = 0; e < ENGINES; e++)
      free_list = {free_list, $sformatf(" %0d", least_free[e])};
    note($sformatf("%s: stall_out rose in cycle %0d from the own stall of engine %0d, %0d words after it, least free words by engine:%s",
                   pattern, first_rise, first_origin, source.after_rise, free_list));

    // Release, and run the other frames once the stream is well past the filled buffers
    stage = "waiting for the stream after the release";
    run_command(COMMAND_RELEASE);
    markers = source.markers_sent;
    while (source.markers_sent < markers + markers_before_frames && !failed)
      @(posedge clk);
    stage = "waiting for state words";
    run_command(COMMAND_FRAMES);
    run_command(COMMAND_WAIT_STATES);
    stage = "checking registers";
    run_command(COMMAND_CHECK);
    pattern_running = 1'b0;
    note($sformatf("%s: %0d frames equal the model in every engine, registers checked, %0d stall rises", pattern,
                   FRAMES, rises));
  endtask

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Read the case small and note what does not fit the bench
  function automatic string load_case();
    string kinds [5] = '{"cfg", "weights", "frames", "steps", "expect"};
    logic [31:0] records [int];
    int frame_words;
    int state_words;
    foreach (config_word[i])
      config_word[i] = '0;
    foreach (record_word[i])
      record_word[i] = '0;
    foreach (kinds[k])
      if (!file_exists({cases, "/small.", kinds[k], ".hex"}))
        return $sformatf("case file %s/small.%s.hex is missing", cases, kinds[k]);
    $readmemh({cases, "/small.cfg.hex"}, config_word);
    if (config_word[1] != 1 || config_word[2] != FRAMES)
      return $sformatf("case small has %0d segments and %0d frames, not 1 and %0d", config_word[1], config_word[2],
                       FRAMES);
    $readmemh({cases, "/small.steps.hex"}, records, 0, FRAMES * RECORD_WORDS - 1);
    frame_words = 0;
    state_words = 0;
    for (int r = 0; r < FRAMES; r++) begin
      for (int w = 0; w < RECORD_WORDS; w++)
        record_word[RECORD_WORDS * r + w] = records[RECORD_WORDS * r + w];
      frame_length[r] = records[RECORD_WORDS * r + 2];
      state_length[r] = records[RECORD_WORDS * r + 3];
      frame_words += frame_length[r];
      state_words += state_length[r];
    end
    if (frame_words != config_word[3] || state_words != config_word[4] || frame_length[0] < 2 || state_length[0] == 0
        || config_word[7] == 0)
      return "the records of case small do not add up to its files";
    if (!(record_word[0] & WRITE_GATES) || !(record_word[RECORD_WORDS * (FRAMES - 1)] & CHECK))
      return "case small no longer writes the gates before frame 0 or checks the registers after frame 5";
    for (int r = 1; r < FRAMES; r++)
      if (record_word[RECORD_WORDS * r] & WRITE_GATES || record_word[RECORD_WORDS * r + 8] != 0
          || record_word[RECORD_WORDS * r] >> 8 != 0)
        return $sformatf("frame %0d of case small writes registers or waits for markers", r);
    source.load({cases, "/small.weights.hex"}, config_word[7]);
    return "";
  endfunction

  initial begin
    int extra;
    longint stop_after;
    string problem;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycle = 1;
    stall_was_high = 1'b0;
    rises = 0;
    first_rise = 0;
    pattern_running = 1'b0;

    // Read the plusargs
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("positions=%s", positions))
      positions = "07";
    if (!$value$plusargs("hold=%d", hold))
      hold = 1'b1;
    if (!$value$plusargs("unblock=%d", unblock))
      unblock = 1'b1;
    if (!$value$plusargs("extra=%d", extra))
      extra = 0;
    if (!$value$plusargs("stop_after=%d", stop_after))
      stop_after = 0;
    source.extra = extra;
    source.stop_after = stop_after;
    if (!$value$plusargs("level=%d", level))
      fail("no +level given");
    for (int i = 0; i < positions.len(); i++)
      if (positions[i] < "0" || positions[i] >= 8'("0" + ENGINES))
        fail($sformatf("+positions=%s names no engine of the row", positions));
    if (positions.len() == 0)
      fail("+positions names no engine of the row");
    allowance = level > STALL_FLOOR ? level - STALL_FLOOR : 0;
    settle_cycles = 4 * ENGINES + 40;

    // Load the case into the source and every engine
    if (!failed) begin
      problem = load_case();
      if (problem != "")
        fail(problem);
    end
    if (!failed) begin
      note($sformatf("STALL_LEVEL %0d, %0d words allowed after a rise; case small, H = %0d, X = %0d, %0d words a step",
                     level, allowance, config_word[5], config_word[6], config_word[7]));
      run_command(COMMAND_LOAD);

      // Send frames 1 to 5 only once the stream has passed every step that a full buffer holds, so that a
      // word lost there shifts the steps that take them
      markers_before_frames = BUFFER_WORDS / config_word[7] + 4;
      fill_limit = 4 * BUFFER_WORDS + 64 * config_word[7];
    end

    for (int i = 0; i < positions.len() && !failed; i++)
      run_pattern(positions[i] - "0");

    if (!failed) begin
      $display("BENCH PASS level %0d, %0d patterns", level, positions.len());
      $finish;
    end
  end

endmodule
