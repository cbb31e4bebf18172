diff --git a/tb/dewberry_gru_tb.sv b/tb/dewberry_gru_tb.sv
index 3f73216..0cbec4f 100644
--- a/tb/dewberry_gru_tb.sv
+++ b/tb/dewberry_gru_tb.sv
@@ -22,6 +22,8 @@ module dewberry_gru_tb;
   localparam logic [11:0] QUEUE0 = 12'h040;
   localparam logic [11:0] REMAINING0 = 12'h060;
 
+  localparam logic [31:0] SATURATED = 32'h400;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -36,6 +38,7 @@ module dewberry_gru_tb;
   localparam int RECORD_WORDS = 32;
 
   // Run state
+  string case_folder;
   int columns;
   bit reset_seen;
   int case_now;
@@ -298,6 +301,22 @@ module dewberry_gru_tb;
       fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
   end
 
+  // First cycle in which irq shows a given level since the watch began
+  bit irq_watching;
+  logic irq_wanted;
+  longint irq_seen_cycle;
+
+  always @(posedge clk) begin
+    if (irq_watching && irq_seen_cycle < 0 && irq === irq_wanted)
+      irq_seen_cycle = cycle;
+  end
+
+  function automatic void watch_irq(logic level);
+    irq_wanted = level;
+    irq_seen_cycle = -1;
+    irq_watching = 1'b1;
+  endfunction
+
   // Register operations, served in order by one process
   localparam int OPERATION_WRITE = 0;
   localparam int OPERATION_READ = 1;
@@ -371,6 +390,8 @@ module dewberry_gru_tb;
     queue_operation(OPERATION_WRITE, address, data, '0, 4'b1111, OKAY, 1'b0,
                     $sformatf("write of %h to 0x%03h", data, address));
     registers_done();
+    if (address == IRQ_STATUS && (data & SATURATED) != 0)
+      sink.saturation_seen = 1'b0;
   endtask
 
   task automatic register_read(logic [11:0] address, output logic [31:0] data);
@@ -464,7 +485,9 @@ module dewberry_gru_tb;
   int record_steps_before [RECORDS];
   int records_used;
 
-  string file_kinds [5] = '{"cfg", "weights", "frames", "steps", "expect"};
+  bit record_saturated [RECORDS];
+
+  string file_kinds [6] = '{"cfg", "weights", "frames", "steps", "expect", "saturation"};
 
   function automatic bit file_exists(string path);
     int fd;
@@ -479,13 +502,14 @@ module dewberry_gru_tb;
     string prefix;
     logic [31:0] config_word [16];
     logic [31:0] steps [int];
+    logic [31:0] saturation [int];
     int index;
     int frame_base;
     int state_base;
     int frame_position;
     int state_position;
 
-    prefix = {"tests/cases/", name};
+    prefix = {case_folder, "/", name};
     foreach (config_word[i])
       config_word[i] = '0;
     foreach (file_kinds[k])
@@ -528,6 +552,11 @@ module dewberry_gru_tb;
     frame_base = dma.add_words({prefix, ".frames.hex"}, config_word[3]);
     state_base = sink.add_words({prefix, ".expect.hex"}, config_word[4]);
     $readmemh({prefix, ".steps.hex"}, steps, 0, RECORD_WORDS * case_records[index] - 1);
+    $readmemh({prefix, ".saturation.hex"}, saturation, 0, case_records[index] - 1);
+    if (saturation.size() != case_records[index]) begin
+      fail($sformatf("case %s has %0d saturation flags for %0d frames", name, saturation.size(), case_records[index]));
+      return 0;
+    end
     case_first_record[index] = records_used;
     frame_position = 0;
     state_position = 0;
@@ -540,9 +569,12 @@ module dewberry_gru_tb;
       frame_position += steps[RECORD_WORDS * r + 2];
       record_steps_before[global] = sink.step_count;
       record_step[global] = -1;
-      if (steps[RECORD_WORDS * r + 3] != 0)
+      record_saturated[global] = saturation[r][0];
+      if (steps[RECORD_WORDS * r + 3] != 0) begin
         record_step[global] = sink.add_step(state_base + state_position, steps[RECORD_WORDS * r + 3],
                                             $sformatf("%s frame %0d", name, r));
+        sink.step_saturated[record_step[global]] = record_saturated[global];
+      end
       state_position += steps[RECORD_WORDS * r + 3];
     end
     records_used += case_records[index];
