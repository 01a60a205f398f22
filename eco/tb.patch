--- a/tb/mrc_model.sv
+++ b/tb/mrc_model.sv
@@ -17,7 +17,7 @@
     logic [31:0] data;
   } pins_out_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D52_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_4302;
   localparam logic [10:0] SYNTH_RESET = 11'h42C;
 
   localparam logic [15:0] A_ID = 16'h0000;
@@ -43,6 +43,7 @@
   localparam logic [15:0] A_WORD_COUNT = 16'h0037;
   localparam logic [15:0] A_RETURN_COUNT = 16'h0038;
   localparam logic [15:0] A_SYNTH = 16'h0040;
+  localparam logic [15:0] A_LOCK_LOSSES = 16'h0041;
   localparam logic [15:0] A_TABLE = 16'h8000;
 
   localparam logic [1:0] OP_NOP = 2'd0;
@@ -165,6 +166,20 @@
   longint      return_count;
   logic [10:0] synth_control;
 
+  // losses of lock
+  int          lock_losses;
+  bit          lock_losses_known;
+  bit          synth_locked;
+  bit          deliberate;
+  longint      deliberate_pin;
+  longint      deliberate_restart;
+  longint      deliberate_hold;
+  longint      last_counted_fall;
+  longint      release_edge;
+  bit          lock_losses_open;
+  bit          last_pin_low;
+  bit          last_scan;
+
   // memories
   logic [7:0]  table_entry [3][4][64][8];
   int          agree [3][2][8][64];
@@ -405,6 +420,18 @@
     masked_responses = 0;
     llr_words_out = 0;
     synth_control = SYNTH_RESET;
+    lock_losses = 0;
+    lock_losses_known = 1;
+    synth_locked = 0;
+    deliberate = 1;
+    deliberate_pin = -1;
+    deliberate_restart = -1;
+    deliberate_hold = -1;
+    last_counted_fall = -1000000;
+    release_edge = -1;
+    lock_losses_open = 0;
+    last_pin_low = 0;
+    last_scan = 0;
     clear_state(1);
     /* verilator unroll_disable */
     for (int i = 0; i < 16; i++) begin
@@ -442,6 +469,126 @@
 
   function automatic void go_offline();
     state = ST_OFFLINE;
