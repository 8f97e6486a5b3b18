// Lock-step comparison of a C and a B revision

module c0_lockstep (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [803:0] lane_word,
  input logic [11:0]  lane_valid,
  input logic [767:0] slot_data,
  input logic [11:0]  slot_ctrl,
  input logic [11:0]  slot_valid,
  input logic [23:0]  slot_port,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         ring_rx_valid,
  input logic [55:0]  ring_rx_frame,
  input logic         ring_tx_valid,
  input logic [55:0]  ring_tx_frame,
  input logic         scan_en,
  input logic [11:0]  scan_in,
  input logic [11:0]  scan_out
);

  // Reference revision on the same inputs
  logic [767:0] slot_data_reference;
  logic [11:0]  slot_ctrl_reference;
  logic [11:0]  slot_valid_reference;
  logic [23:0]  slot_port_reference;
  logic         ring_tx_valid_reference;
  logic [55:0]  ring_tx_frame_reference;
  logic [11:0]  scan_out_reference;

  scheat_ilx_reference u_reference (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_word     (lane_word),
    .lane_valid    (lane_valid),
    .slot_data     (slot_data_reference),
    .slot_ctrl     (slot_ctrl_reference),
    .slot_valid    (slot_valid_reference),
    .slot_port     (slot_port_reference),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_valid (ring_tx_valid_reference),
    .ring_tx_frame (ring_tx_frame_reference),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out_reference)
  );

  // Name the comparison and the reference revision in messages
  string name = "lockstep";
  string reference = "the reference";

  initial begin
    void'($value$plusargs("lockstep_name=%s", name));
    void'($value$plusargs("lockstep_reference=%s", reference));
  end

  // Compare every output in the middle of each core cycle
  // Unknown bits count, so an output that one revision leaves unknown and the other drives is a difference.
  int cycles = 0;
  int differences = 0;
  string outputs;

  always @(negedge core_clk) begin
    cycles++;
    outputs = "";
    if (slot_data !== slot_data_reference) outputs = {outputs, " slot_data"};
    if (slot_ctrl !== slot_ctrl_reference) outputs = {outputs, " slot_ctrl"};
    if (slot_valid !== slot_valid_reference) outputs = {outputs, " slot_valid"};
    if (slot_port !== slot_port_reference) outputs = {outputs, " slot_port"};
    if (ring_tx_valid !== ring_tx_valid_reference) outputs = {outputs, " ring_tx_valid"};
    if (ring_tx_frame !== ring_tx_frame_reference) outputs = {outputs, " ring_tx_frame"};
    if (scan_out !== scan_out_reference) outputs = {outputs, " scan_out"};
    if (outputs != "") begin
      differences++;
      if (differences <= 4) begin
        $error("%s: core cycle %0d differs from %s in%s", name, cycles, reference, outputs);
      end
    end
    if (cycles % 10000 == 0) begin
      $display("%s: %0d core cycles compared, %0d differ", name, cycles, differences);
    end
  end

  final begin
    $display("%s: %0d core cycles compared, %0d differ from %s", name, cycles, differences, reference);
  end

endmodule

bind scheat_ilx c0_lockstep u_lockstep (.*);
