ECO 1 RTL: drop rows of skip words at the slot register

diff -ruN a/rtl/crossbar.sv eco1/rtl/crossbar.sv
--- a/rtl/crossbar.sv
+++ eco1/rtl/crossbar.sv
@@ -7,12 +7,14 @@
   input  logic          rst_n,
   input  logic          scan_en,
   input  logic [791:0]  rd_word,
+  input  logic [11:0]   rd_skip,
   input  logic [3:0]    row_go,
   input  logic [3:0]    row_bank,
   input  logic [11:0]   slot_owned,
   input  logic [23:0]   slot_owner,
   input  logic [23:0]   slot_in_bank,
   input  logic [95:0]   slot_source,
+  input  logic [95:0]   port_lanes,
   output logic [767:0]  slot_data,
   output logic [11:0]   slot_ctrl,
   output logic [11:0]   slot_valid,
@@ -36,15 +38,31 @@
     end
   end
 
+  // Delay the row banks to the read register
+  logic [3:0] read_bank;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_bank <= 4'd0;
+    end else begin
+      read_bank <= issue_bank;
+    end
+  end
+
   // Lane words at the select
   logic [65:0] lane_words [LANES];
 
+  logic [11:0] lane_skip;
+  logic [3:0]  lane_bank;
+
   if (XBAR_STAGES == 3) begin : g_traverse
     // Register the lengthwise bus halfway along the strip
     always_ff @(posedge clk) begin
       for (int l = 0; l < LANES; l++) begin
         lane_words[l] <= rd_word[66*l +: 66];
       end
+      lane_skip <= rd_skip;
+      lane_bank <= read_bank;
     end
   end else begin : g_direct
     always_comb begin
@@ -52,6 +70,20 @@
         lane_words[l] = rd_word[66*l +: 66];
       end
     end
+
+    assign lane_skip = rd_skip;
+    assign lane_bank = read_bank;
+  end
+
+  // Find rows in which every member shows a skip word
+  logic [3:0]       skip_row;
+  logic [3:0][11:0] row_lanes;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      row_lanes[p] = lane_bank[p] ? port_lanes[24*p + 12 +: 12] : port_lanes[24*p +: 12];
+      skip_row[p] = &(lane_skip | ~row_lanes[p]);
+    end
   end
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
@@ -64,6 +96,7 @@
     logic [3:0]  select_source;
     logic [1:0]  select_port;
     logic        pick_valid;
+    logic        pick_shown;
     logic [3:0]  pick_source;
     logic [1:0]  pick_port;
     logic [65:0] picked;
@@ -120,8 +153,9 @@
       assign pick_port = select_port;
     end
 
-    // Select the source lane
+    // Select the source lane and drop a row of skip words
     assign picked = lane_words[pick_source];
+    assign pick_shown = pick_valid && !skip_row[pick_port];
 
     if (XBAR_STAGES >= 2) begin : g_cross
       always_ff @(posedge clk) begin
@@ -129,7 +163,7 @@
           cross_valid <= 1'b0;
           cross_port <= 2'd0;
         end else begin
-          cross_valid <= pick_valid;
+          cross_valid <= pick_shown;
           cross_port <= pick_port;
         end
       end
@@ -139,7 +173,7 @@
         cross_data <= picked[63:0];
       end
     end else begin : g_no_cross
-      assign cross_valid = pick_valid;
+      assign cross_valid = pick_shown;
       assign cross_port = pick_port;
       assign cross_ctrl = picked[65:64] == 2'b10;
       assign cross_data = picked[63:0];
diff -ruN a/rtl/deskew_buffer.sv eco1/rtl/deskew_buffer.sv
--- a/rtl/deskew_buffer.sv
+++ eco1/rtl/deskew_buffer.sv
@@ -17,13 +17,15 @@
   output logic        st_over_window,
   output logic        st_overflow,
   output logic        st_misaligned,
