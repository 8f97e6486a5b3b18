diff -ruN b2/rtl/deskew_buffer.sv b3/rtl/deskew_buffer.sv
--- b2/rtl/deskew_buffer.sv
+++ b3/rtl/deskew_buffer.sv
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        lane_enable,
+  input  logic        locked,
   input  logic        buf_write,
   input  logic [65:0] buf_word,
   input  logic        buf_sync,
@@ -74,7 +75,8 @@
   // A flush frees the whole buffer, so the word written with it always fits
   assign do_write = accept && (!full || flush);
   assign overflow = accept && full && !flush;
-  assign discard = flush || !(hunting || running);
+  // Empty the buffer while the lane is not locked, so that no word written before the current lock is held
+  assign discard = flush || !(hunting || running) || !locked;
   assign hunt_drop = hunting && !empty && !head_sync;
   assign do_read = running && read && !empty && !flush;
   assign advance = hunt_drop || do_read;
diff -ruN b2/rtl/lane_rx.sv b3/rtl/lane_rx.sv
--- b2/rtl/lane_rx.sv
+++ b3/rtl/lane_rx.sv
@@ -19,7 +19,6 @@
 
   localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
   localparam logic [5:0] STATE_TYPE = 6'b001010;
-  localparam logic [5:0] DIAG_TYPE = 6'b011001;
   localparam logic [31:0] CRC_POLY = 32'h1EDC_6F41;
 
   typedef logic [63:0][57:0] keystream_table_t;
@@ -92,7 +91,6 @@
   logic [63:0] recv_payload;
   logic        recv_sync;
   logic        recv_state;
-  logic        recv_diag;
   logic        after_sync;
   logic        state_position;
   logic [57:0] scrambler;
@@ -194,7 +192,6 @@
     recv_payload <= clear_payload;
     recv_sync <= raw_sync;
     recv_state <= raw_state;
-    recv_diag <= raw_control && clear_payload[63:58] == DIAG_TYPE;
   end
 
   // Track metaframe position
@@ -212,6 +209,13 @@
   assign lock_loss = live && locked_q && at_boundary && !recv_sync && misses == 2'd3;
   assign metaframe_last = mf_length - 12'd1;
 
+  // Take the diagnostic word by its position
+  // The word at position mf_length - 1 of a locked lane is checked whatever its framing and type bits, so a
+  // damaged type or a wrong reseed cannot hide a metaframe from the CRC compare.
+  logic diag_position;
+
+  assign diag_position = locked_q && remaining == 12'd1;
+
   // Mark the state position of the word in the input register
   // It follows a live word at the boundary. With no live word in the receive register, the counter
   // already points at it.
@@ -276,14 +280,14 @@
 
   assign crc_word[63:58] = recv_payload[63:58];
   assign crc_word[57:32] = recv_state ? 26'd0 : recv_payload[57:32];
-  assign crc_word[31:0] = (recv_state || recv_diag) ? 32'd0 : recv_payload[31:0];
+  assign crc_word[31:0] = (recv_state || diag_position) ? 32'd0 : recv_payload[31:0];
   assign crc_base = recv_sync ? 32'hFFFF_FFFF : crc;
 
   for (genvar i = 0; i < 32; i++) begin : g_crc
     assign crc_next[i] = ^({crc_base, crc_word} & CRC_STEP[i]);
   end
 
-  assign crc_fail = live && locked_q && recv_diag && crc_next != recv_payload[31:0];
+  assign crc_fail = live && diag_position && crc_next != recv_payload[31:0];
 
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
diff -ruN b2/rtl/port_aligner.sv b3/rtl/port_aligner.sv
--- b2/rtl/port_aligner.sv
+++ b3/rtl/port_aligner.sv
@@ -15,6 +15,7 @@
     input  logic [11:0] st_overflow,
     input  logic [11:0] st_misaligned,
     input  logic [11:0] st_locked,
+    input  logic [11:0] lane_enable,
     input  logic        flag_clear,
     output logic [1:0]  state,
     output logic        row_go,
@@ -96,7 +97,9 @@
     assign ready_pending = &(ready | ~pending_lanes);
     assign stale_active = &(backlog | ~active_lanes);
     assign stale_pending = &(backlog | ~pending_lanes);
-    assign hold_all = &(st_hold | ~active_lanes);
+    // Release only on members that are enabled and locked now, because a hold registered before a disable or a
+    // lost lock can still show
+    assign hold_all = &((st_hold & st_locked & lane_enable) | ~active_lanes);
     assign over_any = |(st_over_window & active_lanes);
     assign overflow_any = |(st_overflow & active_lanes);
     assign misaligned_any = |(st_misaligned & active_lanes);
diff -ruN b2/rtl/reconfig_ctrl.sv b3/rtl/reconfig_ctrl.sv
--- b2/rtl/reconfig_ctrl.sv
+++ b3/rtl/reconfig_ctrl.sv
@@ -151,6 +151,7 @@
             .st_overflow      (st_overflow),
             .st_misaligned    (st_misaligned),
             .st_locked        (st_locked),
+            .lane_enable      (lane_enable),
             .flag_clear       (flag_clear[port]),
             .state            (aligner_state[port]),
             .row_go           (row_read[port]),
diff -ruN b2/rtl/scheat_ilx.sv b3/rtl/scheat_ilx.sv
--- b2/rtl/scheat_ilx.sv
+++ b3/rtl/scheat_ilx.sv
@@ -100,6 +100,7 @@
       .rst_n          (core_rst_sync_n),
       .scan_en        (scan_en),
       .lane_enable    (lane_enable[l]),
+      .locked         (st_locked[l]),
       .buf_write      (buf_write),
       .buf_word       (buf_word),
       .buf_sync       (buf_sync),
