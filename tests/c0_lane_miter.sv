// Lane receiver miter of B2 and C0

module c0_lane_miter #(
    parameter bit INVARIANTS = 1'b1
) (
    input logic        clk,
    input logic        rst_n,
    input logic        lane_enable,
    input logic [11:0] mf_length,
    input logic [66:0] in_word,
    input logic        in_valid
);

    mutant_clock u_clock (
        .clk (clk)
    );

    // Both receivers on the same inputs, in functional mode
    logic        write_b2;
    logic [65:0] word_b2;
    logic        sync_b2;
    logic        locked_b2;
    logic [15:0] crc_errors_b2;
    logic [15:0] lock_losses_b2;
    logic [15:0] framing_errors_b2;
    logic        write_c0;
    logic [65:0] word_c0;
    logic        sync_c0;
    logic        locked_c0;
    logic [15:0] crc_errors_c0;
    logic [15:0] lock_losses_c0;
    logic [15:0] framing_errors_c0;

    lane_rx_b2 u_b2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable),
        .mf_length      (mf_length),
        .in_word        (in_word),
        .in_valid       (in_valid),
        .buf_write      (write_b2),
        .buf_word       (word_b2),
        .buf_sync       (sync_b2),
        .locked         (locked_b2),
        .crc_errors     (crc_errors_b2),
        .lock_losses    (lock_losses_b2),
        .framing_errors (framing_errors_b2)
    );

    lane_rx u_c0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable),
        .mf_length      (mf_length),
        .in_word        (in_word),
        .in_valid       (in_valid),
        .buf_write      (write_c0),
        .buf_word       (word_c0),
        .buf_sync       (sync_c0),
        .locked         (locked_c0),
        .crc_errors     (crc_errors_c0),
        .lock_losses    (lock_losses_c0),
        .framing_errors (framing_errors_c0)
    );

    // Hold the reset over the first two edges
    // The registers without reset start from any value on each side, and the clock gates' latches settle
    // only after one low phase of the clock, so a single edge could reach one side alone.
    logic [1:0] edges = 2'd0;
    logic       started;

    always_ff @(posedge clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
    end

    assign started = edges == 2'd2;

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Compare the outputs that the buffer and the ring read
    always_comb begin
        if (started) begin
            outputs_match: assert (write_b2 == write_c0
                                   && locked_b2 == locked_c0
                                   && crc_errors_b2 == crc_errors_c0
                                   && lock_losses_b2 == lock_losses_c0
                                   && framing_errors_b2 == framing_errors_c0);
            written_word_match: assert (!write_b2 || (word_b2 == word_c0 && sync_b2 == sync_c0));
        end
    end

    // Invariants for the induction
    // Every register that loads in every cycle on both sides is equal. The input register is equal while
    // in_valid_q says that it holds a word, and the receive register while recv_valid says so, because C0
    // loads each of them only in those cycles.
    if (INVARIANTS) begin : g_invariants
        always_comb begin
            if (started) begin
                state_match: assert (u_b2.in_valid_q == u_c0.in_valid_q
                                     && u_b2.recv_valid == u_c0.recv_valid
                                     && u_b2.after_sync == u_c0.after_sync
                                     && u_b2.scrambler == u_c0.scrambler
                                     && u_b2.locked_q == u_c0.locked_q
                                     && u_b2.candidate == u_c0.candidate
                                     && u_b2.misses == u_c0.misses
                                     && u_b2.remaining == u_c0.remaining
                                     && u_b2.crc == u_c0.crc
                                     && u_b2.crc_fail_q == u_c0.crc_fail_q
                                     && u_b2.lock_lost_q == u_c0.lock_lost_q
                                     && u_b2.framing_fail_q == u_c0.framing_fail_q);
                input_match: assert (!u_b2.in_valid_q || u_b2.in_word_q == u_c0.in_word_q);
                receive_match: assert (!u_b2.recv_valid
                                       || (u_b2.recv_framing == u_c0.recv_framing
                                           && u_b2.recv_payload == u_c0.recv_payload
                                           && u_b2.recv_sync == u_c0.recv_sync
                                           && u_b2.recv_state == u_c0.recv_state
                                           && u_b2.recv_diag == u_c0.recv_diag));
            end
        end
    end

endmodule