+    lock_losses_known = 0;
+  endfunction
+
+  // Release windows of the internal reset after each reference, in edges: from the first edge after rst_n
+  // rises, from the first edge after the clock restarts, from the edge of a SYNTH_CONTROL write. A fall is
+  // judged only when it is clearly before or after the window, any other is outside the envelope.
+  function automatic void release_window(output longint low, output longint high);
+    low = 64'h7fff_ffff_ffff;
+    high = 64'h7fff_ffff_ffff;
+    if (deliberate_pin < 0 && deliberate_hold < 0)
+      return;
+    low = 0;
+    high = 0;
+    if (deliberate_pin >= 0) begin
+      low = deliberate_pin;
+      high = deliberate_pin + 43;
+    end
+    if (deliberate_restart >= 0) begin
+      if (deliberate_restart + 29 > low)
+        low = deliberate_restart + 29;
+      if (deliberate_restart + 43 > high)
+        high = deliberate_restart + 43;
+    end
+    if (deliberate_hold >= 0) begin
+      if (deliberate_hold + 127 > low)
+        low = deliberate_hold + 127;
+      if (deliberate_hold + 171 > high)
+        high = deliberate_hold + 171;
+    end
+  endfunction
+
+  // rst_n, the clock and the synthesizer's lock as the bench saw them at edge 'edge_index', before its step
+  function automatic void lock_edge(longint edge_index, bit pin_low, bit pin_rose, bit restart, bit unlock,
+                                    bit scan);
+    // after scan_mode falls the count is defined again by an rst_n pulse that begins later
+    if (last_scan && !scan)
+      lock_losses_known = 0;
+    last_scan = scan;
+    if (pin_low) begin
+      lock_losses = 0;
+      lock_losses_open = 0;
+      if (!last_pin_low)
+        lock_losses_known = 1;
+      deliberate = 1;
+      deliberate_pin = -1;
+      deliberate_restart = -1;
+      deliberate_hold = -1;
+      if (synth_control != SYNTH_RESET)
+        synth_locked = 0;
+    end
+    last_pin_low = pin_low;
+    if (pin_rose && deliberate)
+      deliberate_pin = edge_index;
+    if (restart) begin
+      synth_locked = 1;
+      if (deliberate)
+        deliberate_restart = edge_index;
+    end
+    if (unlock && synth_locked) begin
+      synth_locked = 0;
+      lock_fall(edge_index, scan);
+    end
+  endfunction
+
+  // The bench sees the force at edge m; the synchronized lock falls two to three cycles later, so the
+  // count rises at one of edges m + 1 to m + 4.
+  function automatic void lock_fall(longint m, bit scan);
+    longint low;
+    longint high;
+    longint given_release;
+    given_release = release_edge;
+    release_edge = -1;
+    if (given_release >= 0 && (m < given_release - 8 || m > given_release + 8))
+      violation("the release edge given by the bench belongs to another loss of lock");
+    if (lock_losses_open)
+      violation("loss of lock while the count of an earlier one is still open");
+    if (scan)
+      return;
+
+    // with the release edge known, the synchronized lock is first low in the cycle that starts at
+    // edge m + 2 or m + 3, and a fall in that cycle counts unless the reset is still asserted there
+    if (deliberate && given_release >= 0) begin
+      if (m + 3 < given_release)
+        return;
+      if (m + 2 < given_release) begin
+        lock_losses_open = 1;
+        lock_losses_known = 0;
+        return;
+      end
+      deliberate = 0;
+    end
+    else if (deliberate) begin
+      release_window(low, high);
+      if (m + 4 < low)
+        return;
+      if (m + 1 <= high) begin
+        violation("loss of lock near the release of a reset by rst_n or a SYNTH_CONTROL write");
+        return;
+      end
+      deliberate = 0;
+    end
+    lock_losses = saturate16(lock_losses + 1);
+    last_counted_fall = m;
+  endfunction
+
+  // the release edge of the deliberate reset under way, found by the bench from an identical trial
+  function automatic void set_release_edge(longint edge_index);
+    release_edge = edge_index;
+  endfunction
+
+  // a count left open by a fall two to three cycles before the release, settled by a read
+  function automatic bit resolve_lock_losses(int value);
+    bit allowed;
+    allowed = lock_losses_open && (value == lock_losses || value == saturate16(lock_losses + 1));
+    lock_losses_open = 0;
+    if (allowed) begin
+      lock_losses = value;
+      lock_losses_known = 1;
+    end
+    return allowed;
   endfunction
 
   function automatic bit awaiting();
