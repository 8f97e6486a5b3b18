// Reconfiguration controller

module reconfig_ctrl #(
    parameter int XBAR_STAGES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [83:0]  st_count,
    input  logic [11:0]  st_hold,
    input  logic [11:0]  st_over_window,
    input  logic [11:0]  st_overflow,
    input  logic [11:0]  st_misaligned,
    input  logic [11:0]  st_locked,
    output logic [23:0]  lane_mode,
    output logic [11:0]  lane_read,
    output logic [11:0]  lane_flush,
    output logic [11:0]  lane_expect_sync,
    output logic [3:0]   row_go,
    output logic [3:0]   row_bank,
    output logic [11:0]  slot_owned,
    output logic [23:0]  slot_owner,
    output logic [23:0]  slot_in_bank,
    output logic [95:0]  slot_source,
    output logic [95:0]  port_lanes,
    output logic [11:0]  lane_enable,
    output logic [11:0]  mf_length,
    input  logic         commit_req_sync,
    input  logic         ring_in_reset_sync,
    input  logic [84:0]  commit_data,
    output logic         commit_ack,
    output logic         commit_refused,
    output logic         reload_request,
    output logic [7:0]   port_state,
    output logic [3:0]   port_pending,
    output logic [63:0]  port_align_errors,
    output logic [31:0]  port_stale_rows,
    output logic [3:0]   port_high_water
);

    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_HUNT = 2'd1;
    localparam logic [1:0] MODE_RUN = 2'd2;
    localparam logic [1:0] RELEASED = 2'd2;
    localparam logic [1:0] HUNT = 2'd1;

    // Load the guard one edge after each row issue. The bank then keeps its slots until
    // the row has left the slot register, and a commit writes it XBAR_STAGES + 4 edges later at the earliest.
    localparam logic [2:0] GUARD_LOAD = 3'(XBAR_STAGES + 1);

    localparam logic [2:0] STAGE_IDLE = 3'd0;
    localparam logic [2:0] STAGE_DECODE = 3'd1;
    localparam logic [2:0] STAGE_VALIDATE = 3'd2;
    localparam logic [2:0] STAGE_CHECK = 3'd3;
    localparam logic [2:0] STAGE_APPLY = 3'd4;
    localparam logic [2:0] STAGE_ACK = 3'd5;

    // Map banks
    logic [3:0][1:0]        bank_enable;
    logic [3:0][1:0][11:0]  bank_lanes;
    logic [3:0][1:0][11:0]  bank_slots;
    logic [3:0][1:0][2:0]   bank_guard;
    logic [3:0]             active_bank;
    logic [3:0]             pending;
    logic [11:0][1:0][3:0]  source_table;

    // Commit pipeline
    logic [2:0]  stage;
    logic [84:0] command;
    logic [11:0] decoded_lanes;
    logic [11:0] decoded_slots;
    logic [11:0][3:0] decoded_source;
    logic        decoded_shape_ok;
    logic        map_valid;
    logic        config_valid;
    logic [1:0]  apply_port;

    // Aligner connections
    logic [3:0][1:0]   aligner_state;
    logic [3:0][1:0]   aligner_state_next;
    logic [3:0][15:0]  aligner_errors;
    logic [3:0][7:0]   aligner_stale_rows;
    logic [3:0]        flag_clear;
    logic [3:0]        row_read;
    logic [3:0]        take_next;
    logic [3:0]        go_next;
    logic [3:0]        flush_next;
    logic [3:0]        expect_sync_next;
    logic [3:0]        swap_hold;
    logic [3:0][11:0]  active_lanes;
    logic [3:0][11:0]  pending_lanes;
    logic [3:0]        pending_enable;
    logic [3:0][11:0]  member_next;
    logic [3:0][11:0]  joining_lanes;

    // Command fields
    logic        command_reload;
    logic [2:0]  command_target;
    logic [11:0] command_lane_enable;
    logic [11:0] command_mf_length;
    logic        command_map_enable;
    logic [3:0]  command_first;
    logic [3:0]  command_count;
    logic [47:0] command_lanes;

    assign command_reload = command[84];
    assign command_target = command[83:81];
    assign command_lane_enable = command[80:69];
    assign command_mf_length = command[68:57];
    assign command_map_enable = command[56];
    assign command_first = command[55:52];
    assign command_count = command[51:48];
    assign command_lanes = command[47:0];

    // Find banks that still have rows in flight
    logic any_guard;

    always_comb begin
        any_guard = 1'b0;
        for (int port = 0; port < 4; port++) begin
            if (bank_guard[port][!active_bank[port]] != 3'd0) begin
                any_guard = 1'b1;
            end
        end
    end

    // Select active and pending maps
    // A swap waits only while a checked commit for the port is being written.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            active_lanes[port] = bank_lanes[port][active_bank[port]];
            pending_lanes[port] = pending[port] ? bank_lanes[port][!active_bank[port]] : 12'd0;
            pending_enable[port] = bank_enable[port][!active_bank[port]];
            swap_hold[port] = ((stage == STAGE_CHECK && !any_guard) || stage == STAGE_APPLY) && command_target == 3'(port);
        end
    end

    // Port aligners
    for (genvar port = 0; port < 4; port++) begin : g_aligner
        port_aligner u_aligner (
            .clk              (clk),
            .rst_n            (rst_n),
            .mf_length        (mf_length),
            .active_lanes     (active_lanes[port]),
            .pending          (pending[port]),
            .pending_enable   (pending_enable[port]),
            .pending_lanes    (pending_lanes[port]),
            .swap_hold        (swap_hold[port]),
            .st_count         (st_count),
            .st_hold          (st_hold),
            .st_over_window   (st_over_window),
            .st_overflow      (st_overflow),
            .st_misaligned    (st_misaligned),
            .st_locked        (st_locked),
            .flag_clear       (flag_clear[port]),
            .state            (aligner_state[port]),
            .row_go           (row_read[port]),
            .row_deliver      (row_go[port]),
            .align_errors     (aligner_errors[port]),
            .stale_rows       (aligner_stale_rows[port]),
            .high_water       (port_high_water[port]),
            .state_next       (aligner_state_next[port]),
            .take_next        (take_next[port]),
            .go_next          (go_next[port]),
            .flush_next       (flush_next[port]),
            .expect_sync_next (expect_sync_next[port])
        );
    end

    // Members after this edge and the lanes that join with it
    // A joining lane is flushed, so no word that it took before the join can reach a row of its new port.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            member_next[port] = take_next[port] ? pending_lanes[port] : active_lanes[port];
            joining_lanes[port] = take_next[port] ? pending_lanes[port] & ~active_lanes[port] : 12'd0;
        end
    end

    // Register lane controls
    // The lanes use these edge 5 registers in the cycle before edge 6. A disabled lane stays in
    // its released port until the port sees the lost lock, so the rows already issued read it whole.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_mode <= '0;
            lane_read <= '0;
            lane_flush <= '0;
            lane_expect_sync <= '0;
        end else begin
            for (int lane = 0; lane < 12; lane++) begin
                lane_mode[2*lane +: 2] <= MODE_NONE;
                lane_read[lane] <= 1'b0;
                lane_flush[lane] <= 1'b0;
                lane_expect_sync[lane] <= 1'b0;
                for (int port = 0; port < 4; port++) begin
                    if (member_next[port][lane] && (lane_enable[lane] || aligner_state_next[port] == RELEASED)) begin
                        if (aligner_state_next[port] == RELEASED) begin
                            lane_mode[2*lane +: 2] <= MODE_RUN;
                        end else if (aligner_state_next[port] == HUNT) begin
                            lane_mode[2*lane +: 2] <= MODE_HUNT;
                        end
                        lane_read[lane] <= go_next[port];
                        lane_expect_sync[lane] <= expect_sync_next[port];
                    end
                    if ((active_lanes[port][lane] && flush_next[port]) || joining_lanes[port][lane]) begin
                        lane_flush[lane] <= 1'b1;
                    end
                end
            end
        end
    end

    // Flip the active bank on a swap
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_bank <= '0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                if (take_next[port]) begin
                    active_bank[port] <= !active_bank[port];
                end
            end
        end
    end

    assign row_bank = active_bank;

    // Guard banks with rows in flight
    // Stale rows load the guard too, as their lane reads are still in the pipeline.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_guard <= '0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                for (int bank = 0; bank < 2; bank++) begin
                    if (row_read[port] && row_bank[port] == 1'(bank)) begin
                        bank_guard[port][bank] <= GUARD_LOAD;
                    end else if (bank_guard[port][bank] != 3'd0) begin
                        bank_guard[port][bank] <= bank_guard[port][bank] - 3'd1;
                    end
                end
            end
        end
    end

    // Decode a captured map
    logic [4:0]        map_end;
    logic [11:0]       listed_lanes;
    logic              listed_lane_bad;
    logic [3:0]        listed_lane;
    logic [11:0]       covered_slots;
    logic [11:0][3:0]  slot_lane;
    logic [3:0]        slot_offset;

    always_comb begin
        map_end = {1'b0, command_first} + {1'b0, command_count};
        listed_lanes = '0;
        listed_lane_bad = 1'b0;
        for (int k = 0; k < 12; k++) begin
            listed_lane = command_lanes[4*k +: 4];
            if (4'(k) < command_count) begin
                if (listed_lane >= 4'd12) begin
                    listed_lane_bad = 1'b1;
                end else begin
                    listed_lanes[listed_lane] = 1'b1;
                end
            end
        end
        for (int slot = 0; slot < 12; slot++) begin
            slot_offset = 4'(slot) - command_first;
            covered_slots[slot] = 4'(slot) >= command_first && 5'(slot) < map_end;
            slot_lane[slot] = command_lanes[4*slot_offset +: 4];
        end
    end

    // Drop the masks of a disabled map
    always_ff @(posedge clk) begin
        if (stage == STAGE_DECODE) begin
            decoded_lanes <= command_map_enable ? listed_lanes : 12'd0;
            decoded_slots <= command_map_enable ? covered_slots : 12'd0;
            decoded_source <= slot_lane;
            decoded_shape_ok <= command_count != 4'd0 && map_end <= 5'd12 && !listed_lane_bad;
        end
    end

    // Validate the decoded map
    // Distinct lanes fill exactly as many mask bits as the lane count.
    logic [3:0] decoded_lane_total;

    always_comb begin
        decoded_lane_total = '0;
        for (int lane = 0; lane < 12; lane++) begin
            decoded_lane_total = decoded_lane_total + 4'(decoded_lanes[lane]);
        end
    end

    always_ff @(posedge clk) begin
        if (stage == STAGE_VALIDATE) begin
            map_valid <= !command_map_enable || (decoded_shape_ok && decoded_lane_total == command_count);
            config_valid <= command_mf_length >= 12'd128;
        end
    end

    // Check against every other port
    // A commit that is not a reload step is refused while the reload flag is high, because the
    // maps that it would be checked against are not all loaded yet.
    logic [11:0] claimed_lanes;
    logic [11:0] claimed_slots;
    logic        overlap;
    logic        accept_map;
    logic        accept_config;
    logic        accept_clear;

    always_comb begin
        claimed_lanes = '0;
        claimed_slots = '0;
        for (int port = 0; port < 4; port++) begin
            if (command_target[1:0] != 2'(port)) begin
                claimed_lanes = claimed_lanes | bank_lanes[port][active_bank[port]];
                claimed_slots = claimed_slots | bank_slots[port][active_bank[port]];
                if (pending[port]) begin
                    claimed_lanes = claimed_lanes | bank_lanes[port][!active_bank[port]];
                    claimed_slots = claimed_slots | bank_slots[port][!active_bank[port]];
                end
            end
        end
        overlap = |(claimed_lanes & decoded_lanes) || |(claimed_slots & decoded_slots);
        accept_map = !command_target[2] && map_valid && !overlap && (command_reload || !reload_request);
        accept_config = command_target == 3'd4 && config_valid && (command_reload || !reload_request);
        accept_clear = command_target == 3'd5 && !reload_request;
    end

    // Apply a commit in the check or apply stage
    logic command_applied;

    assign command_applied = commit_req_sync && !ring_in_reset_sync && ((stage == STAGE_CHECK && !any_guard && !accept_map) || stage == STAGE_APPLY);

    // Run the commit handshake
    // A commit waits while any bank that has just left service still has rows in
    // flight, so neither its own port nor another one can reuse those lanes or slots.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage <= STAGE_IDLE;
            commit_ack <= 1'b0;
        end else begin
            case (stage)
                STAGE_IDLE: begin
                    if (commit_req_sync && !ring_in_reset_sync) begin
                        stage <= STAGE_DECODE;
                    end
                end
                STAGE_DECODE, STAGE_VALIDATE: begin
                    if (!commit_req_sync || ring_in_reset_sync) begin
                        stage <= STAGE_IDLE;
                    end else begin
                        stage <= stage + 3'd1;
                    end
                end
                STAGE_CHECK: begin
                    if (!commit_req_sync || ring_in_reset_sync) begin
                        stage <= STAGE_IDLE;
                    end else if (!any_guard) begin
                        if (accept_map) begin
                            stage <= STAGE_APPLY;
                        end else begin
                            stage <= STAGE_ACK;
                            commit_ack <= 1'b1;
                        end
                    end
                end
                STAGE_APPLY: begin
                    if (!commit_req_sync || ring_in_reset_sync) begin
                        stage <= STAGE_IDLE;
                    end else begin
                        stage <= STAGE_ACK;
                        commit_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!commit_req_sync || ring_in_reset_sync) begin
                        stage <= STAGE_IDLE;
                        commit_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Hold the commit result through a core reset
    // The ring reads the result without a synchronizer once its synchronized acknowledge is high,
    // and that acknowledge may have crossed just before a core reset cleared it here.
    always_ff @(posedge clk) begin
        if (rst_n && command_applied) begin
            commit_refused <= stage == STAGE_CHECK && !accept_config && !accept_clear;
        end
    end

    // Clear the high-water flags that a flag commit names
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            flag_clear[port] = command_applied && stage == STAGE_CHECK && accept_clear && command_lanes[port];
        end
    end

    // Count the reload steps applied in order
    // The flag falls only once a whole sequence has been applied since the core reset. A ring reset or an
    // abort can cut a sequence, which the ring then starts again from the lane configuration, so a step out
    // of order restarts the count and a lane configuration step counts as its first step.
    logic [2:0] reload_steps;
    logic [2:0] reload_target;
    logic       reload_in_order;

    assign reload_target = reload_steps == 3'd0 ? 3'd4 : reload_steps - 3'd1;
    assign reload_in_order = command_target == reload_target;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reload_steps <= 3'd0;
            reload_request <= 1'b1;
        end else if (command_applied && command_reload) begin
            if (reload_in_order && reload_steps == 3'd4) begin
                reload_steps <= 3'd0;
                reload_request <= 1'b0;
            end else if (reload_in_order) begin
                reload_steps <= reload_steps + 3'd1;
            end else if (command_target == 3'd4) begin
                reload_steps <= 3'd1;
            end else begin
                reload_steps <= 3'd0;
            end
        end
    end

    // Capture the held commit data
    always_ff @(posedge clk) begin
        if (stage == STAGE_IDLE && commit_req_sync) begin
            command <= commit_data;
        end
    end

    // Write the lane configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_enable <= 12'hFFF;
            mf_length <= 12'd2048;
        end else if (stage == STAGE_CHECK && commit_req_sync && !ring_in_reset_sync && !any_guard && accept_config) begin
            lane_enable <= command_lane_enable;
            mf_length <= command_mf_length;
        end
    end

    // Write the map into the idle bank
    logic apply_write;

    assign apply_port = command_target[1:0];
    assign apply_write = stage == STAGE_APPLY && commit_req_sync && !ring_in_reset_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_lanes <= '0;
            bank_slots <= '0;
            pending <= '0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                if (take_next[port]) begin
                    pending[port] <= 1'b0;
                end
            end
            if (apply_write) begin
                bank_enable[apply_port][!active_bank[apply_port]] <= command_map_enable;
                bank_lanes[apply_port][!active_bank[apply_port]] <= decoded_lanes;
                bank_slots[apply_port][!active_bank[apply_port]] <= decoded_slots;
                pending[apply_port] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            source_table <= '0;
        end else if (apply_write) begin
            for (int slot = 0; slot < 12; slot++) begin
                if (decoded_slots[slot]) begin
                    source_table[slot][!active_bank[apply_port]] <= decoded_source[slot];
                end
            end
        end
    end

    assign slot_source = source_table;
    assign port_lanes = bank_lanes;

    // Register slot ownership
    // A slot belongs to the port whose active, pending or still guarded bank covers it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_owned <= '0;
            slot_owner <= '0;
            slot_in_bank <= '0;
        end else begin
            for (int slot = 0; slot < 12; slot++) begin
                slot_owned[slot] <= 1'b0;
                slot_owner[2*slot +: 2] <= 2'd0;
                slot_in_bank[2*slot +: 2] <= 2'b00;
                for (int port = 0; port < 4; port++) begin
                    if (bank_slots[port][active_bank[port]][slot] || (bank_slots[port][!active_bank[port]][slot] && (pending[port] || bank_guard[port][!active_bank[port]] != 3'd0))) begin
                        slot_owned[slot] <= 1'b1;
                        slot_owner[2*slot +: 2] <= 2'(port);
                        slot_in_bank[2*slot] <= bank_slots[port][0][slot];
                        slot_in_bank[2*slot + 1] <= bank_slots[port][1][slot];
                    end
                end
            end
        end
    end

    // Report port status
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            port_state[2*port +: 2] = aligner_state[port];
            port_align_errors[16*port +: 16] = aligner_errors[port];
            port_stale_rows[8*port +: 8] = aligner_stale_rows[port];
        end
    end

    assign port_pending = pending;

endmodule
