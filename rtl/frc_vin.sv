// Vector stream port

module frc_vin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  // Vector stream
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,

  // Vector FIFO
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_data
);

  localparam int DEPTH = 3;

  logic        run;
  logic        beat;
  logic [63:0] beat_data;
  logic [1:0]  level;
  logic        pop;
  logic [2:0]  promised;

  // Take nothing while either domain is in reset
  assign run = rst_n && core_up;

  // Register the port
  always_ff @(posedge clk) begin
    if (!run) begin
      beat <= 1'b0;
    end else begin
      beat <= vec_valid && vec_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= vec_data;
  end

  // Raise ready only with room for every word that may still arrive
  assign pop      = fifo_valid && fifo_ready;
  assign promised = 3'(level) + 3'(beat) + 3'(vec_ready) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!run) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= promised < 3'(DEPTH);
    end
  end

  frc_port_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (run),
    .push      (beat),
    .push_data (beat_data),
    .out_valid (fifo_valid),
    .out_ready (fifo_ready),
    .out_data  (fifo_data),
    .level     (level)
  );

endmodule
