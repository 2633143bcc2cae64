// Band unit testbench


module tb_band;
  timeunit 1ns;
  timeprecision 1ps;

  import frc_pkg::*;

  // Settings
  int unsigned latency;
  int unsigned block_cycles;
  int unsigned seed;
  string       test;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.42 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Frames under test
  typedef struct {
    int      width;
    int      height;
    longint  base [4];
    int      stride;
    int      first_block;
    int      blocks;
  } frame_t;

  frame_t frames [$];

  typedef struct {
    int frame;
    int bx;
    int by;
    int stripe;
  } block_t;

  block_t blocks [$];

  // DUT
  frame_cfg_t fcfg [2] = '{default: '0};
  logic       frame_start = 1'b0;
  logic       frame_start_slot = 1'b0;
  logic       req_valid;
  logic       req_ready;
  logic [39:0] req_data;
  logic       seg_valid;
  logic       seg_ready;
  logic [44:0] seg_desc;
  logic       seg_done;
  logic       rd_slot;
  logic [3:0] rd_stripe;
  logic [2:0] rd_context;
  logic       live_valid;
  logic [4:0] live_first_col;
  logic [8:0] live_first_row;
  logic [4:0] live_last_col;
  logic [8:0] live_last_row;
  logic       win_ready;
  logic       mc_blk_done = 1'b0;
  logic       fill_valid;
  logic       fill_ready;
  logic [127:0] fill_data;
  logic       rep_valid = 1'b0;
  band_req_t  rep_req = '0;
  logic       rep_data_valid;
  band_data_t rep_data;
  logic       mc_valid = 1'b0;
  logic       mc_ready;
  band_req_t  mc_req = '0;
  logic       mc_data_valid;
  band_data_t mc_data;

  frc_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .fcfg             (fcfg),
    .frame_start      (frame_start),
    .frame_start_slot (frame_start_slot),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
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

  frc_band u_band (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .rep_valid      (rep_valid),
    .rep_req        (rep_req),
    .rep_data_valid (rep_data_valid),
    .rep_data       (rep_data),
    .mc_valid       (mc_valid),
    .mc_ready       (mc_ready),
    .mc_req         (mc_req),
    .mc_data_valid  (mc_data_valid),
    .mc_data        (mc_data)
  );

  // Picture content: every 16-bit container holds a hash of its address
  function automatic logic [15:0] container(input longint addr);
    longint h;
    h = (addr * 64'd2654435761) ^ (addr >> 5);
    return 16'(h >> 11);
  endfunction

  function automatic int clampi(input int v, input int lo, input int hi);
    return (v < lo) ? lo : (v > hi) ? hi : v;
  endfunction

  function automatic int luma_at(input int frame, input int plane, input int x, input int y);
    frame_t fr;
    fr = frames[frame];
    x  = clampi(x, 0, fr.width - 1);
    y  = clampi(y, 0, fr.height - 1);
    return int'(container(fr.base[plane] + longint'(y) * fr.stride + 2 * x) & 16'h3ff);
  endfunction

  function automatic int chroma_at(input int frame, input int plane, input int p, input int y, input int c);
    frame_t fr;
    fr = frames[frame];
    p  = clampi(p, 0, fr.width / 2 - 1);
    y  = clampi(y, 0, fr.height / 2 - 1);
    return int'(container(fr.base[plane] + longint'(y) * fr.stride + 4 * p + 2 * c) & 16'h3ff);
  endfunction

  // Memory model: requests, latency, one beat a fabric cycle, 64-beat read FIFO
  typedef struct {
    longint due;
    longint addr;
  } beat_t;

  beat_t  beats [$];
  longint fifo [$];
  real    credit = 0.0;
  int     in_flight = 0;
  int     max_in_flight = 0;
  longint beats_total = 0;
  int     backstop_cycles = 0;
  int     errors = 0;

  assign req_ready  = rst_n;
  assign fill_valid = (fifo.size() != 0);
  always @* begin
    fill_data = 'x;
    if (fifo.size() != 0) begin
      for (int i = 0; i < 8; i++) begin
        fill_data[16*i +: 16] = container(fifo[0] + 2 * i);
      end
    end
  end

  function automatic bit inside_plane(input longint first, input longint last);
    for (int f = 0; f < frames.size(); f++) begin
      for (int p = 0; p < 4; p++) begin
        longint offset;
        int     line;
        int     lines;
        offset = first - frames[f].base[p];
        lines  = (p < 2) ? frames[f].height : frames[f].height / 2;
        if (offset >= 0) begin
          line = int'(offset / frames[f].stride);
          if (line < lines && (last - frames[f].base[p] - longint'(line) * frames[f].stride) < 2 * frames[f].width) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid && req_ready) begin
        longint addr;
        int     count;
        addr  = longint'(req_data[35:0]) * 16;
        count = int'(req_data[39:36]) + 1;
        if ((addr % 4096) + count * 16 > 4096) begin
          $error("request crosses 4 KB at %h", addr);
          errors++;
        end
        if (!inside_plane(addr, addr + count * 16 - 1)) begin
          $error("request outside the picture at %h, %0d beats", addr, count);
          errors++;
        end
        for (int i = 0; i < count; i++) begin
          beats.push_back('{due: cycle + latency, addr: addr + 16 * i});
        end
        in_flight += count;
        if (in_flight > max_in_flight) begin
          max_in_flight = in_flight;
        end
      end
      if (fill_valid && fill_ready) begin
        void'(fifo.pop_front());
      end
      credit = credit + 0.84175;
      if (credit > 1.0) begin
        credit = 1.0;
      end
      if (beats.size() != 0 && beats[0].due <= cycle && credit >= 1.0) begin
        if (fifo.size() < 64) begin
          fifo.push_back(beats[0].addr);
          void'(beats.pop_front());
          credit = credit - 1.0;
          in_flight--;
          beats_total++;
        end else begin
          backstop_cycles++;
        end
      end
    end
  end

  // Frame starts, two frames at most between start and completion
  int frames_started = 0;
  int frames_done = 0;
  int phase_frame = 0;
  int phase_block = 0;
  int phase_frames = 0;
  int phase_blocks = 0;
  bit abort = 1'b0;

  task automatic start_frames();
    while (frames_started < phase_frames && !abort) begin
      if (frames_started - frames_done < 2) begin
        frame_t fr;
        logic   slot;
        fr   = frames[phase_frame + frames_started];
        slot = frames_started[0];
        fcfg[slot].width_blk  <= 9'(fr.width / 8);
        fcfg[slot].height_blk <= 9'(fr.height / 8);
        fcfg[slot].p0_luma    <= 36'(fr.base[0] / 16);
        fcfg[slot].p1_luma    <= 36'(fr.base[1] / 16);
        fcfg[slot].p0_chroma  <= 36'(fr.base[2] / 16);
        fcfg[slot].p1_chroma  <= 36'(fr.base[3] / 16);
        fcfg[slot].stride     <= 12'(fr.stride / 16);
        @(posedge clk);
        frame_start      <= 1'b1;
        frame_start_slot <= slot;
        @(posedge clk);
        frame_start <= 1'b0;
        frames_started++;
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // Window credits
  int win_count = 0;
  int mc_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      win_count <= 0;
    end else if (win_ready) begin
      win_count <= win_count + 1;
    end
  end

  // Expected read data
  typedef struct {
    longint    issued;
    int        block;
    band_req_t req;
  } read_t;

  read_t rep_pending [$];
  read_t mc_pending [$];
  int    rep_reads = 0;
  int    mc_reads = 0;
  int    checked = 0;

  task automatic check_data(input read_t rd, input band_data_t data, input string port);
    block_t b;
    b = blocks[rd.block];
    for (int f = 0; f < 2; f++) begin
      int x;
      int y;
      x = (f == 0) ? int'(rd.req.x0) : int'(rd.req.x1);
      y = (f == 0) ? int'(rd.req.y0) : int'(rd.req.y1);
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 10; i++) begin
          int expect_value;
          int got;
          bit used;
          got = int'((f == 0) ? data.p0[r][i] : data.p1[r][i]);
          if (!rd.req.chroma) begin
            used = (x + i >= 8 * b.bx - 32) && (x + i <= 8 * b.bx + 40) &&
                   (y + r >= 8 * b.by - 12) && (y + r <= 8 * b.by + 20);
            expect_value = luma_at(b.frame, f, x + i, y + r);
          end else begin
            used = (x + i / 2 >= 4 * b.bx - 16) && (x + i / 2 <= 4 * b.bx + 20) &&
                   (y + r >= 4 * b.by - 6) && (y + r <= 4 * b.by + 10);
            expect_value = chroma_at(b.frame, 2 + f, x + i / 2, y + r, i % 2);
          end
          if (used) begin
            checked++;
            if (got != expect_value) begin
              errors++;
              if (errors < 20) begin
                $error("%s read block %0d (%0d,%0d) chroma %0d frame %0d at (%0d,%0d) row %0d sample %0d: got %0d expected %0d",
                       port, rd.block, b.bx, b.by, rd.req.chroma, f, x, y, r, i, got, expect_value);
              end
            end
          end
        end
      end
    end
  endtask

  // Repair engine reads: fixed latency
  int rep_block = 0;
  int mc_block = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rep_valid) begin
        rep_pending.push_back('{issued: cycle, block: rep_block, req: rep_req});
      end
      if (mc_valid && mc_ready) begin
        mc_pending.push_back('{issued: cycle, block: mc_block, req: mc_req});
      end
      if (rep_data_valid) begin
        if (rep_pending.size() == 0) begin
          $error("rep data with no read");
          errors++;
        end else begin
          read_t rd;
          rd = rep_pending.pop_front();
          if (cycle - rd.issued != BAND_RD_LAT) begin
            $error("rep latency %0d", cycle - rd.issued);
            errors++;
          end
          check_data(rd, rep_data, "rep");
        end
      end
      if (mc_data_valid) begin
        if (mc_pending.size() == 0) begin
          $error("mc data with no read");
          errors++;
        end else begin
          check_data(mc_pending.pop_front(), mc_data, "mc");
        end
      end
    end
  end

  function automatic band_req_t random_window(input int n, input bit chroma);
    band_req_t req;
    block_t    b;
    b = blocks[n];
    req.chroma = chroma;
    if (!chroma) begin
      req.x0 = COORD_W'(8 * b.bx - 34 + int'($urandom_range(0, 76)));
      req.x1 = COORD_W'(8 * b.bx - 34 + int'($urandom_range(0, 76)));
      req.y0 = COORD_W'(8 * b.by - 13 + int'($urandom_range(0, 33)));
      req.y1 = COORD_W'(8 * b.by - 13 + int'($urandom_range(0, 33)));
    end else begin
      req.x0 = COORD_W'(4 * b.bx - 18 + int'($urandom_range(0, 38)));
      req.x1 = COORD_W'(4 * b.bx - 18 + int'($urandom_range(0, 38)));
      req.y0 = COORD_W'(4 * b.by - 7 + int'($urandom_range(0, 17)));
      req.y1 = COORD_W'(4 * b.by - 7 + int'($urandom_range(0, 17)));
    end
    return req;
  endfunction

  // Repair engine model: 45 reads a block in three passes, paced to the block budget
  int     mc_queue [$];
  longint block_end [$];
  longint stall_cycles = 0;
  int     jitter = 0;
  int     most_ahead = 0;

  task automatic run_rep();
    for (int n = phase_block; n < phase_block + phase_blocks && !abort; n++) begin
      longint start;
      while (!(win_count > n - phase_block && n - phase_block - mc_done <= 2) && !abort) begin
        @(posedge clk);
        stall_cycles++;
      end
      if (win_count - (n - phase_block) > most_ahead) begin
        most_ahead = win_count - (n - phase_block);
      end
      start = cycle;
      for (int pass = 0; pass < 3 && !abort; pass++) begin
        for (int k = 0; k < 15; k++) begin
          band_req_t req;
          req = random_window(n, 1'b0);
          rep_valid <= 1'b1;
          rep_req   <= req;
          rep_block <= n;
          rep_reads++;
          @(posedge clk);
          if (jitter != 0 && $urandom_range(0, 7) == 0) begin
            rep_valid <= 1'b0;
            @(posedge clk);
          end
        end
        rep_valid <= 1'b0;
        repeat (jitter != 0 ? $urandom_range(0, 8) : 4) @(posedge clk);
      end
      while (cycle - start < block_cycles) begin
        @(posedge clk);
      end
      block_end.push_back(cycle);
      mc_queue.push_back(n);
    end
    rep_valid <= 1'b0;
  endtask

  // Compensator model: 5 luma and 3 chroma reads, then mc_blk_done
  task automatic run_mc();
    for (int n = phase_block; n < phase_block + phase_blocks && !abort; n++) begin
      while (mc_queue.size() == 0 && !abort) begin
        @(posedge clk);
      end
      if (abort) begin
        break;
      end
      void'(mc_queue.pop_front());
      for (int k = 0; k < 8; k++) begin
        band_req_t req;
        req = random_window(n, (jitter != 0) ? ($urandom_range(0, 1) == 1) : (k >= 5));
        mc_valid <= 1'b1;
        mc_req   <= req;
        mc_block <= n;
        @(posedge clk);
        while (!mc_ready) begin
          @(posedge clk);
        end
        mc_reads++;
        if (jitter != 0 && $urandom_range(0, 3) == 0) begin
          mc_valid <= 1'b0;
          @(posedge clk);
        end
      end
      mc_valid <= 1'b0;
      @(posedge clk);
      while (mc_pending.size() != 0) begin
        @(posedge clk);
      end
      mc_blk_done <= 1'b1;
      @(posedge clk);
      mc_blk_done <= 1'b0;
      mc_done++;
      if (n == frames[blocks[n].frame].first_block + frames[blocks[n].frame].blocks - 1) begin
        frames_done++;
      end
    end
    mc_valid <= 1'b0;
  endtask

  // Run the frames added since the last phase
  task automatic run_phase(input int stop_after);
    phase_frame    = phase_frame + phase_frames;
    phase_block    = phase_block + phase_blocks;
    phase_frames   = frames.size() - phase_frame;
    phase_blocks   = blocks.size() - phase_block;
    frames_started = 0;
    frames_done    = 0;
    mc_done        = 0;
    abort          = 1'b0;
    fork
      start_frames();
      run_rep();
      run_mc();
      begin
        if (stop_after > 0) begin
          while (mc_done < stop_after) begin
            @(posedge clk);
          end
          abort = 1'b1;
        end
      end
    join
  endtask

  // Reset in mid-traffic: the interconnect resets with the block, so beats in flight are lost
  task automatic reset_all();
    rst_n       <= 1'b0;
    rep_valid   <= 1'b0;
    mc_valid    <= 1'b0;
    mc_blk_done <= 1'b0;
    repeat (6) @(posedge clk);
    beats.delete();
    fifo.delete();
    in_flight = 0;
    rep_pending.delete();
    mc_pending.delete();
    mc_queue.delete();
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // Processing order
  task automatic add_frame(input int width, input int height);
    frame_t fr;
    int     index;
    index       = frames.size();
    fr.width    = width;
    fr.height   = height;
    fr.stride   = ((2 * width + 15) / 16) * 16 + 16 * int'($urandom_range(0, 3));
    for (int p = 0; p < 4; p++) begin
      fr.base[p] = 64'h10_0000_0000 + 64'h0100_0000 * (4 * index + p) + 64'd16 * $urandom_range(0, 300);
    end
    fr.first_block = blocks.size();
    for (int s = 0; s * 32 < width / 8; s++) begin
      for (int by = 0; by < height / 8; by++) begin
        for (int bx = 32 * s; bx < width / 8 && bx < 32 * s + 32; bx++) begin
          blocks.push_back('{frame: index, bx: bx, by: by, stripe: s});
        end
      end
    end
    fr.blocks = blocks.size() - fr.first_block;
    frames.push_back(fr);
    $display("frame %0d: %0dx%0d, stride %0d, %0d blocks", index, width, height, fr.stride, fr.blocks);
  endtask

  // Band port use
  longint luma_writes = 0;
  longint chroma_writes = 0;
  longint words_written = 0;
  longint luma_reads = 0;
  longint chroma_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      luma_writes   += longint'(u_band.write_luma);
      chroma_writes += longint'(u_band.write_chroma);
      words_written += longint'((u_band.write_luma || u_band.write_chroma) ? u_band.queue_pop : 2'd0);
      luma_reads    += longint'(u_band.luma_read);
      chroma_reads  += longint'(u_band.chroma_busy);
    end
  end

  // Steady state: from block row 2 to the end of the first frame
  task automatic report();
    int  first;
    int  last;
    int  count;
    real per_block;
    first = 0;
    while (blocks[first].by < 2 && first < frames[0].blocks - 1) begin
      first++;
    end
    last  = frames[0].blocks - 1;
    count = blocks.size();
    if (last > first && first > 0) begin
      per_block = real'(block_end[last] - block_end[first - 1]) / real'(last - first + 1);
      $display("FIGURE cycles_per_block %.2f (frame 0, blocks %0d to %0d)", per_block, first, last);
    end
    $display("all blocks: %.2f cycles a block including prefill", real'(block_end[block_end.size() - 1]) / real'(block_end.size()));
    $display("read latency %0d cycles, %.2f beats a block, at most %0d beats in flight, %0d backstop cycles, %0d stall cycles",
             latency, real'(beats_total) / real'(count), max_in_flight, backstop_cycles, stall_cycles);
    $display("a block: %.2f luma read cycles, %.2f chroma read cycles, %.2f luma write cycles, %.2f chroma write cycles, %.2f words",
             real'(luma_reads) / real'(count), real'(chroma_reads) / real'(count), real'(luma_writes) / real'(count),
             real'(chroma_writes) / real'(count), real'(words_written) / real'(count));
    $display("windows at most %0d blocks ahead of the repair engine", most_ahead);
    $display("%0d rep reads, %0d mc reads, %0d samples checked", rep_reads, mc_reads, checked);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("latency=%d", latency)) latency = 238;
    if (!$value$plusargs("block=%d", block_cycles)) block_cycles = 76;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("jitter=%d", jitter)) jitter = 0;
    void'($urandom(seed));
    $display("test %s, latency %0d cycles, block budget %0d cycles, seed %0d", test, latency, block_cycles, seed);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    case (test)
      "stripes": begin
        add_frame(600, 48);
        add_frame(600, 40);
        run_phase(0);
      end
      "small": begin
        add_frame(16, 16);
        add_frame(24, 8);
        add_frame(264, 16);
        add_frame(16, 24);
        run_phase(0);
      end
      "frames": begin
        add_frame(256, 64);
        add_frame(128, 32);
        add_frame(256, 64);
        run_phase(0);
      end
      "sizes": begin
        add_frame(64, 32);
        add_frame(64, 32);
        add_frame(16, 16);
        add_frame(72, 40);
        add_frame(256, 16);
        add_frame(264, 24);
        run_phase(0);
      end
      "wide": begin
        add_frame(3840, 40);
        run_phase(0);
      end
      "reset": begin
        add_frame(256, 64);
        add_frame(520, 32);
        $display("reset after 150 blocks");
        run_phase(150);
        reset_all();
        add_frame(264, 24);
        add_frame(256, 32);
        run_phase(0);
      end
      default: begin
        add_frame(256, 64);
        add_frame(256, 64);
        run_phase(0);
      end
    endcase

    repeat (20) @(posedge clk);
    report();
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog at cycle %0d, %0d of %0d blocks done, %0d windows", cycle, mc_done, blocks.size(), win_count);
    $finish;
  end

endmodule
