--- a/rtl/mrc.sv
+++ b/rtl/mrc.sv
@@ -36,6 +36,7 @@
     logic       lock_sync;
     logic [5:0] fb_div;
     logic [2:0] cp_trim;
+    logic [15:0] lock_losses;
 
     // ingress
     logic [95:0] beat_data;
@@ -65,6 +66,7 @@
     logic        zone_write_0;
     logic        zone_write_1;
     logic        zone_write_2;
+    logic        zone_write_any;
     logic [10:0] track_threshold;
     logic [7:0]  weight_0;
     logic [7:0]  weight_1;
@@ -202,6 +204,7 @@
         .init_done        (init_done),
         .reset_n          (reset_n),
         .lock_sync        (lock_sync),
+        .lock_losses      (lock_losses),
         .fb_div           (fb_div),
         .cp_trim          (cp_trim)
     );
@@ -274,6 +277,7 @@
         .synth_write_data     (synth_write_data),
         .fb_div               (fb_div),
         .cp_trim              (cp_trim),
+        .lock_losses          (lock_losses),
         .lock_sync            (lock_sync),
         .armed                (armed),
         .engine_busy          (engine_busy),
@@ -298,6 +302,8 @@
         .return_count         (return_count)
     );
 
+    assign zone_write_any = zone_write_0 || zone_write_1 || zone_write_2;
+
     // the flags come from the center reader only
     // verilator lint_off PINCONNECTEMPTY
     mrc_align #(
@@ -316,6 +322,7 @@
         .bypass_cfg_2    (bypass_cfg_2),
         .zone_offset     (zone_offset_0),
         .zone_write      (zone_write_0),
+        .zone_write_any  (zone_write_any),
         .step            (step_0),
         .step_valid      (step_valid_0),
         .center_word_llr (word_llr),
@@ -344,6 +351,7 @@
         .bypass_cfg_2    (bypass_cfg_2),
         .zone_offset     (zone_offset_1),
         .zone_write      (zone_write_1),
