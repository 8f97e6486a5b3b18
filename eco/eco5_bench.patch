ECO 5 bench: CRC errors by position, no release on a member that is not locked or not enabled, rows in lane order,
each run after the receiver, lane failure and gating runs

diff -ruN a1/tb/scheat_ilx_tb.sv a2/tb/scheat_ilx_tb.sv
--- a1/tb/scheat_ilx_tb.sv
+++ a2/tb/scheat_ilx_tb.sv
@@ -255,12 +255,15 @@
     int index;
     int position;
     int slot;
+    logic [57:0] line_state;
     index = tx_next[lane];
     if (index - tx_base[lane] >= HISTORY) begin
       fail($sformatf("lane %0d history full", lane));
     end
     if (tx_frame_number[lane] != index / metaframe) begin
+      line_state = tx_state[lane];
       build_metaframe(lane, index / metaframe);
+      damage_metaframe(lane, index / metaframe, line_state);
     end
     position = index % metaframe;
     slot = index % HISTORY;
@@ -772,6 +775,9 @@
     end
   endfunction
 
+  // Ports whose rows are judged against the lane model rather than the scoreboard
+  bit watch_port [PORTS] = '{default: 1'b0};
+
   // Check all slot outputs of one cycle
   function automatic void check_slots(int at);
     logic [11:0] masks [PORTS];
@@ -814,11 +820,12 @@
     end
 
     for (int index = 0; index < PORTS; index++) begin
-      if (masks[index] != 0) begin
+      if (masks[index] != 0 && !watch_port[index]) begin
         check_row(index, at, masks[index], data, slot_ctrl);
       end
     end
     check_overdue(at);
+    watch_slots(at, masks, data);
 
     previous_data = slot_data;
     previous_ctrl = slot_ctrl;
@@ -3049,6 +3056,907 @@
     check_status("after a whole metaframe of 600 words");
   endtask
 
