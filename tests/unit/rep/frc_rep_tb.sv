// Repair engine unit testbench

`timescale 1ns/1ps

module frc_rep_tb;

  import frc_pkg::*;

  localparam int FRAMES = 5;
  localparam int MAX_W  = 272;
  localparam int MAX_H  = 64;
  localparam int MAX_BLOCKS = 1200;
  localparam int CREDIT_AHEAD = 6;

  // Frame plan
  int frame_w      [FRAMES] = '{272, 264, 64, 16, 48};
  int frame_h      [FRAMES] = '{32, 24, 64, 16, 40};
  int frame_t      [FRAMES] = '{100, 200, 128, 0, 255};
  int frame_lambda [FRAMES] = '{4, 0, 255, 7, 1};
  int frame_style  [FRAMES] = '{0, 1, 2, 0, 1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.421 clk = !clk;

  frame_cfg_t fcfg [2];
  logic       in_valid;
  logic       in_ready;
  blk_item_t  in_item;
  logic       win_ready;
  logic       rd_valid;
  band_req_t  rd_req;
  logic       rd_data_valid;
  band_data_t rd_data;
  logic       out_valid;
  logic       out_ready;
  rep_item_t  out_item;

  frc_rep dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fcfg          (fcfg),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_item       (in_item),
    .win_ready     (win_ready),
    .rd_valid      (rd_valid),
    .rd_req        (rd_req),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_item      (out_item)
  );

  // Pictures and vectors
  logic [9:0] pic [FRAMES][2][MAX_H][MAX_W];
  int         own_x [FRAMES][34][8];
  int         own_y [FRAMES][34][8];
  int         rep_x [34][8];
  int         rep_y [34][8];

  // Blocks in processing order over all frames
  int blk_frame [MAX_BLOCKS];
  int blk_bx    [MAX_BLOCKS];
  int blk_by    [MAX_BLOCKS];
  int blk_first [MAX_BLOCKS];
  int blk_last  [MAX_BLOCKS];
  int blk_count;
  int frame_end [FRAMES];

  // Expected results
  int exp_vx   [MAX_BLOCKS];
  int exp_vy   [MAX_BLOCKS];
  int exp_d0x  [MAX_BLOCKS];
  int exp_d0y  [MAX_BLOCKS];
  int exp_d1x  [MAX_BLOCKS];
  int exp_d1y  [MAX_BLOCKS];
  int exp_sad  [MAX_BLOCKS];
  int exp_cost [MAX_BLOCKS];

  int stall;
  int seed;
  int errors;
  int reset_at;
  int reset_seen;
  int ties;

  // Stall levels: 0 none, 1 light, 2 heavy
  function automatic logic chance(int level, int light, int heavy);
    if (level == 0) return 1'b1;
    if (level == 1) return $urandom_range(0, light - 1) == 0;
    return $urandom_range(0, heavy - 1) == 0;
  endfunction

  function automatic int clampi(int a, int lo, int hi);
    return a < lo ? lo : (a > hi ? hi : a);
  endfunction

  function automatic int median3(int a, int b, int c);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low) return low;
    if (c > high) return high;
    return c;
  endfunction

  function automatic int absi(int a);
    return a < 0 ? -a : a;
  endfunction

  function automatic int limit_x_of(int t);
    int m = t > 256 - t ? t : 256 - t;
    return 32768 / m;
  endfunction

  function automatic int limit_y_of(int t);
    int m = t > 256 - t ? t : 256 - t;
    return 12288 / m;
  endfunction

  function automatic int disp0(int c, int t);
    return -((t * c + 128) >>> 8);
  endfunction

  function automatic int sample(int f, int plane, int x, int y);
    return int'(pic[f][plane][clampi(y, 0, frame_h[f] - 1)][clampi(x, 0, frame_w[f] - 1)]);
  endfunction

  function automatic int luma(int f, int plane, int x, int y, int dx, int dy);
    int ix = x + (dx >>> 2);
    int fx = dx & 3;
    int iy = y + (dy >>> 2);
    int fy = dy & 3;
    return ((4 - fx) * (4 - fy) * sample(f, plane, ix, iy)
            + fx * (4 - fy) * sample(f, plane, ix + 1, iy)
            + (4 - fx) * fy * sample(f, plane, ix, iy + 1)
            + fx * fy * sample(f, plane, ix + 1, iy + 1) + 8) >> 4;
  endfunction

  function automatic int sad_of(int f, int bx, int by, int vx, int vy);
    int t = frame_t[f];
    int d0x = disp0(vx, t);
    int d0y = disp0(vy, t);
    int d1x = vx + d0x;
    int d1y = vy + d0y;
    int total = 0;
    int n = 0;

    // Loops stay rolled to keep the simulator's build small
    while (n < 64) begin
      total += absi(luma(f, 0, 8 * bx + n % 8, 8 * by + n / 8, d0x, d0y)
                    - luma(f, 1, 8 * bx + n % 8, 8 * by + n / 8, d1x, d1y));
      n++;
    end
    return total;
  endfunction

  // Reference repair of one block, in the order of the specification
  task automatic repair(int k);
    int f = blk_frame[k];
    int bx = blk_bx[k];
    int by = blk_by[k];
    int nby = frame_h[f] / 8;
    int lx = limit_x_of(frame_t[f]);
    int ly = limit_y_of(frame_t[f]);
    int lambda = frame_lambda[f];
    int cx [9];
    int cy [9];
    int px;
    int py;
    int best;
    int best_cost;
    int best_sad;
    int bvx;
    int bvy;
    int c;
    cx[0] = own_x[f][bx][by];
    cy[0] = own_y[f][bx][by];
    cx[1] = by != 0 ? rep_x[bx][by-1] : cx[0];
    cy[1] = by != 0 ? rep_y[bx][by-1] : cy[0];
    cx[2] = (by != 0 && bx != blk_last[k]) ? rep_x[bx+1][by-1] : cx[0];
    cy[2] = (by != 0 && bx != blk_last[k]) ? rep_y[bx+1][by-1] : cy[0];
    cx[3] = bx != blk_first[k] ? rep_x[bx-1][by] : cx[0];
    cy[3] = bx != blk_first[k] ? rep_y[bx-1][by] : cy[0];
    cx[4] = by != nby - 1 ? own_x[f][bx][by+1] : cx[0];
    cy[4] = by != nby - 1 ? own_y[f][bx][by+1] : cy[0];
    cx[5] = 0;
    cy[5] = 0;
    px = median3(cx[3], cx[1], cx[2]);
    py = median3(cy[3], cy[1], cy[2]);
    best = -1;
    best_cost = 0;
    best_sad = 0;
    c = 0;
    while (c < 9) begin
      int sad;
      int cost;
      if (c == 6) begin
        bvx = cx[best];
        bvy = cy[best];
        cx[6] = clampi(bvx - 1, -lx, lx);
        cy[6] = bvy;
        cx[7] = clampi(bvx + 1, -lx, lx);
        cy[7] = bvy;
        cx[8] = bvx;
        cy[8] = clampi(((bx + by) % 2 == 0) ? bvy + 1 : bvy - 1, -ly, ly);
      end
      sad = sad_of(f, bx, by, cx[c], cy[c]);
      cost = sad + lambda * (absi(cx[c] - px) + absi(cy[c] - py));
      if (best >= 0 && cost == best_cost) begin
        ties++;
      end
      if (best < 0 || (TIE_KEEP_LAST ? cost <= best_cost : cost < best_cost)) begin
        best = c;
        best_cost = cost;
        best_sad = sad;
      end
      c++;
    end
    rep_x[bx][by] = cx[best];
    rep_y[bx][by] = cy[best];
    exp_vx[k]   = cx[best];
    exp_vy[k]   = cy[best];
    exp_d0x[k]  = disp0(cx[best], frame_t[f]);
    exp_d0y[k]  = disp0(cy[best], frame_t[f]);
    exp_d1x[k]  = cx[best] + exp_d0x[k];
    exp_d1y[k]  = cy[best] + exp_d0y[k];
    exp_sad[k]  = best_sad;
    exp_cost[k] = best_cost;
  endtask

  // Build pictures, vectors, the block order and the expected results
  task automatic build();
    blk_count = 0;
    for (int f = 0; f < FRAMES; f++) begin
      int w = frame_w[f];
      int h = frame_h[f];
      int lx = limit_x_of(frame_t[f]);
      int ly = limit_y_of(frame_t[f]);
      int gx = $urandom_range(0, 40) - 20;
      int gy = $urandom_range(0, 16) - 8;

      // Texture: smooth ramps with noise, few levels, or full-range noise
      for (int y = 0; y < h; y++) begin
        for (int x = 0; x < w; x++) begin
          int base;
          case (frame_style[f])
            0: base = (x * 7 + y * 13 + ((x * y) % 31) * 5) % 900 + $urandom_range(0, 60);
            1: base = ($urandom_range(0, 9) == 0) ? 64 : 0;
            default: base = $urandom_range(0, 1023);
          endcase
          pic[f][0][y][x] = 10'(base);
        end
      end
      for (int y = 0; y < h; y++) begin
        for (int x = 0; x < w; x++) begin
          int base = int'(pic[f][0][clampi(y - gy / 4, 0, h - 1)][clampi(x - gx / 4, 0, w - 1)]);
          if (frame_style[f] == 0) begin
            base = clampi(base + $urandom_range(0, 8) - 4, 0, 1023);
          end
          pic[f][1][y][x] = 10'(base);
        end
      end

      // Vectors: global motion with noise, zeros, limits and outliers
      for (int by = 0; by < h / 8; by++) begin
        for (int bx = 0; bx < w / 8; bx++) begin
          int kind = $urandom_range(0, 9);
          int vx;
          int vy;
          case (kind)
            0: begin vx = 0; vy = 0; end
            1: begin vx = ($urandom_range(0, 1) == 0) ? lx : -lx; vy = ($urandom_range(0, 1) == 0) ? ly : -ly; end
            2: begin vx = $urandom_range(0, 2 * lx) - lx; vy = $urandom_range(0, 2 * ly) - ly; end
            default: begin vx = gx + $urandom_range(0, 6) - 3; vy = gy + $urandom_range(0, 4) - 2; end
          endcase
          own_x[f][bx][by] = clampi(vx, -lx, lx);
          own_y[f][bx][by] = clampi(vy, -ly, ly);
        end
      end

      // Processing order: stripes of 32 columns, rows, columns
      for (int first = 0; first < w / 8; first += 32) begin
        int last = (first + 32 < w / 8 ? first + 32 : w / 8) - 1;
        for (int by = 0; by < h / 8; by++) begin
          for (int bx = first; bx <= last; bx++) begin
            blk_frame[blk_count] = f;
            blk_bx[blk_count]    = bx;
            blk_by[blk_count]    = by;
            blk_first[blk_count] = first;
            blk_last[blk_count]  = last;
            repair(blk_count);
            blk_count++;
          end
        end
      end
      frame_end[f] = blk_count;
    end
  endtask

  // Block feed
  int fed;
  int taken;
  int credited;
  int done;

  function automatic frame_cfg_t cfg_of(int f);
    frame_cfg_t c;
    c = '0;
    c.width_blk  = 9'(frame_w[f] / 8);
    c.height_blk = 9'(frame_h[f] / 8);
    c.phase      = 8'(frame_t[f]);
    c.limit_x    = 9'(limit_x_of(frame_t[f]));
    c.limit_y    = 7'(limit_y_of(frame_t[f]));
    c.lambda     = 8'(frame_lambda[f]);
    return c;
  endfunction

  function automatic blk_item_t item_of(int k);
    blk_item_t item;
    int f = blk_frame[k];
    int bx = blk_bx[k];
    int by = blk_by[k];
    int nby = frame_h[f] / 8;
    item.pos.slot       = 1'(f);
    item.pos.seq        = SEQ_W'(k);
    item.pos.bx         = BLK_COORD_W'(bx);
    item.pos.by         = BLK_COORD_W'(by);
    item.pos.col_first  = (bx == blk_first[k]);
    item.pos.col_last   = (bx == blk_last[k]);
    item.pos.row_first  = (by == 0);
    item.pos.row_last   = (by == nby - 1);
    item.pos.frame_last = (k == frame_end[f] - 1);
    item.own.x   = 10'(own_x[f][bx][by]);
    item.own.y   = 8'(own_y[f][bx][by]);
    item.lower.x = 10'(own_x[f][bx][by == nby - 1 ? by : by + 1]);
    item.lower.y = 8'(own_y[f][bx][by == nby - 1 ? by : by + 1]);
    return item;
  endfunction

  // Frame slots take their settings as the frame's first block is fed
  always @(posedge clk) begin
    if (!rst_n) begin
      fed      <= 0;
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (fed < blk_count && chance(stall, 1, 4)) begin
        in_valid <= 1'b1;
        in_item  <= item_of(fed);
        if (fed == 0 || blk_frame[fed] != blk_frame[fed - 1]) begin
          fcfg[blk_frame[fed] % 2] <= cfg_of(blk_frame[fed]);
        end
        fed <= fed + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 0;
    end else if (in_valid && in_ready) begin
      taken <= taken + 1;
    end
  end

  // Window credits in order; a new frame's first credit waits for the last frame's output
  int read_frame;

  always @(posedge clk) begin
    win_ready <= 1'b0;
    if (!rst_n) begin
      credited   <= 0;
      read_frame <= 0;
    end else if (credited < blk_count && credited < taken + CREDIT_AHEAD
        && (credited == 0 || blk_frame[credited] == blk_frame[credited - 1] || done == credited)
        && chance(stall, 8, 64)) begin
      win_ready  <= 1'b1;
      read_frame <= blk_frame[credited];
      credited   <= credited + 1;
    end
  end

  // Band port: clamped samples after a fixed latency
  band_data_t data_pipe [BAND_RD_LAT];
  logic       valid_pipe [BAND_RD_LAT];

  always @(posedge clk) begin
    band_data_t d;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < BAND_RD_SAMPLES; k++) begin
        d.p0[r][k] = 10'(sample(read_frame, 0, int'(rd_req.x0) + k, int'(rd_req.y0) + r));
        d.p1[r][k] = 10'(sample(read_frame, 1, int'(rd_req.x1) + k, int'(rd_req.y1) + r));
      end
    end
    data_pipe[0]  <= rd_valid ? d : 'x;
    valid_pipe[0] <= rst_n && rd_valid;
    for (int k = 1; k < BAND_RD_LAT; k++) begin
      data_pipe[k]  <= data_pipe[k - 1];
      valid_pipe[k] <= valid_pipe[k - 1];
    end
  end

  assign rd_data       = data_pipe[BAND_RD_LAT - 1];
  assign rd_data_valid = valid_pipe[BAND_RD_LAT - 1];

  // Output check
  longint cycle;
  longint last_out_cycle;
  longint steady_cycles;
  int     steady_blocks;
  int     loop_max;
  int     loop_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_ready <= chance(stall, 2, 8);
    if (!rst_n) begin
      done <= 0;
      last_out_cycle <= 0;
    end else if (out_valid && out_ready) begin
      automatic int k = done;
      if (int'(out_item.pos.bx) != blk_bx[k] || int'(out_item.pos.by) != blk_by[k]
          || int'(out_item.v.x) != exp_vx[k] || int'(out_item.v.y) != exp_vy[k]
          || int'(out_item.d0.x) != exp_d0x[k] || int'(out_item.d0.y) != exp_d0y[k]
          || int'(out_item.d1.x) != exp_d1x[k] || int'(out_item.d1.y) != exp_d1y[k]
          || int'(out_item.sad) != exp_sad[k] || int'(out_item.cost) != exp_cost[k]) begin
        errors++;
        $display("MISMATCH block %0d frame %0d (%0d,%0d): got v (%0d,%0d) d0 (%0d,%0d) d1 (%0d,%0d) sad %0d cost %0d, expected v (%0d,%0d) d0 (%0d,%0d) d1 (%0d,%0d) sad %0d cost %0d",
                 k, blk_frame[k], blk_bx[k], blk_by[k],
                 out_item.v.x, out_item.v.y, out_item.d0.x, out_item.d0.y,
                 out_item.d1.x, out_item.d1.y, out_item.sad, out_item.cost,
                 exp_vx[k], exp_vy[k], exp_d0x[k], exp_d0y[k], exp_d1x[k], exp_d1y[k],
                 exp_sad[k], exp_cost[k]);
      end

      // Steady state: frame 0 from its second block row on
      if (blk_frame[k] == 0 && blk_by[k] >= 1 && last_out_cycle != 0 && reset_seen == 0) begin
        steady_cycles += cycle - last_out_cycle;
        steady_blocks++;
      end
      last_out_cycle <= cycle;
      done <= done + 1;
      if ((k + 1) % 100 == 0) begin
        $display("checked %0d blocks", k + 1);
      end
    end
  end

  // Shared refinement windows: count lanes with an offset, and rows paired one late
  int offset_x;
  int offset_y;
  int offset_mixed;

  always @(posedge clk) begin
    if (rst_n && dut.beat_on && dut.beat.first) begin
      for (int g = 0; g < CANDS_PER_PASS; g++) begin
        if (dut.beat.lane[g].valid) begin
          if (dut.beat.lane[g].offset.ox0 || dut.beat.lane[g].offset.ox1) offset_x++;
          if (dut.beat.lane[g].offset.oy0 || dut.beat.lane[g].offset.oy1) offset_y++;
          if (dut.beat.lane[g].offset.oy0 != dut.beat.lane[g].offset.oy1) offset_mixed++;
        end
      end
    end
  end

  // Loop length from the engine's own measurement
  always @(posedge clk) begin
    if (rst_n && dut.loop_on && dut.loop_end) begin
      loop_count++;
      if (int'(dut.loop_cycles) > loop_max) begin
        loop_max = int'(dut.loop_cycles);
      end
    end
  end

  initial begin
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    reset_seen = 0;
    ties = 0;
    void'($urandom(seed));
    errors = 0;
    fed = 0;
    taken = 0;
    credited = 0;
    done = 0;
    cycle = 0;
    last_out_cycle = 0;
    steady_cycles = 0;
    steady_blocks = 0;
    loop_max = 0;
    offset_x = 0;
    offset_y = 0;
    offset_mixed = 0;
    loop_count = 0;
    read_frame = 0;
    in_valid = 1'b0;
    win_ready = 1'b0;
    out_ready = 1'b0;
    fcfg[0] = '0;
    fcfg[1] = '0;
    $display("building %0d frames, stall %0d, seed %0d", FRAMES, stall, seed);
    build();
    $display("%0d blocks expected, %0d equal-cost pairs in the model", blk_count, ties);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Reset in mid-traffic, then run every block again from the first
    if (reset_at != 0) begin
      wait (done == reset_at);
      $display("reset after %0d blocks", done);
      reset_seen = 1;
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (6) @(posedge clk);
      rst_n <= 1'b1;
    end
  end

  // Finish or time out
  always @(posedge clk) begin
    if (done == blk_count && blk_count != 0 && rst_n) begin
      $display("blocks %0d, errors %0d", done, errors);
      if (steady_blocks != 0) begin
        $display("cycles per block %0.2f over %0d blocks", real'(steady_cycles) / steady_blocks, steady_blocks);
      end
      $display("loop cycles max %0d over %0d blocks", loop_max, loop_count);
      $display("shared window lanes offset across %0d, down %0d, one frame down %0d",
               offset_x, offset_y, offset_mixed);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    if (cycle > 200000) begin
      $display("timeout at block %0d", done);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
