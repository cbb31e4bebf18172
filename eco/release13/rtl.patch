diff -ru base/rtl/dewberry_gru.sv new/rtl/dewberry_gru.sv
--- base/rtl/dewberry_gru.sv	2026-12-26 19:35:15.995836903 +0000
+++ new/rtl/dewberry_gru.sv	2026-12-26 20:27:32.801981846 +0000
@@ -67,6 +67,7 @@
   logic [9:0]  active_hidden;
   logic [8:0]  active_input;
   logic        size_pending;
+  logic        size_write;
   logic [9:0]  weight_words_long;
   logic [9:0]  weight_words_input;
   logic [9:0]  weight_words_hidden;
@@ -275,6 +276,7 @@
     .own_stall           (own_stall),
     .size_hidden         (size_hidden),
     .size_input          (size_input),
+    .size_write          (size_write),
     .framing_error       (framing_error),
     .framed              (framed),
     .active_hidden       (active_hidden),
@@ -364,6 +366,7 @@
     .active_hidden     (active_hidden),
     .active_input      (active_input),
     .size_pending      (size_pending),
+    .size_write        (size_write),
     .step_running      (step_running),
     .framed            (framed),
     .last_active       (last_active),
@@ -380,6 +383,7 @@
     .frame_in_ready    (frame_in_ready),
     .input_size        (active_input),
     .size_pending      (size_pending),
+    .size_write        (size_write),
     .frame_available   (frame_available),
     .frame_buffer      (frame_buffer),
     .frame_active      (frame_active),
diff -ru base/rtl/gru_frame_loader.sv new/rtl/gru_frame_loader.sv
--- base/rtl/gru_frame_loader.sv	2026-12-26 19:35:15.994623281 +0000
+++ new/rtl/gru_frame_loader.sv	2026-12-26 19:35:44.460985702 +0000
@@ -11,6 +11,7 @@
 
   input  logic [8:0]  input_size,
   input  logic        size_pending,
+  input  logic        size_write,
 
   output logic        frame_available,
   output logic        frame_buffer,
@@ -318,7 +319,8 @@
     held_count_next = held_count + 2'(header_accept) - 2'(frame_release);
   end
 
