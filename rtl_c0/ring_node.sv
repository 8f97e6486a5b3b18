// Register ring node

module ring_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_rx_valid,
  input  logic [55:0]  ring_rx_frame,
  output logic         ring_tx_valid,
  output logic [55:0]  ring_tx_frame,
  input  logic         commit_ack_sync,
  input  logic         commit_refused,
  output logic         commit_req,
  output logic [84:0]  commit_data,
  input  logic         snap_ack_sync,
  input  logic [699:0] snap_data,
  output logic         snap_req,
  input  logic         core_in_reset_sync,
  input  logic         reload_request_sync
);

  localparam logic [2:0] OP_READ = 3'b001;
  localparam logic [2:0] OP_WRITE = 3'b010;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5C1A_0C12;
  localparam logic [11:0] LANE_ENABLE_DEFAULT = 12'hFFF;
  localparam logic [11:0] MF_LENGTH_DEFAULT = 12'd2048;
  localparam logic [2:0] TARGET_LAST_PORT = 3'd3;
  localparam logic [2:0] TARGET_LANES = 3'd4;
  localparam logic [2:0] TARGET_FLAGS = 3'd5;

  localparam logic [1:0] COMMIT_IDLE = 2'd0;
  localparam logic [1:0] COMMIT_ARMED = 2'd1;
  localparam logic [1:0] COMMIT_REQUEST = 2'd2;

  // Input register

  logic        rx_valid;
  logic [55:0] rx_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_frame <= '0;
    end else begin
      rx_valid <= ring_rx_valid;
      rx_frame <= ring_rx_frame;
    end
  end

  // Frame fields

  logic [2:0]  rx_op;
  logic [3:0]  rx_hop;
  logic [14:0] rx_address;
  logic [31:0] rx_data;
  logic        rx_request;
  logic        local_read;
  logic        local_write;

  assign rx_op = rx_frame[55:53];
  assign rx_hop = rx_frame[52:49];
  assign rx_address = rx_frame[46:32];
  assign rx_data = rx_frame[31:0];
  assign rx_request = (rx_op == OP_READ) | (rx_op == OP_WRITE);
  assign local_read = rx_valid & (rx_op == OP_READ) & (rx_hop == 4'd0);
  assign local_write = rx_valid & (rx_op == OP_WRITE) & (rx_hop == 4'd0);

  // Address decode

  logic [1:0] address_port;
  logic [1:0] address_port_register;
  logic [3:0] address_lane;
  logic       address_id;
  logic       address_lane_enable;
  logic       address_mf_length;
  logic       address_commit;
  logic       address_core_state;
  logic       address_port_block;
  logic       address_port_status;
  logic       address_lane_status;
  logic       address_lane_errors;
  logic       address_committed;
  logic       address_core_sourced;
  logic       address_readable;
  logic       address_writable;

  assign address_port = rx_address[3:2];
  assign address_port_register = rx_address[1:0];
  assign address_lane = rx_address[3:0];
  assign address_id = rx_address == 15'h000;
  assign address_lane_enable = rx_address == 15'h001;
  assign address_mf_length = rx_address == 15'h002;
  assign address_commit = rx_address == 15'h003;
  assign address_core_state = rx_address == 15'h004;
  assign address_port_block = rx_address[14:4] == 11'h001;
  assign address_port_status = address_port_block & (address_port_register == 2'd3);
  assign address_lane_status = (rx_address[14:4] == 11'h004) & (address_lane < 4'd12);
  assign address_lane_errors = (rx_address[14:4] == 11'h005) & (address_lane < 4'd12);
  assign address_committed = rx_address == 15'h060;
  assign address_core_sourced = address_port_status | address_lane_status | address_lane_errors;
  assign address_readable = address_id | address_lane_enable | address_mf_length | address_commit | address_core_state | address_port_block | address_lane_status | address_lane_errors | address_committed;
  assign address_writable = address_lane_enable | address_mf_length | address_commit | (address_port_block & ~address_port_status);

  // Write strobes

  logic       write_lane_enable;
  logic       write_mf_length;
  logic       write_commit;
  logic [3:0] write_map;
  logic [3:0] write_lanes_low;
  logic [3:0] write_lanes_high;

  assign write_lane_enable = local_write & address_lane_enable;
  assign write_mf_length = local_write & address_mf_length;
  assign write_commit = local_write & address_commit;

  for (genvar p = 0; p < 4; p++) begin : g_port_write
    logic write_port;

    assign write_port = local_write & address_port_block & (address_port == 2'(p));
    assign write_map[p] = write_port & (address_port_register == 2'd0);
    assign write_lanes_low[p] = write_port & (address_port_register == 2'd1);
    assign write_lanes_high[p] = write_port & (address_port_register == 2'd2);
  end

  // Staging registers
  // A map is kept as {enable, first slot, lane count}, the order of the commit data.

  logic [11:0] stage_lane_enable;
  logic [11:0] stage_mf_length;
  logic [8:0]  stage_map [4];
  logic [31:0] stage_lanes_low [4];
  logic [15:0] stage_lanes_high [4];
  logic        stage_lane_enable_clock;
  logic        stage_mf_length_clock;

  clock_gate u_gate_stage_lane_enable (
    .clk         (clk),
    .enable      (write_lane_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_lane_enable_clock)
  );

  always_ff @(posedge stage_lane_enable_clock) begin
    if (!rst_n) begin
      stage_lane_enable <= LANE_ENABLE_DEFAULT;
    end else begin
      stage_lane_enable <= rx_data[11:0];
    end
  end

  clock_gate u_gate_stage_mf_length (
    .clk         (clk),
    .enable      (write_mf_length | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_mf_length_clock)
  );

  always_ff @(posedge stage_mf_length_clock) begin
    if (!rst_n) begin
      stage_mf_length <= MF_LENGTH_DEFAULT;
    end else begin
      stage_mf_length <= rx_data[11:0];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_stage_port
    logic [8:0]  map;
    logic [31:0] lanes_low;
    logic [15:0] lanes_high;
    logic        map_clock;
    logic        lanes_low_clock;
    logic        lanes_high_clock;

    clock_gate u_gate_map (
      .clk         (clk),
      .enable      (write_map[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clock)
    );

    always_ff @(posedge map_clock) begin
      if (!rst_n) begin
        map <= '0;
      end else begin
        map <= {rx_data[0], rx_data[7:4], rx_data[11:8]};
      end
    end

    clock_gate u_gate_lanes_low (
      .clk         (clk),
      .enable      (write_lanes_low[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lanes_low_clock)
    );

    always_ff @(posedge lanes_low_clock) begin
      if (!rst_n) begin
        lanes_low <= '0;
      end else begin
        lanes_low <= rx_data;
      end
    end

    clock_gate u_gate_lanes_high (
      .clk         (clk),
      .enable      (write_lanes_high[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lanes_high_clock)
    );

    always_ff @(posedge lanes_high_clock) begin
      if (!rst_n) begin
        lanes_high <= '0;
      end else begin
        lanes_high <= rx_data[15:0];
      end
    end

    assign stage_map[p] = map;
    assign stage_lanes_low[p] = lanes_low;
    assign stage_lanes_high[p] = lanes_high;
  end

  // Commit master state

  logic [1:0] commit_phase;
  logic       commit_free;
  logic       commit_busy;
  logic       commit_done;
  logic       commit_abort;
  logic       commit_accept;
  logic       commit_last_refused;
  logic       commit_last_aborted;
  logic [2:0] commit_last_target;

  assign commit_free = commit_phase == COMMIT_IDLE;
  assign commit_done = (commit_phase == COMMIT_REQUEST) & commit_ack_sync & ~core_in_reset_sync;
  assign commit_abort = ((commit_phase == COMMIT_ARMED) | (commit_phase == COMMIT_REQUEST)) & core_in_reset_sync;
  assign commit_accept = commit_done & ~commit_refused & ~commit_data[84];

  // Reload sequencer state

  logic       reload_active;
  logic [2:0] reload_target;
  logic       reload_start;
  logic       reload_launch;
  logic [2:0] reload_next_target;

  // Start the reload again whenever a sequence ends with the core's flag high
  // The start waits for the last acknowledge to fall, because the flag that the core cleared with it
  // crosses in its own synchronizer and may show a cycle later.
  assign commit_busy = ~commit_free | reload_active;
  assign reload_start = ~reload_active & reload_request_sync & ~core_in_reset_sync & ~commit_ack_sync & commit_free;
  assign reload_launch = reload_start | (reload_active & commit_free);
  assign reload_next_target = (reload_target == TARGET_LANES) ? 3'd0 : reload_target + 3'd1;

  // Commit requests from the ring
  // The reload takes priority, so a COMMIT write in its first cycle is answered busy.

  logic [2:0] write_target;
  logic       write_target_valid;
  logic       user_launch;

  assign write_target = rx_data[2:0];
  assign write_target_valid = write_target <= TARGET_FLAGS;
  assign user_launch = write_commit & write_target_valid & ~commit_busy & ~reload_start;

  // Launch data

  logic        commit_launch;
  logic [2:0]  launch_target;
  logic [11:0] launch_lane_enable;
  logic [11:0] launch_mf_length;
  logic [8:0]  launch_map;
  logic [47:0] launch_lanes;
  logic [11:0] committed_lane_enable;
  logic [11:0] committed_mf_length;
  logic [8:0]  committed_map [4];
  logic [47:0] committed_lanes [4];

  assign commit_launch = user_launch | reload_launch;
  assign launch_target = reload_launch ? reload_target : write_target;

  always_comb begin
    launch_lane_enable = '0;
    launch_mf_length = '0;
    launch_map = '0;
    launch_lanes = '0;
    if (launch_target == TARGET_LANES) begin
      launch_lane_enable = reload_launch ? committed_lane_enable : stage_lane_enable;
      launch_mf_length = reload_launch ? committed_mf_length : stage_mf_length;
    end else if (launch_target == TARGET_FLAGS) begin
      // A flag clear is never a reload step, so its port mask comes from the COMMIT write
      launch_lanes[3:0] = rx_data[11:8];
    end else begin
      launch_map = reload_launch ? committed_map[launch_target[1:0]] : stage_map[launch_target[1:0]];
      launch_lanes = reload_launch ? committed_lanes[launch_target[1:0]] : {stage_lanes_high[launch_target[1:0]], stage_lanes_low[launch_target[1:0]]};
    end
  end

  // Hold the commit data from launch until the next launch
  // The request rises at least one edge after the data is loaded, so the core never samples it in motion.

  logic commit_data_clock;

  clock_gate u_gate_commit_data (
    .clk         (clk),
    .enable      (commit_launch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_data_clock)
  );

  always_ff @(posedge commit_data_clock) begin
    if (!rst_n) begin
      commit_data <= '0;
    end else begin
      commit_data <= {reload_launch, launch_target, launch_lane_enable, launch_mf_length, launch_map, launch_lanes};
    end
  end

  // Count acknowledge-low cycles after an abort
  // The core may still apply a withdrawn request and pulse its acknowledge, so no new request
  // rises until the acknowledge has been seen low for four cycles in a row. This also holds after a ring reset.

  logic [2:0] ack_low_cycles;
  logic       ack_settled;

  assign ack_settled = ack_low_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n || commit_abort) begin
      ack_low_cycles <= 3'd0;
    end else if (!ack_settled) begin
      ack_low_cycles <= commit_ack_sync ? 3'd0 : ack_low_cycles + 3'd1;
    end
  end

  // Step the four-phase handshake
  // An armed commit raises its request only once the acknowledge of the one before has fallen.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_phase <= COMMIT_IDLE;
      commit_req <= 1'b0;
    end else begin
      case (commit_phase)
        COMMIT_ARMED: begin
          if (core_in_reset_sync) begin
            commit_phase <= COMMIT_IDLE;
          end else if (!commit_ack_sync && ack_settled) begin
            commit_phase <= COMMIT_REQUEST;
            commit_req <= 1'b1;
          end
        end
        COMMIT_REQUEST: begin
          if (core_in_reset_sync || commit_ack_sync) begin
            commit_phase <= COMMIT_IDLE;
            commit_req <= 1'b0;
          end
        end
        default: begin
          if (commit_launch) begin
            commit_phase <= COMMIT_ARMED;
          end
        end
      endcase
    end
  end

  // Record the outcome of the last commit

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_last_target <= '0;
      commit_last_refused <= 1'b0;
      commit_last_aborted <= 1'b0;
    end else if (commit_launch) begin
      commit_last_target <= launch_target;
      commit_last_refused <= 1'b0;
      commit_last_aborted <= 1'b0;
    end else if (commit_done) begin
      commit_last_refused <= commit_refused;
    end else if (commit_abort) begin
      commit_last_aborted <= 1'b1;
    end
  end

  // Step the reload sequence
  // An aborted step ends the sequence, which starts again once the core is out of reset
  // if its flag is still high.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_active <= 1'b0;
      reload_target <= TARGET_LANES;
    end else if (reload_start) begin
      reload_active <= 1'b1;
    end else if (reload_active && (commit_done || commit_abort)) begin
      if (commit_abort || (reload_target == TARGET_LAST_PORT)) begin
        reload_active <= 1'b0;
        reload_target <= TARGET_LANES;
      end else begin
        reload_target <= reload_next_target;
      end
    end
  end

  // Committed copies
  // They are loaded from the held commit data, which is what the core accepted.

  logic committed_lanes_clock;

  clock_gate u_gate_committed_lane_config (
    .clk         (clk),
    .enable      ((commit_accept & (commit_data[83:81] == TARGET_LANES)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_lanes_clock)
  );

  always_ff @(posedge committed_lanes_clock) begin
    if (!rst_n) begin
      committed_lane_enable <= LANE_ENABLE_DEFAULT;
      committed_mf_length <= MF_LENGTH_DEFAULT;
    end else begin
      committed_lane_enable <= commit_data[80:69];
      committed_mf_length <= commit_data[68:57];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_committed_port
    logic [8:0]  map;
    logic [47:0] lanes;
    logic        port_clock;

    clock_gate u_gate_committed_port (
      .clk         (clk),
      .enable      ((commit_accept & (commit_data[83:81] == 3'(p))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (!rst_n) begin
        map <= '0;
        lanes <= '0;
      end else begin
        map <= commit_data[56:48];
        lanes <= commit_data[47:0];
      end
    end

    assign committed_map[p] = map;
    assign committed_lanes[p] = lanes;
  end

  // Request snapshots without pause

  logic snapshot_take;

  assign snapshot_take = snap_req & snap_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_req && snap_ack_sync) begin
      snap_req <= 1'b0;
    end else if (!snap_req && !snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  // Read copies of the core status
  // They are cleared while the ring sees the core in reset. The request is never withdrawn, because an
  // acknowledge still on its way would then pair with the next request, so the first copy after a short
  // reset can be the snapshot that the core took before it.

  logic [699:0] status_copy;
  logic         status_copy_clock;

  clock_gate u_gate_status_copy (
    .clk         (clk),
    .enable      (snapshot_take | core_in_reset_sync | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clock)
  );

  always_ff @(posedge status_copy_clock) begin
    if (!rst_n || core_in_reset_sync) begin
      status_copy <= '0;
    end else begin
      status_copy <= snap_data;
    end
  end

  // Unpack the read copies

  logic [15:0] lane_framing_errors [12];
  logic [15:0] lane_crc_errors [12];
  logic [15:0] lane_lock_losses [12];
  logic        lane_locked [12];
  logic [15:0] port_align_errors [4];
  logic [7:0]  port_stale_rows [4];
  logic        port_pending [4];
  logic [1:0]  port_state [4];
  logic        port_high_water [4];

  for (genvar l = 0; l < 12; l++) begin : g_lane_copy
    assign lane_framing_errors[l] = status_copy[49*l+48 : 49*l+33];
    assign lane_crc_errors[l] = status_copy[49*l+32 : 49*l+17];
    assign lane_lock_losses[l] = status_copy[49*l+16 : 49*l+1];
    assign lane_locked[l] = status_copy[49*l];
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_copy
    assign port_align_errors[p] = status_copy[588+27*p+26 : 588+27*p+11];
    assign port_stale_rows[p] = status_copy[588+27*p+10 : 588+27*p+3];
    assign port_pending[p] = status_copy[588+27*p+2];
    assign port_state[p] = status_copy[588+27*p+1 : 588+27*p];
    assign port_high_water[p] = status_copy[696+p];
  end

  // Select the read value

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (address_id) begin
      read_value = ID_VALUE;
    end else if (address_lane_enable) begin
      read_value[11:0] = stage_lane_enable;
    end else if (address_mf_length) begin
      read_value[11:0] = stage_mf_length;
    end else if (address_commit) begin
      read_value[0] = commit_busy;
      read_value[1] = commit_last_refused;
      read_value[2] = commit_last_aborted;
      read_value[6:4] = commit_last_target;
      read_value[8] = reload_active;
    end else if (address_core_state) begin
      read_value[0] = core_in_reset_sync;
      read_value[1] = reload_request_sync;
    end else if (address_committed) begin
      read_value[11:0] = committed_lane_enable;
      read_value[27:16] = committed_mf_length;
    end else if (address_lane_status) begin
      read_value[0] = lane_locked[address_lane];
      read_value[31:16] = lane_lock_losses[address_lane];
    end else if (address_lane_errors) begin
      read_value[15:0] = lane_crc_errors[address_lane];
      read_value[31:16] = lane_framing_errors[address_lane];
    end else if (address_port_block) begin
      case (address_port_register)
        2'd0: begin
          read_value[0] = stage_map[address_port][8];
          read_value[7:4] = stage_map[address_port][7:4];
          read_value[11:8] = stage_map[address_port][3:0];
        end
        2'd1: read_value = stage_lanes_low[address_port];
        2'd2: read_value[15:0] = stage_lanes_high[address_port];
        default: begin
          read_value[1:0] = port_state[address_port];
          read_value[2] = port_pending[address_port];
          read_value[3] = port_high_water[address_port];
          read_value[15:8] = port_stale_rows[address_port];
          read_value[31:16] = port_align_errors[address_port];
        end
      endcase
    end
  end

  // Reply status and data

  logic [1:0]  reply_status;
  logic [31:0] reply_data;

  always_comb begin
    reply_status = STATUS_OK;
    reply_data = rx_data;
    if (rx_op == OP_READ) begin
      reply_data = '0;
      if (!address_readable) begin
        reply_status = STATUS_BAD_ADDRESS;
      end else if (address_core_sourced && core_in_reset_sync) begin
        reply_status = STATUS_CORE_RESET;
      end else begin
        reply_data = read_value;
      end
    end else if (!address_writable) begin
      reply_status = STATUS_BAD_ADDRESS;
    end else if (address_commit && !write_target_valid) begin
      reply_status = STATUS_BAD_ADDRESS;
    end else if (address_commit && !user_launch) begin
      reply_status = STATUS_BUSY;
    end
  end

  // Output register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_frame <= '0;
    end else begin
      ring_tx_valid <= rx_valid;
      if (local_read || local_write) begin
        ring_tx_frame <= {1'b1, rx_op[1:0], 4'd0, reply_status, rx_address, reply_data};
      end else if (rx_request && (rx_hop != 4'd0)) begin
        ring_tx_frame <= {rx_op, rx_hop - 4'd1, rx_frame[48:0]};
      end else begin
        ring_tx_frame <= rx_frame;
      end
    end
  end

endmodule
