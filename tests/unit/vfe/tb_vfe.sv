// Front end unit test

module tb_vfe;
  import frc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  frame_cfg_t fcfg [2];
  logic       in_valid;
  logic       in_ready;
  vin_item_t  in_item;
  logic       out_valid;
  logic       out_ready;
  blk_item_t  out_item;
  logic       drained;
  logic       clip_flag;

  frc_vfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fcfg      (fcfg),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_item   (in_item),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_item  (out_item),
    .drained   (drained),
    .clip_flag (clip_flag)
  );

  // Input records: frame start, vector, or a wait until every block so far has left
  typedef struct {
    int kind;
    bit slot;
    int mvx;
    int mvy;
    int refdist;
    bit intra;
    int nbx;
    int nby;
    int phase;
  } record_t;

  localparam int KIND_START = 0;
  localparam int KIND_VECTOR = 1;
  localparam int KIND_BARRIER = 2;

  record_t   in_queue [$];
  blk_item_t expected [$];
  int        errors = 0;
  int        blocks_seen = 0;
  int        vectors_sent = 0;
  int        reset_mark = 0;
  bit        next_slot = 1'b0;

  // Stall controls
  int in_gap_max = 3;
  int out_ready_pct = 70;

  // Reference scale, clamp and limits as the specification writes them
  function automatic int ref_recip(int r);
    int rr;
    rr = (r == 0) ? 1 : r;
    return (65536 + rr / 2) / rr;
  endfunction

  function automatic int ref_scale(int mv, int r);
    longint product;
    product = longint'(mv) * longint'(ref_recip(r)) + 64'sd32768;
    return int'(product >>> 16);
  endfunction

  function automatic int ref_limit(int numerator, int phase);
    int m;
    m = (phase > 256 - phase) ? phase : 256 - phase;
    return numerator / m;
  endfunction

  function automatic int clamp(int a, int lo, int hi);
    if (a < lo) begin
      return lo;
    end
    if (a > hi) begin
      return hi;
    end
    return a;
  endfunction

  function automatic int med3(int a, int b, int c);
    int lo;
    int hi;
    lo = (a < b) ? a : b;
    hi = (a < b) ? b : a;
    if (c < lo) begin
      return lo;
    end
    if (c > hi) begin
      return hi;
    end
    return c;
  endfunction

  // Reference vectors of the frame being built
  int ref_x [0:63][0:511];
  int ref_y [0:63][0:511];

  // Vector choice per test mode
  int mode_sel;
  int phase_sel;

  function automatic void pick_vector(input int mode, input int bx, input int by, input int lx, input int ly,
                                      output int mvx, output int mvy, output int r, output bit intra);
    int extremes [6];
    extremes = '{32767, -32768, -32767, 0, 1, -1};
    intra = 1'b0;
    r = $urandom_range(0, 15);
    case (mode)
      // Decoded extremes at every distance, by column
      0: begin
        r = bx % 16;
        mvx = (by % 2 == 0) ? 32767 : -32768;
        mvy = (by % 2 == 0) ? -32767 : 32767;
      end
      // Around the limits
      1: begin
        int rr;
        rr = (r == 0) ? 1 : r;
        mvx = (lx + $urandom_range(0, 2) - 1) * rr * (($urandom_range(0, 1) == 1) ? 1 : -1) + $urandom_range(0, 4) - 2;
        mvy = (ly + $urandom_range(0, 2) - 1) * rr * (($urandom_range(0, 1) == 1) ? 1 : -1) + $urandom_range(0, 4) - 2;
        intra = ($urandom_range(0, 3) == 0);
      end
      // Intra-heavy with small vectors and many ties
      2: begin
        mvx = $urandom_range(0, 8) - 4;
        mvy = $urandom_range(0, 8) - 4;
        r = $urandom_range(0, 1);
        intra = ($urandom_range(0, 9) < 6);
      end
      // Full range
      default: begin
        mvx = $urandom_range(0, 65535) - 32768;
        mvy = $urandom_range(0, 65535) - 32768;
        if ($urandom_range(0, 3) == 0) begin
          mvx = extremes[$urandom_range(0, 5)];
        end
        intra = ($urandom_range(0, 4) == 0);
      end
    endcase
  endfunction

  // Build a frame's input records and expected blocks
  task automatic add_frame(input int nbx, input int nby, input int phase, input int mode, input bit barriers);
    record_t   rec;
    blk_item_t item;
    int        lx;
    int        ly;
    int        stripes;
    int        seq;
    bit        slot;

    slot = next_slot;
    next_slot = !next_slot;
    lx = ref_limit(32768, phase);
    ly = ref_limit(12288, phase);
    stripes = (nbx + 31) / 32;

    rec = '{default: 0};
    rec.kind = KIND_START;
    rec.slot = slot;
    rec.nbx = nbx;
    rec.nby = nby;
    rec.phase = phase;
    in_queue.push_back(rec);

    for (int s = 0; s < stripes; s++) begin
      int first;
      int last;
      first = 32 * s;
      last = (32 * s + 31 < nbx - 1) ? 32 * s + 31 : nbx - 1;
      for (int by = 0; by < nby; by++) begin
        for (int bx = first; bx <= last; bx++) begin
          int mvx;
          int mvy;
          int r;
          bit intra;
          int vx;
          int vy;
          pick_vector(mode, bx, by, lx, ly, mvx, mvy, r, intra);
          if (intra) begin
            int ax;
            int ay;
            int bx_v;
            int by_v;
            int cx;
            int cy;
            ax = (bx == first) ? 0 : ref_x[by][bx - 1];
            ay = (bx == first) ? 0 : ref_y[by][bx - 1];
            bx_v = (by == 0) ? 0 : ref_x[by - 1][bx];
            by_v = (by == 0) ? 0 : ref_y[by - 1][bx];
            cx = (by == 0 || bx == last) ? 0 : ref_x[by - 1][bx + 1];
            cy = (by == 0 || bx == last) ? 0 : ref_y[by - 1][bx + 1];
            vx = med3(ax, bx_v, cx);
            vy = med3(ay, by_v, cy);
          end else begin
            int sx;
            int sy;
            sx = ref_scale(mvx, r);
            sy = ref_scale(mvy, r);
            vx = clamp(sx, -lx, lx);
            vy = clamp(sy, -ly, ly);
          end
          ref_x[by][bx] = vx;
          ref_y[by][bx] = vy;
          rec = '{default: 0};
          rec.kind = KIND_VECTOR;
          rec.slot = slot;
          rec.mvx = mvx;
          rec.mvy = mvy;
          rec.refdist = r;
          rec.intra = intra;
          in_queue.push_back(rec);
        end
      end
      if (barriers) begin
        rec = '{default: 0};
        rec.kind = KIND_BARRIER;
        rec.nbx = blocks_queued + nby * (last + 1);
        in_queue.push_back(rec);
      end
    end

    // Expected blocks in processing order
    seq = 0;
    for (int s = 0; s < stripes; s++) begin
      int first;
      int last;
      first = 32 * s;
      last = (32 * s + 31 < nbx - 1) ? 32 * s + 31 : nbx - 1;
      for (int by = 0; by < nby; by++) begin
        for (int bx = first; bx <= last; bx++) begin
          int low;
          low = (by == nby - 1) ? by : by + 1;
          item.pos.slot = slot;
          item.pos.seq = SEQ_W'(seq);
          item.pos.bx = BLK_COORD_W'(bx);
          item.pos.by = BLK_COORD_W'(by);
          item.pos.col_first = (bx == first);
          item.pos.col_last = (bx == last);
          item.pos.row_first = (by == 0);
          item.pos.row_last = (by == nby - 1);
          item.pos.frame_last = (by == nby - 1) && (bx == nbx - 1);
          item.own.x = 10'(ref_x[by][bx]);
          item.own.y = 8'(ref_y[by][bx]);
          item.lower.x = 10'(ref_x[low][bx]);
          item.lower.y = 8'(ref_y[low][bx]);
          expected.push_back(item);
          seq++;
        end
      end
    end
    blocks_queued += nbx * nby;
    $display("queued frame %0d x %0d blocks, phase %0d, limits %0d/%0d, mode %0d, slot %0d",
             nbx, nby, phase, lx, ly, mode, slot);
  endtask

  // Trace of items and blocks for the model cross-check
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  // Driver and monitor
  bit [1:0] slot_busy = '0;
  int       blocks_queued = 0;
  int       gap = 0;
  int       cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_ready <= ($urandom_range(0, 99) < out_ready_pct);
    if (!rst_n) begin
      in_valid <= 1'b0;
      out_ready <= 1'b0;
      fcfg[0] <= '0;
      fcfg[1] <= '0;
    end else begin
      // Accepted item
      if (in_valid && in_ready) begin
        if (!in_item.frame_start) begin
          vectors_sent = vectors_sent + 1;
        end
        if (trace && in_item.frame_start) begin
          $display("TRACE START %0d %0d %0d %0d", in_item.slot, fcfg[in_item.slot].width_blk,
                   fcfg[in_item.slot].height_blk, fcfg[in_item.slot].phase);
        end
        if (trace && !in_item.frame_start) begin
          $display("TRACE VEC %0d %0d %0d %0d", in_item.mvx, in_item.mvy, in_item.refdist, in_item.intra);
        end
        in_valid <= 1'b0;
      end

      // Block as it leaves
      if (trace && out_valid && out_ready) begin
        $display("TRACE BLK %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", out_item.pos.slot, out_item.pos.seq,
                 out_item.pos.bx, out_item.pos.by, out_item.own.x, out_item.own.y, out_item.lower.x, out_item.lower.y,
                 out_item.pos.col_first, out_item.pos.col_last, out_item.pos.row_first, out_item.pos.row_last,
                 out_item.pos.frame_last);
      end

      // Taken block
      if (out_valid && out_ready) begin
        blk_item_t want;
        if (expected.size() == 0) begin
          $error("unexpected block at bx %0d by %0d", out_item.pos.bx, out_item.pos.by);
          errors++;
        end else begin
          want = expected.pop_front();
          if (out_item !== want) begin
            $error("block seq %0d: got bx %0d by %0d flags %b own (%0d,%0d) lower (%0d,%0d), want bx %0d by %0d flags %b own (%0d,%0d) lower (%0d,%0d)",
                   want.pos.seq, out_item.pos.bx, out_item.pos.by,
                   {out_item.pos.slot, out_item.pos.col_first, out_item.pos.col_last, out_item.pos.row_first, out_item.pos.row_last, out_item.pos.frame_last},
                   out_item.own.x, out_item.own.y, out_item.lower.x, out_item.lower.y,
                   want.pos.bx, want.pos.by,
                   {want.pos.slot, want.pos.col_first, want.pos.col_last, want.pos.row_first, want.pos.row_last, want.pos.frame_last},
                   want.own.x, want.own.y, want.lower.x, want.lower.y);
            errors++;
          end
          if (want.pos.frame_last) begin
            slot_busy[want.pos.slot] = 1'b0;
          end
        end
        blocks_seen = blocks_seen + 1;
      end

      // Next item
      if (!in_valid || in_ready) begin
        if (gap > 0) begin
          gap = gap - 1;
        end else if (in_queue.size() > 0) begin
          record_t rec;
          rec = in_queue[0];
          if (rec.kind == KIND_BARRIER) begin
            if (blocks_seen >= rec.nbx) begin
              void'(in_queue.pop_front());
            end
          end else if ((rec.kind == KIND_START) && slot_busy[rec.slot]) begin
            gap = 0;
          end else begin
            void'(in_queue.pop_front());
            in_valid <= 1'b1;
            in_item.frame_start <= (rec.kind == KIND_START);
            in_item.slot <= rec.slot;
            in_item.mvx <= 16'(rec.mvx);
            in_item.mvy <= 16'(rec.mvy);
            in_item.refdist <= 4'(rec.refdist);
            in_item.intra <= rec.intra;
            if (rec.kind == KIND_START) begin
              slot_busy[rec.slot] = 1'b1;
              fcfg[rec.slot] <= '0;
              fcfg[rec.slot].width_blk <= 9'(rec.nbx);
              fcfg[rec.slot].height_blk <= 9'(rec.nby);
              fcfg[rec.slot].phase <= 8'(rec.phase);
              fcfg[rec.slot].limit_x <= 9'(ref_limit(32768, rec.phase));
              fcfg[rec.slot].limit_y <= 7'(ref_limit(12288, rec.phase));
            end
            gap = $urandom_range(0, in_gap_max);
          end
        end
      end
    end
  end

  // Clip flag whenever nothing is ahead of the clamp
  bit pending_clip = 1'b0;

  always @(negedge clk) begin
    if (rst_n && drained) begin
      if (clip_flag !== pending_clip) begin
        $error("clip flag %b, want %b, after %0d vectors", clip_flag, pending_clip, vectors_sent);
        errors++;
      end
    end
  end

  // Flag over the accepted vectors only
  always @(posedge clk) begin
    if (!rst_n) begin
      pending_clip <= 1'b0;
    end else if (in_valid && in_ready) begin
      if (in_item.frame_start) begin
        pending_clip <= 1'b0;
      end else begin
        pending_clip <= pending_clip || accepted_clip(in_item);
      end
    end
  end

  function automatic bit accepted_clip(vin_item_t item);
    int sx;
    int sy;
    int lx;
    int ly;
    if (item.intra) begin
      return 1'b0;
    end
    sx = ref_scale(int'(item.mvx), int'(item.refdist));
    sy = ref_scale(int'(item.mvy), int'(item.refdist));
    lx = int'(fcfg[item.slot].limit_x);
    ly = int'(fcfg[item.slot].limit_y);
    return (sx != clamp(sx, -lx, lx)) || (sy != clamp(sy, -ly, ly));
  endfunction

  // Hand-computed values of the specification's formulas
  task automatic check_reference();
    int up [16];
    int down [16];
    up = '{32767, 32767, 16384, 10922, 8192, 6553, 5461, 4681, 4096, 3641, 3277, 2979, 2730, 2520, 2340, 2184};
    down = '{-32768, -32768, -16384, -10922, -8192, -6553, -5461, -4681, -4096, -3641, -3277, -2979, -2730, -2520, -2340, -2184};
    for (int r = 0; r < 16; r++) begin
      if (ref_scale(32767, r) != up[r] || ref_scale(-32768, r) != down[r]) begin
        $error("reference scale wrong at distance %0d", r);
        errors++;
      end
    end
    if (ref_scale(-32767, 2) != -16383 || ref_scale(100, 3) != 33 || ref_scale(-50, 3) != -17
        || ref_scale(-1000, 15) != -67 || ref_scale(700, 15) != 47) begin
      $error("reference scale wrong on single values");
      errors++;
    end
    if (ref_limit(32768, 64) != 170 || ref_limit(12288, 64) != 64
        || ref_limit(32768, 102) != 212 || ref_limit(12288, 102) != 79
        || ref_limit(32768, 128) != 256 || ref_limit(12288, 128) != 96
        || ref_limit(32768, 205) != 159 || ref_limit(12288, 205) != 59
        || ref_limit(32768, 0) != 128 || ref_limit(12288, 0) != 48) begin
      $error("reference limits wrong");
      errors++;
    end
    if (med3(3, -1, 7) != 3 || med3(5, 5, -2) != 5 || med3(-4, 9, 9) != 9 || med3(0, 0, 0) != 0) begin
      $error("reference median wrong");
      errors++;
    end
    $display("reference formulas match the hand-computed values");
  endtask

  // Directed 2 x 2 frame at phase 64 with hand-computed results
  task automatic add_directed_frame();
    record_t   rec;
    blk_item_t item;
    int        mv [4][4];
    int        want [4][2];
    int        order [4][2];
    bit        slot;

    slot = next_slot;
    next_slot = !next_slot;
    rec = '{default: 0};
    rec.kind = KIND_START;
    rec.slot = slot;
    rec.nbx = 2;
    rec.nby = 2;
    rec.phase = 64;
    in_queue.push_back(rec);

    // mvx, mvy, refdist, intra in processing order
    mv = '{'{100, -50, 3, 0}, '{32767, -32767, 0, 0}, '{0, 0, 0, 1}, '{-1000, 700, 15, 0}};
    want = '{'{33, -17}, '{170, -64}, '{33, -17}, '{-67, 47}};
    order = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}};
    for (int i = 0; i < 4; i++) begin
      rec = '{default: 0};
      rec.kind = KIND_VECTOR;
      rec.slot = slot;
      rec.mvx = mv[i][0];
      rec.mvy = mv[i][1];
      rec.refdist = mv[i][2];
      rec.intra = mv[i][3][0];
      in_queue.push_back(rec);
    end
    for (int i = 0; i < 4; i++) begin
      int low;
      low = (i < 2) ? i + 2 : i;
      item.pos.slot = slot;
      item.pos.seq = SEQ_W'(i);
      item.pos.bx = BLK_COORD_W'(order[i][0]);
      item.pos.by = BLK_COORD_W'(order[i][1]);
      item.pos.col_first = (order[i][0] == 0);
      item.pos.col_last = (order[i][0] == 1);
      item.pos.row_first = (order[i][1] == 0);
      item.pos.row_last = (order[i][1] == 1);
      item.pos.frame_last = (i == 3);
      item.own.x = 10'(want[i][0]);
      item.own.y = 8'(want[i][1]);
      item.lower.x = 10'(want[low][0]);
      item.lower.y = 8'(want[low][1]);
      expected.push_back(item);
    end
    blocks_queued += 4;
    $display("queued directed frame 2 x 2 blocks, phase 64, slot %0d", slot);
  endtask

  task automatic wait_empty(input string name);
    int start;
    start = cycle;
    while (in_queue.size() != 0 || expected.size() != 0) begin
      @(posedge clk);
    end
    $display("%s: done, %0d blocks so far, %0d cycles", name, blocks_seen, cycle - start);
  endtask

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog: %0d items and %0d blocks still waiting", in_queue.size(), expected.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    in_valid = 1'b0;
    in_item = '0;
    out_ready = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    check_reference();

    add_directed_frame();
    wait_empty("directed frame");

    // Phases 64, 102, 128 and 205, with decoded extremes at every distance
    add_frame(16, 2, 64, 0, 1'b0);
    add_frame(16, 2, 102, 0, 1'b0);
    add_frame(16, 2, 128, 0, 1'b0);
    add_frame(16, 2, 205, 0, 1'b0);
    wait_empty("extremes at four phases");

    // Vectors around the limits, back to back with different phases
    add_frame(24, 3, 64, 1, 1'b0);
    add_frame(24, 3, 205, 1, 1'b0);
    add_frame(24, 3, 102, 1, 1'b0);
    wait_empty("around the limits");

    // Two stripes, the last narrower; input stops after each stripe
    add_frame(40, 5, 128, 2, 1'b1);
    wait_empty("two stripes with a pause per stripe");

    // Single block row, then a frame of one block column
    add_frame(40, 1, 77, 2, 1'b1);
    add_frame(1, 4, 200, 2, 1'b1);
    add_frame(33, 3, 30, 3, 1'b0);
    wait_empty("single row and single column");

    // Intra at every edge with ties
    add_frame(65, 4, 128, 2, 1'b0);
    wait_empty("intra edges");

    // Back-pressure from the repair engine
    out_ready_pct = 10;
    in_gap_max = 0;
    add_frame(70, 3, 250, 3, 1'b0);
    add_frame(9, 6, 3, 1, 1'b0);
    wait_empty("slow output");

    // Reset in mid-frame, then a frame from the first cycle out of reset
    out_ready_pct = 60;
    reset_mark = blocks_seen;
    add_frame(50, 4, 128, 3, 1'b0);
    repeat (1500) @(posedge clk);
    $display("reset after %0d of 200 blocks", blocks_seen - reset_mark);
    rst_n <= 1'b0;
    if (trace) begin
      $display("TRACE RESET");
    end
    repeat (4) @(posedge clk);
    in_queue.delete();
    expected.delete();
    slot_busy = '0;
    next_slot = 1'b0;
    blocks_queued = blocks_seen;
    add_frame(36, 3, 77, 2, 1'b0);
    rst_n <= 1'b1;
    wait_empty("reset in mid-frame");

    // Fast output, a frame of more than 512 blocks, random traffic
    out_ready_pct = 100;
    in_gap_max = 2;
    add_frame(70, 9, 140, 3, 1'b0);
    for (int i = 0; i < 6; i++) begin
      add_frame($urandom_range(1, 70), $urandom_range(1, 6), $urandom_range(0, 255), $urandom_range(0, 3), 1'b0);
    end
    wait_empty("random frames");

    repeat (20) @(posedge clk);
    $display("%0d vectors, %0d blocks, %0d errors", vectors_sent, blocks_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
