--- rtl/scheat_ilx.sv
+++ eco4/rtl/scheat_ilx.sv
@@ -152,9 +152,12 @@
     .q     (commit_req_sync)
   );
 
+  // Keep the request's synchronizer out of the core reset
+  // A reset value of 0 would look like the request low, and the core would load again after a short reset
+  // while the ring still copies.
   sync_2ff u_sync_snap_req (
     .clk   (core_clk),
-    .rst_n (core_rst_sync_n),
+    .rst_n (1'b1),
     .d     (snap_req),
     .q     (snap_req_sync)
   );
--- rtl/status_snapshot.sv
+++ eco4/rtl/status_snapshot.sv
@@ -12,33 +12,26 @@
   logic request_seen;
   logic request_rise;
 
-  assign request_rise = snap_req_sync & ~request_seen;
+  assign request_rise = rst_n & snap_req_sync & ~request_seen;
 
-  // Track the request level
+  // Track the request taken
+  // No reset reaches the handshake flops or the register. A core reset then neither drops an acknowledge that
+  // the ring may still act on nor raises one for a register that was never loaded, and the register is loaded
+  // once for each request, only while the core runs.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      request_seen <= 1'b0;
-    end else begin
-      request_seen <= snap_req_sync;
-    end
+    request_seen <= snap_req_sync & (request_seen | rst_n);
   end
 
   // Hold the status taken on the request edge
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      snap_data <= '0;
-    end else if (request_rise) begin
+    if (request_rise) begin
       snap_data <= snap_status;
     end
   end
 
   // Acknowledge one cycle after the load and drop with the request
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      snap_ack <= 1'b0;
-    end else begin
-      snap_ack <= snap_req_sync & request_seen;
-    end
+    snap_ack <= snap_req_sync & request_seen;
   end
 
 endmodule
--- rtl/ring_node.sv
+++ eco4/rtl/ring_node.sv
@@ -475,3 +475,5 @@
   // Read copies of the core status
-  // They are cleared while the core is in reset, so no value from before the reset is read after it.
+  // They are cleared while the ring sees the core in reset. The request is never withdrawn, because an
+  // acknowledge still on its way would then pair with the next request, so the first copy after a short
+  // reset can be the snapshot that the core took before it.
 
