diff --git a/rtl/dewberry_gru.sv b/rtl/dewberry_gru.sv
index d4cd963..68c3d97 100644
--- a/rtl/dewberry_gru.sv
+++ b/rtl/dewberry_gru.sv
@@ -106,6 +106,7 @@ module dewberry_gru #(
   logic [7:0]  end_set;
   logic        queue_empty_set;
   logic        step_end;
+  logic        saturated_set;
   logic [7:0]  last_active;
   logic [7:0][15:0] remaining;
   logic        step_running;
@@ -358,6 +359,7 @@ module dewberry_gru #(
     .end_set           (end_set),
     .framing_set       (framing_error),
     .queue_empty_set   (queue_empty_set),
+    .saturated_set     (saturated_set),
     .step_end          (step_end),
     .active_hidden     (active_hidden),
     .active_input      (active_input),
@@ -607,8 +609,10 @@ module dewberry_gru #(
     .wb_address (wb_address),
     .wb_buffer  (wb_buffer),
     .wb_data    (wb_data),
-    .wb_last    (wb_last),
-    .busy       (gate_busy)
+    .wb_last       (wb_last),
+    .busy          (gate_busy),
+    .step_end      (step_end),
+    .saturated_set (saturated_set)
   );
 
   // State memory and state-out
diff --git a/rtl/gru_gate_lane.sv b/rtl/gru_gate_lane.sv
index 059d975..8c370b1 100644
--- a/rtl/gru_gate_lane.sv
+++ b/rtl/gru_gate_lane.sv
@@ -31,7 +31,11 @@ module gru_gate_lane #(
   output logic                               write_buffer,
   output logic                               write_last,
   output logic [127:0]                       write_data,
-  output logic                               busy
+  output logic                               busy,
+
+  input  logic                               commit,
+  input  logic                               commit_parity,
+  output logic [1:0]                         saturated
 );
 
   import gru_pkg::*;
@@ -72,6 +76,10 @@ module gru_gate_lane #(
   logic [2:0]             pass_target;
   logic [31:0]            pass_bias;
   gate_setting_t          pass_gate;
+  logic [ROWS-1:0]        pass_active;
+  logic                   pass_parity;
+  logic                   pass_first;
+  logic                   step_parity;
 
   logic [8:0]             state_address;
   logic                   state_buffer;
@@ -84,6 +92,12 @@ module gru_gate_lane #(
   logic [12:2][1:0]       stage_mode;
   logic [12:2][2:0]       stage_target;
   logic [31:0]            input_sum;
+  logic [5:2]             stage_active;
+  logic [5:2]             stage_parity;
+  logic [5:2]             stage_first;
+  logic                   clipping;
+  logic                   clipped;
+  logic                   first_row;
 
   logic [15:0]            requantized;
   logic [15:0]            reset_gate;
@@ -157,6 +171,18 @@ module gru_gate_lane #(
     pass_target <= upper ? 3'(LANE - 32'(desc.count)) : 3'(LANE);
     pass_bias <= desc.bias[LANE];
     pass_gate <= upper ? desc.gate_b : desc.gate_a;
