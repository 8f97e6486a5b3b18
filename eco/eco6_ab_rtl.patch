diff -ruN a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -213,13 +213,23 @@
   assign metaframe_last = mf_length - 12'd1;
 
   // Mark the state position of the word in the input register
-  // It follows a live word at the boundary. With no live word in the receive register, the counter
-  // already points at it.
+  // It follows a live word at the boundary, or a gap after one. The counter is not compared with mf_length here,
+  // because a length commit after the sync word changes mf_length but not the metaframe under way.
   logic position_one;
+  logic boundary_last;
 
-  assign position_one = live ? at_boundary : remaining == metaframe_last;
+  assign position_one = live ? at_boundary : boundary_last;
   assign state_position = (locked_q && !lock_loss) ? position_one : after_sync;
 
+  // Keep whether the last live word was at the boundary
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n || !lane_enable) begin
+      boundary_last <= 1'b0;
+    end else if (live) begin
+      boundary_last <= at_boundary;
+    end
+  end
+
   // Mark the diagnostic position of the word in the input register
   // The word at position mf_length - 1 is checked whatever its framing and type bits, so a damaged type or a
   // wrong reseed cannot hide a metaframe from the CRC compare, which counts only while the lane is locked.
