// Brackley-FRC package

package frc_pkg;

  // Sizing
  parameter int CANDS_PER_PASS = 2;
  parameter int NUM_CANDS      = 9;
  parameter int NUM_PASSES     = (NUM_CANDS + CANDS_PER_PASS - 1) / CANDS_PER_PASS;

  // Respin changes, both 0 at stepping A0
  parameter bit TIE_KEEP_LAST = 1'b0;
  parameter bit CLIP_FLAG     = 1'b0;

  // Picture geometry
  parameter int SAMPLE_W   = 10;
  parameter int BLOCK      = 8;
  parameter int STRIPE_W   = 256;
  parameter int REACH_X    = 32;
  parameter int REACH_Y    = 12;
  parameter int BLK_COORD_W = 9;
  parameter int SEQ_W      = 18;
  parameter int COORD_W    = 14;

  // Scan chains: 16 on clk_core, 2 on clk_fab
  parameter int SCAN_CORE_CHAINS = 16;
  parameter int SCAN_FAB_CHAINS  = 2;
  parameter int SCAN_CHAINS      = SCAN_CORE_CHAINS + SCAN_FAB_CHAINS;

  // Band read port
  parameter int BAND_RD_LAT  = 4;
  parameter int BAND_RD_SAMPLES = 10;

  // Vector stream word types
  typedef enum logic [3:0] {
    WORD_VECTOR      = 4'h1,
    WORD_WRITE       = 4'h2,
    WORD_READ        = 4'h3,
    WORD_FRAME_START = 4'h4
  } word_type_e;

  // Pixel stream tag kinds
  typedef enum logic [3:0] {
    TAG_BLOCK     = 4'h1,
    TAG_REPLY     = 4'h2,
    TAG_FRAME_END = 4'h3
  } tag_kind_e;

  // Register addresses
  parameter logic [7:0] REG_ID         = 8'h00;
  parameter logic [7:0] REG_CONTROL    = 8'h01;
  parameter logic [7:0] REG_STATUS     = 8'h02;
  parameter logic [7:0] REG_CLIP       = 8'h03;
  parameter logic [7:0] REG_PIC_SIZE   = 8'h04;
  parameter logic [7:0] REG_PHASE      = 8'h05;
  parameter logic [7:0] REG_LAMBDA     = 8'h06;
  parameter logic [7:0] REG_BLEND      = 8'h07;
  parameter logic [7:0] REG_P0_LUMA_LO = 8'h08;
  parameter logic [7:0] REG_P0_LUMA_HI = 8'h09;
  parameter logic [7:0] REG_P1_LUMA_LO = 8'h0a;
  parameter logic [7:0] REG_P1_LUMA_HI = 8'h0b;
  parameter logic [7:0] REG_P0_CHROMA_LO = 8'h0c;
  parameter logic [7:0] REG_P0_CHROMA_HI = 8'h0d;
  parameter logic [7:0] REG_P1_CHROMA_LO = 8'h0e;
  parameter logic [7:0] REG_P1_CHROMA_HI = 8'h0f;
  parameter logic [7:0] REG_STRIDE     = 8'h10;
  parameter logic [31:0] ID_VALUE      = 32'h4652_4301;

  // Motion vector in quarter pels, clamped to the frame's limits
  typedef struct packed {
    logic signed [9:0] x;
    logic signed [7:0] y;
  } mv_t;

  // Displacement in quarter pels, within the reach
  typedef struct packed {
    logic signed [8:0] x;
    logic signed [8:0] y;
  } disp_t;

  // Per-frame settings, one copy per frame slot
  typedef struct packed {
    logic [8:0]  width_blk;
    logic [8:0]  height_blk;
    logic [7:0]  phase;
    logic [8:0]  limit_x;
    logic [6:0]  limit_y;
    logic [7:0]  lambda;
    logic [3:0]  sad_shift;
    logic [3:0]  div_shift;
    logic [3:0]  occ_level;
    logic [35:0] p0_luma;
    logic [35:0] p1_luma;
    logic [35:0] p0_chroma;
    logic [35:0] p1_chroma;
    logic [11:0] stride;
  } frame_cfg_t;

  // Decoded item from the configuration decoder to the front end
  typedef struct packed {
    logic              frame_start;
    logic              slot;
    logic signed [15:0] mvx;
    logic signed [15:0] mvy;
    logic [3:0]        refdist;
    logic              intra;
  } vin_item_t;

  // Position of a block and its edge flags
  typedef struct packed {
    logic                   slot;
    logic [SEQ_W-1:0]       seq;
    logic [BLK_COORD_W-1:0] bx;
    logic [BLK_COORD_W-1:0] by;
    logic                   col_first;
    logic                   col_last;
    logic                   row_first;
    logic                   row_last;
    logic                   frame_last;
  } blk_pos_t;

  // Front end to repair engine: own and lower candidates
  typedef struct packed {
    blk_pos_t pos;
    mv_t      own;
    mv_t      lower;
  } blk_item_t;

  // Repair engine to compensator: the chosen vector
  typedef struct packed {
    blk_pos_t    pos;
    mv_t         v;
    disp_t       d0;
    disp_t       d1;
    logic [15:0] sad;
    logic [17:0] cost;
  } rep_item_t;

  // Band window read request, picture coordinates of the top-left sample of two rows
  typedef struct packed {
    logic                      chroma;
    logic signed [COORD_W-1:0] x0;
    logic signed [COORD_W-1:0] y0;
    logic signed [COORD_W-1:0] x1;
    logic signed [COORD_W-1:0] y1;
  } band_req_t;

  typedef logic [SAMPLE_W-1:0] sample_t;

  // Band window read data: two rows of ten samples for each frame
  typedef struct packed {
    sample_t [1:0][BAND_RD_SAMPLES-1:0] p0;
    sample_t [1:0][BAND_RD_SAMPLES-1:0] p1;
  } band_data_t;

  // Compensator to pixel packer: one output word
  typedef struct packed {
    logic [2:0]   row;
    logic         block_last;
    logic         frame_last;
    logic         slot;
    logic [119:0] data;
  } pix_item_t;

  // Power recovery switches, all 0 at revisions A0 and A1; revision B0 sets them (eco/b0_*.patch)
  // Each keeps every output and cycle count. Set to 0, its logic is not elaborated, so A0's netlist stays as released.
  // MACRO_CLOCK_GATE: a clock gate on each macro clock pin, enabled by a superset of that port's enable.
  // UNIT_CLOCK_GATE: a clock gate near the root of a unit's tree, open while the unit holds work or reset is asserted.
  // HOLD_IDLE_DATA: load enables on wide holding registers, and datapath inputs held still while their result is unused.
  parameter bit MACRO_CLOCK_GATE = 1'b0;
  parameter bit UNIT_CLOCK_GATE  = 1'b0;
  parameter bit HOLD_IDLE_DATA   = 1'b0;

endpackage
