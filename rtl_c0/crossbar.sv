// Lane to slot crossbar

module crossbar #(
  parameter int XBAR_STAGES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [791:0]  rd_word,
  input  logic [11:0]   rd_skip,
  input  logic [3:0]    row_go,
  input  logic [3:0]    row_bank,
  input  logic [11:0]   slot_owned,
  input  logic [23:0]   slot_owner,
  input  logic [23:0]   slot_in_bank,
  input  logic [95:0]   slot_source,
  input  logic [95:0]   port_lanes,
  output logic [767:0]  slot_data,
  output logic [11:0]   slot_ctrl,
  output logic [11:0]   slot_valid,
  output logic [23:0]   slot_port
);

  localparam int LANES = 12;
  localparam int SLOTS = 12;

  // Delay row commands to the read issue and the read register
  logic [3:0] issue_go;
  logic [3:0] issue_bank;
  logic [3:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_go <= 4'd0;
      issue_bank <= 4'd0;
      read_bank <= 4'd0;
    end else begin
      issue_go <= row_go;
      issue_bank <= row_bank;
      read_bank <= issue_bank;
    end
  end

  // Lane words, skip flags and row banks at the select
  logic [65:0] lane_words [LANES];
  logic [11:0] lane_skip;
  logic [3:0]  lane_bank;

  if (XBAR_STAGES == 3) begin : g_traverse
    // Register the lengthwise bus halfway along the strip
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        lane_words[l] <= rd_word[66*l +: 66];
      end
      lane_skip <= rd_skip;
      lane_bank <= read_bank;
    end
  end else begin : g_direct
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_words[l] = rd_word[66*l +: 66];
      end
    end

    assign lane_skip = rd_skip;
    assign lane_bank = read_bank;
  end

  // Find rows in which every member shows a skip word
  logic [3:0]       skip_row;
  logic [3:0][11:0] row_lanes;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      row_lanes[p] = lane_bank[p] ? port_lanes[24*p + 12 +: 12] : port_lanes[24*p +: 12];
      skip_row[p] = &(lane_skip | ~row_lanes[p]);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        gated_clk;
    logic [1:0]  owner;
    logic        bank;
    logic        covered;
    logic [3:0]  source;
    logic        select_valid;
    logic [3:0]  select_source;
    logic [1:0]  select_port;
    logic        pick_valid;
    logic        pick_shown;
    logic [3:0]  pick_source;
    logic [1:0]  pick_port;
    logic [65:0] picked;
    logic        cross_valid;
    logic [1:0]  cross_port;
    logic        cross_ctrl;
    logic [63:0] cross_data;
    logic        slot_valid_q;
    logic [1:0]  slot_port_q;
    logic        slot_ctrl_q;
    logic [63:0] slot_data_q;

    // Gate the data registers of a slot that no map covers
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_owned[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Look up the slot tables for the row at the read register
    assign owner = slot_owner[2*s +: 2];
    assign bank = issue_bank[owner];
    assign covered = bank ? slot_in_bank[2*s + 1] : slot_in_bank[2*s];
    assign source = bank ? slot_source[8*s + 4 +: 4] : slot_source[8*s +: 4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
        select_source <= 4'd0;
        select_port <= 2'd0;
      end else begin
        select_valid <= issue_go[owner] && covered;
        select_source <= source;
        select_port <= owner;
      end
    end

    if (XBAR_STAGES == 3) begin : g_select_delay
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pick_valid <= 1'b0;
          pick_source <= 4'd0;
          pick_port <= 2'd0;
        end else begin
          pick_valid <= select_valid;
          pick_source <= select_source;
          pick_port <= select_port;
        end
      end
    end else begin : g_select_direct
      assign pick_valid = select_valid;
      assign pick_source = select_source;
      assign pick_port = select_port;
    end

    // Select the source lane and drop a row of skip words
    assign picked = lane_words[pick_source];
    assign pick_shown = pick_valid && !skip_row[pick_port];

    if (XBAR_STAGES >= 2) begin : g_cross
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cross_valid <= 1'b0;
          cross_port <= 2'd0;
        end else begin
          cross_valid <= pick_shown;
          cross_port <= pick_port;
        end
      end

      always_ff @(posedge gated_clk) begin
        cross_ctrl <= picked[65:64] == 2'b10;
        cross_data <= picked[63:0];
      end
    end else begin : g_no_cross
      assign cross_valid = pick_shown;
      assign cross_port = pick_port;
      assign cross_ctrl = picked[65:64] == 2'b10;
      assign cross_data = picked[63:0];
    end

    // Slot register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q <= 1'b0;
        slot_port_q <= 2'd0;
      end else begin
        slot_valid_q <= cross_valid;
        if (cross_valid) begin
          slot_port_q <= cross_port;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        slot_ctrl_q <= 1'b0;
        slot_data_q <= 64'd0;
      end else if (cross_valid) begin
        slot_ctrl_q <= cross_ctrl;
        slot_data_q <= cross_data;
      end
    end

    assign slot_valid[s] = slot_valid_q;
    assign slot_port[2*s +: 2] = slot_port_q;
    assign slot_ctrl[s] = slot_ctrl_q;
    assign slot_data[64*s +: 64] = slot_data_q;
  end

endmodule
