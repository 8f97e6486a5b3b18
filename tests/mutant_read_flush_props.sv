// Read and flush command properties

module mutant_read_flush_props (
    input logic         clk,
    input logic         rst_n,
    input logic [83:0]  st_count,
    input logic [11:0]  st_hold,
    input logic [11:0]  st_over_window,
    input logic [11:0]  st_overflow,
    input logic [11:0]  st_misaligned,
    input logic [11:0]  st_locked,
    input logic         commit_req_sync,
    input logic         ring_in_reset_sync,
    input logic [84:0]  commit_data,
    input logic         empty
);

    localparam int LANE = 10;
    localparam logic [1:0] MODE_RUN = 2'd2;

    logic [23:0] lane_mode;
    logic [11:0] lane_read;
    logic [11:0] lane_flush;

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
        .lane_mode          (lane_mode),
        .lane_read          (lane_read),
        .lane_flush         (lane_flush),
        .lane_expect_sync   (),
        .row_go             (),
        .row_bank           (),
        .slot_owned         (),
        .slot_owner         (),
        .slot_in_bank       (),
        .slot_source        (),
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
        .port_stale_rows    ()
    );

    // Compare the buffer read enable with and without its flush term
    // The buffer's empty flag is left free, so the proof holds for every buffer state.
    logic running;
    logic read_original;
    logic read_mutated;

    assign running = lane_mode[2*LANE +: 2] == MODE_RUN;
    assign read_original = running && lane_read[LANE] && !empty && !lane_flush[LANE];
    assign read_mutated = running && lane_read[LANE] && !empty;

    // Collect the lanes that each port holds in its active and pending maps
    logic [3:0][11:0] claimed;

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            claimed[port] = u_reconfig.bank_lanes[port][u_reconfig.active_bank[port]];
            if (u_reconfig.pending[port]) begin
                claimed[port] = claimed[port] | u_reconfig.bank_lanes[port][!u_reconfig.active_bank[port]];
            end
        end
    end

    // Check in every cycle, reset cycles included
    // The disjoint maps are the invariant that makes the induction close, since a lane flushed by
    // one port and read by another is otherwise a state the step cannot rule out.
    always_comb begin
        assert (read_original == read_mutated);
        for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
                assert ((claimed[first] & claimed[second]) == 12'd0);
            end
        end
    end

endmodule