@@ -583,6 +730,7 @@
       A_WORD_COUNT: value = {16'd0, word_count[15:0]};
       A_RETURN_COUNT: value = {16'd0, return_count[15:0]};
       A_SYNTH: value = {21'd0, synth_control};
+      A_LOCK_LOSSES: value = {16'd0, lock_losses[15:0]};
       default: value = '0;
     endcase
     return value;
@@ -626,6 +774,7 @@
       A_HISTORY_DISCARDS: if (event_near(EV_DISCARDS, snapshot, 24, 4)) mask = '0;
       A_ARM_REFUSED: if (event_near(EV_REFUSED, snapshot, 2, 0)) mask = '0;
       A_HALVINGS: if (event_near(EV_HALVINGS, snapshot, 24, 4)) mask = '0;
+      A_LOCK_LOSSES: if (!lock_losses_known) mask = '0;
       A_WORD_COUNT: begin
         if (event_near(EV_WORDS, snapshot, 8, 4) || word_count > 65535)
           mask = '0;
@@ -1332,6 +1481,7 @@
     end
     if (state == ST_RESET && accept_edge >= 0 && now >= accept_edge) begin
       state = ST_RUN;
+      deliberate = 0;
     end
 
     // register writes of the previous beat
@@ -1339,8 +1489,18 @@
       write_pending = 0;
       if (write_address == A_SYNTH) begin
         if (!in.scan_mode) begin
-          synth_control = {write_data[10:8], 2'b00, write_data[5:0]};
+          logic [10:0] setting;
+          setting = {write_data[10:8], 2'b00, write_data[5:0]};
+          if (setting != synth_control)
+            synth_locked = 0;
+          if (now <= last_counted_fall + 4)
+            violation("SYNTH_CONTROL write within four cycles of a loss of lock");
+          synth_control = setting;
           synth_reset = 1;
+          deliberate = 1;
+          deliberate_pin = -1;
+          deliberate_restart = -1;
+          deliberate_hold = now;
         end
       end
       else
--- a/tb/tb_mrc.sv
+++ b/tb/tb_mrc.sv
@@ -18,6 +18,11 @@
   localparam int PROBE_LLR = 0;
   localparam int PROBE_READ = 1;
   localparam int PROBE_WRITE = 2;
+  localparam int PROBE_LOSSES = 3;
+
+  localparam int RELEASE_PIN = 0;
+  localparam int RELEASE_WRITE = 1;
+  localparam int RELEASE_RELOCK = 2;
 
   // pins
   logic        ref_clk;
@@ -113,7 +118,9 @@
   pins_in_t  sampled [HISTORY];
   pins_out_t seen [HISTORY];
   logic [1:0] reset_marks [HISTORY];
+  logic [1:0] clock_marks [HISTORY];
   int        restarts;
+  bit        relock_noted;
 
   // reset bookkeeping
   bit        rst_fell;
@@ -209,16 +216,30 @@
     realtime t;
     t = $realtime;
     edge_count = edge_count + 1;
+    clock_marks[edge_count % HISTORY] = 2'b00;
     if (edge_count > 1 && t - last_edge_time > 20.0) begin
       restarts++;
+      clock_marks[edge_count % HISTORY][1] = 1'b1;
+      if (awaiting)
+        release_restart = edge_count;
+    end
+    if (edge_count == 1) begin
+      clock_marks[edge_count % HISTORY][1] = 1'b1;
+      if (awaiting)
+        release_restart = 1;
+    end
+
+    // a relock with scan_clk running shows no gap, so the run marks it
+    if (relock_noted) begin
+      relock_noted = 0;
+      clock_marks[edge_count % HISTORY][1] = 1'b1;
       if (awaiting)
         release_restart = edge_count;
     end
-    if (edge_count == 1 && awaiting)
-      release_restart = 1;
     last_edge_time = t;
     if (rst_rose) begin
       rst_rose = 0;
+      clock_marks[edge_count % HISTORY][0] = 1'b1;
       if (awaiting)
         release_pin = edge_count;
     end
@@ -425,6 +446,8 @@
     if (e - LAG >= 1 && !finished) begin
       longint m;
       m = e - LAG;
+      model.lock_edge(m, reset_marks[m % HISTORY][0], clock_marks[m % HISTORY][0], clock_marks[m % HISTORY][1],
+                      reset_marks[m % HISTORY][1], sampled[m % HISTORY].scan_mode);
       if (reset_marks[m % HISTORY][0])
         model.request_reset(m, m, 1);
       if (reset_marks[m % HISTORY][1])
@@ -586,13 +609,13 @@
 
   // registers that every read-back pass covers
   task automatic do_read_all_registers();
-    logic [15:0] addresses [34];
+    logic [15:0] addresses [35];
     addresses = '{A_ID, A_CONTROL, A_STATUS, A_SWAP, A_ZONE, A_ZONE + 16'd1, A_ZONE + 16'd2, A_DELAY,
                   A_DELAY + 16'd1, A_DELAY + 16'd2, A_THRESHOLD, A_PEAK_0, A_PEAK_2, A_WEIGHT,
                   A_WEIGHT + 16'd1, A_WEIGHT + 16'd2, A_MIN_COUNT, A_CALIB_SCALE, A_WEIGHT_SCALE,
                   A_PROTOCOL_ERRORS, A_CLAMPS, A_HISTORY_DROPS, A_RETURN_MISSES, A_HISTORY_DISCARDS,
-                  A_ARM_REFUSED, A_HALVINGS, A_WORD_COUNT, A_RETURN_COUNT, A_SYNTH, A_TABLE,
-                  16'h0013, 16'h0017, 16'h0023, 16'h9800};
+                  A_ARM_REFUSED, A_HALVINGS, A_WORD_COUNT, A_RETURN_COUNT, A_SYNTH, A_LOCK_LOSSES,
+                  A_TABLE, 16'h0013, 16'h0017, 16'h0023, 16'h9800};
     /* verilator unroll_disable */
     for (int i = 0; i < $size(addresses); i++)
       do_read_async(addresses[i]);
@@ -602,7 +625,7 @@
   task automatic do_read_unmapped();
     logic [15:0] addresses [16];
     addresses = '{16'h0004, 16'h000F, 16'h001B, 16'h001F, 16'h0024, 16'h002B, 16'h002F, 16'h0039,
-                  16'h003F, 16'h0041, 16'h0080, 16'h7FFF, 16'h9FFF, 16'hA000, 16'hC123, 16'hFFFF};
+                  16'h003F, 16'h0042, 16'h0080, 16'h7FFF, 16'h9FFF, 16'hA000, 16'hC123, 16'hFFFF};
     /* verilator unroll_disable */
     for (int i = 0; i < $size(addresses); i++)
       do_read_async(addresses[i]);
@@ -624,6 +647,7 @@
       case (probe)
         PROBE_LLR: do_llr_random();
         PROBE_READ: do_read_async(guard % 2 == 0 ? A_RETURN_COUNT : A_STATUS);
+        PROBE_LOSSES: do_read_async(A_LOCK_LOSSES);
         default: do_write_reg(A_WEIGHT, 32'(guard & 255));
       endcase
       guard++;
@@ -680,6 +704,135 @@
     do_await_accept(probe);
   endtask
 
+  task automatic do_unlock_pulse(realtime length);
+    fork
+      begin
+        freq_synth_control_pkg::force_unlock = 1'b1;
+        #(length);
+        freq_synth_control_pkg::force_unlock = 1'b0;
+      end
+    join_none
+  endtask
+
+  // Losses of lock in a row, each 'edges' cycles after the clock restarted from the one before, so that
+  // with fewer than 32 edges the next comes while the reset still waits for its 32 cycles of lock. With
+  // after_pin set, rst_n comes first and the first loss follows 'edges' cycles after its release.
+  task automatic do_lose_lock_chain(int losses, int edges, bit after_pin, int probe);
+    if (after_pin) begin
+      fork
+        rst_pulse(32.0 * ref_period);
+      join_none
+      while (!awaiting)
+        do_llr_random();
+      while (release_pin == NONE)
+        do_idle(1);
+      while (edge_count < release_pin + edges)
+        do_idle(1);
+    end
+    /* verilator unroll_disable */
+    for (int i = 0; i < losses; i++) begin
+      int relocks;
+      relocks = restarts;
+      do_unlock_pulse(3.0);
+      if (i == 0) begin
+        while (!awaiting)
+          do_llr_random();
+      end
+      if (i == losses - 1)
+        break;
+      while (restarts == relocks)
+        do_idle(1);
+      do_idle(edges);
+    end
+    do_await_accept(probe);
+  endtask
+
+  // in scan mode the synthesizer relocks on the ninth reference edge after the force ends
+  task automatic do_lose_lock_in_scan(int probe);
+    do_unlock_pulse(3.0);
+    while (!awaiting)
+      do_llr_random();
+    while (freq_synth_control_pkg::force_unlock)
+      do_idle(1);
+    repeat (9) @(posedge ref_clk);
+    relock_noted = 1;
+    do_await_accept(probe);
+  endtask
+
+  // A reset by rst_n or by a SYNTH_CONTROL write, with a LOCK_LOSSES read in every cycle until a beat is
+  // accepted. The release is referred to the first edge after rst_n rises, to edge 1 of a write that keeps
+  // the setting, or to the clock restart after a write that changes it, and lies 257 edges before the first
+  // accepted beat. With lead set, lock falls 0.3 ns after the edge that comes 'lead' cycles before the
+  // release that an earlier trial with the same stimulus found 'offset' edges after the reference.
+  task automatic do_release_trial(int kind, logic [10:0] value, int lead, int offset, output int found);
+    longint reference;
+    longint target;
+    bit forced;
+    int guard;
+    reference = NONE;
+    target = NONE;
+    forced = 0;
+
+    // each trial starts on the same phase of ref_clk, so that a relock takes the same number of edges
+    @(posedge ref_clk);
+    do_idle(1);
+    if (kind == RELEASE_PIN) begin
+      fork
+        rst_pulse(32.0 * ref_period);
+      join_none
+    end
+    else begin
+      logic [7:0] tag;
+      do_send_packet(OP_WRITE, A_SYNTH, {21'd0, value}, tag);
+      reset_event(edge_count + 4);
+      release_hold = edge_count + 2;
+      synth_value = value & 11'h73F;
+      if (kind == RELEASE_WRITE)
+        reference = release_hold;
+    end
+
+    // the executor resumes 0.1 ns after each edge, with edge_count on that edge
+    guard = 0;
+    do begin
+      do_read_async(A_LOCK_LOSSES);
+      if (reference == NONE && kind == RELEASE_PIN && release_pin != NONE)
+        reference = release_pin;
+      if (reference == NONE && kind == RELEASE_RELOCK && release_restart != NONE)
+        reference = release_restart;
+      if (lead >= 0 && reference != NONE && target == NONE) begin
+        target = reference + offset - lead;
+        model.set_release_edge(reference + offset);
+      end
+      if (!forced && target != NONE && edge_count == target) begin
+        forced = 1;
+        fork
+          begin
+            #0.2;
+            freq_synth_control_pkg::force_unlock = 1'b1;
+            #3.0;
+            freq_synth_control_pkg::force_unlock = 1'b0;
+          end
+        join_none
+      end
+      guard++;
+      if (guard > 40000) begin
+        fail("no beat accepted after the reset");
+        break;
+      end
+    end while (awaiting);
+
+    found = int'(last_accept - 257 - reference);
+    if (reference == NONE)
+      fail("no release reference seen");
+    else if (lead < 0)
+      $display("release trial: reference edge %0d, release at edge %0d (+%0d)", reference, last_accept - 257, found);
+    else if (!forced)
+      fail($sformatf("lock not forced low: target edge %0d passed before the reference %0d was seen", target, reference));
+    else
+      $display("release trial: reference edge %0d, release expected at edge %0d, lock forced low after edge %0d",
+               reference, reference + offset, target);
+  endtask
+
   task automatic measure_period(int edges, real expected_ns, string where);
     realtime start;
     real average;
@@ -916,6 +1069,10 @@
   localparam int C_READER = 22;
   localparam int C_TRACK_BURST = 23;
   localparam int C_TRACK_WINDOWS = 24;
+  localparam int C_LOSE_LOCK_CHAIN = 25;
+  localparam int C_UNLOCK = 26;
+  localparam int C_LOSE_LOCK_SCAN = 27;
+  localparam int C_RELEASE_TRIAL = 28;
 
   int          command_op;
   longint      command_a;
@@ -975,6 +1132,14 @@
         C_READER: do_reader_traffic(int'(command_a), int'(command_b), int'(command_c));
         C_TRACK_BURST: do_track_burst();
         C_TRACK_WINDOWS: do_track_windows(int'(command_a), 1'(command_b));
+        C_LOSE_LOCK_CHAIN: do_lose_lock_chain(int'(command_a), int'(command_b), 1'(command_c), int'(command_data));
+        C_UNLOCK: do_unlock_pulse(command_real);
+        C_LOSE_LOCK_SCAN: do_lose_lock_in_scan(int'(command_a));
+        C_RELEASE_TRIAL: begin
+          int found;
+          do_release_trial(int'(command_a), 11'(command_b), int'(command_c), int'(command_data), found);
+          command_result = 32'(found);
+        end
         default: fail("unknown command");
       endcase
       ->command_done;
@@ -1083,6 +1248,42 @@
     command(C_TRACK_WINDOWS, windows, read_back, 0, '0, 0.0);
   endtask
 
+  task automatic lose_lock_chain(int losses, int edges, bit after_pin, int probe);
+    command(C_LOSE_LOCK_CHAIN, losses, edges, after_pin, 96'(probe), 0.0);
+  endtask
+
+  task automatic unlock_pulse(real length);
+    command(C_UNLOCK, 0, 0, 0, '0, length);
+  endtask
+
+  task automatic lose_lock_in_scan(int probe);
+    command(C_LOSE_LOCK_SCAN, probe, 0, 0, '0, 0.0);
+  endtask
+
+  task automatic release_trial(int kind, logic [10:0] value, int lead, int offset, output int found);
+    command(C_RELEASE_TRIAL, kind, value, lead, 96'(offset), 0.0);
+    found = int'(command_result);
+  endtask
+
+  // the model checks every read, the literal value guards the model itself
+  task automatic expect_lock_losses(int expected, string where);
+    logic [31:0] value;
+    read_reg(A_LOCK_LOSSES, value);
+    $display("LOCK_LOSSES %s: %0d", where, value);
+    if (value !== 32'(expected))
+      fail($sformatf("LOCK_LOSSES %s is %0d, expected %0d", where, value, expected));
+  endtask
+
+  // a count that the specification leaves open between two values, taken from the read
+  task automatic expect_lock_losses_either(int low, string where, output int seen);
+    logic [31:0] value;
+    read_reg(A_LOCK_LOSSES, value);
+    seen = int'(value);
+    $display("LOCK_LOSSES %s: %0d", where, value);
+    if (!model.resolve_lock_losses(int'(value)) || (value !== 32'(low) && value !== 32'(low + 1)))
+      fail($sformatf("LOCK_LOSSES %s is %0d, expected %0d or %0d", where, value, low, low + 1));
+  endtask
+
   // runs
 
   task automatic power_up(int probe);
@@ -1756,6 +1957,9 @@
 
   task automatic run_synth();
     logic [31:0] value;
+    int offset;
+    int losses;
+    int found;
     power_up(PROBE_LLR);
     read_all_registers();
 
@@ -1769,6 +1973,7 @@
     mixed_traffic(500, 5);
     synth_write(11'h52C, PROBE_LLR);
     read_reg(A_SYNTH, value);
+    expect_lock_losses(0, "after a trim change");
     measure_period(440, ref_period / 44.0, "after a trim change");
 
     // 1.0 GHz and back
@@ -1778,16 +1983,88 @@
     mixed_traffic(1000, 5);
     read_all_registers();
     synth_write(11'h42C, PROBE_READ);
+    expect_lock_losses(0, "after three changes of the setting");
     measure_period(440, ref_period / 44.0, "back at 44");
 
     // forced loss of lock in mid-traffic, access in the first cycle after the release
     mixed_traffic(400, 5);
     lose_lock(200.0, PROBE_WRITE);
     read_all_registers();
+    expect_lock_losses(1, "after one loss of lock in mid-traffic");
     mixed_traffic(400, 5);
     lose_lock(3.0, PROBE_LLR);
     mixed_traffic(400, 5);
 
+    // the first beat accepted after the initialization reads the count
+    lose_lock_chain(1, 0, 0, PROBE_LOSSES);
+    expect_lock_losses(3, "after a loss read by the first beat");
+
+    // a second loss before the relock's 32 cycles end, then one in the initialization
+    mixed_traffic(300, 5);
+    lose_lock_chain(2, 8, 0, PROBE_LOSSES);
+    expect_lock_losses(5, "after two losses in a row");
+    mixed_traffic(300, 5);
+    lose_lock_chain(2, 150, 0, PROBE_READ);
+    expect_lock_losses(7, "after a loss in the initialization");
+
+    // a loss in the hold after a write of the same setting is not counted
+    mixed_traffic(200, 5);
+    synth_value = 11'h42C;
+    write_reg(A_SYNTH, 32'h0000_042C);
+    reset_event(edge_count + 4);
+    release_hold = edge_count + 2;
+    idle(40);
+    unlock_pulse(3.0);
+    await_accept(PROBE_LOSSES);
+    expect_lock_losses(7, "after a loss in the hold of a control write");
+
+    // rst_n alone clears the count, and a loss in the initialization that follows counts
+    mixed_traffic(300, 5);
+    pin_reset_during(5.0, PROBE_LOSSES, 100);
+    expect_lock_losses(0, "after rst_n");
+    mixed_traffic(200, 5);
+    lose_lock_chain(1, 150, 1, PROBE_LOSSES);
+    expect_lock_losses(1, "after a loss in the initialization that follows rst_n");
+
+    // A fall of the synchronized lock in the first cycle after the release counts, also when the reset
+    // came from rst_n or a SYNTH_CONTROL write. A first trial finds the release edge, then identical ones
+    // drop lock 'lead' cycles before it. With a synchronizer of two to three cycles a loss with lead 2
+    // always counts, one with lead 3 may go either way, and one with lead 4 falls while the reset holds.
+    mixed_traffic(200, 5);
+    release_trial(RELEASE_WRITE, 11'h42C, -1, 0, offset);
+    expect_lock_losses(1, "after a write of the same setting");
+    losses = 1;
+    /* verilator unroll_disable */
+    for (int lead = 4; lead > 0; lead--) begin
+      mixed_traffic(200, 5);
+      release_trial(RELEASE_WRITE, 11'h42C, lead, offset, found);
+      if (lead == 3) begin
+        expect_lock_losses_either(losses, "after a loss 3 cycles before the release of a write", losses);
+      end
+      else begin
+        if (lead < 3)
+          losses++;
+        expect_lock_losses(losses, $sformatf("after a loss %0d cycles before the release of a write", lead));
+      end
+    end
+
+    mixed_traffic(200, 5);
+    release_trial(RELEASE_PIN, 11'h0, -1, 0, offset);
+    expect_lock_losses(0, "after rst_n");
+    mixed_traffic(200, 5);
+    release_trial(RELEASE_PIN, 11'h0, 4, offset, found);
+    expect_lock_losses(0, "after a loss 4 cycles before the release of rst_n");
+    mixed_traffic(200, 5);
+    release_trial(RELEASE_PIN, 11'h0, 2, offset, found);
+    expect_lock_losses(1, "after a loss 2 cycles before the release of rst_n");
+
+    mixed_traffic(200, 5);
+    release_trial(RELEASE_RELOCK, 11'h52C, -1, 0, offset);
+    expect_lock_losses(1, "after a trim change");
+    mixed_traffic(200, 5);
+    release_trial(RELEASE_RELOCK, 11'h42C, 2, offset, found);
+    expect_lock_losses(2, "after a loss 2 cycles before the release of a trim change");
+
     // rst_n and loss of lock together, in both orders
     fork
       begin
@@ -1803,6 +2080,10 @@
     while (!awaiting)
       llr_random();
     await_accept(PROBE_READ);
+    expect_lock_losses(0, "after rst_n with a loss of lock while it is low");
+    mixed_traffic(200, 5);
+    lose_lock(3.0, PROBE_READ);
+    expect_lock_losses(1, "after a loss before rst_n");
     mixed_traffic(200, 5);
     fork
       begin
@@ -1818,6 +2099,7 @@
     while (!awaiting)
       llr_random();
     await_accept(PROBE_LLR);
+    expect_lock_losses(0, "after a loss of lock followed by rst_n");
 
     // rst_n during the hold that follows a control write
     mixed_traffic(200, 5);
@@ -1847,6 +2129,9 @@
     read_all_registers();
     measure_period(440, ref_period / 44.0, "after rst_n recovered the setting");
     mixed_traffic(500, 5);
+
+    // LOCK_LOSSES saturates
+    saturate_lock_losses();
   endtask
 
   task automatic run_scan();
@@ -1870,6 +2155,11 @@
     mixed_traffic(300, 5);
     read_all_registers();
 
+    // a loss of lock in functional capture resets the block, and the count is held
+    lose_lock_in_scan(PROBE_LOSSES);
+    expect_lock_losses(0, "after a loss of lock with scan_mode high");
+    mixed_traffic(300, 5);
+
     // shift with random stimulus, control write packets among it
     model.go_offline();
     scan_en = 1'b1;
@@ -1901,6 +2191,30 @@
     mixed_traffic(500, 5);
   endtask
 
+  // Each loss waits about nine reference periods for the relock, so the 65,538 losses take about 24 ms.
+  // They start from a count of 0.
+  task automatic saturate_lock_losses();
+    mixed_traffic(300, 5);
+    lose_lock_chain(65534, 4, 0, PROBE_LOSSES);
+    expect_lock_losses(65534, "after 65,534 losses in a row");
+    mixed_traffic(300, 5);
+    lose_lock_chain(1, 4, 0, PROBE_LOSSES);
+    expect_lock_losses(65535, "after one more loss");
+    mixed_traffic(300, 5);
+    lose_lock_chain(3, 4, 0, PROBE_LOSSES);
+    expect_lock_losses(65535, "after three more losses");
+    read_all_registers();
+    mixed_traffic(300, 5);
+    pin_reset_during(5.0, PROBE_LOSSES, 100);
+    expect_lock_losses(0, "after rst_n");
+    mixed_traffic(300, 5);
+  endtask
+
+  task automatic run_lock_saturate();
+    power_up(PROBE_READ);
+    saturate_lock_losses();
+  endtask
+
   task automatic run_workload();
     logic [31:0] value;
     power_up(PROBE_READ);
@@ -1975,8 +2289,11 @@
   endfunction
 
   // watchdog
+  realtime watchdog_time;
+
   initial begin
-    #(20_000_000.0);
+    #1.0;
+    #(watchdog_time - 1.0);
     fail("watchdog: the run did not end");
     finish_run();
   end
@@ -1987,6 +2304,7 @@
     last_edge_time = 0.0;
     nominal_period = 0.909;
     restarts = 0;
+    relock_noted = 0;
     rst_fell = 0;
     rst_rose = 0;
     unlock_rose = 0;
@@ -2019,6 +2337,7 @@
       sampled[i] = '0;
       seen[i] = '0;
       reset_marks[i] = '0;
+      clock_marks[i] = '0;
     end
     latency_max = 0;
     truth_checked = 0;
@@ -2070,6 +2389,7 @@
     seed = 1;
     if ($value$plusargs("seed=%d", seed))
       ;
+    watchdog_time = (test_name == "synth" || test_name == "lock_saturate") ? 30_000_000.0 : 20_000_000.0;
     random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
     if (random_state == 0)
       random_state = 1;
@@ -2108,6 +2428,7 @@
       "synth": run_synth();
       "scan": run_scan();
       "workload": run_workload();
+      "lock_saturate": run_lock_saturate();
       default: fail({"unknown test ", test_name});
     endcase
 
