// Band line ring slot

module frc_band_ring (
  input  logic [10:0] value,
  input  logic        carry,
  output logic [4:0]  slot
);

  // Take value + carry modulo 17, using 256 = 1 and 16 = -1 modulo 17
  logic signed [6:0] sum;

  always_comb begin
    sum = 7'(value[3:0]) - 7'(value[7:4]) + 7'(value[10:8]) + 7'(carry);
    if (sum < 0) begin
      sum = sum + 7'sd17;
    end else if (sum >= 7'sd17) begin
      sum = sum - 7'sd17;
    end
    slot = sum[4:0];
  end

endmodule
