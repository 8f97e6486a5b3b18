ECO 2 RTL: sticky high-water flag of each port, cleared by a flag commit

diff -ruN eco1/rtl/port_aligner.sv eco2/rtl/port_aligner.sv
--- eco1/rtl/port_aligner.sv
+++ eco2/rtl/port_aligner.sv
@@ -15,11 +15,13 @@
     input  logic [11:0] st_overflow,
     input  logic [11:0] st_misaligned,
     input  logic [11:0] st_locked,
+    input  logic        flag_clear,
     output logic [1:0]  state,
     output logic        row_go,
     output logic        row_deliver,
     output logic [15:0] align_errors,
     output logic [7:0]  stale_rows,
+    output logic        high_water,
     output logic [1:0]  state_next,
     output logic        take_next,
     output logic        go_next,
@@ -55,6 +57,8 @@
     logic        error_next;
     logic        settle_start;
     logic [11:0] row_increment;
+    logic [11:0] deep;
+    logic        deep_any;
 
     // Check member words after reads in flight
     // Status at this edge shows the read pointers after the previous edge, so the
@@ -80,6 +84,13 @@
         end
     end
 
+    // Find member buffers above 48 entries
+    always_comb begin
+        for (int lane = 0; lane < 12; lane++) begin
+            deep[lane] = st_count[7*lane +: 7] > 7'd48;
+        end
+    end
+
     // Reduce member status
     assign ready_active = &(ready | ~active_lanes);
     assign ready_pending = &(ready | ~pending_lanes);
@@ -90,6 +101,7 @@
     assign overflow_any = |(st_overflow & active_lanes);
     assign misaligned_any = |(st_misaligned & active_lanes);
     assign lock_lost = |(~st_locked & active_lanes);
+    assign deep_any = |(deep & active_lanes);
     assign idle_limit = idle_count[8];
     assign adds_lane = |(pending_lanes & ~active_lanes);
     assign at_sync_row = row_count == 12'd0;
@@ -220,6 +232,18 @@
         end
     end
 
+    // Hold the high-water flag until a commit for the port clears it
+    // A set in the cycle of a clear wins, so an event is never lost.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            high_water <= 1'b0;
+        end else if (deep_any) begin
+            high_water <= 1'b1;
+        end else if (flag_clear) begin
+            high_water <= 1'b0;
+        end
+    end
+
     // Count stale rows
     always_ff @(posedge clk) begin
         if (!rst_n) begin
diff -ruN eco1/rtl/reconfig_ctrl.sv eco2/rtl/reconfig_ctrl.sv
--- eco1/rtl/reconfig_ctrl.sv
+++ eco2/rtl/reconfig_ctrl.sv
@@ -33,7 +33,8 @@
     output logic [7:0]   port_state,
     output logic [3:0]   port_pending,
     output logic [63:0]  port_align_errors,
-    output logic [31:0]  port_stale_rows
+    output logic [31:0]  port_stale_rows,
+    output logic [3:0]   port_high_water
 );
 
     localparam logic [1:0] MODE_NONE = 2'd0;
@@ -78,6 +79,7 @@
     logic [3:0][1:0]   aligner_state_next;
     logic [3:0][15:0]  aligner_errors;
     logic [3:0][7:0]   aligner_stale_rows;
+    logic [3:0]        flag_clear;
     logic [3:0]        row_read;
     logic [3:0]        take_next;
     logic [3:0]        go_next;
@@ -149,11 +151,13 @@
             .st_overflow      (st_overflow),
             .st_misaligned    (st_misaligned),
             .st_locked        (st_locked),
+            .flag_clear       (flag_clear[port]),
             .state            (aligner_state[port]),
             .row_go           (row_read[port]),
             .row_deliver      (row_go[port]),
             .align_errors     (aligner_errors[port]),
             .stale_rows       (aligner_stale_rows[port]),
+            .high_water       (port_high_water[port]),
             .state_next       (aligner_state_next[port]),
             .take_next        (take_next[port]),
             .go_next          (go_next[port]),
@@ -303,6 +307,7 @@
     logic        overlap;
     logic        accept_map;
     logic        accept_config;
+    logic        accept_clear;
 
     always_comb begin
         claimed_lanes = '0;
@@ -320,6 +325,7 @@
         overlap = |(claimed_lanes & decoded_lanes) || |(claimed_slots & decoded_slots);
         accept_map = !command_target[2] && map_valid && !overlap && (command_reload || !reload_request);
         accept_config = command_target == 3'd4 && config_valid && (command_reload || !reload_request);
+        accept_clear = command_target == 3'd5 && !reload_request;
     end
 
     // Apply a commit in the check or apply stage
@@ -383,7 +389,14 @@
     // and that acknowledge may have crossed just before a core reset cleared it here.
     always_ff @(posedge clk) begin
         if (rst_n && command_applied) begin
-            commit_refused <= stage == STAGE_CHECK && !accept_config;
+            commit_refused <= stage == STAGE_CHECK && !accept_config && !accept_clear;
+        end
+    end
+
+    // Clear the high-water flags that a flag commit names
+    always_comb begin
+        for (int port = 0; port < 4; port++) begin
+            flag_clear[port] = command_applied && stage == STAGE_CHECK && accept_clear && command_lanes[port];
         end
     end
 
diff -ruN eco1/rtl/ring_node.sv eco2/rtl/ring_node.sv
--- eco1/rtl/ring_node.sv
+++ eco2/rtl/ring_node.sv
@@ -13,7 +13,7 @@
   output logic         commit_req,
   output logic [84:0]  commit_data,
   input  logic         snap_ack_sync,
