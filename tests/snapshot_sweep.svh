// Snapshot reset sweep

  // Answer classes of a status read
  typedef enum {ANSWER_LAST, ANSWER_RESET, ANSWER_ZERO, ANSWER_OTHER} answer_t;

  function automatic answer_t classify(logic [55:0] reply, logic [31:0] last_snapshot);
    if (reply[48:47] === STATUS_CORE_RESET && reply[31:0] === 32'd0) begin
      return ANSWER_RESET;
    end
    if (reply[48:47] === STATUS_OK && reply[31:0] === last_snapshot) begin
      return ANSWER_LAST;
    end
    if (reply[48:47] === STATUS_OK && reply[31:0] === 32'd0) begin
      return ANSWER_ZERO;
    end
    return ANSWER_OTHER;
  endfunction

  // Count the ring edges from a core run time up to a sampling edge
  function automatic int edges_after(realtime from, int edge_index);
    int count;
    count = 0;
    if (from == 0) begin
      return 0;
    end
    for (int index = edge_index; index > 0 && ring_edge_time[index] > from; index--) begin
      count++;
    end
    return count;
  endfunction

  // One reset of the sweep with a status read in every frame slot
  // The last snapshot is LANE2_ERRORS = 0001_0000. The lanes are paused once a core reset holds, so the core's
  // value after it is 0. A snapshot taken after the core runs again (E3 after the rise) reaches the ring only
  // through an acknowledge across a two-flop synchronizer, so a copy of it is read from the second ring edge
  // after that on. A read of status 0 and data 0 before the ring has seen the core reset and before that edge
  // is the fault of revision A. After a ring reset the copy reads 0 until the ring takes its first copy.
  task automatic sweep_reset();
    logic [31:0] last_snapshot;
    logic [55:0] reply;
    answer_t     answer;
    answer_t     previous;
    int          ids [$];
    int          slots [$];
    int          second;
    int          delay;
    int          fall;
    int          rise;
    int          ring_fall;
    int          ring_rise;
    int          first;
    int          reads;
    int          counts [answer_t];
    bit          has_core_reset;
    bit          has_ring_reset;
    bit          reset_seen;
    bit          core_zero_seen;
    bit          late_zero_seen;
    bit          last_since_release;
    bit          returned;
    bit          released;
    realtime     sampled;

    last_snapshot = 32'h0001_0000;
    if (!$value$plusargs("reset_delay=%d", delay)) begin
      delay = 0;
    end
    if (!$value$plusargs("sweep_second=%d", second)) begin
      second = 0;
    end
    has_core_reset = sweep_kind != "ring";
    has_ring_reset = sweep_kind == "ring" || sweep_kind == "overlap";

    // Place the ring reset, then schedule the reads around both resets
    first = ring_cycle + 2;
    ring_fall = 0;
    ring_rise = 0;
    if (sweep_kind == "ring") begin
      ring_fall = first + 3 + delay / 8;
      ring_rise = ring_fall + sweep_length;
    end else if (sweep_kind == "overlap") begin
      ring_fall = first + 5;
      ring_rise = ring_fall + second;
    end
    if (has_ring_reset) begin
      ring_fall_cycle = ring_fall;
      ring_rise_cycle = ring_rise;
    end
    reads = 40 + (has_ring_reset ? ring_rise - first : 0) + (has_core_reset ? (delay + sweep_length + second) / 8 : 0);
    for (int slot = first; slot < first + reads; slot++) begin
      ids.push_back(ring_send(make_frame(OP_READ, 4'd0, 2'd0, lane_errors_address(2), 32'd0),
                              has_ring_reset && slot >= ring_fall + 1 && slot <= ring_rise + 1, slot));
      slots.push_back(slot);
    end

    // Place the core resets
    core_run_time = 0;
    core_first_run_time = 0;
    if (sweep_kind == "core" || sweep_kind == "twice") begin
      wait_ring_cycles(3);
      wait_cycles(delay);
      fall = cycle + 4;
      rise = fall + sweep_length;
      schedule_core_reset(fall, sweep_length);
    end else if (sweep_kind == "overlap") begin
      while (ring_cycle < ring_fall - 2) begin
        @(posedge ring_clk);
      end
      wait_cycles(delay);
      fall = cycle + 1;
      rise = fall + sweep_length;
      schedule_core_reset(fall, sweep_length);
    end
    if (has_core_reset) begin
      while (cycle < fall + 3) begin
        @(posedge core_clk);
      end
      pause_lanes(12'hFFF, 1'b1);
    end
    if (sweep_kind == "twice") begin
      while (cycle < rise + second - 1) begin
        @(posedge core_clk);
      end
      schedule_core_reset(cycle + 1, sweep_length);
    end

    // Judge each answer in the order the ring sampled them
    reset_seen = 1'b0;
    core_zero_seen = 1'b0;
    late_zero_seen = 1'b0;
    last_since_release = 1'b0;
    returned = 1'b0;
    previous = ANSWER_LAST;
    for (int item = 0; item < ids.size(); item++) begin
      ring_wait(ids[item], reply);
      if (has_ring_reset && slots[item] >= ring_fall + 1 && slots[item] <= ring_rise + 1) begin
        continue;
      end
      answer = classify(reply, last_snapshot);
      counts[answer]++;
      sampled = ring_edge_time[slots[item] + 1];
      released = has_ring_reset && slots[item] > ring_rise + 1;
      case (answer)
        ANSWER_RESET: begin
          if (!has_core_reset) begin
            fail($sformatf("snapshot sweep: read sampled at %0.3f ns answered status 1 with no core reset", sampled));
          end
          reset_seen = 1'b1;
        end
        ANSWER_LAST: begin
          if (late_zero_seen) begin
            fail($sformatf("snapshot sweep: read sampled at %0.3f ns answered the last snapshot after a new one", sampled));
          end else if (reset_seen || core_zero_seen) begin
            // Back-to-back core resets may return the last snapshot once, in the first copy after the second
            if (sweep_kind != "twice" || (returned && previous != ANSWER_LAST)) begin
              fail($sformatf("snapshot sweep: read sampled at %0.3f ns answered the last snapshot after the reset", sampled));
            end
            returned = 1'b1;
          end
          if (released) begin
            last_since_release = 1'b1;
          end
        end
        ANSWER_ZERO: begin
          if (reset_seen || edges_after(core_first_run_time, slots[item] + 1) >= 2) begin
            core_zero_seen = 1'b1;
            if (edges_after(core_run_time, slots[item] + 1) >= 2) begin
              late_zero_seen = 1'b1;
            end
          end else if (!(released && !last_since_release)) begin
            fail($sformatf("snapshot sweep: read sampled at %0.3f ns answered status 0 and data 0 %0d ring edges after the core ran again, before the ring saw the reset",
                           sampled, edges_after(core_first_run_time, slots[item] + 1)));
          end
        end
        default: begin
          fail($sformatf("snapshot sweep: read sampled at %0.3f ns answered %014h", sampled, reply));
        end
      endcase
      previous = answer;
    end

    // Check where the copy ends
    if (has_core_reset && answer != ANSWER_ZERO) begin
      fail("snapshot sweep: the copy did not take the core's value after the core reset");
    end
    if (!has_core_reset && answer != ANSWER_LAST) begin
      fail("snapshot sweep: the copy did not return to the core's value after the ring reset");
    end
    if (sweep_kind == "core" && sweep_length >= 26 && !reset_seen) begin
      fail($sformatf("snapshot sweep: a core reset of %0d cycles never showed in CORE_STATE", sweep_length));
    end
    note($sformatf("snapshot sweep: %s reset of %0d and %0d, delay %0d, answers: %0d last snapshot, %0d status 1, %0d zero",
                   sweep_kind, sweep_length, second, delay, counts[ANSWER_LAST], counts[ANSWER_RESET], counts[ANSWER_ZERO]));
  endtask

  // Status reads from power-on, every frame slot from the first that the ring takes
  // Nothing has been counted yet, so every answer must be status 1 or the value 0, never unknown.
  task automatic sweep_power_on();
    logic [55:0] reply;
    int          ids [30];
    int          reset_seen;
    int          zero_reads;
    for (int item = 0; item < 30; item++) begin
      ids[item] = ring_send(make_frame(OP_READ, 4'd0, 2'd0, lane_errors_address(2), 32'd0), 1'b0, ring_rise_cycle + 2 + item);
    end
    reset_seen = 0;
    zero_reads = 0;
    for (int item = 0; item < 30; item++) begin
      ring_wait(ids[item], reply);
      case (classify(reply, 32'hFFFF_FFFF))
        ANSWER_RESET: reset_seen++;
        ANSWER_ZERO: zero_reads++;
        default: fail($sformatf("snapshot sweep: read %0d after power-on answered %014h", item, reply));
      endcase
    end
    if (classify(reply, 32'hFFFF_FFFF) != ANSWER_ZERO) begin
      fail("snapshot sweep: no status 0 answer by the end of the power-on reads");
    end
    note($sformatf("snapshot sweep: power-on with the core released in cycle %0d and the ring in ring cycle %0d, answers: %0d status 1, %0d zero",
                   core_rise_cycle, ring_rise_cycle, reset_seen, zero_reads));
  endtask

  // Status reads with the workaround of revision A's fault
  // Software reads CORE_STATE in each of the two frame slots after every status read and takes the answer only
  // when both return bits 1:0 at 0. Every answer taken must be one that the interface allows. With +take_all
  // every status 0 answer is taken, where revision A's fault must show.
  task automatic sweep_workaround();
    logic [31:0] last_snapshot;
    logic [55:0] reply;
    logic [55:0] state_first;
    logic [55:0] state_second;
    answer_t     answer;
    int          ids [$];
    int          slots [$];
    int          delay;
    int          offset;
    int          fall;
    int          first;
    int          groups;
    int          taken_last;
    int          taken_zero;
    int          discarded;
    int          faults_set_aside;
    bit          discard_seen;
    bit          zero_taken;
    bit          take_all;
    realtime     sampled;

    last_snapshot = 32'h0001_0000;
    if (!$value$plusargs("reset_delay=%d", delay)) begin
      delay = 0;
    end
    take_all = $test$plusargs("take_all");

    // Send a status read and two CORE_STATE reads in every three frame slots, from the slot given
    if (!$value$plusargs("group_offset=%d", offset)) begin
      offset = 0;
    end
    first = ring_cycle + 2 + offset;
    groups = (12 + sweep_length / 8 + 100) / 3;
    for (int group = 0; group < groups; group++) begin
      ids.push_back(ring_send(make_frame(OP_READ, 4'd0, 2'd0, lane_errors_address(2), 32'd0), 1'b0, first + 3 * group));
      ids.push_back(ring_send(make_frame(OP_READ, 4'd0, 2'd0, REG_CORE_STATE, 32'd0), 1'b0, first + 3 * group + 1));
      ids.push_back(ring_send(make_frame(OP_READ, 4'd0, 2'd0, REG_CORE_STATE, 32'd0), 1'b0, first + 3 * group + 2));
      slots.push_back(first + 3 * group);
    end
    core_run_time = 0;
    core_first_run_time = 0;
    wait_ring_cycles(3);
    wait_cycles(delay);
    fall = cycle + 4;
    schedule_core_reset(fall, sweep_length);
    while (cycle < fall + 3) begin
      @(posedge core_clk);
    end
    pause_lanes(12'hFFF, 1'b1);

    // Judge the answers that the workaround takes
    taken_last = 0;
    taken_zero = 0;
    discarded = 0;
    faults_set_aside = 0;
    discard_seen = 1'b0;
    zero_taken = 1'b0;
    for (int group = 0; group < groups; group++) begin
      ring_wait(ids[3 * group], reply);
      ring_wait(ids[3 * group + 1], state_first);
      ring_wait(ids[3 * group + 2], state_second);
      sampled = ring_edge_time[slots[group] + 1];
      if (state_first[48:47] !== STATUS_OK || state_second[48:47] !== STATUS_OK) begin
        fail($sformatf("snapshot workaround: CORE_STATE answered %014h and %014h", state_first, state_second));
      end
      if (reply[48:47] !== STATUS_OK || !take_all && (state_first[1:0] !== 2'd0 || state_second[1:0] !== 2'd0)) begin
        discarded++;
        if (!discard_seen && classify(reply, last_snapshot) == ANSWER_ZERO
            && edges_after(core_first_run_time, slots[group] + 1) < 2) begin
          note($sformatf("snapshot workaround: set aside status 0 and data 0, read at %0.3f ns while the ring had not seen the reset", sampled));
          faults_set_aside++;
        end
        discard_seen = 1'b1;
        continue;
      end
      answer = classify(reply, last_snapshot);
      if (answer == ANSWER_LAST) begin
        taken_last++;
        if (discard_seen || zero_taken) begin
          fail($sformatf("snapshot workaround: took the last snapshot, read at %0.3f ns, after the reset", sampled));
        end
      end else if (answer == ANSWER_ZERO) begin
        taken_zero++;
        zero_taken = 1'b1;
        if (!discard_seen && edges_after(core_first_run_time, slots[group] + 1) < 2) begin
          fail($sformatf("snapshot workaround: took status 0 and data 0, read at %0.3f ns, before the ring saw the reset", sampled));
        end
      end else begin
        fail($sformatf("snapshot workaround: took %014h, read at %0.3f ns", reply, sampled));
      end
    end
    if (taken_zero == 0) begin
      fail("snapshot workaround: no answer taken after the reset");
    end
    note($sformatf("snapshot workaround: core reset of %0d cycles, fall in cycle %0d, %0d answers of the last snapshot and %0d of 0 taken, %0d set aside, %0d of them the fault",
                   sweep_length, fall, taken_last, taken_zero, discarded, faults_set_aside));
  endtask
