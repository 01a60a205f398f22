--- a/rtl/mrc.sv
+++ b/rtl/mrc.sv
@@ -36,6 +36,7 @@
     logic       lock_sync;
     logic [5:0] fb_div;
     logic [2:0] cp_trim;
+    logic [15:0] lock_losses;
 
     // ingress
     logic [95:0] beat_data;
@@ -202,6 +203,7 @@
         .init_done        (init_done),
         .reset_n          (reset_n),
         .lock_sync        (lock_sync),
+        .lock_losses      (lock_losses),
         .fb_div           (fb_div),
         .cp_trim          (cp_trim)
     );
@@ -274,6 +276,7 @@
         .synth_write_data     (synth_write_data),
         .fb_div               (fb_div),
         .cp_trim              (cp_trim),
+        .lock_losses          (lock_losses),
         .lock_sync            (lock_sync),
         .armed                (armed),
         .engine_busy          (engine_busy),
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
