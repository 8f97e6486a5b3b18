// Register toggle monitor for power

`timescale 1ns/1ps

module power_toggle_monitor;

  localparam int LANES = 12;
  localparam int SLOTS = 12;

  // Groups of registers, each counted apart for rows with valid high and low
  localparam int SELECT = 0;
  localparam int SLOT = 1;
  localparam int READ = 2;
  localparam int INPUT = 3;
  localparam int RECEIVE = 4;
  localparam int GROUPS = 5;

  localparam int GROUP_BITS [GROUPS] = '{SLOTS * 7, SLOTS * 68, LANES * 67, LANES * 67, LANES * 70};
  localparam string GROUP_NAMES [GROUPS] = '{
    "crossbar select (select_valid, select_source, select_port)",
    "slot register (slot_valid_q, slot_port_q, slot_ctrl_q, slot_data_q)",
    "deskew read register (rd_word, rd_skip)",
    "lane input register (in_word_q)",
    "lane receive register (recv_valid, recv_framing, recv_payload, recv_sync, recv_state, recv_diag)"
  };

  // The locked testbench runs as it is, one level down
  scheat_ilx_tb bench ();

  wire core_clk = bench.dut.core_clk;
  wire core_running = bench.dut.core_rst_sync_n;

  longint unsigned toggles [GROUPS][2];
  longint unsigned rows [GROUPS][2];
  longint unsigned read_cycles [LANES];
  longint unsigned write_cycles [LANES];
  longint unsigned cycles;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      toggles[group] = '{0, 0};
      rows[group] = '{0, 0};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_cycles[lane] = 0;
      write_cycles[lane] = 0;
    end
    cycles = 0;
  end

  // Count the bits that each edge changes, against the valid bit of the row that the edge loads
  // Samples are taken on the falling edge, when every register of the rising edge has settled.
  function automatic void count(int group, bit valid, int changed);
    toggles[group][valid] += changed;
    rows[group][valid] += 1;
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [6:0]  select_before;
    logic [67:0] slot_before;
    logic [6:0]  select_now;
    logic [67:0] slot_now;

    assign select_now = {bench.dut.u_crossbar.g_slot[s].select_valid, bench.dut.u_crossbar.g_slot[s].select_source,
                         bench.dut.u_crossbar.g_slot[s].select_port};
    assign slot_now = {bench.dut.u_crossbar.g_slot[s].slot_valid_q, bench.dut.u_crossbar.g_slot[s].slot_port_q,
                       bench.dut.u_crossbar.g_slot[s].slot_ctrl_q, bench.dut.u_crossbar.g_slot[s].slot_data_q};

    always @(negedge core_clk) begin
      if (core_running) begin
        count(SELECT, select_now[6], $countones(select_now ^ select_before));
        count(SLOT, slot_now[67], $countones(slot_now ^ slot_before));
      end
      select_before <= select_now;
      slot_before <= slot_now;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [66:0] read_before;
    logic [66:0] read_now;
    logic        pending_before;
    logic [66:0] input_before;
    logic [66:0] input_now;
    logic [69:0] receive_before;
    logic [69:0] receive_now;

    assign read_now = {bench.dut.g_lane[l].u_deskew_buffer.rd_word, bench.dut.g_lane[l].u_deskew_buffer.rd_skip};
    assign input_now = bench.dut.g_lane[l].u_lane_rx.in_word_q;
    assign receive_now = {bench.dut.g_lane[l].u_lane_rx.recv_valid, bench.dut.g_lane[l].u_lane_rx.recv_framing,
                          bench.dut.g_lane[l].u_lane_rx.recv_payload, bench.dut.g_lane[l].u_lane_rx.recv_sync,
                          bench.dut.g_lane[l].u_lane_rx.recv_state, bench.dut.g_lane[l].u_lane_rx.recv_diag};

    // A read register row is valid when the read before it was issued
    always @(negedge core_clk) begin
      if (core_running) begin
        count(READ, pending_before, $countones(read_now ^ read_before));
        count(INPUT, bench.dut.g_lane[l].u_lane_rx.in_valid_q, $countones(input_now ^ input_before));
        count(RECEIVE, receive_now[69], $countones(receive_now ^ receive_before));
        read_cycles[l] += bench.dut.g_lane[l].u_deskew_buffer.u_memory.read;
        write_cycles[l] += bench.dut.g_lane[l].u_deskew_buffer.u_memory.write;
      end
      read_before <= read_now;
      pending_before <= bench.dut.g_lane[l].u_deskew_buffer.read_pending;
      input_before <= input_now;
      receive_before <= receive_now;
    end
  end

  // Count core cycles out of reset and show progress
  always @(negedge core_clk) begin
    if (core_running) begin
      cycles += 1;
      if (cycles % 2000 == 0) begin
        $display("toggle monitor: %0d core cycles counted", cycles);
      end
    end
  end

  // Report at the end of the run
  final begin
    int width;
    $display("toggle monitor: %0d core cycles out of reset", cycles);
    for (int group = 0; group < GROUPS; group++) begin
      width = GROUP_BITS[group] / (group < READ ? SLOTS : LANES);
      for (int valid = 1; valid >= 0; valid--) begin
        $display("TOGGLES %0d %0s valid %0d rows %0d toggles %0d rate %0.4f", group, GROUP_NAMES[group], valid,
                 rows[group][valid], toggles[group][valid],
                 rows[group][valid] == 0 ? 0.0 : real'(toggles[group][valid]) / (real'(rows[group][valid]) * width));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("ENABLES lane %0d read %0.4f write %0.4f", lane, real'(read_cycles[lane]) / real'(cycles),
               real'(write_cycles[lane]) / real'(cycles));
    end
    if (cycles > 0 && rows[SLOT][1] > 0) begin
      $display("TOGGLE MONITOR PASS");
    end else begin
      $display("TOGGLE MONITOR FAIL, no valid slot row was seen");
    end
  end

endmodule
