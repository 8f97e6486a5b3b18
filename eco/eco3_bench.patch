ECO 3 bench: high-water flag cases at 40 and 41 entries in every port and around each reset

diff -ruN eco2/tb/scheat_ilx_tb.sv eco3/tb/scheat_ilx_tb.sv
--- eco2/tb/scheat_ilx_tb.sv
+++ eco3/tb/scheat_ilx_tb.sv
@@ -12,6 +12,7 @@
   localparam int LATENCY_FLOOR = 8;
   localparam int FIRST_INDEX = 256;
   localparam int FRAME_LIMIT = 1024;
+  localparam int HIGH_WATER = 40;
 
   // Design ports
   logic         core_clk = 1'b0;
@@ -1454,18 +1455,20 @@
     pause_lanes(lanes, 1'b0);
   endtask
 
-  // Let the lanes of each member place in turn fall 36 words behind the others and catch up again
-  // Every lane then holds about 30 to 47 entries in its port at some point, above any lowered threshold of its
-  // compare and below the flag's.
+  // Let the lanes of each member place in turn fall behind the others and catch up again
+  // A lane that falls 3k words behind leaves the others of its port with about 3k + 11 entries at most, so k is
+  // chosen to stay at or below the flag's threshold and above any lowered threshold of its compare.
   task automatic fill_members();
     logic [11:0] lanes;
+    int          fill_cycles;
+    fill_cycles = HIGH_WATER > 12 ? (HIGH_WATER - 12) / 3 * 4 : 0;
     for (int member = 0; member < 3; member++) begin
       lanes = '0;
       for (int lane = member; lane < LANES; lane += 3) begin
         lanes[lane] = 1'b1;
       end
-      hold_lanes(lanes, 48);
-      hold_lanes(~lanes, 48);
+      hold_lanes(lanes, fill_cycles);
+      hold_lanes(~lanes, fill_cycles);
     end
   endtask
 
@@ -1784,6 +1787,47 @@
   endtask
 
   // Skew at the window edge with the hunt started between the sync words
+  // Change the skews of two lane groups so that their early lanes peak at HIGH_WATER and HIGH_WATER + 1 entries
+  // A pause of the early or the late lane for 4k cycles moves the skew by exactly 3k words and keeps the lanes'
+  // valid phases, so each peak comes from the group whose peak is a multiple of 3 away from it. The middle lane
+  // stays between the other two, and the skew stays within the deskew window.
+  task automatic set_group_peaks(inout int skews [PORTS]);
+    int target;
+    int group;
+    int change;
+    int distance;
+    int nearest;
+    bit used [PORTS];
+    used = '{default: 1'b0};
+    for (int above = 0; above < 2; above++) begin
+      target = HIGH_WATER + above - 3;
+      group = -1;
+      nearest = 64;
+      for (int candidate = 0; candidate < PORTS; candidate++) begin
+        change = target - skews[candidate];
+        distance = change < 0 ? -change : change;
+        if (!used[candidate] && change % 3 == 0 && target > skews[candidate] / 2 && target <= 56 && distance < nearest) begin
+          group = candidate;
+          nearest = distance;
+        end
+      end
+      if (group < 0) begin
+        fail($sformatf("no lane group can peak at %0d entries", target + 3));
+        return;
+      end
+      used[group] = 1'b1;
+      change = target - skews[group];
+      if (change < 0) begin
+        hold_lanes(12'(1 << (3 * group)), -change / 3 * 4);
+      end else if (change > 0) begin
+        hold_lanes(12'(1 << (3 * group + 1)), change / 3 * 4);
+      end
+      note($sformatf("lane group %0d moved from %0d to %0d words of skew, a peak of %0d entries", group,
+                     skews[group], target, target + 3));
+      skews[group] = target;
+    end
+  endtask
+
   task automatic run_skew();
     port_map_t maps [PORTS];
     int skews [PORTS];
@@ -1855,10 +1899,13 @@
     check_status("after the skew runs");
 
     // Clear every high-water flag and see which skews set it again
-    // The early lane holds at most S + 3 entries, 48 on port 0 and 49 on port 1. Ports 2 and 3 hold more than 48
-    // in every cycle, so the clear meets a set there and their flags stay.
+    // The early lane holds between S and S + 3 entries, so a port whose peak is above the threshold sets its flag
+    // again within a few cycles of the clear.
+    skews[3] = 54;
     commit_flags(4'hF);
-    expect_flag[0] = 0;
+    for (int port = 0; port < PORTS; port++) begin
+      expect_flag[port] = skews[port] + 3 > HIGH_WATER;
+    end
     check_flags("after a flag commit with skews of 45, 46, 56 and 54 words");
     check_status("after a flag commit with skews of 45, 46, 56 and 54 words");
 
@@ -1872,8 +1919,11 @@
       wait_map(port, map_total[port] - 1);
       settle(port, 1'b0, 100);
     end
+    // The early lane then holds about S / 2 + 3 entries ahead of the middle one
     commit_flags(4'h3);
-    expect_flag[1] = 0;
+    for (int port = 0; port < 2; port++) begin
+      expect_flag[port] = skews[port] / 2 + 3 > HIGH_WATER;
+    end
     check_flags("with the late lanes of ports 0 and 1 left out");
     // The rows run on through the sync row at which the port hunts and releases, so the slots show no gap
     // beyond the wait.
@@ -1892,14 +1942,20 @@
                        map_first_index[port][map_total[port] - 1], syncs[port]));
       end
     end
-    expect_flag[1] = 1;
+    for (int port = 0; port < 2; port++) begin
+      expect_flag[port] = skews[port] + 3 > HIGH_WATER;
+    end
     check_flags("after the late lanes joined with skews of 45 and 46 words");
     check_status("after the late lanes joined with skews of 45 and 46 words");
 
-    // Turn the lane groups through the ports, so that each port holds 48 entries and each other count in turn
+    // Bring one lane group to the threshold and another to one entry above it
+    set_group_peaks(skews);
+
+    // Turn the lane groups through the ports, so that each port holds each group's count in turn
     // Every lane stops while the ports take their new groups, after all late lanes have passed their sync words,
-    // so each port bonds at the next sync word with the skew of its group.
-    for (int turn = 1; turn < PORTS; turn++) begin
+    // so each port bonds at the next sync word with the skew of its group. The last turn returns every group
+    // to its own port.
+    for (int turn = 1; turn <= PORTS; turn++) begin
       disable_ports();
       wait_position(0, 61, 61);
       pause_lanes(12'hFFF, 1'b1);
@@ -1913,11 +1969,115 @@
       end
       commit_flags(4'hF);
       for (int port = 0; port < PORTS; port++) begin
-        expect_flag[port] = (port + turn) % PORTS != 0;
+        expect_flag[port] = skews[(port + turn) % PORTS] + 3 > HIGH_WATER;
       end
-      check_flags($sformatf("with the lane groups turned by %0d ports", turn));
+      check_flags($sformatf("with the lane groups turned by %0d ports, peaks of %0d, %0d, %0d and %0d entries", turn,
+                            skews[turn % PORTS] + 3, skews[(1 + turn) % PORTS] + 3, skews[(2 + turn) % PORTS] + 3,
+                            skews[(3 + turn) % PORTS] + 3));
     end
     check_status("after the lane groups turned through the ports");
+    reset_core_with_peaks(skews);
+    reset_ring_with_peaks(skews);
+  endtask
+
+  // Reset the core alone with the groups at their peaks, reading every port's flag in each ring cycle across the end
+  // Every read that the ring answers after the reset must show the flags clear until the ports release again. A
+  // relock can time a port out and set its flag, so a flag commit follows before the peaks are judged.
+  task automatic reset_core_with_peaks(input int skews [PORTS]);
+    logic [55:0] reply;
+    int          ids [16];
+    int          rise;
+    int          in_reset;
+    int          after_reset;
+    rise = cycle + 4 + 200;
+    schedule_core_reset(cycle + 4, 200);
+    while (cycle < rise - 40) begin
+      @(posedge core_clk);
+    end
+    for (int item = 0; item < 16; item++) begin
+      ids[item] = ring_send(make_frame(OP_READ, 4'd0, 2'd0, port_status_address(item % PORTS), 32'd0), 1'b0,
+                            ring_cycle + 1 + item);
+    end
+    in_reset = 0;
+    after_reset = 0;
+    for (int item = 0; item < 16; item++) begin
+      ring_wait(ids[item], reply);
+      if (reply[48:47] === STATUS_CORE_RESET && reply[31:0] === 32'd0 && after_reset == 0) begin
+        in_reset += 1;
+      end else if (reply[48:47] === STATUS_OK && in_reset > 0 && reply[3] === 1'b0) begin
+        after_reset += 1;
+      end else begin
+        fail($sformatf("PORT%0d_STATUS read around the end of the core reset answered %014h", item % PORTS, reply));
+      end
+    end
+    if (in_reset == 0 || after_reset == 0) begin
+      fail($sformatf("port status reads did not straddle the end of the core reset: %0d in it, %0d after it",
+                     in_reset, after_reset));
+    end
+    note($sformatf("port status read %0d times in the core reset, then %0d times with the flags clear", in_reset,
+                   after_reset));
+
+    // Let the ports bond again with the skews of their groups, then clear the flags
+    set_after_reset_ranges();
+    wait_reload_done();
+    settle_all(4'hF, 1'b1);
+    commit_flags(4'hF);
+    for (int port = 0; port < PORTS; port++) begin
+      expect_flag[port] = skews[port] + 3 > HIGH_WATER;
+    end
+    check_flags($sformatf("after the core reset and a flag commit, peaks of %0d, %0d, %0d and %0d entries",
+                          skews[0] + 3, skews[1] + 3, skews[2] + 3, skews[3] + 3));
+    check_status("after the core reset with the groups at their peaks");
+  endtask
+
+  // Reset the ring alone with the groups at their peaks and read every port's flag from the first accepted frame
+  // The ring's copy reads 0 until the first snapshot after the reset and then shows the flags that the core kept.
+  task automatic reset_ring_with_peaks(input int skews [PORTS]);
+    logic [55:0] reply;
+    int          ids [33];
+    int          fall;
+    int          rise;
+    int          shown;
+    int          port;
+    wait_ring_cycles(6);
+    fall = ring_cycle + 4;
+    rise = fall + 20;
+    ring_fall_cycle = fall;
+    ring_rise_cycle = rise;
+    for (int item = 0; item < 33; item++) begin
+      port = (item + PORTS - 1) % PORTS;
+      ids[item] = ring_send(make_frame(OP_READ, 4'd0, 2'd0, port_status_address(port), 32'd0), item == 0,
+                            rise + 1 + item);
+    end
+    shown = -1;
+    for (int item = 1; item < 33; item++) begin
+      port = (item + PORTS - 1) % PORTS;
+      ring_wait(ids[item], reply);
+      if (reply[48:47] !== STATUS_OK) begin
+        fail($sformatf("PORT%0d_STATUS read %0d ring cycles after the ring reset answered with status %0d", port,
+                       item, reply[48:47]));
+      end else if (shown < 0 && reply[31:0] !== 32'd0) begin
+        shown = item;
+      end
+      if ((item == 1 && reply[31:0] !== 32'd0)
+          || (shown >= 0 && (reply[3] !== expect_flag[port][0] || reply[1:0] !== 2'd2))) begin
+        fail($sformatf("PORT%0d_STATUS read %0d ring cycles after the ring reset reads %08h, expected high-water flag %0d",
+                       port, item, reply[31:0], expect_flag[port]));
+      end
+    end
+    if (shown < 0 || shown > 28) begin
+      fail("port status reads did not show the core's flags after the ring reset");
+    end
+    note($sformatf("ring reset with peaks of %0d, %0d, %0d and %0d entries: E2 read 0, first snapshot %0d ring cycles later",
+                   skews[0] + 3, skews[1] + 3, skews[2] + 3, skews[3] + 3, shown));
+    for (int index = 0; index < PORTS; index++) begin
+      map_committed[index] = record_map(index, disabled_map(), 1 << 30);
+    end
+
+    // Clear every flag with the default staging registers in place
+    commit_flags(4'hF);
+    check_flags("after a flag commit that followed the ring reset");
+    check_status("after the ring reset with the groups at their peaks");
   endtask
 
   // Moves, a removed lane, an added lane and commits right after swaps
