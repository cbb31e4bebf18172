diff -ru a/tb/dewberry_gru_tb.sv b/tb/dewberry_gru_tb.sv
--- a/tb/dewberry_gru_tb.sv
+++ b/tb/dewberry_gru_tb.sv
@@ -317,6 +317,73 @@
     irq_watching = 1'b1;
   endfunction
 
+  // Frame headers around a SIZE write
+  // While blocking, frame_in_ready must stay low from the first rise of bvalid until the next marker goes
+  // out, or with release_at_response until bvalid rises again.
+  bit header_watching;
+  bit header_blocking;
+  bit blocking_wanted;
+  bit release_at_response;
+  logic bvalid_before;
+  longint response_cycle;
+  longint block_cycle;
+  longint release_cycle;
+  longint header_offer_cycle;
+  longint header_take_cycle;
+
+  always @(posedge clk) begin
+    if (header_watching) begin
+      if (s_axi_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
+        response_cycle = cycle;
+        if (blocking_wanted && block_cycle < 0) begin
+          block_cycle = cycle;
+          header_blocking = 1'b1;
+        end else if (header_blocking && release_at_response) begin
+          header_blocking = 1'b0;
+          release_cycle = cycle;
+        end
+      end
+      bvalid_before = s_axi_bvalid;
+
+      if (header_blocking && frame_in_ready !== 1'b0) begin
+        if (frame_in_valid === 1'b1)
+          fail($sformatf("frame header taken %0d cycles after bvalid of the SIZE write rose, with the size change pending",
+                         cycle - block_cycle));
+        else
+          fail($sformatf("frame_in_ready high %0d cycles after bvalid of the SIZE write rose, with the size change pending",
+                         cycle - block_cycle));
+      end
+      if (header_offer_cycle < 0 && frame_in_valid === 1'b1)
+        header_offer_cycle = cycle;
+      if (header_take_cycle < 0 && frame_in_valid === 1'b1 && frame_in_ready === 1'b1)
+        header_take_cycle = cycle;
+
+      // The marker reaches the engine after this cycle, so the block holds through it
+      if (header_blocking && !release_at_response && weight_in_valid === 1'b1 && weight_in_first === 1'b1) begin
+        header_blocking = 1'b0;
+        release_cycle = cycle;
+      end
+    end
+  end
+
+  function automatic void watch_headers(bit blocking, bit at_response);
+    blocking_wanted = blocking;
+    release_at_response = at_response;
+    header_blocking = 1'b0;
+    bvalid_before = s_axi_bvalid;
+    response_cycle = -1;
+    block_cycle = -1;
+    release_cycle = -1;
+    header_offer_cycle = -1;
+    header_take_cycle = -1;
+    header_watching = 1'b1;
+  endfunction
+
+  function automatic void stop_header_watch();
+    header_watching = 1'b0;
+    header_blocking = 1'b0;
+  endfunction
+
   // Register operations, served in order by one process
   localparam int OPERATION_WRITE = 0;
   localparam int OPERATION_READ = 1;
@@ -949,6 +1016,8 @@
     pause_headers = 0;
     irq_watching = 1'b0;
     irq_seen_cycle = -1;
+    header_watching = 1'b0;
+    header_blocking = 1'b0;
     cycle = 0;
 
     if (!$value$plusargs("seed=%d", seed))
@@ -970,9 +1039,20 @@
       "axi_reset": test_axi_reset();
       "resets": test_resets();
       "framing": test_framing();
-      "sizechange": test_sizechange();
+      // Sign-off takes twelve runs at most, so the two runs of release 1.3 follow two older ones
+      "sizechange": begin
+        test_sizechange();
+        pause_stream();
+        test_size_block();
+      end
       "registers": test_registers();
-      "saturation": test_saturation();
+      "saturation": begin
+        test_saturation();
+        pause_stream();
+        test_step_end();
+      end
+      "sizeblock": test_size_block();
+      "stepend": test_step_end();
       default: fail($sformatf("unknown run %s", test));
     endcase
 
diff -ru a/tb/dewberry_gru_tb_tests.svh b/tb/dewberry_gru_tb_tests.svh
--- a/tb/dewberry_gru_tb_tests.svh
+++ b/tb/dewberry_gru_tb_tests.svh
@@ -1018,3 +1018,317 @@
     run_records(again, 0, 1, 1'b1);
     note("no SATURATED after the core reset");
   endtask
+
+  // Size change block
+  function automatic logic [31:0] size_word(int index);
+    return (case_inputs[index][0] << 16) | case_hidden[index][0];
+  endfunction
+
+  // Expect the steps of a run of records again, and return the last one
+  function automatic int expect_again(int first, int last);
+    int step;
+    for (int record = first; record <= last; record++) begin
+      step = sink.add_step(sink.step_first[record_step[record]], sink.step_words[record_step[record]],
+                           $sformatf("%s again", sink.step_name[record_step[record]]));
+      sink.step_saturated[step] = record_saturated[record];
+    end
+    sink.restart(step - (last - first));
+    sink.limit = step + 1;
+    return step;
+  endfunction
+
+  // Time a write from a falling clk edge before an axi_clk edge to the rise of its bvalid
+  task automatic time_write(output int latency);
+    longint started;
+    watch_headers(1'b0, 1'b0);
+    @(negedge clk iff axi_clk === 1'b0);
+    started = cycle;
+    axi.start_write(STALL_LEVEL, 32'h40, 4'b1111);
+    while (axi.write_busy && !failed)
+      @(posedge clk);
+    stop_header_watch();
+    latency = int'(response_cycle - started);
+    note($sformatf("bvalid rises %0d cycles after a write leaves", latency));
+  endtask
+
+  // Write SIZE with a read of STATUS one AXI cycle behind, which the slave serves next, and send a
+  // frame so that its header is offered offset cycles after bvalid rises
+  task automatic write_size(logic [31:0] sizes, int frame, int offset, int latency, logic pending);
+    longint started;
+    @(negedge clk iff axi_clk === 1'b0);
+    started = cycle;
+    axi.start_write(SIZE, sizes, 4'b1111);
+    @(negedge clk iff axi_clk === 1'b0);
+    axi.start_read(STATUS);
+    if (frame >= 0) begin
+      while (cycle < started + latency + offset - 1 && !failed)
+        @(negedge clk);
+      dma.send(frame);
+    end
+    while ((axi.write_busy || axi.read_busy) && !failed)
+      @(posedge clk);
+    if (axi.write_aborted || axi.write_response !== OKAY || axi.read_aborted || axi.read_response !== OKAY)
+      fail($sformatf("SIZE write answered %b, the STATUS read behind it %b", axi.write_response, axi.read_response));
+    else if (response_cycle - started != latency)
+      fail($sformatf("bvalid of the SIZE write rose %0d cycles after it left, not %0d as timed", response_cycle - started,
+                     latency));
+    else if (axi.read_data[2] !== pending)
+      fail($sformatf("STATUS reads %h in the read served right after the write of %h to SIZE, expected bit 2 at %b",
+                     axi.read_data, sizes, pending));
+  endtask
+
+  // Hold an offered header while the stream is stopped
+  task automatic hold_header(int offset, int from);
+    while (header_offer_cycle < 0 && !failed)
+      @(posedge clk);
+    if (header_offer_cycle - block_cycle != offset)
+      fail($sformatf("header offered %0d cycles after bvalid rose instead of %0d", header_offer_cycle - block_cycle,
+                     offset));
+    while (cycle < header_offer_cycle + 24 && !failed)
+      @(posedge clk);
+    register_expect(STATUS, 32'h4, 32'h4, "STATUS size change pending with the stream stopped");
+    register_expect(SIZE_ACTIVE, size_word(from), 32'hffff_ffff, "SIZE_ACTIVE with the stream stopped");
+  endtask
+
+  // Change sizes with a header offered offset cycles after bvalid, and apply them at the next marker
+  task automatic blocked_size_change(int from, int to, int offset, int latency);
+    int record;
+    int step;
+    longint started;
+
+    // Stop on the old sizes with the gates of the new frame
+    record = case_first_record[to];
+    wait_steps(sink.limit, patience_of(from));
+    pause_stream();
+    for (int g = 0; g < 4; g++)
+      register_write(GATE_R + 12'(4 * g), record_field(record, 4 + g));
+    register_expect(STATUS, 32'h0, 32'h4, "STATUS before the SIZE write");
+    step = expect_again(record, record);
+
+    // Write the sizes and offer the header
+    watch_headers(1'b1, 1'b0);
+    write_size(size_word(to), record_frame[record], offset, latency, 1'b1);
+    hold_header(offset, from);
+
+    // Apply at the marker
+    source.start(case_layer[to][0]);
+    started = cycle;
+    while (header_take_cycle < 0 && cycle < started + 2000 && !failed)
+      @(posedge clk);
+    stop_header_watch();
+    if (header_take_cycle < 0)
+      fail("header not taken after the marker that applies the new sizes");
+    register_expect(SIZE_ACTIVE, size_word(to), 32'hffff_ffff, "SIZE_ACTIVE after the marker");
+    register_expect(STATUS, 32'h0, 32'h4, "STATUS after the marker");
+    wait_steps(step + 1, patience_of(to));
+    case_now = to;
+    note($sformatf("H = %0d, X = %0d to H = %0d, X = %0d: header offered %0d cycles after bvalid, taken %0d cycles after the marker",
+                   case_hidden[from][0], case_inputs[from][0], case_hidden[to][0], case_inputs[to][0], offset,
+                   header_take_cycle - release_cycle));
+  endtask
+
+  // Cancel a pending change by writing the sizes in use
+  task automatic cancelled_size_change(int index, int other, int latency);
+    int record;
+    int step;
+
+    record = case_first_record[index];
+    wait_steps(sink.limit, patience_of(index));
+    pause_stream();
+    for (int g = 0; g < 4; g++)
+      register_write(GATE_R + 12'(4 * g), record_field(record, 4 + g));
+    step = expect_again(record, record);
+
+    // Pend a change with a header waiting
+    watch_headers(1'b1, 1'b1);
+    write_size(size_word(other), record_frame[record], 1, latency, 1'b1);
+    hold_header(1, index);
+
+    // Write the sizes in use
+    write_size(size_word(index), -1, 0, latency, 1'b0);
+    while (header_take_cycle < 0 && cycle < release_cycle + 40 && !failed)
+      @(posedge clk);
+    stop_header_watch();
+    if (header_take_cycle < 0 || header_take_cycle > release_cycle + 8)
+      fail($sformatf("header not taken within 8 cycles of bvalid of the write that cancelled the change (%0d)",
+                     header_take_cycle < 0 ? -1 : header_take_cycle - release_cycle));
+    register_expect(SIZE_ACTIVE, size_word(index), 32'hffff_ffff, "SIZE_ACTIVE after the cancel");
+    register_expect(STATUS, 32'h0, 32'h4, "STATUS after the cancel");
+
+    // Run the frame on the sizes in use
+    source.start(case_layer[index][0]);
+    wait_steps(step + 1, patience_of(index));
+    note($sformatf("change to H = %0d, X = %0d cancelled, header taken %0d cycles after bvalid of the cancel",
+                   case_hidden[other][0], case_inputs[other][0], header_take_cycle - release_cycle));
+  endtask
+
+  task automatic test_size_block();
+    int eight;
+    int sixteen;
+    int latency;
+
+    start_run(100000);
+    probe_pending_ready = 1'b0;
+    load_case("gatechange", sixteen);
+    load_case("small", eight);
+    sink.restart(record_steps_before[case_first_record[sixteen]]);
+    run_records(sixteen, 0, 1, 1'b1);
+    pause_stream();
+    time_write(latency);
+
+    // Both ways, header offered from the cycle in which bvalid rises
+    for (int offset = 0; offset < 8 && !failed; offset++) begin
+      if (offset % 2 == 0)
+        blocked_size_change(sixteen, eight, offset, latency);
+      else
+        blocked_size_change(eight, sixteen, offset, latency);
+    end
+    cancelled_size_change(sixteen, eight, latency);
+  endtask
+
+  // Step end
+  // Both frames of the case are sent again before the stream starts, so that the second step follows the
+  // first at once. A step that starts alone on a stopped stream ends on the same axi_clk phase whatever the
+  // phase of its stream, which would leave every other cycle of the step end out of reach of the reads.
+  function automatic string shows(bit shown);
+    if (shown)
+      return "shows";
+    return "does not show";
+  endfunction
+
+  task automatic step_end_pair(int index, int phase, int offset, logic [11:0] address, output logic [31:0] value,
+                               output logic [31:0] count, output longint ended, output longint accepted);
+    int prepare;
+    int ending;
+    int step;
+    longint start;
+
+    // Queue both frames on a stopped stream, with counts of 2 for rows 0 and 1
+    prepare = case_first_record[index];
+    ending = prepare + 1;
+    wait_steps(sink.limit, patience_of(index));
+    pause_stream();
+    for (int s = 0; s < 8; s++)
+      if (record_field(prepare, 8) >> s & 1)
+        register_write(QUEUE0 + 12'(4 * s), record_field(prepare, 9 + s));
+    register_write(IRQ_STATUS, 32'h7ff);
+    register_read(STEP_COUNT, count);
+    step = expect_again(prepare, ending);
+    dma.send(record_frame[prepare]);
+    dma.send(record_frame[ending]);
+    while (!dma.idle() && !failed)
+      @(posedge clk);
+
+    // Start the stream, then read on an axi_clk edge
+    if (offset > 0)
+      phase = offset % 2;
+    @(negedge clk iff axi_clk == phase[0]);
+    source.start(case_layer[index][0]);
+    @(posedge clk);
+    start = cycle;
+    if (offset > 0) begin
+      repeat (offset - 1)
+        @(posedge clk);
+      if (axi_clk !== 1'b0)
+        fail("the read would not leave on an axi_clk edge");
+      axi.start_read(address);
+    end
+    wait_steps(step + 1, patience_of(index));
+    while (axi.read_busy && !failed)
+      @(posedge clk);
+    if (offset > 0 && (axi.read_aborted || axi.read_response !== OKAY))
+      fail($sformatf("read of 0x%03h during the step answered %b", address, axi.read_response));
+    value = axi.read_data;
+    count++;
+    ended = sink.last_cycle[step] - start;
+    accepted = axi.accepted_cycle - start;
+  endtask
+
+  task automatic test_step_end();
+    localparam int SPAN = 12;
+    logic [11:0] address [4] = '{IRQ_STATUS, REMAINING0, REMAINING0 + 12'h4, STEP_COUNT};
+    string name [4] = '{"IRQ_STATUS", "REMAINING0", "REMAINING1", "STEP_COUNT"};
+    logic [31:0] old_value [4];
+    logic [31:0] new_value [4];
+    logic [31:0] value;
+    logic [31:0] count;
+    longint last_after [2];
+    longint ended;
+    longint accepted;
+    longint first_accepted;
+    int index;
+    int prepare;
+    int ending;
+    int estimate;
+    int offset;
+    bit shown [4];
+    bit previous;
+    bit first_side;
+
+    start_run(300000);
+    check_irq_line = 1'b1;
+    load_case("stepend", index);
+    prepare = case_first_record[index];
+    ending = prepare + 1;
+    sink.restart(record_steps_before[prepare]);
+    run_case(index);
+
+    // Values before and after the second step's end
+    old_value[0] = 32'h0;
+    new_value[0] = record_field(ending, 17) | (record_saturated[ending] ? SATURATED : 32'h0);
+    for (int s = 0; s < 2; s++) begin
+      old_value[1 + s] = record_field(prepare, 20 + s);
+      new_value[1 + s] = record_field(ending, 20 + s);
+    end
+
+    // Time the step on both phases
+    for (int phase = 0; phase < 2; phase++) begin
+      step_end_pair(index, phase, 0, IRQ_STATUS, value, count, last_after[phase], accepted);
+      register_expect(IRQ_STATUS, new_value[0], 32'hffff_ffff, "IRQ_STATUS after the step end");
+    end
+    estimate = int'(last_after[0]) - 30;
+    note($sformatf("last state word %0d and %0d cycles after the stream start on the two phases, reads from %0d to %0d",
+                   last_after[0], last_after[1], estimate, estimate + SPAN - 1));
+
+    // Four reads at each offset, one per repeated step
+    for (int k = 0; k < SPAN && !failed; k++) begin
+      offset = estimate + k;
+      for (int r = 0; r < 4 && !failed; r++) begin
+        step_end_pair(index, 0, offset, address[r], value, count, ended, accepted);
+        if (r == 3) begin
+          old_value[3] = count;
+          new_value[3] = count + 1;
+        end
+        if (r == 0)
+          first_accepted = accepted;
+        if (ended != last_after[offset % 2])
+          fail($sformatf("the repeated step ended %0d cycles after its start, before %0d", ended, last_after[offset % 2]));
+        else if (accepted != first_accepted)
+          fail($sformatf("the read of %s was taken %0d cycles after the start, that of IRQ_STATUS %0d", name[r], accepted,
+                         first_accepted));
+        else if (value !== old_value[r] && value !== new_value[r])
+          fail($sformatf("%s read %0d cycles after the stream start gave %h, expected %h before the step end or %h after it",
+                         name[r], offset, value, old_value[r], new_value[r]));
+        shown[r] = value === new_value[r];
+      end
+      for (int r = 1; r < 4 && !failed; r++)
+        if (shown[r] != shown[0])
+          fail($sformatf("reads %0d cycles after the stream start: %s %s the step end and %s %s it", offset, name[0],
+                         shows(shown[0]), name[r], shows(shown[r])));
+      if (failed)
+        break;
+      if (k == 0)
+        first_side = shown[0];
+      else if (previous && !shown[0])
+        fail($sformatf("reads %0d cycles after the start landed before the step end, earlier ones after it", offset));
+      previous = shown[0];
+      if (shown[0])
+        note($sformatf("reads %0d cycles after the stream start, address taken after %0d: all four show the step end",
+                       offset, first_accepted));
+      else
+        note($sformatf("reads %0d cycles after the stream start, address taken after %0d: none shows the step end",
+                       offset, first_accepted));
+    end
+    if (!failed && (first_side || !previous))
+      fail("the reads did not reach both sides of the step end, so the check did not run");
+  endtask
