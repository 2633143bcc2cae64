// Macro clock gate checks

`timescale 1ns/1ps

// One gated macro clock pin
// At every edge of the free clock where the port enable is high, the gate's enable must be high and the
// macro's clock pin must rise at the same time. The counts give the share of edges that the gate passes.
module frc_macro_gate_side (
  input logic clk,
  input logic gclk,
  input logic port_en,
  input logic gate_en
);

  longint edges;
  longint passed;
  longint enabled;
  realtime edge_time;
  realtime gated_time;
  bit      wanted;

  // Judge the enables at the free clock's edge, before any register behind it changes
  always @(posedge clk) begin
    edges++;
    edge_time = $realtime;
    wanted = (port_en === 1'b1);
    if (wanted) begin
      enabled++;
      if (gate_en !== 1'b1) begin
        $error("%m: port enable high at %0.3f ns without the gate's enable", $realtime);
      end
    end
  end

  always @(posedge gclk) begin
    passed++;
    gated_time = $realtime;
  end

  // Check in the low phase that the macro pin rose with the edge
  always @(negedge clk) begin
    if (wanted && gated_time != edge_time) begin
      $error("%m: port enable high at %0.3f ns and the macro clock pin did not rise", edge_time);
    end
    wanted = 1'b0;
  end

  final begin
    $display("gate: %m edges %0d passed %0d enabled %0d", edges, passed, enabled);
  end

endmodule

bind frc_ram_256x128 frc_macro_gate_side u_gate_check (
  .clk     (clk),
  .gclk    (macro_clk),
  .port_en (ce),
  .gate_en (clk_en)
);

bind frc_ram_64x28 frc_macro_gate_side u_gate_check (
  .clk     (clk),
  .gclk    (macro_clk),
  .port_en (ce),
  .gate_en (clk_en)
);

bind frc_rf_64x64 frc_macro_gate_side u_write_gate_check (
  .clk     (wclk),
  .gclk    (macro_wclk),
  .port_en (we),
  .gate_en (wclk_en)
);

bind frc_rf_64x64 frc_macro_gate_side u_read_gate_check (
  .clk     (rclk),
  .gclk    (macro_rclk),
  .port_en (re),
  .gate_en (rclk_en)
);
