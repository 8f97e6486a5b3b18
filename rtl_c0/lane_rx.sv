// Lane receiver

module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic [11:0] mf_length,
  input  logic [66:0] in_word,
  input  logic        in_valid,
  output logic        buf_write,
  output logic [65:0] buf_word,
  output logic        buf_sync,
  output logic        locked,
  output logic [15:0] crc_errors,
  output logic [15:0] lock_losses,
  output logic [15:0] framing_errors
);

  localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [5:0] STATE_TYPE = 6'b001010;
  localparam logic [5:0] DIAG_TYPE = 6'b011001;
  localparam logic [31:0] CRC_POLY = 32'h1EDC_6F41;

  typedef logic [63:0][57:0] keystream_table_t;
  typedef logic [57:0][57:0] state_table_t;
  typedef logic [31:0][95:0] crc_table_t;

  // Keystream of one word as XOR masks over the 58 state bits
  function automatic keystream_table_t keystream_table();
    state_table_t shift;
    keystream_table_t rows;
    logic [57:0] feedback;
    for (int j = 0; j < 58; j++) begin
      shift[j] = 58'd1 << j;
    end
    for (int k = 63; k >= 0; k--) begin
      feedback = shift[57] ^ shift[38];
      rows[k] = feedback;
      for (int j = 57; j > 0; j--) begin
        shift[j] = shift[j-1];
      end
      shift[0] = feedback;
    end
    return rows;
  endfunction

  // Scrambler state after one word as XOR masks over the 58 state bits
  function automatic state_table_t next_state_table();
    state_table_t shift;
    logic [57:0] feedback;
    for (int j = 0; j < 58; j++) begin
      shift[j] = 58'd1 << j;
    end
    for (int k = 63; k >= 0; k--) begin
      feedback = shift[57] ^ shift[38];
      for (int j = 57; j > 0; j--) begin
        shift[j] = shift[j-1];
      end
      shift[0] = feedback;
    end
    return shift;
  endfunction

  // CRC after one word as XOR masks over {crc[31:0], word[63:0]}
  function automatic crc_table_t crc_table();
    crc_table_t rows;
    logic [95:0] feedback;
    for (int i = 0; i < 32; i++) begin
      rows[i] = 96'd1 << (64 + i);
    end
    for (int k = 63; k >= 0; k--) begin
      feedback = rows[31] ^ (96'd1 << k);
      for (int i = 31; i > 0; i--) begin
        rows[i] = CRC_POLY[i] ? rows[i-1] ^ feedback : rows[i-1];
      end
      rows[0] = feedback;
    end
    return rows;
  endfunction

  localparam keystream_table_t KEYSTREAM = keystream_table();
  localparam state_table_t NEXT_STATE = next_state_table();
  localparam crc_table_t CRC_STEP = crc_table();

  logic        gated_clk;
  logic        busy;
  logic        in_valid_q;
  logic [66:0] in_word_q;
  logic        recv_valid;
  logic [1:0]  recv_framing;
  logic [63:0] recv_payload;
  logic        recv_sync;
  logic        recv_state;
  logic        recv_diag;
  logic        after_sync;
  logic        state_position;
  logic [57:0] scrambler;
  logic        locked_q;
  logic [1:0]  candidate;
  logic [1:0]  misses;
  logic [11:0] remaining;
  logic [31:0] crc;
  logic        crc_fail_q;
  logic        lock_lost_q;
  logic        framing_fail_q;

  // Keep the clock running until the lane has drained after a disable
  assign busy = in_valid_q | recv_valid | locked_q | (candidate != 2'd0) | crc_fail_q | lock_lost_q | framing_fail_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture lane pins
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid & lane_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      in_word_q <= in_word;
    end
  end

  // Undo inversion and classify
  logic [63:0] raw_payload;
  logic [1:0]  raw_framing;
  logic        raw_control;
  logic        raw_sync;
  logic        raw_state;
  logic        raw_scrambled;
  logic [63:0] keystream;
  logic [57:0] scrambler_next;
  logic [63:0] clear_payload;

  assign raw_payload = in_word_q[66] ? ~in_word_q[63:0] : in_word_q[63:0];
  assign raw_framing = in_word_q[65:64];
  assign raw_control = raw_framing == 2'b10;
  assign raw_sync = raw_control && raw_payload == SYNC_WORD;
  // Take the state word only at the state position
  // A scrambled skip or diagnostic word can show the state type in its top bits. While locked,
  // the position counter marks position 1 even when the sync word before it was damaged.
  assign raw_state = state_position && raw_control && raw_payload[63:58] == STATE_TYPE;
  assign raw_scrambled = !raw_sync && !raw_state;

  // Descramble one word
  for (genvar k = 0; k < 64; k++) begin : g_keystream
    assign keystream[k] = ^(scrambler & KEYSTREAM[k]);
  end

  for (genvar j = 0; j < 58; j++) begin : g_scrambler
    assign scrambler_next[j] = ^(scrambler & NEXT_STATE[j]);
  end

  assign clear_payload = raw_scrambled ? raw_payload ^ keystream : raw_payload;

  // Note a sync word for the next word
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      after_sync <= 1'b0;
    end else if (in_valid_q) begin
      after_sync <= raw_sync;
    end
  end

  // Advance or reseed the descrambler
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scrambler <= '0;
    end else if (in_valid_q && raw_state) begin
      scrambler <= raw_payload[57:0];
    end else if (in_valid_q && raw_scrambled) begin
      scrambler <= scrambler_next;
    end
  end

  // Receive register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      recv_valid <= 1'b0;
    end else begin
      recv_valid <= in_valid_q & lane_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid_q) begin
      recv_framing <= raw_framing;
      recv_payload <= clear_payload;
      recv_sync <= raw_sync;
      recv_state <= raw_state;
      recv_diag <= raw_control && clear_payload[63:58] == DIAG_TYPE;
    end
  end

  // Track metaframe position
  logic        live;
  logic        at_boundary;
  logic        tracking;
  logic        lock_gain;
  logic        lock_loss;
  logic [11:0] metaframe_last;

  assign live = recv_valid & lane_enable;
  assign at_boundary = remaining == 12'd0;
  assign tracking = locked_q || candidate != 2'd0;
  assign lock_gain = live && !locked_q && candidate == 2'd3 && at_boundary && recv_sync;
  assign lock_loss = live && locked_q && at_boundary && !recv_sync && misses == 2'd3;
  assign metaframe_last = mf_length - 12'd1;

  // Mark the state position of the word in the input register
  // It follows a live word at the boundary. With no live word in the receive register, the counter
  // already points at it.
  logic position_one;

  assign position_one = live ? at_boundary : remaining == metaframe_last;
  assign state_position = (locked_q && !lock_loss) ? position_one : after_sync;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !lane_enable) begin
      locked_q <= 1'b0;
      candidate <= 2'd0;
      misses <= 2'd0;
      remaining <= 12'd0;
    end else if (live) begin
      if (locked_q) begin
        if (!at_boundary) begin
          remaining <= remaining - 12'd1;
        end else begin
          remaining <= metaframe_last;
          if (recv_sync) begin
            misses <= 2'd0;
          end else if (misses == 2'd3) begin
            locked_q <= 1'b0;
            misses <= 2'd0;
          end else begin
            misses <= misses + 2'd1;
          end
        end
      end else if (candidate != 2'd0 && at_boundary) begin
        remaining <= metaframe_last;
        if (!recv_sync) begin
          candidate <= 2'd0;
        end else if (candidate == 2'd3) begin
          locked_q <= 1'b1;
          candidate <= 2'd0;
          misses <= 2'd0;
        end else begin
          candidate <= candidate + 2'd1;
        end
      end else if (recv_sync) begin
        candidate <= 2'd1;
        remaining <= metaframe_last;
      end else if (tracking) begin
        remaining <= remaining - 12'd1;
      end
    end
  end

  assign locked = locked_q;

  // Write locked words to the buffer
  assign buf_write = (live && locked_q && !lock_loss) || lock_gain;
  assign buf_word = {recv_framing, recv_payload};
  assign buf_sync = recv_sync;

  // Run the metaframe CRC
  logic [63:0] crc_word;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        crc_fail;

  assign crc_word[63:58] = recv_payload[63:58];
  assign crc_word[57:32] = recv_state ? 26'd0 : recv_payload[57:32];
  assign crc_word[31:0] = (recv_state || recv_diag) ? 32'd0 : recv_payload[31:0];
  assign crc_base = recv_sync ? 32'hFFFF_FFFF : crc;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    assign crc_next[i] = ^({crc_base, crc_word} & CRC_STEP[i]);
  end

  assign crc_fail = live && locked_q && recv_diag && crc_next != recv_payload[31:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      crc <= 32'hFFFF_FFFF;
    end else if (live) begin
      crc <= crc_next;
    end
  end

  // Count errors one cycle after detection
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      crc_fail_q <= 1'b0;
      lock_lost_q <= 1'b0;
      framing_fail_q <= 1'b0;
    end else begin
      crc_fail_q <= crc_fail;
      lock_lost_q <= lock_loss;
      framing_fail_q <= live && (recv_framing == 2'b00 || recv_framing == 2'b11);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      crc_errors <= 16'd0;
      lock_losses <= 16'd0;
      framing_errors <= 16'd0;
    end else begin
      crc_errors <= crc_errors + {15'd0, crc_fail_q};
      lock_losses <= lock_losses + {15'd0, lock_lost_q};
      framing_errors <= framing_errors + {15'd0, framing_fail_q};
    end
  end

endmodule
