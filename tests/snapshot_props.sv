// Snapshot proof harness

module snapshot_props #(
    parameter int WIDTH = 696
) (
    input logic             core_clk,
    input logic             ring_clk,
    input logic             core_rst_n,
    input logic             ring_rst_n,
    input logic [1:0]       status_pair
);

    // Feed every pair of register bits the same free value
    // The bits are alike, so one pair shows every load and every clear, and flops with equal inputs merge,
    // which keeps the proof small. The value is never 0, so that a clear always changes the register.
    logic [WIDTH-1:0] snap_status;

    assign snap_status = {(WIDTH / 2){status_pair}};

    always_comb begin
        assume (status_pair != 2'b00);
    end

    logic             core_rst_sync_n;
    logic             ring_rst_sync_n;
    logic             snap_req;
    logic             snap_req_sync;
    logic             snap_ack;
    logic             snap_ack_sync;
    logic             core_in_reset_sync;
    logic             request_rise;
    logic             copy_due;
    logic [WIDTH-1:0] snap_data;

    snapshot_path u_path (
        .core_clk           (core_clk),
        .ring_clk           (ring_clk),
        .core_rst_n         (core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .snap_status        (snap_status),
        .core_rst_sync_n    (core_rst_sync_n),
        .ring_rst_sync_n    (ring_rst_sync_n),
        .snap_req           (snap_req),
        .snap_req_sync      (snap_req_sync),
        .snap_ack           (snap_ack),
        .snap_ack_sync      (snap_ack_sync),
        .core_in_reset_sync (core_in_reset_sync),
        .request_rise       (request_rise),
        .copy_due           (copy_due),
        .snap_data          (snap_data)
    );

    // Clocks at 8 or 9 core edges a ring cycle, at any phase
    snapshot_clock_ratio u_ratio (
        .core_clk (core_clk),
        .ring_clk (ring_clk)
    );

    // Resets of any length from three edges, power-on included
    logic core_armed;
    logic ring_armed;

    snapshot_reset_pin u_core_pin (
        .clk   (core_clk),
        .pin   (core_rst_n),
        .armed (core_armed)
    );

    snapshot_reset_pin u_ring_pin (
        .clk   (ring_clk),
        .pin   (ring_rst_n),
        .armed (ring_armed)
    );

    // Compare the register with its value before the last core edge
    logic [WIDTH-1:0] data_before_edge;

    always_ff @(posedge core_clk) begin
        data_before_edge <= snap_data;
    end

    snapshot_rules u_rules (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .armed         (core_armed & ring_armed),
        .core_running  (core_rst_sync_n),
        .snap_req      (snap_req),
        .snap_req_sync (snap_req_sync),
        .snap_ack      (snap_ack),
        .request_rise  (request_rise),
        .copy_due      (copy_due),
        .data_equal    (snap_data == data_before_edge)
    );

endmodule
