// Snapshot load watch and CORE_STATE reads

  // Loads of the snapshot register
  // A load enable or a change of snap_data is refused in the core's reset, from the edge after the core's
  // acknowledge rises until the edge that acts on the request seen low, and from the ring's first sample of
  // an acknowledge until the copy that uses it. A copy must also follow a load made after its request rose.
  logic [$bits(dut.snap_data)-1:0] watch_data_before;
  logic [$bits(dut.snap_data)-1:0] watch_data_sampled;
  string   watch_refused = "";
  string   watch_enable_refused = "";
  bit      watch_hold_window = 1'b0;
  bit      watch_ring_sampled = 1'b0;
  bit      watch_loaded = 1'b0;
  logic    watch_ack_before = 1'b0;
  logic    watch_ack_sampled = 1'b0;
  int      watch_loads = 0;
  int      watch_copies = 0;

  always @(dut.snap_req) begin
    if (dut.snap_req === 1'b1) begin
      watch_loaded = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    logic ack;
    logic request;
    logic running;
    logic enable;
    logic [$bits(dut.snap_data)-1:0] data;
    ack = dut.u_snapshot.snap_ack;
    request = dut.u_snapshot.snap_req_sync;
    running = dut.u_snapshot.rst_n;
    enable = dut.u_snapshot.request_rise;
    data = dut.u_snapshot.snap_data;

    // Judge what the edge before did
    if (watch_refused != "" && data !== watch_data_before) begin
      fail($sformatf("snapshot watch: snap_data changed %s", watch_refused));
    end

    // Open the hold window on the acknowledge, and close it at the edge that sees the request low
    if (ack === 1'b1 && watch_ack_before === 1'b0) begin
      watch_hold_window = 1'b1;
    end
    watch_refused = "";
    if (running === 1'b0) begin
      watch_refused = "in the core's reset";
    end else if (watch_hold_window) begin
      watch_refused = "between the core's acknowledge and the request seen low";
    end else if (watch_ring_sampled) begin
      watch_refused = "between the ring's first sample of the acknowledge and the copy";
    end
    if (watch_hold_window && request === 1'b0) begin
      watch_hold_window = 1'b0;
    end

    // Refuse a load enable where the register must hold
    if (enable === 1'b1) begin
      watch_loads++;
      watch_loaded = 1'b1;
      if (watch_refused != "") begin
        fail($sformatf("snapshot watch: load %s", watch_refused));
      end
    end
    watch_data_before = data;
    watch_ack_before = ack;
  end

  // Mark the ring's first sample of each acknowledge, and judge each copy
  always @(posedge ring_clk) begin
    logic ack;
    bit   take;
    ack = dut.snap_ack;
    take = dut.u_ring_node.snapshot_take === 1'b1 && dut.u_ring_node.rst_n === 1'b1;

    // A copy that falls due while the ring sees the core in reset clears instead, and ends the round all the same
    if (take && dut.core_in_reset_sync === 1'b0) begin
      watch_copies++;
      if (!watch_loaded) begin
        fail("snapshot watch: the ring copied a register not loaded since its request rose");
      end
      if (watch_ring_sampled && dut.snap_data !== watch_data_sampled) begin
        fail("snapshot watch: snap_data at the copy differs from its value at the ring's first sample of the acknowledge");
      end
    end
    if (take) begin
      watch_ring_sampled = 1'b0;
    end
    if (ack === 1'b1 && watch_ack_sampled !== 1'b1 && dut.u_ring_node.rst_n === 1'b1) begin
      watch_ring_sampled = 1'b1;
      watch_data_sampled = dut.snap_data;
    end
    if (dut.u_ring_node.rst_n !== 1'b1) begin
      watch_ring_sampled = 1'b0;
    end
    watch_ack_sampled = ack;
  end

  final begin
    $display("snapshot watch: %0d loads and %0d copies watched", watch_loads, watch_copies);
  end

  // Core reset as the ring samples it
  // Two flops model the core's reset synchronizer, and each change of the pin and of their output is kept
  // with its time. A ring edge within 2 ps of a change may take either value.
  localparam realtime STATE_TIE_NS = 0.002;

  logic    model_first_n;
  logic    model_sync_n;
  bit      model_in_reset = 1'b0;
  realtime pin_change_time [$];
  logic    pin_change_value [$];
  realtime sync_change_time [$];
  logic    sync_change_value [$];
  realtime hold_time [$];
  realtime run_time [$];
  int      state_holds_at_zero = -1;

  always @(posedge core_clk) begin
    if (model_sync_n === 1'b0 && !model_in_reset) begin
      hold_time.push_back($realtime);
      model_in_reset = 1'b1;
    end else if (model_sync_n === 1'b1 && model_in_reset) begin
      run_time.push_back($realtime);
      model_in_reset = 1'b0;
    end
    model_first_n <= core_rst_n;
    model_sync_n <= model_first_n;
  end

  always @(core_rst_n) begin
    pin_change_time.push_back($realtime);
    pin_change_value.push_back(core_rst_n);
  end

  always @(model_sync_n) begin
    sync_change_time.push_back($realtime);
    sync_change_value.push_back(model_sync_n);
  end

  // Level of a signal just before a time: 0, 1, or 2 for either
  function automatic int level_before(realtime at, realtime times [$], logic values [$], logic start);
    logic value;
    value = start;
    foreach (times[index]) begin
      if (times[index] > at - STATE_TIE_NS && times[index] < at + STATE_TIE_NS) begin
        return 2;
      end
      if (times[index] < at) begin
        value = values[index];
      end
    end
    return value === 1'b0 ? 0 : value === 1'b1 ? 1 : 2;
  endfunction

  // Whether a ring edge samples the core in reset: 0, 1, or 2 for either
  function automatic int sampled_in_reset(realtime at);
    int pin;
    int sync;
    pin = level_before(at, pin_change_time, pin_change_value, 1'b0);
    sync = level_before(at, sync_change_time, sync_change_value, 1'bx);
    if (pin == 0 || sync == 0) begin
      return 1;
    end
    return pin == 1 && sync == 1 ? 0 : 2;
  endfunction

  // Judge one CORE_STATE answer sampled at ring edge `edge_index`
  // Bit 0 is the ring edge before sampling the pin or the synchronized reset low, and reads 0 at E3 of a ring
  // reset. Bit 1, the reload flag, reads 1 from the core edge that takes the reset (E3 of the fall) until one
  // ring cycle after the core runs again, 0 before the first such edge, and never rises again without one.
  function automatic void judge_state(logic [55:0] reply, int edge_index, output int bit0, output int bit1);
    realtime previous_edge;
    realtime sampled;
    int      expected0;
    int      expected1;
    int      holds;
    sampled = ring_edge_time[edge_index];
    if (!ring_edge_time.exists(edge_index - 1)) begin
      fail($sformatf("snapshot state: no time for ring edge %0d", edge_index - 1));
      return;
    end
    previous_edge = ring_edge_time[edge_index - 1];
    if (reply[48:47] !== STATUS_OK || reply[31:2] !== 30'd0 || $isunknown(reply[1:0])) begin
      fail($sformatf("snapshot state: CORE_STATE sampled at %0.3f ns answered %014h", sampled, reply));
      return;
    end
    bit0 = reply[0];
    bit1 = reply[1];

    // Expect the bit of the ring's view of the core reset
    if (edge_index == ring_rise_cycle + 3) begin
      expected0 = 0;
      expected1 = 0;
    end else begin
      expected0 = sampled_in_reset(previous_edge);
      expected1 = 2;
      for (int index = 0; index < hold_time.size(); index++) begin
        if (previous_edge > hold_time[index] + STATE_TIE_NS
            && (index >= run_time.size() || previous_edge < run_time[index] + 8.0)) begin
          expected1 = 1;
        end
      end
      if (expected1 == 2 && (hold_time.size() == 0 || previous_edge < hold_time[0] - STATE_TIE_NS)) begin
        expected1 = 0;
      end
    end
    if (expected0 != 2 && bit0 != expected0) begin
      fail($sformatf("snapshot state: CORE_STATE bit 0 sampled at %0.3f ns read %0d, the ring edge at %0.3f ns sampled the core %s",
                     sampled, bit0, previous_edge, expected0 ? "in reset" : "running"));
    end
    if (expected1 != 2 && bit1 != expected1) begin
      fail($sformatf("snapshot state: CORE_STATE bit 1 sampled at %0.3f ns read %0d, expected %0d", sampled, bit1, expected1));
    end

    // Refuse a reload flag that rises again with no core reset since it read 0
    holds = 0;
    foreach (hold_time[index]) begin
      if (hold_time[index] < previous_edge + STATE_TIE_NS) begin
        holds++;
      end
    end
    if (expected1 == 2 && edge_index != ring_rise_cycle + 3) begin
      if (bit1 == 0) begin
        state_holds_at_zero = holds;
      end else if (state_holds_at_zero == holds) begin
        fail($sformatf("snapshot state: CORE_STATE bit 1 sampled at %0.3f ns rose again with no core reset", sampled));
      end
    end
  endfunction

  // Status of every RO (core) read against the ring's view of the core reset
  // A reply is on ring_tx from the ring edge after the one that sampled its request, so the request of the
  // reply seen before ring edge n was sampled at edge n - 2. Status 1 must come exactly where CORE_STATE bit 0
  // reads 1.
  int state_ring_edges = 0;

  always @(posedge ring_clk) begin
    logic [14:0] address;
    int          sampled_edge;
    int          expected;
    state_ring_edges++;
    address = ring_tx_frame[46:32];
    if (ring_tx_valid === 1'b1 && ring_tx_frame[55:53] === 3'b101 && ring_tx_frame[48:47] !== STATUS_BAD_ADDRESS
        && (address inside {[15'h040:15'h04B], [15'h050:15'h05B], 15'h013, 15'h017, 15'h01B, 15'h01F})) begin
      sampled_edge = state_ring_edges - 2;
      expected = 2;
      if (sampled_edge == ring_rise_cycle + 3) begin
        expected = 0;
      end else if (ring_edge_time.exists(sampled_edge - 1)) begin
        expected = sampled_in_reset(ring_edge_time[sampled_edge - 1]);
      end
      if (expected != 2 && (ring_tx_frame[48:47] === STATUS_CORE_RESET) != (expected == 1)) begin
        fail($sformatf("snapshot state: read of %03h sampled at %0.3f ns answered status %0d, the ring edge before sampled the core %s",
                       address, ring_edge_time[sampled_edge], ring_tx_frame[48:47], expected ? "in reset" : "running"));
      end
    end
  end

  // One reset of the sweep with a CORE_STATE read in every frame slot
  // The resets are placed as in sweep_reset.
  task automatic sweep_state();
    logic [55:0] reply;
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
    int          bit0;
    int          bit1;
    int          ones;
    int          flags;
    bit          has_core_reset;
    bit          has_ring_reset;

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
      ids.push_back(ring_send(make_frame(OP_READ, 4'd0, 2'd0, REG_CORE_STATE, 32'd0),
                              has_ring_reset && slot >= ring_fall + 1 && slot <= ring_rise + 1, slot));
      slots.push_back(slot);
    end

    // Place the core resets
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

    // Judge each answer
    ones = 0;
    flags = 0;
    for (int item = 0; item < ids.size(); item++) begin
      ring_wait(ids[item], reply);
      if (has_ring_reset && slots[item] >= ring_fall + 1 && slots[item] <= ring_rise + 1) begin
        continue;
      end
      judge_state(reply, slots[item] + 1, bit0, bit1);
      ones += bit0;
      flags += bit1;
    end

    // A pulse of 7.1 ns or more is always seen
    if (has_core_reset && sweep_length * period_ns > 7.1 + 0.1 && ones == 0) begin
      fail($sformatf("snapshot state: a core reset of %0d cycles never showed in CORE_STATE bit 0", sweep_length));
    end
    if (has_core_reset && flags == 0) begin
      fail("snapshot state: the core reset never showed in CORE_STATE bit 1");
    end
    note($sformatf("snapshot state: %s reset of %0d and %0d, delay %0d, %0d reads with bit 0 set, %0d with bit 1 set",
                   sweep_kind, sweep_length, second, delay, ones, flags));
  endtask

  // CORE_STATE reads from power-on, every frame slot from the first that the ring takes
  task automatic sweep_power_on_state();
    logic [55:0] reply;
    int          ids [30];
    int          bit0;
    int          bit1;
    int          ones;
    for (int item = 0; item < 30; item++) begin
      ids[item] = ring_send(make_frame(OP_READ, 4'd0, 2'd0, REG_CORE_STATE, 32'd0), 1'b0, ring_rise_cycle + 2 + item);
    end
    ones = 0;
    for (int item = 0; item < 30; item++) begin
      ring_wait(ids[item], reply);
      judge_state(reply, ring_rise_cycle + 3 + item, bit0, bit1);
      ones += bit0;
    end
    note($sformatf("snapshot state: power-on with the core released in cycle %0d and the ring in ring cycle %0d, %0d reads with bit 0 set",
                   core_rise_cycle, ring_rise_cycle, ones));
  endtask
