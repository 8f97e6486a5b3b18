// Lane receiver miter of a B and a C revision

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
    logic        write_reference;
    logic [65:0] word_reference;
    logic        sync_reference;
    logic        locked_reference;
    logic [15:0] crc_errors_reference;
    logic [15:0] lock_losses_reference;
    logic [15:0] framing_errors_reference;
    logic        write_compared;
    logic [65:0] word_compared;
    logic        sync_compared;
    logic        locked_compared;
    logic [15:0] crc_errors_compared;
    logic [15:0] lock_losses_compared;
    logic [15:0] framing_errors_compared;

    lane_rx_reference u_reference (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable),
        .mf_length      (mf_length),
        .in_word        (in_word),
        .in_valid       (in_valid),
        .buf_write      (write_reference),
        .buf_word       (word_reference),
        .buf_sync       (sync_reference),
        .locked         (locked_reference),
        .crc_errors     (crc_errors_reference),
        .lock_losses    (lock_losses_reference),
        .framing_errors (framing_errors_reference)
    );

    lane_rx u_compared (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable),
        .mf_length      (mf_length),
        .in_word        (in_word),
        .in_valid       (in_valid),
        .buf_write      (write_compared),
        .buf_word       (word_compared),
        .buf_sync       (sync_compared),
        .locked         (locked_compared),
        .crc_errors     (crc_errors_compared),
        .lock_losses    (lock_losses_compared),
        .framing_errors (framing_errors_compared)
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
            outputs_match: assert (write_reference == write_compared
                                   && locked_reference == locked_compared
                                   && crc_errors_reference == crc_errors_compared
                                   && lock_losses_reference == lock_losses_compared
                                   && framing_errors_reference == framing_errors_compared);
            written_word_match: assert (!write_reference
                                        || (word_reference == word_compared && sync_reference == sync_compared));
        end
    end

    // Invariants for the induction
    // Every register that loads in every cycle on both sides is equal. The input register is equal while
    // in_valid_q says that it holds a word, and the receive register while recv_valid says so, because the C
    // revision loads each of them only in those cycles.
    if (INVARIANTS) begin : g_invariants
        always_comb begin
            if (started) begin
                state_match: assert (u_reference.in_valid_q == u_compared.in_valid_q
                                     && u_reference.recv_valid == u_compared.recv_valid
                                     && u_reference.after_sync == u_compared.after_sync
                                     && u_reference.scrambler == u_compared.scrambler
                                     && u_reference.locked_q == u_compared.locked_q
                                     && u_reference.candidate == u_compared.candidate
                                     && u_reference.misses == u_compared.misses
                                     && u_reference.remaining == u_compared.remaining
                                     && u_reference.crc == u_compared.crc
                                     && u_reference.crc_fail_q == u_compared.crc_fail_q
                                     && u_reference.lock_lost_q == u_compared.lock_lost_q
                                     && u_reference.framing_fail_q == u_compared.framing_fail_q);
`ifdef BOUNDARY_LAST
                boundary_match: assert (u_reference.boundary_last == u_compared.boundary_last);
`endif
                input_match: assert (!u_reference.in_valid_q || u_reference.in_word_q == u_compared.in_word_q);
                receive_match: assert (!u_reference.recv_valid
                                       || (u_reference.recv_framing == u_compared.recv_framing
                                           && u_reference.recv_payload == u_compared.recv_payload
                                           && u_reference.recv_sync == u_compared.recv_sync
                                           && u_reference.recv_state == u_compared.recv_state
                                           && u_reference.recv_diag == u_compared.recv_diag));
            end
        end
    end

endmodule
