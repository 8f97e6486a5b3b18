// Deskew buffer memory

module deskew_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in a cycle that uses it
  // The register file does nothing on an edge whose enable is low, so a port clock held low in those cycles
  // changes no output and saves the energy of both clock pin edges.
  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
