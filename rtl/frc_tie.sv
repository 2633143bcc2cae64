// Tie cell

module frc_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Instantiate the kit's cell, so that synthesis keeps the net and does not fold the constant into its loads.
  // A metal-only change can then move the loads to another tie.
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_cell (
      .H(value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_cell (
      .L(value)
    );
  end

endmodule
