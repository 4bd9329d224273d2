--- a/tb/ebu_tb.sv
+++ b/tb/ebu_tb.sv
@@ -13,9 +13,13 @@
   localparam int APB_RESET_CYCLES = 8;
   localparam longint RESET_EDGES = 3;
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
+  localparam int DECIDE_AFTER_LAST = 12;
+  localparam int DECIDE_BEFORE_BEAT3 = 1;
+  localparam int ENABLE_SYNC_PERIODS = 3;
 
   localparam bit [11:0] ADDR_ID = 12'h000;
   localparam bit [11:0] ADDR_PARAMS = 12'h004;
+  localparam bit [11:0] ADDR_CTRL = 12'h008;
   localparam bit [11:0] ADDR_ERR_LOG = 12'h010;
   localparam bit [11:0] ADDR_ERR_STATUS = 12'h014;
   localparam bit [11:0] ADDR_ERR_CLEAR = 12'h018;
@@ -143,6 +147,26 @@
   bit strict_log = 0;
   int strict_counted = 0;
 
+  // CTRL writes and APB resets. Each value holds from just after its pclk edge.
+  typedef struct {
+    longint time_ps;
+    bit value;
+  } enable_change_t;
+
+  enable_change_t enable_changes[$];
+  longint close_edge_ps[longint];
+  longint head_beat3_ps = 0;
+  longint clk_period_ps = 709;
+  realtime core_end_ns = 0;
+  realtime apb_end_ns = 0;
+
+  // Bags with a checksum mismatch, and those whose check met a change of CHECK_ENABLE
+  int bags_mismatched = 0;
+  int bags_kept_old = 0;
+  int bags_took_new = 0;
+  int bags_in_window = 0;
+  int window_flagged = 0;
+
   // Lookup and fill drivers
   typedef struct {
     bit [63:0] data;
@@ -245,6 +269,89 @@
   endfunction
 
   //--------------------------------------------------------------------------
+  // CHECK_ENABLE history
+
+  function automatic longint ps_of(realtime time_ns);
+    return longint'(time_ns * 1000.0);
+  endfunction
+
+  function automatic void note_check_enable(realtime edge_ns, bit value);
+    enable_changes.push_back('{ps_of(edge_ns), value});
+    model.check_enable = value;
+  endfunction
+
+  function automatic bit enable_at(longint time_ps);
+    bit value = 1;
+    foreach (enable_changes[i])
+      if (enable_changes[i].time_ps < time_ps)
+        value = enable_changes[i].value;
+    return value;
+  endfunction
+
+  function automatic longint last_change_before(longint time_ps);
+    longint last = -1;
+    foreach (enable_changes[i])
+      if (enable_changes[i].time_ps < time_ps)
+        last = enable_changes[i].time_ps;
+    return last;
+  endfunction
+
+  // Bit i is set when CTRL holds value i at some time from first_ps to last_ps
+  function automatic bit [1:0] enables_between(longint first_ps, longint last_ps);
+    bit [1:0] values = 0;
+    values[enable_at(first_ps)] = 1;
+    foreach (enable_changes[i])
+      if (enable_changes[i].time_ps >= first_ps && enable_changes[i].time_ps < last_ps)
+        values[enable_changes[i].value] = 1;
+    return values;
+  endfunction
+
+  // A bag's check is decided at a clk edge from 12 cycles after its last
+  // lookup to one cycle before its beat 3, and sees CTRL as it was up to 3
+  // clk periods before that edge. Where CTRL changed in that span, either
+  // value is allowed; elsewhere the bag takes the one value it could see.
+  function automatic void check_flag(ebu_bag bag);
+    longint close_ps = close_edge_ps[bag.close_cycle];
+    longint first_ps = close_ps + (DECIDE_AFTER_LAST - ENABLE_SYNC_PERIODS) * clk_period_ps;
+    longint last_ps = head_beat3_ps - DECIDE_BEFORE_BEAT3 * clk_period_ps;
+    bit [1:0] allowed;
+    bit expected;
+
+    if (last_ps < close_ps + DECIDE_AFTER_LAST * clk_period_ps)
+      fail($sformatf("tag %02h: beat 3 valid %0d ps after the last lookup, at least %0d clk periods expected", bag.tag,
+                     head_beat3_ps - close_ps, DECIDE_AFTER_LAST + DECIDE_BEFORE_BEAT3));
+    if (bag.mismatch)
+      bags_mismatched++;
+
+    if (enables_between(close_ps, head_beat3_ps) != 2'b11 || !bag.mismatch) begin
+      if (out_error !== bag.error)
+        fail($sformatf("tag %02h beat 3: error %0d expected, got %0d", bag.tag, bag.error, out_error));
+      return;
+    end
+
+    allowed = enables_between(first_ps, last_ps);
+    if (allowed == 2'b11) begin
+      bags_in_window++;
+      if (out_error === 1'b1)
+        window_flagged++;
+      else if (out_error !== 1'b0)
+        fail($sformatf("tag %02h beat 3: error %b", bag.tag, out_error));
+      return;
+    end
+
+    expected = allowed[1];
+    if (expected == enable_at(close_ps))
+      bags_kept_old++;
+    else
+      bags_took_new++;
+    if (out_error !== expected)
+      fail($sformatf("tag %02h: error %b, but its check was decided %0.3f ns or more after CTRL became %0d (last lookup at %0.3f ns, beat 3 at %0.3f ns)",
+                     bag.tag, out_error, real'(first_ps + ENABLE_SYNC_PERIODS * clk_period_ps -
+                                                last_change_before(first_ps)) / 1000.0,
+                     expected, real'(close_ps) / 1000.0, real'(head_beat3_ps) / 1000.0));
+  endfunction
+
+  //--------------------------------------------------------------------------
   // Output checks
 
   function automatic void check_beat();
@@ -270,8 +377,8 @@
                          BEAT_ELEMENTS*next_beat + j, expected[32*j +: 32], out_data[32*j +: 32]));
           break;
         end
-      if (next_beat == 3 && out_error !== bag.error)
-        fail($sformatf("tag %02h beat 3: error %0d expected, got %0d", bag.tag, bag.error, out_error));
+      if (next_beat == 3)
+        check_flag(bag);
     end
     if (next_beat != 3 && out_error !== 1'b0)
       fail($sformatf("tag %02h beat %0d: error flag high before beat 3", bag.tag, next_beat));
@@ -314,6 +421,7 @@
 
     if (next_beat == 3 && !head_beat3_seen) begin
       head_beat3_seen = 1;
+      head_beat3_ps = ps_of(clk_edge_ns);
       if (out_error === 1'b1) begin
         failures.push_back('{clk_edge_ns, out_tag});
         expected_log.fail(out_tag);
@@ -459,8 +567,10 @@
           rows_taken++;
           last_lookup_cycle[lk_data[32*i +: 10]] = cycle;
           race_note(lk_data[32*i +: 10]);
-          if (lk_data[32*i + FIELD_LAST])
+          if (lk_data[32*i + FIELD_LAST]) begin
             bags_taken++;
+            close_edge_ps[cycle] = ps_of(clk_edge_ns);
+          end
         end
       lk_valid = 0;
       lookup_idle = 0;
@@ -479,6 +589,8 @@
 
     if (cycle == core_fall_cycle + RESET_EDGES)
       apply_core_reset();
+    if (cycle == core_rise_cycle + RESET_EDGES)
+      core_end_ns = clk_edge_ns;
 
     drive_lookup();
     drive_fill();
@@ -676,6 +788,8 @@
           apb_losses.push_back(pclk_edge_ns);
       end
     endcase
+    if (op.write && op.addr == ADDR_CTRL && sampled_pslverr === 1'b0)
+      note_check_enable(pclk_edge_ns, op.wdata[0]);
   endfunction
 
   function automatic void apb_start();
@@ -697,6 +811,12 @@
 
     if (pcycle == apb_fall_pcycle + RESET_EDGES)
       apb_losses.push_back(pclk_edge_ns);
+    if (pcycle == apb_rise_pcycle + RESET_EDGES)
+      apb_end_ns = pclk_edge_ns;
+
+    // CTRL resets synchronously, so it is set one edge after the reset takes effect
+    if (pcycle == apb_fall_pcycle + RESET_EDGES + 1)
+      note_check_enable(pclk_edge_ns, 1);
 
     // An access caught by the reset is dropped at its end and offered again at once
     if (pcycle == apb_rise_pcycle + RESET_EDGES && apb_phase != APB_IDLE) begin
@@ -744,6 +864,8 @@
     clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
     clk_low_ns = period_ns - clk_high_ns;
     move_limit_ns = 16.0 * period_ns + 10.0 * PCLK_PERIOD_NS;
+    clk_period_ps = ps_of(period_ns);
+    enable_changes.push_back('{-1, 1'b1});
     for (int s = 0; s < SLOTS; s++) begin
       last_fill_cycle[s] = -100;
       last_lookup_cycle[s] = -200;
@@ -1505,14 +1627,139 @@
     if (strict_counted != failures.size())
       fail($sformatf("%0d failures flagged, %0d counted through ERR_LOG", failures.size(), strict_counted));
     $display("errors: %0d failures, %0d ERR_LOG reads", failures.size(), log_reads.size());
+
+    failing_traffic_at(0, good, bad, 8'h00);
+    failing_traffic_at(1, good, bad, 8'h40);
+    check_enable_changes(good, bad, 8'h80);
+  endtask
+
+  // Short bags, six in ten of them with one row whose checksum is bad
+  function automatic void push_mixed_bags(int good[$], int bad[$], int count, bit [7:0] first_tag, int max_rows = 6,
+                                         int min_gap = 0);
+    int slots[$];
+    for (int b = 0; b < count; b++) begin
+      slots.delete();
+      repeat (random_range(1, max_rows))
+        slots.push_back(good[random_range(0, good.size() - 1)]);
+      if (chance(60))
+        slots[random_range(0, slots.size() - 1)] = bad[random_range(0, bad.size() - 1)];
+      push_bag(slots, first_tag + 8'(b), 0, min_gap + (chance(30) ? random_range(0, 3) : 0));
+    end
+  endfunction
+
+  task automatic read_log();
+    if (chance(75))
+      apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG, 0, 0, random_range(0, 3));
+    else
+      apb_push(ADDR_ERR_STATUS, 0, 0, OP_STATUS, 0, 0, random_range(0, 3));
+    wait_apb();
+  endtask
+
+  task automatic final_log_reads();
+    wait_log_settled();
+    apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG);
+    apb_push(ADDR_ERR_STATUS, 0, 0, OP_STATUS);
+    wait_apb();
+    if (strict_counted != failures.size())
+      fail($sformatf("%0d failures flagged, %0d counted through ERR_LOG", failures.size(), strict_counted));
+  endtask
+
+  // Failing traffic with CHECK_ENABLE held at one value, while software reads the log
+  task automatic failing_traffic_at(bit enable, int good[$], int bad[$], bit [7:0] first_tag);
+    int flagged = failures.size();
+    int mismatched = bags_mismatched;
+    int bags = bags_out;
+    int reads = log_reads.size();
+    bit done = 0;
+
+    apb_expect_write(ADDR_CTRL, (random32() & ~32'h1) | 32'(enable));
+    apb_expect_read(ADDR_CTRL, 32'(enable));
+    wait_apb();
+
+    fork
+      begin
+        pack_mode = PACK_RANDOM;
+        ready_mode = READY_RANDOM;
+        ready_low_max = 20;
+        ready_high_max = 20;
+        push_mixed_bags(good, bad, 150, first_tag);
+        wait_bags();
+        ready_mode = READY_HIGH;
+        done = 1;
+      end
+      while (!done)
+        read_log();
+    join
+    final_log_reads();
+
+    mismatched = bags_mismatched - mismatched;
+    flagged = failures.size() - flagged;
+    if (mismatched == 0)
+      fail($sformatf("CHECK_ENABLE %0d: no bag had a checksum mismatch", enable));
+    if (flagged != (enable ? mismatched : 0))
+      fail($sformatf("CHECK_ENABLE %0d: %0d bags flagged, %0d with a checksum mismatch", enable, flagged, mismatched));
+    $display("CHECK_ENABLE %0d: %0d bags, %0d with a checksum mismatch, %0d flagged, %0d ERR_LOG reads", enable,
+             bags_out - bags, mismatched, flagged, log_reads.size() - reads);
+  endtask
+
+  // CHECK_ENABLE written every few dozen cycles under failing traffic, with
+  // reads of the log between the writes. Short bags, spaced a little wider
+  // than the output port needs, leave at the shortest latency, so that the
+  // decision edges of successive bags fall at every offset from the writes.
+  task automatic check_enable_changes(int good[$], int bad[$], bit [7:0] first_tag);
+    int kept_old = bags_kept_old;
+    int took_new = bags_took_new;
+    int in_window = bags_in_window;
+    int window_high = window_flagged;
+    int writes = 0;
+    bit value = 0;
+    bit done = 0;
+
+    ready_low_max = 8;
+    ready_high_max = 40;
+    fork
+      begin
+        pack_mode = PACK_RANDOM;
+        push_mixed_bags(good, bad, 320, first_tag, 3, 4);
+        wait_bags();
+        done = 1;
+      end
+      begin
+        wait_cycles(20);
+        while (!done) begin
+          apb_expect_write(ADDR_CTRL, 32'(value), 0, random_range(0, 2));
+          wait_apb();
+          writes++;
+          value = !value;
+          if (chance(40))
+            read_log();
+          if (chance(5))
+            ready_mode = (ready_mode == READY_HIGH) ? READY_RANDOM : READY_HIGH;
+        end
+      end
+    join
+    ready_mode = READY_HIGH;
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    apb_expect_read(ADDR_CTRL, 32'h1);
+    final_log_reads();
+
+    kept_old = bags_kept_old - kept_old;
+    took_new = bags_took_new - took_new;
+    in_window = bags_in_window - in_window;
+    window_high = window_flagged - window_high;
+    $display("CHECK_ENABLE changes: %0d writes, failing bags across a change: %0d kept the old value, %0d took the new, %0d in the window (%0d flagged)",
+             writes, kept_old, took_new, in_window, window_high);
+    if (kept_old == 0 || took_new == 0 || in_window == 0)
+      fail("CHECK_ENABLE changes: a failing bag of each kind is needed across the changes");
   endtask
 
   // Register access, error responses and back-to-back transfers
   task automatic run_apb();
     int bad[$];
     int tag = 'h40;
-    bit [11:0] invalid[$] = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002,
-                                12'h003, 12'h005, 12'h011, 12'h012, 12'h013, 12'h016, 12'h019, 12'h01A};
+    bit [11:0] invalid[$] = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h003,
+                                12'h005, 12'h009, 12'h00A, 12'h00B, 12'h011, 12'h012, 12'h013, 12'h016, 12'h019,
+                                12'h01A};
     bit [31:0] params;
 
     for (int s = 0; s < 8; s++) begin
@@ -1523,6 +1770,7 @@
 
     // Reset values
     apb_expect_read(ADDR_ID, ID_VALUE);
+    apb_expect_read(ADDR_CTRL, 32'h1);
     apb_expect_read(ADDR_ERR_LOG, 0);
     apb_expect_read(ADDR_ERR_STATUS, 0);
     apb_expect_read(ADDR_ERR_CLEAR, 0, 1);
@@ -1540,6 +1788,10 @@
     for (int gap = 0; gap < 3; gap++) begin
       apb_expect_read(ADDR_ID, ID_VALUE, 0, gap);
       apb_expect_read(ADDR_PARAMS, params, 0, gap);
+      apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFE, 0, gap);
+      apb_expect_read(ADDR_CTRL, 32'h0, 0, gap);
+      apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 0, gap);
+      apb_expect_read(ADDR_CTRL, 32'h1, 0, gap);
       apb_expect_read(ADDR_ERR_STATUS, 0, 0, gap);
       apb_expect_read(ADDR_ERR_LOG, 0, 0, gap);
       apb_expect_write(ADDR_ERR_CLEAR, 32'h1, 0, gap);
@@ -1558,6 +1810,7 @@
     wait_bags();
     wait_log_settled();
     apb_expect_read(ADDR_ERR_STATUS, expected_log.status());
+    apb_expect_write(ADDR_CTRL, 32'h0);
     apb_expect_read(ADDR_ERR_STATUS, expected_log.status());
     foreach (invalid[i]) begin
       apb_push(invalid[i], 0, 0, OP_ERROR);
@@ -1566,6 +1819,9 @@
     apb_expect_write(ADDR_ERR_LOG, 32'hFFFF_FFFF, 1);
     apb_expect_write(ADDR_ERR_STATUS, 32'hFFFF_FFFF, 1);
     apb_expect_write(ADDR_ERR_CLEAR, 32'hFFFF_FFFE, 0);
+    apb_expect_read(ADDR_CTRL, 32'h0);
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    apb_expect_read(ADDR_CTRL, 32'h1);
     apb_expect_read(ADDR_ERR_STATUS, expected_log.status());
     apb_expect_read(ADDR_ERR_LOG, expected_log.read());
     apb_expect_read(ADDR_ERR_STATUS, 0);
@@ -1715,6 +1971,8 @@
     longint fall_cycle;
     longint fall_pcycle;
     realtime fall_ns;
+    int flagged;
+    int took_new;
 
     wait_bags();
     wait_fills();
@@ -1767,8 +2025,11 @@
     presetn = 0;
     fall_ns = $realtime;
     fall_pcycle = pcycle;
+
+    // In test mode CTRL is set at the edge where the reset takes effect
     @(posedge pclk);
     apb_losses.push_back(pclk_edge_ns);
+    note_check_enable(pclk_edge_ns, 1);
     expected_log.empty();
     while (pcycle <= fall_pcycle + APB_RESET_CYCLES) begin
       @(posedge pclk);
@@ -1784,6 +2045,47 @@
     apb_expect_read(ADDR_ID, ID_VALUE);
     scan_wait_apb("after presetn rose", 10);
 
+    // CTRL at 0 through an APB reset, with failing bags in flight across it
+    apb_expect_write(ADDR_CTRL, 32'h0);
+    apb_expect_read(ADDR_CTRL, 32'h0);
+    scan_wait_apb("CTRL cleared", 10);
+    flagged = failures.size();
+    took_new = bags_took_new;
+    for (int b = 0; b < 24; b++)
+      push_bag('{bad[random_range(0, bad.size() - 1)]}, 8'(tag++), 0, random_range(2, 4));
+    fork
+      begin
+        wait_cycles(random_range(20, 50));
+        @(negedge pclk);
+        #(PCLK_PERIOD_NS / 4.0);
+        presetn = 0;
+        fall_ns = $realtime;
+        fall_pcycle = pcycle;
+        @(posedge pclk);
+        apb_losses.push_back(pclk_edge_ns);
+        note_check_enable(pclk_edge_ns, 1);
+        expected_log.empty();
+        while (pcycle <= fall_pcycle + APB_RESET_CYCLES)
+          @(posedge pclk);
+        @(negedge pclk);
+        #(PCLK_PERIOD_NS / 4.0);
+        presetn = 1;
+        reset_windows.push_back('{fall_ns, $realtime});
+      end
+      scan_wait_core("failing bags across presetn", 400);
+    join
+    apb_expect_read(ADDR_CTRL, 32'h1);
+    scan_wait_apb("CTRL after presetn rose", 10);
+    wait_log_settled();
+    apb_expect_read(ADDR_ERR_STATUS, expected_log.status());
+    scan_wait_apb("log after presetn rose", 10);
+    flagged = failures.size() - flagged;
+    took_new = bags_took_new - took_new;
+    $display("scan_mode: APB reset with CHECK_ENABLE 0, %0d of 24 bags on bad rows flagged, %0d closed before it and decided after",
+             flagged, took_new);
+    if (flagged == 0 || took_new == 0)
+      fail("scan_mode: no failing bag closed before the APB reset and had its check decided after it");
+
     // Back to functional mode through a normal reset of both domains
     repeat (4)
       @(posedge pclk);
@@ -1796,6 +2098,147 @@
     refill_forgotten();
   endtask
 
+  // A CTRL access in the first pclk cycle after the core reset ends. A read
+  // takes its data at the first pclk edge after the clk edge where the reset
+  // ends, and a write acts at that pclk edge.
+  task automatic ctrl_after_core_reset(bit write, bit [31:0] data);
+    realtime low_ns = CORE_RESET_CYCLES * period_ns;
+    realtime rise_ns;
+    realtime end_ns;
+
+    // Predicted from the fall, because the access starts before rst_n rises.
+    // core_reset_pulse holds rst_n low for its minimum length, and the reset
+    // ends at the third clk edge after the rise.
+    wait (rst_n === 1'b0);
+    if (low_ns < APB_RESET_CYCLES * PCLK_PERIOD_NS)
+      low_ns = APB_RESET_CYCLES * PCLK_PERIOD_NS;
+    rise_ns = $realtime + low_ns;
+    end_ns = clk_edge_ns + real'(int'($floor((rise_ns - clk_edge_ns) / period_ns)) + RESET_EDGES) * period_ns;
+    do
+      @(posedge pclk);
+    while ($realtime + (write ? 2.0 : 1.0) * PCLK_PERIOD_NS <= end_ns);
+    if (write)
+      apb_expect_write(ADDR_CTRL, data);
+    else
+      apb_expect_read(ADDR_CTRL, data);
+  endtask
+
+  // Offered while the APB reset lasts, so that it is the first access after it
+  task automatic ctrl_after_apb_reset(bit write, bit [31:0] data);
+    while (!apb_reset_state(pcycle))
+      @(posedge pclk);
+    if (write)
+      apb_expect_write(ADDR_CTRL, data);
+    else
+      apb_expect_read(ADDR_CTRL, data);
+  endtask
+
+  // CHECK_ENABLE at 0 through a reset of each domain alone, in mid-traffic.
+  // The first CTRL access after the reset is a read in one episode and a
+  // write in the other. After an APB reset the earliest read takes its data
+  // at the first pclk edge after the reset ends, and a write acts one edge later.
+  task automatic check_enable_resets(int pool[$], int bad[$], int tag);
+    realtime from_ns = $realtime;
+
+    for (int episode = 0; episode < 4; episode++) begin
+      bit core = episode < 2;
+      bit write = episode % 2 != 0;
+      bit [31:0] data = core ? 32'(write) : 32'(!write);
+      string name = "APB reset alone";
+      string access = "read";
+      realtime end_ns;
+      realtime taken_ns;
+      realtime first_ns;
+      int flagged;
+      int mismatched;
+      int flagged_after = 0;
+      int mismatched_after = 0;
+      int kept_old = bags_kept_old;
+      int took_new = bags_took_new;
+      int in_window = bags_in_window;
+
+      if (core)
+        name = "core reset alone";
+      if (write)
+        access = "written";
+      apb_expect_write(ADDR_CTRL, 32'h0);
+      apb_expect_read(ADDR_CTRL, 32'h0);
+      wait_apb();
+
+      pack_mode = PACK_RANDOM;
+      for (int b = 0; b < (core ? 40 : 120); b++) begin
+        int slots[$];
+        repeat (random_range(1, 8))
+          slots.push_back(pick_known(pool));
+        if (chance(60))
+          slots[random_range(0, slots.size() - 1)] = bad[random_range(0, bad.size() - 1)];
+        push_bag(slots, 8'(tag++));
+      end
+      fork
+        begin
+          wait_cycles(random_range(30, 90));
+          if (core)
+            core_reset_pulse();
+          else
+            apb_reset_pulse();
+        end
+        if (core)
+          ctrl_after_core_reset(write, data);
+        else
+          ctrl_after_apb_reset(write, data);
+        begin
+          while (core ? !core_reset_state(cycle) : !apb_reset_state(pcycle))
+            @(posedge clk);
+          flagged_after = failures.size();
+          mismatched_after = bags_mismatched;
+        end
+      join
+      wait_apb();
+      refill_forgotten();
+      wait_bags();
+      flagged_after = failures.size() - flagged_after;
+      mismatched_after = bags_mismatched - mismatched_after;
+
+      end_ns = core ? core_end_ns : apb_end_ns;
+      first_ns = (write && !core) ? end_ns + PCLK_PERIOD_NS : end_ns;
+      taken_ns = write ? enable_changes[enable_changes.size() - 1].time_ps / 1000.0 : apb_setup_end_ns;
+      if (taken_ns <= first_ns || taken_ns > first_ns + PCLK_PERIOD_NS)
+        fail($sformatf("%s: CTRL %s at %0.3f ns, not in the first access after the reset ended at %0.3f ns", name,
+                       access, taken_ns, end_ns));
+      if (mismatched_after == 0)
+        fail($sformatf("%s: the traffic ended before the reset took effect", name));
+      if ((core && !write && flagged_after != 0) || (!core && !write && flagged_after == 0))
+        fail($sformatf("%s: %0d of %0d failing bags flagged after it took effect", name, flagged_after,
+                       mismatched_after));
+      $display("%s with CHECK_ENABLE 0: CTRL %s %0d in the first access, %0.3f ns after the reset ended", name,
+               access, data[0], taken_ns - end_ns);
+      $display("%s: %0d failing bags left after it took effect, %0d flagged; across a change of CHECK_ENABLE %0d kept the old value, %0d took the new, %0d in the window",
+               name, mismatched_after, flagged_after, bags_kept_old - kept_old, bags_took_new - took_new,
+               bags_in_window - in_window);
+
+      // Failing bags after the reset
+      flagged = failures.size();
+      mismatched = bags_mismatched;
+      for (int b = 0; b < 20; b++)
+        push_bag('{bad[random_range(0, bad.size() - 1)]}, 8'(tag++), 0, random_range(0, 3));
+      wait_bags();
+      apb_expect_read(ADDR_CTRL, data);
+      wait_apb();
+      flagged = failures.size() - flagged;
+      mismatched = bags_mismatched - mismatched;
+      if (flagged != (data[0] ? mismatched : 0) || mismatched == 0)
+        fail($sformatf("%s: %0d of %0d failing bags flagged after it, CTRL %0d", name, flagged, mismatched, data[0]));
+      $display("%s: %0d failing bags after it with CTRL %0d, %0d flagged", name, mismatched, data[0], flagged);
+    end
+
+    apb_expect_write(ADDR_CTRL, 32'h1);
+    apb_expect_read(ADDR_CTRL, 32'h1);
+    wait_log_settled();
+    apb_push(ADDR_ERR_LOG, 0, 0, OP_LOG);
+    wait_apb();
+    check_log_stretch("CHECK_ENABLE through resets", from_ns, $realtime);
+  endtask
+
   // Resets of each domain alone and together, in mid-traffic and swept over a log move
   task automatic run_resets();
     int pool[$];
@@ -1878,8 +2321,11 @@
         reset_sweep_step(kind, delay, 8'(tag), bad[random_range(0, 15)]);
       end
 
+    check_enable_resets(pool, bad, tag);
+    tag += 256;
+
     scan_mode_resets(bad, tag);
-    tag += 8;
+    tag += 32;
 
     // Random traffic after every reset still pools exactly
     pack_mode = PACK_RANDOM;
