// Blend lane

module frc_mc_blend
  import frc_pkg::*;
(
  input  logic       clk,
  input  sample_t    earlier,
  input  sample_t    later,
  input  logic [8:0] weight,
  output sample_t    blended
);

  // Take the difference of the two frames
  sample_t            base_q;
  logic signed [10:0] difference_q;
  logic [8:0]         weight_q;

  always_ff @(posedge clk) begin
    base_q       <= earlier;
    difference_q <= signed'({1'b0, later}) - signed'({1'b0, earlier});
    weight_q     <= weight;
  end

  // Add the weighted difference and round
  logic signed [19:0] total;

  always_comb begin
    total = signed'({2'b0, base_q, 8'h80}) + signed'({1'b0, weight_q}) * difference_q;
  end

  assign blended = total[17:8];

endmodule
