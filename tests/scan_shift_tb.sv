// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and flop probes, written from the chain list
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EDGES = MAX_FLOPS + 200;

  logic          clock = 1'b0;
  logic          scan_en = 1'b1;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;
  logic [767:0]  slot_data;
  logic [11:0]   slot_ctrl;
  logic [11:0]   slot_valid;
  logic [23:0]   slot_port;
  logic          ring_tx_valid;
  logic [55:0]   ring_tx_frame;

  // Both clocks come from one tester source in shift mode
  scheat_ilx dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .lane_word     ('0),
    .lane_valid    ('0),
    .slot_data     (slot_data),
    .slot_ctrl     (slot_ctrl),
    .slot_valid    (slot_valid),
    .slot_port     (slot_port),
    .ring_clk      (clock),
    .ring_rst_n    (1'b1),
    .ring_rx_valid (1'b0),
    .ring_rx_frame ('0),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_frame (ring_tx_frame),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // Bits sent into each chain by edge, and scan_out seen after each edge
  logic sent [CHAINS][1:EDGES];
  logic seen [CHAINS][1:EDGES];
  int errors = 0;
  int edge_count = 0;

  // Compare one flop's QN with the bit that should sit there now
  // The flop at index i from scan_in holds the bit sent i - 1 edges ago,
  // inverted once by each flop up to and including it.
  int    flop_errors [CHAINS];
  string first_wrong [CHAINS];

  task automatic check_flop(int chain, int index, logic value, string name);
    logic expected;
    expected = sent[chain][edge_count - index + 1] ^ index[0];
    if (value !== expected) begin
      if (flop_errors[chain] == 0) begin
        first_wrong[chain] = $sformatf("flop %0d (%s) holds %b, expected %b", index, name, value, expected);
      end
      flop_errors[chain]++;
    end
  endtask

  // Find the delay at which scan_out repeats scan_in
  function automatic int measured_length(int chain, output logic inverted);
    for (int delay = 1; delay <= EDGES - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int k = delay; k <= EDGES; k++) begin
          if (seen[chain][k] !== (sent[chain][k - delay + 1] ^ polarity[0])) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  initial begin
    int unsigned seed [CHAINS];

    $display("scan shift: %0d chains, longest %0d flops, %0d edges", CHAINS, MAX_FLOPS, EDGES);
    for (int c = 0; c < CHAINS; c++) begin
      seed[c] = 32'h1357_9BDF + 32'h0101_0101 * c;
    end

    // Shift a random stream into every chain
    // scan_in changes while the clock is low, and scan_out is read on the
    // falling edge after the rising edge that moved the chain.
    for (int k = 1; k <= EDGES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        seed[c] = seed[c] * 32'd1664525 + 32'd1013904223;
        sent[c][k] = seed[c][27];
        scan_in[c] = seed[c][27];
      end
      @(posedge clock);
      edge_count = k;
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
      if (k % 250 == 0) begin
        $display("scan shift: %0d edges, scan_out %b", k, scan_out);
      end
    end

    // Check each chain at its listed length and inversion
    for (int c = 0; c < CHAINS; c++) begin
      logic inverted;
      int   bad;
      int   length;
      bad = 0;
      inverted = LIST_FLOPS[c] % 2 == 1;
      for (int k = 1; k <= EDGES; k++) begin
        if (k < LIST_FLOPS[c]) begin
          if (seen[c][k] !== 1'bx) begin
            bad++;
          end
        end else if (seen[c][k] !== (sent[c][k - LIST_FLOPS[c] + 1] ^ inverted)) begin
          bad++;
        end
      end
      if (bad == 0) begin
        $display("chain %0d: %0d flops and %0d lockups as listed, scan_out %s", c, LIST_FLOPS[c], LIST_LOCKUPS[c],
                 inverted ? "inverted" : "true");
      end else begin
        logic measured_inverted;
        length = measured_length(c, measured_inverted);
        $display("chain %0d: %0d edges wrong; listed %0d flops, %s, measured %0d, %s", c, bad, LIST_FLOPS[c],
                 inverted ? "inverted" : "true", length,
                 measured_inverted === 1'b1 ? "inverted" : measured_inverted === 1'b0 ? "true" : "no match");
        errors++;
      end
    end

    // Check that every listed flop holds its bit
    $display("scan shift: checking %0d listed flops", TOTAL_FLOPS);
    check_positions();
    for (int c = 0; c < CHAINS; c++) begin
      if (flop_errors[c] != 0) begin
        $display("chain %0d: %0d flops wrong, first %s", c, flop_errors[c], first_wrong[c]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