-  input  logic [695:0] snap_data,
+  input  logic [699:0] snap_data,
   output logic         snap_req,
   input  logic         core_in_reset_sync,
   input  logic         reload_request_sync
@@ -32,6 +32,7 @@
   localparam logic [11:0] MF_LENGTH_DEFAULT = 12'd2048;
   localparam logic [2:0] TARGET_LANES = 3'd4;
   localparam logic [2:0] TARGET_LAST_PORT = 3'd3;
+  localparam logic [2:0] TARGET_FLAGS = 3'd5;
 
   localparam logic [1:0] COMMIT_IDLE = 2'd0;
   localparam logic [1:0] COMMIT_ARMED = 2'd1;
@@ -268,7 +269,7 @@
   logic       user_launch;
 
   assign write_target = rx_data[2:0];
-  assign write_target_valid = write_target <= TARGET_LANES;
+  assign write_target_valid = write_target <= TARGET_FLAGS;
   assign user_launch = write_commit & write_target_valid & ~commit_busy & ~reload_start;
 
   // Launch data
@@ -295,6 +296,9 @@
     if (launch_target == TARGET_LANES) begin
       launch_lane_enable = reload_launch ? committed_lane_enable : stage_lane_enable;
       launch_mf_length = reload_launch ? committed_mf_length : stage_mf_length;
+    end else if (launch_target == TARGET_FLAGS) begin
+      // A flag clear is never a reload step, so its port mask comes from the COMMIT write
+      launch_lanes[3:0] = rx_data[11:8];
     end else begin
       launch_map = reload_launch ? committed_map[launch_target[1:0]] : stage_map[launch_target[1:0]];
       launch_lanes = reload_launch ? committed_lanes[launch_target[1:0]] : {stage_lanes_high[launch_target[1:0]], stage_lanes_low[launch_target[1:0]]};
@@ -475,7 +479,7 @@
   // Read copies of the core status
   // They are cleared while the core is in reset, so no value from before the reset is read after it.
 
-  logic [695:0] status_copy;
+  logic [699:0] status_copy;
   logic         status_copy_clock;
 
   clock_gate u_gate_status_copy (
@@ -503,6 +507,7 @@
   logic [7:0]  port_stale_rows [4];
   logic        port_pending [4];
   logic [1:0]  port_state [4];
+  logic        port_high_water [4];
 
   for (genvar l = 0; l < 12; l++) begin : g_lane_copy
     assign lane_framing_errors[l] = status_copy[49*l+48 : 49*l+33];
@@ -516,6 +521,7 @@
     assign port_stale_rows[p] = status_copy[588+27*p+10 : 588+27*p+3];
     assign port_pending[p] = status_copy[588+27*p+2];
     assign port_state[p] = status_copy[588+27*p+1 : 588+27*p];
+    assign port_high_water[p] = status_copy[696+p];
   end
 
   // Select the read value
@@ -560,6 +566,7 @@
         default: begin
           read_value[1:0] = port_state[address_port];
           read_value[2] = port_pending[address_port];
+          read_value[3] = port_high_water[address_port];
           read_value[15:8] = port_stale_rows[address_port];
           read_value[31:16] = port_align_errors[address_port];
         end
diff -ruN eco1/rtl/scheat_ilx.sv eco2/rtl/scheat_ilx.sv
--- eco1/rtl/scheat_ilx.sv
+++ eco2/rtl/scheat_ilx.sv
@@ -170,6 +170,7 @@
   logic [PORTS-1:0]     port_pending;
   logic [PORTS*16-1:0]  port_align_errors;
   logic [PORTS*8-1:0]   port_stale_rows;
+  logic [PORTS-1:0]     port_high_water;
 
   reconfig_ctrl #(
     .XBAR_STAGES (XBAR_STAGES)
@@ -204,7 +205,8 @@
     .port_state         (port_state),
     .port_pending       (port_pending),
     .port_align_errors  (port_align_errors),
-    .port_stale_rows    (port_stale_rows)
+    .port_stale_rows    (port_stale_rows),
+    .port_high_water    (port_high_water)
   );
 
   // Crossbar and slot registers
@@ -230,8 +232,8 @@
   );
 
   // Gather counters and status for the ring
-  logic [695:0] snap_status;
-  logic [695:0] snap_data;
+  logic [699:0] snap_status;
+  logic [699:0] snap_data;
   logic         snap_ack;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane_status
@@ -242,6 +244,8 @@
     assign snap_status[588 + 27*p +: 27] = {port_align_errors[16*p +: 16], port_stale_rows[8*p +: 8], port_pending[p], port_state[2*p +: 2]};
   end
 
+  assign snap_status[699:696] = port_high_water;
+
   status_snapshot u_snapshot (
     .clk           (core_clk),
     .rst_n         (core_rst_sync_n),
diff -ruN eco1/rtl/status_snapshot.sv eco2/rtl/status_snapshot.sv
--- eco1/rtl/status_snapshot.sv
+++ eco2/rtl/status_snapshot.sv
@@ -4,9 +4,9 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         snap_req_sync,
-  input  logic [695:0] snap_status,
+  input  logic [699:0] snap_status,
   output logic         snap_ack,
-  output logic [695:0] snap_data
+  output logic [699:0] snap_data
 );
 
   logic request_seen;
