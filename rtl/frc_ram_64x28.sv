// Vector row macro wrapper

module frc_ram_64x28
  import frc_pkg::*;
(
  input  logic        clk,
  input  logic        clk_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic macro_clk;

  // Gate the macro clock by clk_en, which covers ce
  if (MACRO_CLOCK_GATE) begin : g_clock_gate
    frc_clock_gate u_clock_gate (
      .clk  (clk),
      .en   (clk_en),
      .gclk (macro_clk)
    );
  end else begin : g_clock_free
    logic unused_clk_en;

    assign macro_clk     = clk;
    assign unused_clk_en = clk_en;
  end

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
