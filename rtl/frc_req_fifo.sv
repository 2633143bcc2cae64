// Two-clock request FIFO in flip-flops

module frc_req_fifo #(
  parameter int ADDR_W = 2,
  parameter int WIDTH  = 40
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0]  entry [DEPTH];
  logic              full;
  logic              empty;
  logic              push;
  logic              pop;
  logic [ADDR_W-1:0] wr_addr;
  logic [ADDR_W-1:0] rd_addr;
  logic [ADDR_W:0]   wr_gray;
  logic [ADDR_W:0]   rd_gray;

  // Write side
  assign wr_ready = wr_rst_n && !full;
  assign push     = wr_valid && wr_ready;

  frc_fifo_wptr #(
    .ADDR_W (ADDR_W)
  ) u_wptr (
    .clk     (wr_clk),
    .rst_n   (wr_rst_n),
    .push    (push),
    .rd_gray (rd_gray),
    .full    (full),
    .wr_addr (wr_addr),
    .wr_gray (wr_gray)
  );

  always_ff @(posedge wr_clk) begin
    if (push) begin
      entry[wr_addr] <= wr_data;
    end
  end

  // Read side. An entry is read only after its write pointer has crossed, so it is stable.
  assign rd_valid = rd_rst_n && !empty;
  assign pop      = rd_valid && rd_ready;
  assign rd_data  = entry[rd_addr];

  frc_fifo_rptr #(
    .ADDR_W (ADDR_W)
  ) u_rptr (
    .clk     (rd_clk),
    .rst_n   (rd_rst_n),
    .pop     (pop),
    .wr_gray (wr_gray),
    .empty   (empty),
    .rd_addr (rd_addr),
    .rd_gray (rd_gray)
  );

endmodule
