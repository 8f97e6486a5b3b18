// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real RING_PERIOD_NS = 8.0;
  localparam int  RESET_EDGES = 3;
  localparam int  CORE_CYCLES_AFTER = 400;
  localparam logic [31:0] ID_VALUE = 32'h5C1A_0C12;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          ring_rx_valid = 1'b0;
  logic [55:0]   ring_rx_frame = '0;
  logic [767:0]  slot_data;
  logic [11:0]   slot_ctrl;
  logic [11:0]   slot_valid;
  logic [23:0]   slot_port;
  logic          ring_tx_valid;
  logic [55:0]   ring_tx_frame;
  logic [11:0]   scan_out;

  scheat_ilx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_word     ('0),
    .lane_valid    ('0),
    .slot_data     (slot_data),
    .slot_ctrl     (slot_ctrl),
    .slot_valid    (slot_valid),
    .slot_port     (slot_port),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_frame (ring_tx_frame),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // Start the ring clock a third of a period late, off the core edges
  initial begin
    #(RING_PERIOD_NS / 3);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  int  errors = 0;
  bit  core_released = 0;
  bit  ring_released = 0;
  bit  read_answered = 0;
  bit  check_read = 0;
  bit  done = 0;
  int  slot_data_unknown = 0;

  // Count unknown samples of each control output
  int  unknown_count [string];
  real unknown_first [string];
  real unknown_last [string];

  task automatic unknown(string name, string value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      $display("%0.3f ns: %s is unknown: %s", $realtime, name, value);
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
    errors++;
  endtask

  // Hold each reset for the documented edges
  // By default both pins rise together after that many ring_clk edges, which
  // covers the core too. With +separate each pin rises after that many edges
  // of its own clock, so the core runs while the ring is still unknown.
  bit separate = $test$plusargs("separate");

  initial begin
    if (separate) begin
      repeat (RESET_EDGES) @(posedge core_clk);
    end else begin
      repeat (RESET_EDGES) @(posedge ring_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1;
    $display("%0.3f ns: core_rst_n released", $realtime);
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    @(negedge core_clk);
    ring_rst_n = 1'b1;
    ring_released = 1;
    $display("%0.3f ns: ring_rst_n released", $realtime);
  end

  // Check the core outputs at every core edge after the release
  always @(negedge core_clk) begin
    if (core_released && !done) begin
      if ($isunknown(slot_valid)) unknown("slot_valid", $sformatf("%b", slot_valid));
      if ($isunknown(slot_port)) unknown("slot_port", $sformatf("%b", slot_port));
      if ($isunknown(slot_ctrl)) unknown("slot_ctrl", $sformatf("%b", slot_ctrl));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(slot_data)) slot_data_unknown++;
    end
  end

  // Check the ring outputs at every ring edge after the release
  always @(negedge ring_clk) begin
    if (ring_released && !done) begin
      if ($isunknown(ring_tx_valid)) unknown("ring_tx_valid", $sformatf("%b", ring_tx_valid));
      if (ring_tx_valid === 1'b1 && $isunknown(ring_tx_frame)) unknown("ring_tx_frame", $sformatf("%h", ring_tx_frame));
    end
  end

  // Read the ID register at the first accepted ring edge after the release
  // The frame is sampled at E3 and its reply leaves right after the next edge.
  initial begin
    logic [55:0] reply;
    if ($test$plusargs("ring_read")) begin
      check_read = 1;
      wait (ring_released);
      repeat (2) @(posedge ring_clk);
      #(RING_PERIOD_NS / 4);
      ring_rx_valid = 1'b1;
      ring_rx_frame = {3'b001, 4'd0, 2'd0, 15'h000, 32'd0};
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 4);
      ring_rx_valid = 1'b0;
      ring_rx_frame = '0;
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 4);
      reply = ring_tx_frame;
      if (ring_tx_valid !== 1'b1) begin
        $display("%0.3f ns: no reply to the ID read, ring_tx_valid %b", $realtime, ring_tx_valid);
        errors++;
      end else if (reply !== {3'b101, 4'd0, 2'd0, 15'h000, ID_VALUE}) begin
        $display("%0.3f ns: ID read reply %h, expected %h", $realtime, reply, {3'b101, 4'd0, 2'd0, 15'h000, ID_VALUE});
        errors++;
      end else begin
        read_answered = 1;
        $display("%0.3f ns: ID read answered with %h", $realtime, reply[31:0]);
      end
    end
  end

  // Run on after the release, then judge
  initial begin
    $display("reset from unknown: both resets low, all state unknown, %s release", separate ? "separate" : "common");
    wait (core_released && ring_released);
    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    done = 1;
    $display("%0.3f ns: %0d core cycles after the release, slot_data unknown in %0d of them", $realtime,
             CORE_CYCLES_AFTER, slot_data_unknown);
    foreach (unknown_count[name]) begin
      $display("%s: unknown in %0d samples from %0.3f to %0.3f ns", name, unknown_count[name], unknown_first[name],
               unknown_last[name]);
    end
    if (check_read && !read_answered) begin
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples or read errors", errors);
      $error("reset from unknown failed");
    end
    $finish;
  end

endmodule
