// Port aligner

module port_aligner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] mf_length,
    input  logic [11:0] active_lanes,
    input  logic        pending,
    input  logic        pending_enable,
    input  logic [11:0] pending_lanes,
    input  logic        swap_hold,
    input  logic [83:0] st_count,
    input  logic [11:0] st_hold,
    input  logic [11:0] st_over_window,
    input  logic [11:0] st_overflow,
    input  logic [11:0] st_misaligned,
    input  logic [11:0] st_locked,
    input  logic        flag_clear,
    output logic [1:0]  state,
    output logic        row_go,
    output logic        row_deliver,
    output logic [15:0] align_errors,
    output logic [7:0]  stale_rows,
    output logic        high_water,
    output logic [1:0]  state_next,
    output logic        take_next,
    output logic        go_next,
    output logic        flush_next,
    output logic        expect_sync_next
);

    localparam logic [1:0] DISABLED = 2'd0;
    localparam logic [1:0] HUNT = 2'd1;
    localparam logic [1:0] RELEASED = 2'd2;
    localparam logic [6:0] HIGH_WATER = 7'd48;

    logic        go_previous;
    logic [11:0] row_count;
    logic [8:0]  idle_count;
    logic [1:0]  settle;

    logic [11:0] ready;
    logic        ready_active;
    logic        ready_pending;
    logic [11:0] backlog;
    logic        stale_active;
    logic        stale_pending;
    logic        stale_next;
    logic        hold_all;
    logic        over_any;
    logic        overflow_any;
    logic        misaligned_any;
    logic        lock_lost;
    logic        idle_limit;
    logic        adds_lane;
    logic        at_sync_row;
    logic        last_row;
    logic        error_next;
    logic        settle_start;
    logic [11:0] row_increment;
    logic [11:0] deep;
    logic        deep_any;

    // Check member words after reads in flight
    // Status at this edge shows the read pointers after the previous edge, so the
    // lane reads registered at the last two edges (row_go, go_previous) are not yet in it.
    // A row is read but not delivered when every member holds three newer words behind
    // it, because it would then reach the slots more than 12 cycles after its last word.
    always_comb begin
        for (int lane = 0; lane < 12; lane++) begin
            case ({row_go, go_previous})
                2'b00: begin
                    ready[lane] = st_count[7*lane +: 7] != 7'd0;
                    backlog[lane] = st_count[7*lane +: 7] >= 7'd4;
                end
                2'b11: begin
                    ready[lane] = st_count[7*lane +: 7] >= 7'd3;
                    backlog[lane] = st_count[7*lane +: 7] >= 7'd6;
                end
                default: begin
                    ready[lane] = st_count[7*lane +: 7] >= 7'd2;
                    backlog[lane] = st_count[7*lane +: 7] >= 7'd5;
                end
            endcase
        end
    end

    // Find member buffers above the high-water mark
    always_comb begin
        for (int lane = 0; lane < 12; lane++) begin
            deep[lane] = st_count[7*lane +: 7] > HIGH_WATER;
        end
    end

    // Reduce member status
    assign ready_active = &(ready | ~active_lanes);
    assign ready_pending = &(ready | ~pending_lanes);
    assign stale_active = &(backlog | ~active_lanes);
    assign stale_pending = &(backlog | ~pending_lanes);
    assign hold_all = &(st_hold | ~active_lanes);
    assign over_any = |(st_over_window & active_lanes);
    assign overflow_any = |(st_overflow & active_lanes);
    assign misaligned_any = |(st_misaligned & active_lanes);
    assign lock_lost = |(~st_locked & active_lanes);
    assign deep_any = |(deep & active_lanes);
    assign idle_limit = idle_count[8];
    assign adds_lane = |(pending_lanes & ~active_lanes);
    assign at_sync_row = row_count == 12'd0;
    assign row_increment = row_count + 12'd1;
    assign last_row = row_increment >= mf_length;

    // Decide the next row, state and map
    always_comb begin
        state_next = state;
        take_next = 1'b0;
        go_next = 1'b0;
        flush_next = 1'b0;
        error_next = 1'b0;
        settle_start = 1'b0;
        stale_next = 1'b0;
        case (state)
            HUNT: begin
                if (pending && !swap_hold) begin
                    take_next = 1'b1;
                    settle_start = 1'b1;
                    state_next = pending_enable ? HUNT : DISABLED;
                end else if (settle == 2'd0) begin
                    // Let a time-out win over a release in the same status cycle
                    if (overflow_any || over_any) begin
                        flush_next = 1'b1;
                        error_next = 1'b1;
                        settle_start = 1'b1;
                    end else if (hold_all) begin
                        state_next = RELEASED;
                        go_next = 1'b1;
                        stale_next = stale_active;
                    end
                end
            end
            RELEASED: begin
                if (misaligned_any || lock_lost || overflow_any || idle_limit) begin
                    flush_next = 1'b1;
                    error_next = 1'b1;
                    settle_start = 1'b1;
                    state_next = HUNT;
                    if (pending && !swap_hold) begin
                        take_next = 1'b1;
                        state_next = pending_enable ? HUNT : DISABLED;
                    end
                end else if (at_sync_row && pending) begin
                    if (!swap_hold) begin
                        take_next = 1'b1;
                        if (!pending_enable) begin
                            state_next = DISABLED;
                            settle_start = 1'b1;
                        end else if (adds_lane) begin
                            state_next = HUNT;
                            settle_start = 1'b1;
                        end else begin
                            go_next = ready_pending;
                            stale_next = ready_pending && stale_pending;
                        end
                    end
                end else begin
                    go_next = ready_active;
                    stale_next = ready_active && stale_active;
                end
            end
            default: begin
                if (pending && !swap_hold) begin
                    take_next = 1'b1;
                    settle_start = 1'b1;
                    state_next = pending_enable ? HUNT : DISABLED;
                end
            end
        endcase
    end

    assign expect_sync_next = at_sync_row;

    // Advance state and row counter
    // row_go follows the lane reads and row_deliver the rows that reach the slots.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= DISABLED;
            row_go <= 1'b0;
            row_deliver <= 1'b0;
            go_previous <= 1'b0;
            row_count <= 12'd0;
        end else begin
            state <= state_next;
            row_go <= go_next;
            row_deliver <= go_next && !stale_next;
            go_previous <= row_go;
            if (state_next != RELEASED) begin
                row_count <= 12'd0;
            end else if (go_next) begin
                row_count <= last_row ? 12'd0 : row_increment;
            end
        end
    end

    // Count cycles without a read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_count <= 9'd0;
        end else if (state_next != RELEASED || state != RELEASED || go_next) begin
            idle_count <= 9'd0;
        end else begin
            idle_count <= idle_count + 9'd1;
        end
    end

    // Ignore status until a flush or mode change shows in it
    // Status two edges after the command reflects it. The third cycle also covers
    // an overflow from a write just before the flush, which reports one edge later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'd0;
        end else if (settle_start) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    // Count alignment errors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            align_errors <= 16'd0;
        end else if (error_next) begin
            align_errors <= align_errors + 16'd1;
        end
    end

    // Hold the high-water flag until a commit for the port clears it
    // A set in the cycle of a clear wins, so an event is never lost.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            high_water <= 1'b0;
        end else if (deep_any) begin
            high_water <= 1'b1;
        end else if (flag_clear) begin
            high_water <= 1'b0;
        end
    end

    // Count stale rows
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale_rows <= 8'd0;
        end else if (stale_next) begin
            stale_rows <= stale_rows + 8'd1;
        end
    end

endmodule
