// Clock gate: the kit's integrated clock gate, behind one wrapper for every gate that the RTL places
// The gate passes a rising clock edge when en was high before it (its latch is open while clk is low).
// Its test enable is tied low here; the scan step moves it to scan_en, as for the gates that synthesis puts in,
// so every clock behind a gate runs in shift. Used only where a power switch of frc_pkg is set.

module frc_clock_gate (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  logic test_en;

  frc_tie #(.VALUE(1'b0)) u_test_tie (
    .value(test_en)
  );

  ICGx2_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (en),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
