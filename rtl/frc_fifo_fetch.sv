// Two-clock FIFO read side with prefetch

module frc_fifo_fetch #(
  parameter int ADDR_W = 6,
  parameter int WIDTH  = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [ADDR_W:0]   wr_gray,
  output logic [ADDR_W:0]   rd_gray,
  output logic              mem_re,
  output logic [ADDR_W-1:0] mem_addr,
  input  logic [WIDTH-1:0]  mem_data,
  output logic              rd_valid,
  input  logic              rd_ready,
  output logic [WIDTH-1:0]  rd_data
);

  logic             empty;
  logic             macro_valid;
  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic [1:0]       held;
  logic             pop;
  logic             take;

  frc_fifo_rptr #(
    .ADDR_W (ADDR_W)
  ) u_rptr (
    .clk     (clk),
    .rst_n   (rst_n),
    .pop     (mem_re),
    .wr_gray (wr_gray),
    .empty   (empty),
    .rd_addr (mem_addr),
    .rd_gray (rd_gray)
  );

  // Count words held in the macro output and the two registers
  assign held = 2'(head_valid) + 2'(tail_valid) + 2'(macro_valid);

  // Read the macro only when the word has a place to go
  assign mem_re = rst_n && !empty && held != 2'd3;

  // Hand out the head register
  assign pop  = head_valid && rd_ready;
  assign take = macro_valid && !(head_valid && tail_valid && !pop);

  // The macro holds its output while no read is issued, so it serves as the third place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= mem_re || (macro_valid && !take);
    end
  end

  // Move words toward the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid || take;
      tail_valid <= tail_valid && take;
    end else if (!head_valid) begin
      head_valid <= take;
    end else if (!tail_valid) begin
      tail_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= tail_valid ? tail_data : mem_data;
    end else if (!head_valid) begin
      head_data <= mem_data;
    end

    if (pop ? (tail_valid && take) : (head_valid && !tail_valid)) begin
      tail_data <= mem_data;
    end
  end

  assign rd_valid = head_valid;
  assign rd_data  = head_data;

  // Check the holding places
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tail_valid && !head_valid)) else $error("frc_fifo_fetch: tail without head");
      assert (!(macro_valid && !take && mem_re)) else $error("frc_fifo_fetch: macro output overwritten");
    end
  end

endmodule
