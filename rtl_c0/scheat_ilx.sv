// Interlaken receive lane aggregation

module scheat_ilx #(
  parameter int XBAR_STAGES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [803:0] lane_word,
  input  logic [11:0]  lane_valid,
  output logic [767:0] slot_data,
  output logic [11:0]  slot_ctrl,
  output logic [11:0]  slot_valid,
  output logic [23:0]  slot_port,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_rx_valid,
  input  logic [55:0]  ring_rx_frame,
  output logic         ring_tx_valid,
  output logic [55:0]  ring_tx_frame,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int LANES = 12;
  localparam int PORTS = 4;

  // Scan chains are stitched in the layout
  assign scan_out = 12'd0;

  // Reset synchronizers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_rst_sync_n)
  );

  // Core configuration and lane controls
  logic [11:0]           lane_enable;
  logic [11:0]           mf_length;
  logic [LANES*2-1:0]    lane_mode;
  logic [LANES-1:0]      lane_read;
  logic [LANES-1:0]      lane_flush;
  logic [LANES-1:0]      lane_expect_sync;
  logic [PORTS-1:0]      row_go;
  logic [PORTS-1:0]      row_bank;
  logic [11:0]           slot_owned;
  logic [23:0]           slot_owner;
  logic [23:0]           slot_in_bank;
  logic [95:0]           slot_source;
  logic [95:0]           port_lanes;

  // Lane status
  logic [LANES*7-1:0]    st_count;
  logic [LANES-1:0]      st_hold;
  logic [LANES-1:0]      st_over_window;
  logic [LANES-1:0]      st_overflow;
  logic [LANES-1:0]      st_misaligned;
  logic [LANES-1:0]      st_locked;
  logic [LANES*66-1:0]   rd_word;
  logic [LANES-1:0]      rd_skip;
  logic [LANES*16-1:0]   crc_errors;
  logic [LANES*16-1:0]   lock_losses;
  logic [LANES*16-1:0]   framing_errors;

  // Receivers and deskew buffers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        buf_write;
    logic [65:0] buf_word;
    logic        buf_sync;

    lane_rx u_lane_rx (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .lane_enable    (lane_enable[l]),
      .mf_length      (mf_length),
      .in_word        (lane_word[67*l +: 67]),
      .in_valid       (lane_valid[l]),
      .buf_write      (buf_write),
      .buf_word       (buf_word),
      .buf_sync       (buf_sync),
      .locked         (st_locked[l]),
      .crc_errors     (crc_errors[16*l +: 16]),
      .lock_losses    (lock_losses[16*l +: 16]),
      .framing_errors (framing_errors[16*l +: 16])
    );

    deskew_buffer u_deskew_buffer (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .lane_enable    (lane_enable[l]),
      .buf_write      (buf_write),
      .buf_word       (buf_word),
      .buf_sync       (buf_sync),
      .mode           (lane_mode[2*l +: 2]),
      .read           (lane_read[l]),
      .flush          (lane_flush[l]),
      .expect_sync    (lane_expect_sync[l]),
      .st_count       (st_count[7*l +: 7]),
      .st_hold        (st_hold[l]),
      .st_over_window (st_over_window[l]),
      .st_overflow    (st_overflow[l]),
      .st_misaligned  (st_misaligned[l]),
      .rd_word        (rd_word[66*l +: 66]),
      .rd_skip        (rd_skip[l])
    );
  end

  // Ring to core crossings
  logic        ring_in_reset_sync;
  logic        commit_req;
  logic        commit_req_sync;
  logic        snap_req;
  logic        snap_req_sync;
  logic [84:0] commit_data;

  logic ring_domain_reset_sync;
  logic ring_pin_reset_sync;

  sync_2ff u_sync_ring_in_reset (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (~ring_rst_sync_n),
    .q     (ring_domain_reset_sync)
  );

  // Watch the ring reset pin as well
  // The ring's own reset flops are unknown until ring_clk has run with the pin
  // low, so only the pin tells the core at power-up that ring requests are
  // not yet valid.
  sync_2ff u_sync_ring_reset_pin (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (~ring_rst_n),
    .q     (ring_pin_reset_sync)
  );

  assign ring_in_reset_sync = ring_domain_reset_sync | ring_pin_reset_sync;

  sync_2ff u_sync_commit_req (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  // Keep the request's synchronizer out of the core reset
  // A reset value of 0 would look like the request low, and the core would load again after a short reset
  // while the ring still copies.
  sync_2ff u_sync_snap_req (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // Alignment and reconfiguration
  logic                 commit_ack;
  logic                 commit_refused;
  logic                 reload_request;
  logic [PORTS*2-1:0]   port_state;
  logic [PORTS-1:0]     port_pending;
  logic [PORTS*16-1:0]  port_align_errors;
  logic [PORTS*8-1:0]   port_stale_rows;
  logic [PORTS-1:0]     port_high_water;

  reconfig_ctrl #(
    .XBAR_STAGES (XBAR_STAGES)
  ) u_reconfig (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .st_count           (st_count),
    .st_hold            (st_hold),
    .st_over_window     (st_over_window),
    .st_overflow        (st_overflow),
    .st_misaligned      (st_misaligned),
    .st_locked          (st_locked),
    .lane_mode          (lane_mode),
    .lane_read          (lane_read),
    .lane_flush         (lane_flush),
    .lane_expect_sync   (lane_expect_sync),
    .row_go             (row_go),
    .row_bank           (row_bank),
    .slot_owned         (slot_owned),
    .slot_owner         (slot_owner),
    .slot_in_bank       (slot_in_bank),
    .slot_source        (slot_source),
    .port_lanes         (port_lanes),
    .lane_enable        (lane_enable),
    .mf_length          (mf_length),
    .commit_req_sync    (commit_req_sync),
    .ring_in_reset_sync (ring_in_reset_sync),
    .commit_data        (commit_data),
    .commit_ack         (commit_ack),
    .commit_refused     (commit_refused),
    .reload_request     (reload_request),
    .port_state         (port_state),
    .port_pending       (port_pending),
    .port_align_errors  (port_align_errors),
    .port_stale_rows    (port_stale_rows),
    .port_high_water    (port_high_water)
  );

  // Crossbar and slot registers
  crossbar #(
    .XBAR_STAGES (XBAR_STAGES)
  ) u_crossbar (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .rd_word      (rd_word),
    .rd_skip      (rd_skip),
    .row_go       (row_go),
    .row_bank     (row_bank),
    .slot_owned   (slot_owned),
    .slot_owner   (slot_owner),
    .slot_in_bank (slot_in_bank),
    .slot_source  (slot_source),
    .port_lanes   (port_lanes),
    .slot_data    (slot_data),
    .slot_ctrl    (slot_ctrl),
    .slot_valid   (slot_valid),
    .slot_port    (slot_port)
  );

  // Gather counters and status for the ring
  logic [699:0] snap_status;
  logic [699:0] snap_data;
  logic         snap_ack;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_status
    assign snap_status[49*l +: 49] = {framing_errors[16*l +: 16], crc_errors[16*l +: 16], lock_losses[16*l +: 16], st_locked[l]};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_status
    assign snap_status[588 + 27*p +: 27] = {port_align_errors[16*p +: 16], port_stale_rows[8*p +: 8], port_pending[p], port_state[2*p +: 2]};
    assign snap_status[696 + p] = port_high_water[p];
  end

  status_snapshot u_snapshot (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .snap_req_sync (snap_req_sync),
    .snap_status   (snap_status),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data)
  );

  // Core to ring crossings
  logic core_in_reset_sync;
  logic reload_request_sync;
  logic commit_ack_sync;
  logic snap_ack_sync;

  logic core_domain_reset_sync;
  logic core_pin_reset_sync;

  sync_2ff u_sync_core_in_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (~core_rst_sync_n),
    .q     (core_domain_reset_sync)
  );

  // Watch the core reset pin as well, for the same reason
  sync_2ff u_sync_core_reset_pin (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (~core_rst_n),
    .q     (core_pin_reset_sync)
  );

  assign core_in_reset_sync = core_domain_reset_sync | core_pin_reset_sync;

  sync_2ff u_sync_reload_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (reload_request),
    .q     (reload_request_sync)
  );

  sync_2ff u_sync_commit_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  sync_2ff u_sync_snap_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // Register ring node
  ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_sync_n),
    .scan_en             (scan_en),
    .ring_rx_valid       (ring_rx_valid),
    .ring_rx_frame       (ring_rx_frame),
    .ring_tx_valid       (ring_tx_valid),
    .ring_tx_frame       (ring_tx_frame),
    .commit_ack_sync     (commit_ack_sync),
    .commit_refused      (commit_refused),
    .commit_req          (commit_req),
    .commit_data         (commit_data),
    .snap_ack_sync       (snap_ack_sync),
    .snap_data           (snap_data),
    .snap_req            (snap_req),
    .core_in_reset_sync  (core_in_reset_sync),
    .reload_request_sync (reload_request_sync)
  );

endmodule
