// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] metastable;

  // Sample the foreign signal, then settle it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metastable <= '0;
      q <= '0;
    end else begin
      metastable <= d;
      q <= metastable;
    end
  end

endmodule
