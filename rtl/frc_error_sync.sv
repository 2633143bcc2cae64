// Read error crossing

module frc_error_sync (
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic err_set,
  output logic err,
  input  logic err_clr
);

  logic pending;
  logic request;
  logic raise;
  logic ack_fab;
  logic request_core;
  logic ack;
  logic event_core;

  // Collect errors while a request is on its way
  assign raise = pending && !request && !ack_fab;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= err_set || (pending && !raise);
      request <= raise || (request && !ack_fab);
    end
  end

  frc_sync u_sync_request (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  // Acknowledge by echoing the request
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_core;
    end
  end

  frc_sync u_sync_ack (
    .clk (clk_fab),
    .d   (ack),
    .q   (ack_fab)
  );

  // Keep the sticky bit in the core. A new error wins over a clear in the same cycle.
  assign event_core = request_core && !ack;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      err <= 1'b0;
    end else begin
      err <= event_core || (err && !err_clr);
    end
  end

endmodule
