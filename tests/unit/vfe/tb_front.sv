// Decoder and front end together

module tb_front;
  import frc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;
  logic        item_valid;
  logic        item_ready;
  vin_item_t   item;
  frame_cfg_t  fcfg [2];
  logic        frame_start;
  logic        frame_start_slot;
  logic        frame_done;
  logic        frame_done_slot;
  logic        reply_valid;
  logic        reply_ready;
  logic [39:0] reply_data;
  logic        quiesce;
  logic        quiesce_wr;
  logic        rresp_err_clr;
  logic        drained;
  logic        clip_flag;
  logic        blk_valid;
  logic        blk_ready;
  blk_item_t   blk_item;

  frc_cfg u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word             (word),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item             (item),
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
    .axi_idle         (1'b0),
    .rresp_err        (1'b0),
    .rresp_err_clr    (rresp_err_clr),
    .vfe_drained      (drained),
    .clip_flag        (clip_flag)
  );

  frc_vfe u_vfe (
    .clk       (clk),
    .rst_n     (rst_n),
    .fcfg      (fcfg),
    .in_valid  (item_valid),
    .in_ready  (item_ready),
    .in_item   (item),
    .out_valid (blk_valid),
    .out_ready (blk_ready),
    .out_item  (blk_item),
    .drained   (drained),
    .clip_flag (clip_flag)
  );

  int errors = 0;
  int cycle = 0;
  int blocks_seen = 0;
  int clip_reads = 0;
  int clip_ones = 0;

  logic [63:0] words [$];
  blk_item_t   expected [$];
  logic [39:0] want_replies [$];

  int block_ready_pct = 30;
  int reply_ready_pct = 50;

  // Reference of the specification's front end
  function automatic int ref_scale(int mv, int r);
    int     rr;
    longint product;
    rr = (r == 0) ? 1 : r;
    product = longint'(mv) * longint'((65536 + rr / 2) / rr) + 64'sd32768;
    return int'(product >>> 16);
  endfunction

  function automatic int clamp(int a, int lo, int hi);
    return (a < lo) ? lo : ((a > hi) ? hi : a);
  endfunction

  function automatic int med3(int a, int b, int c);
    int lo;
    int hi;
    lo = (a < b) ? a : b;
    hi = (a < b) ? b : a;
    return clamp(c, lo, hi);
  endfunction

  int ref_x [0:31][0:127];
  int ref_y [0:31][0:127];

  task automatic w_write(logic [7:0] addr, logic [31:0] data);
    words.push_back({4'h2, 20'd0, addr, data});
  endtask

  task automatic w_read_clip(bit flag);
    words.push_back({4'h3, 20'd0, REG_CLIP, 32'd0});
    want_replies.push_back({REG_CLIP, 31'd0, CLIP_FLAG && flag});
  endtask

  // A frame: settings, frame start, vectors with CLIP reads between them
  task automatic w_frame(int nbx, int nby, int phase, int clip_pct);
    int m;
    int lx;
    int ly;
    int seq;
    bit flag;

    m = (phase > 256 - phase) ? phase : 256 - phase;
    lx = 32768 / m;
    ly = 12288 / m;
    w_write(REG_PIC_SIZE, {4'd0, 12'(8 * nby), 4'd0, 12'(8 * nbx)});
    w_write(REG_PHASE, 32'(phase));
    words.push_back({4'h4, 60'd0});
    flag = 1'b0;
    w_read_clip(flag);

    for (int first = 0; first < nbx; first += 32) begin
      int last;
      last = (first + 31 < nbx - 1) ? first + 31 : nbx - 1;
      for (int by = 0; by < nby; by++) begin
        for (int bx = first; bx <= last; bx++) begin
          int  mvx;
          int  mvy;
          int  r;
          bit  intra;
          int  sx;
          int  sy;
          r = $urandom_range(0, 15);
          intra = ($urandom_range(0, 3) == 0);
          mvx = $urandom_range(0, 399) - 200;
          mvy = $urandom_range(0, 119) - 60;
          if ($urandom_range(0, 99) < clip_pct) begin
            mvx = 32767;
            r = 1;
          end
          if (intra) begin
            ref_x[by][bx] = med3((bx == first) ? 0 : ref_x[by][bx - 1], (by == 0) ? 0 : ref_x[by - 1][bx],
                                 (by == 0 || bx == last) ? 0 : ref_x[by - 1][bx + 1]);
            ref_y[by][bx] = med3((bx == first) ? 0 : ref_y[by][bx - 1], (by == 0) ? 0 : ref_y[by - 1][bx],
                                 (by == 0 || bx == last) ? 0 : ref_y[by - 1][bx + 1]);
          end else begin
            sx = ref_scale(mvx, r);
            sy = ref_scale(mvy, r);
            ref_x[by][bx] = clamp(sx, -lx, lx);
            ref_y[by][bx] = clamp(sy, -ly, ly);
            flag = flag || (ref_x[by][bx] != sx) || (ref_y[by][bx] != sy);
          end
          words.push_back({4'h1, 23'd0, intra, 4'(r), 16'(mvy), 16'(mvx)});
          if ($urandom_range(0, 9) == 0) begin
            w_read_clip(flag);
          end
        end
      end
    end
    w_read_clip(flag);

    seq = 0;
    for (int first = 0; first < nbx; first += 32) begin
      int last;
      last = (first + 31 < nbx - 1) ? first + 31 : nbx - 1;
      for (int by = 0; by < nby; by++) begin
        for (int bx = first; bx <= last; bx++) begin
          blk_item_t want;
          int        low;
          low = (by == nby - 1) ? by : by + 1;
          want.pos.slot = 1'b0;
          want.pos.seq = SEQ_W'(seq);
          want.pos.bx = BLK_COORD_W'(bx);
          want.pos.by = BLK_COORD_W'(by);
          want.pos.col_first = (bx == first);
          want.pos.col_last = (bx == last);
          want.pos.row_first = (by == 0);
          want.pos.row_last = (by == nby - 1);
          want.pos.frame_last = (by == nby - 1) && (bx == nbx - 1);
          want.own.x = 10'(ref_x[by][bx]);
          want.own.y = 8'(ref_y[by][bx]);
          want.lower.x = 10'(ref_x[low][bx]);
          want.lower.y = 8'(ref_y[low][bx]);
          expected.push_back(want);
          seq++;
        end
      end
    end
    $display("queued frame %0d x %0d blocks at phase %0d", nbx, nby, phase);
  endtask

  // Word source
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (word_valid && word_ready) begin
      void'(words.pop_front());
    end
    if (words.size() != 0 && $urandom_range(0, 3) != 0) begin
      word_valid <= 1'b1;
      word <= words[0];
    end else begin
      word_valid <= 1'b0;
    end
  end

  // Repair engine and pixel packer models: frame ends leave a while after the last block
  int done_time [$];
  int done_slot [$];
  bit slot_order = 1'b0;

  always @(posedge clk) begin
    blk_ready <= ($urandom_range(0, 99) < block_ready_pct);
    reply_ready <= ($urandom_range(0, 99) < reply_ready_pct);
    frame_done <= 1'b0;
    if (rst_n && blk_valid && blk_ready) begin
      blk_item_t want;
      want = expected.pop_front();
      want.pos.slot = blk_item.pos.slot;
      if (blk_item !== want) begin
        $error("block seq %0d at (%0d, %0d): got own (%0d, %0d) lower (%0d, %0d), want own (%0d, %0d) lower (%0d, %0d)",
               want.pos.seq, want.pos.bx, want.pos.by, blk_item.own.x, blk_item.own.y, blk_item.lower.x,
               blk_item.lower.y, want.own.x, want.own.y, want.lower.x, want.lower.y);
        errors++;
      end
      if (blk_item.pos.seq == 0 && blk_item.pos.slot != slot_order) begin
        $error("frame in slot %0d, want %0d", blk_item.pos.slot, slot_order);
        errors++;
      end
      if (blk_item.pos.frame_last) begin
        done_time.push_back(cycle + $urandom_range(50, 400));
        done_slot.push_back(int'(blk_item.pos.slot));
        slot_order = !slot_order;
      end
      blocks_seen++;
    end
    if (done_time.size() != 0 && cycle >= done_time[0]) begin
      frame_done <= 1'b1;
      frame_done_slot <= 1'(done_slot[0]);
      void'(done_time.pop_front());
      void'(done_slot.pop_front());
    end
    if (rst_n && reply_valid && reply_ready) begin
      logic [39:0] want;
      want = want_replies.pop_front();
      clip_reads++;
      if (reply_data[0]) begin
        clip_ones++;
      end
      if (reply_data !== want) begin
        $error("CLIP reply %h, want %h, after %0d blocks", reply_data, want, blocks_seen);
        errors++;
      end
    end
  end

  initial begin
    #4000000;
    $error("watchdog: %0d words, %0d blocks, %0d replies waiting", words.size(), expected.size(), want_replies.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    word_valid = 1'b0;
    frame_done = 1'b0;
    frame_done_slot = 1'b0;
    $display("clip flag %0d", CLIP_FLAG);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    w_frame(40, 3, 64, 0);
    w_frame(12, 4, 102, 10);
    w_frame(33, 2, 128, 2);
    w_frame(20, 3, 205, 0);
    w_frame(70, 2, 0, 5);
    w_frame(8, 8, 250, 20);
    while (words.size() != 0 || expected.size() != 0 || want_replies.size() != 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("%0d blocks, %0d CLIP reads, %0d read as 1, %0d errors", blocks_seen, clip_reads, clip_ones, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
