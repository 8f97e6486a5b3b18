// Status snapshot, core side

module status_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_req_sync,
  input  logic [695:0] snap_status,
  output logic         snap_ack,
  output logic [695:0] snap_data
);

  logic request_seen;
  logic request_rise;

  assign request_rise = snap_req_sync & ~request_seen;

  // Track the request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= snap_req_sync;
    end
  end

  // Hold the status taken on the request edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_data <= '0;
    end else if (request_rise) begin
      snap_data <= snap_status;
    end
  end

  // Acknowledge one cycle after the load and drop with the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync & request_seen;
    end
  end

endmodule
