// Deskew buffer miter on unwritten words

module c0_buffer_word_miter #(
    parameter bit INVARIANTS = 1'b1
) (
    input logic        clk,
    input logic        rst_n,
    input logic        lane_enable,
    input logic        locked,
    input logic        buf_write,
    input logic [65:0] word_first,
    input logic        sync_first,
    input logic [65:0] word_second,
    input logic        sync_second,
    input logic [1:0]  mode,
    input logic        read,
    input logic        flush,
    input logic        expect_sync
);

    mutant_clock u_clock (
        .clk (clk)
    );

    // Let the two words part only in cycles without a write
    always_comb begin
        if (buf_write) begin
            assume (word_first == word_second && sync_first == sync_second);
        end
    end

    // Two copies of the C revision's buffer in functional mode
    logic [6:0]  count_first;
    logic        hold_first;
    logic        over_window_first;
    logic        overflow_first;
    logic        misaligned_first;
    logic [65:0] read_word_first;
    logic        skip_first;
    logic [6:0]  count_second;
    logic        hold_second;
    logic        over_window_second;
    logic        overflow_second;
    logic        misaligned_second;
    logic [65:0] read_word_second;
    logic        skip_second;

    deskew_buffer u_first (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable),
`ifdef LOCKED_INPUT
        .locked         (locked),
`endif
        .buf_write      (buf_write),
        .buf_word       (word_first),
        .buf_sync       (sync_first),
        .mode           (mode),
        .read           (read),
        .flush          (flush),
        .expect_sync    (expect_sync),
        .st_count       (count_first),
        .st_hold        (hold_first),
        .st_over_window (over_window_first),
        .st_overflow    (overflow_first),
        .st_misaligned  (misaligned_first),
        .rd_word        (read_word_first),
        .rd_skip        (skip_first)
    );

    deskew_buffer u_second (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lane_enable    (lane_enable),
`ifdef LOCKED_INPUT
        .locked         (locked),
`endif
        .buf_write      (buf_write),
        .buf_word       (word_second),
        .buf_sync       (sync_second),
        .mode           (mode),
        .read           (read),
        .flush          (flush),
        .expect_sync    (expect_sync),
        .st_count       (count_second),
        .st_hold        (hold_second),
        .st_over_window (over_window_second),
        .st_overflow    (overflow_second),
        .st_misaligned  (misaligned_second),
        .rd_word        (read_word_second),
        .rd_skip        (skip_second)
    );

    // Hold the reset over the first two edges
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

    // Compare every output and the register file pins
    // The write data pin carries the unwritten word as it is, so it is compared only with a write.
    logic [93:0] pins_first;
    logic [93:0] pins_second;

    assign pins_first = {count_first, hold_first, over_window_first, overflow_first, misaligned_first,
                         read_word_first, skip_first, u_first.u_memory.write, u_first.u_memory.write_address,
                         u_first.u_memory.read, u_first.u_memory.read_address};
    assign pins_second = {count_second, hold_second, over_window_second, overflow_second, misaligned_second,
                          read_word_second, skip_second, u_second.u_memory.write, u_second.u_memory.write_address,
                          u_second.u_memory.read, u_second.u_memory.read_address};

    always_comb begin
        if (started) begin
            outputs_match: assert (pins_first == pins_second);
            write_data_match: assert (!u_first.u_memory.write
                                      || u_first.u_memory.write_data == u_second.u_memory.write_data);
        end
    end

    // Invariants for the induction
    // The buffers' registers, the two register file arrays and their read data stay equal, because the
    // words part only where nothing is written.
    if (INVARIANTS) begin : g_invariants
        always_comb begin
            if (started) begin
                state_match: assert (u_first.write_pointer == u_second.write_pointer
                                     && u_first.read_pointer == u_second.read_pointer
                                     && u_first.count == u_second.count
                                     && u_first.entry_flags == u_second.entry_flags
                                     && u_first.overflow_q == u_second.overflow_q
                                     && u_first.read_pending == u_second.read_pending
                                     && u_first.read_mismatch == u_second.read_mismatch
                                     && u_first.read_framing == u_second.read_framing);
                memory_match: assert (u_first.u_memory.u_ram.memory == u_second.u_memory.u_ram.memory);
                read_data_match: assert (u_first.u_memory.u_ram.rdata_out == u_second.u_memory.u_ram.rdata_out);
            end
        end
    end

endmodule
