// Deskew buffer miter
// The reference buffer of one lane runs in the loop of the real controller, and the compared buffer takes the
// same inputs beside it: the B revision's and the C revision's, or C0's and a mutation of it. Both carry the
// register file's model, so a clock edge that one holds back shows wherever the model would have acted on it.

module c0_buffer_miter #(
    parameter int LANE = 0
) (
    input logic         clk,
    input logic         rst_n,
    input logic         scan_en,
    input logic [83:0]  st_count,
    input logic [11:0]  st_hold,
    input logic [11:0]  st_over_window,
    input logic [11:0]  st_overflow,
    input logic [11:0]  st_misaligned,
    input logic [11:0]  st_locked,
    input logic         commit_req_sync,
    input logic         ring_in_reset_sync,
    input logic [84:0]  commit_data,
    input logic         buf_write,
    input logic [65:0]  buf_word,
    input logic         buf_sync
);

    mutant_clock u_clock (
        .clk (clk)
    );

    // Status of every lane, this lane's from the reference buffer
    logic [6:0]  lane_count;
    logic        lane_hold;
    logic        lane_over_window;
    logic        lane_overflow;
    logic        lane_misaligned;
    logic [83:0] count_all;
    logic [11:0] hold_all;
    logic [11:0] over_window_all;
    logic [11:0] overflow_all;
    logic [11:0] misaligned_all;

    always_comb begin
        count_all = st_count;
        hold_all = st_hold;
        over_window_all = st_over_window;
        overflow_all = st_overflow;
        misaligned_all = st_misaligned;
        count_all[7*LANE +: 7] = lane_count;
        hold_all[LANE] = lane_hold;
        over_window_all[LANE] = lane_over_window;
        overflow_all[LANE] = lane_overflow;
        misaligned_all[LANE] = lane_misaligned;
    end

    // Real controller
    logic [23:0] lane_mode;
    logic [11:0] lane_read;
    logic [11:0] lane_flush;
    logic [11:0] lane_expect_sync;
    logic [11:0] lane_enable;

    reconfig_ctrl #(
        .XBAR_STAGES (1)
    ) u_reconfig (
        .clk                (clk),
        .rst_n              (rst_n),
        .st_count           (count_all),
        .st_hold            (hold_all),
        .st_over_window     (over_window_all),
        .st_overflow        (overflow_all),
        .st_misaligned      (misaligned_all),
        .st_locked          (st_locked),
        .lane_mode          (lane_mode),
        .lane_read          (lane_read),
        .lane_flush         (lane_flush),
        .lane_expect_sync   (lane_expect_sync),
        .row_go             (),
        .row_bank           (),
        .slot_owned         (),
        .slot_owner         (),
        .slot_in_bank       (),
        .slot_source        (),
        .port_lanes         (),
        .lane_enable        (lane_enable),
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

    // Both buffers
    logic [65:0] word_reference;
    logic        skip_reference;
    logic [6:0]  count_compared;
    logic        hold_compared;
    logic        over_window_compared;
    logic        overflow_compared;
    logic        misaligned_compared;
    logic [65:0] word_compared;
    logic        skip_compared;

    deskew_buffer u_reference (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_enable    (lane_enable[LANE]),
`ifdef LOCKED_INPUT
        .locked         (st_locked[LANE]),
`endif
        .buf_write      (buf_write),
        .buf_word       (buf_word),
        .buf_sync       (buf_sync),
        .mode           (lane_mode[2*LANE +: 2]),
        .read           (lane_read[LANE]),
        .flush          (lane_flush[LANE]),
        .expect_sync    (lane_expect_sync[LANE]),
        .st_count       (lane_count),
        .st_hold        (lane_hold),
        .st_over_window (lane_over_window),
        .st_overflow    (lane_overflow),
        .st_misaligned  (lane_misaligned),
        .rd_word        (word_reference),
        .rd_skip        (skip_reference)
    );

    deskew_buffer_compared u_compared (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_enable    (lane_enable[LANE]),
`ifdef LOCKED_INPUT
        .locked         (st_locked[LANE]),
`endif
        .buf_write      (buf_write),
        .buf_word       (buf_word),
        .buf_sync       (buf_sync),
        .mode           (lane_mode[2*LANE +: 2]),
        .read           (lane_read[LANE]),
        .flush          (lane_flush[LANE]),
        .expect_sync    (lane_expect_sync[LANE]),
        .st_count       (count_compared),
        .st_hold        (hold_compared),
        .st_over_window (over_window_compared),
        .st_overflow    (overflow_compared),
        .st_misaligned  (misaligned_compared),
        .rd_word        (word_compared),
        .rd_skip        (skip_compared)
    );

    // Gather each buffer's outputs and its register file's read data
    logic [140:0] outputs_reference;
    logic [140:0] outputs_compared;

    assign outputs_reference = {lane_count, lane_hold, lane_over_window, lane_overflow, lane_misaligned, word_reference,
                                skip_reference, u_reference.u_memory.read_data};
    assign outputs_compared = {count_compared, hold_compared, over_window_compared, overflow_compared,
                               misaligned_compared, word_compared, skip_compared, u_compared.u_memory.read_data};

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

    // Hold the reset until the first edge, then compare in every cycle
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen <= 1'b1;
    end

    always_comb begin
        if (!reset_seen) begin
            assume (!rst_n);
        end else begin
            outputs_match: assert (outputs_reference == outputs_compared);
            // Leave the state out of a trace run, which must then reach an output that differs
            // Disjoint maps, no read beside a flush of a running lane, equal buffer state and equal register file
            // contents make the induction close, and each is checked too.
`ifndef OUTPUTS_ONLY
            for (int first = 0; first < 4; first++) begin
                for (int second = first + 1; second < 4; second++) begin
                    assert ((claimed[first] & claimed[second]) == 12'd0);
                end
            end
            read_without_flush: assert (!(lane_mode[2*LANE +: 2] == 2'd2 && lane_read[LANE] && lane_flush[LANE]));
            state_match: assert (u_reference.write_pointer == u_compared.write_pointer
                                 && u_reference.read_pointer == u_compared.read_pointer
                                 && u_reference.count == u_compared.count
                                 && u_reference.entry_flags == u_compared.entry_flags
                                 && u_reference.overflow_q == u_compared.overflow_q
                                 && u_reference.read_pending == u_compared.read_pending
                                 && u_reference.read_mismatch == u_compared.read_mismatch
                                 && u_reference.read_framing == u_compared.read_framing);
            contents_match: assert (u_reference.u_memory.u_ram.memory == u_compared.u_memory.u_ram.memory);
`endif
        end
    end

endmodule
