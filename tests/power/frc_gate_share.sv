// Open share of each clock gate

module frc_gate_share (
  input logic clk,
  input logic en
);

  longint unsigned edges;
  longint unsigned open_edges;

  initial begin
    edges = 0;
    open_edges = 0;
  end

  // Count the edges that the gate passes, as its latch holds the enable of the low phase before them
  logic en_low;

  always @(negedge clk) begin
    en_low <= en;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (en_low) begin
      open_edges <= open_edges + 1;
    end
  end

  final begin
    $display("GATE %m open %0d of %0d edges, %0.1f%%", open_edges, edges,
             edges == 0 ? 0.0 : 100.0 * real'(open_edges) / real'(edges));
  end

endmodule

bind frc_clock_gate frc_gate_share u_share (
  .clk (clk),
  .en  (en)
);
