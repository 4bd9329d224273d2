--- a/tb/ebu_tb.sv
+++ b/tb/ebu_tb.sv
@@ -15,7 +15,7 @@
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
   localparam int DECIDE_AFTER_LAST = 12;
   localparam int DECIDE_BEFORE_BEAT3 = 1;
-  localparam int ENABLE_SYNC_PERIODS = 3;
+  localparam int CTRL_SYNC_PERIODS = 3;
 
   localparam bit [11:0] ADDR_ID = 12'h000;
   localparam bit [11:0] ADDR_PARAMS = 12'h004;
@@ -150,17 +150,19 @@
   // CTRL writes and APB resets. Each value holds from just after its pclk edge.
   typedef struct {
     longint time_ps;
-    bit value;
-  } enable_change_t;
+    bit [1:0] value;
+  } ctrl_change_t;
 
-  enable_change_t enable_changes[$];
+  ctrl_change_t ctrl_changes[$];
   longint close_edge_ps[longint];
   longint head_beat3_ps = 0;
   longint clk_period_ps = 709;
   realtime core_end_ns = 0;
   realtime apb_end_ns = 0;
 
-  // Bags with a checksum mismatch, and those whose check met a change of CHECK_ENABLE
+  // Bags checked, those with a checksum mismatch, and those whose check met a change of CTRL
+  int bags_checked = 0;
+  int bags_flagged = 0;
   int bags_mismatched = 0;
   int bags_kept_old = 0;
   int bags_took_new = 0;
@@ -269,50 +271,72 @@
   endfunction
 
   //--------------------------------------------------------------------------
-  // CHECK_ENABLE history
+  // CTRL history
 
   function automatic longint ps_of(realtime time_ns);
     return longint'(time_ns * 1000.0);
   endfunction
 
