// Lane deskew buffer

module deskew_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        buf_write,
  input  logic [65:0] buf_word,
  input  logic        buf_sync,
  input  logic [1:0]  mode,
  input  logic        read,
  input  logic        flush,
  input  logic        expect_sync,
  output logic [6:0]  st_count,
  output logic        st_hold,
  output logic        st_over_window,
  output logic        st_overflow,
  output logic        st_misaligned,
  output logic [65:0] rd_word,
  output logic        rd_skip
);

  localparam logic [1:0] MODE_HUNT = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;
  localparam int DEPTH = 64;
  localparam int WINDOW = 56;
  localparam logic [63:0] SKIP_PAYLOAD = 64'h1E1E_1E1E_1E1E_1E1E;

  logic        gated_clk;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  count;
  logic [2:0]  entry_flags [DEPTH];
  logic [2:0]  head_flags;
  logic        overflow_q;
  logic        read_pending;
  logic        read_mismatch;
  logic [1:0]  read_framing;
  logic [63:0] read_data;

  // Keep the clock running until the buffer is empty and the last read has landed
  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable | (count != 7'd0) | read_pending | overflow_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode mode and head
  logic hunting;
  logic running;
  logic empty;
  logic full;
  logic head_sync;

  assign hunting = mode == MODE_HUNT;
  assign running = mode == MODE_RUN;
  assign empty = count == 7'd0;
  assign full = count == 7'(DEPTH);
  assign head_flags = entry_flags[read_pointer];
  assign head_sync = head_flags[0];

  // Decide write, drop and read
  logic accept;
  logic do_write;
  logic overflow;
  logic hunt_drop;
  logic do_read;
  logic advance;
  logic discard;

  assign accept = buf_write && (hunting || running);
  // A flush frees the whole buffer, so the word written with it always fits
  assign do_write = accept && (!full || flush);
  assign overflow = accept && full && !flush;
  assign discard = flush || !(hunting || running);
  assign hunt_drop = hunting && !empty && !head_sync;
  assign do_read = running && read && !empty && !flush;
  assign advance = hunt_drop || do_read;

  // Update pointers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {5'd0, do_write};
      if (discard) begin
        read_pointer <= write_pointer;
        count <= {6'd0, do_write};
      end else begin
        read_pointer <= read_pointer + {5'd0, advance};
        count <= count + {6'd0, do_write} - {6'd0, advance};
      end
    end
  end

  // Store entry flags beside the macro
  always_ff @(posedge gated_clk) begin
    if (do_write) begin
      entry_flags[write_pointer] <= {buf_word[65:64], buf_sync};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= overflow;
    end
  end

  // Payload memory
  deskew_ram u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (do_write),
    .write_address (write_pointer),
    .write_data    (buf_word[63:0]),
    .read          (do_read),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // Issue the read with its entry flags
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_mismatch <= 1'b0;
      read_framing <= 2'd0;
    end else begin
      read_pending <= do_read;
      read_mismatch <= do_read && head_sync != expect_sync;
      if (do_read) begin
        read_framing <= head_flags[2:1];
      end
    end
  end

  // Read register
  // The skip compare runs on the macro output, so the traverse cycle after the read register carries only the flag.
  always_ff @(posedge gated_clk) begin
    rd_word <= {read_framing, read_data};
    rd_skip <= read_framing == 2'b10 && read_data == SKIP_PAYLOAD;
  end

  // Status register
  logic hold;

  assign hold = hunting && !empty && head_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_count <= 7'd0;
      st_hold <= 1'b0;
      st_over_window <= 1'b0;
      st_overflow <= 1'b0;
      st_misaligned <= 1'b0;
    end else begin
      st_count <= count;
      st_hold <= hold;
      st_over_window <= hold && count > 7'(WINDOW + 1);
      st_overflow <= overflow_q;
      st_misaligned <= read_mismatch;
    end
  end

endmodule