@@ -655,16 +687,27 @@ module dewberry_gru_tb;
     segment_now = segment;
   endtask
 
+  // Expected SATURATED, from the model's flags of the steps checked since the last clear
+  function automatic logic [31:0] saturation_expected();
+    return sink.saturation_seen ? SATURATED : 32'h0;
+  endfunction
+
+  task automatic check_saturation(string what);
+    register_expect(IRQ_STATUS, saturation_expected(), SATURATED, what);
+  endtask
+
   // Compare the registers that a check record gives, then clear IRQ_STATUS
   task automatic check_record(int record);
     logic [31:0] data;
     logic [31:0] status;
     logic [31:0] framing;
+    logic [31:0] expected;
     register_read(IRQ_STATUS, status);
     // Misplaced markers may have set FRAMING, which the case files do not count
     framing = allow_framing ? 32'h100 : 32'h0;
-    if ((status & ~framing) !== record_field(record, 17))
-      fail($sformatf("IRQ_STATUS reads %h after record %0d, expected %h", status, record, record_field(record, 17)));
+    expected = record_field(record, 17) | saturation_expected();
+    if ((status & ~framing) !== expected)
+      fail($sformatf("IRQ_STATUS reads %h after record %0d, expected %h", status, record, expected));
     register_expect(STATUS, record_field(record, 18) << 16, 32'h00ff_0000, "STATUS queue valid bits");
     register_expect(STEP_COUNT, record_field(record, 19) + step_count_base, 32'hffff_ffff, "STEP_COUNT");
     for (int s = 0; s < 8; s++)
@@ -904,6 +947,8 @@ module dewberry_gru_tb;
     allow_framing = 1'b0;
     pause_after_case = 1'b0;
     pause_headers = 0;
+    irq_watching = 1'b0;
+    irq_seen_cycle = -1;
     cycle = 0;
 
     if (!$value$plusargs("seed=%d", seed))
@@ -911,6 +956,8 @@ module dewberry_gru_tb;
     void'($urandom(seed));
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     note($sformatf("run %s, seed %0d, clk period %0.4f ns", test, seed, period_ns));
 
     case (test)
@@ -925,6 +972,7 @@ module dewberry_gru_tb;
       "framing": test_framing();
       "sizechange": test_sizechange();
       "registers": test_registers();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown run %s", test));
     endcase
 
diff --git a/tb/dewberry_gru_tb_tests.svh b/tb/dewberry_gru_tb_tests.svh
index ff9349c..21f0c93 100644
--- a/tb/dewberry_gru_tb_tests.svh
+++ b/tb/dewberry_gru_tb_tests.svh
@@ -110,6 +110,7 @@
       end
     join
     note($sformatf("stall_out high in %0d cycles, longest %0d", source.stall_cycles, source.longest_stall_run));
+    check_saturation("SATURATED after frame 0");
   endtask
 
   // Check that an idle engine keeps the stream moving
@@ -182,7 +183,7 @@
     load_case("utterances", index);
     check_irq_line = 1'b1;
     check_queue_reads = 1'b1;
-    register_write(IRQ_ENABLE, 32'h3ff);
+    register_write(IRQ_ENABLE, 32'h7ff);
     dma.gap_percent = 30;
     sink.ready_percent = 60;
     source.gap_percent = 10;
@@ -244,6 +245,7 @@
     register_wait(STATUS, 32'h2, 32'h2, "framing after the core reset", 100000);
     note("engine framed again at the next step marker");
     run_records(again, 1, 2, 1'b1);
+    check_saturation("SATURATED after the rejoin");
   endtask
 
   // AXI reset alone in mid-traffic
@@ -560,7 +562,7 @@
                       $sformatf("GATE %0d pattern", g));
     end
     register_write(IRQ_ENABLE, 32'hffff_ffff);
-    register_expect(IRQ_ENABLE, 32'h3ff, 32'hffff_ffff, "IRQ_ENABLE");
+    register_expect(IRQ_ENABLE, 32'h7ff, 32'hffff_ffff, "IRQ_ENABLE");
     register_write(IRQ_ENABLE, 32'h0);
     for (int s = 0; s < 8; s++) begin
       register_write(QUEUE0 + 12'(4 * s), 32'h7fff_1230 + s);
@@ -633,9 +635,9 @@
     if (irq !== 1'b1)
       fail("irq low with FRAMING set and enabled");
     register_write(IRQ_STATUS, 32'h0);
-    register_expect(IRQ_STATUS, 32'h301, 32'hffff_ffff, "IRQ_STATUS after writing zero");
+    register_expect(IRQ_STATUS, 32'h301 | saturation_expected(), 32'hffff_ffff, "IRQ_STATUS after writing zero");
     register_write(IRQ_STATUS, 32'h1);
-    register_expect(IRQ_STATUS, 32'h300, 32'hffff_ffff, "IRQ_STATUS after clearing END0");
+    register_expect(IRQ_STATUS, 32'h300 | saturation_expected(), 32'hffff_ffff, "IRQ_STATUS after clearing END0");
     register_write(IRQ_STATUS, 32'hffff_fcff);
     register_expect(IRQ_STATUS, 32'h300, 32'hffff_ffff, "IRQ_STATUS after writing the other bits");
     register_write(IRQ_STATUS, 32'h100);
@@ -738,3 +740,281 @@
     clocks(4);
     register_expect(ID, 32'h4752_0000 | columns, 32'hffff_ffff, "ID after the core resets");
   endtask
+
+  // Saturation status
+  // Run a record's frame again on a quiet engine, with the stream started on a chosen phase of axi_clk.
+  // With access_after above 0, a write of END0 and SATURATED to IRQ_STATUS, or a read of it, raises its
+  // valid that many cycles after the first weight word, and the phase follows from that count.
+  task automatic repeat_record(int index, int record, int phase, int access_after, bit access_write,
+                               logic [31:0] enable, output longint irq_after, output longint last_after,
+                               output logic [31:0] raced, output logic [31:0] status);
+    int step;
+    longint start;
+
+    // Clear the status and write the queues
+    wait_steps(sink.step_count, patience_of(index));
+    pause_stream();
+    register_write(IRQ_STATUS, 32'h7ff);
+    register_write(IRQ_ENABLE, enable);
+    for (int s = 0; s < 8; s++)
+      if (record_field(record, 8) >> s & 1)
+        register_write(QUEUE0 + 12'(4 * s), record_field(record, 9 + s));
+
+    // Expect the same state again
+    step = sink.add_step(sink.step_first[record_step[record]], sink.step_words[record_step[record]],
+                         $sformatf("%s again", sink.step_name[record_step[record]]));
+    sink.step_saturated[step] = record_saturated[record];
+    sink.limit = step + 1;
+    dma.send(record_frame[record]);
+    while (!dma.idle() && !failed)
+      @(posedge clk);
+
+    // Start the stream
+    if (access_after > 0)
+      phase = access_after % 2;
+    @(negedge clk iff axi_clk == phase[0]);
+    source.start(case_layer[index][segment_now]);
+    @(posedge clk);
+    start = cycle;
+    watch_irq(1'b1);
+
+    // Access on an axi_clk edge
+    if (access_after > 0) begin
+      repeat (access_after - 1)
+        @(posedge clk);
+      if (axi_clk !== 1'b0)
+        fail("the access to IRQ_STATUS would not leave on an axi_clk edge");
+      if (access_write)
+        axi.start_write(IRQ_STATUS, 32'h401, 4'b1111);
+      else
+        axi.start_read(IRQ_STATUS);
+    end
+
+    // Results
+    wait_steps(step + 1, patience_of(index));
+    while ((axi.write_busy || axi.read_busy) && !failed)
+      @(posedge clk);
+    if (access_after > 0 && (access_write ? axi.write_aborted || axi.write_response !== OKAY
+                                          : axi.read_aborted || axi.read_response !== OKAY))
+      fail("access to IRQ_STATUS during the step failed");
+    raced = axi.read_data;
+    irq_after = irq_seen_cycle < 0 ? -1 : irq_seen_cycle - start;
+    last_after = sink.last_cycle[step] - start;
+    irq_watching = 1'b0;
+    register_read(IRQ_STATUS, status);
+  endtask
+
+  // Begin a record's step on the case's second image, whose every sum clips, and misplace a marker after
+  // a given word, so that the engine drops those passes and restarts on the first image
+  task automatic restart_on_decoy(int index, int record, int words);
+    wait_steps(record_steps_before[record], patience_of(index));
+    pause_stream();
+    sink.limit = record_step[record] + 1;
+    dma.send(record_frame[record]);
+    while (!dma.idle() && !failed)
+      @(posedge clk);
+    source.misplace_after = words;
+    source.misplace_layer = case_layer[index][0];
+    source.start(case_layer[index][1]);
+    while (source.misplace_after >= 0 && !failed)
+      @(posedge clk);
+    if (sink.steps_done != record_step[record] || sink.next_word != 0)
+      fail("the misplaced marker did not fall inside the step on the decoy image");
+
+    // Check the restarted step
+    wait_steps(record_step[record] + 1, patience_of(index));
+    register_expect(IRQ_STATUS, 32'h100, 32'h100, "FRAMING after the misplaced marker");
+    allow_framing = 1'b1;
+    check_record(record);
+    allow_framing = 1'b0;
+    note($sformatf("%s restarted after %0d words of the decoy image", sink.step_name[record_step[record]], words));
+  endtask
+
+  task automatic test_saturation();
+    localparam int SPAN = 11;
+    int lanes;
+    int edges;
+    int again;
+    int first;
+    int cycle_record;
+    int offset;
+    longint irq_after [2][2];
+    longint last_after [2];
+    longint ended;
+    longint clear_after;
+    longint estimate;
+    longint reset_cycle;
+    longint markers;
+    longint unused;
+    logic [31:0] status;
+    logic [31:0] raced;
+    logic [31:0] set_value;
+    logic [31:0] early;
+    logic [31:0] late;
+    logic [31:0] outcome;
+    logic [31:0] first_outcome;
+    logic [31:0] previous;
+
+    start_run(200000);
+    load_case("clipping", lanes);
+    first = case_first_record[lanes];
+    check_irq_line = 1'b1;
+    register_write(IRQ_ENABLE, 32'h7ff);
+
+    // One lane and row, then inactive rows
+    run_records(lanes, 0, 2, 1'b1);
+    note("one clipping row in one lane sets SATURATED, inactive rows leave it clear");
+
+    // Back-to-back steps, clip in the second
+    register_write(IRQ_ENABLE, SATURATED);
+    watch_irq(1'b1);
+    run_records(lanes, 2, 4, 1'b1);
+    irq_watching = 1'b0;
+    if (irq_seen_cycle < 0 || irq_seen_cycle <= sink.last_cycle[record_step[first + 2]]
+        || irq_seen_cycle > sink.last_cycle[record_step[first + 3]])
+      fail($sformatf("irq from SATURATED in cycle %0d, expected after cycle %0d and by cycle %0d", irq_seen_cycle,
+                     sink.last_cycle[record_step[first + 2]], sink.last_cycle[record_step[first + 3]]));
+    else
+      note($sformatf("SATURATED came with the second of two back-to-back steps, irq in cycle %0d", irq_seen_cycle));
+
+    // irq edges of END0 and SATURATED
+    register_write(IRQ_ENABLE, 32'h7ff);
+    cycle_record = first + 4;
+    run_records(lanes, 4, 5, 1'b1);
+    set_value = record_field(cycle_record, 17) | SATURATED;
+    for (int phase = 0; phase < 2; phase++)
+      for (int bit_select = 0; bit_select < 2; bit_select++) begin
+        repeat_record(lanes, cycle_record, phase, 0, 1'b0, bit_select ? SATURATED : 32'h1,
+                      irq_after[phase][bit_select], ended, raced, status);
+        if (bit_select == 0)
+          last_after[phase] = ended;
+        else if (ended != last_after[phase])
+          fail($sformatf("the repeated step ended %0d cycles after its start, before %0d", ended, last_after[phase]));
+        if (status !== set_value)
+          fail($sformatf("IRQ_STATUS reads %h after the repeated step, expected %h", status, set_value));
+        if (irq_after[phase][bit_select] < 0)
+          fail($sformatf("irq did not rise with IRQ_ENABLE %h", bit_select ? SATURATED : 32'h1));
+      end
+    for (int phase = 0; phase < 2; phase++)
+      if (irq_after[phase][0] != irq_after[phase][1])
+        fail($sformatf("on phase %0d irq rose %0d cycles after the stream start from END0 and %0d from SATURATED",
+                       phase, irq_after[phase][0], irq_after[phase][1]));
+    note($sformatf("irq rose %0d and %0d cycles after the stream start on the two phases, from END0 and SATURATED alike",
+                   irq_after[0][0], irq_after[1][0]));
+
+    // Clear SATURATED alone
+    register_write(IRQ_STATUS, 32'hffff_fbff);
+    register_expect(IRQ_STATUS, SATURATED, 32'hffff_ffff, "IRQ_STATUS after writing every bit but SATURATED");
+    repeat (4) @(posedge axi_clk);
+    if (irq !== 1'b1)
+      fail("irq low with SATURATED set and enabled");
+
+    // Time the clear through irq, to place the accesses below around the set
+    @(negedge axi_clk);
+    clear_after = cycle + 1;
+    watch_irq(1'b0);
+    axi.start_write(IRQ_STATUS, SATURATED, 4'b1111);
+    while ((axi.write_busy || irq_seen_cycle < 0) && !failed)
+      @(posedge clk);
+    clear_after = irq_seen_cycle - clear_after;
+    irq_watching = 1'b0;
+    sink.saturation_seen = 1'b0;
+    register_expect(IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS after clearing SATURATED");
+    estimate = irq_after[0][1] - clear_after - SPAN / 2;
+    note($sformatf("irq falls %0d cycles after a clearing write leaves, accesses from %0d to %0d cycles after the start",
+                   clear_after, estimate, estimate + SPAN - 1));
+
+    // Writes, then reads, raced against the set
+    // Each access leaves one cycle later than the one before. END0 and SATURATED must agree in every
+    // result, and the accesses must reach both sides of the set.
+    for (int write_access = 1; write_access >= 0 && !failed; write_access--) begin
+      early = write_access ? set_value : 32'h0;
+      late = write_access ? 32'h0 : set_value;
+      for (int k = 0; k < SPAN && !failed; k++) begin
+        offset = int'(estimate) + k;
+        repeat_record(lanes, cycle_record, 0, offset, write_access, 32'h0, unused, ended, raced, status);
+        outcome = write_access ? status : raced;
+        if (k == 0)
+          first_outcome = outcome;
+        if (ended != last_after[offset % 2])
+          fail($sformatf("the repeated step ended %0d cycles after its start, before %0d", ended, last_after[offset % 2]));
+        else if (outcome !== early && outcome !== late)
+          fail($sformatf("a %s of IRQ_STATUS %0d cycles after the start gave %h, expected %h or %h",
+                         access_name(write_access), offset, outcome, early, late));
+        else if (k > 0 && outcome === early && previous === late)
+          fail($sformatf("a %s %0d cycles after the start landed before the set, an earlier one after it",
+                         access_name(write_access), offset));
+        else if (!write_access && status !== set_value)
+          fail($sformatf("IRQ_STATUS reads %h after the step, expected %h", status, set_value));
+        previous = outcome;
+      end
+      if (!failed && (first_outcome !== early || previous !== late))
+        fail($sformatf("the %ss did not reach both sides of the set, so the race was not checked",
+                       access_name(write_access)));
+      note($sformatf("END0 and SATURATED agree in every %s raced against the set", access_name(write_access)));
+    end
+    register_write(IRQ_STATUS, 32'h7ff);
+    register_write(IRQ_ENABLE, 32'h7ff);
+
+    // Row leaving, row joining
+    load_case("clipedges", edges);
+    first = case_first_record[edges];
+    run_records(edges, 0, 5, 1'b1);
+    note("row set edges checked in group 0");
+
+    // Restarts after clipping passes
+    register_write(STALL_LEVEL, 32'd480);
+    restart_on_decoy(edges, first + 5, 168);
+    restart_on_decoy(edges, first + 6, 168);
+
+    // Core reset mid-pass on the decoy
+    pause_stream();
+    sink.limit = sink.steps_done;
+    dma.send(record_frame[first]);
+    while (!dma.idle() && !failed)
+      @(posedge clk);
+    markers = source.markers_sent;
+    source.start(case_layer[edges][1]);
+    while (source.position < 90 && !failed)
+      @(posedge clk);
+    if (source.markers_sent != markers + 1)
+      fail("the stream left the decoy step before the core reset");
+    note("core reset in the middle of a step whose every sum clips");
+    source.pause_at_marker = 1'b1;
+
+    // Read waiting through the reset
+    fork
+      begin
+        @(posedge clk);
+        rst_n <= 1'b0;
+        clocks(8);
+        rst_n <= 1'b1;
+        reset_cycle = cycle;
+      end
+      begin
+        clocks(4);
+        dma.drop();
+        @(negedge axi_clk);
+        axi.start_read(IRQ_STATUS);
+      end
+    join
+    while (axi.read_busy && !failed)
+      @(posedge clk);
+    if (axi.read_aborted || axi.read_response !== OKAY || axi.read_data !== 32'h0)
+      fail($sformatf("IRQ_STATUS read across the core reset answered %b with %h", axi.read_response, axi.read_data));
+    else
+      note($sformatf("IRQ_STATUS read 0, address taken %0d cycles after the core reset", axi.accepted_cycle - reset_cycle));
+    for (int i = 0; i < 4; i++)
+      check_saturation("SATURATED after the core reset");
+    sink.restart(sink.step_count);
+    sink.limit = sink.step_count;
+    case_now = -1;
+    segment_now = -1;
+    check_reset_values(1'b1);
+
+    // No late flag after the reset
+    register_write(IRQ_ENABLE, 32'h7ff);
+    load_case("clipedges", again);
+    run_records(again, 0, 1, 1'b1);
+    note("no SATURATED after the core reset");
+  endtask
diff --git a/tb/gru_tb_state_sink.sv b/tb/gru_tb_state_sink.sv
index f15da1a..5e071d2 100644
--- a/tb/gru_tb_state_sink.sv
+++ b/tb/gru_tb_state_sink.sv
@@ -21,6 +21,7 @@ module gru_tb_state_sink
   int step_first [STEPS];
   int step_words [STEPS];
   string step_name [STEPS];
+  bit step_saturated [STEPS];
   int step_count;
 
   // Controls
@@ -32,6 +33,7 @@ module gru_tb_state_sink
   int steps_done;
   longint last_cycle [STEPS];
   longint words_taken;
+  bit saturation_seen;
 
   logic held_valid;
   logic [63:0] held_data;
@@ -45,6 +47,7 @@ module gru_tb_state_sink
     next_word = 0;
     steps_done = 0;
     words_taken = 0;
+    saturation_seen = 1'b0;
     held_valid = 1'b0;
     state_out_ready = 1'b0;
   end
@@ -75,6 +78,7 @@ module gru_tb_state_sink
     step_first[step_count] = first;
     step_words[step_count] = words;
     step_name[step_count] = name;
+    step_saturated[step_count] = 1'b0;
     step_count++;
     return step_count - 1;
   endfunction
@@ -120,6 +124,7 @@ module gru_tb_state_sink
           if (next_word == step_words[steps_done]) begin
             last_cycle[steps_done] = cycle;
             note($sformatf("state of %s checked, %0d words", step_name[steps_done], next_word));
+            saturation_seen |= step_saturated[steps_done];
             next_word = 0;
             steps_done++;
           end
@@ -127,6 +132,10 @@ module gru_tb_state_sink
       end
     end
 
+    // Follow SATURATED as the model sets it, step by step since the last clear
+    if (!rst_n)
+      saturation_seen = 1'b0;
+
     // Check that a word waiting for ready holds
     if (held_valid && rst_n) begin
       if (!state_out_valid || state_out_data !== held_data || state_out_last !== held_last)
diff --git a/tb/gru_tb_weight_source.sv b/tb/gru_tb_weight_source.sv
index 622e970..4c72ffd 100644
--- a/tb/gru_tb_weight_source.sv
+++ b/tb/gru_tb_weight_source.sv
@@ -28,6 +28,7 @@ module gru_tb_weight_source
   int layer;
   int gap_percent;
   int misplace_after;
+  int misplace_layer;
   int misplace_rate;
   bit drop_marker;
   bit restart_next;
@@ -53,6 +54,7 @@ module gru_tb_weight_source
     layer = 0;
     gap_percent = 0;
     misplace_after = -1;
+    misplace_layer = -1;
     misplace_rate = 0;
     drop_marker = 1'b0;
     restart_next = 1'b0;
@@ -145,6 +147,10 @@ module gru_tb_weight_source
         position = 0;
         misplace_after = -1;
         restart_next = 1'b1;
+        if (misplace_layer >= 0) begin
+          layer = misplace_layer;
+          misplace_layer = -1;
+        end
       end else if (misplace_rate > 0 && $urandom_range(9999) < misplace_rate) begin
         position = 0;
         misplaced++;
