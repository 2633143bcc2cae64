// Behavioural model of the kit's integrated clock gate (latch before an AND, rising-edge clock)
// Written from the cell's Liberty function: GCLK = CLK and the latched (ENA or SE), the latch open while CLK is low.

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
