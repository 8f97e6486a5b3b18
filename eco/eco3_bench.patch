ECO 3 bench: high-water flag cases at the threshold and one entry above it in every port and around each reset

--- eco2/tb/scheat_ilx_tb.sv
+++ eco3/tb/scheat_ilx_tb.sv
@@ -12,6 +12,15 @@
   localparam int LATENCY_FLOOR = 8;
   localparam int FIRST_INDEX = 256;
   localparam int FRAME_LIMIT = 1024;
+  localparam int HIGH_WATER = 40;
+  localparam int WINDOW = 56;
+
+  // Thresholds that the flag cases can reach
+  // A port bonds with at most WINDOW words of skew, and its early lane then peaks at WINDOW + 3 entries, so a
+  // higher threshold cannot be passed in a bond. The ordinary traffic of the reconfiguration run reaches 13
+  // entries, where the flag must stay clear.
+  localparam int LOWEST_HIGH_WATER = 13;
+  localparam int HIGHEST_HIGH_WATER = WINDOW + 2;
 
   // Design ports
   logic         core_clk = 1'b0;
@@ -1454,18 +1463,50 @@
     pause_lanes(lanes, 1'b0);
   endtask
 
-  // Let the lanes of each member place in turn fall 36 words behind the others and catch up again
-  // Every lane then holds about 30 to 47 entries in its port at some point, above any lowered threshold of its
-  // compare and below the flag's.
+  // Stop the late lanes of a released port until its early lanes lead them by a number of words
+  // The early lanes then hold between that many entries and 3 more. Stopping the early lanes for the returned
+  // number of cycles takes the lead back.
+  task automatic lead_lanes(input logic [11:0] late, input logic [11:0] early, input int words, output int cycles);
+    cycles = 0;
+    pause_lanes(late, 1'b1);
+    while (lanes_lead(late, early) < words) begin
+      @(posedge core_clk);
+      cycles += 1;
+    end
+    pause_lanes(late, 1'b0);
+  endtask
+
+  // Words by which the earliest of some lanes leads the latest of others
+  function automatic int lanes_lead(logic [11:0] late, logic [11:0] early);
+    int first;
+    int last;
+    first = 1 << 30;
+    last = -(1 << 30);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (late[lane] && tx_next[lane] < first) begin
+        first = tx_next[lane];
+      end
+      if (early[lane] && tx_next[lane] > last) begin
+        last = tx_next[lane];
+      end
+    end
+    return last - first;
+  endfunction
+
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
 
@@ -1783,6 +1824,57 @@
     check_status("after the workload");
   endtask
 
+  // Bring one lane group to a peak of HIGH_WATER entries and another to HIGH_WATER + 1
+  // A stop of 4k cycles moves a lane by exactly 3k words and keeps its valid phase, so each peak is taken by the
+  // nearest group whose skew is a multiple of 3 away from it. Where the early lane falls back past the middle one,
+  // the middle lane is stopped too, so that it stays between the other two.
+  task automatic set_group_peaks(inout int skews [PORTS]);
+    int target;
+    int group;
+    int change;
+    int distance;
+    int nearest;
+    int middle;
+    bit used [PORTS];
+    used = '{default: 1'b0};
+    for (int above = 0; above < 2; above++) begin
+      target = HIGH_WATER + above - 3;
+      group = -1;
+      nearest = 64;
+      for (int candidate = 0; candidate < PORTS; candidate++) begin
+        change = target - skews[candidate];
+        distance = change < 0 ? -change : change;
+        if (!used[candidate] && change % 3 == 0 && target <= WINDOW && distance < nearest) begin
+          group = candidate;
+          nearest = distance;
+        end
+      end
+      if (group < 0) begin
+        fail($sformatf("no lane group can peak at %0d entries", target + 3));
+        return;
+      end
+      used[group] = 1'b1;
+
+      // Move the early or the late lane
+      change = target - skews[group];
+      if (change < 0) begin
+        hold_lanes(12'(1 << (3 * group)), -change / 3 * 4);
+      end else if (change > 0) begin
+        hold_lanes(12'(1 << (3 * group + 1)), change / 3 * 4);
+      end
+
+      // Bring the middle lane back to about half the skew
+      middle = tx_next[3 * group + 2] - tx_next[3 * group + 1];
+      if (middle > target - 3) begin
+        hold_lanes(12'(1 << (3 * group + 2)), (middle - target / 2 + 2) / 3 * 4);
+        middle = tx_next[3 * group + 2] - tx_next[3 * group + 1];
+      end
+      note($sformatf("lane group %0d moved from %0d to %0d words of skew, middle lane %0d words ahead, a peak of %0d entries",
+                     group, skews[group], target, middle, target + 3));
+      skews[group] = target;
+    end
+  endtask
+
   // Skew at the window edge with the hunt started between the sync words
   task automatic run_skew();
     port_map_t maps [PORTS];
@@ -1855,10 +1947,13 @@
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
 
@@ -1872,8 +1967,11 @@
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
@@ -1892,14 +1990,20 @@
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
@@ -1913,11 +2017,115 @@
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
@@ -2116,6 +2324,7 @@
     int first_id;
     int second_id;
     int entry;
+    int stopped;
     standard_lanes();
     lane_setup(5, 1, 12);
     lane_setup(8, 0, 14);
@@ -2229,10 +2438,11 @@
                      one_lane_drops, drops_beside_shown));
     end
 
-    // Stop lane 2, the latest of port 0, for 64 cycles, so that lanes 0 and 1 hold more than 48 entries from then on
-    hold_lanes(12'h004, 64);
+    // Stop lane 2, the latest of port 0, so that lanes 0 and 1 hold more than HIGH_WATER entries from then on
+    // One word of lead more than the threshold keeps every count above it and short of a full buffer.
+    lead_lanes(12'h004, 12'h003, HIGH_WATER + 1, stopped);
     expect_flag[0] = 1;
-    check_flags("with port 0's early lanes 48 words further ahead");
+    check_flags($sformatf("with port 0's early lanes %0d words ahead after %0d cycles", HIGH_WATER + 1, stopped));
 
     // Keep the flag through a refused and an accepted map commit of port 0 and a flag commit of the other ports
     commit_port(0, make_map(0, 3, lane_list(2, 1, 6)), 1'b1);
@@ -2242,18 +2452,18 @@
     expect_flag[3] = 0;
     check_flags("after map commits of port 0 and a flag commit of ports 1 to 3");
 
-    // Clear port 0 while its early lanes still hold more than 48 entries, so that the set wins
+    // Clear port 0 while its early lanes still hold more than HIGH_WATER entries, so that the set wins
     commit_flags(4'b0001);
     check_flags("after a flag commit of port 0 that met a set", 8);
 
     // Take the skew back and clear port 0 while it runs
-    hold_lanes(12'h003, 64);
+    hold_lanes(12'h003, stopped);
     commit_flags(4'b0001);
     expect_flag[0] = 0;
     check_flags("after a flag commit of port 0 with its skew taken back");
 
     // Fill port 0 again and move it to lane 2 alone, whose buffer stays short
-    hold_lanes(12'h004, 64);
+    lead_lanes(12'h004, 12'h003, HIGH_WATER + 1, stopped);
     expect_flag[0] = 1;
     check_flags("with port 0's early lanes ahead again");
     commit_port(0, make_map(0, 1, lane_list(2)));
@@ -2263,7 +2473,7 @@
     check_flags("with port 0 on lane 2 alone");
 
     // Bring lanes 0 and 1 back a few words behind lane 2, so that the port waits briefly for them in its hunt
-    hold_lanes(12'h003, 84);
+    lead_lanes(12'h003, 12'h004, 8, stopped);
     disrupt(0);
     commit_port_quiet(0, make_map(0, 3, lane_list(2, 1, 0)));
     wait_map(0, map_total[0] - 1);
@@ -2571,20 +2781,25 @@
     int last;
     int in_reset;
     int after_reset;
+    int stopped;
     standard_lanes();
     workload_maps(maps);
     start_up(maps, 4'hF);
 
-    // Raise port 2's flag with lanes 7 and 8 ahead of lane 6 for a while, so that the reset meets it set
-    hold_lanes(12'h040, 64);
-    hold_lanes(12'h180, 64);
-    expect_flag[2] = 1;
-
     // Count errors before the reset
     void'(fault_next_frame(2, 10, FAULT_FRAMING_00));
     void'(fault_next_frame(3, metaframe - 1, FAULT_CRC));
     void'(fault_next_frame(4, 20, FAULT_DATA_BIT));
-    wait_cycles(3 * 171 + 50);
+
+    // Raise port 2's flag with lanes 7 and 8 ahead of lane 6 for a while, so that the reset meets it set
+    lead_lanes(12'h040, 12'h180, HIGH_WATER + 1, stopped);
+    hold_lanes(12'h180, stopped);
+    expect_flag[2] = 1;
+
+    // Start the reset in the same cycle at every threshold
+    // The raise must not move it into a ring cycle in which a snapshot acknowledge is still crossing. The ring then
+    // copies the snapshot register that the reset cleared, and the read below answers status 0 and data 0.
+    wait_cycles(3 * 171 + 178 - 2 * stopped);
     expect_framing[2] = 1;
     expect_crc_low[3] = 1;
     expect_crc_high[3] = 1;
@@ -2857,10 +3072,11 @@
     int fall;
     int rise;
     int shown;
+    int stopped;
 
     // Raise the flag with lanes 3 and 5 ahead of lane 4 for a while
-    hold_lanes(12'h010, 64);
-    hold_lanes(12'h028, 64);
+    lead_lanes(12'h010, 12'h028, HIGH_WATER + 1, stopped);
+    hold_lanes(12'h028, stopped);
     expect_flag[1] = 1;
     check_flags("before the ring reset with port 1's flag set");
 
@@ -2985,6 +3201,7 @@
     logic [14:0] bad [7];
     logic [14:0] read_only [7];
     logic [31:0] patterns [12];
+    int stopped;
     standard_lanes();
     workload_maps(maps);
     start_up(maps, 4'hF);
@@ -3112,8 +3329,8 @@
     check_status("after the ring run");
 
     // Raise port 0's flag with lanes 0 and 1 ahead of lane 2 for a while, and refuse a write that would clear it
-    hold_lanes(12'h004, 64);
-    hold_lanes(12'h003, 64);
+    lead_lanes(12'h004, 12'h003, HIGH_WATER + 1, stopped);
+    hold_lanes(12'h003, stopped);
     expect_flag[0] = 1;
     write_expect(port_status_address(0), 32'h0, STATUS_BAD_ADDRESS);
     check_flags("after a write to PORT0_STATUS");
@@ -3961,15 +4178,24 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    note("start");
-    for (int index = 0; index < 12; index++) begin
-      if (run_names[index] == test_name) begin
-        run_id = index;
+    note($sformatf("start with a high-water threshold of %0d entries", HIGH_WATER));
+
+    // Refuse a threshold that the flag cases cannot reach
+    if (HIGH_WATER < LOWEST_HIGH_WATER || HIGH_WATER > HIGHEST_HIGH_WATER) begin
+      $display("ERROR: high-water threshold %0d is outside the %0d to %0d entries that this testbench covers",
+               HIGH_WATER, LOWEST_HIGH_WATER, HIGHEST_HIGH_WATER);
+      $display("BENCH FAIL");
+      $finish;
+    end else begin
+      for (int index = 0; index < 12; index++) begin
+        if (run_names[index] == test_name) begin
+          run_id = index;
+        end
+      end
+      if (run_id < 0) begin
+        fail($sformatf("unknown test %s", test_name));
+        finish_run();
       end
-    end
-    if (run_id < 0) begin
-      fail($sformatf("unknown test %s", test_name));
-      finish_run();
     end
   end
 
