// Reset handshake with the other clock domain

module frc_up_link (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_alive,
  input  logic peer_view,
  output logic alive,
  output logic peer_up,
  output logic run
);

  logic echo;
  logic waiting;

  // See the other domain's state and its view of this one
  frc_sync u_sync_peer (
    .clk (clk),
    .d   (peer_alive),
    .q   (peer_up)
  );

  frc_sync u_sync_echo (
    .clk (clk),
    .d   (peer_view),
    .q   (echo)
  );

  // Stay down after a reset until the other domain has seen it, however short it was
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
    end else if (!echo) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= !waiting;
    end
  end

  // Run once both domains are up and each knows it
  assign run = rst_n && alive && echo && peer_up;

endmodule
