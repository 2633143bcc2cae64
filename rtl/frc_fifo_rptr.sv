// Two-clock FIFO read pointer

module frc_fifo_rptr #(
  parameter int ADDR_W = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pop,
  input  logic [ADDR_W:0] wr_gray,
  output logic            empty,
  output logic [ADDR_W-1:0] rd_addr,
  output logic [ADDR_W:0] rd_gray
);

  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] wr_gray_sync;

  // Synchronize the write pointer
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_sync
    frc_sync u_sync (
      .clk (clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  // Advance the pointer
  assign rd_bin_next = rd_bin + (ADDR_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign empty   = rd_gray == wr_gray_sync;
  assign rd_addr = rd_bin[ADDR_W-1:0];

  // Check underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && empty)) else $error("frc_fifo_rptr: pop while empty");
    end
  end

endmodule