-  assign header_room = (held_count_next != 2'd2) & ~size_pending;
+  // No header from the cycle after a SIZE write until the new sizes are applied
+  assign header_room = (held_count_next != 2'd2) & ~size_pending & ~size_write;
   assign data_room = ~pending_valid_next & (~drain_valid_next | (fill_slot_next <= drain_index_next));
 
   always_ff @(posedge clk) begin
diff -ru base/rtl/gru_gate_unit.sv new/rtl/gru_gate_unit.sv
--- base/rtl/gru_gate_unit.sv	2026-12-26 19:35:15.996249284 +0000
+++ new/rtl/gru_gate_unit.sv	2026-12-26 19:35:50.692108721 +0000
@@ -148,16 +148,16 @@
     assign committed[c] = lane_saturated[c][commit_parity];
   end
 
-  // Report clipping at the end of its own step, in the cycle in which the END
-  // bits are set. Steps end in order, so a parity bit names the oldest step in flight.
+  // Report clipping at the end of its own step, in the cycle in which the END bits, the
+  // counts and STEP_COUNT are updated. Steps end in order, so a parity bit names the
+  // oldest step in flight.
+  assign step_commit = step_end;
+
   always_ff @(posedge clk) begin
-    if (reset) begin
-      step_commit <= 1'b0;
+    if (reset)
       commit_parity <= 1'b0;
-    end else begin
-      step_commit <= step_end;
+    else
       commit_parity <= commit_parity ^ step_commit;
-    end
   end
 
   assign saturated_set = step_commit & (|committed);
diff -ru base/rtl/gru_register_file.sv new/rtl/gru_register_file.sv
--- base/rtl/gru_register_file.sv	2026-12-26 19:35:15.996322271 +0000
+++ new/rtl/gru_register_file.sv	2026-12-26 19:35:44.459347115 +0000
@@ -38,6 +38,7 @@
   input  logic [9:0]            active_hidden,
   input  logic [8:0]            active_input,
   input  logic                  size_pending,
+  output logic                  size_write,
   input  logic                  step_running,
   input  logic                  framed,
   input  logic [7:0]            last_active,
@@ -88,6 +89,7 @@
   assign known = (word <= STEP_COUNT) | queue_word | remaining_word;
   assign full_strobe = (request_strobe == 4'b1111);
   assign write_enable = access & request_write & full_strobe;
+  assign size_write = write_enable & (word == SIZE);
 
   // Place scale in [15:0] and shift in [20:16]
   assign gate_r_word = {11'd0, gate_r.shift, gate_r.scale};
diff -ru base/rtl/gru_sequencer.sv new/rtl/gru_sequencer.sv
--- base/rtl/gru_sequencer.sv	2026-12-26 19:35:15.995189531 +0000
+++ new/rtl/gru_sequencer.sv	2026-12-26 19:35:50.499116130 +0000
@@ -151,8 +151,6 @@
   logic        count_update;
   logic [7:0]  update_rows;
   logic [7:0]  update_start;
-  logic [7:0]  ended_rows;
-  logic        end_check;
 
   // Start a step when its first word is in the buffer
   assign step_waiting = steps_written != steps_started;
@@ -388,13 +386,11 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       count_update <= 1'b0;
-      end_check <= 1'b0;
       ended_count <= '0;
       sent_count <= '0;
       out_start <= 1'b0;
     end else begin
       count_update <= wb_done;
-      end_check <= count_update;
       out_start <= wb_done;
       if (wb_done)
         ended_count <= ended_count + 3'd1;
@@ -452,14 +448,12 @@
   assign queue_empty_set = count_update & ((update_rows & update_start & ~queue_valid) != 8'd0);
   assign step_end = count_update;
 
-  always_ff @(posedge clk) begin
-    if (count_update)
-      ended_rows <= update_rows;
-  end
-
+  // A row ends where its count reaches 0 in this update, so that END is set in the same
+  // cycle as the counts, the queue pop, QUEUE_EMPTY and STEP_COUNT
   always_comb begin
     for (int s = 0; s < 8; s++)
-      end_set[s] = end_check & ended_rows[s] & (remaining[s] == 16'd0);
+      end_set[s] = count_update & update_rows[s]
+                   & (update_start[s] ? (queue_valid[s] & (queue_length[s] == 16'd1)) : (remaining[s] == 16'd1));
   end
 
   assign step_running = (gen_state != GEN_IDLE) | column_busy | (started_count != ended_count);
diff -ru base/rtl/gru_weight_buffer.sv new/rtl/gru_weight_buffer.sv
--- base/rtl/gru_weight_buffer.sv	2026-12-26 19:35:15.995473402 +0000
+++ new/rtl/gru_weight_buffer.sv	2026-12-26 20:27:32.801486428 +0000
@@ -17,6 +17,7 @@
 
   input  logic [9:0]  size_hidden,
   input  logic [8:0]  size_input,
+  input  logic        size_write,
   output logic        framing_error,
   output logic        framed,
   output logic [9:0]  active_hidden,
@@ -86,6 +87,7 @@
     .engine_empty        (engine_empty),
     .size_hidden         (size_hidden),
     .size_input          (size_input),
+    .size_write          (size_write),
     .accept              (accept),
     .step_begin          (step_begin),
     .restart             (step_restart),
@@ -139,11 +141,25 @@
   end
 
   // Own stall from the free space
+  // Free space is 512 less the words written and not yet taken by the feeds, so the words
+  // read ahead into the queue count as held and the words in the feeds do not. The stall
+  // rises once a write takes the free space below STALL_LEVEL, or below STALL_FLOOR for a
+  // lower level, so that at least STALL_FLOOR - 1 words are free then. That takes the words
+  // that arrive when the source sends none after the cycle in which stall_out of the first
+  // engine rises: three behind this engine's west, own-stall and stall_out registers, four
+  // for each of up to seven engines between the source and this one, and the word sent in
+  // that cycle. The source may send STALL_LEVEL - STALL_FLOOR more.
+  localparam int STALL_FLOOR = 3 + 4 * 7 + 1 + 1;
+
+  logic [9:0] stall_threshold;
+
+  assign stall_threshold = (stall_level < 10'(STALL_FLOOR)) ? 10'(STALL_FLOOR) : stall_level;
+
   always_ff @(posedge clk) begin
     if (reset)
       own_stall <= 1'b0;
     else
-      own_stall <= (11'd512 - 11'(occupancy)) < 11'(stall_level);
+      own_stall <= (11'd512 - 11'(occupancy)) < 11'(stall_threshold);
   end
 
   // Refetch after a misplaced marker, and restart the consumer if it is inside the step.
diff -ru base/rtl/gru_weight_framer.sv new/rtl/gru_weight_framer.sv
--- base/rtl/gru_weight_framer.sv	2026-12-26 19:35:15.995572568 +0000
+++ new/rtl/gru_weight_framer.sv	2026-12-26 20:27:32.800558531 +0000
@@ -12,6 +12,7 @@
 
   input  logic [9:0] size_hidden,
   input  logic [8:0] size_input,
+  input  logic       size_write,
 
   output logic       accept,
   output logic       step_begin,
@@ -105,15 +106,44 @@
     derived_last_hidden <= 10'((product_hidden + 13'd7) >> 3) + 10'(BIAS_WORDS - 1);
   end
 
+  // Track a size change from the SIZE register
+  // The comparison is registered to keep it off the marker path, and the write strobe
+  // covers the cycle in between, so the change shows from the cycle after the write.
+  // The derived lengths are ready four cycles after a write, and no marker applies
+  // the new sizes before then.
+  logic       size_changed;
+  logic       size_written;
+  logic [2:0] derive_wait;
+  logic       derived_ready;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      size_changed <= 1'b0;
+      size_written <= 1'b0;
+    end else begin
+      size_changed <= ~apply_size & ((size_hidden != active_hidden) | (size_input != active_input));
+      size_written <= size_write;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || size_write)
+      derive_wait <= 3'd4;
+    else if (derive_wait != 3'd0)
+      derive_wait <= derive_wait - 3'd1;
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
-      size_pending <= 1'b0;
+      derived_ready <= 1'b0;
     else
-      size_pending <= (derived_hidden != active_hidden) | (derived_input != active_input);
+      derived_ready <= ~size_write & (derive_wait <= 3'd1);
   end
 
+  assign size_pending = size_changed | size_written;
+
   // Apply new sizes at a marker that finds the engine empty
-  assign apply_size = word_valid & word_first & engine_empty & size_pending & ~reset;
+  assign apply_size = word_valid & word_first & engine_empty & size_changed & derived_ready & ~reset;
 
   always_ff @(posedge clk) begin
     if (reset) begin
