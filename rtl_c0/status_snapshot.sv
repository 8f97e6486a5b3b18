// Status snapshot, core side

module status_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_req_sync,
  input  logic [699:0] snap_status,
  output logic         snap_ack,
  output logic [699:0] snap_data
);

  logic request_seen;
  logic request_rise;

  assign request_rise = rst_n & snap_req_sync & ~request_seen;

  // Track the request taken
  // No reset reaches the handshake flops or the register. A core reset then neither drops an acknowledge that
  // the ring may still act on nor raises one for a register that was never loaded, and the register is loaded
  // once for each request, only while the core runs.
  always_ff @(posedge clk) begin
    request_seen <= snap_req_sync & (request_seen | rst_n);
  end

  // Hold the status taken on the request edge
  always_ff @(posedge clk) begin
    if (request_rise) begin
      snap_data <= snap_status;
    end
  end

  // Acknowledge one cycle after the load and drop with the request
  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync & request_seen;
  end

endmodule
