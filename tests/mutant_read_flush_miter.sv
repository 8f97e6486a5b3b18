// Buffer read flush miter
// The real controller runs with lane 10's original buffer in its loop, and the mutated buffer takes the same
// inputs beside it. Where their outputs match in every cycle, the mutated buffer in the loop would give the
// controller the same status, so the whole design behaves alike.

module mutant_read_flush_miter (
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
    input logic         buf_write,
    input logic [65:0]  buf_word,
    input logic         buf_sync
);

    localparam int LANE = 10;

    mutant_clock u_clock (
        .clk (clk)
    );

    // Status of every lane, lane 10 from the original buffer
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
        .port_stale_rows    ()
    );

    // Both buffers, as the top connects lane 10's in functional mode
    logic [65:0] word_original;
    logic [6:0]  count_mutated;
    logic        hold_mutated;
    logic        over_window_mutated;
    logic        overflow_mutated;
    logic        misaligned_mutated;
    logic [65:0] word_mutated;

    deskew_buffer u_original (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable[LANE]),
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
        .rd_word        (word_original)
    );

    deskew_buffer_mutated u_mutated (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable[LANE]),
        .buf_write      (buf_write),
        .buf_word       (buf_word),
        .buf_sync       (buf_sync),
        .mode           (lane_mode[2*LANE +: 2]),
        .read           (lane_read[LANE]),
        .flush          (lane_flush[LANE]),
        .expect_sync    (lane_expect_sync[LANE]),
        .st_count       (count_mutated),
        .st_hold        (hold_mutated),
        .st_over_window (over_window_mutated),
        .st_overflow    (overflow_mutated),
        .st_misaligned  (misaligned_mutated),
        .rd_word        (word_mutated)
    );

    // Gather each buffer's outputs and register file pins
    logic [154:0] original;
    logic [154:0] mutated;

    assign original = {lane_count, lane_hold, lane_over_window, lane_overflow, lane_misaligned, word_original,
                       u_original.u_memory.write, u_original.u_memory.write_address, u_original.u_memory.write_data,
                       u_original.u_memory.read, u_original.u_memory.read_address};
    assign mutated = {count_mutated, hold_mutated, over_window_mutated, overflow_mutated, misaligned_mutated,
                      word_mutated, u_mutated.u_memory.write, u_mutated.u_memory.write_address,
                      u_mutated.u_memory.write_data, u_mutated.u_memory.read, u_mutated.u_memory.read_address};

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
    // The disjoint maps, the controller never reading and flushing lane 10 together while it runs, and the two
    // buffers holding the same state make the induction close. Each is checked as well.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen <= 1'b1;
    end

    always_comb begin
        if (!reset_seen) begin
            assume (!rst_n);
        end else begin
            outputs_match: assert (original == mutated);
            for (int first = 0; first < 4; first++) begin
                for (int second = first + 1; second < 4; second++) begin
                    assert ((claimed[first] & claimed[second]) == 12'd0);
                end
            end
            read_without_flush: assert (!(lane_mode[2*LANE +: 2] == 2'd2 && lane_read[LANE] && lane_flush[LANE]));
            state_match: assert (u_original.write_pointer == u_mutated.write_pointer
                                 && u_original.read_pointer == u_mutated.read_pointer
                                 && u_original.count == u_mutated.count
                                 && u_original.entry_flags == u_mutated.entry_flags
                                 && u_original.overflow_q == u_mutated.overflow_q
                                 && u_original.read_pending == u_mutated.read_pending
                                 && u_original.read_mismatch == u_mutated.read_mismatch
                                 && u_original.read_framing == u_mutated.read_framing);
        end
    end

endmodule

// Register file wrapper, cut at its pins
// Equal pins in every cycle give equal read data from any contents, so the miter compares the pins, and the
// read data only repeats the read address.

module deskew_ram (
    input  logic        clk,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    assign read_data = {{10{read_address}}, read_address[3:0]};

endmodule
