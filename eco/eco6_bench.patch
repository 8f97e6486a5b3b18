ECO 6 bench: a lane configuration commit of a new metaframe length swept across the buffer-write edge of a sync
word whose state word follows a cycle without lane_valid, as a second part of the commits run

diff -ruN a2/tb/scheat_ilx_tb.sv a3/tb/scheat_ilx_tb.sv
--- a2/tb/scheat_ilx_tb.sv
+++ a3/tb/scheat_ilx_tb.sv
@@ -3957,6 +3957,332 @@
     note($sformatf("port 0 released %0d times and showed %0d rows in lane order", watch_releases[0], watch_rows[0]));
   endtask
 
+  // Length commit beside a state word
+
+  // Metaframe lengths before and after the commit, and the first row that the transmitters may send at the new one
+  // The row is a multiple of both lengths, so every row keeps its metaframe and position under the one length
+  // that the bench holds, which changes as the transmitters reach that row.
+  localparam int LENGTH_OLD = 188;
+  localparam int LENGTH_NEW = 248;
+  localparam int LENGTH_BOUNDARY = 11656;
+
+  port_map_t length_map;
+  int        length_switch = -1;
+  int        length_sync = -1;
+  int        length_row = -1;
+  int        length_rows = 0;
+  bit        length_watch = 1'b0;
+  bit        length_state_seen = 1'b0;
+
+  function automatic void length_fail(string message);
+    fail({"state word across a length commit: ", message});
+  endfunction
+
+  // Send the new length from its first row on every lane
+  always @(negedge core_clk) begin
+    if (length_switch >= 0 && tx_next[0] >= length_switch) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (tx_next[lane] != length_switch) begin
+          fail($sformatf("lane %0d is at row %0d where the transmitters take the new length at row %0d", lane,
+                         tx_next[lane], length_switch));
+        end
+      end
+      metaframe = LENGTH_NEW;
+      length_switch = -1;
+    end
+  end
+
+  function automatic bit length_row_sent(int index, logic [63:0] data [SLOTS], logic [11:0] ctrl);
+    int lane;
+    int slot;
+    for (int k = 0; k < int'(length_map.count); k++) begin
+      lane = map_lane(length_map, k);
+      slot = int'(length_map.first) + k;
+      if (index >= tx_next[lane] || data[slot] !== history_plain[lane][history_slot(index)]
+          || ctrl[slot] !== (history_framing[lane][history_slot(index)] == FRAMING_CONTROL)) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic bit length_skip_row(int index);
+    int lane;
+    for (int k = 0; k < int'(length_map.count); k++) begin
+      lane = map_lane(length_map, k);
+      if (index >= tx_next[lane] || history_framing[lane][history_slot(index)] != FRAMING_CONTROL
+          || history_plain[lane][history_slot(index)] != SKIP_WORD) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Judge port 2's rows from the sync row beside the commit to the next sync row
+  // The row after the sync row must carry every member's state word as sent, and the rows after it the words of
+  // that metaframe in order, past rows of skip words that the B stepping drops.
+  function automatic void length_watch_rows(int at);
+    logic [63:0] data [SLOTS];
+    logic [11:0] mask;
+    int          lane;
+    int          slot;
+    int          state;
+    int          found;
+    bit          sync_row;
+    bit          passable;
+    mask = '0;
+    for (slot = 0; slot < SLOTS; slot++) begin
+      data[slot] = slot_data[64*slot +: 64];
+      if (slot_valid[slot] === 1'b1 && slot_port[2*slot +: 2] === 2'd2) begin
+        mask[slot] = 1'b1;
+      end
+    end
+    if (mask == 0) begin
+      return;
+    end
+    sync_row = is_sync_row(mask, data, slot_ctrl);
+
+    // Find the sync row by its latency
+    if (length_row < 0) begin
+      if (sync_row && tx_next[6] > length_sync && at - pin_cycle(6, length_sync) >= LATENCY_FLOOR
+          && at - pin_cycle(6, length_sync) <= LATENCY_LIMIT) begin
+        length_row = length_sync + 1;
+      end
+      return;
+    end
+    if (mask != map_slots(length_map)) begin
+      length_fail($sformatf("port 2 shows a partial row after sync row %0d: %s", length_sync,
+                            describe_row(2, at, mask, data, slot_ctrl)));
+      length_watch = 1'b0;
+      return;
+    end
+
+    // Expect every member's state word in the next row
+    if (length_row == length_sync + 1) begin
+      state = history_slot(length_sync + 1);
+      for (int k = 0; k < int'(length_map.count); k++) begin
+        lane = map_lane(length_map, k);
+        slot = int'(length_map.first) + k;
+        if (data[slot] !== history_plain[lane][state] || slot_ctrl[slot] !== 1'b1) begin
+          length_fail($sformatf("port 2 shows %016h/%0d on slot %0d in cycle %0d, the row after sync row %0d, where lane %0d sent its state word %016h/1",
+                                data[slot], slot_ctrl[slot], slot, at, length_sync, lane, history_plain[lane][state]));
+        end
+      end
+      length_state_seen = 1'b1;
+      length_row = length_sync + 2;
+      length_rows = 2;
+      return;
+    end
+
+    // Expect the later rows in order up to the next sync row
+    if (sync_row) begin
+      length_watch = 1'b0;
+      return;
+    end
+    found = -1;
+    passable = 1'b1;
+    for (int index = length_row; index < length_row + 4 && found < 0 && passable; index++) begin
+      if (length_row_sent(index, data, slot_ctrl)) begin
+        found = index;
+      end else begin
+        passable = length_skip_row(index);
+      end
+    end
+    if (found < 0) begin
+      length_fail($sformatf("port 2 shows in cycle %0d a row that is not row %0d as sent, in the metaframe of sync row %0d: %s",
+                            at, length_row, length_sync, describe_row(2, at, mask, data, slot_ctrl)));
+      length_watch = 1'b0;
+      return;
+    end
+    length_row = found + 1;
+    length_rows += 1;
+  endfunction
+
+  always @(negedge core_clk) begin
+    if (length_watch) begin
+      length_watch_rows(cycle);
+    end
+  end
+
+  // Core edge at which a lane configuration is applied, for a COMMIT write sampled at a ring edge
+  // The ring raises its request two ring edges later, and the core applies the commit at its sixth edge after that.
+  function automatic int length_apply_edge(int ring_edge);
+    return ring_edge_cycle(ring_edge + 2) + 6;
+  endfunction
+
+  // Tell whether a ring edge falls within 50 ps of a core edge, where the synchronizer may take it an edge late
+  function automatic bit ring_edge_close(int number);
+    real half;
+    real at;
+    real since;
+    half = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
+    at = 7.217 + 8.0 * real'(number - 1) + half;
+    since = at - 2.0 * half * $floor(at / (2.0 * half));
+    return since < 0.05 || since > 2.0 * half - 0.05;
+  endfunction
+
+  // Commit the new length a number of edges after the buffer-write edge of a sync word and judge what follows
+  task automatic length_commit_at(input int shift);
+    port_map_t   maps [PORTS];
+    logic [55:0] reply;
+    logic [31:0] data;
+    int          ids [2*LANES];
+    int          words;
+    int          start;
+    int          send;
+    int          ring_edge;
+    int          excess;
+    int          id;
+    int          switch_row;
+    int          release_row;
+    int          crc_lanes;
+    string       crc_counts;
+
+    // Start every lane in step, with a cycle without lane_valid after the sync word beside the commit
+    // A commit applied before that sync word's buffer-write edge makes it the lanes' next expected sync word,
+    // so the transmitters change the length there, and otherwise one metaframe later.
+    metaframe = LENGTH_OLD;
+    length_switch = -1;
+    length_watch = 1'b0;
+    length_sync = (shift < 0) ? LENGTH_BOUNDARY : LENGTH_BOUNDARY - LENGTH_OLD;
+    // A lane sends in three of every four cycles from its first word, so words 2, 5, 8 and so on after it are
+    // followed by a gap.
+    words = 11 * LENGTH_OLD;
+    start = length_sync - words - (5 - words % 3) % 3;
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_setup(lane, 0, 0);
+      tx_base[lane] = start;
+      tx_next[lane] = start;
+    end
+    length_map = make_map(3, 4, lane_list(11, 1, 8, 6));
+    maps[0] = disabled_map();
+    maps[1] = disabled_map();
+    maps[2] = length_map;
+    maps[3] = disabled_map();
+    start_up(maps, 4'b0100);
+
+    // Stage the new length with the lane enables unchanged
+    write_expect(REG_LANE_ENABLE, 32'hFFF);
+    write_expect(REG_MF_LENGTH, 32'(LENGTH_NEW));
+    if (tx_next[6] > length_sync - 100) begin
+      fail($sformatf("lane 6 passed row %0d before the commit beside its sync word of row %0d was placed", tx_next[6],
+                     length_sync));
+      return;
+    end
+    wait_sent(6, length_sync - 100);
+
+    // Pause every lane so that the core applies the commit the given number of edges after the buffer-write edge
+    @(posedge core_clk);
+    #0.1;
+    send = predict_send(6, length_sync);
+    ring_edge = ring_cycle + 3;
+    while (length_apply_edge(ring_edge) < send + 3 + shift || ring_edge_close(ring_edge + 2)) begin
+      ring_edge += 1;
+    end
+    excess = length_apply_edge(ring_edge) - (send + 3 + shift);
+    if (ring_queue.size() != 0) begin
+      fail("ring requests still queued where the COMMIT write is placed");
+    end
+    switch_row = (shift < 0) ? length_sync : length_sync + LENGTH_OLD;
+    length_switch = switch_row;
+    length_row = -1;
+    length_rows = 0;
+    length_state_seen = 1'b0;
+    length_watch = 1'b1;
+    disrupt(2);
+    note($sformatf("committing length %0d for core edge %0d, %0d from the buffer-write edge of sync row %0d", LENGTH_NEW,
+                   length_apply_edge(ring_edge), shift, length_sync));
+    id = ring_send(make_frame(OP_WRITE, 4'd0, 2'd0, REG_COMMIT, 32'd4), 1'b0, ring_edge - 1);
+    pause_lanes(12'hFFF, 1'b1);
+    repeat (excess) @(posedge core_clk);
+    #0.1;
+    pause_lanes(12'hFFF, 1'b0);
+    ring_wait(id, reply);
+    if (reply[48:47] !== STATUS_OK) begin
+      fail($sformatf("COMMIT write of the new length answered with status %0d", reply[48:47]));
+    end
+    wait_commit_done(data);
+    if (data[2:0] !== 3'd0 || data[6:4] !== 3'd4) begin
+      fail($sformatf("commit of the new length: COMMIT reads %08h", data));
+    end
+
+    // Expect the sync word where it was placed, and the state word after a cycle without lane_valid
+    wait_sent(6, length_sync + 1);
+    if (pin_cycle(6, length_sync) != send + excess || pin_cycle(6, length_sync + 1) != send + excess + 2) begin
+      fail($sformatf("lane 6 sent sync row %0d in cycle %0d and its state word in cycle %0d, expected cycles %0d and %0d",
+                     length_sync, pin_cycle(6, length_sync), pin_cycle(6, length_sync + 1), send + excess, send + excess + 2));
+    end
+
+    // Expect port 2 to release again on a sync row of the new length
+    // The aligner takes the new length at once, so the release ends at the first sync row that it reads after the
+    // commit, and the port releases again at the next one.
+    settle(2, 1'b1);
+    length_watch = 1'b0;
+    if (!length_state_seen) begin
+      length_fail($sformatf("port 2 showed no row after sync row %0d", length_sync));
+    end
+    if (shift == 0) begin
+      release_row = length_sync + LENGTH_OLD;
+    end else begin
+      release_row = switch_row + LENGTH_NEW;
+    end
+    if (shift > 0 && length_row != length_sync + LENGTH_OLD) begin
+      fail($sformatf("port 2 showed the metaframe of sync row %0d only up to row %0d", length_sync, length_row - 1));
+    end
+    if (board_last_sync[2] != release_row) begin
+      fail($sformatf("port 2 released again at sync row %0d after the commit, expected row %0d", board_last_sync[2],
+                     release_row));
+    end
+
+    // Read the lane counters once a whole metaframe of the new length has been checked
+    wait_sent(6, board_last_sync[2] + LENGTH_NEW + 8);
+    wait_cycles(12);
+    for (int lane = 0; lane < LANES; lane++) begin
+      ids[2 * lane] = ring_send(make_frame(OP_READ, 4'd0, 2'd0, lane_errors_address(lane), 32'd0));
+      ids[2 * lane + 1] = ring_send(make_frame(OP_READ, 4'd0, 2'd0, lane_status_address(lane), 32'd0));
+    end
+    crc_lanes = 0;
+    crc_counts = "";
+    for (int lane = 0; lane < LANES; lane++) begin
+      ring_wait(ids[2 * lane], reply);
+      if (reply[48:47] !== STATUS_OK || reply[31:0] !== 32'd0) begin
+        crc_lanes += 1;
+        crc_counts = {crc_counts, $sformatf(" LANE%0d_ERRORS %08h status %0d", lane, reply[31:0], reply[48:47])};
+      end
+      ring_wait(ids[2 * lane + 1], reply);
+      if (reply[48:47] !== STATUS_OK || reply[0] !== 1'b1 || reply[31:16] !== 16'd0) begin
+        length_fail($sformatf("LANE%0d_STATUS reads %08h with status %0d after the commit, expected locked without a lock loss",
+                              lane, reply[31:0], reply[48:47]));
+      end
+    end
+    if (crc_lanes > 0) begin
+      length_fail($sformatf("%0d lanes count errors after the commit %0d edges from the buffer-write edge of sync row %0d:%s",
+                            crc_lanes, shift, length_sync, crc_counts));
+    end
+
+    // Read every status as well, unless the lane counters have already failed
+    expect_align_low[2] = 1;
+    expect_align_high[2] = 1;
+    if (crc_lanes == 0) begin
+      check_status($sformatf("after the commit %0d edges from the buffer-write edge", shift));
+    end
+    note($sformatf("port 2 showed %0d rows from sync row %0d and released again at row %0d", length_rows, length_sync,
+                   board_last_sync[2]));
+  endtask
+
+  // Lane configuration commits of a new length beside a sync word
+  // Every lane runs at 188 words with port 2 released on lanes 11, 1, 8 and 6, and the commit of 248 words is
+  // placed cycle by cycle across the buffer-write edge of a sync word whose state word follows a cycle later.
+  task automatic run_length_commit();
+    for (int shift = -4; shift <= 4; shift++) begin
+      if (shift > -4) begin
+        restart();
+      end
+      length_commit_at(shift);
+    end
+    note("length commits placed from 4 edges before to 4 edges after the buffer-write edge");
+  endtask
+
   // Figures and verdict
 
   task automatic finish_run();
@@ -4047,6 +4373,8 @@
   initial begin
     wait (run_id == 3);
     run_commits();
+    restart();
+    run_length_commit();
     finish_run();
   end
 
