--- a/rtl/ebu.v
+++ b/rtl/ebu.v
@@ -449,6 +449,7 @@
     wire check_valid;
     wire check_error;
     wire check_enable;
+    wire force_mismatch;
 
     ebu_checksum #(
         .LANES(LANES)
@@ -481,6 +482,7 @@
         .wsum(wsum),
         .wsum_valid(wsum_valid),
         .check_enable(check_enable),
+        .force_mismatch(force_mismatch),
         .check_valid(check_valid),
         .check_error(check_error)
     );
@@ -554,7 +556,8 @@
         .snap_count(snap_count),
         .snap_overflow(snap_overflow),
         .ack(log_ack),
-        .check_enable(check_enable)
+        .check_enable(check_enable),
+        .force_mismatch(force_mismatch)
     );
 
 endmodule
--- a/rtl/ebu_apb.v
+++ b/rtl/ebu_apb.v
@@ -3,7 +3,8 @@
 // setup phase, and a write acts at the edge that ends the access phase. The
 // log merges the core's snapshot once per rise of the synchronized req, after
 // any read of ERR_LOG or clear at the same edge has acted on the old content.
-// CTRL holds CHECK_ENABLE, which the core takes through its own synchronizer.
+// CTRL holds CHECK_ENABLE and FORCE_MISMATCH, which the core takes through
+// synchronizers of its own.
 module ebu_apb #(
     parameter POOL_ELEMENTS = 128,
     parameter WINDOW_ENTRIES = 8,
@@ -24,7 +25,8 @@
     input [15:0] snap_count,
     input snap_overflow,
     output ack,
-    output check_enable
+    output check_enable,
+    output force_mismatch
 );
 
 localparam [31:0] POOL_WORD = POOL_ELEMENTS;
@@ -66,6 +68,7 @@
 reg pslverr_q;
 reg ack_q;
 reg check_enable_q;
+reg force_mismatch_q;
 reg [7:0] log_tag;
 reg [15:0] log_count;
 reg log_overflow;
@@ -99,7 +102,7 @@
 assign log_word = {log_overflow, 7'd0, log_count, log_tag};
 assign read_value = ({32{addr_id}} & ID_VALUE)
                   | ({32{addr_params}} & PARAMS_VALUE)
-                  | ({32{addr_ctrl}} & {31'd0, check_enable_q})
+                  | ({32{addr_ctrl}} & {30'd0, force_mismatch_q, check_enable_q})
                   | ({32{addr_log | addr_status}} & log_word);
 
 // Response registers
@@ -132,6 +135,14 @@
     end
 end
 
+always @(posedge pclk) begin
+    if (prst) begin
+        force_mismatch_q <= 1'b0;
+    end else if (transfer_end & apb_pwrite & addr_ctrl) begin
+        force_mismatch_q <= apb_pwdata[1];
+    end
+end
+
 // Clear and merge
 assign log_clear = (read_start & addr_log) | (transfer_end & apb_pwrite & addr_clear & apb_pwdata[0]);
 assign merge = req_sync & ~ack_q;
@@ -176,5 +187,6 @@
 assign apb_pslverr = pslverr_q & ~prst;
 assign ack = ack_q;
 assign check_enable = check_enable_q;
+assign force_mismatch = force_mismatch_q;
 
 endmodule
--- a/rtl/ebu_check.v
+++ b/rtl/ebu_check.v
@@ -3,6 +3,7 @@
 // negated checksum to one carry-save pair, the second tests that pair for zero.
 // check_valid follows psum_valid by two cycles. With CHECK_ENABLE low no bag
 // fails: its synchronized copy gates the registered result of the compare.
+// FORCE_MISMATCH, synchronized the same way, makes every checked bag fail.
 module ebu_check (
     input          clk,
     // The pipeline holds no state that outlasts the minimum reset, so rst is not needed
@@ -18,6 +19,7 @@
     input          wsum_valid,
     /* verilator lint_on UNUSEDSIGNAL */
     input          check_enable,
+    input          force_mismatch,
     output         check_valid,
     output         check_error
 );
@@ -63,6 +65,17 @@
     end
 
     assign check_valid = mismatch_valid;
-    assign check_error = mismatch & check_enable_sync;
+    // FORCE_MISMATCH from the APB side, quasi-static
+    wire force_mismatch_sync;
+
+    ebu_sync #(
+        .WIDTH(1)
+    ) u_sync_force (
+        .clk(clk),
+        .d(force_mismatch),
+        .q(force_mismatch_sync)
+    );
+
+    assign check_error = (mismatch | force_mismatch_sync) & check_enable_sync;
 
 endmodule
