// Reset synchronizer

module frc_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges of the reset pass through two flops, since the kit's scan flops have no asynchronous reset
  frc_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