+    pass_active <= desc.active;
+    pass_parity <= step_parity;
+    pass_first <= (desc.neuron == '0) & ((desc.kind == PASS_R) | (desc.kind == PASS_RZ));
+  end
+
+  // Count steps by the parity of the last passes taken
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      step_parity <= 1'b0;
+    end else if (take & desc.last) begin
+      step_parity <= ~step_parity;
+    end
   end
 
   // Hold the write-back settings of an nh pass. The next nh pass of this lane
@@ -193,6 +219,14 @@ module gru_gate_lane #(
     end
     stage_mode[2] <= pass_mode;
     stage_target[2] <= pass_target;
+    stage_active[2] <= pass_active[stage_row[1]];
+    stage_parity[2] <= pass_parity;
+    stage_first[2] <= pass_first & (stage_row[1] == 3'd0);
+    for (int k = 3; k <= 5; k++) begin
+      stage_active[k] <= stage_active[k-1];
+      stage_parity[k] <= stage_parity[k-1];
+      stage_first[k] <= stage_first[k-1];
+    end
     for (int k = 3; k <= 12; k++) begin
       stage_mode[k] <= stage_mode[k-1];
       stage_target[k] <= stage_target[k-1];
@@ -201,14 +235,35 @@ module gru_gate_lane #(
 
   // Requantize, stages 2 to 6
   gru_requantizer u_requantizer (
-    .clk    (lane_clk),
-    .sum    (input_sum),
-    .bias   (pass_bias),
-    .scale  (pass_gate.scale),
-    .shift  (pass_gate.shift),
-    .result (requantized)
+    .clk      (lane_clk),
+    .sum      (input_sum),
+    .bias     (pass_bias),
+    .scale    (pass_gate.scale),
+    .shift    (pass_gate.shift),
+    .result   (requantized),
+    .clipping (clipping)
   );
 
+  // Collect clipping of active rows per step. The first row of a step attempt
+  // restarts its step's flag, so the rows of a discarded attempt ahead of it
+  // in this lane never reach the register file.
+  assign clipped = stage_valid[5] & stage_active[5] & clipping;
+  assign first_row = stage_valid[5] & stage_first[5];
+
+  for (genvar p = 0; p < 2; p++) begin : g_saturated
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        saturated[p] <= 1'b0;
+      end else if (first_row & (stage_parity[5] == 1'(p))) begin
+        saturated[p] <= clipped;
+      end else if (clipped & (stage_parity[5] == 1'(p))) begin
+        saturated[p] <= 1'b1;
+      end else if (commit & (commit_parity == 1'(p))) begin
+        saturated[p] <= 1'b0;
+      end
+    end
+  end
+
   // Share one multiplier between the reset gate (stages 6 to 8) and the
   // blend (stages 14 to 16). Both serve only nh rows, and the first row of a
   // pass reaches stage 14 one cycle after its last row has left stage 6.
diff --git a/rtl/gru_gate_unit.sv b/rtl/gru_gate_unit.sv
index eee86e1..04e563a 100644
--- a/rtl/gru_gate_unit.sv
+++ b/rtl/gru_gate_unit.sv
@@ -24,7 +24,10 @@ module gru_gate_unit #(
   output logic                           wb_buffer,
   output logic [127:0]                   wb_data,
   output logic                           wb_last,
-  output logic                           busy
+  output logic                           busy,
+
+  input  logic                           step_end,
+  output logic                           saturated_set
 );
 
   import gru_pkg::*;
@@ -58,6 +61,10 @@ module gru_gate_unit #(
   logic [COLUMNS-1:0]           write_last;
   logic [COLUMNS-1:0][127:0]    write_data;
   logic [COLUMNS-1:0]           lane_busy;
+  logic [COLUMNS-1:0][1:0]      lane_saturated;
+  logic                         step_commit;
+  logic                         commit_parity;
+  logic [COLUMNS-1:0]           committed;
 
   // Queue the descriptors until the last lane has taken its row 0. A pass is
   // at least eight k-steps long and every lane takes it within C + 2 cycles of
@@ -132,10 +139,29 @@ module gru_gate_unit #(
       .write_buffer      (write_buffer[c]),
       .write_last        (write_last[c]),
       .write_data        (write_data[c]),
-      .busy              (lane_busy[c])
+      .busy              (lane_busy[c]),
+      .commit            (step_commit),
+      .commit_parity     (commit_parity),
+      .saturated         (lane_saturated[c])
     );
+
+    assign committed[c] = lane_saturated[c][commit_parity];
   end
 
+  // Report clipping at the end of its own step, in the cycle in which the END
+  // bits are set. Steps end in order, so a parity bit names the oldest step in flight.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      step_commit <= 1'b0;
+      commit_parity <= 1'b0;
+    end else begin
+      step_commit <= step_end;
+      commit_parity <= commit_parity ^ step_commit;
+    end
+  end
+
+  assign saturated_set = step_commit & (|committed);
+
   // Lane c sees row s of a pass ending at T in cycle T + s + c + 3 and reads
   // or writes the stores a fixed number of cycles later. The nh pass reads r
   // after 5 cycles, nx after 7, the old state after 12 and z after 13. The r,
diff --git a/rtl/gru_register_file.sv b/rtl/gru_register_file.sv
index e1b0325..fab385b 100644
--- a/rtl/gru_register_file.sv
+++ b/rtl/gru_register_file.sv
@@ -33,6 +33,7 @@ module gru_register_file #(
   input  logic [7:0]            end_set,
   input  logic                  framing_set,
   input  logic                  queue_empty_set,
+  input  logic                  saturated_set,
   input  logic                  step_end,
   input  logic [9:0]            active_hidden,
   input  logic [8:0]            active_input,
@@ -59,8 +60,8 @@ module gru_register_file #(
 
   localparam gru_pkg::gate_setting_t GATE_RESET = {16'd1, 5'd0};
 
-  logic [9:0]  irq_status;
-  logic [9:0]  irq_enable;
+  logic [10:0] irq_status;
+  logic [10:0] irq_enable;
   logic [31:0] step_count;
 
   logic [9:0]  word;
@@ -112,8 +113,8 @@ module gru_register_file #(
         GATE_Z:      read_value = gate_z_word;
         GATE_NX:     read_value = gate_nx_word;
         GATE_NH:     read_value = gate_nh_word;
-        IRQ_STATUS:  read_value = {22'd0, irq_status};
-        IRQ_ENABLE:  read_value = {22'd0, irq_enable};
+        IRQ_STATUS:  read_value = {21'd0, irq_status};
+        IRQ_ENABLE:  read_value = {21'd0, irq_enable};
         STATUS:      read_value = {8'd0, queue_valid, last_active, 5'd0, size_pending, framed, step_running};
         STEP_COUNT:  read_value = step_count;
         default:     read_value = 32'd0;
@@ -161,7 +162,7 @@ module gru_register_file #(
       gate_z <= GATE_RESET;
       gate_nx <= GATE_RESET;
       gate_nh <= GATE_RESET;
-      irq_enable <= 10'd0;
+      irq_enable <= 11'd0;
     end else if (write_enable) begin
       case (word)
         SIZE: begin
@@ -173,23 +174,23 @@ module gru_register_file #(
         GATE_Z:      gate_z <= gate_field;
         GATE_NX:     gate_nx <= gate_field;
         GATE_NH:     gate_nh <= gate_field;
-        IRQ_ENABLE:  irq_enable <= request_data[9:0];
+        IRQ_ENABLE:  irq_enable <= request_data[10:0];
         default: ;
       endcase
     end
   end
 
   // Interrupt status, events win over a clear
-  logic [9:0] clear_mask;
+  logic [10:0] clear_mask;
 
-  assign clear_mask = (write_enable & (word == IRQ_STATUS)) ? request_data[9:0] : 10'd0;
+  assign clear_mask = (write_enable & (word == IRQ_STATUS)) ? request_data[10:0] : 11'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      irq_status <= 10'd0;
+      irq_status <= 11'd0;
       interrupt <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~clear_mask) | {queue_empty_set, framing_set, end_set};
+      irq_status <= (irq_status & ~clear_mask) | {saturated_set, queue_empty_set, framing_set, end_set};
       interrupt <= |(irq_status & irq_enable);
     end
   end
diff --git a/rtl/gru_requantizer.sv b/rtl/gru_requantizer.sv
index 1fd811a..3ba1814 100644
--- a/rtl/gru_requantizer.sv
+++ b/rtl/gru_requantizer.sv
@@ -6,7 +6,8 @@ module gru_requantizer (
   input  logic [31:0] bias,
   input  logic [15:0] scale,
   input  logic [4:0]  shift,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        clipping
 );
 
   logic [32:0]        biased;
@@ -17,11 +18,13 @@ module gru_requantizer (
   logic signed [49:0] extended;
   logic signed [49:0] shifted;
   logic [29:0]        below_round;
+  logic [32:0]        below_near;
   logic [15:0]        low;
   logic               sign;
   logic               fits;
   logic               round;
   logic               sticky;
+  logic               near;
   logic               up;
 
   // Add the bias
@@ -56,7 +59,16 @@ module gru_requantizer (
     end
   end
 
+  // Mark the floor values from -65536 to -1, which are the product bits from 16 + shift
+  // up all ones. Only -32769 of them rounds back into range, to -32768.
+  always_comb begin
+    for (int k = 0; k < 33; k++) begin
+      below_near[k] = 6'(k) < {1'b0, product_shift[1]};
+    end
+  end
+
   always_ff @(posedge clk) begin
+    near <= &(product[48:16] | below_near);
     low <= shifted[16:1];
     sign <= shifted[49];
     fits <= (shifted[49:16] == '0) | (shifted[49:16] == '1);
@@ -67,6 +79,9 @@ module gru_requantizer (
   // Round half to even and saturate
   assign up = round & (sticky | low[0]);
 
+  // Flag a rounded value outside the 16-bit range, in the cycle before its result
+  assign clipping = fits ? (up & (low == 16'h7fff)) : ~(near & round & (low == 16'h7fff));
+
   always_ff @(posedge clk) begin
     if (!fits) begin
       result <= sign ? 16'h8000 : 16'h7fff;
