// Quiesce with a register read waiting behind vectors

`timescale 1ns/1ps

module qclip_tb;

  import frc_tb_pkg::*;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_CLIP    = 8'h03;

  localparam logic [3:0] TYPE_VECTOR = 4'h1;
  localparam logic [3:0] TYPE_WRITE  = 4'h2;
  localparam logic [3:0] TYPE_READ   = 4'h3;

  // Clocks at the part's periods
  real  period_ns;
  logic clk_core;
  logic clk_fab;
  logic rst_n;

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

  initial begin
    clk_fab = 0;
    #0.137;
    forever begin
      #0.5;
      clk_fab = ~clk_fab;
    end
  end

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

  qclip_mem u_mem (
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

  longint core_cycle;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // Port state every few thousand cycles, with +trace=N
  int trace_cycles;

  initial begin
    if (!$value$plusargs("trace=%d", trace_cycles)) begin
      trace_cycles = 0;
    end
  end

  always @(posedge clk_core) begin
    if (trace_cycles > 0 && core_cycle % trace_cycles == 0) begin
      $display("trace %0d: vec %b/%b taken %0d, ar %b/%b addresses %0d, r %b/%b beats %0d, outstanding %0d, pix %b/%b words %0d replies %0d",
               core_cycle, vec_valid, vec_ready, u_vec.accepted, m_axi_arvalid, m_axi_arready, u_mem.addresses,
               m_axi_rvalid, m_axi_rready, u_mem.beats, u_mem.outstanding(), pix_valid, pix_ready, u_pix.word_index,
               u_pix.replies);
    end
  end

  // Run settings
  string attempts_path;
  string cases_folder;
  int    first_attempt;
  int    attempt_step;
  int    bound_cycles;
  int    limit_cycles;
  int    hold_cycles;
  int    clip_flag;
  int    tie_keep_last;
  string variant;

  // Outcome of the running attempt and of the run
  int    errors;
  string first_error;
  string verdict;
  int    attempts;
  int    passed;
  int    hung;
  int    failed;

  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 10) begin
      $display("ERROR: bench at %0.1f ns: %s", $realtime, message);
    end
    if (verdict == "PASS") begin
      verdict = "FAIL";
    end
  endtask

  function automatic int all_errors();
    return errors + u_mem.errors + u_pix.errors;
  endfunction

  // Transfers on every port, for the hang check
  function automatic longint activity();
    return longint'(u_vec.accepted) + longint'(u_mem.addresses) + longint'(u_mem.beats)
         + longint'(u_pix.word_index) + longint'(u_pix.replies);
  endfunction

  // Counts of each port since a mark
  int mark_words;
  int mark_addresses;
  int mark_beats;
  int mark_pixels;

  task automatic mark();
    mark_words = u_vec.accepted;
    mark_addresses = u_mem.addresses;
    mark_beats = u_mem.beats;
    mark_pixels = u_pix.word_index + u_pix.replies;
  endtask

  function automatic string since_mark();
    return $sformatf("%0d vector words, %0d addresses, %0d beats, %0d pixel words",
                     u_vec.accepted - mark_words, u_mem.addresses - mark_addresses,
                     u_mem.beats - mark_beats, u_pix.word_index + u_pix.replies - mark_pixels);
  endfunction

  // Queue a register write
  task automatic send_write(input logic [7:0] address, input logic [31:0] data);
    u_vec.push({TYPE_WRITE, 20'd0, address, data});
  endtask

  // Queue a register read; its reply is judged by the caller
  task automatic send_read(input logic [7:0] address);
    u_pix.expect_own_read({address, 32'd0}, {8'hff, 32'd0});
    u_vec.push({TYPE_READ, 20'd0, address, 32'd0});
  endtask

  // What a wait waits for, and how it ends
  localparam int UNTIL_REPLY = 0;
  localparam int UNTIL_SENT  = 1;
  localparam int UNTIL_FRAME = 2;
  localparam int WAIT_DONE   = 0;
  localparam int WAIT_STALL  = 1;
  localparam int WAIT_LIMIT  = 2;

  function automatic bit reached(input int what);
    case (what)
      UNTIL_REPLY: return u_pix.own_replies.size() != 0;
      UNTIL_SENT:  return u_vec.idle();
      default:     return u_pix.done();
    endcase
  endfunction

  // Wait until the condition holds; bound_cycles with no transfer on any port is a stall, and the limit counts
  // from the start cycle
  task automatic wait_for(input int what, input longint start, input longint limit, output int result);
    longint last;
    longint since;

    last = activity();
    since = core_cycle;
    result = WAIT_DONE;
    while (!reached(what)) begin
      @(negedge clk_core);
      if (activity() != last) begin
        last = activity();
        since = core_cycle;
      end
      if (core_cycle - since >= longint'(bound_cycles)) begin
        result = WAIT_STALL;
        return;
      end
      if (core_cycle - start >= limit) begin
        result = WAIT_LIMIT;
        return;
      end
    end
  endtask

  // Take the next reply of a bench read
  function automatic logic [31:0] take_reply();
    logic [39:0] reply;

    reply = u_pix.own_replies.pop_front();
    return reply[31:0];
  endfunction

  // Reset the block and the bench, then load a case
  task automatic reset_and_load(input string folder, ref logic [63:0] words [$]);
    logic [127:0]    values [$];
    longint unsigned numbers [$];

    rst_n = 0;
    u_pix.clear();
    repeat (6) begin
      @(negedge clk_fab);
    end
    u_vec.flush();
    u_mem.forbid_ar = 0;
    u_mem.load({folder, "/mem.hex"});
    u_pix.load(folder, variant);
    words.delete();
    if (read_hex({folder, "/vec.hex"}, values, numbers) <= 0) begin
      fail($sformatf("cannot read %s/vec.hex", folder));
    end
    foreach (values[i]) begin
      words.push_back(values[i][63:0]);
    end
  endtask

  task automatic leave_reset();
    repeat (8) begin
      @(negedge clk_fab);
    end
    #0.23;
    rst_n = 1;
  endtask

  // One attempt: k vectors of a frame, quiesce, a read of the register, STATUS until idle, then the rest of the frame
  task automatic run_attempt(input int number, input string name, input int k, input logic [7:0] address,
                             input logic [31:0] expected);
    logic [63:0] words [$];
    int          next;
    int          vectors;
    int          polls;
    int          result;
    bit          ok;
    bit          idle;
    logic [31:0] data;
    longint      quiesce_cycle;
    longint      reply_cycle;
    longint      idle_cycle;
    longint      start;
    string       reg_name;
    string       detail;

    errors = 0;
    verdict = "PASS";
    u_mem.errors = 0;
    u_pix.errors = 0;
    reg_name = address == ADDR_CLIP ? "CLIP" : address == ADDR_ID ? "ID" : $sformatf("0x%02h", address);
    detail = "";
    reset_and_load({cases_folder, "/", name}, words);

    // Settings, FRAME_START and the first k vectors
    next = 0;
    vectors = 0;
    while (next < words.size() && vectors < k) begin
      if (words[next][63:60] == TYPE_VECTOR) begin
        vectors++;
      end
      u_vec.push(words[next]);
      next++;
    end
    u_pix.armed = 1;
    leave_reset();
    u_mem.clear_counts();
    wait_for(UNTIL_SENT, core_cycle, limit_cycles, result);
    ok = result == WAIT_DONE;
    if (!ok) begin
      verdict = "HANG";
      detail = $sformatf("the first %0d vectors not taken, %0d of them in", k, u_vec.accepted);
      fail(detail);
    end

    // Quiesce, the read under test, then STATUS
    if (ok) begin
      quiesce_cycle = core_cycle;
      mark();
      send_write(ADDR_CONTROL, 32'h1);
      send_read(address);
      send_read(ADDR_STATUS);
      wait_for(UNTIL_REPLY, quiesce_cycle, limit_cycles, result);
      ok = result == WAIT_DONE;
      reply_cycle = core_cycle;
      if (result == WAIT_STALL) begin
        verdict = "HANG";
        detail = $sformatf("READ %s without a reply, no transfer on any port for %0d cycles (%0d cycles after the quiesce write; since it %s)",
                           reg_name, bound_cycles, core_cycle - quiesce_cycle, since_mark());
        fail(detail);

        // Clear quiesce and watch for another bound
        mark();
        send_write(ADDR_CONTROL, 32'h0);
        start = core_cycle;
        while (core_cycle - start < longint'(bound_cycles)) begin
          @(negedge clk_core);
        end
        detail = {detail, $sformatf("; in %0d cycles after WRITE CONTROL = 0, %s", bound_cycles, since_mark())};
      end else if (result == WAIT_LIMIT) begin
        fail($sformatf("READ %s without a reply %0d cycles after the quiesce write (since it %s)",
                       reg_name, limit_cycles, since_mark()));
      end else begin
        data = take_reply();
        if (data != expected) begin
          fail($sformatf("READ %s after %0d vectors replied %h, expected %h", reg_name, k, data, expected));
        end
      end
    end

    // STATUS until axi_idle reads 1, within the bound from the reply
    idle = 0;
    polls = 0;
    while (ok && !idle) begin
      wait_for(UNTIL_REPLY, reply_cycle, longint'(bound_cycles), result);
      if (result != WAIT_DONE) begin
        ok = 0;
        verdict = "HANG";
        fail($sformatf("STATUS read %0d without a reply or axi_idle 0, %0d cycles after the READ %s reply",
                       polls + 1, bound_cycles, reg_name));
        break;
      end
      data = take_reply();
      polls++;
      if (data[2:1] != 2'b00) begin
        fail($sformatf("STATUS %h, rresp_error or bad_word set", data));
      end
      idle = data[0];
      if (!idle) begin
        send_read(ADDR_STATUS);
      end
    end

    // Idle: no burst outstanding, and no address until quiesce is cleared
    if (ok) begin
      idle_cycle = core_cycle;
      if (u_mem.outstanding() != 0 || m_axi_arvalid) begin
        fail($sformatf("axi_idle 1 with %0d bursts outstanding, ARVALID %b", u_mem.outstanding(), m_axi_arvalid));
      end
      u_mem.forbid_ar = 1;
      start = core_cycle;
      while (core_cycle - start < longint'(hold_cycles)) begin
        @(negedge clk_core);
      end
      send_read(ADDR_STATUS);
      send_read(ADDR_CONTROL);
      for (int i = 0; i < 2 && ok; i++) begin
        wait_for(UNTIL_REPLY, core_cycle, longint'(bound_cycles), result);
        ok = result == WAIT_DONE;
        if (!ok) begin
          verdict = "HANG";
          fail($sformatf("%s read under quiesce without a reply", i == 0 ? "STATUS" : "CONTROL"));
        end else begin
          data = take_reply();
          if (i == 0 && data != 32'h1) begin
            fail($sformatf("STATUS %h after %0d cycles of quiesce, expected 1 (axi_idle)", data, hold_cycles));
          end
          if (i == 1 && data != 32'h1) begin
            fail($sformatf("CONTROL %h under quiesce, expected 1", data));
          end
        end
      end
    end

    // Resume and finish the frame
    if (ok) begin
      send_write(ADDR_CONTROL, 32'h0);
      wait_for(UNTIL_SENT, core_cycle, longint'(bound_cycles), result);
      ok = result == WAIT_DONE;
      u_mem.forbid_ar = 0;
      if (!ok) begin
        verdict = "HANG";
        fail("WRITE CONTROL = 0 not taken");
      end
    end
    if (ok) begin
      while (next < words.size()) begin
        u_vec.push(words[next]);
        next++;
      end
      wait_for(UNTIL_FRAME, quiesce_cycle, limit_cycles, result);
      if (result != WAIT_DONE) begin
        if (result == WAIT_STALL) begin
          verdict = "HANG";
        end
        fail($sformatf("frame not finished: %0d of %0d pixel words, %s", u_pix.word_index,
                       u_pix.expected_words.size(),
                       result == WAIT_STALL ? $sformatf("no transfer for %0d cycles", bound_cycles)
                                            : $sformatf("%0d cycles after the quiesce write", limit_cycles)));
      end else if (u_pix.blocks != (u_pix.expected_words.size() - 1) / 8 || u_pix.frame_ends != 1) begin
        fail($sformatf("%0d blocks and %0d frame ends", u_pix.blocks, u_pix.frame_ends));
      end
    end

    if (all_errors() > 0 && verdict == "PASS") begin
      verdict = "FAIL";
    end
    if (verdict == "PASS") begin
      detail = $sformatf("reply %0h after %0d cycles, axi_idle 1 after %0d polls and %0d more cycles, %0d blocks and the frame end after %0d cycles",
                         expected, reply_cycle - quiesce_cycle, polls, idle_cycle - reply_cycle, u_pix.blocks,
                         core_cycle - quiesce_cycle);
    end else if (detail == "" && errors > 0) begin
      detail = $sformatf("%s (%0d errors)", first_error, all_errors());
    end else if (detail == "") begin
      detail = $sformatf("%0d errors of the memory or pixel checker, the first in the log", all_errors());
    end
    $display("attempt %0d: %s k %0d READ %s: %s, %s", number, name, k, reg_name, verdict, detail);
    case (verdict)
      "PASS": passed++;
      "HANG": hung++;
      default: failed++;
    endcase
  endtask

  initial begin
    int    fd;
    int    number;
    int    k;
    string name;
    logic [7:0]  address;
    logic [31:0] with_flag;
    logic [31:0] without_flag;

    rst_n = 0;
    core_cycle = 0;
    attempts = 0;
    passed = 0;
    hung = 0;
    failed = 0;
    if (!$value$plusargs("attempts=%s", attempts_path)) begin
      attempts_path = "attempts.txt";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = ".";
    end
    if (!$value$plusargs("first=%d", first_attempt)) begin
      first_attempt = 0;
    end
    if (!$value$plusargs("step=%d", attempt_step)) begin
      attempt_step = 1;
    end
    if (!$value$plusargs("bound_cycles=%d", bound_cycles)) begin
      bound_cycles = 40000;
    end
    if (!$value$plusargs("limit_cycles=%d", limit_cycles)) begin
      limit_cycles = 1000000;
    end
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
      hold_cycles = 2000;
    end
    if (!$value$plusargs("clip_flag=%d", clip_flag)) begin
      clip_flag = 0;
    end
    if (!$value$plusargs("tie_keep_last=%d", tie_keep_last)) begin
      tie_keep_last = 0;
    end
    if (tie_keep_last != 0 && clip_flag != 0) begin
      variant = "both";
    end else if (tie_keep_last == 0 && clip_flag == 0) begin
      variant = "a0";
    end else begin
      $fatal(1, "the cases hold the words of A0 and of both respin switches only");
    end
    $display("qclip: core period %0.5f ns, fabric period 1.0 ns, stall bound %0d cycles, limit %0d cycles, hold %0d cycles, CLIP_FLAG %0d, words of %s",
             period_ns, bound_cycles, limit_cycles, hold_cycles, clip_flag, variant);

    fd = $fopen(attempts_path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot read %s", attempts_path);
    end
    repeat (6) begin
      @(negedge clk_fab);
    end
    number = 0;
    while ($fscanf(fd, "%s %d %h %h %h", name, k, address, with_flag, without_flag) == 5) begin
      if (number % attempt_step == first_attempt) begin
        attempts++;
        run_attempt(number, name, k, address, clip_flag != 0 ? with_flag : without_flag);
      end
      number++;
    end
    $fclose(fd);

    $display("qclip: %0d attempts, %0d passed, %0d hung, %0d failed otherwise", attempts, passed, hung, failed);
    if (attempts > 0 && passed == attempts) begin
      $display("QCLIP PASS");
    end else begin
      $display("QCLIP FAIL");
    end
    $finish;
  end

endmodule
