// Clock domain crossings

module frc_cdc (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  output logic         core_up_fab,

  // Vector FIFO
  input  logic         vf_wr_valid,
  output logic         vf_wr_ready,
  input  logic [63:0]  vf_wr_data,
  output logic         vf_rd_valid,
  input  logic         vf_rd_ready,
  output logic [63:0]  vf_rd_data,

  // Read data FIFO
  input  logic         rf_wr_valid,
  output logic         rf_wr_ready,
  input  logic [127:0] rf_wr_data,
  output logic         rf_rd_valid,
  input  logic         rf_rd_ready,
  output logic [127:0] rf_rd_data,

  // Line request FIFO
  input  logic         rq_wr_valid,
  output logic         rq_wr_ready,
  input  logic [39:0]  rq_wr_data,
  output logic         rq_rd_valid,
  input  logic         rq_rd_ready,
  output logic [39:0]  rq_rd_data,

  // Status
  input  logic         quiesce,
  input  logic         quiesce_wr,
  output logic         quiesce_fab,
  input  logic         axi_drained,
  output logic         axi_idle,
  input  logic         rresp_err_set,
  output logic         rresp_err,
  input  logic         rresp_err_clr
);

  logic core_alive;
  logic fab_alive;
  logic core_seen_fab;
  logic fab_seen_core;
  logic run_fab;
  logic run_core;

  // Hold both sides of every crossing in reset until both domains are up and each knows it
  frc_up_link u_link_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .peer_alive (fab_alive),
    .peer_view  (fab_seen_core),
    .alive      (core_alive),
    .peer_up    (core_seen_fab),
    .run        (run_core)
  );

  frc_up_link u_link_fab (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .peer_alive (core_alive),
    .peer_view  (core_seen_fab),
    .alive      (fab_alive),
    .peer_up    (fab_seen_core),
    .run        (run_fab)
  );

  assign core_up_fab = run_fab;

  // Vector FIFO
  logic       vf_full;
  logic       vf_push;
  logic [5:0] vf_wr_addr;
  logic [6:0] vf_wr_gray;
  logic [6:0] vf_rd_gray;
  logic       vf_re;
  logic [5:0] vf_rd_addr;
  logic [63:0] vf_mem_data;

  assign vf_wr_ready = run_fab && !vf_full;
  assign vf_push     = vf_wr_valid && vf_wr_ready;

  frc_fifo_wptr #(
    .ADDR_W (6)
  ) u_vf_wptr (
    .clk     (clk_fab),
    .rst_n   (run_fab),
    .push    (vf_push),
    .rd_gray (vf_rd_gray),
    .full    (vf_full),
    .wr_addr (vf_wr_addr),
    .wr_gray (vf_wr_gray)
  );

  // Open each gate on its port's own enable
  // Each is an AND of a pointer compare and a few register outputs, three levels deep, so it meets the setup.
  logic vf_write_clock_en;
  logic vf_read_clock_en;

  if (frc_pkg::MACRO_CLOCK_GATE) begin : g_vf_clock_en
    assign vf_write_clock_en = vf_push;
    assign vf_read_clock_en  = vf_re;
  end else begin : g_vf_clock_free
    assign vf_write_clock_en = 1'b1;
    assign vf_read_clock_en  = 1'b1;
  end

  frc_rf_64x64 u_fifo_v (
    .wclk  (clk_fab),
    .we    (vf_push),
    .wclk_en (vf_write_clock_en),
    .waddr (vf_wr_addr),
    .wdata (vf_wr_data),
    .rclk  (clk_core),
    .re    (vf_re),
    .rclk_en (vf_read_clock_en),
    .raddr (vf_rd_addr),
    .rdata (vf_mem_data)
  );

  frc_fifo_fetch #(
    .ADDR_W (6),
    .WIDTH  (64)
  ) u_vf_fetch (
    .clk      (clk_core),
    .rst_n    (run_core),
    .wr_gray  (vf_wr_gray),
    .rd_gray  (vf_rd_gray),
    .mem_re   (vf_re),
    .mem_addr (vf_rd_addr),
    .mem_data (vf_mem_data),
    .rd_valid (vf_rd_valid),
    .rd_ready (vf_rd_ready),
    .rd_data  (vf_rd_data)
  );

  // Read data FIFO on two macros with shared pointers
  logic         rf_full;
  logic         rf_push;
  logic [5:0]   rf_wr_addr;
  logic [6:0]   rf_wr_gray;
  logic [6:0]   rf_rd_gray;
  logic         rf_re;
  logic [5:0]   rf_rd_addr;
  logic [127:0] rf_mem_data;

  assign rf_wr_ready = run_fab && !rf_full;
  assign rf_push     = rf_wr_valid && rf_wr_ready;

  frc_fifo_wptr #(
    .ADDR_W (6)
  ) u_rf_wptr (
    .clk     (clk_fab),
    .rst_n   (run_fab),
    .push    (rf_push),
    .rd_gray (rf_rd_gray),
    .full    (rf_full),
    .wr_addr (rf_wr_addr),
    .wr_gray (rf_wr_gray)
  );

  // Open the gates of both macros as for the vector FIFO
  logic rf_write_clock_en;
  logic rf_read_clock_en;

  if (frc_pkg::MACRO_CLOCK_GATE) begin : g_rf_clock_en
    assign rf_write_clock_en = rf_push;
    assign rf_read_clock_en  = rf_re;
  end else begin : g_rf_clock_free
    assign rf_write_clock_en = 1'b1;
    assign rf_read_clock_en  = 1'b1;
  end

  frc_rf_64x64 u_fifo_r0 (
    .wclk  (clk_fab),
    .we    (rf_push),
    .wclk_en (rf_write_clock_en),
    .waddr (rf_wr_addr),
    .wdata (rf_wr_data[63:0]),
    .rclk  (clk_core),
    .re    (rf_re),
    .rclk_en (rf_read_clock_en),
    .raddr (rf_rd_addr),
    .rdata (rf_mem_data[63:0])
  );

  frc_rf_64x64 u_fifo_r1 (
    .wclk  (clk_fab),
    .we    (rf_push),
    .wclk_en (rf_write_clock_en),
    .waddr (rf_wr_addr),
    .wdata (rf_wr_data[127:64]),
    .rclk  (clk_core),
    .re    (rf_re),
    .rclk_en (rf_read_clock_en),
    .raddr (rf_rd_addr),
    .rdata (rf_mem_data[127:64])
  );

  frc_fifo_fetch #(
    .ADDR_W (6),
    .WIDTH  (128)
  ) u_rf_fetch (
    .clk      (clk_core),
    .rst_n    (run_core),
    .wr_gray  (rf_wr_gray),
    .rd_gray  (rf_rd_gray),
    .mem_re   (rf_re),
    .mem_addr (rf_rd_addr),
    .mem_data (rf_mem_data),
    .rd_valid (rf_rd_valid),
    .rd_ready (rf_rd_ready),
    .rd_data  (rf_rd_data)
  );

  // Line request FIFO, core to fabric
  frc_req_fifo #(
    .ADDR_W (2),
    .WIDTH  (40)
  ) u_rq (
    .wr_clk   (clk_core),
    .wr_rst_n (run_core),
    .wr_valid (rq_wr_valid),
    .wr_ready (rq_wr_ready),
    .wr_data  (rq_wr_data),
    .rd_clk   (clk_fab),
    .rd_rst_n (run_fab),
    .rd_valid (rq_rd_valid),
    .rd_ready (rq_rd_ready),
    .rd_data  (rq_rd_data)
  );

  // Status crossings
  frc_quiesce_sync u_quiesce (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .quiesce     (quiesce),
    .quiesce_wr  (quiesce_wr),
    .quiesce_fab (quiesce_fab),
    .axi_drained (axi_drained),
    .axi_idle    (axi_idle)
  );

  frc_error_sync u_error (
    .clk_fab    (clk_fab),
    .rst_fab_n  (run_fab),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .err_set    (rresp_err_set),
    .err        (rresp_err),
    .err_clr    (rresp_err_clr)
  );

endmodule
