--- a/model/ebu_model.sv
+++ b/model/ebu_model.sv
@@ -74,11 +74,13 @@
     ebu_bag open_bag;
     ebu_bag closed [$];
 
-    // CHECK_ENABLE of CTRL, for the bags that close from now on
+    // CHECK_ENABLE and FORCE_MISMATCH of CTRL, for the bags that close from now on
     bit check_enable;
+    bit force_mismatch;
 
     function new();
       check_enable = 1;
+      force_mismatch = 0;
       for (int s = 0; s < SLOTS; s++) begin
         row[s] = 0;
         checksum[s] = 0;
@@ -117,7 +119,7 @@
       if (field[FIELD_LAST]) begin
         open_bag.tag = field[FIELD_TAG +: 8];
         open_bag.mismatch = open_bag.element_sum() != open_bag.weighted_checksum;
-        open_bag.error = check_enable && open_bag.mismatch;
+        open_bag.error = check_enable && (open_bag.mismatch || force_mismatch);
         open_bag.close_cycle = cycle;
         closed.push_back(open_bag);
         open_bag = null;
