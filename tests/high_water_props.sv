// High-water flag properties

module high_water_props #(
    parameter int THRESHOLD = 48
) (
    input logic        clk,
    input logic        rst_n,
    input logic [11:0] mf_length,
    input logic [11:0] active_lanes,
    input logic        pending,
    input logic        pending_enable,
    input logic [11:0] pending_lanes,
    input logic        swap_hold,
    input logic [83:0] st_count,
    input logic [11:0] st_hold,
    input logic [11:0] st_over_window,
    input logic [11:0] st_overflow,
    input logic [11:0] st_misaligned,
    input logic [11:0] st_locked,
    input logic        flag_clear
);

    logic high_water;

    port_aligner u_aligner (
        .clk              (clk),
        .rst_n            (rst_n),
        .mf_length        (mf_length),
        .active_lanes     (active_lanes),
        .pending          (pending),
        .pending_enable   (pending_enable),
        .pending_lanes    (pending_lanes),
        .swap_hold        (swap_hold),
        .st_count         (st_count),
        .st_hold          (st_hold),
        .st_over_window   (st_over_window),
        .st_overflow      (st_overflow),
        .st_misaligned    (st_misaligned),
        .st_locked        (st_locked),
        .flag_clear       (flag_clear),
        .state            (),
        .row_go           (),
        .row_deliver      (),
        .align_errors     (),
        .stale_rows       (),
        .high_water       (high_water),
        .state_next       (),
        .take_next        (),
        .go_next          (),
        .flush_next       (),
        .expect_sync_next ()
    );

    // Find members above the threshold from the status
    logic member_deep;

    always_comb begin
        member_deep = 1'b0;
        for (int lane = 0; lane < 12; lane++) begin
            if (active_lanes[lane] && int'(st_count[7*lane +: 7]) >= THRESHOLD + 1) begin
                member_deep = 1'b1;
            end
        end
    end

    // Keep the inputs of the cycle before
    logic past_valid;
    logic past_rst_n;
    logic past_deep;
    logic past_clear;
    logic past_flag;

    initial past_valid = 1'b0;

    always_ff @(posedge clk) begin
        past_valid <= 1'b1;
        past_rst_n <= rst_n;
        past_deep <= member_deep;
        past_clear <= flag_clear;
        past_flag <= high_water;
    end

    // Check each rule of the flag
    always_ff @(posedge clk) begin
        if (past_valid) begin
            if (!past_rst_n) begin
                assert (!high_water);
            end else if (past_deep) begin
                assert (high_water);
            end else if (past_clear) begin
                assert (!high_water);
            end else begin
                assert (high_water == past_flag);
            end
        end
    end

endmodule