+        .zone_write_any  (zone_write_any),
         .step            (8'd0),
         .step_valid      (1'b0),
         .center_word_llr (word_llr),
@@ -371,6 +379,7 @@
         .bypass_cfg_2    (bypass_cfg_2),
         .zone_offset     (zone_offset_2),
         .zone_write      (zone_write_2),
+        .zone_write_any  (zone_write_any),
         .step            (step_2),
         .step_valid      (step_valid_2),
         .center_word_llr (word_llr),
--- a/rtl/mrc_align.sv
+++ b/rtl/mrc_align.sv
@@ -14,6 +14,7 @@
   input  logic        bypass_cfg_2,
   input  logic [9:0]  zone_offset,
   input  logic        zone_write,
+  input  logic        zone_write_any,
   input  logic [7:0]  step,
   input  logic        step_valid,
   input  logic        center_word_llr,
@@ -62,7 +63,8 @@
   // delay and clamp
   // A step is registered, its clamped result is registered in the next cycle, and only then does the step
   // wait for a word that is not an LLR word. The delay itself holds the correction, so a clamp also limits
-  // the correction and tracking can leave either end at once.
+  // the correction and tracking can leave either end at once. A zone write of any reader restarts the
+  // correlator's windows, so it also drops a step that has not been applied.
   logic             step_loaded;
   logic             step_pending;
   logic [7:0]       step_held;
@@ -87,7 +89,7 @@
   assign step_sum = {2'b00, delay} + {{4{step_held[7]}}, step_held};
   assign step_over = !step_sum[11] && step_sum[10:0] > {1'b0, DELAY_LIMIT};
   assign step_result = step_sum[11] ? 10'd0 : step_over ? DELAY_LIMIT : step_sum[9:0];
-  assign step_apply = !CENTER && step_pending && !center_word_llr && !zone_write;
+  assign step_apply = !CENTER && step_pending && !center_word_llr && !zone_write_any;
   assign zone_request = CENTER ? {zone_offset[9:2], 2'b00} : zone_offset;
   assign zone_clamp = zone_request > DELAY_LIMIT;
   assign zone_delay = zone_clamp ? DELAY_LIMIT : zone_request;
@@ -135,8 +137,8 @@
       delay_far <= delay > 10'd8;
       delay_past <= delay > 10'd4;
       delay_class <= class_next;
-      step_loaded <= !CENTER && step_valid && !zone_write;
-      step_pending <= !zone_write && !step_valid && (step_loaded || step_pending && !step_apply);
+      step_loaded <= !CENTER && step_valid && !zone_write_any;
+      step_pending <= !zone_write_any && !step_valid && (step_loaded || step_pending && !step_apply);
       if (clamp_event && clamps != 16'hFFFF) begin
         clamps <= clamps + 16'd1;
       end
--- a/rtl/mrc_cfg.sv
+++ b/rtl/mrc_cfg.sv
@@ -61,6 +61,7 @@
     output logic [10:0] synth_write_data,
     input  logic [5:0]  fb_div,
     input  logic [2:0]  cp_trim,
+    input  logic [15:0] lock_losses,
 
     input  logic        lock_sync,
     input  logic        armed,
@@ -86,7 +87,7 @@
     input  logic [15:0] return_count
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4D524301;
+    localparam logic [31:0] BLOCK_ID = 32'h4D524302;
 
     // packet fields at arrival
     logic [16:0] packet_data;
@@ -397,6 +398,7 @@
                 7'h37: read_value = {16'd0, word_count};
                 7'h38: read_value = {16'd0, return_count};
                 7'h40: read_value = {21'd0, cp_trim, 2'b00, fb_div};
+                7'h41: read_value = {16'd0, lock_losses};
                 default: read_value = 32'd0;
             endcase
         end
--- a/rtl/mrc_corr.sv
+++ b/rtl/mrc_corr.sv
@@ -82,10 +82,12 @@
   assign last_position = position == POSITION_BITS'(LAGS - 1);
   assign restart = zone_write_0 || zone_write_1 || zone_write_2;
 
-  // After a step the outer history jumps by the step at the next non-LLR word. The window waits
-  // for that word, not counting the strobe cycle in case the strobe is registered first, and a
-  // flush of LAGS cycles then refills the history with corrected signs.
-  assign gap = !word_llr && !step_valid_0 && !step_valid_2;
+  // After a step the outer history jumps by the step at the next non-LLR word. The alignment units
+  // hold a step from the second cycle after its strobe, so the window waits for a non-LLR word from
+  // that cycle on, and a flush of LAGS cycles then refills the history with corrected signs.
+  logic step_strobed;
+
+  assign gap = !word_llr && !step_valid_0 && !step_valid_2 && !step_strobed;
 
   always_ff @(posedge clk) begin
     if (!reset_n || restart) begin
@@ -212,9 +214,11 @@
       peak_lag_2 <= '0;
       step_valid_0 <= 1'b0;
       step_valid_2 <= 1'b0;
+      step_strobed <= 1'b0;
     end else begin
       step_valid_0 <= state == REPORT && step_next_0 && !restart;
       step_valid_2 <= state == REPORT && step_next_2 && !restart;
+      step_strobed <= step_valid_0 || step_valid_2;
       if (state == REPORT) begin
         peak_count_0 <= best_count_0;
         peak_count_2 <= best_count_2;
--- a/rtl/mrc_synth_ctrl.sv
+++ b/rtl/mrc_synth_ctrl.sv
@@ -11,6 +11,7 @@
 
     output logic        reset_n,
     output logic        lock_sync,
+    output logic [15:0] lock_losses,
     output logic [5:0]  fb_div,
     output logic [2:0]  cp_trim
 );
@@ -118,6 +119,42 @@
         end
     end
 
+    // Losses of lock, kept through the internal reset. The flag marks a reset that rst_n or a control write
+    // asserted; it blocks a count only until that reset is released.
+    logic lock_previous;
+    logic relock_requested;
+    logic lock_lost;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lock_previous <= 1'b0;
+        end else if (!pin_reset_n) begin
+            lock_previous <= 1'b0;
+        end else begin
+            lock_previous <= lock_sync;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            relock_requested <= 1'b1;
+        end else if (!pin_reset_n || write_enable) begin
+            relock_requested <= 1'b1;
+        end else if (reset_n) begin
+            relock_requested <= 1'b0;
+        end
+    end
+
+    assign lock_lost = !scan_mode && lock_previous && !lock_sync && (reset_n || !relock_requested);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lock_losses <= 16'd0;
+        end else if (lock_lost && lock_losses != 16'hFFFF) begin
+            lock_losses <= lock_losses + 16'd1;
+        end
+    end
+
     // the pins change only while the internal reset is asserted
     pins_change_in_reset: assert property (@(posedge clk) disable iff (!pin_reset_n)
         !(write_taken && reset_n));