+  // Lane model
+
+  // Faults that the lane model puts on the line
+  localparam int FAULT_WORD_LOST = 16;
+  localparam int FAULT_DIAG_TYPE = 17;
+  localparam int FAULT_DIAG_ZERO = 18;
+  localparam int FAULT_STATE_FIELD = 19;
+  localparam int FAULT_STATE_TYPE = 20;
+  localparam int FAULT_SYNC_DIAG = 21;
+
+  localparam int EPOCHS = 64;
+  localparam int WATCH_STEPS = 8;
+
+  int damaged_frames [LANES] = '{default: 0};
+
+  // Put the lane model's faults on a metaframe just built
+  function automatic void damage_metaframe(int lane, int number, logic [57:0] line_state);
+    logic [57:0] state;
+    logic [63:0] key;
+    logic [63:0] raw;
+    int          first;
+    int          last;
+    int          bit_index;
+    bit          damaged;
+    first = number * metaframe;
+    last = first + metaframe - 1;
+    damaged = 1'b0;
+
+    // Sync word whose top bits descramble to the diagnostic type
+    // The keystream at position 0 comes from the state that the previous metaframe left.
+    if (fault_at(lane, first) == FAULT_SYNC_DIAG) begin
+      state = line_state;
+      key = scramble(state, 64'd0);
+      raw = SYNC_WORD;
+      raw[63:58] = DIAG_TYPE ^ key[63:58];
+      if (raw == SYNC_WORD) begin
+        raw[0] = ~raw[0];
+      end
+      frame_pin[lane][0][63:0] = frame_pin[lane][0][66] ? ~raw : raw;
+      damaged = 1'b1;
+    end
+
+    // Scrambler state word with one bit of its state field or type inverted
+    if (fault_at(lane, first + 1) == FAULT_STATE_FIELD) begin
+      bit_index = (7 * lane + 5) % 58;
+      frame_pin[lane][1][bit_index] = ~frame_pin[lane][1][bit_index];
+      damaged = 1'b1;
+    end
+    if (fault_at(lane, first + 1) == FAULT_STATE_TYPE) begin
+      bit_index = 58 + lane % 6;
+      frame_pin[lane][1][bit_index] = ~frame_pin[lane][1][bit_index];
+      damaged = 1'b1;
+    end
+
+    // Diagnostic word with one bit of its type or zero field inverted
+    if (fault_at(lane, last) == FAULT_DIAG_TYPE) begin
+      bit_index = 58 + lane % 6;
+      frame_pin[lane][metaframe - 1][bit_index] = ~frame_pin[lane][metaframe - 1][bit_index];
+      damaged = 1'b1;
+    end
+    if (fault_at(lane, last) == FAULT_DIAG_ZERO) begin
+      bit_index = 34 + lane % 24;
+      frame_pin[lane][metaframe - 1][bit_index] = ~frame_pin[lane][metaframe - 1][bit_index];
+      damaged = 1'b1;
+    end
+    if (damaged || fault_at(lane, last) == FAULT_CRC) begin
+      damaged_frames[lane] += 1;
+    end
+  endfunction
+
+  // Lane receivers as the specification states them, followed over the words on the pins
+  // Each lane's lock, metaframe position and descrambler give the payload that the lane writes for a word, which
+  // replaces the transmitter's payload in the history, so that rows are judged as the lane received them. A lock
+  // is an epoch: epoch e of a lane writes the words from index epoch_first up to the first word that it does not
+  // write (epoch_last, -1 while it lasts), and epoch_end is the cycle in which it ended.
+  bit          model_on = 1'b0;
+  bit          model_started [LANES] = '{default: 1'b0};
+  bit          model_enabled [LANES];
+  bit          model_locked [LANES];
+  bit          model_seeded [LANES];
+  bit          model_after_sync [LANES];
+  bit          model_crc_valid [LANES];
+  logic [57:0] model_scrambler [LANES];
+  logic [31:0] model_crc [LANES];
+  int          model_next [LANES];
+  int          model_position [LANES];
+  int          model_misses [LANES];
+  int          model_since [LANES];
+  int          model_seen [LANES];
+  int          model_losses [LANES];
+  int          model_crc_errors [LANES];
+  int          model_epochs [LANES];
+  int          epoch_first [LANES][EPOCHS];
+  int          epoch_last [LANES][EPOCHS];
+  int          epoch_end [LANES][EPOCHS];
+  int          epoch_quiet [LANES][EPOCHS];
+  int          watch_last_any = -1;
+
+  function automatic bit word_lost(int lane, int index);
+    return fault_at(lane, index) == FAULT_WORD_LOST;
+  endfunction
+
+  function automatic bit sync_sent(int lane, int index);
+    int slot;
+    slot = history_slot(index);
+    return !history_loose[lane][slot] && history_framing[lane][slot] == FRAMING_CONTROL
+           && history_plain[lane][slot] == SYNC_WORD;
+  endfunction
+
+  function automatic int pin_cycle(int lane, int index);
+    return history_cycle[lane][history_slot(index)];
+  endfunction
+
+  // Start a lane locked at its transmitter's phase
+  // Until the next scrambler state word the lane descrambles as the transmitter scrambled.
+  function automatic void model_start(int lane);
+    model_started[lane] = 1'b1;
+    model_enabled[lane] = 1'b1;
+    model_locked[lane] = 1'b1;
+    model_seeded[lane] = 1'b0;
+    model_after_sync[lane] = 1'b0;
+    model_crc_valid[lane] = 1'b0;
+    model_next[lane] = tx_next[lane];
+    model_position[lane] = (tx_next[lane] + metaframe - 1) % metaframe;
+    model_misses[lane] = 0;
+    model_since[lane] = -1;
+    model_seen[lane] = 0;
+    model_losses[lane] = 0;
+    model_crc_errors[lane] = 0;
+    damaged_frames[lane] = 0;
+    model_epochs[lane] = 1;
+    epoch_first[lane][1] = 0;
+    epoch_last[lane][1] = -1;
+    epoch_end[lane][1] = -1;
+    model_on = 1'b1;
+  endfunction
+
+  function automatic void model_end_lock(int lane, int index, int at);
+    model_locked[lane] = 1'b0;
+    model_since[lane] = -1;
+    model_seen[lane] = 0;
+    epoch_last[lane][model_epochs[lane]] = index;
+    epoch_end[lane][model_epochs[lane]] = at;
+    epoch_quiet[lane][model_epochs[lane]] = at - watch_last_any;
+  endfunction
+
+  function automatic void model_take_lock(int lane, int index);
+    if (model_epochs[lane] + 1 >= EPOCHS) begin
+      fail($sformatf("lane %0d locked too often for the lane model", lane));
+      return;
+    end
+    model_locked[lane] = 1'b1;
+    model_position[lane] = 0;
+    model_misses[lane] = 0;
+    model_crc[lane] = crc_update(32'hFFFF_FFFF, SYNC_WORD);
+    model_crc_valid[lane] = 1'b1;
+    model_epochs[lane] += 1;
+    epoch_first[lane][model_epochs[lane]] = index;
+    epoch_last[lane][model_epochs[lane]] = -1;
+    epoch_end[lane][model_epochs[lane]] = -1;
+  endfunction
+
+  // Receive the words that a lane has sent since the last call
+  // It runs every cycle, so each word is still in the transmitter's current metaframe.
+  function automatic void model_advance(int lane);
+    logic [66:0] pin;
+    logic [63:0] payload;
+    logic [63:0] crc_word;
+    logic [57:0] state;
+    int          index;
+    bit          control;
+    bit          sync;
+    bit          reseed;
+    while (model_next[lane] < tx_next[lane]) begin
+      index = model_next[lane];
+      model_next[lane] = index + 1;
+      if (word_lost(lane, index) || !model_enabled[lane]) begin
+        continue;
+      end
+      if (index / metaframe != tx_frame_number[lane]) begin
+        fail($sformatf("lane model fell behind lane %0d at row %0d", lane, index));
+        return;
+      end
+
+      // Undo the inversion, take the scrambler state word at position 1 and descramble the rest
+      // A locked lane counts positions, and a hunting one takes the word after a sync word as position 1.
+      pin = frame_pin[lane][index % metaframe];
+      payload = pin[66] ? ~pin[63:0] : pin[63:0];
+      control = pin[65:64] == FRAMING_CONTROL;
+      sync = control && payload == SYNC_WORD;
+      if (model_locked[lane]) begin
+        model_position[lane] = (model_position[lane] + 1) % metaframe;
+        reseed = model_position[lane] == 1;
+      end else begin
+        reseed = model_after_sync[lane];
+      end
+      reseed = reseed && control && payload[63:58] == STATE_TYPE;
+      if (reseed) begin
+        model_scrambler[lane] = payload[57:0];
+        model_seeded[lane] = 1'b1;
+      end else if (!sync && model_seeded[lane]) begin
+        state = model_scrambler[lane];
+        payload = scramble(state, payload);
+        model_scrambler[lane] = state;
+      end else if (!sync) begin
+        payload = history_plain[lane][history_slot(index)];
+      end
+      history_plain[lane][history_slot(index)] = payload;
+      model_after_sync[lane] = sync;
+
+      // Hunt for four sync words a metaframe apart
+      if (!model_locked[lane]) begin
+        if (model_since[lane] >= 0) begin
+          model_since[lane] += 1;
+        end
+        if (sync) begin
+          model_seen[lane] = (model_since[lane] == metaframe) ? model_seen[lane] + 1 : 1;
+          model_since[lane] = 0;
+          if (model_seen[lane] == 4) begin
+            model_take_lock(lane, index);
+          end
+        end else if (model_since[lane] == metaframe) begin
+          model_seen[lane] = 0;
+          model_since[lane] = -1;
+        end
+        continue;
+      end
+
+      // Check the diagnostic word at position mf_length - 1 against the CRC from position 0
+      crc_word = payload;
+      if (reseed) begin
+        crc_word[57:0] = '0;
+      end
+      if (model_position[lane] == metaframe - 1) begin
+        crc_word[31:0] = '0;
+      end
+      model_crc[lane] = crc_update((model_position[lane] == 0) ? 32'hFFFF_FFFF : model_crc[lane], crc_word);
+      if (model_position[lane] == 0) begin
+        model_crc_valid[lane] = 1'b1;
+      end
+      if (model_position[lane] == metaframe - 1 && model_crc_valid[lane] && model_crc[lane] != payload[31:0]) begin
+        model_crc_errors[lane] += 1;
+      end
+
+      // Count misses at the expected sync position
+      if (model_position[lane] == 0 && sync) begin
+        model_misses[lane] = 0;
+      end else if (model_position[lane] == 0) begin
+        model_misses[lane] += 1;
+        if (model_misses[lane] == 4) begin
+          model_end_lock(lane, index, pin_cycle(lane, index));
+          model_losses[lane] += 1;
+        end
+      end
+    end
+  endfunction
+
+  // Clear or set a lane's enable once the core has surely applied it
+  function automatic void model_enable(int lane, bit enable);
+    model_advance(lane);
+    if (!enable && model_locked[lane]) begin
+      model_end_lock(lane, tx_next[lane], cycle);
+    end
+    model_enabled[lane] = enable;
+    model_after_sync[lane] = 1'b0;
+    model_since[lane] = -1;
+    model_seen[lane] = 0;
+  endfunction
+
+  // Lock epoch that wrote a word, 0 for a word that no lock wrote
+  function automatic int word_epoch(int lane, int index);
+    for (int epoch = model_epochs[lane]; epoch >= 1; epoch--) begin
+      if (index >= epoch_first[lane][epoch] && (epoch_last[lane][epoch] < 0 || index < epoch_last[lane][epoch])) begin
+        return epoch;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Index of the word that a lane's buffer holds a number of words after another, past words lost on the line
+  function automatic int buffer_after(int lane, int index, int steps);
+    for (int step = 0; step < steps; step++) begin
+      index += 1;
+      while (word_lost(lane, index)) begin
+        index += 1;
+      end
+    end
+    return index;
+  endfunction
+
+  function automatic bit word_shown(int lane, int index, logic [63:0] data, logic ctrl);
+    int slot;
+    if (index < tx_base[lane] || index >= tx_next[lane] || word_lost(lane, index)) begin
+      return 1'b0;
+    end
+    slot = history_slot(index);
+    if (!history_loose[lane][slot] && data !== history_plain[lane][slot]) begin
+      return 1'b0;
+    end
+    return ctrl === (history_framing[lane][slot] == FRAMING_CONTROL);
+  endfunction
+
+  // Row watch of a port in lane order
+  // Every row of a watched port must hold, on each member, the word that the member's buffer holds after the
+  // member's word in the row before, or a later one with rows between that a rule drops. After a hunt the
+  // first row must hold words of one index, its sync row written in each member's current lock, and every row
+  // must meet the latency rule.
+  port_map_t watch_map [PORTS];
+  bit        watch_released [PORTS];
+  bit        watch_adopt [PORTS];
+  int        watch_pointer [PORTS][LANES];
+  int        watch_rows [PORTS];
+  int        watch_releases [PORTS];
+  int        watch_last_row [PORTS];
+
+  // Hand a released port's rows from the scoreboard to the lane model
+  task automatic watch_start(input int port, input port_map_t map);
+    for (int k = 0; k < int'(map.count); k++) begin
+      model_start(map_lane(map, k));
+    end
+    watch_map[port] = map;
+    watch_released[port] = 1'b0;
+    watch_adopt[port] = 1'b1;
+    watch_rows[port] = 0;
+    watch_releases[port] = 0;
+    watch_last_row[port] = -1;
+    disrupt(port);
+    stale_slack[port] = 255;
+    watch_port[port] = 1'b1;
+  endtask
+
+  // Tell whether the row a number of words after base on every member may be dropped before one shown later
+  // A row of skip words may drop in the B stepping. A stale row was read when each member held three newer
+  // words, which were then on the pins the pipeline depth before the shown row, plus a cycle for each row between.
+  function automatic bit drop_allowed(int port, int base [LANES], int step, int shown_step, int at);
+    port_map_t map;
+    int lane;
+    int index;
+    int slot;
+    bit skip;
+    bit stale;
+    map = watch_map[port];
+    skip = 1'b1;
+    stale = 1'b1;
+    for (int k = 0; k < int'(map.count); k++) begin
+      lane = map_lane(map, k);
+      index = buffer_after(lane, base[k], step);
+      slot = history_slot(index);
+      if (index >= tx_next[lane] || history_loose[lane][slot] || history_framing[lane][slot] != FRAMING_CONTROL
+          || history_plain[lane][slot] != SKIP_WORD) begin
+        skip = 1'b0;
+      end
+      index = buffer_after(lane, base[k], step + 3);
+      if (index >= tx_next[lane] || pin_cycle(lane, index) > at - LATENCY_FLOOR - (shown_step - step)) begin
+        stale = 1'b0;
+      end
+    end
+    return skip || stale;
+  endfunction
+
+  // Expect a shown word to have been written in a lock of its lane that lasted until the row was read
+  // A word that drops the lock in cycle t is written at edge 3 and shown in status at edge 4, so a read decided
+  // at edge 5 or later sees the lost lock. Its row would be on the slots from cycle t + 8, and one more cycle is
+  // allowed.
+  function automatic void expect_lock_held(int port, int lane, int index, int at);
+    int epoch;
+    epoch = word_epoch(lane, index);
+    if (epoch == 0) begin
+      fail($sformatf("port %0d shows in cycle %0d lane %0d's word of row %0d, on the pins in cycle %0d while the lane was not locked",
+                     port, at, lane, index, pin_cycle(lane, index)));
+    end else if (epoch_end[lane][epoch] >= 0 && at - epoch_end[lane][epoch] > LATENCY_FLOOR) begin
+      fail($sformatf("port %0d shows in cycle %0d lane %0d's word of row %0d, but the lane lost the lock that wrote it in cycle %0d",
+                     port, at, lane, index, epoch_end[lane][epoch]));
+    end
+  endfunction
+
+  // Name the latest word and the latest written word of a lane that a slot value matches
+  function automatic string describe_match(int lane, logic [63:0] data, logic ctrl, int at);
+    string text;
+    text = "";
+    for (int index = tx_next[lane] - 1; index >= tx_base[lane] && index >= tx_next[lane] - 6 * metaframe; index--) begin
+      if (word_shown(lane, index, data, ctrl) && (text == "" || word_epoch(lane, index) != 0)) begin
+        text = {text, $sformatf("%slane %0d row %0d, on the pins %0d cycles before, %s", (text == "") ? "" : "; ",
+                                lane, index, at - pin_cycle(lane, index),
+                                (word_epoch(lane, index) == 0) ? "not written" : $sformatf("written in lock %0d", word_epoch(lane, index)))};
+        if (word_epoch(lane, index) != 0) begin
+          return text;
+        end
+      end
+    end
+    return (text == "") ? $sformatf("lane %0d: none of its last %0d words", lane, 6 * metaframe) : text;
+  endfunction
+
+  function automatic void watch_row(int port, int at, logic [11:0] mask, logic [63:0] data [SLOTS]);
+    port_map_t map;
+    int        words [LANES];
+    int        bases [LANES];
+    int        lane;
+    int        slot;
+    int        steps;
+    int        last;
+    int        first;
+    int        row;
+    bit        found;
+    bit        match;
+    map = watch_map[port];
+    if (mask != map_slots(map)) begin
+      fail($sformatf("port %0d shows a partial row: %s", port, describe_row(port, at, mask, data, slot_ctrl)));
+      watch_released[port] = 1'b0;
+      return;
+    end
+
+    // Take the next word of every member, or a later one past rows that a rule drops
+    found = 1'b0;
+    steps = 0;
+    if (watch_released[port]) begin
+      for (int step = 1; step <= WATCH_STEPS && !found; step++) begin
+        match = 1'b1;
+        last = -1;
+        for (int k = 0; k < int'(map.count); k++) begin
+          lane = map_lane(map, k);
+          slot = int'(map.first) + k;
+          words[k] = buffer_after(lane, watch_pointer[port][k], step);
+          if (!word_shown(lane, words[k], data[slot], slot_ctrl[slot])
+              || word_epoch(lane, words[k]) != word_epoch(lane, watch_pointer[port][k])) begin
+            match = 1'b0;
+          end else if (pin_cycle(lane, words[k]) > last) begin
+            last = pin_cycle(lane, words[k]);
+          end
+        end
+        if (match && at - last >= LATENCY_FLOOR && at - last <= LATENCY_LIMIT) begin
+          found = 1'b1;
+          steps = step;
+        end
+      end
+      for (int step = 1; step < steps; step++) begin
+        if (!drop_allowed(port, watch_pointer[port], step, steps, at)) begin
+          fail($sformatf("port %0d in cycle %0d passed over a row %0d words after its last, which no rule drops", port, at, step));
+        end
+      end
+    end
+
+    // Otherwise take the port as released anew on a row of one index that meets the latency rule
+    if (!found) begin
+      for (int k = 0; k < int'(map.count) && !found; k++) begin
+        lane = map_lane(map, k);
+        for (int index = tx_next[lane] - 1; index >= tx_base[lane] && index >= tx_next[lane] - 24 && !found; index--) begin
+          last = -1;
+          match = 1'b1;
+          for (int member = 0; member < int'(map.count); member++) begin
+            words[member] = index;
+            slot = int'(map.first) + member;
+            if (!word_shown(map_lane(map, member), index, data[slot], slot_ctrl[slot])) begin
+              match = 1'b0;
+            end else if (pin_cycle(map_lane(map, member), index) > last) begin
+              last = pin_cycle(map_lane(map, member), index);
+            end
+          end
+          if (match && at - last >= LATENCY_FLOOR && at - last <= LATENCY_LIMIT) begin
+            found = 1'b1;
+          end
+        end
+      end
+      if (!found) begin
+        fail($sformatf("port %0d shows in cycle %0d a row that is not one index read in lane order within the latency rule: %s",
+                       port, at, describe_row(port, at, mask, data, slot_ctrl)));
+        for (int k = 0; k < int'(map.count); k++) begin
+          slot = int'(map.first) + k;
+          note($sformatf("slot %0d matches %s", slot, describe_match(map_lane(map, k), data[slot], slot_ctrl[slot], at)));
+        end
+        watch_released[port] = 1'b0;
+        return;
+      end
+
+      // Expect a new release to open on a sync row written in every member's current lock, after the rows before
+      row = words[0];
+      first = row - row % metaframe;
+      if (!watch_adopt[port]) begin
+        for (int k = 0; k < int'(map.count); k++) begin
+          lane = map_lane(map, k);
+          if (watch_rows[port] > 0 && row <= watch_pointer[port][k]) begin
+            fail($sformatf("port %0d shows in cycle %0d lane %0d's word of row %0d again or out of order, after row %0d",
+                           port, at, lane, row, watch_pointer[port][k]));
+          end
+          if (!sync_sent(lane, first) || word_epoch(lane, first) != word_epoch(lane, row)) begin
+            fail($sformatf("port %0d released in cycle %0d on row %0d, but lane %0d's sync word of row %0d is not in the lock that wrote it",
+                           port, at, row, lane, first));
+          end
+          bases[k] = first;
+        end
+        for (int step = 0; step < row - first; step++) begin
+          if (!drop_allowed(port, bases, step, row - first, at)) begin
+            fail($sformatf("port %0d released in cycle %0d on row %0d, past row %0d that no rule drops", port, at, row, first + step));
+          end
+        end
+        watch_releases[port] += 1;
+        note($sformatf("port %0d released at sync row %0d, first row %0d shown in cycle %0d", port, first, row, at));
+      end
+      watch_adopt[port] = 1'b0;
+      watch_released[port] = 1'b1;
+    end
+
+    // Expect every member's lock to have held
+    for (int k = 0; k < int'(map.count); k++) begin
+      expect_lock_held(port, map_lane(map, k), words[k], at);
+      watch_pointer[port][k] = words[k];
+    end
+    watch_rows[port] += 1;
+    watch_last_row[port] = at;
+    watch_last_any = at;
+  endfunction
+
+  // Follow the lane models and judge the watched ports' rows of one cycle
+  function automatic void watch_slots(int at, logic [11:0] masks [PORTS], logic [63:0] data [SLOTS]);
+    if (!model_on) begin
+      return;
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (model_started[lane]) begin
+        model_advance(lane);
+      end
+    end
+    for (int port = 0; port < PORTS; port++) begin
+      if (watch_port[port] && masks[port] != 0) begin
+        watch_row(port, at, masks[port], data);
+      end
+    end
+  endfunction
+
+  // Lose words of a lane in mid-metaframe on the line, as a PCS slip does
+  task automatic lose_words(input int lane, input int count);
+    @(negedge core_clk);
+    if (tx_next[lane] % metaframe < 2 || tx_next[lane] % metaframe + count >= metaframe) begin
+      fail($sformatf("lane %0d cannot lose words at row %0d", lane, tx_next[lane]));
+    end
+    for (int k = 0; k < count; k++) begin
+      add_fault(lane, tx_next[lane] + k, FAULT_WORD_LOST);
+    end
+    tx_next[lane] += count;
+  endtask
+
+  // Read a register once and expect status 0
+  task automatic read_register(input logic [14:0] address, output logic [31:0] data);
+    logic [1:0] status;
+    ring_read(address, data, status);
+    if (status !== STATUS_OK) begin
+      fail($sformatf("read of %03h answered with status %0d", address, status));
+    end
+  endtask
+
+  // Lane model runs
+
+  // Single wire changes of the framing-layer words on every lane, with CRC errors counted by position
+  // Lanes 0, 3 and 4 run on port 1, so that the scoreboard judges their words as the lane model descrambles
+  // them. Lane 5 is in no port, because its damaged sync words end every other release.
+  task automatic run_crc_position();
+    port_map_t maps [PORTS];
+    int first;
+    int frame;
+    int expected;
+    standard_lanes();
+    status_rounds = 10;
+    maps[0] = make_map(0, 2, lane_list(1, 2));
+    maps[1] = make_map(2, 3, lane_list(0, 3, 4));
+    maps[2] = make_map(5, 3, lane_list(6, 7, 8));
+    maps[3] = make_map(8, 3, lane_list(9, 10, 11));
+    start_up(maps, 4'hF);
+    for (int lane = 0; lane < LANES; lane++) begin
+      model_start(lane);
+    end
+
+    // Damage every even metaframe from the sixth on, starting after one that every lane model sees whole
+    // A damaged sync word shows only as the CRC error of a metaframe whose CRC runs on from the one before.
+    first = 6;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (tx_next[lane] / metaframe + 2 > first) begin
+        first = tx_next[lane] / metaframe + 2;
+      end
+    end
+    first += first % 2;
+    for (int count = 0; count < 11; count++) begin
+      frame = (first + 2 * count) * metaframe;
+      add_fault(5, frame, FAULT_SYNC_DIAG);
+      if (count < 10) begin
+        add_fault(0, frame + metaframe - 1, FAULT_DIAG_TYPE);
+        add_fault(3, frame + 1, FAULT_STATE_FIELD);
+        add_fault(4, frame + 1, FAULT_STATE_TYPE);
+        for (int lane = 1; lane < LANES; lane++) begin
+          if (lane != 3 && lane != 4 && lane != 5) begin
+            add_fault(lane, frame + metaframe - 1, (lane % 2 == 0) ? FAULT_DIAG_ZERO : FAULT_CRC);
+          end
+        end
+      end
+    end
+    note($sformatf("even metaframes %0d to %0d damaged", first, first + 20));
+    for (int lane = 0; lane < LANES; lane++) begin
+      wait_sent(lane, (first + 21) * metaframe + 8);
+    end
+    wait_cycles(2);
+
+    // Expect one CRC error for every damaged metaframe, as the lane model counts them
+    for (int lane = 0; lane < LANES; lane++) begin
+      expected = (lane == 5) ? 11 : 10;
+      if (damaged_frames[lane] != expected || model_crc_errors[lane] != expected || model_losses[lane] != 0) begin
+        fail($sformatf("lane %0d: %0d metaframes damaged, and the lane model counts %0d CRC errors and %0d lock losses, expected %0d and 0",
+                       lane, damaged_frames[lane], model_crc_errors[lane], model_losses[lane], expected));
+      end
+      expect_crc_low[lane] = expected;
+      expect_crc_high[lane] = expected;
+    end
+    note("lane model counts 10 CRC errors on every lane and 11 on lane 5");
+    check_status("after the damaged metaframes");
+  endtask
+
+  // Word losses on both members of a released port, so that a member loses its lock while the port hunts
+  // Lane 0 loses words in mid-metaframe, and lane 1 as many a gap of metaframes later. Lane 0 drops its lock on
+  // its fourth miss, a few words after its sync word, which can then be at the head of its buffer in a hunt.
+  task automatic run_lock_hunt();
+    port_map_t maps [PORTS];
+    logic [31:0] data;
+    int frame;
+    int losses [2];
+    int releases;
+    int deadline;
+    int epoch;
+    int combos;
+    int hunting [2];
+    standard_lanes();
+    maps[0] = make_map(0, 2, lane_list(0, 1));
+    maps[1] = make_map(2, 2, lane_list(2, 3));
+    maps[2] = disabled_map();
+    maps[3] = disabled_map();
+    start_up(maps, 4'h3);
+    watch_start(0, maps[0]);
+    combos = 0;
+    hunting[0] = 0;
+    hunting[1] = 0;
+
+    for (int gap = 1; gap <= 3; gap++) begin
+      for (int count = 1; count <= 4; count++) begin
+
+        // Lose words on lane 0, then as many on lane 1 a gap of metaframes later
+        wait_position(0, 60, 64);
+        frame = tx_next[0] / metaframe;
+        losses[0] = model_losses[0];
+        losses[1] = model_losses[1];
+        lose_words(0, count);
+        wait_sent(1, (frame + gap) * metaframe + 60);
+        lose_words(1, count);
+        note($sformatf("%0d words lost on lane 0 in metaframe %0d and on lane 1 in metaframe %0d", count, frame, frame + gap));
+
+        // Expect each lane to lose its lock once and lock again
+        deadline = cycle + 16 * 4 * metaframe / 3;
+        while (!(model_losses[0] > losses[0] && model_losses[1] > losses[1] && model_locked[0] && model_locked[1])
+               && cycle < deadline) begin
+          @(posedge core_clk);
+        end
+        if (model_losses[0] != losses[0] + 1 || model_losses[1] != losses[1] + 1 || !model_locked[0] || !model_locked[1]) begin
+          fail($sformatf("lane model: lanes 0 and 1 did not each lose and regain their lock once after losing %0d words", count));
+        end
+        for (int lane = 0; lane < 2; lane++) begin
+          epoch = model_epochs[lane] - 1;
+          note($sformatf("lane %0d lost its lock %0d words after its sync word, %0d cycles after port 0's last row",
+                         lane, epoch_last[lane][epoch] % metaframe, epoch_quiet[lane][epoch]));
+          if (epoch_quiet[lane][epoch] > 32) begin
+            hunting[lane] += 1;
+          end
+        end
+
+        // Expect the port to bond again on a sync row of both new locks
+        releases = watch_releases[0];
+        deadline = cycle + 3 * 4 * metaframe / 3;
+        while (watch_releases[0] == releases && cycle < deadline) begin
+          @(posedge core_clk);
+        end
+        if (watch_releases[0] == releases) begin
+          fail($sformatf("port 0 did not bond again once lanes 0 and 1 had locked after losing %0d words", count));
+        end
+        combos += 1;
+      end
+    end
+
+    // Expect every lock loss counted and both ports released
+    for (int lane = 0; lane < 4; lane++) begin
+      poll_expect(lane_status_address(lane), 32'hFFFF_FFFF, {16'((lane < 2) ? model_losses[lane] : 0), 16'd1}, 40,
+                  $sformatf("lane %0d lock and lock losses", lane));
+      poll_expect(lane_errors_address(lane), (lane < 2) ? 32'hFFFF_0000 : 32'hFFFF_FFFF, 32'd0, 40,
+                  $sformatf("lane %0d errors", lane));
+    end
+    if (model_losses[0] != combos || model_losses[1] != combos) begin
+      fail($sformatf("lane model counts %0d and %0d lock losses in %0d runs", model_losses[0], model_losses[1], combos));
+    end
+    poll_expect(port_status_address(0), 32'h0000_0007, 32'd2, 40, "port 0 released");
+    read_register(port_status_address(0), data);
+    if (int'(data[31:16]) < combos) begin
+      fail($sformatf("port 0 counts %0d alignment errors in %0d runs, each of which ends a release on a misaligned row",
+                     data[31:16], combos));
+    end
+    poll_expect(port_status_address(1), 32'hFFFF_0007, 32'd2, 40, "port 1 released without an alignment error");
+    note($sformatf("port 0 released %0d times and showed %0d rows in lane order", watch_releases[0], watch_rows[0]));
+    note($sformatf("lane 0 lost its lock in %0d runs and lane 1 in %0d while port 0 hunted", hunting[0], hunting[1]));
+    if (hunting[0] == 0 || hunting[1] == 0) begin
+      fail("no run took a member's lock while port 0 hunted");
+    end
+  endtask
+
+  // Core cycle count at a rising ring edge
+  // The core clock's half period is rounded to the time precision, so the count drifts from the nominal period
+  // by a few cycles over a run. Core edge k falls at 2k - 1 half periods.
+  function automatic int ring_edge_cycle(int number);
+    real half;
+    half = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
+    return int'($floor(((7.217 + 8.0 * real'(number - 1)) / half + 1.0) / 2.0));
+  endfunction
+
+  // Commit the lane configuration staged before, with the COMMIT write sampled at a given ring edge
+  task automatic commit_lanes_at(input int ring_edge);
+    logic [55:0] reply;
+    logic [31:0] data;
+    int id;
+    id = ring_send(make_frame(OP_WRITE, 4'd0, 2'd0, REG_COMMIT, 32'd4), 1'b0, ring_edge - 1);
+    ring_wait(id, reply);
+    if (reply[48:47] !== STATUS_OK) begin
+      fail($sformatf("COMMIT write of the lane configuration answered with status %0d", reply[48:47]));
+    end
+    wait_commit_done(data);
+    if (data[2:0] !== 3'd0 || data[6:4] !== 3'd4) begin
+      fail($sformatf("lane configuration commit: COMMIT reads %08h", data));
+    end
+  endtask
+
+  // Enable a lane again just after its sync word and expect port 0 to bond once the lane has locked
+  task automatic enable_again(input int lane);
+    logic [31:0] data;
+    int releases;
+    int start;
+    int deadline;
+    write_expect(REG_LANE_ENABLE, 32'hFFF);
+    write_expect(REG_MF_LENGTH, 32'(metaframe));
+    wait_position(lane, 3, 8);
+    start = tx_next[lane];
+    write_expect(REG_COMMIT, 32'd4);
+    wait_commit_done(data);
+    if (data[2:0] !== 3'd0) begin
+      fail($sformatf("lane configuration commit: COMMIT reads %08h", data));
+    end
+
+    // The lane model needs the enable applied before the lane's next sync word
+    if (tx_next[lane] > (start / metaframe + 1) * metaframe) begin
+      fail($sformatf("enable of lane %0d took past its next sync word", lane));
+    end
+    model_enable(lane, 1'b1);
+    releases = watch_releases[0];
+    deadline = cycle + 7 * 4 * metaframe / 3;
+    while (!(model_locked[lane] && watch_releases[0] > releases) && cycle < deadline) begin
+      @(posedge core_clk);
+    end
+    if (watch_releases[0] == releases) begin
+      fail($sformatf("port 0 did not bond after lane %0d was enabled again", lane));
+    end
+  endtask
+
+  // Disable a member of released port 0 and measure from the COMMIT write's ring edge to the port's last row
+  task automatic measure_stop(output int delay);
+    int ring_edge;
+    write_expect(REG_LANE_ENABLE, 32'hFFE);
+    write_expect(REG_MF_LENGTH, 32'(metaframe));
+    wait_position(1, 5, 8);
+    ring_edge = ring_cycle + 2;
+    commit_lanes_at(ring_edge);
+    model_enable(0, 1'b0);
+    wait_cycles(40);
+    delay = watch_last_row[0] - ring_edge_cycle(ring_edge);
+    note($sformatf("port 0 showed its last row %0d core cycles after the ring edge of the COMMIT write that disabled lane 0", delay));
+    if (delay < 0 || delay > 60) begin
+      fail("port 0 did not stop shortly after lane 0 was disabled");
+      delay = 20;
+    end
+    enable_again(0);
+  endtask
+
+  // Clear a member's enable around the cycle in which lane 1's sync word reaches the head of its buffer
+  // Shift is the number of cycles from the row that lane 1's sync word would make on the slots to the last row
+  // that the disable lets through, as measured on a released port. Positive shifts let the port release first.
+  task automatic disable_at_hold(input int member, input int shift, input int delay, inout int released, inout int held);
+    logic [31:0] data;
+    int sync;
+    int send;
+    int ring_edge;
+    int excess;
+    int enabled_at;
+    int stop;
+    int errors_before;
+
+    // Enable port 0 just after lane 1's sync word, so that it hunts for a metaframe
+    commit_port(0, disabled_map());
+    poll_expect(port_status_address(0), 32'h7, 32'h0, 200, "port 0 disabled");
+    stage_port(0, watch_map[0]);
+    write_expect(REG_LANE_ENABLE, 32'hFFF & ~(32'd1 << member));
+    write_expect(REG_MF_LENGTH, 32'(metaframe));
+    wait_position(1, 2, 6);
+    sync = next_sync(1, 0);
+    enabled_at = ring_edge_cycle(ring_cycle + 2) + delay;
+    commit_staged(0, watch_map[0], 1'b0);
+
+    // Place the COMMIT write that clears the member's enable, shifting the lanes by up to a ring cycle
+    @(posedge core_clk);
+    #0.1;
+    if (tx_next[0] > sync && enabled_at >= pin_cycle(0, sync)) begin
+      fail("port 0 may have been enabled after lane 0's sync word");
+    end
+    if (tx_next[1] >= sync) begin
+      fail("port 0 was enabled too late to hunt for lane 1's next sync word");
+      return;
+    end
+    send = predict_send(1, sync);
+    ring_edge = ring_cycle + 2;
+    if (ring_edge_cycle(ring_edge) > send + LATENCY_FLOOR + shift - delay) begin
+      fail($sformatf("disable of lane %0d could not be placed %0d cycles from lane 1's sync row", member, shift));
+    end
+    while (ring_edge_cycle(ring_edge) < send + LATENCY_FLOOR + shift - delay) begin
+      ring_edge = ring_edge + 1;
+    end
+    excess = ring_edge_cycle(ring_edge) - (send + LATENCY_FLOOR + shift - delay);
+    pause_lanes(12'hFFF, 1'b1);
+    repeat (excess) @(posedge core_clk);
+    #0.1;
+    pause_lanes(12'hFFF, 1'b0);
+    send += excess;
+    commit_lanes_at(ring_edge);
+    model_enable(member, 1'b0);
+    stop = ring_edge_cycle(ring_edge) + delay;
+
+    // Expect a hunt with a time-out each metaframe, and no row past those that the disable lets through
+    wait_cycles(2 * 4 * metaframe / 3);
+    poll_expect(port_status_address(0), 32'h3, 32'h1, 40, $sformatf("port 0 hunting with lane %0d disabled", member));
+    read_register(port_status_address(0), data);
+    errors_before = int'(data[31:16]);
+    wait_cycles(2 * 4 * metaframe / 3);
+    read_register(port_status_address(0), data);
+    if (data[1:0] !== 2'd1 || int'(data[31:16]) < errors_before + 1 || int'(data[31:16]) > errors_before + 3) begin
+      fail($sformatf("port 0 with lane %0d disabled for two metaframes: PORT0_STATUS %08h, expected a hunt and about two more alignment errors than %0d",
+                     member, data, errors_before));
+    end
+    // The measured stop can fall a cycle short where the lanes left a gap, and the ring clock's phase moves it
+    // by another.
+    if (watch_last_row[0] > stop + 2) begin
+      fail($sformatf("port 0 showed a row in cycle %0d with lane %0d disabled, past cycle %0d", watch_last_row[0], member, stop));
+    end
+    if (watch_last_row[0] > send) begin
+      released += 1;
+    end else begin
+      held += 1;
+    end
+    note($sformatf("lane %0d disabled with its stop %0d cycles after lane 1's sync row: port 0 %s", member, shift,
+                   (watch_last_row[0] > send) ? $sformatf("released first, its last row %0d cycles from the stop", watch_last_row[0] - stop)
+                                              : "hunted without a release"));
+    enable_again(member);
+  endtask
+
+  // Member lanes disabled around the cycle in which the late member's sync word reaches its buffer's head
+  task automatic run_disable_hunt();
+    port_map_t maps [PORTS];
+    int delay;
+    int released;
+    int held;
+    metaframe = 129;
+    standard_lanes();
+    lane_setup(0, 0, 0);
+    lane_setup(1, 1, 20);
+    maps[0] = make_map(0, 2, lane_list(0, 1));
+    maps[1] = make_map(2, 2, lane_list(2, 3));
+    maps[2] = disabled_map();
+    maps[3] = disabled_map();
+    start_up(maps, 4'h3);
+    watch_start(0, maps[0]);
+    measure_stop(delay);
+
+    // Sweep the disable of each member cycle by cycle across the release
+    released = 0;
+    held = 0;
+    for (int member = 0; member < 2; member++) begin
+      for (int shift = -6; shift <= 3; shift++) begin
+        disable_at_hold(member, shift, delay, released, held);
+      end
+    end
+    note($sformatf("port 0 released first in %0d disables and hunted throughout in %0d", released, held));
+    if (released == 0 || held == 0) begin
+      fail("the disables did not straddle the release");
+    end
+
+    // Expect every lane locked and both ports released
+    for (int lane = 0; lane < 4; lane++) begin
+      poll_expect(lane_status_address(lane), 32'h0000_FFFF, 32'd1, 40, $sformatf("lane %0d locked", lane));
+      poll_expect(lane_errors_address(lane), 32'hFFFF_0000, 32'd0, 40, $sformatf("lane %0d framing errors", lane));
+    end
+    poll_expect(port_status_address(0), 32'h0000_0007, 32'd2, 40, "port 0 released");
+    poll_expect(port_status_address(1), 32'hFFFF_0007, 32'd2, 40, "port 1 released without an alignment error");
+    note($sformatf("port 0 released %0d times and showed %0d rows in lane order", watch_releases[0], watch_rows[0]));
+  endtask
+
   // Figures and verdict
 
   task automatic finish_run();
@@ -3145,6 +4053,8 @@
   initial begin
     wait (run_id == 4);
     run_lanefail();
+    restart();
+    run_lock_hunt();
     finish_run();
   end
 
@@ -3163,6 +4073,8 @@
   initial begin
     wait (run_id == 7);
     run_gating();
+    restart();
+    run_disable_hunt();
     finish_run();
   end
 
@@ -3175,6 +4087,8 @@
   initial begin
     wait (run_id == 9);
     run_receiver();
+    restart();
+    run_crc_position();
     finish_run();
   end
 
