ECO 3 RTL: high-water flag above 40 entries, the threshold as one constant of the aligner

diff -ruN eco2/rtl/port_aligner.sv eco3/rtl/port_aligner.sv
--- eco2/rtl/port_aligner.sv
+++ eco3/rtl/port_aligner.sv
@@ -33,6 +33,9 @@
     localparam logic [1:0] HUNT = 2'd1;
     localparam logic [1:0] RELEASED = 2'd2;
 
+    // Set the high-water flag above this many entries in a member buffer
+    localparam logic [6:0] HIGH_WATER = 7'd40;
+
     logic        go_previous;
     logic [11:0] row_count;
     logic [8:0]  idle_count;
@@ -84,10 +87,10 @@
         end
     end
 
-    // Find member buffers above 48 entries
+    // Find member buffers above the high-water mark
     always_comb begin
         for (int lane = 0; lane < 12; lane++) begin
-            deep[lane] = st_count[7*lane +: 7] > 7'd48;
+            deep[lane] = st_count[7*lane +: 7] > HIGH_WATER;
         end
     end
 
