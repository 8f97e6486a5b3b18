// Snapshot proof clocks, resets and rules

// Core edges between two ring edges

module snapshot_clock_ratio #(
    parameter MIN_EDGES = 8,
    parameter MAX_EDGES = 9
) (
    input wire core_clk,
    input wire ring_clk
);

    reg       started = 1'b0;
    reg       core_clk_before;
    reg       ring_clk_before;
    reg       ring_started = 1'b0;
    reg [4:0] core_edges = 5'd0;

    wire core_edge = core_clk && !core_clk_before;
    wire ring_edge = ring_clk && !ring_clk_before;
    wire [4:0] edges_now = core_edges + core_edge;

    // Count core edges since the last ring edge, this step's included
    always @($global_clock) begin
        started <= 1'b1;
        core_clk_before <= core_clk;
        ring_clk_before <= ring_clk;
        if (ring_edge) begin
            ring_started <= 1'b1;
            core_edges <= 5'd0;
        end else if (edges_now <= MAX_EDGES) begin
            core_edges <= edges_now;
        end
    end

    // Start both clocks low, so that every flop and counter sees the same first edge
    always @* begin
        if (!started) begin
            assume (!core_clk && !ring_clk);
        end
        assume (edges_now <= MAX_EDGES);
        if (ring_edge && ring_started) begin
            assume (edges_now >= MIN_EDGES);
        end
    end

endmodule

// Input of a synchronizer as its first stage samples it
// An edge samples the input of the step before it, and where the input changed in that step the stage may
// settle to either value. The clocks are free, so every change of the input can fall just ahead of an edge.
// The input counts as steady at power-on, since it comes from a pin held low or from a flop that keeps its
// first value until its own clock's edge.

module snapshot_settle (
    input  wire d,
    output wire q
);

    reg d_before;
    reg started = 1'b0;

    wire choice = $anyseq;

    always @($global_clock) begin
        d_before <= d;
        started <= 1'b1;
    end

    assign q = started && d != d_before ? choice : d;

endmodule

// Reset pin of one domain
// The pin is low from power-on until three edges of its clock have sampled it low. Later it may fall once an
// edge has sampled it high, and rise once three edges have sampled it low, so a reset has any length from
// three edges on.

module snapshot_reset_pin (
    input  wire clk,
    input  wire pin,
    output reg  armed
);

    reg       clk_before;
    reg       pin_before;
    reg [1:0] low_edges = 2'd0;

    initial armed = 1'b0;

    wire clk_edge = clk && !clk_before;
    wire [1:0] low_now = !clk_edge ? low_edges : pin_before ? 2'd0 : low_edges == 2'd3 ? 2'd3 : low_edges + 2'd1;

    always @($global_clock) begin
        clk_before <= clk;
        pin_before <= pin;
        low_edges <= low_now;
        if (low_now == 2'd3) begin
            armed <= 1'b1;
        end
    end

    always @* begin
        if (!armed) begin
            assume (!pin);
        end
        if (pin && !pin_before) begin
            assume (low_now == 2'd3);
        end
        if (!pin && pin_before) begin
            assume (low_now == 2'd0);
        end
    end

endmodule

// Hold rule and copy rule of the snapshot register
// The register changes only at core edges, so data_equal compares it with its value before the last one.

module snapshot_rules (
    input wire core_clk,
    input wire ring_clk,
    input wire armed,
    input wire core_running,
    input wire snap_req,
    input wire snap_req_sync,
    input wire snap_ack,
    input wire request_rise,
    input wire copy_due,
    input wire data_equal
);

    reg core_clk_before;
    reg ring_clk_before;
    reg snap_req_before;
    reg snap_req_sync_before;
    reg snap_ack_before;
    reg request_rise_before;
    reg copy_due_before;

    wire core_edge = core_clk && !core_clk_before;
    wire ring_edge = ring_clk && !ring_clk_before;

    // Events of this step
    wire load = core_edge && request_rise_before;
    wire acknowledge = core_edge && snap_ack && !snap_ack_before;
    wire new_request = ring_edge && snap_req && !snap_req_before;
    wire copy = ring_edge && copy_due_before;
    wire data_kept = !core_edge || data_equal;

    // Hold window, from the acknowledge to the core edge that acts on the request seen low
    // A low that only a reset puts on the core's synchronizer does not close it, so the ring's own request
    // must have been low since the window opened.
    reg window = 1'b0;
    reg request_dropped = 1'b0;

    wire seen_low = core_edge && !snap_req_sync_before && request_dropped;

    // State of the ring's request: loaded, acknowledged after that load, and the register kept since it
    reg loaded = 1'b0;
    reg acknowledged = 1'b0;
    reg kept = 1'b0;

    // Core reset inside the hold window, for the covers
    reg reset_in_window = 1'b0;

    always @($global_clock) begin
        core_clk_before <= core_clk;
        ring_clk_before <= ring_clk;
        snap_req_before <= snap_req;
        snap_req_sync_before <= snap_req_sync;
        snap_ack_before <= snap_ack;
        request_rise_before <= request_rise;
        copy_due_before <= copy_due;

        if (seen_low) begin
            window <= 1'b0;
        end else if (acknowledge && armed) begin
            window <= 1'b1;
        end
        if (acknowledge) begin
            request_dropped <= !snap_req;
        end else if (!snap_req) begin
            request_dropped <= 1'b1;
        end

        if (!window) begin
            reset_in_window <= 1'b0;
        end else if (!core_running) begin
            reset_in_window <= 1'b1;
        end

        if (new_request) begin
            loaded <= 1'b0;
            acknowledged <= 1'b0;
            kept <= 1'b0;
        end else if (load) begin
            loaded <= 1'b1;
            acknowledged <= 1'b0;
            kept <= 1'b1;
        end else begin
            kept <= kept && data_kept;
            if (acknowledge && loaded) begin
                acknowledged <= 1'b1;
            end
        end
    end

    always @* begin
        if (window && !seen_low) begin
            hold_kept: assert (data_kept);
            hold_no_load: assert (!load);
        end
        if (copy && armed) begin
            copy_loaded: assert (loaded);
            copy_acknowledged: assert (acknowledged);
            copy_kept: assert (kept && data_kept);
        end
        if (armed) begin
            cover_copy: cover (copy);
            cover_reset_in_window: cover (window && !core_running);
            cover_copy_after_reset: cover (copy && window && reset_in_window);
        end
    end

endmodule
