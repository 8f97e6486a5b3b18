// Crossbar and slot miter of a B and a C revision
// The real controller drives the B revision's crossbar and the C revision's crossbar with the same row commands
// and slot tables, and both take the same lane words. The slot outputs must match in every cycle, valid or not,
// through every map swap that the controller can make.

module c0_slot_miter (
    input logic          clk,
    input logic          rst_n,
    input logic          scan_en,
    input logic [83:0]   st_count,
    input logic [11:0]   st_hold,
    input logic [11:0]   st_over_window,
    input logic [11:0]   st_overflow,
    input logic [11:0]   st_misaligned,
    input logic [11:0]   st_locked,
    input logic          commit_req_sync,
    input logic          ring_in_reset_sync,
    input logic [84:0]   commit_data,
    input logic [791:0]  rd_word,
    input logic [11:0]   rd_skip
);

    localparam int SLOTS = 12;

    mutant_clock u_clock (
        .clk (clk)
    );

    // Real controller
    logic [3:0]  row_go;
    logic [3:0]  row_bank;
    logic [11:0] slot_owned;
    logic [23:0] slot_owner;
    logic [23:0] slot_in_bank;
    logic [95:0] slot_source;
    logic [95:0] port_lanes;

    reconfig_ctrl #(
        .XBAR_STAGES (1)
    ) u_reconfig (
        .clk                (clk),
        .rst_n              (rst_n),
        .st_count           (st_count),
        .st_hold            (st_hold),
        .st_over_window     (st_over_window),
        .st_overflow        (st_overflow),
        .st_misaligned      (st_misaligned),
        .st_locked          (st_locked),
        .lane_mode          (),
        .lane_read          (),
        .lane_flush         (),
        .lane_expect_sync   (),
        .row_go             (row_go),
        .row_bank           (row_bank),
        .slot_owned         (slot_owned),
        .slot_owner         (slot_owner),
        .slot_in_bank       (slot_in_bank),
        .slot_source        (slot_source),
        .port_lanes         (port_lanes),
        .lane_enable        (),
        .mf_length          (),
        .commit_req_sync    (commit_req_sync),
        .ring_in_reset_sync (ring_in_reset_sync),
        .commit_data        (commit_data),
        .commit_ack         (),
        .commit_refused     (),
        .reload_request     (),
        .port_state         (),
        .port_pending       (),
        .port_align_errors  (),
        .port_stale_rows    (),
        .port_high_water    ()
    );

    // Both crossbars
    logic [767:0] data_reference;
    logic [11:0]  ctrl_reference;
    logic [11:0]  valid_reference;
    logic [23:0]  port_reference;
    logic [767:0] data_compared;
    logic [11:0]  ctrl_compared;
    logic [11:0]  valid_compared;
    logic [23:0]  port_compared;

    crossbar #(
        .XBAR_STAGES (1)
    ) u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .rd_word      (rd_word),
        .rd_skip      (rd_skip),
        .row_go       (row_go),
        .row_bank     (row_bank),
        .slot_owned   (slot_owned),
        .slot_owner   (slot_owner),
        .slot_in_bank (slot_in_bank),
        .slot_source  (slot_source),
        .port_lanes   (port_lanes),
        .slot_data    (data_reference),
        .slot_ctrl    (ctrl_reference),
        .slot_valid   (valid_reference),
        .slot_port    (port_reference)
    );

    crossbar_compared #(
        .XBAR_STAGES (1)
    ) u_compared (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .rd_word      (rd_word),
        .rd_skip      (rd_skip),
        .row_go       (row_go),
        .row_bank     (row_bank),
        .slot_owned   (slot_owned),
        .slot_owner   (slot_owner),
        .slot_in_bank (slot_in_bank),
        .slot_source  (slot_source),
        .port_lanes   (port_lanes),
        .slot_data    (data_compared),
        .slot_ctrl    (ctrl_compared),
        .slot_valid   (valid_compared),
        .slot_port    (port_compared)
    );

    // Gather the registers of each slot
    logic [SLOTS-1:0][73:0] slots_reference;
    logic [SLOTS-1:0][73:0] slots_compared;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign slots_reference[s] = {u_reference.g_slot[s].select_valid, u_reference.g_slot[s].select_source,
                                     u_reference.g_slot[s].select_port, u_reference.g_slot[s].slot_valid_q,
                                     u_reference.g_slot[s].slot_port_q, u_reference.g_slot[s].slot_ctrl_q,
                                     u_reference.g_slot[s].slot_data_q};
        assign slots_compared[s] = {u_compared.g_slot[s].select_valid, u_compared.g_slot[s].select_source,
                                    u_compared.g_slot[s].select_port, u_compared.g_slot[s].slot_valid_q,
                                    u_compared.g_slot[s].slot_port_q, u_compared.g_slot[s].slot_ctrl_q,
                                    u_compared.g_slot[s].slot_data_q};
    end

    // Hold the reset until the first edge, then compare in every cycle
    // Equal row delays and slot registers make the induction close, and each is checked too.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen <= 1'b1;
    end

    always_comb begin
        if (!reset_seen) begin
            assume (!rst_n);
        end else begin
            outputs_match: assert ({data_reference, ctrl_reference, valid_reference, port_reference}
                                   == {data_compared, ctrl_compared, valid_compared, port_compared});
            // Leave the state out of a trace run, which must then reach an output that differs
`ifndef OUTPUTS_ONLY
            state_match: assert (u_reference.issue_go == u_compared.issue_go
                                 && u_reference.issue_bank == u_compared.issue_bank
                                 && u_reference.read_bank == u_compared.read_bank
                                 && slots_reference == slots_compared);
`endif
        end
    end

endmodule
