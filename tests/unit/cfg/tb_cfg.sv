// Configuration decoder unit test

module tb_cfg;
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
  logic        axi_idle;
  logic        rresp_err;
  logic        rresp_err_clr;
  logic        vfe_drained;
  logic        clip_flag;

  frc_cfg dut (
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
    .axi_idle         (axi_idle),
    .rresp_err        (rresp_err),
    .rresp_err_clr    (rresp_err_clr),
    .vfe_drained      (vfe_drained),
    .clip_flag        (clip_flag)
  );

  int errors = 0;
  int cycle = 0;

  // Stimulus and expectations, in stream order
  logic [63:0] words [$];
  vin_item_t   want_items [$];
  logic [39:0] want_replies [$];
  logic [39:0] want_care [$];
  int          want_clip_order [$];
  frame_cfg_t  want_cfgs [$];

  // Stall controls
  int word_gap_max = 2;
  int item_ready_pct = 80;
  int reply_ready_pct = 80;
  int drain_max = 12;
  int done_delay_max = 40;

  // Reference registers
  logic [31:0] ref_shadow [256];
  bit          ref_quiesce;
  bit          ref_bad;
  bit          ref_rresp;
  int          ref_remaining;
  bit          ref_clip;
  bit          ref_next_slot;
  int          ref_vectors;
  int          control_writes;
  int          status_clears;

  task automatic ref_reset();
    for (int i = 0; i < 256; i++) begin
      ref_shadow[i] = '0;
    end
    ref_quiesce = 1'b0;
    ref_bad = 1'b0;
    ref_rresp = 1'b1;
    ref_remaining = 0;
    ref_clip = 1'b0;
    ref_next_slot = 1'b0;
    ref_vectors = 0;
  endtask

  function automatic logic [31:0] shadow_mask(logic [7:0] addr);
    case (addr)
      REG_PIC_SIZE: return 32'h0FFF_0FFF;
      REG_PHASE: return 32'h0000_00FF;
      REG_LAMBDA: return 32'h0000_00FF;
      REG_BLEND: return 32'h0000_0FFF;
      REG_P0_LUMA_LO, REG_P1_LUMA_LO, REG_P0_CHROMA_LO, REG_P1_CHROMA_LO: return 32'hFFFF_FFF0;
      REG_P0_LUMA_HI, REG_P1_LUMA_HI, REG_P0_CHROMA_HI, REG_P1_CHROMA_HI: return 32'h0000_00FF;
      REG_STRIDE: return 32'h0000_FFF0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int blocks(logic [11:0] size);
    return (size[11:3] == 0) ? 1 : int'(size[11:3]);
  endfunction

  function automatic int limit(int numerator, int phase);
    int m;
    m = (phase > 256 - phase) ? phase : 256 - phase;
    return numerator / m;
  endfunction

  // Stream words
  task automatic w_write(logic [7:0] addr, logic [31:0] data);
    words.push_back({4'h2, 20'd0, addr, data});
    if (addr == REG_CONTROL) begin
      ref_quiesce = data[0];
      control_writes++;
    end else if (addr == REG_STATUS) begin
      if (data[1]) begin
        ref_rresp = 1'b0;
        status_clears++;
      end
      if (data[2]) begin
        ref_bad = 1'b0;
      end
    end else if (addr >= REG_PIC_SIZE && addr <= REG_STRIDE) begin
      ref_shadow[addr] = data & shadow_mask(addr);
    end
  endtask

  task automatic w_read(logic [7:0] addr);
    logic [31:0] data;
    logic [39:0] care;
    care = '1;
    case (addr)
      REG_ID: data = ID_VALUE;
      REG_CONTROL: data = {31'd0, ref_quiesce};
      REG_STATUS: begin
        data = {29'd0, ref_bad, ref_rresp, 1'b0};
        // Idle depends on the fabric's timing while quiesce is set
        if (ref_quiesce) begin
          care[0] = 1'b0;
        end
      end
      REG_CLIP: data = {31'd0, CLIP_FLAG && ref_clip};
      default: begin
        if (addr >= REG_PIC_SIZE && addr <= REG_STRIDE) begin
          data = ref_shadow[addr];
        end else begin
          data = '0;
        end
      end
    endcase
    words.push_back({4'h3, 20'd0, addr, 32'hDEAD_BEEF});
    want_replies.push_back({addr, data});
    want_care.push_back(care);
    if (addr == REG_CLIP) begin
      want_clip_order.push_back(ref_vectors);
    end
  endtask

  task automatic w_frame_start();
    vin_item_t  it;
    frame_cfg_t c;
    logic [31:0] size;
    words.push_back({4'h4, 60'h0_1234_5678_9ABC});
    if (ref_remaining != 0) begin
      ref_bad = 1'b1;
      return;
    end
    size = ref_shadow[REG_PIC_SIZE];
    it = '0;
    it.frame_start = 1'b1;
    it.slot = ref_next_slot;
    want_items.push_back(it);
    c.width_blk = 9'(blocks(size[11:0]));
    c.height_blk = 9'(blocks(size[27:16]));
    c.phase = ref_shadow[REG_PHASE][7:0];
    c.limit_x = 9'(limit(32768, int'(c.phase)));
    c.limit_y = 7'(limit(12288, int'(c.phase)));
    c.lambda = ref_shadow[REG_LAMBDA][7:0];
    c.sad_shift = ref_shadow[REG_BLEND][3:0];
    c.div_shift = ref_shadow[REG_BLEND][7:4];
    c.occ_level = ref_shadow[REG_BLEND][11:8];
    c.p0_luma = {ref_shadow[REG_P0_LUMA_HI][7:0], ref_shadow[REG_P0_LUMA_LO][31:4]};
    c.p1_luma = {ref_shadow[REG_P1_LUMA_HI][7:0], ref_shadow[REG_P1_LUMA_LO][31:4]};
    c.p0_chroma = {ref_shadow[REG_P0_CHROMA_HI][7:0], ref_shadow[REG_P0_CHROMA_LO][31:4]};
    c.p1_chroma = {ref_shadow[REG_P1_CHROMA_HI][7:0], ref_shadow[REG_P1_CHROMA_LO][31:4]};
    c.stride = ref_shadow[REG_STRIDE][15:4];
    want_cfgs.push_back(c);
    ref_remaining = int'(c.width_blk) * int'(c.height_blk);
    ref_clip = 1'b0;
    ref_next_slot = !ref_next_slot;
  endtask

  // A vector whose mvy is 0x7FFF stands for a clipped vector in the front end model.
  task automatic w_vector(logic [15:0] mvx, logic [15:0] mvy, logic [3:0] refdist, bit intra);
    vin_item_t it;
    words.push_back({4'h1, 23'h55_AAAA, intra, refdist, mvy, mvx});
    if (ref_remaining == 0) begin
      ref_bad = 1'b1;
      return;
    end
    it.frame_start = 1'b0;
    it.slot = !ref_next_slot;
    it.mvx = mvx;
    it.mvy = mvy;
    it.refdist = refdist;
    it.intra = intra;
    want_items.push_back(it);
    ref_remaining--;
    ref_vectors++;
    if (mvy == 16'h7FFF) begin
      ref_clip = 1'b1;
    end
  endtask

  task automatic w_malformed();
    logic [3:0] kind;
    kind = 4'($urandom_range(5, 16));
    words.push_back({kind, 60'($urandom())});
    ref_bad = 1'b1;
  endtask

  // Random register traffic between vectors
  task automatic w_noise();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 30) begin
      w_read(8'($urandom_range(0, 20)));
    end else if (pick < 40) begin
      w_read(REG_CLIP);
    end else if (pick < 60) begin
      w_write(8'($urandom_range(4, 16)), $urandom());
    end else if (pick < 66) begin
      w_write(REG_CONTROL, 32'($urandom_range(0, 3)));
    end else if (pick < 72) begin
      w_write(REG_STATUS, 32'($urandom_range(0, 7)));
    end else if (pick < 76) begin
      w_write(8'($urandom_range(17, 255)), $urandom());
    end else if (pick < 80) begin
      w_read(8'($urandom_range(17, 255)));
    end else if (pick < 85) begin
      w_malformed();
    end else if (pick < 90 && ref_remaining != 0) begin
      w_frame_start();
    end else begin
      w_read(REG_STATUS);
    end
  endtask

  task automatic w_settings(int pic_w, int pic_h, int phase);
    w_write(REG_PIC_SIZE, {4'd0, 12'(pic_h), 4'd0, 12'(pic_w)});
    w_write(REG_PHASE, 32'(phase));
    w_write(REG_LAMBDA, $urandom());
    w_write(REG_BLEND, $urandom());
    for (int a = int'(REG_P0_LUMA_LO); a <= int'(REG_P1_CHROMA_HI); a++) begin
      w_write(8'(a), $urandom());
    end
    w_write(REG_STRIDE, $urandom());
  endtask

  task automatic w_frame(int pic_w, int pic_h, int phase, int noise_pct);
    int total;
    w_settings(pic_w, pic_h, phase);
    w_frame_start();
    total = ref_remaining;
    for (int i = 0; i < total; i++) begin
      logic [15:0] mvy;
      mvy = ($urandom_range(0, 7) == 0) ? 16'h7FFF : 16'($urandom());
      w_vector(16'($urandom()), mvy, 4'($urandom()), 1'($urandom()));
      if ($urandom_range(0, 99) < noise_pct) begin
        w_noise();
      end
    end
  endtask

  // Word source
  int word_gap = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (word_valid && word_ready) begin
      void'(words.pop_front());
      word_gap = $urandom_range(0, word_gap_max);
    end else if (word_gap > 0) begin
      word_gap = word_gap - 1;
    end
    if (words.size() != 0 && word_gap == 0) begin
      word_valid <= 1'b1;
      word <= words[0];
    end else begin
      word_valid <= 1'b0;
    end
  end

  // Front end model: busy after each vector for a random time, then reports the clamp
  int  drain_timer = 0;
  bit  drain_clip = 1'b0;
  bit  ready_coin = 1'b0;
  int  vectors_passed = 0;
  bit  clip_model = 1'b0;
  int  frame_total [$];
  int  frame_slots [$];
  int  frame_count = 0;
  int  done_time [$];
  int  done_slot [$];
  bit [1:0] busy = '0;

  assign vfe_drained = (drain_timer == 0);
  assign item_ready = vfe_drained && ready_coin;
  assign clip_flag = clip_model;

  always @(posedge clk) begin
    ready_coin <= ($urandom_range(0, 99) < item_ready_pct);
    frame_done <= 1'b0;
    if (!rst_n) begin
      drain_timer <= 0;
      clip_model <= 1'b0;
    end else begin
      if (drain_timer > 0) begin
        drain_timer <= drain_timer - 1;
        if (drain_timer == 1) begin
          vectors_passed <= vectors_passed + 1;
          if (drain_clip) begin
            clip_model <= 1'b1;
          end
        end
      end
      if (item_valid && item_ready) begin
        vin_item_t want;
        if (want_items.size() == 0) begin
          $error("unexpected item %h", item);
          errors++;
        end else begin
          want = want_items.pop_front();
          // Motion fields of a frame start item are not used
          if (want.frame_start ? ({item.frame_start, item.slot} !== {want.frame_start, want.slot}) : (item !== want)) begin
            $error("item %h, want %h", item, want);
            errors++;
          end
        end
        if (item.frame_start) begin
          clip_model <= 1'b0;
          frame_count = 0;
        end else begin
          drain_timer <= $urandom_range(1, drain_max);
          drain_clip = (item.mvy == 16'h7FFF);
          frame_count++;
          if (frame_total.size() != 0 && frame_count == frame_total[0]) begin
            done_time.push_back(cycle + $urandom_range(0, done_delay_max));
            done_slot.push_back(frame_slots[0]);
            void'(frame_total.pop_front());
            void'(frame_slots.pop_front());
          end
        end
      end

      // Frame ends leave the pixel port in order
      if (done_time.size() != 0 && cycle >= done_time[0]) begin
        frame_done <= 1'b1;
        frame_done_slot <= 1'(done_slot[0]);
        busy[done_slot[0]] = 1'b0;
        void'(done_time.pop_front());
        void'(done_slot.pop_front());
      end

      // Frame settings at the frame start pulse
      if (frame_start) begin
        frame_cfg_t want;
        if (busy[frame_start_slot]) begin
          $error("frame start into busy slot %0d", frame_start_slot);
          errors++;
        end
        busy[frame_start_slot] = 1'b1;
        if (want_cfgs.size() == 0) begin
          $error("unexpected frame start");
          errors++;
        end else begin
          want = want_cfgs.pop_front();
          if (fcfg[frame_start_slot] !== want) begin
            $error("slot %0d settings %h, want %h", frame_start_slot, fcfg[frame_start_slot], want);
            errors++;
          end
          frame_total.push_back(int'(want.width_blk) * int'(want.height_blk));
          frame_slots.push_back(int'(frame_start_slot));
        end
      end
    end
  end

  // Pixel packer model: drains replies
  always @(posedge clk) begin
    reply_ready <= rst_n && ($urandom_range(0, 99) < reply_ready_pct);
    if (rst_n && reply_valid && reply_ready) begin
      if (want_replies.size() == 0) begin
        $error("unexpected reply %h", reply_data);
        errors++;
      end else begin
        logic [39:0] want;
        logic [39:0] care;
        want = want_replies.pop_front();
        care = want_care.pop_front();
        if ((reply_data & care) !== (want & care)) begin
          $error("reply %h, want %h", reply_data, want);
          errors++;
        end
      end
    end
  end

  // A CLIP read waits for every vector ahead of it
  always @(posedge clk) begin
    if (rst_n && dut.read_take && dut.held_addr == REG_CLIP) begin
      if (want_clip_order.size() == 0) begin
        $error("unexpected CLIP read");
        errors++;
      end else begin
        int ahead;
        ahead = want_clip_order.pop_front();
        if (ahead != vectors_passed) begin
          $error("CLIP read answered after %0d vectors passed the clamp, want %0d", vectors_passed, ahead);
          errors++;
        end
      end
    end
  end

  // Fabric side model: idle follows quiesce two cycles late, errors clear on request
  int quiesce_pulses = 0;
  int clear_pulses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_idle <= 1'b0;
      rresp_err <= 1'b1;
    end else begin
      axi_idle <= quiesce && !quiesce_wr;
      if (rresp_err_clr) begin
        rresp_err <= 1'b0;
        clear_pulses++;
      end
      if (quiesce_wr) begin
        quiesce_pulses++;
      end
    end
  end

  // Cycles spent in the waits under test
  int slot_waits = 0;
  int clip_holds = 0;
  int clip_ones = 0;

  always @(posedge clk) begin
    if (rst_n && dut.is_frame_start && dut.fs_state == dut.FS_IDLE && dut.slot_busy[dut.next_slot]) begin
      slot_waits++;
    end
    if (rst_n && dut.is_read && dut.held_addr == REG_CLIP && !dut.clip_ready) begin
      clip_holds++;
    end
    if (rst_n && reply_valid && reply_ready && reply_data == {REG_CLIP, 32'd1}) begin
      clip_ones++;
    end
  end

  // The first word is taken in the first cycle out of reset
  logic rst_q = 1'b0;
  int   first_takes = 0;

  always @(posedge clk) begin
    rst_q <= rst_n;
    if (rst_n && !rst_q) begin
      if (word_valid && word_ready) begin
        first_takes++;
      end else begin
        $error("no word taken in the first cycle out of reset");
        errors++;
      end
    end
  end

  task automatic wait_empty(input string name);
    int start;
    start = cycle;
    while (words.size() != 0 || want_items.size() != 0 || want_replies.size() != 0 || done_time.size() != 0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    $display("%s: done in %0d cycles", name, cycle - start);
  endtask

  task automatic do_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    words.delete();
    want_items.delete();
    want_replies.delete();
    want_care.delete();
    want_clip_order.delete();
    want_cfgs.delete();
    frame_total.delete();
    frame_slots.delete();
    done_time.delete();
    done_slot.delete();
    busy = '0;
    vectors_passed <= 0;
    ref_reset();
    control_writes = 0;
    status_clears = 0;
    quiesce_pulses = 0;
    clear_pulses = 0;
  endtask

  // Watchdog
  initial begin
    #4000000;
    $error("watchdog: %0d words, %0d items, %0d replies waiting", words.size(), want_items.size(), want_replies.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    word_valid = 1'b0;
    frame_done = 1'b0;
    frame_done_slot = 1'b0;
    reply_ready = 1'b0;
    ref_reset();
    control_writes = 0;
    status_clears = 0;
    $display("clip flag %0d", CLIP_FLAG);

    // Registers after reset, read first in the first cycle out of reset
    for (int a = 0; a < 20; a++) begin
      w_read(8'(a));
    end
    w_read(8'hFF);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait_empty("registers after reset");

    // Every register written and read back
    for (int a = 0; a < 20; a++) begin
      w_write(8'(a), 32'hFFFF_FFFF);
      w_read(8'(a));
    end
    for (int a = 0; a < 20; a++) begin
      w_write(8'(a), $urandom());
      w_read(8'(a));
    end
    w_write(REG_STATUS, 32'h6);
    w_read(REG_STATUS);
    w_write(REG_CONTROL, 32'h0);
    w_read(REG_CONTROL);
    w_read(REG_STATUS);
    wait_empty("register access");
    if (quiesce_pulses != control_writes || clear_pulses != status_clears) begin
      $error("%0d quiesce pulses for %0d CONTROL writes, %0d clears for %0d", quiesce_pulses, control_writes,
             clear_pulses, status_clears);
      errors++;
    end

    // Vectors outside a frame, malformed words
    w_vector(16'd1, 16'd2, 4'd3, 1'b0);
    w_malformed();
    w_read(REG_STATUS);
    w_write(REG_STATUS, 32'h4);
    w_read(REG_STATUS);
    wait_empty("words outside a frame");

    // Limits at phases 64, 102, 128 and 205 and at the ends of the range
    w_frame(16, 16, 64, 0);
    w_frame(16, 16, 102, 0);
    w_frame(16, 16, 128, 0);
    w_frame(16, 16, 205, 0);
    w_frame(16, 16, 0, 0);
    w_frame(16, 16, 255, 0);
    w_frame(16, 16, 127, 0);
    w_frame(16, 16, 129, 0);
    wait_empty("limits");

    // Odd sizes: low bits ignored, sizes below one block taken as one block
    w_frame(23, 17, 1, 0);
    w_frame(7, 0, 90, 0);
    w_frame(4095, 8, 128, 0);
    w_vector(16'd5, 16'd5, 4'd1, 1'b1);
    w_read(REG_STATUS);
    wait_empty("odd sizes and an extra vector");

    // Frames with register traffic, slow frame ends so that frame starts wait for a slot
    done_delay_max = 600;
    for (int i = 0; i < 6; i++) begin
      w_frame($urandom_range(16, 200), $urandom_range(16, 64), $urandom_range(0, 255), 40);
    end
    wait_empty("frames with register traffic and slow frame ends");
    done_delay_max = 40;

    // Read bursts with the pixel port stalled, then released
    reply_ready_pct = 0;
    w_frame(64, 16, 200, 0);
    for (int i = 0; i < 10; i++) begin
      w_read(8'($urandom_range(0, 16)));
    end
    w_read(REG_CLIP);
    w_frame(64, 16, 20, 0);
    repeat (400) @(posedge clk);
    if (want_replies.size() != 11 || words.size() == 0) begin
      $error("with replies stalled: %0d replies and %0d words left", want_replies.size(), words.size());
      errors++;
    end
    reply_ready_pct = 100;
    wait_empty("read burst with the pixel port stalled");

    // Slow front end, many CLIP reads
    drain_max = 40;
    item_ready_pct = 30;
    for (int i = 0; i < 3; i++) begin
      w_frame($urandom_range(16, 100), $urandom_range(16, 40), $urandom_range(0, 255), 60);
    end
    wait_empty("slow front end");
    drain_max = 12;
    item_ready_pct = 80;

    // Large picture: the vector count
    w_settings(4088, 4088, 17);
    w_frame_start();
    wait_empty("large picture start");
    if (dut.remaining != 18'(511 * 511)) begin
      $error("large picture counts %0d vectors", dut.remaining);
      errors++;
    end

    // Reset in mid-frame, then a read in the first cycle after it
    w_vector(16'd1, 16'd1, 4'd1, 1'b0);
    w_read(REG_PIC_SIZE);
    repeat (3) @(posedge clk);
    do_reset(4);
    for (int a = 0; a < 17; a++) begin
      w_read(8'(a));
    end
    @(posedge clk);
    rst_n <= 1'b1;
    wait_empty("reset in mid-frame");
    w_frame(40, 24, 99, 30);
    wait_empty("frame after reset");

    if (first_takes != 2) begin
      $error("%0d words taken in the first cycle out of reset, want 2", first_takes);
      errors++;
    end
    $display("%0d cycles of frame starts waiting for a slot, %0d cycles of CLIP reads held, %0d CLIP reads of 1",
             slot_waits, clip_holds, clip_ones);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
