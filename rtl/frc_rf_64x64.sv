// Two-clock register file wrapper

module frc_rf_64x64
  import frc_pkg::*;
(
  input  logic        wclk,
  input  logic        wclk_en,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        rclk_en,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic macro_wclk;
  logic macro_rclk;

  // Gate each side's clock by its own enable, which covers we or re
  // The write side's gate runs on the write clock.
  if (MACRO_CLOCK_GATE) begin : g_clock_gate
    frc_clock_gate u_write_gate (
      .clk  (wclk),
      .en   (wclk_en),
      .gclk (macro_wclk)
    );

    frc_clock_gate u_read_gate (
      .clk  (rclk),
      .en   (rclk_en),
      .gclk (macro_rclk)
    );
  end else begin : g_clock_free
    logic unused_wclk_en;
    logic unused_rclk_en;

    assign macro_wclk     = wclk;
    assign macro_rclk     = rclk;
    assign unused_wclk_en = wclk_en;
    assign unused_rclk_en = rclk_en;
  end

  fakeregfile_64x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