-  output logic [65:0] rd_word
+  output logic [65:0] rd_word,
+  output logic        rd_skip
 );
 
   localparam logic [1:0] MODE_HUNT = 2'd1;
   localparam logic [1:0] MODE_RUN = 2'd2;
   localparam int DEPTH = 64;
   localparam int WINDOW = 56;
+  localparam logic [63:0] SKIP_PAYLOAD = 64'h1E1E_1E1E_1E1E_1E1E;
 
   logic        gated_clk;
   logic [5:0]  write_pointer;
@@ -141,6 +143,13 @@
     rd_word <= {read_framing, read_data};
   end
 
+  // Mark a skip word in the read register
+  // The compare runs on the macro output so that the traverse cycle after the read register
+  // carries only the flag.
+  always_ff @(posedge gated_clk) begin
+    rd_skip <= read_framing == 2'b10 && read_data == SKIP_PAYLOAD;
+  end
+
   // Status register
   logic hold;
 
diff -ruN a/rtl/reconfig_ctrl.sv eco1/rtl/reconfig_ctrl.sv
--- a/rtl/reconfig_ctrl.sv
+++ eco1/rtl/reconfig_ctrl.sv
@@ -21,6 +21,7 @@
     output logic [23:0]  slot_owner,
     output logic [23:0]  slot_in_bank,
     output logic [95:0]  slot_source,
+    output logic [95:0]  port_lanes,
     output logic [11:0]  lane_enable,
     output logic [11:0]  mf_length,
     input  logic         commit_req_sync,
@@ -473,6 +474,7 @@
     end
 
     assign slot_source = source_table;
+    assign port_lanes = bank_lanes;
 
     // Register slot ownership
     // A slot belongs to the port whose active, pending or still guarded bank covers it.
diff -ruN a/rtl/scheat_ilx.sv eco1/rtl/scheat_ilx.sv
--- a/rtl/scheat_ilx.sv
+++ eco1/rtl/scheat_ilx.sv
@@ -57,6 +57,7 @@
   logic [23:0]           slot_owner;
   logic [23:0]           slot_in_bank;
   logic [95:0]           slot_source;
+  logic [95:0]           port_lanes;
 
   // Lane status
   logic [LANES*7-1:0]    st_count;
@@ -66,6 +67,7 @@
   logic [LANES-1:0]      st_misaligned;
   logic [LANES-1:0]      st_locked;
   logic [LANES*66-1:0]   rd_word;
+  logic [LANES-1:0]      rd_skip;
   logic [LANES*16-1:0]   crc_errors;
   logic [LANES*16-1:0]   lock_losses;
   logic [LANES*16-1:0]   framing_errors;
@@ -110,7 +112,8 @@
       .st_over_window (st_over_window[l]),
       .st_overflow    (st_overflow[l]),
       .st_misaligned  (st_misaligned[l]),
-      .rd_word        (rd_word[66*l +: 66])
+      .rd_word        (rd_word[66*l +: 66]),
+      .rd_skip        (rd_skip[l])
     );
   end
 
@@ -189,6 +192,7 @@
     .slot_owner         (slot_owner),
     .slot_in_bank       (slot_in_bank),
     .slot_source        (slot_source),
+    .port_lanes         (port_lanes),
     .lane_enable        (lane_enable),
     .mf_length          (mf_length),
     .commit_req_sync    (commit_req_sync),
@@ -211,12 +215,14 @@
     .rst_n        (core_rst_sync_n),
     .scan_en      (scan_en),
     .rd_word      (rd_word),
+    .rd_skip      (rd_skip),
     .row_go       (row_go),
     .row_bank     (row_bank),
     .slot_owned   (slot_owned),
     .slot_owner   (slot_owner),
     .slot_in_bank (slot_in_bank),
     .slot_source  (slot_source),
+    .port_lanes   (port_lanes),
     .slot_data    (slot_data),
     .slot_ctrl    (slot_ctrl),
     .slot_valid   (slot_valid),
