// Two-clock FIFO write pointer

module frc_fifo_wptr #(
  parameter int ADDR_W = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  logic [ADDR_W:0] rd_gray,
  output logic            full,
  output logic [ADDR_W-1:0] wr_addr,
  output logic [ADDR_W:0] wr_gray
);

  logic [ADDR_W:0] wr_bin;
  logic [ADDR_W:0] wr_bin_next;
  logic [ADDR_W:0] rd_gray_sync;

  // Synchronize the read pointer
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_sync
    frc_sync u_sync (
      .clk (clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

  // Advance the pointer
  assign wr_bin_next = wr_bin + (ADDR_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Full when the pointers differ only in the two top bits
  assign full    = wr_gray == {~rd_gray_sync[ADDR_W:ADDR_W-1], rd_gray_sync[ADDR_W-2:0]};
  assign wr_addr = wr_bin[ADDR_W-1:0];

  // Check overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full)) else $error("frc_fifo_wptr: push while full");
    end
  end

endmodule
