// Repair engine

module frc_rep
  import frc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  frame_cfg_t fcfg [2],
  input  logic       in_valid,
  output logic       in_ready,
  input  blk_item_t  in_item,
  input  logic       win_ready,
  output logic       rd_valid,
  output band_req_t  rd_req,
  input  logic       rd_data_valid,
  input  band_data_t rd_data,
  output logic       out_valid,
  input  logic       out_ready,
  output rep_item_t  out_item
);

  // Candidate numbers in scoring order
  localparam int CAND_D  = 0;
  localparam int CAND_U  = 1;
  localparam int CAND_UR = 2;
  localparam int CAND_L  = 3;
  localparam int CAND_B  = 4;
  localparam int CAND_Z  = 5;
  localparam int CAND_R1 = 6;
  localparam int CAND_R3 = 8;

  // Refinements read one shared window, up to one lane each
  localparam int REFINES    = CAND_R3 - CAND_R1 + 1;
  localparam int GROUP      = (CANDS_PER_PASS < REFINES) ? CANDS_PER_PASS : REFINES;
  localparam int GROUPS     = (REFINES + GROUP - 1) / GROUP;
  localparam int LAST_GROUP = CAND_R1 + (GROUPS - 1) * GROUP;

  // Candidates read ahead for the next block, and those on the chain
  localparam logic [NUM_CANDS-1:0] AHEAD_MASK = NUM_CANDS'((1 << CAND_D) | (1 << CAND_U) | (1 << CAND_UR)
                                                          | (1 << CAND_B) | (1 << CAND_Z));
  localparam logic [NUM_CANDS-1:0] CHAIN_MASK = NUM_CANDS'((1 << CAND_L) | (1 << CAND_R1)
                                                          | (1 << (CAND_R1 + GROUP))
                                                          | (1 << LAST_GROUP));

  localparam int ROW_READS = 5;

  // Cycles from the start of a chain read to the start of the next one.
  // Reads for the next block may not start in the four cycles before, so that
  // the block-to-block loop never waits for the port.
  // Each span holds one band read latency.
  localparam int NEXT_AFTER_L  = 19 + BAND_RD_LAT;
  localparam int NEXT_AFTER_R3 = 16 + BAND_RD_LAT;

  localparam int LOOP_LIMIT = 10;

  localparam int TAG_W = 5;

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [15:0] y;
  } prod_t;

  // Window offsets of one lane inside a shared window
  typedef struct packed {
    logic       ox0;
    logic       oy0;
    logic       ox1;
    logic       oy1;
  } offset_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] index;
    logic [1:0] fx0;
    logic [1:0] fy0;
    logic [1:0] fx1;
    logic [1:0] fy1;
    offset_t    offset;
  } lane_tag_t;

  typedef struct packed {
    logic                                first;
    logic                                last;
    logic                                ctx;
    lane_tag_t [CANDS_PER_PASS-1:0]      lane;
  } beat_tag_t;

  // Displacement into P0: -((p + 128) >>> 8), one adder with carry in
  function automatic disp_t disp0_of(prod_t p);
    disp_t      d;
    logic [9:0] high_x;
    logic [7:0] high_y;
    high_x = p.x[17:8];
    high_y = p.y[15:8];
    d.x = 9'(~high_x + {9'b0, !p.x[7]});
    d.y = 9'({~high_y[7], ~high_y} + {8'b0, !p.y[7]});
    return d;
  endfunction

  // Displacement into P1: v - ((p + 128) >>> 8)
  function automatic disp_t disp1_of(mv_t v, prod_t p);
    disp_t      d;
    logic [9:0] high_x;
    logic [7:0] high_y;
    high_x = p.x[17:8];
    high_y = p.y[15:8];
    d.x = 9'(v.x + ~high_x + {9'b0, !p.x[7]});
    d.y = 9'({v.y[7], v.y} + {~high_y[7], ~high_y} + {8'b0, !p.y[7]});
    return d;
  endfunction

  function automatic logic signed [9:0] median3_x(logic signed [9:0] a, logic signed [9:0] b,
                                                 logic signed [9:0] c);
    logic signed [9:0] low;
    logic signed [9:0] high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low) begin
      return low;
    end else if (c > high) begin
      return high;
    end
    return c;
  endfunction

  function automatic logic signed [7:0] median3_y(logic signed [7:0] a, logic signed [7:0] b,
                                                 logic signed [7:0] c);
    logic signed [7:0] low;
    logic signed [7:0] high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low) begin
      return low;
    end else if (c > high) begin
      return high;
    end
    return c;
  endfunction

  function automatic logic in_limits(mv_t v, frame_cfg_t cfg);
    return (11'(v.x) <= signed'({2'b0, cfg.limit_x})) && (11'(v.x) >= -signed'({2'b0, cfg.limit_x}))
        && (9'(v.y) <= signed'({2'b0, cfg.limit_y})) && (9'(v.y) >= -signed'({2'b0, cfg.limit_y}));
  endfunction

  // Block contexts: the current block and the next one
  logic                 ctx_valid [2];
  blk_pos_t             ctx_pos   [2];
  logic                 armed     [2];
  logic                 cur;
  logic                 nxt;
  logic                 load_ctx;

  assign nxt = !cur;

  // Candidate tables
  mv_t                  cand_v    [2][NUM_CANDS];
  prod_t                cand_p    [2][NUM_CANDS];
  disp_t                cand_d0   [2][NUM_CANDS];
  disp_t                cand_d1   [2][NUM_CANDS];
  logic [15:0]          cand_sad  [2][NUM_CANDS];
  logic [NUM_CANDS-1:0] v_known   [2];
  logic [NUM_CANDS-1:0] prep_sent [2];
  logic [NUM_CANDS-1:0] cand_ok   [2];
  logic [NUM_CANDS-1:0] issued    [2];
  logic [NUM_CANDS-1:0] sad_ok    [2];
  logic [1:0]           upper_sent [2];

  // Settings of the current block's frame
  frame_cfg_t           cfg_cur;

  assign cfg_cur = fcfg[ctx_pos[cur].slot];

  // Accept a block, never while in reset
  logic in_take;
  logic up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else begin
      up <= 1'b1;
    end
  end

  assign in_ready = up && !ctx_valid[load_ctx];
  assign in_take  = in_valid && in_ready;

  // Window credits
  logic [7:0] credits;
  logic       arm_cur;
  logic       arm_nxt;

  assign arm_cur = ctx_valid[cur] && !armed[cur] && (credits != 0);
  assign arm_nxt = ctx_valid[nxt] && !armed[nxt] && armed[cur] && (credits != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {7'b0, win_ready} - {7'b0, arm_cur || arm_nxt};
    end
  end

  // Finish the current block
  logic finish;
  logic fin_ready;

  // The output register must be empty, so the compensator's ready does not reach the loop
  assign finish = fin_ready && !out_valid;

  // Upper row reads
  logic       upper_dep [2];
  logic       upper_want [2];
  logic       near_end;
  logic       upper_ctx;
  logic       upper_go;
  logic       upper_index;
  logic       upper_read;
  logic       upper_read_ctx;
  logic       upper_read_index;
  logic       upper_cap;
  logic       upper_cap_ctx;
  logic       upper_cap_index;
  logic [27:0] upper_cap_data;
  logic [27:0] vrow_rdata;
  logic [5:0]  vrow_addr;

  // Upper-right of a stripe's first block is the previous block when the stripe is two wide,
  // and the upper block is when it is one wide, so those reads wait for it to finish.
  assign near_end = in_item.pos.col_first && !in_item.pos.row_first
                    && (fcfg[in_item.pos.slot].width_blk - in_item.pos.bx <= 9'd2);

  always_ff @(posedge clk) begin
    if (in_take) begin
      upper_dep[load_ctx] <= near_end;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      upper_want[e] = ctx_valid[e] && ((~upper_sent[e]) != 2'b00)
                      && (!upper_dep[e] || (1'(e) == cur));
    end
  end

  assign upper_ctx   = upper_want[cur] ? cur : nxt;
  assign upper_go    = (upper_want[cur] || upper_want[nxt]) && !finish;
  assign upper_index = upper_sent[upper_ctx][0];

  always_comb begin
    if (finish) begin
      vrow_addr = {ctx_pos[cur].by[0], ctx_pos[cur].bx[4:0]};
    end else if (upper_index) begin
      vrow_addr = {!ctx_pos[upper_ctx].by[0], ctx_pos[upper_ctx].bx[4:0] + 5'd1};
    end else begin
      vrow_addr = {!ctx_pos[upper_ctx].by[0], ctx_pos[upper_ctx].bx[4:0]};
    end
  end

  // Final choice of the current block
  logic [17:0] best_cost;
  logic [3:0]  best_index;
  mv_t         final_v;
  prod_t       final_p;
  disp_t       final_d0;
  disp_t       final_d1;

  assign final_v  = cand_v[cur][best_index];
  assign final_p  = cand_p[cur][best_index];
  assign final_d0 = cand_d0[cur][best_index];
  assign final_d1 = cand_d1[cur][best_index];

  // Open the upper row's clock gate to finish a block, or while a context still has an upper read to send
  // The gate leaves out the wait on the previous block, which only a stripe one or two blocks wide has.
  logic vrow_clock_en;

  if (MACRO_CLOCK_GATE) begin : g_vrow_clock_en
    assign vrow_clock_en = (fin_ready && !out_valid) ||
                           (ctx_valid[0] && !upper_sent[0][0]) || (ctx_valid[0] && !upper_sent[0][1]) ||
                           (ctx_valid[1] && !upper_sent[1][0]) || (ctx_valid[1] && !upper_sent[1][1]);
  end else begin : g_vrow_clock_free
    assign vrow_clock_en = 1'b1;
  end

  frc_ram_64x28 u_vrow1 (
    .clk   (clk),
    .ce    (finish || upper_go),
    .clk_en(vrow_clock_en),
    .we    (finish),
    .addr  (vrow_addr),
    .wdata ({10'b0, final_v}),
    .rdata (vrow_rdata)
  );

  // Capture the macro output before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_read <= 1'b0;
      upper_cap  <= 1'b0;
    end else begin
      upper_read <= upper_go;
      upper_cap  <= upper_read;
    end
  end

  always_ff @(posedge clk) begin
    upper_read_ctx   <= upper_ctx;
    upper_read_index <= upper_index;
    upper_cap_ctx    <= upper_read_ctx;
    upper_cap_index  <= upper_read_index;
    upper_cap_data   <= vrow_rdata;
  end

  // Products t x v for the candidates read ahead
  logic       prep_want [2];
  logic       prep_ctx;
  logic [3:0] prep_index;
  logic       prep_go;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      prep_want[e] = ctx_valid[e] && ((v_known[e] & ~prep_sent[e] & AHEAD_MASK) != '0);
    end
    prep_ctx   = prep_want[cur] ? cur : nxt;
    prep_go    = prep_want[cur] || prep_want[nxt];
    prep_index = '0;
    for (int k = NUM_CANDS - 1; k >= 0; k--) begin
      if (v_known[prep_ctx][k] && !prep_sent[prep_ctx][k] && AHEAD_MASK[k]) begin
        prep_index = 4'(k);
      end
    end
  end

  logic                prod0_valid;
  logic                prod0_ctx;
  logic [3:0]          prod0_index;
  mv_t                 prod0_v;
  logic [7:0]          prod0_phase;
  logic                prod1_valid;
  logic                prod1_ctx;
  logic [3:0]          prod1_index;
  mv_t                 prod1_v;
  logic signed [13:0]  prod1_x_low;
  logic signed [13:0]  prod1_x_high;
  logic signed [11:0]  prod1_y_low;
  logic signed [11:0]  prod1_y_high;
  logic                prod2_valid;
  logic                prod2_ctx;
  logic [3:0]          prod2_index;
  mv_t                 prod2_v;
  prod_t               prod2_p;
  mv_t                 prep_v;
  logic [7:0]          prep_phase;

  assign prep_v     = cand_v[prep_ctx][prep_index];
  assign prep_phase = fcfg[ctx_pos[prep_ctx].slot].phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod0_valid <= 1'b0;
      prod1_valid <= 1'b0;
      prod2_valid <= 1'b0;
    end else begin
      prod0_valid <= prep_go;
      prod1_valid <= prod0_valid;
      prod2_valid <= prod1_valid;
    end
  end

  // Split each product in two halves of the phase
  always_ff @(posedge clk) begin
    prod0_ctx    <= prep_ctx;
    prod0_index  <= prep_index;
    prod0_v      <= prep_v;
    prod0_phase  <= prep_phase;
    prod1_ctx    <= prod0_ctx;
    prod1_index  <= prod0_index;
    prod1_v      <= prod0_v;
    prod1_x_low  <= signed'({1'b0, prod0_phase[3:0]}) * prod0_v.x;
    prod1_x_high <= signed'({1'b0, prod0_phase[7:4]}) * prod0_v.x;
    prod1_y_low  <= signed'({1'b0, prod0_phase[3:0]}) * prod0_v.y;
    prod1_y_high <= signed'({1'b0, prod0_phase[7:4]}) * prod0_v.y;
    prod2_ctx    <= prod1_ctx;
    prod2_index  <= prod1_index;
    prod2_v      <= prod1_v;
    prod2_p.x    <= 18'(prod1_x_low) + {prod1_x_high, 4'b0};
    prod2_p.y    <= 16'(prod1_y_low) + {prod1_y_high, 4'b0};
  end

  // Left neighbour and predictor of the current block
  logic l_loaded;
  logic l_ready;
  logic l_forward;
  mv_t  last_v;
  prod_t last_p;
  disp_t last_d0;
  disp_t last_d1;

  assign l_ready   = ctx_valid[cur] && !l_loaded && !finish
                     && (!ctx_pos[cur].col_first || cand_ok[cur][CAND_D]);
  assign l_forward = finish && ctx_valid[nxt]
                     && (!ctx_pos[nxt].col_first || cand_ok[nxt][CAND_D]);

  always_ff @(posedge clk) begin
    if (finish) begin
      last_v  <= final_v;
      last_p  <= final_p;
      last_d0 <= final_d0;
      last_d1 <= final_d1;
    end
  end

  // Refinements of the best of the first six
  logic  best6;
  logic  refine1_valid;
  mv_t   refine1_v [3];
  prod_t refine1_p [3];
  mv_t   b_v;
  prod_t b_p;
  logic  step_up;
  logic signed [10:0] limit_x;
  logic signed [8:0]  limit_y;

  assign b_v     = cand_v[cur][best_index];
  assign b_p     = cand_p[cur][best_index];
  assign step_up = !(ctx_pos[cur].bx[0] ^ ctx_pos[cur].by[0]);
  assign limit_x = signed'({2'b0, cfg_cur.limit_x});
  assign limit_y = signed'({2'b0, cfg_cur.limit_y});

  // A step that leaves the limits is clamped back onto b, so b's product is kept
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      refine1_v[k] <= b_v;
      refine1_p[k] <= b_p;
    end
    if (11'(b_v.x) + limit_x > 11'sd0) begin
      refine1_v[0].x <= b_v.x - 10'sd1;
      refine1_p[0].x <= b_p.x - signed'({10'b0, cfg_cur.phase});
    end
    if (11'(b_v.x) < limit_x) begin
      refine1_v[1].x <= b_v.x + 10'sd1;
      refine1_p[1].x <= b_p.x + signed'({10'b0, cfg_cur.phase});
    end
    if (step_up && (9'(b_v.y) < limit_y)) begin
      refine1_v[2].y <= b_v.y + 8'sd1;
      refine1_p[2].y <= b_p.y + signed'({8'b0, cfg_cur.phase});
    end
    if (!step_up && (9'(b_v.y) + limit_y > 9'sd0)) begin
      refine1_v[2].y <= b_v.y - 8'sd1;
      refine1_p[2].y <= b_p.y - signed'({8'b0, cfg_cur.phase});
    end
  end

  logic refine2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine1_valid <= 1'b0;
      refine2_valid <= 1'b0;
    end else begin
      refine1_valid <= best6;
      refine2_valid <= refine1_valid;
    end
  end

  // Shared window of each refinement group: the lowest whole-pel offset in each direction
  typedef struct packed {
    logic signed [6:0] x0;
    logic signed [6:0] y0;
    logic signed [6:0] x1;
    logic signed [6:0] y1;
  } window_t;

  window_t refine_window [REFINES];
  window_t group_min     [GROUPS];
  window_t group_window  [GROUPS];
  offset_t refine_offset [REFINES];

  always_comb begin
    for (int k = 0; k < REFINES; k++) begin
      refine_window[k].x0 = 7'(cand_d0[cur][CAND_R1 + k].x >>> 2);
      refine_window[k].y0 = 7'(cand_d0[cur][CAND_R1 + k].y >>> 2);
      refine_window[k].x1 = 7'(cand_d1[cur][CAND_R1 + k].x >>> 2);
      refine_window[k].y1 = 7'(cand_d1[cur][CAND_R1 + k].y >>> 2);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_min[g] = refine_window[g * GROUP];
      for (int k = g * GROUP + 1; k < REFINES && k < (g + 1) * GROUP; k++) begin
        if (refine_window[k].x0 < group_min[g].x0) group_min[g].x0 = refine_window[k].x0;
        if (refine_window[k].y0 < group_min[g].y0) group_min[g].y0 = refine_window[k].y0;
        if (refine_window[k].x1 < group_min[g].x1) group_min[g].x1 = refine_window[k].x1;
        if (refine_window[k].y1 < group_min[g].y1) group_min[g].y1 = refine_window[k].y1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_window[g] <= group_min[g];
    end
    for (int k = 0; k < REFINES; k++) begin
      refine_offset[k].ox0 <= (refine_window[k].x0 != group_min[k / GROUP].x0);
      refine_offset[k].oy0 <= (refine_window[k].y0 != group_min[k / GROUP].y0);
      refine_offset[k].ox1 <= (refine_window[k].x1 != group_min[k / GROUP].x1);
      refine_offset[k].oy1 <= (refine_window[k].y1 != group_min[k / GROUP].y1);
    end
  end

  // Lane results
  logic [CANDS_PER_PASS-1:0] lane_valid;
  logic [15:0]               lane_sad [CANDS_PER_PASS];
  logic [TAG_W-1:0]          lane_tag [CANDS_PER_PASS];

  // Candidate tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        v_known[e]    <= '0;
        prep_sent[e]  <= '0;
        cand_ok[e]    <= '0;
        sad_ok[e]     <= '0;
        upper_sent[e] <= '0;
      end
    end else begin

      // New block: own, lower and zero are known, missing upper neighbours are D
      if (in_take) begin
        v_known[load_ctx]    <= 9'b000110001;
        prep_sent[load_ctx]  <= '0;
        cand_ok[load_ctx]    <= '0;
        sad_ok[load_ctx]     <= '0;
        upper_sent[load_ctx] <= 2'b00;
        if (in_item.pos.row_first) begin
          v_known[load_ctx]    <= 9'b000110111;
          upper_sent[load_ctx] <= 2'b11;
        end else if (in_item.pos.col_last) begin
          v_known[load_ctx][CAND_UR] <= 1'b1;
          upper_sent[load_ctx]       <= 2'b10;
        end
      end

      // Upper row
      if (upper_go) begin
        upper_sent[upper_ctx][upper_index] <= 1'b1;
      end
      if (upper_cap) begin
        v_known[upper_cap_ctx][upper_cap_index ? CAND_UR : CAND_U] <= 1'b1;
      end

      // Products
      if (prep_go) begin
        prep_sent[prep_ctx][prep_index] <= 1'b1;
      end
      if (prod2_valid) begin
        cand_ok[prod2_ctx][prod2_index] <= 1'b1;
      end

      // Left neighbour
      if (l_ready) begin
        v_known[cur][CAND_L] <= 1'b1;
        cand_ok[cur][CAND_L] <= 1'b1;
      end
      if (l_forward) begin
        v_known[nxt][CAND_L] <= 1'b1;
        cand_ok[nxt][CAND_L] <= 1'b1;
      end

      // Refinements: known for their lambda terms, then readable once their window is set
      if (refine1_valid) begin
        v_known[cur][CAND_R3:CAND_R1] <= 3'b111;
      end
      if (refine2_valid) begin
        cand_ok[cur][CAND_R3:CAND_R1] <= 3'b111;
      end

      // SADs
      for (int g = 0; g < CANDS_PER_PASS; g++) begin
        if (lane_valid[g]) begin
          sad_ok[lane_tag[g][4]][lane_tag[g][3:0]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      cand_v[load_ctx][CAND_D] <= in_item.own;
      cand_v[load_ctx][CAND_B] <= in_item.lower;
      cand_v[load_ctx][CAND_Z] <= '0;
      if (in_item.pos.row_first) begin
        cand_v[load_ctx][CAND_U]  <= in_item.own;
        cand_v[load_ctx][CAND_UR] <= in_item.own;
      end else if (in_item.pos.col_last) begin
        cand_v[load_ctx][CAND_UR] <= in_item.own;
      end
    end
    if (upper_cap) begin
      cand_v[upper_cap_ctx][upper_cap_index ? CAND_UR : CAND_U] <= upper_cap_data[17:0];
    end
    if (prod2_valid) begin
      cand_p[prod2_ctx][prod2_index]  <= prod2_p;
      cand_d0[prod2_ctx][prod2_index] <= disp0_of(prod2_p);
      cand_d1[prod2_ctx][prod2_index] <= disp1_of(prod2_v, prod2_p);
    end
    if (l_ready) begin
      if (ctx_pos[cur].col_first) begin
        cand_v[cur][CAND_L]  <= cand_v[cur][CAND_D];
        cand_p[cur][CAND_L]  <= cand_p[cur][CAND_D];
        cand_d0[cur][CAND_L] <= cand_d0[cur][CAND_D];
        cand_d1[cur][CAND_L] <= cand_d1[cur][CAND_D];
      end else begin
        cand_v[cur][CAND_L]  <= last_v;
        cand_p[cur][CAND_L]  <= last_p;
        cand_d0[cur][CAND_L] <= last_d0;
        cand_d1[cur][CAND_L] <= last_d1;
      end
    end
    if (l_forward) begin
      if (ctx_pos[nxt].col_first) begin
        cand_v[nxt][CAND_L]  <= cand_v[nxt][CAND_D];
        cand_p[nxt][CAND_L]  <= cand_p[nxt][CAND_D];
        cand_d0[nxt][CAND_L] <= cand_d0[nxt][CAND_D];
        cand_d1[nxt][CAND_L] <= cand_d1[nxt][CAND_D];
      end else begin
        cand_v[nxt][CAND_L]  <= final_v;
        cand_p[nxt][CAND_L]  <= final_p;
        cand_d0[nxt][CAND_L] <= final_d0;
        cand_d1[nxt][CAND_L] <= final_d1;
      end
    end
    if (refine1_valid) begin
      for (int k = 0; k < 3; k++) begin
        cand_v[cur][CAND_R1 + k]  <= refine1_v[k];
        cand_p[cur][CAND_R1 + k]  <= refine1_p[k];
        cand_d0[cur][CAND_R1 + k] <= disp0_of(refine1_p[k]);
        cand_d1[cur][CAND_R1 + k] <= disp1_of(refine1_v[k], refine1_p[k]);
      end
    end
    for (int g = 0; g < CANDS_PER_PASS; g++) begin
      if (lane_valid[g]) begin
        cand_sad[lane_tag[g][4]][lane_tag[g][3:0]] <= lane_sad[g];
      end
    end
  end

  // Block contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid[0] <= 1'b0;
      ctx_valid[1] <= 1'b0;
      armed[0]     <= 1'b0;
      armed[1]     <= 1'b0;
      cur          <= 1'b0;
      load_ctx     <= 1'b0;
    end else begin
      if (in_take) begin
        ctx_valid[load_ctx] <= 1'b1;
        armed[load_ctx]     <= 1'b0;
        load_ctx            <= !load_ctx;
      end
      if (arm_cur) begin
        armed[cur] <= 1'b1;
      end
      if (arm_nxt) begin
        armed[nxt] <= 1'b1;
      end
      if (finish) begin
        ctx_valid[cur] <= 1'b0;
        cur            <= !cur;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      ctx_pos[load_ctx] <= in_item.pos;
    end
  end

  // Predictor, once L, U and UR are known
  logic pred_ok;
  mv_t  pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_loaded <= 1'b0;
      pred_ok  <= 1'b0;
    end else if (finish) begin
      l_loaded <= l_forward;
      pred_ok  <= 1'b0;
    end else begin
      if (l_ready) begin
        l_loaded <= 1'b1;
      end
      if (ctx_valid[cur] && l_loaded && v_known[cur][CAND_U] && v_known[cur][CAND_UR]) begin
        pred_ok <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pred.x <= median3_x(cand_v[cur][CAND_L].x, cand_v[cur][CAND_U].x, cand_v[cur][CAND_UR].x);
    pred.y <= median3_y(cand_v[cur][CAND_L].y, cand_v[cur][CAND_U].y, cand_v[cur][CAND_UR].y);
  end

  // Lambda terms: lambda x L1 distance to the predictor
  logic [3:0]           lt_next;
  logic                 lt_go;
  logic [NUM_CANDS-1:0] lt_ok;
  logic [17:0]          lt_value [NUM_CANDS];
  logic                 lt1_valid;
  logic [3:0]           lt1_index;
  logic [9:0]           lt1_dx;
  logic [7:0]           lt1_dy;
  logic                 lt2_valid;
  logic [3:0]           lt2_index;
  logic [10:0]          lt2_dist;
  logic                 lt3_valid;
  logic [3:0]           lt3_index;
  logic [14:0]          lt3_low;
  logic [14:0]          lt3_high;
  mv_t                  lt_v;
  logic signed [10:0]   lt_diff_x;
  logic signed [10:0]   lt_back_x;
  logic signed [8:0]    lt_diff_y;
  logic signed [8:0]    lt_back_y;
  logic [17:0]          lt3_sum;

  assign lt_go     = pred_ok && (lt_next < 4'(NUM_CANDS)) && v_known[cur][lt_next] && !finish;
  assign lt_v      = cand_v[cur][lt_next];
  assign lt_diff_x = 11'(lt_v.x) - 11'(pred.x);
  assign lt_back_x = 11'(pred.x) - 11'(lt_v.x);
  assign lt_diff_y = 9'(lt_v.y) - 9'(pred.y);
  assign lt_back_y = 9'(pred.y) - 9'(lt_v.y);
  assign lt3_sum   = 18'(lt3_low) + 18'({lt3_high, 4'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lt_next   <= '0;
      lt_ok     <= '0;
      lt1_valid <= 1'b0;
      lt2_valid <= 1'b0;
      lt3_valid <= 1'b0;
    end else begin
      lt1_valid <= lt_go;
      lt2_valid <= lt1_valid;
      lt3_valid <= lt2_valid;
      if (finish) begin
        lt_next <= '0;
        lt_ok   <= '0;
      end else begin
        if (lt_go) begin
          lt_next <= lt_next + 4'd1;
        end
        if (lt3_valid) begin
          lt_ok[lt3_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lt1_index <= lt_next;
    lt1_dx    <= 10'(lt_diff_x[10] ? lt_back_x : lt_diff_x);
    lt1_dy    <= 8'(lt_diff_y[8] ? lt_back_y : lt_diff_y);
    lt2_index <= lt1_index;
    lt2_dist  <= 11'(lt1_dx) + 11'(lt1_dy);
    lt3_index <= lt2_index;
    lt3_low   <= cfg_cur.lambda[3:0] * lt2_dist;
    lt3_high  <= cfg_cur.lambda[7:4] * lt2_dist;
    if (lt3_valid) begin
      lt_value[lt3_index] <= lt3_sum;
    end
  end

  // Score in candidate order; the refinements of a group together
  logic [3:0]                 scan_next;
  logic [1:0]                 scan_count;
  logic                       scan_go;
  logic [GROUP-1:0]           scan_ready;
  logic [GROUP-1:0][15:0]     scan_sad;
  logic [GROUP-1:0]           cost_valid;
  logic                       cost_first;
  logic [GROUP-1:0][3:0]      cost_index;
  logic [GROUP-1:0][17:0]     cost_value;
  logic                       cost_last;
  logic                       cost_last_seen;

  // Slot 0 takes any candidate; the other slots only the first group's refinements.
  // A lane result can be scored in the cycle it is written.
  logic [GROUP-1:0][3:0] scan_index;
  logic [GROUP-1:0]      scan_used;

  always_comb begin
    scan_count = (scan_next < 4'(CAND_R1)) ? 2'd1 : 2'(GROUP);
    for (int m = 0; m < GROUP; m++) begin
      scan_index[m] = (m == 0) ? scan_next : 4'(CAND_R1 + m);
      scan_used[m]  = (m == 0) || (scan_next == 4'(CAND_R1));
      scan_ready[m] = !scan_used[m] || (lt_ok[scan_index[m]] && sad_ok[cur][scan_index[m]]);
      scan_sad[m]   = cand_sad[cur][scan_index[m]];
      for (int g = 0; g < CANDS_PER_PASS; g++) begin
        if (lane_valid[g] && lane_tag[g] == {cur, scan_index[m]}) begin
          scan_ready[m] = !scan_used[m] || lt_ok[scan_index[m]];
          scan_sad[m]   = lane_sad[g];
        end
      end
    end
  end

  assign scan_go = ctx_valid[cur] && (scan_next < 4'(NUM_CANDS)) && (&scan_ready) && !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_next  <= '0;
      cost_valid <= '0;
      best6      <= 1'b0;
      fin_ready  <= 1'b0;
      cost_last_seen <= 1'b0;
    end else begin
      cost_last_seen <= cost_last;
      for (int m = 0; m < GROUP; m++) begin
        cost_valid[m] <= scan_go && scan_used[m];
      end
      best6 <= cost_valid[0] && (cost_index[0] == 4'(CAND_Z));
      if (finish) begin
        scan_next <= '0;
        fin_ready <= 1'b0;
      end else begin
        if (scan_go) begin
          scan_next <= scan_next + 4'(scan_count);
        end
        // The compare merges a refinement group in a second cycle
        if (cost_last_seen) begin
          fin_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cost_first <= (scan_next == 4'(CAND_D));
    for (int m = 0; m < GROUP; m++) begin
      cost_index[m] <= scan_index[m];
      cost_value[m] <= lt_value[scan_index[m]] + 18'(scan_sad[m]);
    end
  end

  always_comb begin
    cost_last = 1'b0;
    for (int m = 0; m < GROUP; m++) begin
      if (cost_valid[m] && cost_index[m] == 4'(CAND_R3)) begin
        cost_last = 1'b1;
      end
    end
  end

  frc_cmp #(
    .WIDTH (GROUP)
  ) u_cmp (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (cost_valid),
    .in_first   (cost_first),
    .in_cost    (cost_value),
    .in_index   (cost_index),
    .best_cost  (best_cost),
    .best_index (best_index)
  );

  // Output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (finish) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      out_item.pos  <= ctx_pos[cur];
      out_item.v    <= final_v;
      out_item.d0   <= final_d0;
      out_item.d1   <= final_d1;
      out_item.sad  <= cand_sad[cur][best_index];
      out_item.cost <= best_cost;
    end
  end

  // Choose the next candidate to read: the chain first, then reads ahead
  logic [NUM_CANDS-1:0] can_cur;
  logic [NUM_CANDS-1:0] can_nxt;
  logic                 sel_valid;
  logic                 sel_chain;
  logic                 sel_ctx;
  logic [3:0]           sel_index;

  assign can_cur = (ctx_valid[cur] && armed[cur]) ? (cand_ok[cur] & ~issued[cur]) : '0;
  assign can_nxt = (ctx_valid[nxt] && armed[nxt]) ? (cand_ok[nxt] & ~issued[nxt]) : '0;

  always_comb begin
    sel_valid = 1'b0;
    sel_chain = 1'b0;
    sel_ctx   = cur;
    sel_index = '0;
    for (int k = NUM_CANDS - 1; k >= 0; k--) begin
      if (can_nxt[k] && AHEAD_MASK[k]) begin
        sel_valid = 1'b1;
        sel_ctx   = nxt;
        sel_index = 4'(k);
      end
    end
    for (int k = NUM_CANDS - 1; k >= 0; k--) begin
      if (can_cur[k] && AHEAD_MASK[k]) begin
        sel_valid = 1'b1;
        sel_ctx   = cur;
        sel_index = 4'(k);
      end
    end
    for (int k = NUM_CANDS - 1; k >= 0; k--) begin
      if (can_cur[k] && CHAIN_MASK[k] && (k < CAND_R1 || (k - CAND_R1) % GROUP == 0)) begin
        sel_valid = 1'b1;
        sel_chain = 1'b1;
        sel_ctx   = cur;
        sel_index = 4'(k);
      end
    end
  end

  logic                   pick_valid;
  logic                   pick_chain;
  logic                   pick_ctx;
  logic [3:0]             pick_index;
  disp_t                  pick_d0;
  disp_t                  pick_d1;
  logic [BLK_COORD_W-1:0] pick_bx;
  logic [BLK_COORD_W-1:0] pick_by;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_chain <= sel_chain;
    pick_ctx   <= sel_ctx;
    pick_index <= sel_index;
    pick_d0    <= cand_d0[sel_ctx][sel_index];
    pick_d1    <= cand_d1[sel_ctx][sel_index];
    pick_bx    <= ctx_pos[sel_ctx].bx;
    pick_by    <= ctx_pos[sel_ctx].by;
  end

  // Band port: five reads of two rows per candidate or refinement group
  logic [2:0]                 beats_left;
  logic [4:0]                 hold;
  logic                       start;
  logic                       pick_group;
  logic [1:0]                 pick_group_index;
  window_t                    start_window;
  lane_tag_t [CANDS_PER_PASS-1:0] start_lanes;
  beat_tag_t                  tag_now;
  logic [BAND_RD_LAT-1:0]     beat_valid;
  beat_tag_t                  tag_delay [BAND_RD_LAT];
  logic signed [COORD_W-1:0]  base_x;
  logic signed [COORD_W-1:0]  base_y;

  assign base_x           = signed'({2'b0, pick_bx, 3'b000});
  assign base_y           = signed'({2'b0, pick_by, 3'b000});
  assign pick_group       = (pick_index >= 4'(CAND_R1));
  assign pick_group_index = 2'((pick_index - 4'(CAND_R1)) / 4'(GROUP));
  assign start            = pick_valid && (beats_left == 0) && (pick_chain || hold == 0 || hold >= 5);

  // Lane tags of the read: one candidate, or every refinement of a group
  always_comb begin
    start_lanes = '0;
    if (pick_group) begin
      start_window = group_window[0];
      for (int g = 1; g < GROUPS; g++) begin
        if (32'(pick_group_index) == g) begin
          start_window = group_window[g];
        end
      end
      for (int k = 0; k < REFINES; k++) begin
        if (k / GROUP == 32'(pick_group_index)) begin
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].valid  = 1'b1;
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].index  = 4'(CAND_R1 + k);
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].fx0    = cand_d0[cur][CAND_R1 + k].x[1:0];
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].fy0    = cand_d0[cur][CAND_R1 + k].y[1:0];
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].fx1    = cand_d1[cur][CAND_R1 + k].x[1:0];
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].fy1    = cand_d1[cur][CAND_R1 + k].y[1:0];
          start_lanes[(CAND_R1 + k) % CANDS_PER_PASS].offset = refine_offset[k];
        end
      end
    end else begin
      start_window.x0 = 7'(pick_d0.x >>> 2);
      start_window.y0 = 7'(pick_d0.y >>> 2);
      start_window.x1 = 7'(pick_d1.x >>> 2);
      start_window.y1 = 7'(pick_d1.y >>> 2);
      for (int g = 0; g < CANDS_PER_PASS; g++) begin
        if (32'(pick_index) % CANDS_PER_PASS == g) begin
          start_lanes[g].valid = 1'b1;
          start_lanes[g].index = pick_index;
          start_lanes[g].fx0   = pick_d0.x[1:0];
          start_lanes[g].fy0   = pick_d0.y[1:0];
          start_lanes[g].fx1   = pick_d1.x[1:0];
          start_lanes[g].fy1   = pick_d1.y[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      hold       <= '0;
      rd_valid   <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        issued[e] <= '0;
      end
    end else begin
      if (in_take) begin
        issued[load_ctx] <= '0;
      end
      if (start) begin
        beats_left <= 3'(ROW_READS - 1);
        rd_valid   <= 1'b1;
        for (int g = 0; g < CANDS_PER_PASS; g++) begin
          if (start_lanes[g].valid) begin
            issued[pick_ctx][start_lanes[g].index] <= 1'b1;
          end
        end
      end else if (beats_left != 0) begin
        beats_left <= beats_left - 3'd1;
        rd_valid   <= 1'b1;
      end else begin
        rd_valid <= 1'b0;
      end

      // Count down to the next chain read
      if (start && pick_index == 4'(CAND_L)) begin
        hold <= 5'(NEXT_AFTER_L - 1);
      end else if (start && pick_index == 4'(LAST_GROUP)) begin
        hold <= 5'(NEXT_AFTER_R3 - 1);
      end else if (hold != 0) begin
        hold <= hold - 5'd1;
      end
    end
  end

  // Window top-left: block origin plus the whole-pel part of each displacement
  always_ff @(posedge clk) begin
    if (start) begin
      rd_req.chroma <= 1'b0;
      rd_req.x0     <= base_x + COORD_W'(start_window.x0);
      rd_req.y0     <= base_y + COORD_W'(start_window.y0);
      rd_req.x1     <= base_x + COORD_W'(start_window.x1);
      rd_req.y1     <= base_y + COORD_W'(start_window.y1);
      tag_now.first <= 1'b1;
      tag_now.last  <= 1'b0;
      tag_now.ctx   <= pick_ctx;
      tag_now.lane  <= start_lanes;
    end else if (beats_left != 0) begin
      rd_req.y0     <= rd_req.y0 + COORD_W'(2);
      rd_req.y1     <= rd_req.y1 + COORD_W'(2);
      tag_now.first <= 1'b0;
      tag_now.last  <= (beats_left == 3'd1);
    end
  end

  // Tags wait for the band's read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[BAND_RD_LAT-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= tag_now;
    for (int k = 1; k < BAND_RD_LAT; k++) begin
      tag_delay[k] <= tag_delay[k-1];
    end
  end

  logic      beat_on;
  beat_tag_t beat;

  assign beat_on = beat_valid[BAND_RD_LAT-1];
  assign beat    = tag_delay[BAND_RD_LAT-1];

  // SAD lanes: their controls go one cycle ahead of the data
  beat_tag_t early;

  assign early = tag_delay[BAND_RD_LAT-2];

  for (genvar g = 0; g < CANDS_PER_PASS; g++) begin : g_lane
    logic lane_clk;
    logic lane_busy;

    // Run the lane's clock from its control beat until its last stage empties, and in reset
    if (UNIT_CLOCK_GATE) begin : g_gate
      frc_clock_gate u_gate (
        .clk  (clk),
        .en   (!rst_n || (beat_valid[BAND_RD_LAT-2] && early.lane[g].valid) || lane_busy),
        .gclk (lane_clk)
      );
    end else begin : g_free
      assign lane_clk = clk;
    end

    frc_sad #(
      .TAG_W (TAG_W)
    ) u_sad (
      .clk        (lane_clk),
      .rst_n      (rst_n),
      .ctl_valid  (beat_valid[BAND_RD_LAT-2] && early.lane[g].valid),
      .ctl_first  (early.first),
      .ctl_last   (early.last),
      .ctl_fx0    (early.lane[g].fx0),
      .ctl_fy0    (early.lane[g].fy0),
      .ctl_fx1    (early.lane[g].fx1),
      .ctl_fy1    (early.lane[g].fy1),
      .ctl_ox0    (early.lane[g].offset.ox0),
      .ctl_oy0    (early.lane[g].offset.oy0),
      .ctl_ox1    (early.lane[g].offset.ox1),
      .ctl_oy1    (early.lane[g].offset.oy1),
      .ctl_tag    ({early.ctx, early.lane[g].index}),
      .in_data    (rd_data),
      .out_valid  (lane_valid[g]),
      .out_sad    (lane_sad[g]),
      .out_tag    (lane_tag[g]),
      .busy       (lane_busy)
    );
  end

  // Block-to-block loop: from the last SAD of a block to the next block's first L data
  logic       loop_on;
  logic [4:0] loop_cycles;
  logic       loop_begin;
  logic       loop_end;

  logic last_sad;

  always_comb begin
    last_sad = 1'b0;
    for (int g = 0; g < CANDS_PER_PASS; g++) begin
      if (lane_valid[g] && lane_tag[g] == {cur, 4'(CAND_R3)}) begin
        last_sad = 1'b1;
      end
    end
  end

  assign loop_begin = last_sad && ctx_valid[nxt] && armed[nxt] && !ctx_pos[nxt].col_first;
  assign loop_end   = beat_on && beat.first && beat.lane[CAND_L % CANDS_PER_PASS].valid
                      && (beat.lane[CAND_L % CANDS_PER_PASS].index == 4'(CAND_L));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_on     <= 1'b0;
      loop_cycles <= '0;
    end else if (loop_begin) begin
      loop_on     <= 1'b1;
      loop_cycles <= 5'd1;
    end else if (loop_on && fin_ready && !finish) begin
      loop_on <= 1'b0;
    end else if (loop_on && loop_end) begin
      loop_on <= 1'b0;
    end else if (loop_on && loop_cycles != 5'h1f) begin
      loop_cycles <= loop_cycles + 5'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (loop_on && loop_end) begin
        assert (loop_cycles <= 5'(LOOP_LIMIT))
          else $error("block-to-block loop took %0d cycles", loop_cycles);
      end
      assert (rd_data_valid == beat_on)
        else $error("band data out of step with the reads");
      assert (!(win_ready && credits == 8'hff))
        else $error("window credit count overflow");
      if (scan_go) begin
        assert ({1'b0, lt_value[scan_next]} + {3'b0, scan_sad[0]} < 19'h40000)
          else $error("cost overflow");
      end
      if (refine2_valid) begin
        for (int k = 0; k < REFINES; k++) begin
          assert (refine_window[k].x0 - group_min[k / GROUP].x0 <= 1
                  && refine_window[k].y0 - group_min[k / GROUP].y0 <= 1
                  && refine_window[k].x1 - group_min[k / GROUP].x1 <= 1
                  && refine_window[k].y1 - group_min[k / GROUP].y1 <= 1)
            else $error("refinement %0d outside its shared window", k);
        end
      end
      if (in_take) begin
        assert (in_limits(in_item.own, fcfg[in_item.pos.slot])
                && in_limits(in_item.lower, fcfg[in_item.pos.slot]))
          else $error("block vector beyond the frame's limits");
      end
    end
  end

endmodule
