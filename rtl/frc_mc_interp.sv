// Bilinear interpolation lane

module frc_mc_interp
  import frc_pkg::*;
(
  input  logic       clk,
  input  sample_t    left,
  input  sample_t    right,
  input  logic [2:0] fraction_x,
  input  logic [2:0] fraction_y,
  input  logic       hold,
  output sample_t    sample
);

  // Weigh the two samples of the row
  logic [3:0]  left_weight;
  logic [12:0] horizontal_q;
  logic [2:0]  fraction_y_q;

  assign left_weight = 4'd8 - {1'b0, fraction_x};

  always_ff @(posedge clk) begin
    horizontal_q <= 13'(left_weight * left) + 13'(fraction_x * right);
    fraction_y_q <= fraction_y;
  end

  // Keep the row, already weighed as the upper row of the next one
  // Both rows of a vertical pair come from one block, so they share the vertical fraction.
  logic [3:0]  upper_weight;
  logic [15:0] upper_q;

  assign upper_weight = 4'd8 - {1'b0, fraction_y_q};

  always_ff @(posedge clk) begin
    if (hold) begin
      upper_q <= 16'(upper_weight * horizontal_q);
    end
  end

  // Add the lower row and round
  logic [15:0] vertical;

  always_comb begin
    vertical = upper_q + 16'(fraction_y_q * horizontal_q) + 16'd32;
  end

  // Keep the sample still between rows, so that the blend lane behind it holds too
  if (HOLD_IDLE_DATA) begin : g_hold_sample
    always_ff @(posedge clk) begin
      if (hold) begin
        sample <= vertical[15:6];
      end
    end
  end else begin : g_free_sample
    always_ff @(posedge clk) begin
      sample <= vertical[15:6];
    end
  end

endmodule
