// Brackley-FRC top level

module frc
  import frc_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_n,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Vector stream
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [63:0]  vec_data,

  // Pixel stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_core_n;
  logic rst_fab_n;

  frc_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_core_n)
  );

  frc_rst_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_fab_n)
  );

  // Vector FIFO
  logic        vf_wr_valid;
  logic        vf_wr_ready;
  logic [63:0] vf_wr_data;
  logic        vf_rd_valid;
  logic        vf_rd_ready;
  logic [63:0] vf_rd_data;

  // Read data FIFO
  logic         rf_wr_valid;
  logic         rf_wr_ready;
  logic [127:0] rf_wr_data;
  logic         rf_rd_valid;
  logic         rf_rd_ready;
  logic [127:0] rf_rd_data;

  // Line request FIFO
  logic        rq_wr_valid;
  logic        rq_wr_ready;
  logic [39:0] rq_wr_data;
  logic        rq_rd_valid;
  logic        rq_rd_ready;
  logic [39:0] rq_rd_data;

  // Status crossings
  logic quiesce;
  logic quiesce_wr;
  logic quiesce_fab;
  logic axi_drained;
  logic axi_idle;
  logic rresp_err_set;
  logic rresp_err;
  logic rresp_err_clr;
  logic core_up_fab;

  frc_vin u_vin (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .core_up      (core_up_fab),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .fifo_valid   (vf_wr_valid),
    .fifo_ready   (vf_wr_ready),
    .fifo_data    (vf_wr_data)
  );

  frc_axi u_axi (
    .clk           (clk_fab),
    .rst_n         (rst_fab_n),
    .core_up       (core_up_fab),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .req_valid     (rq_rd_valid),
    .req_ready     (rq_rd_ready),
    .req_data      (rq_rd_data),
    .data_valid    (rf_wr_valid),
    .data_ready    (rf_wr_ready),
    .data          (rf_wr_data),
    .quiesce       (quiesce_fab),
    .drained       (axi_drained),
    .rresp_err_set (rresp_err_set)
  );

  frc_cdc u_cdc (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .core_up_fab   (core_up_fab),
    .vf_wr_valid   (vf_wr_valid),
    .vf_wr_ready   (vf_wr_ready),
    .vf_wr_data    (vf_wr_data),
    .vf_rd_valid   (vf_rd_valid),
    .vf_rd_ready   (vf_rd_ready),
    .vf_rd_data    (vf_rd_data),
    .rf_wr_valid   (rf_wr_valid),
    .rf_wr_ready   (rf_wr_ready),
    .rf_wr_data    (rf_wr_data),
    .rf_rd_valid   (rf_rd_valid),
    .rf_rd_ready   (rf_rd_ready),
    .rf_rd_data    (rf_rd_data),
    .rq_wr_valid   (rq_wr_valid),
    .rq_wr_ready   (rq_wr_ready),
    .rq_wr_data    (rq_wr_data),
    .rq_rd_valid   (rq_rd_valid),
    .rq_rd_ready   (rq_rd_ready),
    .rq_rd_data    (rq_rd_data),
    .quiesce       (quiesce),
    .quiesce_wr    (quiesce_wr),
    .quiesce_fab   (quiesce_fab),
    .axi_drained   (axi_drained),
    .axi_idle      (axi_idle),
    .rresp_err_set (rresp_err_set),
    .rresp_err     (rresp_err),
    .rresp_err_clr (rresp_err_clr)
  );

  // Configuration decoder
  frame_cfg_t fcfg [2];
  logic       frame_start;
  logic       frame_start_slot;
  logic       frame_done;
  logic       frame_done_slot;
  vin_item_t  vin_item;
  logic       vin_valid;
  logic       vin_ready;
  logic       reply_valid;
  logic       reply_ready;
  logic [39:0] reply_data;
  logic       vfe_drained;
  logic       clip_flag;

  frc_cfg u_cfg (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .word_valid       (vf_rd_valid),
    .word_ready       (vf_rd_ready),
    .word             (vf_rd_data),
    .item_valid       (vin_valid),
    .item_ready       (vin_ready),
    .item             (vin_item),
    .fcfg             (fcfg),
    .frame_start      (frame_start),
    .frame_start_slot (frame_start_slot),
    .frame_done       (frame_done),
    .frame_done_slot  (frame_done_slot),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data),
    .quiesce          (quiesce),
    .quiesce_wr       (quiesce_wr),
    .axi_idle         (axi_idle),
    .rresp_err        (rresp_err),
    .rresp_err_clr    (rresp_err_clr),
    .vfe_drained      (vfe_drained),
    .clip_flag        (clip_flag)
  );

  // Vector front end
  blk_item_t blk_item;
  logic      blk_valid;
  logic      blk_ready;

  frc_vfe u_vfe (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .fcfg        (fcfg),
    .in_valid    (vin_valid),
    .in_ready    (vin_ready),
    .in_item     (vin_item),
    .out_valid   (blk_valid),
    .out_ready   (blk_ready),
    .out_item    (blk_item),
    .drained     (vfe_drained),
    .clip_flag   (clip_flag)
  );

  // Band fill scheduler and band buffers
  logic        win_ready;
  logic        mc_blk_done;
  logic        seg_valid;
  logic        seg_ready;
  logic [44:0] seg_desc;
  logic        seg_done;
  logic        rd_slot;
  logic [3:0]  rd_stripe;
  logic [2:0]  rd_context;
  logic        live_valid;
  logic [4:0]  live_first_col;
  logic [8:0]  live_first_row;
  logic [4:0]  live_last_col;
  logic [8:0]  live_last_row;

  frc_fetch u_fetch (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .fcfg             (fcfg),
    .frame_start      (frame_start),
    .frame_start_slot (frame_start_slot),
    .req_valid        (rq_wr_valid),
    .req_ready        (rq_wr_ready),
    .req_data         (rq_wr_data),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_desc         (seg_desc),
    .seg_done         (seg_done),
    .rd_slot          (rd_slot),
    .rd_stripe        (rd_stripe),
    .rd_context       (rd_context),
    .live_valid       (live_valid),
    .live_first_col   (live_first_col),
    .live_first_row   (live_first_row),
    .live_last_col    (live_last_col),
    .live_last_row    (live_last_row),
    .win_ready        (win_ready),
    .mc_blk_done      (mc_blk_done)
  );

  logic       rep_rd_valid;
  band_req_t  rep_rd_req;
  logic       rep_rd_data_valid;
  band_data_t rep_rd_data;
  logic       mc_rd_valid;
  logic       mc_rd_ready;
  band_req_t  mc_rd_req;
  logic       mc_rd_data_valid;
  band_data_t mc_rd_data;

  frc_band u_band (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .fcfg           (fcfg),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_desc       (seg_desc),
    .seg_done       (seg_done),
    .rd_slot        (rd_slot),
    .rd_stripe      (rd_stripe),
    .rd_context     (rd_context),
    .live_valid     (live_valid),
    .live_first_col (live_first_col),
    .live_first_row (live_first_row),
    .live_last_col  (live_last_col),
    .live_last_row  (live_last_row),
    .fill_valid     (rf_rd_valid),
    .fill_ready     (rf_rd_ready),
    .fill_data      (rf_rd_data),
    .rep_valid      (rep_rd_valid),
    .rep_req        (rep_rd_req),
    .rep_data_valid (rep_rd_data_valid),
    .rep_data       (rep_rd_data),
    .mc_valid       (mc_rd_valid),
    .mc_ready       (mc_rd_ready),
    .mc_req         (mc_rd_req),
    .mc_data_valid  (mc_rd_data_valid),
    .mc_data        (mc_rd_data)
  );

  // Repair engine
  rep_item_t rep_item;
  logic      rep_valid;
  logic      rep_ready;

  frc_rep u_rep (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .fcfg           (fcfg),
    .in_valid       (blk_valid),
    .in_ready       (blk_ready),
    .in_item        (blk_item),
    .win_ready      (win_ready),
    .rd_valid       (rep_rd_valid),
    .rd_req         (rep_rd_req),
    .rd_data_valid  (rep_rd_data_valid),
    .rd_data        (rep_rd_data),
    .out_valid      (rep_valid),
    .out_ready      (rep_ready),
    .out_item       (rep_item)
  );

  // Compensator
  pix_item_t pix_item;
  logic      pix_item_valid;
  logic      pix_item_ready;
  logic      mc_clk;
  logic      mc_busy;

  // Run the compensator's clock while a block, a band response or any held work is there, and in reset
  if (UNIT_CLOCK_GATE) begin : g_mc_gate
    frc_clock_gate u_gate (
      .clk  (clk_core),
      .en   (!rst_core_n || rep_valid || mc_rd_data_valid || mc_busy),
      .gclk (mc_clk)
    );
  end else begin : g_mc_free
    assign mc_clk = clk_core;
  end

  frc_mc u_mc (
    .clk            (mc_clk),
    .rst_n          (rst_core_n),
    .fcfg           (fcfg),
    .in_valid       (rep_valid),
    .in_ready       (rep_ready),
    .in_item        (rep_item),
    .rd_valid       (mc_rd_valid),
    .rd_ready       (mc_rd_ready),
    .rd_req         (mc_rd_req),
    .rd_data_valid  (mc_rd_data_valid),
    .rd_data        (mc_rd_data),
    .out_valid      (pix_item_valid),
    .out_ready      (pix_item_ready),
    .out_item       (pix_item),
    .blk_done       (mc_blk_done),
    .busy           (mc_busy)
  );

  // Pixel packer
  frc_pix u_pix (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .in_valid        (pix_item_valid),
    .in_ready        (pix_item_ready),
    .in_item         (pix_item),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data),
    .frame_done      (frame_done),
    .frame_done_slot (frame_done_slot),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data)
  );

endmodule