-  function automatic void note_check_enable(realtime edge_ns, bit value);
-    enable_changes.push_back('{ps_of(edge_ns), value});
-    model.check_enable = value;
+  function automatic void note_ctrl(realtime edge_ns, bit [1:0] value);
+    ctrl_changes.push_back('{ps_of(edge_ns), value});
+    model.check_enable = value[0];
+    model.force_mismatch = value[1];
   endfunction
 
-  function automatic bit enable_at(longint time_ps);
-    bit value = 1;
-    foreach (enable_changes[i])
-      if (enable_changes[i].time_ps < time_ps)
-        value = enable_changes[i].value;
+  function automatic bit [1:0] ctrl_at(longint time_ps);
+    bit [1:0] value = 2'b01;
+    foreach (ctrl_changes[i])
+      if (ctrl_changes[i].time_ps < time_ps)
+        value = ctrl_changes[i].value;
     return value;
   endfunction
 
   function automatic longint last_change_before(longint time_ps);
     longint last = -1;
-    foreach (enable_changes[i])
-      if (enable_changes[i].time_ps < time_ps)
-        last = enable_changes[i].time_ps;
+    foreach (ctrl_changes[i])
+      if (ctrl_changes[i].time_ps < time_ps)
+        last = ctrl_changes[i].time_ps;
     return last;
   endfunction
 
-  // Bit i is set when CTRL holds value i at some time from first_ps to last_ps
-  function automatic bit [1:0] enables_between(longint first_ps, longint last_ps);
+  // Bit v is set when CTRL bit field holds v at some time from first_ps to last_ps
+  function automatic bit [1:0] bit_values_between(int field, longint first_ps, longint last_ps);
     bit [1:0] values = 0;
-    values[enable_at(first_ps)] = 1;
-    foreach (enable_changes[i])
-      if (enable_changes[i].time_ps >= first_ps && enable_changes[i].time_ps < last_ps)
-        values[enable_changes[i].value] = 1;
+    bit [1:0] start = ctrl_at(first_ps);
+    values[start[field]] = 1;
+    foreach (ctrl_changes[i])
+      if (ctrl_changes[i].time_ps >= first_ps && ctrl_changes[i].time_ps < last_ps)
+        values[ctrl_changes[i].value[field]] = 1;
     return values;
   endfunction
 
+  // Bit v is set when a bag that sees CTRL from first_ps to last_ps may be
+  // flagged v. CHECK_ENABLE and FORCE_MISMATCH have a synchronizer each, so a
+  // bag can take the old value of one and the new value of the other.
+  function automatic bit [1:0] flags_between(bit mismatch, longint first_ps, longint last_ps);
+    bit [1:0] enables = bit_values_between(0, first_ps, last_ps);
+    bit [1:0] forces = bit_values_between(1, first_ps, last_ps);
+    bit [1:0] flags = 0;
+    for (int enable = 0; enable < 2; enable++)
+      for (int forced = 0; forced < 2; forced++)
+        if (enables[enable] && forces[forced])
+          flags[enable != 0 && (mismatch || forced != 0)] = 1;
+    return flags;
+  endfunction
+
+  function automatic int expected_flags(bit [1:0] ctrl, int checked, int mismatched);
+    if (!ctrl[0])
+      return 0;
+    return ctrl[1] ? checked : mismatched;
+  endfunction
+
   // A bag's check is decided at a clk edge from 12 cycles after its last
   // lookup to one cycle before its beat 3, and sees CTRL as it was up to 3
   // clk periods before that edge. Where CTRL changed in that span, either
   // value is allowed; elsewhere the bag takes the one value it could see.
   function automatic void check_flag(ebu_bag bag);
     longint close_ps = close_edge_ps[bag.close_cycle];
-    longint first_ps = close_ps + (DECIDE_AFTER_LAST - ENABLE_SYNC_PERIODS) * clk_period_ps;
+    longint first_ps = close_ps + (DECIDE_AFTER_LAST - CTRL_SYNC_PERIODS) * clk_period_ps;
     longint last_ps = head_beat3_ps - DECIDE_BEFORE_BEAT3 * clk_period_ps;
     bit [1:0] allowed;
     bit expected;
@@ -320,16 +344,19 @@
     if (last_ps < close_ps + DECIDE_AFTER_LAST * clk_period_ps)
       fail($sformatf("tag %02h: beat 3 valid %0d ps after the last lookup, at least %0d clk periods expected", bag.tag,
                      head_beat3_ps - close_ps, DECIDE_AFTER_LAST + DECIDE_BEFORE_BEAT3));
+    bags_checked++;
+    if (out_error === 1'b1)
+      bags_flagged++;
     if (bag.mismatch)
       bags_mismatched++;
 
-    if (enables_between(close_ps, head_beat3_ps) != 2'b11 || !bag.mismatch) begin
+    if (flags_between(bag.mismatch, close_ps, head_beat3_ps) != 2'b11) begin
       if (out_error !== bag.error)
         fail($sformatf("tag %02h beat 3: error %0d expected, got %0d", bag.tag, bag.error, out_error));
       return;
     end
 
-    allowed = enables_between(first_ps, last_ps);
+    allowed = flags_between(bag.mismatch, first_ps, last_ps);
     if (allowed == 2'b11) begin
       bags_in_window++;
       if (out_error === 1'b1)
@@ -340,15 +367,15 @@
     end
 
     expected = allowed[1];
-    if (expected == enable_at(close_ps))
+    if (expected == bag.error)
       bags_kept_old++;
     else
       bags_took_new++;
     if (out_error !== expected)
       fail($sformatf("tag %02h: error %b, but its check was decided %0.3f ns or more after CTRL became %0d (last lookup at %0.3f ns, beat 3 at %0.3f ns)",
-                     bag.tag, out_error, real'(first_ps + ENABLE_SYNC_PERIODS * clk_period_ps -
+                     bag.tag, out_error, real'(first_ps + CTRL_SYNC_PERIODS * clk_period_ps -
                                                 last_change_before(first_ps)) / 1000.0,
-                     expected, real'(close_ps) / 1000.0, real'(head_beat3_ps) / 1000.0));
+                     ctrl_at(first_ps), real'(close_ps) / 1000.0, real'(head_beat3_ps) / 1000.0));
   endfunction
 
   //--------------------------------------------------------------------------
@@ -789,7 +816,7 @@
       end
     endcase
     if (op.write && op.addr == ADDR_CTRL && sampled_pslverr === 1'b0)
-      note_check_enable(pclk_edge_ns, op.wdata[0]);
+      note_ctrl(pclk_edge_ns, op.wdata[1:0]);
   endfunction
 
   function automatic void apb_start();
@@ -816,7 +843,7 @@
 
     // CTRL resets synchronously, so it is set one edge after the reset takes effect
     if (pcycle == apb_fall_pcycle + RESET_EDGES + 1)
-      note_check_enable(pclk_edge_ns, 1);
+      note_ctrl(pclk_edge_ns, 2'b01);
 
     // An access caught by the reset is dropped at its end and offered again at once
     if (pcycle == apb_rise_pcycle + RESET_EDGES && apb_phase != APB_IDLE) begin
@@ -865,7 +892,7 @@
     clk_low_ns = period_ns - clk_high_ns;
     move_limit_ns = 16.0 * period_ns + 10.0 * PCLK_PERIOD_NS;
     clk_period_ps = ps_of(period_ns);
-    enable_changes.push_back('{-1, 1'b1});
+    ctrl_changes.push_back('{-1, 2'b01});
     for (int s = 0; s < SLOTS; s++) begin
       last_fill_cycle[s] = -100;
       last_lookup_cycle[s] = -200;
@@ -1628,9 +1655,11 @@
       fail($sformatf("%0d failures flagged, %0d counted through ERR_LOG", failures.size(), strict_counted));
     $display("errors: %0d failures, %0d ERR_LOG reads", failures.size(), log_reads.size());
 
-    failing_traffic_at(0, good, bad, 8'h00);
-    failing_traffic_at(1, good, bad, 8'h40);
-    check_enable_changes(good, bad, 8'h80);
+    for (int ctrl = 0; ctrl < 4; ctrl++)
+      failing_traffic_at(2'(ctrl), good, bad, 8'(ctrl * 64));
+    ctrl_changes_under_traffic("CHECK_ENABLE changes", '{2'b00, 2'b01}, good, bad, 8'h00);
+    ctrl_changes_under_traffic("FORCE_MISMATCH changes", '{2'b11, 2'b01}, good, bad, 8'h40);
+    ctrl_changes_under_traffic("changes of both bits", '{2'b11, 2'b00, 2'b10, 2'b01}, good, bad, 8'h80);
   endtask
 
   // Short bags, six in ten of them with one row whose checksum is bad
@@ -1664,16 +1693,17 @@
       fail($sformatf("%0d failures flagged, %0d counted through ERR_LOG", failures.size(), strict_counted));
   endtask
 
-  // Failing traffic with CHECK_ENABLE held at one value, while software reads the log
-  task automatic failing_traffic_at(bit enable, int good[$], int bad[$], bit [7:0] first_tag);
-    int flagged = failures.size();
+  // Failing traffic with CTRL held at one value, while software reads the log
+  task automatic failing_traffic_at(bit [1:0] ctrl, int good[$], int bad[$], bit [7:0] first_tag);
+    int flagged = bags_flagged;
+    int checked = bags_checked;
     int mismatched = bags_mismatched;
     int bags = bags_out;
     int reads = log_reads.size();
     bit done = 0;
 
-    apb_expect_write(ADDR_CTRL, (random32() & ~32'h1) | 32'(enable));
-    apb_expect_read(ADDR_CTRL, 32'(enable));
+    apb_expect_write(ADDR_CTRL, (random32() & ~32'h3) | 32'(ctrl));
+    apb_expect_read(ADDR_CTRL, 32'(ctrl));
     wait_apb();
 
     fork
@@ -1692,27 +1722,31 @@
     join
     final_log_reads();
 
+    checked = bags_checked - checked;
     mismatched = bags_mismatched - mismatched;
-    flagged = failures.size() - flagged;
-    if (mismatched == 0)
-      fail($sformatf("CHECK_ENABLE %0d: no bag had a checksum mismatch", enable));
-    if (flagged != (enable ? mismatched : 0))
-      fail($sformatf("CHECK_ENABLE %0d: %0d bags flagged, %0d with a checksum mismatch", enable, flagged, mismatched));
-    $display("CHECK_ENABLE %0d: %0d bags, %0d with a checksum mismatch, %0d flagged, %0d ERR_LOG reads", enable,
+    flagged = bags_flagged - flagged;
+    if (mismatched == 0 || mismatched == checked)
+      fail($sformatf("CTRL %0d: %0d of %0d bags with a checksum mismatch, some of each kind needed", ctrl, mismatched,
+                     checked));
+    if (flagged != expected_flags(ctrl, checked, mismatched))
+      fail($sformatf("CTRL %0d: %0d bags flagged, %0d with a checksum mismatch, %0d checked", ctrl, flagged,
+                     mismatched, checked));
+    $display("CTRL %0d: %0d bags, %0d with a checksum mismatch, %0d flagged, %0d ERR_LOG reads", ctrl,
              bags_out - bags, mismatched, flagged, log_reads.size() - reads);
   endtask
 
-  // CHECK_ENABLE written every few dozen cycles under failing traffic, with
-  // reads of the log between the writes. Short bags, spaced a little wider
-  // than the output port needs, leave at the shortest latency, so that the
-  // decision edges of successive bags fall at every offset from the writes.
-  task automatic check_enable_changes(int good[$], int bad[$], bit [7:0] first_tag);
+  // CTRL written every few dozen cycles under failing traffic, the values in
+  // turn, with reads of the log between the writes. Short bags, spaced a
+  // little wider than the output port needs, leave at the shortest latency,
+  // so that the decision edges of successive bags fall at every offset from
+  // the writes.
+  task automatic ctrl_changes_under_traffic(string label, bit [1:0] values[$], int good[$], int bad[$],
+                                            bit [7:0] first_tag);
     int kept_old = bags_kept_old;
     int took_new = bags_took_new;
     int in_window = bags_in_window;
     int window_high = window_flagged;
     int writes = 0;
-    bit value = 0;
     bit done = 0;
 
     ready_low_max = 8;
@@ -1727,10 +1761,9 @@
       begin
         wait_cycles(20);
         while (!done) begin
-          apb_expect_write(ADDR_CTRL, 32'(value), 0, random_range(0, 2));
+          apb_expect_write(ADDR_CTRL, 32'(values[writes % values.size()]), 0, random_range(0, 2));
           wait_apb();
           writes++;
-          value = !value;
           if (chance(40))
             read_log();
           if (chance(5))
@@ -1747,10 +1780,10 @@
     took_new = bags_took_new - took_new;
     in_window = bags_in_window - in_window;
     window_high = window_flagged - window_high;
-    $display("CHECK_ENABLE changes: %0d writes, failing bags across a change: %0d kept the old value, %0d took the new, %0d in the window (%0d flagged)",
-             writes, kept_old, took_new, in_window, window_high);
+    $display("%s: %0d writes, bags whose flag a change could move: %0d kept the old value, %0d took the new, %0d in the window (%0d flagged)",
+             label, writes, kept_old, took_new, in_window, window_high);
     if (kept_old == 0 || took_new == 0 || in_window == 0)
-      fail("CHECK_ENABLE changes: a failing bag of each kind is needed across the changes");
+      fail($sformatf("%s: a bag of each kind is needed across the changes", label));
   endtask
 
   // Register access, error responses and back-to-back transfers
@@ -1789,8 +1822,12 @@
       apb_expect_read(ADDR_ID, ID_VALUE, 0, gap);
       apb_expect_read(ADDR_PARAMS, params, 0, gap);
       apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFE, 0, gap);
-      apb_expect_read(ADDR_CTRL, 32'h0, 0, gap);
+      apb_expect_read(ADDR_CTRL, 32'h2, 0, gap);
       apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 0, gap);
+      apb_expect_read(ADDR_CTRL, 32'h3, 0, gap);
+      apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFC, 0, gap);
+      apb_expect_read(ADDR_CTRL, 32'h0, 0, gap);
+      apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFD, 0, gap);
       apb_expect_read(ADDR_CTRL, 32'h1, 0, gap);
       apb_expect_read(ADDR_ERR_STATUS, 0, 0, gap);
       apb_expect_read(ADDR_ERR_LOG, 0, 0, gap);
@@ -1877,6 +1914,131 @@
     expected_log.empty();
     apb_expect_read(ADDR_ERR_STATUS, 0);
     wait_apb();
+
+    forced_failure_counts(bad, 8'(tag));
+    tag += 8;
+    clear_meets_forced_failure(8'(tag));
+  endtask
+
+  // FORCE_MISMATCH on bags of bad and good rows: one failure per bag, and
+  // none while CHECK_ENABLE is 0
+  task automatic forced_failure_counts(int bad[$], bit [7:0] first_tag);
+    int good[$] = '{600, 601, 602, 603};
+    int flagged = failures.size();
+
+    fill_slots(good);
+    wait_fills();
+    apb_expect_write(ADDR_CTRL, 32'h3);
+    apb_expect_read(ADDR_CTRL, 32'h3);
+    wait_apb();
+
+    // A bag that fails for real and is forced
+    pack_mode = PACK_ONE;
+    push_bag('{bad[0]}, first_tag, 0, 3);
+    wait_bags();
+    wait_log_settled();
+    apb_expect_read(ADDR_ERR_STATUS, {8'd0, 16'd1, first_tag});
+    wait_apb();
+
+    // A good bag, and a bag of a bad and a good row
+    push_bag('{good[0]}, first_tag + 8'd1, 0, 3);
+    push_bag('{good[1], bad[1], good[2]}, first_tag + 8'd2, 0, 3);
+    wait_bags();
+    wait_log_settled();
+    apb_expect_read(ADDR_ERR_LOG, {8'd0, 16'd3, first_tag});
+    apb_expect_read(ADDR_ERR_STATUS, 0);
+
+    // FORCE_MISMATCH alone does nothing
+    apb_expect_write(ADDR_CTRL, 32'h2);
+    apb_expect_read(ADDR_CTRL, 32'h2);
+    wait_apb();
+    push_bag('{good[3]}, first_tag + 8'd3, 0, 3);
+    push_bag('{bad[2]}, first_tag + 8'd4, 0, 3);
+    wait_bags();
+    wait_log_settled();
+    apb_expect_read(ADDR_ERR_STATUS, 0);
+
+    // CHECK_ENABLE alone flags the bad row only
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    wait_apb();
+    push_bag('{good[0]}, first_tag + 8'd5, 0, 3);
+    push_bag('{bad[3]}, first_tag + 8'd6, 0, 3);
+    wait_bags();
+    wait_log_settled();
+    apb_expect_read(ADDR_ERR_LOG, {8'd0, 16'd1, first_tag + 8'd6});
+    apb_expect_read(ADDR_ERR_STATUS, 0);
+    wait_apb();
+    expected_log.empty();
+
+    flagged = failures.size() - flagged;
+    if (flagged != 4)
+      fail($sformatf("FORCE_MISMATCH: %0d of 7 bags flagged, 4 expected", flagged));
+  endtask
+
+  // A forced failure, and a write of ERR_CLEAR followed at once by a read of
+  // ERR_STATUS, with the clear swept over the pclk edges from the bag's last
+  // lookup to after the move of its failure to the APB side. The read shows
+  // the log as the clear left it, so a failure in it was moved at the
+  // clear's own edge, and it must stay in the log.
+  task automatic clear_meets_forced_failure(bit [7:0] first_tag);
+    int good = 604;
+    int steps = 48;
+    int kept = 0;
+    int met = 0;
+    realtime from_ns;
+
+    push_good_fill(good);
+    wait_fills();
+    apb_expect_write(ADDR_CTRL, 32'h3);
+    wait_apb();
+    from_ns = $realtime;
+
+    pack_mode = PACK_ONE;
+    for (int step = 0; step < steps; step++) begin
+      bit [7:0] tag = first_tag + 8'(step);
+      bit [31:0] failed = {8'd0, 16'd1, tag};
+      bit [31:0] after_clear;
+      bit [31:0] settled;
+      int flagged = failures.size();
+      longint taken = bags_taken;
+
+      push_bag('{good}, tag);
+      while (bags_taken == taken)
+        @(posedge clk);
+      wait_cycles(random_range(0, 6));
+      repeat (step % 8)
+        @(posedge pclk);
+      apb_push(ADDR_ERR_CLEAR, 1, 32'h1, OP_CLEAR);
+      apb_push(ADDR_ERR_STATUS, 0, 0, OP_CAPTURE);
+      wait_apb();
+      after_clear = captured_word;
+      wait_bags();
+      if (failures.size() != flagged + 1)
+        fail($sformatf("tag %02h: forced bag not flagged", tag));
+      wait_log_settled();
+      apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG);
+      wait_apb();
+      settled = log_reads[log_reads.size() - 1].word;
+
+      if ((after_clear != 0 && after_clear != failed) || (settled != 0 && settled != failed))
+        fail($sformatf("tag %02h: ERR_STATUS %08h after the clear and ERR_LOG %08h later, 0 or %08h expected", tag,
+                       after_clear, settled, failed));
+      if (after_clear != 0 && settled == 0)
+        fail($sformatf("tag %02h: the failure moved at the clear's edge left the log", tag));
+      if (after_clear != 0)
+        met++;
+      if (settled != 0)
+        kept++;
+    end
+    check_log_stretch("ERR_CLEAR against forced failures", from_ns, $realtime);
+    expected_log.empty();
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    wait_apb();
+
+    $display("ERR_CLEAR against forced failures: %0d clears, %0d failures kept, %0d moved at the clear's edge", steps,
+             kept, met);
+    if (kept == 0 || kept == steps || met == 0)
+      fail("ERR_CLEAR against forced failures: clears before, at and after the move are needed");
   endtask
 
   // Accesses offered while a reset lasts, so that each is taken in the first cycle the port allows
@@ -1971,6 +2133,7 @@
     longint fall_cycle;
     longint fall_pcycle;
     realtime fall_ns;
+    realtime from_ns;
     int flagged;
     int took_new;
 
@@ -2029,7 +2192,7 @@
     // In test mode CTRL is set at the edge where the reset takes effect
     @(posedge pclk);
     apb_losses.push_back(pclk_edge_ns);
-    note_check_enable(pclk_edge_ns, 1);
+    note_ctrl(pclk_edge_ns, 2'b01);
     expected_log.empty();
     while (pcycle <= fall_pcycle + APB_RESET_CYCLES) begin
       @(posedge pclk);
@@ -2045,46 +2208,62 @@
     apb_expect_read(ADDR_ID, ID_VALUE);
     scan_wait_apb("after presetn rose", 10);
 
-    // CTRL at 0 through an APB reset, with failing bags in flight across it
-    apb_expect_write(ADDR_CTRL, 32'h0);
-    apb_expect_read(ADDR_CTRL, 32'h0);
-    scan_wait_apb("CTRL cleared", 10);
-    flagged = failures.size();
-    took_new = bags_took_new;
-    for (int b = 0; b < 24; b++)
-      push_bag('{bad[random_range(0, bad.size() - 1)]}, 8'(tag++), 0, random_range(2, 4));
-    fork
-      begin
-        wait_cycles(random_range(20, 50));
-        @(negedge pclk);
-        #(PCLK_PERIOD_NS / 4.0);
-        presetn = 0;
-        fall_ns = $realtime;
-        fall_pcycle = pcycle;
-        @(posedge pclk);
-        apb_losses.push_back(pclk_edge_ns);
-        note_check_enable(pclk_edge_ns, 1);
-        expected_log.empty();
-        while (pcycle <= fall_pcycle + APB_RESET_CYCLES)
+    // CTRL at 0 with bags on bad rows, then at 3 with bags on good rows,
+    // through an APB reset with the bags in flight across it
+    for (int pass = 0; pass < 2; pass++) begin
+      bit [1:0] held = (pass == 0) ? 2'b00 : 2'b11;
+      apb_expect_write(ADDR_CTRL, 32'(held));
+      apb_expect_read(ADDR_CTRL, 32'(held));
+      scan_wait_apb("CTRL written", 10);
+      from_ns = $realtime;
+      flagged = failures.size();
+      took_new = bags_took_new;
+      for (int b = 0; b < 24; b++)
+        push_bag('{(pass == 0) ? bad[random_range(0, bad.size() - 1)] : good_slot(bad)}, 8'(tag++), 0,
+                 random_range(2, 4));
+      fork
+        begin
+          wait_cycles(random_range(20, 50));
+          @(negedge pclk);
+          #(PCLK_PERIOD_NS / 4.0);
+          presetn = 0;
+          fall_ns = $realtime;
+          fall_pcycle = pcycle;
           @(posedge pclk);
-        @(negedge pclk);
-        #(PCLK_PERIOD_NS / 4.0);
-        presetn = 1;
-        reset_windows.push_back('{fall_ns, $realtime});
+          apb_losses.push_back(pclk_edge_ns);
+          note_ctrl(pclk_edge_ns, 2'b01);
+          expected_log.empty();
+          while (pcycle <= fall_pcycle + APB_RESET_CYCLES)
+            @(posedge pclk);
+          @(negedge pclk);
+          #(PCLK_PERIOD_NS / 4.0);
+          presetn = 1;
+          reset_windows.push_back('{fall_ns, $realtime});
+        end
+        scan_wait_core("bags across presetn", 400);
+      join
+      apb_expect_read(ADDR_CTRL, 32'h1);
+      scan_wait_apb("CTRL after presetn rose", 10);
+      wait_log_settled();
+
+      // Forced failures that the core still held at the reset are moved
+      // after it, so the log is checked against the bounds of each failure
+      if (pass == 0) begin
+        apb_expect_read(ADDR_ERR_STATUS, expected_log.status());
+        scan_wait_apb("log after presetn rose", 10);
+      end else begin
+        apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG);
+        scan_wait_apb("log after presetn rose", 10);
+        check_log_stretch("scan_mode: CTRL 3 through presetn", from_ns, $realtime);
+        expected_log.empty();
       end
-      scan_wait_core("failing bags across presetn", 400);
-    join
-    apb_expect_read(ADDR_CTRL, 32'h1);
-    scan_wait_apb("CTRL after presetn rose", 10);
-    wait_log_settled();
-    apb_expect_read(ADDR_ERR_STATUS, expected_log.status());
-    scan_wait_apb("log after presetn rose", 10);
-    flagged = failures.size() - flagged;
-    took_new = bags_took_new - took_new;
-    $display("scan_mode: APB reset with CHECK_ENABLE 0, %0d of 24 bags on bad rows flagged, %0d closed before it and decided after",
-             flagged, took_new);
-    if (flagged == 0 || took_new == 0)
-      fail("scan_mode: no failing bag closed before the APB reset and had its check decided after it");
+      flagged = failures.size() - flagged;
+      took_new = bags_took_new - took_new;
+      $display("scan_mode: APB reset with CTRL %0d, %0d of 24 bags flagged, %0d closed before it and decided after",
+               held, flagged, took_new);
+      if (flagged == 0 || took_new == 0)
+        fail($sformatf("scan_mode: with CTRL %0d no bag closed before the APB reset and took its value after it", held));
+    end
 
     // Back to functional mode through a normal reset of both domains
     repeat (4)
@@ -2133,26 +2312,31 @@
       apb_expect_read(ADDR_CTRL, data);
   endtask
 
-  // CHECK_ENABLE at 0 through a reset of each domain alone, in mid-traffic.
-  // The first CTRL access after the reset is a read in one episode and a
-  // write in the other. After an APB reset the earliest read takes its data
-  // at the first pclk edge after the reset ends, and a write acts one edge later.
-  task automatic check_enable_resets(int pool[$], int bad[$], int tag);
+  // CTRL held at 0 or at 3 through a reset of each domain alone, in
+  // mid-traffic. The core reset leaves CTRL and the core's copies, and the
+  // APB reset sets CTRL to 1. The first CTRL access after the reset is a read
+  // in one episode and a write in the other. After an APB reset the earliest
+  // read takes its data at the first pclk edge after the reset ends, and a
+  // write acts one edge later.
+  task automatic ctrl_resets(bit [1:0] held, int pool[$], int bad[$], int tag);
     realtime from_ns = $realtime;
 
     for (int episode = 0; episode < 4; episode++) begin
       bit core = episode < 2;
       bit write = episode % 2 != 0;
-      bit [31:0] data = core ? 32'(write) : 32'(!write);
+      bit [31:0] data = (core == write) ? 32'h1 : 32'(held);
       string name = "APB reset alone";
       string access = "read";
       realtime end_ns;
       realtime taken_ns;
       realtime first_ns;
       int flagged;
+      int checked;
       int mismatched;
       int flagged_after = 0;
+      int checked_after = 0;
       int mismatched_after = 0;
+      int held_flags;
       int kept_old = bags_kept_old;
       int took_new = bags_took_new;
       int in_window = bags_in_window;
@@ -2161,8 +2345,8 @@
         name = "core reset alone";
       if (write)
         access = "written";
-      apb_expect_write(ADDR_CTRL, 32'h0);
-      apb_expect_read(ADDR_CTRL, 32'h0);
+      apb_expect_write(ADDR_CTRL, 32'(held));
+      apb_expect_read(ADDR_CTRL, 32'(held));
       wait_apb();
 
       pack_mode = PACK_RANDOM;
@@ -2189,46 +2373,56 @@
         begin
           while (core ? !core_reset_state(cycle) : !apb_reset_state(pcycle))
             @(posedge clk);
-          flagged_after = failures.size();
+          flagged_after = bags_flagged;
+          checked_after = bags_checked;
           mismatched_after = bags_mismatched;
         end
       join
       wait_apb();
       refill_forgotten();
       wait_bags();
-      flagged_after = failures.size() - flagged_after;
+      flagged_after = bags_flagged - flagged_after;
+      checked_after = bags_checked - checked_after;
       mismatched_after = bags_mismatched - mismatched_after;
 
       end_ns = core ? core_end_ns : apb_end_ns;
       first_ns = (write && !core) ? end_ns + PCLK_PERIOD_NS : end_ns;
-      taken_ns = write ? enable_changes[enable_changes.size() - 1].time_ps / 1000.0 : apb_setup_end_ns;
+      taken_ns = write ? ctrl_changes[ctrl_changes.size() - 1].time_ps / 1000.0 : apb_setup_end_ns;
       if (taken_ns <= first_ns || taken_ns > first_ns + PCLK_PERIOD_NS)
         fail($sformatf("%s: CTRL %s at %0.3f ns, not in the first access after the reset ended at %0.3f ns", name,
                        access, taken_ns, end_ns));
       if (mismatched_after == 0)
         fail($sformatf("%s: the traffic ended before the reset took effect", name));
-      if ((core && !write && flagged_after != 0) || (!core && !write && flagged_after == 0))
-        fail($sformatf("%s: %0d of %0d failing bags flagged after it took effect", name, flagged_after,
-                       mismatched_after));
-      $display("%s with CHECK_ENABLE 0: CTRL %s %0d in the first access, %0.3f ns after the reset ended", name,
-               access, data[0], taken_ns - end_ns);
-      $display("%s: %0d failing bags left after it took effect, %0d flagged; across a change of CHECK_ENABLE %0d kept the old value, %0d took the new, %0d in the window",
-               name, mismatched_after, flagged_after, bags_kept_old - kept_old, bags_took_new - took_new,
-               bags_in_window - in_window);
 
-      // Failing bags after the reset
-      flagged = failures.size();
+      // A read leaves CTRL as it was. After a core reset every bag takes the
+      // held value, and after an APB reset some bag must take the value 1.
+      held_flags = expected_flags(held, checked_after, mismatched_after);
+      if (!write && (core ? flagged_after != held_flags : flagged_after == held_flags))
+        fail($sformatf("%s with CTRL %0d: %0d of %0d bags flagged after it took effect, %0d with a checksum mismatch",
+                       name, held, flagged_after, checked_after, mismatched_after));
+      $display("%s with CTRL %0d: CTRL %s %0d in the first access, %0.3f ns after the reset ended", name, held,
+               access, data, taken_ns - end_ns);
+      $display("%s: %0d bags left after it took effect, %0d with a checksum mismatch, %0d flagged; of the bags across a change of CTRL %0d kept the old value, %0d took the new, %0d in the window",
+               name, checked_after, mismatched_after, flagged_after, bags_kept_old - kept_old,
+               bags_took_new - took_new, bags_in_window - in_window);
+
+      // Good and failing bags after the reset
+      flagged = bags_flagged;
+      checked = bags_checked;
       mismatched = bags_mismatched;
-      for (int b = 0; b < 20; b++)
-        push_bag('{bad[random_range(0, bad.size() - 1)]}, 8'(tag++), 0, random_range(0, 3));
+      push_mixed_bags(pool, bad, 20, 8'(tag), 3);
+      tag += 20;
       wait_bags();
       apb_expect_read(ADDR_CTRL, data);
       wait_apb();
-      flagged = failures.size() - flagged;
+      flagged = bags_flagged - flagged;
+      checked = bags_checked - checked;
       mismatched = bags_mismatched - mismatched;
-      if (flagged != (data[0] ? mismatched : 0) || mismatched == 0)
-        fail($sformatf("%s: %0d of %0d failing bags flagged after it, CTRL %0d", name, flagged, mismatched, data[0]));
-      $display("%s: %0d failing bags after it with CTRL %0d, %0d flagged", name, mismatched, data[0], flagged);
+      if (flagged != expected_flags(data[1:0], checked, mismatched) || mismatched == 0 || mismatched == checked)
+        fail($sformatf("%s: %0d of %0d bags flagged after it, %0d with a checksum mismatch, CTRL %0d", name, flagged,
+                       checked, mismatched, data));
+      $display("%s: %0d bags after it with CTRL %0d, %0d with a checksum mismatch, %0d flagged", name, checked, data,
+               mismatched, flagged);
     end
 
     apb_expect_write(ADDR_CTRL, 32'h1);
@@ -2236,7 +2430,123 @@
     wait_log_settled();
     apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG);
     wait_apb();
-    check_log_stretch("CHECK_ENABLE through resets", from_ns, $realtime);
+    check_log_stretch($sformatf("CTRL %0d through resets", held), from_ns, $realtime);
+  endtask
+
+  // A write of FORCE_MISMATCH, and a reset that takes effect a set number of
+  // cycles after it: clk cycles for a core reset, so that the reset meets
+  // each stage of the transfer to the core, and pclk cycles for an APB reset.
+  // Both resets together take the core reset's offset, with the APB reset
+  // one pclk cycle after the write. Short bags run across the write and the
+  // reset, and the bags after the reset take the value that CTRL has then.
+  task automatic force_reset_step(int kind, int offset, int pool[$], int bad[$], bit [7:0] first_tag);
+    bit core = kind != 1;
+    bit apb = kind != 0;
+    string names[3] = '{"core reset", "APB reset", "both resets"};
+    string name = names[kind];
+    bit [1:0] value;
+    bit [1:0] after;
+    bit written = 0;
+    realtime write_ns;
+    realtime effect_ns;
+    longint start;
+    int measured;
+    int flagged;
+    int checked;
+    int mismatched;
+
+    wait_bags();
+    if (apb && model.force_mismatch)
+      apb_expect_write(ADDR_CTRL, 32'h1);
+    wait_apb();
+    value = apb ? 2'b11 : {!model.force_mismatch, 1'b1};
+    after = apb ? 2'b01 : value;
+
+    pack_mode = PACK_ONE;
+    push_mixed_bags(pool, bad, 24, first_tag, 2, 2);
+    wait_cycles(random_range(4, 12));
+
+    // The write's setup phase starts at pclk edge start, and the write acts two edges later
+    @(posedge pclk);
+    start = pcycle + 1;
+    fork
+      begin
+        while (pcycle < start)
+          @(posedge pclk);
+        write_ns = pclk_edge_ns + 2.0 * PCLK_PERIOD_NS;
+        apb_expect_write(ADDR_CTRL, 32'(value));
+        if (core) begin
+          longint target = cycle + longint'($floor((write_ns - clk_edge_ns) / period_ns)) + offset - RESET_EDGES;
+          while (cycle < target)
+            @(posedge clk);
+          core_reset_pulse();
+        end
+      end
+      if (apb) begin
+        while (pcycle < start + ((kind == 1) ? offset : 1) - 1)
+          @(posedge pclk);
+        apb_reset_pulse();
+      end
+    join
+    wait_apb();
+
+    foreach (ctrl_changes[i])
+      if (ctrl_changes[i].time_ps == ps_of(write_ns) && ctrl_changes[i].value == value)
+        written = 1;
+    if (core) begin
+      effect_ns = core_reset_effects[core_reset_effects.size() - 1];
+      measured = int'($ceil((effect_ns - write_ns) / period_ns));
+    end else begin
+      effect_ns = apb_losses[apb_losses.size() - 1];
+      measured = int'((effect_ns - write_ns) / PCLK_PERIOD_NS);
+    end
+    if (!written || measured != offset)
+      fail($sformatf("%s: CTRL write of %0d planned at %0.3f ns (acted %0d), reset took effect %0d cycles after it, %0d planned",
+                     name, value, write_ns, written, measured, offset));
+
+    refill_forgotten();
+    wait_bags();
+    apb_expect_read(ADDR_CTRL, 32'(after));
+    wait_apb();
+
+    flagged = bags_flagged;
+    checked = bags_checked;
+    mismatched = bags_mismatched;
+    push_mixed_bags(pool, bad, 12, first_tag + 8'd24, 2);
+    wait_bags();
+    flagged = bags_flagged - flagged;
+    checked = bags_checked - checked;
+    mismatched = bags_mismatched - mismatched;
+    if (flagged != expected_flags(after, checked, mismatched) || checked == 0)
+      fail($sformatf("%s at %0d cycles after a write of CTRL %0d: %0d of %0d bags after it flagged, %0d with a checksum mismatch",
+                     name, offset, value, flagged, checked, mismatched));
+  endtask
+
+  // Each reset kind at each offset, then the log of the whole sweep
+  task automatic force_reset_sweep(int pool[$], int bad[$], int tag);
+    string names[3] = '{"a core reset", "an APB reset", "both resets"};
+    string units[3] = '{"clk", "pclk", "clk"};
+    realtime from_ns = $realtime;
+
+    for (int kind = 0; kind < 3; kind++) begin
+      int kept_old = bags_kept_old;
+      int took_new = bags_took_new;
+      int in_window = bags_in_window;
+      int offsets = (kind == 1) ? 3 : 6;
+      for (int offset = 0; offset < offsets; offset++) begin
+        force_reset_step(kind, offset, pool, bad, 8'(tag));
+        tag += 40;
+      end
+      $display("FORCE_MISMATCH written %0d to %0d %s cycles before %s took effect: across the writes %0d bags kept the old value, %0d took the new, %0d in the window",
+               0, offsets - 1, units[kind], names[kind], bags_kept_old - kept_old, bags_took_new - took_new,
+               bags_in_window - in_window);
+    end
+
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    wait_log_settled();
+    apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG);
+    wait_apb();
+    check_log_stretch("FORCE_MISMATCH across resets", from_ns, $realtime);
   endtask
 
   // Resets of each domain alone and together, in mid-traffic and swept over a log move
@@ -2321,11 +2631,15 @@
         reset_sweep_step(kind, delay, 8'(tag), bad[random_range(0, 15)]);
       end
 
-    check_enable_resets(pool, bad, tag);
+    ctrl_resets(2'b00, pool, bad, tag);
+    tag += 256;
+    ctrl_resets(2'b11, pool, bad, tag);
     tag += 256;
+    force_reset_sweep(pool, bad, tag);
+    tag += 1024;
 
     scan_mode_resets(bad, tag);
-    tag += 32;
+    tag += 64;
 
     // Random traffic after every reset still pools exactly
     pack_mode = PACK_RANDOM;
@@ -2388,6 +2702,7 @@
   // then the APB log saturate and set the overflow flag
   task automatic run_saturation();
     int bad = 7;
+    int good = 8;
     int total = 65536 + 3;
     realtime fall_ns;
 
@@ -2427,6 +2742,28 @@
     apb_expect_read(ADDR_ERR_LOG, expected_log.read());
     apb_expect_read(ADDR_ERR_STATUS, 0);
     wait_apb();
+
+    // With FORCE_MISMATCH each bag on the bad row is still one failure, so
+    // 65,535 of them fill the count without overflow, and one more forced
+    // bag, on a good row, sets the flag
+    push_good_fill(good);
+    wait_fills();
+    apb_expect_write(ADDR_CTRL, 32'h3);
+    wait_apb();
+    flood_failures(bad, COUNT_MAX, 100);
+    wait_log_settled();
+    apb_expect_read(ADDR_ERR_STATUS, {8'h00, 16'hFFFF, 8'd100});
+    wait_apb();
+    flood_failures(good, 1, 50);
+    wait_log_settled();
+    if (failures.size() != 2 * total + COUNT_MAX + 1)
+      fail($sformatf("%0d failures flagged, %0d expected", failures.size(), 2 * total + COUNT_MAX + 1));
+    apb_expect_read(ADDR_ERR_LOG, {8'h80, 16'hFFFF, 8'd100});
+    apb_expect_read(ADDR_ERR_STATUS, 0);
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    apb_expect_read(ADDR_CTRL, 32'h1);
+    wait_apb();
+    expected_log.empty();
   endtask
 
   //--------------------------------------------------------------------------
