// Brackley-FRC top-level testbench

`timescale 1ns/1ps

module frc_tb;

  import frc_tb_pkg::*;

  // Register addresses
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [31:0] ID_VALUE    = 32'h4652_4301;

  // Word types
  localparam logic [3:0] TYPE_VECTOR      = 4'h1;
  localparam logic [3:0] TYPE_WRITE       = 4'h2;
  localparam logic [3:0] TYPE_READ        = 4'h3;
  localparam logic [3:0] TYPE_FRAME_START = 4'h4;

  // Clocks and reset
  real  period_ns;
  logic clk_core;
  logic clk_fab;
  logic rst_n;

  // Ports of the design
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         vec_valid;
  logic         vec_ready;
  logic [63:0]  vec_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [17:0]  scan_out;

  // Run settings
  string test_name;
  string case_name;
  string cases_folder;
  int    stepping_a1;
  int    tie_keep_last;
  int    clip_flag;
  string variant;
  int    seed;
  int    watchdog_ns;
  int    timeout_us;
  int    error_limit;
  bit    keep_going;

  // Words of the loaded case
  logic [63:0] case_words [$];
  int          case_vectors;
  int          frame_width;
  int          frame_height;

  // Errors found by the test sequence and the monitors
  int errors;

  // Core clock from the sign-off period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.84175;
    end
    clk_core = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Fabric clock, offset against the core clock
  // A test can slow it for a while, since the two clocks are asynchronous.
  real fab_half_ns;

  initial begin
    fab_half_ns = 0.5;
    clk_fab = 0;
    #0.137;
    forever begin
      #(fab_half_ns);
      clk_fab = ~clk_fab;
    end
  end

  frc dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_n         (rst_n),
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
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  frc_tb_axi_mem u_axi (
    .clk     (clk_fab),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  frc_tb_vec_source u_vec (
    .clk       (clk_fab),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data)
  );

  frc_tb_pix_check u_pix (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data)
  );

  // Report one error
  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR: bench at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Count every error of the run
  function automatic int total_errors();
    return errors + u_axi.errors + u_pix.errors;
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    $display("bench: %0d words taken, %0d bursts, %0d beats, %0d blocks, %0d frame ends, %0d replies",
             u_vec.accepted, u_axi.bursts_accepted, u_axi.beats_delivered,
             u_pix.blocks, u_pix.frame_ends, u_pix.replies);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Reset monitors, one for each clock domain
  // A domain enters reset two of its own edges after the pin and takes a third to clear its
  // registers, so the outputs are judged from the fourth edge until two edges after the release.
  int  fab_low_edges;
  int  fab_high_edges;
  bit  fab_reset_seen;
  bit  fab_first_ready;
  int  core_low_edges;
  int  core_high_edges;
  bit  core_reset_seen;

  initial begin
    fab_low_edges = 0;
    fab_high_edges = 0;
    fab_reset_seen = 0;
    fab_first_ready = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_seen = 0;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    keep_going = $test$plusargs("keep_going");
  end

  always @(posedge clk_fab) begin
    if (!rst_n) begin
      fab_low_edges++;
      fab_high_edges = 0;
      fab_first_ready = 0;
    end else begin
      fab_high_edges++;
    end
    if (fab_low_edges >= 4) begin
      fab_reset_seen = 1;
    end

    if (fab_low_edges >= 4 && fab_high_edges <= 2) begin
      if (vec_ready !== 1'b0) begin
        fail("vec_ready is not 0 during reset");
      end
      if (m_axi_arvalid !== 1'b0) begin
        fail("m_axi_arvalid is not 0 during reset");
      end
      if (m_axi_rready !== 1'b0) begin
        fail("m_axi_rready is not 0 during reset");
      end
    end else if (fab_reset_seen) begin
      if ($isunknown({vec_ready, m_axi_arvalid, m_axi_rready})) begin
        fail($sformatf("unknown control output: vec_ready %b, m_axi_arvalid %b, m_axi_rready %b",
                       vec_ready, m_axi_arvalid, m_axi_rready));
      end
    end

    // First word after reset
    if (rst_n && fab_high_edges > 2 && !fab_first_ready && vec_ready === 1'b1) begin
      fab_first_ready = 1;
      if (!vec_valid) begin
        fail("no word offered at the first vec_ready after reset");
      end
    end

    if (rst_n && fab_high_edges > 2) begin
      fab_low_edges = 0;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    if (core_low_edges >= 4) begin
      core_reset_seen = 1;
    end

    if (core_low_edges >= 4 && core_high_edges <= 2) begin
      if (pix_valid !== 1'b0) begin
        fail("pix_valid is not 0 during reset");
      end
    end else if (core_reset_seen) begin
      if ($isunknown(pix_valid)) begin
        fail("pix_valid is unknown");
      end
    end

    if (rst_n && core_high_edges > 2) begin
      core_low_edges = 0;
    end
  end

  // Watchdog on progress of the streams
  longint progress;
  longint last_progress;
  realtime last_progress_time;

  always @(posedge clk_core) begin
    progress = longint'(u_vec.accepted) + longint'(u_axi.beats_delivered)
             + longint'(u_axi.bursts_accepted) + longint'(u_pix.replies)
             + longint'(u_pix.word_index) + longint'(u_pix.blocks);
    if (progress != last_progress) begin
      last_progress = progress;
      last_progress_time = $realtime;
    end else if ($realtime - last_progress_time > real'(watchdog_ns)) begin
      fail($sformatf("watchdog: no transfer for %0d ns (%0d of %0d pixel words, %0d READs waiting)",
                     watchdog_ns, u_pix.word_index, u_pix.expected_words.size(), u_pix.reads.size()));
      finish_run();
    end
  end

  // Limit on simulated time
  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 2000;
    end
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("run longer than %0d us", timeout_us));
    finish_run();
  end

  // Stop soon after the first error
  always @(posedge clk_core) begin
    if (total_errors() > 0 && !keep_going) begin
      #200;
      finish_run();
    end
  end

  // Load the files of a case
  task automatic load_case(input string name);
    string           folder;
    logic [127:0]    values [$];
    logic [127:0]    counts [$];
    longint unsigned addresses [$];
    int              count;
    int              shadow_width;
    int              shadow_height;
    bit              frame_seen;

    folder = {cases_folder, "/", name};
    u_axi.load({folder, "/mem.hex"});
    u_pix.load(folder, variant);

    case_words.delete();
    count = read_hex({folder, "/vec.hex"}, values, addresses);
    if (count <= 0) begin
      fail($sformatf("cannot read %s/vec.hex", folder));
    end
    foreach (values[i]) begin
      case_words.push_back(values[i][63:0]);
    end
    count = read_hex({folder, "/count.hex"}, counts, addresses);
    if (count == 1 && counts[0][95:64] != 32'(case_words.size())) begin
      fail($sformatf("%s/vec.hex holds %0d words, count.hex says %0d",
                     folder, case_words.size(), counts[0][95:64]));
    end

    // Find the first frame's size
    case_vectors = 0;
    shadow_width = 0;
    shadow_height = 0;
    frame_seen = 0;
    frame_width = 0;
    frame_height = 0;
    foreach (case_words[i]) begin
      if (case_words[i][63:60] == TYPE_WRITE && case_words[i][39:32] == 8'h04) begin
        shadow_width = int'(case_words[i][11:0]);
        shadow_height = int'(case_words[i][27:16]);
      end
      if (case_words[i][63:60] == TYPE_FRAME_START && !frame_seen) begin
        frame_seen = 1;
        frame_width = shadow_width;
        frame_height = shadow_height;
      end
      if (case_words[i][63:60] == TYPE_VECTOR) begin
        case_vectors++;
      end
    end
    $display("bench: case %s, %0d words, %0d vectors, first frame %0dx%0d",
             name, case_words.size(), case_vectors, frame_width, frame_height);
  endtask

  // Queue words of the case from first to last
  task automatic send_case_words(input int first, input int last);
    for (int i = first; i <= last && i < case_words.size(); i++) begin
      if (case_words[i][63:60] == TYPE_READ) begin
        u_pix.expect_case_read();
      end
      u_vec.push(case_words[i]);
    end
  endtask

  // Index of the vector word of a given number
  function automatic int vector_word_index(input int number);
    int seen;

    seen = 0;
    foreach (case_words[i]) begin
      if (case_words[i][63:60] == TYPE_VECTOR) begin
        if (seen == number) begin
          return i;
        end
        seen++;
      end
    end
    return case_words.size() - 1;
  endfunction

  // Queue a register write of the bench
  task automatic send_write(input logic [7:0] address, input logic [31:0] data);
    u_vec.push({TYPE_WRITE, 20'd0, address, data});
  endtask

  // Queue a register read of the bench and its expected reply
  task automatic send_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    u_pix.expect_own_read({address, value}, {8'hff, mask});
    u_vec.push({TYPE_READ, 20'd0, address, 32'd0});
  endtask

  // Read a register and wait for its reply
  task automatic read_register(input logic [7:0] address, input logic [31:0] value,
                               input logic [31:0] mask, output logic [31:0] data);
    logic [39:0] reply;

    send_read(address, value, mask);
    while (u_pix.own_replies.size() == 0) begin
      @(negedge clk_core);
    end
    reply = u_pix.own_replies.pop_front();
    data = reply[31:0];
  endtask

  // Wait until the source has handed over every queued word
  task automatic wait_sent();
    while (!u_vec.idle()) begin
      @(negedge clk_fab);
    end
  endtask

  // Wait until every expected word of the case has come
  task automatic wait_done();
    while (!u_pix.done()) begin
      @(negedge clk_core);
    end
    $display("bench: case done at %0.1f ns, %0d blocks, %0d frame ends, %0d replies",
             $realtime, u_pix.blocks, u_pix.frame_ends, u_pix.replies);
  endtask

  // Assert the reset pin and drop every word of the bench
  task automatic enter_reset();
    rst_n = 0;
    u_pix.clear();
    repeat (6) begin
      @(negedge clk_fab);
    end
    u_vec.flush();
    u_axi.forbid_ar = 0;
  endtask

  // Release the reset pin away from both clock edges
  task automatic leave_reset();
    repeat (8) begin
      @(negedge clk_fab);
    end
    #0.23;
    rst_n = 1;
    $display("bench: reset released at %0.1f ns", $realtime);
  endtask

  // Load a case during reset and queue all its words
  task automatic start_case(input string name);
    load_case(name);
    send_case_words(0, case_words.size() - 1);
    u_pix.armed = 1;
  endtask

  // Mean cycles between the last words of consecutive blocks of the first frame
  // The first frame runs from the first block of block row 2 of its first stripe to its last block.
  task automatic measure(input bit limit);
    int     columns;
    int     first_block;
    int     last_block;
    real    mean;
    longint whole;

    columns = frame_width / 8 < 32 ? frame_width / 8 : 32;
    first_block = 2 * columns;
    last_block = (frame_width / 8) * (frame_height / 8) - 1;
    if (first_block >= last_block || last_block >= u_pix.block_end_cycle.size()) begin
      fail($sformatf("cannot measure blocks %0d to %0d of %0d", first_block, last_block,
                     u_pix.block_end_cycle.size()));
      return;
    end
    mean = real'(u_pix.block_end_cycle[last_block] - u_pix.block_end_cycle[first_block])
         / real'(last_block - first_block);
    whole = longint'(mean);
    if (real'(whole) < mean) begin
      whole++;
    end
    $display("bench: cycles_per_block %0.2f over blocks %0d to %0d", mean, first_block, last_block);
    $display("FIGURE cycles_per_block %0d", whole);
    if (limit && mean > 80.0) begin
      fail($sformatf("cycles_per_block %0.2f above 80", mean));
    end
  endtask

  // Sustained workload: fixed latency, no back-pressure
  task automatic test_workload(input int latency, input int gap_percent, input bit limit);
    u_axi.latency_cycles = latency;
    u_axi.gap_percent = gap_percent;
    start_case(case_name);
    leave_reset();
    wait_done();
    measure(limit);
  endtask

  // Cases with moderate stalls on every channel, a reset between two cases
  task automatic test_case();
    string names [$];
    int    first;

    // Split the comma-separated list of cases
    first = 0;
    for (int i = 0; i <= case_name.len(); i++) begin
      if (i == case_name.len() || case_name[i] == ",") begin
        names.push_back(case_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    u_axi.latency_cycles = 120;
    u_axi.gap_percent = 10;
    u_axi.ar_stall_percent = 10;
    u_vec.gap_percent = 10;
    u_pix.ready_mode = 1;
    u_pix.ready_percent = 75;
    foreach (names[i]) begin
      if (i > 0) begin
        enter_reset();
      end
      start_case(names[i]);
      leave_reset();
      wait_done();
    end
  endtask

  // Bursts of reads beyond the reply FIFO with the pixel stream stalled
  task automatic test_replies();
    int          last;
    int          point;
    logic [31:0] data;

    u_axi.latency_cycles = 200;
    load_case(case_name);
    u_pix.armed = 1;

    last = -1;
    for (int burst = 1; burst <= 3; burst++) begin
      point = vector_word_index(case_vectors * burst / 4);
      send_case_words(last + 1, point);
      last = point;
      if (burst == 1) begin
        leave_reset();
      end
      wait_sent();

      // Stall, then read eight registers
      u_pix.ready_mode = 2;
      #1000;
      for (int i = 0; i < 8; i++) begin
        case (i % 4)
          0: send_read(ADDR_ID, ID_VALUE, 32'hffff_ffff);
          1: send_read(ADDR_CONTROL, 32'd0, 32'hffff_ffff);
          2: send_read(8'hff, 32'd0, 32'hffff_ffff);
          default: send_read(ADDR_ID, ID_VALUE, 32'hffff_ffff);
        endcase
      end
      send_case_words(last + 1, last + 4);
      last = last + 4;
      #3000;
      $display("bench: burst %0d, %0d words waiting in the source after 3000 ns of stall",
               burst, u_vec.words.size());

      // Release the stream
      u_pix.ready_mode = burst == 2 ? 1 : 0;
      u_pix.ready_percent = 30;
    end
    send_case_words(last + 1, case_words.size() - 1);
    wait_done();
    read_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, data);
  endtask

  // Read errors on some beats
  task automatic test_rresp();
    logic [31:0] data;

    u_axi.latency_cycles = 200;
    u_axi.error_period = 23;
    u_axi.errors_to_inject = 5;

    // The case's own STATUS reads cannot know of the injected errors
    u_pix.ignore_rresp_error = 1;
    start_case(case_name);
    leave_reset();
    wait_done();
    if (u_axi.errors_injected == 0) begin
      fail("no read error was injected");
    end
    read_register(ADDR_STATUS, 32'h2, 32'h2, data);
    send_write(ADDR_STATUS, 32'h2);
    read_register(ADDR_STATUS, 32'h0, 32'h2, data);
    $display("bench: %0d read errors injected, STATUS then %h", u_axi.errors_injected, data);
  endtask

  // Read STATUS until axi_idle is 1
  task automatic wait_idle(output bit ok);
    int          polls;
    logic [31:0] data;

    polls = 0;
    do begin
      read_register(ADDR_STATUS, 32'h0, 32'h0, data);
      polls++;
    end while (!data[0] && polls < 400);
    ok = data[0];
    if (!ok) begin
      fail($sformatf("axi_idle still 0 after %0d polls", polls));
      return;
    end
    $display("bench: axi_idle after %0d polls at %0.1f ns, %0d beats outstanding",
             polls, $realtime, u_axi.outstanding_beats);
  endtask

  // Quiesce mid-frame, then resume or reset
  task automatic test_quiesce(input bit with_reset);
    int          point;
    bit          ok;
    logic [31:0] data;

    u_axi.latency_cycles = 200;
    u_axi.gap_percent = 10;
    load_case(case_name);
    point = vector_word_index(case_vectors * 3 / 8);
    send_case_words(0, point);
    u_pix.armed = 1;
    leave_reset();
    wait_sent();

    // Quiesce and read STATUS at once
    send_write(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, 32'h0, 32'h1, data);

    // Poll until idle
    wait_idle(ok);
    if (!ok) begin
      return;
    end
    if (u_axi.outstanding_beats != 0 || u_axi.bursts.size() != 0) begin
      fail($sformatf("axi_idle with %0d beats in flight", u_axi.outstanding_beats));
    end
    if (m_axi_arvalid) begin
      fail("axi_idle with ARVALID high");
    end

    // Hold quiesce and watch for addresses
    u_axi.forbid_ar = 1;
    #2000;
    read_register(ADDR_STATUS, 32'h1, 32'h1, data);

    // Write quiesce again with the fabric clock slowed
    // The acknowledgement needs at least two fabric edges, so the read right behind the write reads
    // axi_idle 0 although nothing has moved since.
    @(negedge clk_fab);
    fab_half_ns = 10.0;
    send_write(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, 32'h0, 32'h1, data);
    fab_half_ns = 0.5;
    wait_idle(ok);
    if (!ok) begin
      return;
    end

    if (with_reset) begin
      enter_reset();
      u_pix.ready_mode = 0;
      start_case(case_name);
      leave_reset();
      wait_done();
      return;
    end

    // Resume the frame
    send_write(ADDR_CONTROL, 32'h0);
    wait_sent();
    u_axi.forbid_ar = 0;
    send_case_words(point + 1, case_words.size() - 1);
    wait_done();
  endtask

  // Reset mid-burst, then with the pixel stream stalled
  task automatic test_reset();
    int stalled;
    int waited;

    u_axi.latency_cycles = 200;
    u_axi.gap_percent = 20;
    start_case(case_name);
    leave_reset();

    // Reset with beats outstanding in the middle of a burst
    // Single-beat bursts have no middle, so after 5000 cycles a beat on the bus will do.
    waited = 0;
    while (!(u_pix.blocks >= 40 && u_axi.outstanding_beats >= 8
             && (u_axi.mid_burst() || (waited > 5000 && m_axi_rvalid)))) begin
      @(negedge clk_fab);
      waited = u_pix.blocks >= 40 ? waited + 1 : 0;
    end
    $display("bench: reset at %0.1f ns with %0d beats outstanding, %0d blocks out",
             $realtime, u_axi.outstanding_beats, u_pix.blocks);
    #0.31;
    enter_reset();
    start_case(case_name);
    leave_reset();
    wait_done();

    // Reset with the pixel stream stalled
    enter_reset();
    start_case(case_name);
    leave_reset();
    while (u_pix.blocks < 20) begin
      @(negedge clk_core);
    end
    u_pix.ready_mode = 2;
    stalled = 0;
    while (stalled < 600) begin
      @(negedge clk_core);
      stalled = pix_valid ? stalled + 1 : 0;
    end
    $display("bench: reset at %0.1f ns with the pixel stream stalled, vec_ready %b", $realtime, vec_ready);
    #0.17;
    enter_reset();
    u_pix.ready_mode = 0;
    start_case(case_name);
    leave_reset();
    wait_done();
  endtask

  // Run the test that the plusargs name
  initial begin
    rst_n = 0;
    last_progress = -1;
    last_progress_time = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end

    // Respin switches, which must match the package of the design under test
    // +stepping=1 sets both.
    if (!$value$plusargs("stepping=%d", stepping_a1)) begin
      stepping_a1 = 0;
    end
    if (!$value$plusargs("tie_keep_last=%d", tie_keep_last)) begin
      tie_keep_last = stepping_a1;
    end
    if (!$value$plusargs("clip_flag=%d", clip_flag)) begin
      clip_flag = stepping_a1;
    end
    if (tie_keep_last != 0 && clip_flag != 0) begin
      variant = "both";
    end else if (tie_keep_last != 0) begin
      variant = "tie";
    end else if (clip_flag != 0) begin
      variant = "clip";
    end else begin
      variant = "a0";
    end
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      watchdog_ns = 40000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "rresp":  case_name = "phases";
        "case":   case_name = "regs";
        default:  case_name = "workload";
      endcase
    end
    $display("bench: test %s, case %s, tie_keep_last %0d, clip_flag %0d, core period %0.5f ns",
             test_name, case_name, tie_keep_last != 0, clip_flag != 0, period_ns);

    repeat (6) begin
      @(negedge clk_fab);
    end

    case (test_name)
      "workload":      test_workload(200, 0, 0);
      "stress":        test_workload(400, 25, 1);
      "case":          test_case();
      "replies":       test_replies();
      "rresp":         test_rresp();
      "quiesce":       test_quiesce(0);
      "quiesce_reset": test_quiesce(1);
      "reset":         test_reset();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    #100;
    finish_run();
  end

endmodule
