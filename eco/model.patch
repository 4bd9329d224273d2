--- a/model/ebu_model.sv
+++ b/model/ebu_model.sv
@@ -32,6 +32,7 @@
     bit [7:0] tag;
     bit [31:0] element [ELEMENTS];
     bit [31:0] weighted_checksum;
+    bit mismatch;
     bit error;
     bit known;
     int rows;
@@ -41,6 +42,7 @@
       foreach (element[d])
         element[d] = 0;
       weighted_checksum = 0;
+      mismatch = 0;
       error = 0;
       known = 1;
       rows = 0;
@@ -72,7 +74,11 @@
     ebu_bag open_bag;
     ebu_bag closed [$];
 
+    // CHECK_ENABLE of CTRL, for the bags that close from now on
+    bit check_enable;
+
     function new();
+      check_enable = 1;
       for (int s = 0; s < SLOTS; s++) begin
         row[s] = 0;
         checksum[s] = 0;
@@ -110,7 +116,8 @@
 
       if (field[FIELD_LAST]) begin
         open_bag.tag = field[FIELD_TAG +: 8];
-        open_bag.error = open_bag.element_sum() != open_bag.weighted_checksum;
+        open_bag.mismatch = open_bag.element_sum() != open_bag.weighted_checksum;
+        open_bag.error = check_enable && open_bag.mismatch;
         open_bag.close_cycle = cycle;
         closed.push_back(open_bag);
         open_bag = null;
