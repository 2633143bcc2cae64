// Quiesce request and idle acknowledgement crossing

module frc_quiesce_sync (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic quiesce,
  input  logic quiesce_wr,
  output logic quiesce_fab,
  input  logic axi_drained,
  output logic axi_idle
);

  logic level;
  logic write_delay1;
  logic write_delay2;
  logic dirty;
  logic token;
  logic send;
  logic token_fab;
  logic echo1;
  logic echo2;
  logic ack;
  logic drained;
  logic ack_core;
  logic drained_core;
  logic idle;

  // Register the quiesce level for the crossing
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      level <= 1'b0;
    end else begin
      level <= quiesce;
    end
  end

  // Delay each CONTROL write by two cycles, so the level crosses ahead of its token
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_delay1 <= 1'b0;
      write_delay2 <= 1'b0;
    end else begin
      write_delay1 <= quiesce_wr;
      write_delay2 <= write_delay1;
    end
  end

  // Send one token at a time. Writes during a round trip share the next token.
  assign send = dirty && ack_core == token;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dirty <= 1'b0;
      token <= 1'b0;
    end else begin
      dirty <= write_delay2 || (dirty && !send);
      token <= token ^ send;
    end
  end

  // Follow the level in the fabric
  frc_sync u_sync_level (
    .clk (clk_fab),
    .d   (level),
    .q   (quiesce_fab)
  );

  frc_sync u_sync_token (
    .clk (clk_fab),
    .d   (token),
    .q   (token_fab)
  );

  // Echo the token three cycles late, once the drained state has seen the new level
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      echo1   <= 1'b0;
      echo2   <= 1'b0;
      ack     <= 1'b0;
      drained <= 1'b0;
    end else begin
      echo1   <= token_fab;
      echo2   <= echo1;
      ack     <= echo2;
      drained <= axi_drained;
    end
  end

  frc_sync u_sync_ack (
    .clk (clk_core),
    .d   (ack),
    .q   (ack_core)
  );

  frc_sync u_sync_drained (
    .clk (clk_core),
    .d   (drained),
    .q   (drained_core)
  );

  // Report idle only for an acknowledged token and no write on its way
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      idle <= 1'b0;
    end else begin
      idle <= quiesce && !quiesce_wr && !write_delay1 && !write_delay2 && !dirty
              && ack_core == token && drained_core;
    end
  end

  // The decoder pulses quiesce_wr in the cycle after the write, so a status read then already reads 0
  assign axi_idle = idle && !quiesce_wr;

endmodule
