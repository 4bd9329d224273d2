--- a/rtl/ebu.v
+++ b/rtl/ebu.v
@@ -448,6 +448,7 @@
     wire wsum_valid;
     wire check_valid;
     wire check_error;
+    wire check_enable;
 
     ebu_checksum #(
         .LANES(LANES)
@@ -479,6 +480,7 @@
         .psum_valid(psum_valid[0]),
         .wsum(wsum),
         .wsum_valid(wsum_valid),
+        .check_enable(check_enable),
         .check_valid(check_valid),
         .check_error(check_error)
     );
@@ -551,7 +553,8 @@
         .snap_tag(snap_tag),
         .snap_count(snap_count),
         .snap_overflow(snap_overflow),
-        .ack(log_ack)
+        .ack(log_ack),
+        .check_enable(check_enable)
     );
 
 endmodule
--- a/rtl/ebu_apb.v
+++ b/rtl/ebu_apb.v
@@ -3,6 +3,7 @@
 // setup phase, and a write acts at the edge that ends the access phase. The
 // log merges the core's snapshot once per rise of the synchronized req, after
 // any read of ERR_LOG or clear at the same edge has acted on the old content.
+// CTRL holds CHECK_ENABLE, which the core takes through its own synchronizer.
 module ebu_apb #(
     parameter POOL_ELEMENTS = 128,
     parameter WINDOW_ENTRIES = 8,
@@ -22,7 +23,8 @@
     input [7:0] snap_tag,
     input [15:0] snap_count,
     input snap_overflow,
-    output ack
+    output ack,
+    output check_enable
 );
 
 localparam [31:0] POOL_WORD = POOL_ELEMENTS;
@@ -33,6 +35,7 @@
 
 localparam [11:0] ADDR_ID = 12'h000;
 localparam [11:0] ADDR_PARAMS = 12'h004;
+localparam [11:0] ADDR_CTRL = 12'h008;
 localparam [11:0] ADDR_ERR_LOG = 12'h010;
 localparam [11:0] ADDR_ERR_STATUS = 12'h014;
 localparam [11:0] ADDR_ERR_CLEAR = 12'h018;
@@ -43,6 +46,7 @@
 wire read_start;
 wire addr_id;
 wire addr_params;
+wire addr_ctrl;
 wire addr_log;
 wire addr_status;
 wire addr_clear;
@@ -61,6 +65,7 @@
 reg pready_q;
 reg pslverr_q;
 reg ack_q;
+reg check_enable_q;
 reg [7:0] log_tag;
 reg [15:0] log_count;
 reg log_overflow;
@@ -84,15 +89,17 @@
 // Address decode
 assign addr_id = apb_paddr == ADDR_ID;
 assign addr_params = apb_paddr == ADDR_PARAMS;
+assign addr_ctrl = apb_paddr == ADDR_CTRL;
 assign addr_log = apb_paddr == ADDR_ERR_LOG;
 assign addr_status = apb_paddr == ADDR_ERR_STATUS;
 assign addr_clear = apb_paddr == ADDR_ERR_CLEAR;
-assign access_error = apb_pwrite ? ~addr_clear : ~(addr_id | addr_params | addr_log | addr_status);
+assign access_error = apb_pwrite ? ~(addr_clear | addr_ctrl) : ~(addr_id | addr_params | addr_ctrl | addr_log | addr_status);
 
 // Read data
 assign log_word = {log_overflow, 7'd0, log_count, log_tag};
 assign read_value = ({32{addr_id}} & ID_VALUE)
                   | ({32{addr_params}} & PARAMS_VALUE)
+                  | ({32{addr_ctrl}} & {31'd0, check_enable_q})
                   | ({32{addr_log | addr_status}} & log_word);
 
 // Response registers
@@ -116,6 +123,15 @@
     end
 end
 
+// Control register
+always @(posedge pclk) begin
+    if (prst) begin
+        check_enable_q <= 1'b1;
+    end else if (transfer_end & apb_pwrite & addr_ctrl) begin
+        check_enable_q <= apb_pwdata[0];
+    end
+end
+
 // Clear and merge
 assign log_clear = (read_start & addr_log) | (transfer_end & apb_pwrite & addr_clear & apb_pwdata[0]);
 assign merge = req_sync & ~ack_q;
@@ -159,5 +175,6 @@
 assign apb_pready = pready_q & ~prst;
 assign apb_pslverr = pslverr_q & ~prst;
 assign ack = ack_q;
+assign check_enable = check_enable_q;
 
 endmodule
--- a/rtl/ebu_check.v
+++ b/rtl/ebu_check.v
@@ -1,7 +1,8 @@
 // Checksum check: adds the four groups' carry-save partial sums and compares the total with
 // the weighted checksum, modulo 2^32. The first stage reduces the eight words and the
 // negated checksum to one carry-save pair, the second tests that pair for zero.
-// check_valid follows psum_valid by two cycles.
+// check_valid follows psum_valid by two cycles. With CHECK_ENABLE low no bag
+// fails: its synchronized copy gates the registered result of the compare.
 module ebu_check (
     input          clk,
     // The pipeline holds no state that outlasts the minimum reset, so rst is not needed
@@ -16,6 +17,7 @@
     /* verilator lint_off UNUSEDSIGNAL */
     input          wsum_valid,
     /* verilator lint_on UNUSEDSIGNAL */
+    input          check_enable,
     output         check_valid,
     output         check_error
 );
@@ -36,6 +38,17 @@
     reg mismatch;
     reg mismatch_valid;
 
+    // CHECK_ENABLE from the APB side, quasi-static
+    wire check_enable_sync;
+
+    ebu_sync #(
+        .WIDTH(1)
+    ) u_sync_enable (
+        .clk(clk),
+        .d(check_enable),
+        .q(check_enable_sync)
+    );
+
     always @(posedge clk) begin
         difference_sum <= reduced_sum;
         difference_carry <= reduced_carry;
@@ -50,6 +63,6 @@
     end
 
     assign check_valid = mismatch_valid;
-    assign check_error = mismatch;
+    assign check_error = mismatch & check_enable_sync;
 
 endmodule
