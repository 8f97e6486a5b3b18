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
@@ -1442,18 +1443,20 @@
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
 
@@ -1772,6 +1775,47 @@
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
@@ -1843,10 +1887,13 @@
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
 
@@ -1860,8 +1907,11 @@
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
@@ -1880,14 +1930,20 @@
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
@@ -1901,9 +1957,11 @@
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
   endtask
