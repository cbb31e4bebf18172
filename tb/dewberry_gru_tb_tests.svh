// dewberry-gru testbench runs

  function automatic string access_name(bit write_access);
    if (write_access)
      return "write";
    return "read";
  endfunction

  // Sustained workload and step time
  task automatic test_workload();
    int index;
    longint worst;
    longint limit;
    int first_step;

    start_run(400000);
    load_case("workload", index);
    fork
      run_case(index);
      begin
        // Read the rows of the second step while it runs, between the first two state-outs
        wait_steps(record_step[case_first_record[index]] + 1, patience_of(index));
        register_expect(STATUS, 32'h0000_ff00, 32'h0000_ff00, "STATUS rows of the running step");
        note("STATUS gives the rows of the running step");
      end
    join
    if (failed)
      return;

    // Take the steady-state intervals, after the first two steps
    first_step = record_step[case_first_record[index]];
    worst = 0;
    for (int k = first_step + 2; k < sink.steps_done; k++) begin
      longint interval;
      interval = sink.last_cycle[k] - sink.last_cycle[k - 1];
      note($sformatf("step interval %0d: %0d cycles", k - first_step, interval));
      if (interval > worst)
        worst = interval;
    end
    if (worst == 0) begin
      fail("too few steps to measure the step time");
      return;
    end
    limit = 101200 / columns;
    $display("FIGURE step_cycles %0d", worst);
    note($sformatf("step time %0d cycles, limit %0d, stall_out high in %0d of %0d cycles", worst, limit,
                   source.stall_cycles, cycle));
    if (worst > limit)
      fail($sformatf("step time %0d cycles exceeds %0d", worst, limit));
  endtask

  // Shortest passes and state read right after its write-back
  task automatic test_small();
    int eight;
    int wide;
    int short_pass;
    int rounding;

    start_run(600000);
    load_case("small", eight);
    load_case("rounding", rounding);
    load_case("x8h256", wide);
    load_case("shortpass", short_pass);
    run_case(eight);
    run_case(rounding);

    // Run two of the three x8h256 frames, which keep its write-back under a read, and no idle step after them
    pause_after_case = 1'b1;
    run_records(wide, 0, 2, 1'b1);
    sink.restart(record_steps_before[case_first_record[short_pass]]);
    note("case x8h256 passed, frames 0 and 1");
    run_case(short_pass);

    // Run the merged rz pass, which exists at every column count but 4
    if (columns != 4) begin
      int merged;
      load_case("merged", merged);
      run_case(merged);
    end
  endtask

  // Largest sizes with a gapped stream and stall pulses
  task automatic test_large();
    int index;
    longint markers;
    longint words;

    start_run(600000);
    load_case("large", index);
    fork
      run_records(index, 0, 1, 1'b1);
      begin
        // Send the idle step after the size change at the full rate, because it takes 148,480 words
        while (dma.headers_taken == 0 && !failed)
          @(posedge clk);
        register_expect(STATUS, 32'h0, 32'h0000_ff00, "STATUS rows of the idle step after the size change");
        markers = source.markers_sent;
        while (source.markers_sent == markers && !failed)
          @(posedge clk);
        source.gap_percent = 15;
        stall_pulse_percent = 5;
        note("active step begins, stream gaps and stall pulses on");

        // Expect the rows of frame 0 once the engine is past the marker, which the buffer depth bounds
        words = source.words_sent;
        while (source.words_sent < words + 1000 && !failed)
          @(posedge clk);
        register_expect(STATUS, 32'h0000_8500, 32'h0000_ff00, "STATUS rows of the running step");
        note("STATUS gives rows 0, 2 and 7 for the running step");
      end
    join
    note($sformatf("stall_out high in %0d cycles, longest %0d", source.stall_cycles, source.longest_stall_run));
  endtask

  // Check that an idle engine keeps the stream moving
  task automatic check_idle_stream(string what, longint start_cycle, longint start_words);
    longint cycles;
    longint words;
    cycles = cycle - start_cycle;
    words = source.words_sent - start_words;
    note($sformatf("%s: %0d words in %0d cycles, longest stall %0d cycles", what, words, cycles,
                   source.longest_stall_run));
    if (source.longest_stall_run > 32)
      fail($sformatf("%s: stall_out held the row for %0d cycles", what, source.longest_stall_run));
    if (words * 10 < cycles * 9)
      fail($sformatf("%s: only %0d words in %0d cycles", what, words, cycles));
  endtask

  // Idle rows and idle steps, then an utterance joins
  task automatic test_idle();
    int index;
    longint start_cycle;
    longint start_words;
    longint markers;

    start_run(200000);
    load_case("corners", index);

    // Run idle steps with no frame
    enter_segment(index, 0);
    source.reset_statistics();
    start_cycle = cycle;
    start_words = source.words_sent;
    markers = source.markers_sent;
    while (source.markers_sent < markers + 40 && !failed)
      @(posedge clk);
    check_idle_stream("no frames", start_cycle, start_words);

    // Run frames with no active row, some with START bits and spare bits
    source.reset_statistics();
    start_cycle = cycle;
    start_words = source.words_sent;
    for (int f = 0; f < 8; f++)
      dma.send(dma.add_idle_frame({$urandom, 16'($urandom) & 16'hff00}));
    while (!dma.idle() && !failed)
      @(posedge clk);
    markers = source.markers_sent;
    while (source.markers_sent < markers + 4 && !failed)
      @(posedge clk);
    check_idle_stream("frames with ACTIVE zero", start_cycle, start_words);
    register_expect(STEP_COUNT, 32'h0, 32'hffff_ffff, "STEP_COUNT after idle steps");
    register_expect(STATUS, 32'h2, 32'h0000_ff06, "STATUS after idle steps");
    if (sink.words_taken != 0)
      fail("state words after idle steps");

    // Join an utterance at a later step
    run_case(index);

    // Expect idle steps to clear the rows of the last step
    markers = source.markers_sent;
    while (source.markers_sent < markers + 2 && !failed)
      @(posedge clk);
    register_wait(STATUS, 32'h0, 32'h0000_ff00, "STATUS rows cleared by an idle step", 2000);
    note("idle step after the case cleared the STATUS rows");
  endtask

  // Utterance counts, interrupts and back-pressure on both frame streams
  task automatic test_utterances();
    int index;

    start_run(400000);
    load_case("utterances", index);
    check_irq_line = 1'b1;
    check_queue_reads = 1'b1;
    register_write(IRQ_ENABLE, 32'h3ff);
    dma.gap_percent = 30;
    sink.ready_percent = 60;
    source.gap_percent = 10;
    stall_pulse_percent = 3;
    run_case(index);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int index;
    int again;
    int record;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint markers;

    start_run(600000);
    load_case("workload", index);
    load_case("workload", again);
    run_records(index, 0, 2, 1'b0);

    // Reset while state-out sends the first step
    while (sink.next_word < 64 && !failed)
      @(posedge clk);
    if (source.position < 500 || source.position > case_words[index][0] - 4000)
      fail($sformatf("stream at word %0d of the step at the reset, too near a marker for this run", source.position));
    record = case_first_record[again];
    note("core reset during state-out, with a read of GATE_R accepted just before");
    @(posedge axi_clk);
    fork
      axi.read(GATE_R, data, response, aborted);
      begin
        while (!axi.address_taken && !failed)
          @(posedge clk);
        rst_n <= 1'b0;
        clocks(7);
        dma.drop();
        dma.send(record_frame[record]);
        @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    if (aborted || response !== SLVERR)
      fail($sformatf("read accepted just before the core reset answered %b with %h, expected SLVERR", response, data));
    else
      note("read accepted just before the core reset answered SLVERR");

    // Expect the engine to rejoin with the frame offered at once
    markers = source.markers_sent;
    sink.restart(record_steps_before[record]);
    sink.limit = record_step[record] + 1;
    clocks(4);
    check_reset_values(1'b0);
    for (int g = 0; g < 4; g++)
      register_write(GATE_R + 12'(4 * g), record_field(record, 4 + g));
    if (source.markers_sent != markers)
      fail("the stream reached a marker before the gates were written, so the rejoin cannot be checked");
    register_wait(STATUS, 32'h2, 32'h2, "framing after the core reset", 100000);
    note("engine framed again at the next step marker");
    run_records(again, 1, 2, 1'b1);
  endtask

  // AXI reset alone in mid-traffic
  task automatic axi_reset_with_access(bit write_access);
    // Cut off a read in flight with a reset of minimum length
    @(negedge axi_clk);
    axi.start_read(STEP_COUNT);
    repeat (2) @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (7) @(posedge axi_clk);
    if (axi.read_busy || !axi.read_aborted)
      note("read across the AXI reset completed before the reset");

    // Start an access in the first cycle after the reset
    @(negedge axi_clk);
    if (write_access)
      axi.start_write(IRQ_ENABLE, 32'h200, 4'b1111);
    else
      axi.start_read(ID);
    @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    while ((axi.read_busy || axi.write_busy) && !failed)
      @(posedge clk);
    if (write_access) begin
      if (axi.write_aborted || axi.write_response !== OKAY)
        fail("write in the first cycle after the AXI reset failed");
      register_expect(IRQ_ENABLE, 32'h200, 32'hffff_ffff, "IRQ_ENABLE after the AXI reset");
    end else begin
      if (axi.read_aborted || axi.read_response !== OKAY || axi.read_data !== (32'h4752_0000 | columns))
        fail($sformatf("read of ID in the first cycle after the AXI reset answered %b with %h", axi.read_response,
                       axi.read_data));
    end
    note($sformatf("%s in the first cycle after the AXI reset completed", access_name(write_access)));

    // Expect irq back, because IRQ_STATUS and IRQ_ENABLE live in the core
    repeat (8) @(posedge axi_clk);
    if (irq !== 1'b1)
      fail("irq did not return after the AXI reset");
  endtask

  task automatic test_axi_reset();
    int index;
    int last;

    start_run(200000);
    load_case("shortpass", index);
    last = case_records[index] - 1;
    register_write(IRQ_ENABLE, 32'h200);
    run_records(index, 0, last, 1'b0);

    // Wait for QUEUE_EMPTY to raise irq
    wait_steps(record_step[case_first_record[index]] + 1, patience_of(index));
    repeat (8) @(posedge axi_clk);
    if (irq !== 1'b1)
      fail("irq low with QUEUE_EMPTY set and enabled");

    // Reset the AXI side twice while steps run
    axi_reset_with_access(1'b0);
    wait_steps(record_step[case_first_record[index]] + 3, patience_of(index));
    axi_reset_with_access(1'b1);
    run_records(index, last, last + 1, 1'b1);
  endtask

  // Core reset at every cycle of an AXI access
  task automatic sweep_core_reset(bit write_access, int span);
    int okay;
    int error;
    okay = 0;
    error = 0;
    for (int offset = 0; offset <= span && !failed; offset++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;

      // Raise valid at one edge and the core reset a given number of cycles later
      if (!write_access)
        register_write(GATE_Z, 32'h0005_1234);
      @(negedge axi_clk);
      if (write_access)
        axi.start_write(GATE_Z, 32'h0003_4321, 4'b1111);
      else
        axi.start_read(GATE_Z);
      @(posedge axi_clk);
      clocks(offset);
      rst_n <= 1'b0;
      clocks(8);
      rst_n <= 1'b1;
      while ((axi.read_busy || axi.write_busy) && !failed)
        @(posedge clk);
      aborted = write_access ? axi.write_aborted : axi.read_aborted;
      response = write_access ? axi.write_response : axi.read_response;
      data = axi.read_data;
      if (aborted)
        fail("access cut off with no AXI reset");
      if (response === OKAY)
        okay++;
      else
        error++;
      if (!write_access && response === OKAY && data !== 32'h0005_1234 && data !== 32'h1)
        fail($sformatf("read across a core reset at offset %0d returned %h", offset, data));

      // Expect the slave back in service
      clocks(8);
      register_expect(ID, 32'h4752_0000 | columns, 32'hffff_ffff, "ID after a core reset");
    end
    note($sformatf("core reset over a %s at %0d offsets: %0d OKAY, %0d SLVERR", access_name(write_access),
                   span + 1, okay, error));
  endtask

  // Both resets, each alone, and the core reset across AXI accesses
  task automatic test_resets();
    int index;
    int span;
    logic [31:0] data;
    longint start;

    start_run(400000);

    // Random traffic, then both resets together
    load_case("small", index);
    source.gap_percent = 20;
    stall_pulse_percent = 5;
    dma.gap_percent = 30;
    sink.ready_percent = 70;
    run_records(index, 0, case_records[index] - 1, 1'b0);
    wait_steps(2, patience_of(index));
    clocks($urandom_range(300));
    // Stop the stream at its next marker, because the reset takes the engine back to other sizes
    note("both resets together");
    source.pause_at_marker = 1'b1;
    fork
      reset_both(8, 8);
      begin
        clocks(4);
        dma.drop();
      end
    join
    sink.restart(sink.step_count);
    sink.limit = sink.step_count;
    case_now = -1;
    check_reset_values(1'b1);

    // Core reset alone from random traffic
    load_case("small", index);
    run_records(index, 0, case_records[index] - 1, 1'b0);
    wait_steps(record_step[case_first_record[index]] + 2, patience_of(index));
    clocks($urandom_range(300));
    note("core reset alone");
    source.pause_at_marker = 1'b1;
    fork
      reset_core(8);
      begin
        clocks(4);
        dma.drop();
      end
    join
    clocks(4);
    sink.restart(sink.step_count);
    sink.limit = sink.step_count;
    case_now = -1;
    check_reset_values(1'b1);

    // AXI reset alone while a case runs
    load_case("small", index);
    fork
      run_case(index);
      begin
        wait_steps(record_step[case_first_record[index]] + 2, patience_of(index));
        note("AXI reset alone");
        reset_axi(8);
      end
    join

    // Core reset at each cycle of a read and of a write, with the stream paused
    source.gap_percent = 0;
    stall_pulse_percent = 0;
    pause_stream();
    start = cycle;
    register_read(GATE_R, data);
    span = int'(cycle - start) + 2;
    note($sformatf("an access takes %0d cycles, sweeping the core reset over %0d offsets", span - 2, span + 1));
    sweep_core_reset(1'b0, span);
    sweep_core_reset(1'b1, span);
    case_now = -1;
    check_reset_values(1'b0);

    // Expect a clean case after all of it
    sink.ready_percent = 100;
    dma.gap_percent = 0;
    load_case("small", index);
    run_case(index);
  endtask

  // Misplaced and missing step markers and a gate write inside a step
  task automatic test_framing();
    int index;
    int first;
    int short_pass;
    int eight;
    longint markers;

    start_run(300000);
    load_case("gatechange", index);
    first = case_first_record[index];

    // Keep the source a few words ahead of the engine, so that a marker lands in a known step
    register_write(STALL_LEVEL, 32'd480);
    run_records(index, 0, 2, 1'b0);
    wait_steps(record_step[first] + 1, patience_of(index));
    while (!(source.position >= 48 && source.position <= 150) && !failed)
      @(posedge clk);
    source.misplace_after = source.position + 50;
    note($sformatf("misplaced marker after word %0d of the step of frame 1", source.misplace_after));
    while (source.misplace_after >= 0 && !failed)
      @(posedge clk);
    if (sink.steps_done != record_step[first] + 1 || sink.next_word != 0)
      fail("the misplaced marker did not fall inside the step of frame 1, so the restart cannot be checked");
    wait_steps(record_step[first + 1] + 1, patience_of(index));
    register_expect(IRQ_STATUS, 32'h100, 32'h100, "IRQ_STATUS FRAMING after a misplaced marker");
    register_write(IRQ_STATUS, 32'h100);
    register_expect(IRQ_STATUS, 32'h0, 32'h100, "IRQ_STATUS FRAMING after clearing");

    // Write the next gates while the step before their frame runs
    mid_step_record = 4;
    run_records(index, 2, 5, 1'b1);

    // Drop one marker and rejoin at the next
    source.drop_marker = 1'b1;
    markers = source.markers_sent;
    while (source.markers_sent < markers + 3 && !failed)
      @(posedge clk);
    register_wait(IRQ_STATUS, 32'h100, 32'h100, "FRAMING after a missing marker", 20000);
    register_wait(STATUS, 32'h2, 32'h2, "framing after a missing marker", 20000);
    register_write(IRQ_STATUS, 32'h100);
    note("missing marker flagged, engine framed again");
    run_records(index, 5, case_records[index], 1'b1);

    // Misplace markers at random words of short steps, with a slow sink and gaps in both streams
    register_write(STALL_LEVEL, 32'h40);
    load_case("shortpass", short_pass);
    load_case("small", eight);
    allow_framing = 1'b1;
    source.misplace_rate = 40;
    source.gap_percent = 10;
    dma.gap_percent = 20;
    sink.ready_percent = 30;
    run_case(short_pass);

    // Keep the source close behind the engine, so that markers land early in steps it has begun
    register_write(STALL_LEVEL, 32'd480);
    source.misplace_rate = 150;
    sink.ready_percent = 5;
    run_case(eight);
    source.misplace_rate = 0;
    note($sformatf("%0d markers misplaced at random words", source.misplaced));
    if (source.misplaced < 10)
      fail("too few misplaced markers to check restarts");
  endtask

  // X changes between two utterances
  task automatic test_sizechange();
    int index;

    start_run(200000);
    load_case("sizechange", index);
    probe_pending_ready = 1'b1;
    run_case(index);
  endtask

  // Register map, access rules and collisions
  task automatic expect_response(bit write_access, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                 logic [1:0] expected, string what);
    queue_operation(write_access ? OPERATION_WRITE : OPERATION_READ, address, data, '0, strobe, expected, 1'b0,
                    what);
    registers_done();
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [12] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h084, 12'h0A0, 12'h0FC,
                                   12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] read_only [12] = '{ID, SIZE_ACTIVE, STATUS, STEP_COUNT, 12'h060, 12'h064, 12'h068, 12'h06C,
                                    12'h070, 12'h074, 12'h078, 12'h07C};
    logic [3:0] strobes [5] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011};
    int index;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit aborted;

    start_run(200000);
    check_reset_values(1'b0);

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      expect_response(1'b0, unmapped[i], 0, 4'b1111, SLVERR, $sformatf("read of unmapped 0x%03h", unmapped[i]));
      expect_response(1'b1, unmapped[i], 32'hffff_ffff, 4'b1111, SLVERR,
                      $sformatf("write to unmapped 0x%03h", unmapped[i]));
    end
    foreach (read_only[i])
      expect_response(1'b1, read_only[i], 32'hffff_ffff, 4'b1111, OKAY,
                      $sformatf("write to read-only 0x%03h", read_only[i]));
    check_reset_values(1'b0);

    // Writable fields
    register_write(STALL_LEVEL, 32'hffff_ffff);
    register_expect(STALL_LEVEL, 32'h3ff, 32'hffff_ffff, "STALL_LEVEL");
    register_write(STALL_LEVEL, 32'h40);
    for (int g = 0; g < 4; g++) begin
      register_write(GATE_R + 12'(4 * g), 32'hffff_ffff);
      register_expect(GATE_R + 12'(4 * g), 32'h001f_ffff, 32'hffff_ffff, $sformatf("GATE %0d all ones", g));
      register_write(GATE_R + 12'(4 * g), 32'h5a5a_a5a5 + g);
      register_expect(GATE_R + 12'(4 * g), (32'h5a5a_a5a5 + g) & 32'h001f_ffff, 32'hffff_ffff,
                      $sformatf("GATE %0d pattern", g));
    end
    register_write(IRQ_ENABLE, 32'hffff_ffff);
    register_expect(IRQ_ENABLE, 32'h3ff, 32'hffff_ffff, "IRQ_ENABLE");
    register_write(IRQ_ENABLE, 32'h0);
    for (int s = 0; s < 8; s++) begin
      register_write(QUEUE0 + 12'(4 * s), 32'h7fff_1230 + s);
      register_write(QUEUE0 + 12'(4 * s), 32'h0000_4560 + s);
      register_expect(QUEUE0 + 12'(4 * s), 32'h8000_4560 + s, 32'hffff_ffff, $sformatf("QUEUE%0d", s));
    end
    register_expect(STATUS, 32'h00ff_0000, 32'hffff_fffd, "STATUS with every queue valid");
    note("writable fields checked");

    // Address bits 1 and 0 and write strobes
    register_write(GATE_NX, 32'h0001_1111);
    for (int b = 1; b < 4; b++)
      register_expect(GATE_NX + 12'(b), 32'h0001_1111, 32'hffff_ffff, $sformatf("GATE_NX at offset %0d", b));
    register_write(GATE_NX + 12'h3, 32'h0002_2222);
    register_expect(GATE_NX, 32'h0002_2222, 32'hffff_ffff, "GATE_NX written at offset 3");
    foreach (strobes[k]) begin
      expect_response(1'b1, GATE_NX, 32'h0003_3333, strobes[k], SLVERR, $sformatf("write with WSTRB %b", strobes[k]));
    end
    register_expect(GATE_NX, 32'h0002_2222, 32'hffff_ffff, "GATE_NX after partial-strobe writes");
    note("address and strobe rules checked");

    // Write and read of one register in the same cycle
    @(negedge axi_clk);
    fork
      axi.write(GATE_NH, 32'h0012_3456, 4'b1111, write_response, aborted);
      axi.read(GATE_NH, read_data, read_response, aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h0012_3456)
      fail($sformatf("same-cycle write and read of GATE_NH answered %b and %b with %h", write_response,
                     read_response, read_data));
    @(negedge axi_clk);
    fork
      axi.write(QUEUE0 + 12'h1c, 32'h0000_0077, 4'b1111, write_response, aborted);
      axi.read(QUEUE0 + 12'h1c, read_data, read_response, aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h8000_0077)
      fail($sformatf("same-cycle write and read of QUEUE7 answered %b and %b with %h", write_response,
                     read_response, read_data));
    note("same-cycle write and read checked");

    // Sizes: the same sizes change nothing, new sizes wait for a marker
    register_write(SIZE, 32'h0080_0080);
    register_expect(STATUS, 32'h0, 32'h4, "STATUS after writing the sizes in use");
    register_write(SIZE, 32'hffff_ffff);
    register_expect(SIZE, 32'h01ff_03ff, 32'hffff_ffff, "SIZE all ones");
    register_expect(SIZE_ACTIVE, 32'h0080_0080, 32'hffff_ffff, "SIZE_ACTIVE before a marker");
    register_expect(STATUS, 32'h4, 32'h4, "STATUS size change pending");
    reset_core(8);
    clocks(4);
    check_reset_values(1'b0);

    // Raise FRAMING with a short first step, then END and QUEUE_EMPTY with one step
    load_case("small", index);
    register_write(QUEUE0, 32'h1);
    source.misplace_after = 10;
    run_records(index, 0, 1, 1'b1);
    register_wait(IRQ_STATUS, 32'h301, 32'h3ff, "END0, FRAMING and QUEUE_EMPTY", 5000);
    register_expect(STEP_COUNT, 32'h1, 32'hffff_ffff, "STEP_COUNT after one step");
    register_expect(REMAINING0, 32'h0, 32'hffff_ffff, "REMAINING0 after a length of one");
    register_expect(REMAINING0 + 12'h4, 32'hffff, 32'hffff_ffff, "REMAINING1 after an empty queue");
    register_expect(QUEUE0, 32'h0, 32'h8000_0000, "QUEUE0 valid after its start");

    // Interrupt enables and write-one-to-clear
    register_write(IRQ_ENABLE, 32'h0);
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE zero");
    register_write(IRQ_ENABLE, 32'h100);
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b1)
      fail("irq low with FRAMING set and enabled");
    register_write(IRQ_STATUS, 32'h0);
    register_expect(IRQ_STATUS, 32'h301, 32'hffff_ffff, "IRQ_STATUS after writing zero");
    register_write(IRQ_STATUS, 32'h1);
    register_expect(IRQ_STATUS, 32'h300, 32'hffff_ffff, "IRQ_STATUS after clearing END0");
    register_write(IRQ_STATUS, 32'hffff_fcff);
    register_expect(IRQ_STATUS, 32'h300, 32'hffff_ffff, "IRQ_STATUS after writing the other bits");
    register_write(IRQ_STATUS, 32'h100);
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b0)
      fail("irq high after FRAMING was cleared");
    register_write(IRQ_ENABLE, 32'h200);
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b1)
      fail("irq low with QUEUE_EMPTY set and enabled");
    register_write(IRQ_STATUS, 32'h200);
    register_expect(IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS after clearing every bit");
    repeat (4) @(posedge axi_clk);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");
    note("interrupt status and enables checked");

    check_held_responses();
  endtask

  // Second accesses behind responses that the master holds back, also across a core reset
  task automatic check_held_responses();
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [1:0] first_response;
    logic [1:0] second_response;
    logic [31:0] data;
    bit aborted;

    // Read behind a held read response
    register_write(GATE_R, 32'h0001_2345);
    register_write(GATE_Z, 32'h0002_6789);
    axi.read_behind(GATE_R, GATE_Z, 24, first_data, first_response, second_data, second_response);
    if (first_response !== OKAY || first_data !== 32'h0001_2345 || second_response !== OKAY
        || second_data !== 32'h0002_6789)
      fail($sformatf("reads of GATE_R and GATE_Z behind a held response answered %b %h and %b %h", first_response,
                     first_data, second_response, second_data));
    axi.read_behind(GATE_Z, 12'h030, 24, first_data, first_response, second_data, second_response);
    if (first_response !== OKAY || first_data !== 32'h0002_6789 || second_response !== SLVERR
        || second_data !== 32'h0)
      fail($sformatf("reads of GATE_Z and 0x030 behind a held response answered %b %h and %b %h", first_response,
                     first_data, second_response, second_data));
    note("read behind a held read response waited for it");

    // Write behind a held write response
    axi.write_behind(GATE_NX, 32'h0003_1111, 4'b1111, GATE_NX, 32'h0004_2222, 4'b0011, 24, first_response,
                     second_response);
    if (first_response !== OKAY || second_response !== SLVERR)
      fail($sformatf("writes behind a held response answered %b and %b", first_response, second_response));
    register_expect(GATE_NX, 32'h0003_1111, 32'hffff_ffff, "GATE_NX after a held write response");
    axi.write_behind(12'h034, 32'h0, 4'b1111, GATE_NX, 32'h0005_3333, 4'b1111, 24, first_response, second_response);
    if (first_response !== SLVERR || second_response !== OKAY)
      fail($sformatf("writes behind a held response answered %b and %b", first_response, second_response));
    register_expect(GATE_NX, 32'h0005_3333, 32'hffff_ffff, "GATE_NX after a write behind a held response");
    note("write behind a held write response waited for it");

    // Read while a write response is held
    fork
      axi.write_behind(GATE_NH, 32'h0006_4444, 4'b1111, GATE_NH, 32'h0007_5555, 4'b1111, 60, first_response,
                       second_response);
      begin
        while (!axi.holding && !failed)
          @(posedge axi_clk);
        repeat (4) @(posedge axi_clk);
        axi.read(GATE_R, data, second_response, aborted);
        if (aborted || second_response !== OKAY || data !== 32'h0001_2345)
          fail($sformatf("read while a write response was held answered %b with %h", second_response, data));
      end
    join
    register_expect(GATE_NH, 32'h0007_5555, 32'hffff_ffff, "GATE_NH after two writes");
    note("read served beside a held write response");

    // Core reset while a read address waits behind a held response
    fork
      axi.read_behind(GATE_R, GATE_Z, 40, first_data, first_response, second_data, second_response);
      begin
        while (!axi.second_taken && !failed)
          @(posedge axi_clk);
        reset_core(8);
      end
    join
    if (first_response !== OKAY || first_data !== 32'h0001_2345 || second_response !== SLVERR)
      fail($sformatf("reads across a core reset answered %b %h and %b, expected OKAY %h and SLVERR", first_response,
                     first_data, second_response, 32'h0001_2345));
    note("read address waiting behind a held response answered SLVERR after a core reset");

    // Core reset between the address and the data of a write
    clocks(4);
    fork
      axi.write_split(GATE_NX, 32'h0008_6666, 16, first_response);
      begin
        while (!axi.address_taken && !failed)
          @(posedge axi_clk);
        reset_core(8);
      end
    join
    if (first_response !== SLVERR)
      fail($sformatf("write whose address met a core reset answered %b", first_response));
    note("write with its address taken before a core reset answered SLVERR");
    clocks(4);
    register_expect(ID, 32'h4752_0000 | columns, 32'hffff_ffff, "ID after the core resets");
  endtask
