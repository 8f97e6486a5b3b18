// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic metastable_n;

  // Pass the raw pin through two flops
  // Neither flop has a reset, so assertion also takes two edges to reach the domain.
  always_ff @(posedge clk) begin
    metastable_n <= reset_in_n;
    reset_out_n <= metastable_n;
  end

endmodule
