// Compensator unit testbench

module frc_mc_tb;
  import frc_pkg::*;

  localparam int MAX_WIDTH  = 320;
  localparam int MAX_HEIGHT = 32;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_FRAMES = 8;
  localparam int WATCHDOG   = 5000;

  // Case files from the reference model
  logic [31:0]  geometry     [4];
  logic [9:0]   luma_mem     [2 * MAX_WIDTH * MAX_HEIGHT];
  logic [9:0]   chroma_mem   [MAX_WIDTH * MAX_HEIGHT];
  logic [31:0]  frame_mem    [MAX_FRAMES];
  logic [127:0] block_mem    [MAX_BLOCKS];
  logic [119:0] expected_mem [8 * MAX_BLOCKS];

  int width;
  int height;
  int frame_count;
  int block_count;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic next_rst_n = 1'b0;

  always #0.421 clk = !clk;

  // Unit under test
  frame_cfg_t fcfg [2];
  logic       in_valid;
  logic       in_ready;
  rep_item_t  in_item;
  logic       rd_valid;
  logic       rd_ready;
  band_req_t  rd_req;
  logic       rd_data_valid;
  band_data_t rd_data;
  logic       out_valid;
  logic       out_ready;
  pix_item_t  out_item;
  logic       blk_done;

  frc_mc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fcfg          (fcfg),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_item       (in_item),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_req        (rd_req),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_item      (out_item),
    .blk_done      (blk_done),
    .busy          ()
  );

  // Test settings
  string test_name;
  string case_folder;
  int    seed;
  int    in_percent;
  int    rd_ready_percent;
  int    out_ready_percent;
  int    latency_min;
  int    latency_max;
  int    reset_cycle;

  // Read the picture through the clamp
  function automatic int luma_at(int frame, int x, int y);
    int cx;
    int cy;
    cx = (x < 0) ? 0 : ((x > width - 1) ? width - 1 : x);
    cy = (y < 0) ? 0 : ((y > height - 1) ? height - 1 : y);
    return int'(luma_mem[frame * width * height + cy * width + cx]);
  endfunction

  function automatic int chroma_at(int frame, int component, int x, int y);
    int chroma_width;
    int chroma_height;
    int cx;
    int cy;
    chroma_width  = width / 2;
    chroma_height = height / 2;
    cx = (x < 0) ? 0 : ((x > chroma_width - 1) ? chroma_width - 1 : x);
    cy = (y < 0) ? 0 : ((y > chroma_height - 1) ? chroma_height - 1 : y);
    return int'(chroma_mem[(2 * frame + component) * chroma_width * chroma_height
                           + cy * chroma_width + cx]);
  endfunction

  // Decode one block of the case
  function automatic rep_item_t block_item(int index);
    rep_item_t    item;
    logic [127:0] bits;
    bits               = block_mem[index];
    item.pos.bx        = bits[8:0];
    item.pos.by        = bits[17:9];
    item.pos.col_first = bits[18];
    item.pos.col_last  = bits[19];
    item.pos.row_first = bits[20];
    item.pos.row_last  = bits[21];
    item.pos.frame_last = bits[22];
    item.pos.slot      = bits[24];
    item.pos.seq       = SEQ_W'(index);
    item.v.x           = bits[41:32];
    item.v.y           = bits[49:42];
    item.d0.x          = bits[58:50];
    item.d0.y          = bits[67:59];
    item.d1.x          = bits[76:68];
    item.d1.y          = bits[85:77];
    item.sad           = bits[101:86];
    item.cost          = bits[119:102];
    return item;
  endfunction

  function automatic int block_frame(int index);
    return int'(block_mem[index][31:24]);
  endfunction

  // Form the expected window request
  function automatic band_req_t expected_request(int index, int number);
    rep_item_t item;
    band_req_t request;
    int        pair;
    int        d0x;
    int        d0y;
    int        d1x;
    int        d1y;
    item = block_item(index);
    d0x  = int'(item.d0.x);
    d0y  = int'(item.d0.y);
    d1x  = int'(item.d1.x);
    d1y  = int'(item.d1.y);
    request.chroma = (number < 3);
    if (request.chroma) begin
      pair = number;
      request.x0 = COORD_W'(4 * int'(item.pos.bx) + (d0x >>> 3));
      request.y0 = COORD_W'(4 * int'(item.pos.by) + (d0y >>> 3) + 2 * pair);
      request.x1 = COORD_W'(4 * int'(item.pos.bx) + (d1x >>> 3));
      request.y1 = COORD_W'(4 * int'(item.pos.by) + (d1y >>> 3) + 2 * pair);
    end else begin
      pair = number - 3;
      request.x0 = COORD_W'(8 * int'(item.pos.bx) + (d0x >>> 2));
      request.y0 = COORD_W'(8 * int'(item.pos.by) + (d0y >>> 2) + 2 * pair);
      request.x1 = COORD_W'(8 * int'(item.pos.bx) + (d1x >>> 2));
      request.y1 = COORD_W'(8 * int'(item.pos.by) + (d1y >>> 2) + 2 * pair);
    end
    return request;
  endfunction

  // Answer a window request as the band does
  function automatic band_data_t band_answer(band_req_t request);
    band_data_t data;
    int         x0;
    int         y0;
    int         x1;
    int         y1;
    x0 = int'(request.x0);
    y0 = int'(request.y0);
    x1 = int'(request.x1);
    y1 = int'(request.y1);
    for (int row = 0; row < 2; row++) begin
      for (int sample = 0; sample < BAND_RD_SAMPLES; sample++) begin
        if (request.chroma) begin
          data.p0[row][sample] = SAMPLE_W'(chroma_at(0, sample % 2, x0 + sample / 2, y0 + row));
          data.p1[row][sample] = SAMPLE_W'(chroma_at(1, sample % 2, x1 + sample / 2, y1 + row));
        end else begin
          data.p0[row][sample] = SAMPLE_W'(luma_at(0, x0 + sample, y0 + row));
          data.p1[row][sample] = SAMPLE_W'(luma_at(1, x1 + sample, y1 + row));
        end
      end
    end
    return data;
  endfunction

  // Bench state
  typedef struct {
    longint     due;
    band_data_t data;
  } response_t;

  response_t  pending [$];
  longint     cycle;
  longint     last_due;
  longint     last_progress;
  int         sent;
  int         request_block;
  int         request_number;
  int         delivered;
  int         done_count;
  int         word_index;
  int         frames_done;
  int         frame_loaded;
  bit         held;
  pix_item_t  held_item;
  longint     block_end_cycle [MAX_BLOCKS];
  bit         reset_ended;

  logic       next_in_valid;
  rep_item_t  next_in_item;
  logic       next_rd_ready;
  logic       next_rd_data_valid;
  band_data_t next_rd_data;
  logic       next_out_ready;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  // Restart the bench side after a reset
  task automatic clear_state();
    pending.delete();
    last_due       = 0;
    sent           = 0;
    request_block  = 0;
    request_number = 0;
    delivered      = 0;
    done_count     = 0;
    word_index     = 0;
    frames_done    = 0;
    frame_loaded   = -1;
    held           = 1'b0;
    next_in_valid      = 1'b0;
    next_rd_data_valid = 1'b0;
    next_rd_ready      = 1'b0;
    next_out_ready     = 1'b0;
  endtask

  // Load a frame's settings into its slot
  task automatic load_frame(int frame);
    frame_cfg_t settings;
    settings           = '0;
    settings.phase     = frame_mem[frame][7:0];
    settings.sad_shift = frame_mem[frame][11:8];
    settings.div_shift = frame_mem[frame][15:12];
    settings.occ_level = frame_mem[frame][19:16];
    fcfg[frame % 2] = settings;
    frame_loaded = frame;
  endtask

  // Observe the cycle and choose the next inputs
  always @(negedge clk) begin
    if (rst_n) begin

      // Check that no control output is unknown
      if ($isunknown({in_ready, rd_valid, out_valid, blk_done})
          || (rd_valid && $isunknown(rd_req)) || (out_valid && $isunknown(out_item))) begin
        fail("unknown control output");
      end

      // Check that the first cycle after reset takes a block
      if (reset_ended && !(in_valid && in_ready)) begin
        fail("block not taken in the first cycle after reset");
      end
      reset_ended = 1'b0;

      // Count the accepted block
      if (in_valid && in_ready) begin
        sent++;
      end

      // Check and answer a window request
      if (rd_valid && rd_ready) begin
        band_req_t expected;
        response_t response;
        int        latency;
        if (request_block >= sent) begin
          fail("window request before its block was accepted");
        end
        expected = expected_request(request_block, request_number);
        if (rd_req !== expected) begin
          $display("request %0d of block %0d: got %h expected %h", request_number,
                   request_block, rd_req, expected);
          fail("window request mismatch");
        end
        latency = latency_min + int'($urandom % (latency_max - latency_min + 1));
        response.due  = (cycle + longint'(latency) > last_due + 1) ? cycle + longint'(latency)
                                                                   : last_due + 1;
        response.data = band_answer(rd_req);
        last_due      = response.due;
        pending.push_back(response);
        request_number++;
        if (request_number == 8) begin
          request_number = 0;
          request_block++;
        end
      end

      // Count delivered responses and check the block release
      if (rd_data_valid) begin
        delivered++;
      end
      if (blk_done) begin
        done_count++;
        if (8 * done_count > delivered) begin
          fail("blk_done before all reads of the block returned");
        end
      end

      // Check an output word against the model
      if (held && !(out_valid && out_item === held_item)) begin
        fail("output word changed before it was taken");
      end
      held = out_valid && !out_ready;
      held_item = out_item;
      if (out_valid && out_ready) begin
        int          block;
        int          frame;
        logic [119:0] expected;
        rep_item_t   item;
        block    = word_index / 8;
        frame    = block_frame(block);
        item     = block_item(block);
        expected = expected_mem[word_index];
        if (out_item.data !== expected) begin
          $display("word %0d (block %0d at %0d,%0d row %0d of frame %0d): got %h expected %h",
                   word_index, block, item.pos.bx, item.pos.by, word_index % 8, frame,
                   out_item.data, expected);
          fail("output data mismatch");
        end
        if (out_item.row !== 3'(word_index % 8) || out_item.block_last !== (word_index % 8 == 7)
            || out_item.frame_last !== item.pos.frame_last || out_item.slot !== item.pos.slot) begin
          fail("output tag mismatch");
        end
        if (word_index % 8 == 7) begin
          block_end_cycle[block] = cycle;
          if (item.pos.frame_last) begin
            frames_done++;
            $display("frame %0d done at cycle %0d", frame, cycle);
          end
        end
        word_index++;
        last_progress = cycle;
      end

      // Present the next block once its slot is free
      if (!(in_valid && !in_ready)) begin
        next_in_valid = 1'b0;
        if (sent < block_count && frames_done >= block_frame(sent) - 1 && chance(in_percent)) begin
          if (frame_loaded != block_frame(sent)) begin
            load_frame(block_frame(sent));
          end
          next_in_valid = 1'b1;
          next_in_item  = block_item(sent);
        end
      end

      // Deliver the next band response on its cycle
      next_rd_data_valid = 1'b0;
      next_rd_data       = '0;
      if (pending.size() != 0 && pending[0].due == cycle + 1) begin
        next_rd_data_valid = 1'b1;
        next_rd_data       = pending[0].data;
        void'(pending.pop_front());
      end

      next_rd_ready  = chance(rd_ready_percent);
      next_out_ready = chance(out_ready_percent);

      if (cycle - last_progress > longint'(WATCHDOG)) begin
        fail("no output progress");
      end
    end
  end

  // Drive the inputs after the clock edge
  always @(posedge clk) begin
    cycle         <= cycle + 1;
    rst_n         <= next_rst_n;
    in_valid      <= next_in_valid;
    in_item       <= next_in_item;
    rd_ready      <= next_rd_ready;
    rd_data_valid <= next_rd_data_valid;
    rd_data       <= next_rd_data;
    out_ready     <= next_out_ready;
  end

  // Apply a reset for some cycles
  task automatic apply_reset(int cycles);
    next_rst_n = 1'b0;
    @(negedge clk);
    repeat (cycles) @(negedge clk);
    clear_state();
    last_progress = cycle;

    // Offer the first block in the first cycle after reset
    if (frames_done >= block_frame(0) - 1) begin
      load_frame(block_frame(0));
      next_in_valid = 1'b1;
      next_in_item  = block_item(0);
    end
    reset_ended = 1'b1;
    next_rst_n  = 1'b1;
  endtask

  // Run the test
  initial begin
    cycle  = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "build/mc/cases_1";
    end
    void'($urandom(seed));

    $readmemh({case_folder, "/geometry.hex"}, geometry);
    $readmemh({case_folder, "/luma.hex"}, luma_mem);
    $readmemh({case_folder, "/chroma.hex"}, chroma_mem);
    $readmemh({case_folder, "/frames.hex"}, frame_mem);
    $readmemh({case_folder, "/blocks.hex"}, block_mem);
    $readmemh({case_folder, "/expected.hex"}, expected_mem);
    width       = int'(geometry[0]);
    height      = int'(geometry[1]);
    frame_count = int'(geometry[2]);
    block_count = int'(geometry[3]);
    $display("test %s, seed %0d, %0dx%0d picture, %0d frames, %0d blocks", test_name, seed,
             width, height, frame_count, block_count);

    // Choose the traffic of the test
    in_percent        = 70;
    rd_ready_percent  = 60;
    out_ready_percent = 60;
    latency_min       = BAND_RD_LAT;
    latency_max       = BAND_RD_LAT + 8;
    reset_cycle       = -1;
    case (test_name)
      "throughput": begin
        in_percent        = 100;
        rd_ready_percent  = 100;
        out_ready_percent = 100;
        if ($value$plusargs("latency=%d", latency_min)) begin
          $display("band latency %0d cycles", latency_min);
        end
        if ($value$plusargs("band_free=%d", rd_ready_percent)) begin
          $display("band free in %0d%% of cycles", rd_ready_percent);
        end
        latency_max       = latency_min;
      end
      "stall": begin
        rd_ready_percent  = 30;
        out_ready_percent = 15;
      end
      "reset": begin
        reset_cycle = 700 + int'($urandom % 2000);
      end
      default: begin
      end
    endcase

    fcfg[0] = '0;
    fcfg[1] = '0;
    clear_state();
    in_valid      = 1'b0;
    rd_ready      = 1'b0;
    rd_data_valid = 1'b0;
    out_ready     = 1'b0;
    repeat (4) @(negedge clk);
    apply_reset(1);
    last_progress = cycle;

    // Reset once in mid-traffic
    if (reset_cycle > 0) begin
      wait (cycle >= longint'(reset_cycle));
      @(negedge clk);
      $display("reset at cycle %0d after %0d words", cycle, word_index);
      apply_reset(5);
    end

    wait (word_index == 8 * block_count);
    repeat (20) @(negedge clk);
    if (done_count != block_count) begin
      fail($sformatf("%0d blk_done pulses for %0d blocks", done_count, block_count));
    end
    if (pending.size() != 0 || request_block != block_count) begin
      fail("window requests left over");
    end
    if (out_valid) begin
      fail("extra output word");
    end
    if (test_name == "throughput") begin
      real per_block;
      int  first;
      first     = block_count / 4;
      per_block = real'(block_end_cycle[block_count - 1] - block_end_cycle[first])
                / real'(block_count - 1 - first);
      $display("cycles per block %0.2f", per_block);
      if (per_block > 60.0) begin
        fail("slower than one block in 60 cycles");
      end
    end
    $display("%0d words checked in %0d cycles", word_index, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
