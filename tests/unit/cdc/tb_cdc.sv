// Crossing unit testbench

// Stream checker: words carry a sequence number and a check pattern
class stream_check;
  string name;
  int    accepted;
  int    received;
  int    last_seq;
  bit    gap_allowed;
  int    stale_limit;
  realtime reset_time;
  realtime grace;
  bit    strict;
  int    errors;

  function new(string name_in);
    name        = name_in;
    accepted    = 0;
    received    = 0;
    last_seq    = -1;
    gap_allowed = 0;
    stale_limit = 0;
    reset_time  = -1.0;
    grace       = 0.0;
    strict      = 0;
    errors      = 0;
  endfunction

  // Mark a reset of either side
  function void mark_reset(realtime now, realtime grace_in, bit strict_in);
    gap_allowed = 1;
    stale_limit = accepted;
    reset_time  = now;
    grace       = grace_in;
    strict      = strict_in;
  endfunction

  function void fail(string text);
    errors++;
    $display("BENCH FAIL %s: %s at %0t", name, text, $realtime);
  endfunction

  // Check one received word
  function void receive(int seq, bit pattern_ok, realtime now);
    received++;

    if (!pattern_ok) begin
      fail($sformatf("word %0d corrupted", seq));
    end

    if (reset_time >= 0.0 && now > reset_time + grace && seq < stale_limit) begin
      fail($sformatf("word %0d from before the reset delivered after it", seq));
    end

    if (seq != last_seq + 1) begin
      if (!gap_allowed || seq <= last_seq) begin
        fail($sformatf("word %0d after %0d", seq, last_seq));
      end else if (strict && seq != stale_limit) begin
        fail($sformatf("first word after reset is %0d, expected %0d", seq, stale_limit));
      end
    end

    if (reset_time >= 0.0 && now > reset_time + grace) begin
      gap_allowed = 0;
    end

    last_seq = seq;
  endfunction

  // Check that every word accepted was delivered
  function void drained();
    if (accepted > 0 && last_seq != accepted - 1) begin
      fail($sformatf("last word %0d of %0d accepted never delivered", last_seq, accepted - 1));
    end
  endfunction
endclass

module tb_cdc;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  int  core_ps;
  int  fab_ps;
  int  seed;
  real core_half;
  real fab_half;
  real slow_ns;

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;

  initial begin
    core_ps = 842;
    fab_ps  = 1000;
    seed    = 1;
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("fab_ps=%d", fab_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_half = core_ps / 2000.0;
    fab_half  = fab_ps / 2000.0;
    slow_ns   = (core_ps > fab_ps ? core_ps : fab_ps) / 1000.0;
    $display("tb_cdc: core %0d ps, fabric %0d ps, seed %0d", core_ps, fab_ps, seed);
    fork
      forever #(core_half) clk_core = ~clk_core;
      forever #(fab_half) clk_fab = ~clk_fab;
    join_none
  end

  // Design under test
  logic         rst_core_n;
  logic         rst_fab_n;
  logic         core_up_fab;
  logic         vec_valid;
  logic         vec_ready;
  logic [63:0]  vec_data;
  logic         vf_wr_valid;
  logic         vf_wr_ready;
  logic [63:0]  vf_wr_data;
  logic         vf_rd_valid;
  logic         vf_rd_ready;
  logic [63:0]  vf_rd_data;
  logic         rf_wr_valid;
  logic         rf_wr_ready;
  logic [127:0] rf_wr_data;
  logic         rf_rd_valid;
  logic         rf_rd_ready;
  logic [127:0] rf_rd_data;
  logic         rq_wr_valid;
  logic         rq_wr_ready;
  logic [39:0]  rq_wr_data;
  logic         rq_rd_valid;
  logic         rq_rd_ready;
  logic [39:0]  rq_rd_data;
  logic         quiesce;
  logic         quiesce_wr;
  logic         quiesce_fab;
  logic         axi_drained;
  logic         axi_idle;
  logic         rresp_err_set;
  logic         rresp_err;
  logic         rresp_err_clr;

  frc_vin u_vin (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .core_up    (core_up_fab),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .fifo_valid (vf_wr_valid),
    .fifo_ready (vf_wr_ready),
    .fifo_data  (vf_wr_data)
  );

  frc_cdc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .core_up_fab   (core_up_fab),
    .vf_wr_valid   (vf_wr_valid),
    .vf_wr_ready   (vf_wr_ready),
    .vf_wr_data    (vf_wr_data),
    .vf_rd_valid   (vf_rd_valid),
    .vf_rd_ready   (vf_rd_ready),
    .vf_rd_data    (vf_rd_data),
    .rf_wr_valid   (rf_wr_valid),
    .rf_wr_ready   (rf_wr_ready),
    .rf_wr_data    (rf_wr_data),
    .rf_rd_valid   (rf_rd_valid),
    .rf_rd_ready   (rf_rd_ready),
    .rf_rd_data    (rf_rd_data),
    .rq_wr_valid   (rq_wr_valid),
    .rq_wr_ready   (rq_wr_ready),
    .rq_wr_data    (rq_wr_data),
    .rq_rd_valid   (rq_rd_valid),
    .rq_rd_ready   (rq_rd_ready),
    .rq_rd_data    (rq_rd_data),
    .quiesce       (quiesce),
    .quiesce_wr    (quiesce_wr),
    .quiesce_fab   (quiesce_fab),
    .axi_drained   (axi_drained),
    .axi_idle      (axi_idle),
    .rresp_err_set (rresp_err_set),
    .rresp_err     (rresp_err),
    .rresp_err_clr (rresp_err_clr)
  );

  // Reset synchronizer under test
  logic rst_pin;
  logic rst_pin_core_n;

  frc_rst_sync u_rst_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_pin),
    .rst_n_out (rst_pin_core_n)
  );

  // Word patterns
  function automatic logic [31:0] pattern(int seq, int salt);
    logic [31:0] x;
    x = 32'(seq) * 32'h9e37_79b1 + 32'(salt);
    return x ^ (x >> 15);
  endfunction

  stream_check vf_check;
  stream_check rf_check;
  stream_check rq_check;

  // Traffic knobs, in percent
  int  vec_rate;
  int  rf_rate;
  int  rq_rate;
  int  vf_take;
  int  rf_take;
  int  rq_take;
  bit  quiet;
  int  errors;

  // Sources: the word on offer always carries the number of words accepted before it
  logic [31:0] rq_pattern;

  always @(posedge clk_fab) begin
    automatic int next_seq = vf_check.accepted + int'(vec_valid && vec_ready);

    vf_check.accepted = next_seq;

    if (quiet) begin
      vec_valid <= 1'b0;
    end else if (!vec_valid || vec_ready) begin
      vec_valid <= int'($urandom_range(99)) < vec_rate;
      vec_data  <= {32'(next_seq), pattern(next_seq, 1)};
    end
  end

  always @(posedge clk_fab) begin
    automatic int next_seq = rf_check.accepted + int'(rf_wr_valid && rf_wr_ready);

    rf_check.accepted = next_seq;

    if (quiet) begin
      rf_wr_valid <= 1'b0;
    end else if (!rf_wr_valid || rf_wr_ready) begin
      rf_wr_valid <= int'($urandom_range(99)) < rf_rate;
      rf_wr_data  <= {pattern(next_seq, 7), pattern(next_seq, 5), pattern(next_seq, 3), 32'(next_seq)};
    end
  end

  always @(posedge clk_core) begin
    automatic int next_seq = rq_check.accepted + int'(rq_wr_valid && rq_wr_ready);

    rq_check.accepted = next_seq;
    rq_pattern        = pattern(next_seq, 9);

    if (quiet) begin
      rq_wr_valid <= 1'b0;
    end else if (!rq_wr_valid || rq_wr_ready) begin
      rq_wr_valid <= int'($urandom_range(99)) < rq_rate;
      rq_wr_data  <= {rq_pattern[15:0], 24'(next_seq)};
    end
  end

  // Sinks
  always @(posedge clk_core) begin
    if (vf_rd_valid && vf_rd_ready) begin
      vf_check.receive(int'(vf_rd_data[63:32]), vf_rd_data[31:0] == pattern(int'(vf_rd_data[63:32]), 1), $realtime);
    end

    if (rf_rd_valid && rf_rd_ready) begin
      rf_check.receive(int'(rf_rd_data[31:0]),
                       rf_rd_data[127:32] == {pattern(int'(rf_rd_data[31:0]), 7), pattern(int'(rf_rd_data[31:0]), 5),
                                              pattern(int'(rf_rd_data[31:0]), 3)},
                       $realtime);
    end

    vf_rd_ready <= int'($urandom_range(99)) < vf_take;
    rf_rd_ready <= int'($urandom_range(99)) < rf_take;
  end

  logic [31:0] rq_expected;

  always @(posedge clk_fab) begin
    rq_expected = pattern(int'(rq_rd_data[23:0]), 9);

    if (rq_rd_valid && rq_rd_ready) begin
      rq_check.receive(int'(rq_rd_data[23:0]), rq_rd_data[39:24] == rq_expected[15:0], $realtime);
    end

    rq_rd_ready <= int'($urandom_range(99)) < rq_take;
  end

  // Fabric model of the read master's drained state: busy for a while after each quiesce release
  int busy;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      busy        <= 0;
      axi_drained <= 1'b0;
    end else begin
      if (!quiesce_fab) begin
        busy <= 1 + int'($urandom_range(30));
      end else if (busy > 0) begin
        busy <= busy - 1;
      end

      axi_drained <= quiesce_fab && busy == 0;
    end
  end

  // Idle is never reported while the fabric is busy, nor in the cycle after a CONTROL write
  logic write_seen;

  always @(posedge clk_core) begin
    write_seen <= quiesce_wr;

    if (rst_core_n && axi_idle) begin
      if (write_seen || quiesce_wr) begin
        errors++;
        $display("BENCH FAIL idle in the two cycles after a CONTROL write at %0t", $realtime);
      end

      if (!quiesce || !axi_drained || !quiesce_fab) begin
        errors++;
        $display("BENCH FAIL idle while quiesce %0b, fabric quiesce %0b, drained %0b at %0t",
                 quiesce, quiesce_fab, axi_drained, $realtime);
      end
    end
  end

  // Reset synchronizer follows its pin two clocks late
  logic pin_delay1;
  logic pin_delay2;

  always @(posedge clk_core) begin
    pin_delay1 <= rst_pin;
    pin_delay2 <= pin_delay1;

    if ($realtime > 3 * slow_ns && rst_pin_core_n !== pin_delay2) begin
      errors++;
      $display("BENCH FAIL reset synchronizer out %0b, pin two clocks ago %0b at %0t", rst_pin_core_n, pin_delay2, $realtime);
    end
  end

  // Helpers
  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic fab_cycles(int n);
    repeat (n) @(posedge clk_fab);
  endtask

  task automatic set_traffic(int write_rate, int read_rate);
    vec_rate = write_rate;
    rf_rate  = write_rate;
    rq_rate  = write_rate;
    vf_take  = read_rate;
    rf_take  = read_rate;
    rq_take  = read_rate;
  endtask

  task automatic mark_all(bit strict);
    vf_check.mark_reset($realtime, 5.0 * slow_ns, strict);
    rf_check.mark_reset($realtime, 5.0 * slow_ns, strict);
    rq_check.mark_reset($realtime, 5.0 * slow_ns, strict);
  endtask

  // Stop the sources and wait until every FIFO is empty
  task automatic drain();
    set_traffic(0, 100);
    #(300.0 * slow_ns);
    vf_check.drained();
    rf_check.drained();
    rq_check.drained();

    if (vf_rd_valid || rf_rd_valid || rq_rd_valid || vec_valid || rf_wr_valid || rq_wr_valid) begin
      errors++;
      $display("BENCH FAIL FIFOs not empty after drain");
    end
  endtask

  // Reset one domain, with traffic running or quiet
  task automatic reset_core(int cycles, bit with_traffic);
    quiet = !with_traffic;
    #(4.0 * slow_ns);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    mark_all(!with_traffic);
    core_cycles(cycles);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    quiet      = 1'b0;
  endtask

  task automatic reset_fab(int cycles, bit with_traffic);
    quiet = !with_traffic;
    #(4.0 * slow_ns);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    mark_all(!with_traffic);
    fab_cycles(cycles);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    quiet     = 1'b0;
  endtask

  // Count words taken while the readers stop
  int vf_taken;
  int rf_taken;
  int rq_taken;

  task automatic fill_test();
    int vf_start;
    int rf_start;
    int rq_start;

    $display("tb_cdc: full and empty");
    drain();
    set_traffic(100, 0);
    vf_start = vf_taken;
    rf_start = rf_taken;
    rq_start = rq_taken;
    #(300.0 * slow_ns);

    if (vf_taken - vf_start != 67 || rf_taken - rf_start != 67 || rq_taken - rq_start != 4) begin
      errors++;
      $display("BENCH FAIL full after %0d vector, %0d read data, %0d request words (expected 67, 67, 4)",
               vf_taken - vf_start, rf_taken - rf_start, rq_taken - rq_start);
    end

    if (vf_wr_ready || rf_wr_ready || rq_wr_ready) begin
      errors++;
      $display("BENCH FAIL write side ready while full");
    end

    drain();

    if (!vf_wr_ready || !rf_wr_ready || !rq_wr_ready) begin
      errors++;
      $display("BENCH FAIL write side not ready while empty");
    end
  endtask

  always @(posedge clk_fab) begin
    if (vf_wr_valid && vf_wr_ready) begin
      vf_taken++;
    end

    if (rf_wr_valid && rf_wr_ready) begin
      rf_taken++;
    end
  end

  always @(posedge clk_core) begin
    if (rq_wr_valid && rq_wr_ready) begin
      rq_taken++;
    end
  end

  // Write CONTROL as the decoder does, which changes the level with the pulse
  task automatic control_write(bit value);
    @(negedge clk_core);
    quiesce    = value;
    quiesce_wr = 1'b1;
    @(negedge clk_core);
    quiesce_wr = 1'b0;
  endtask

  // Poll until idle, with a bound
  task automatic wait_idle(int limit);
    int waited;
    waited = 0;

    while (!axi_idle && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end

    if (!axi_idle) begin
      errors++;
      $display("BENCH FAIL axi_idle not reached after %0d cycles", limit);
    end
  endtask

  task automatic quiesce_test();
    $display("tb_cdc: quiesce and idle");

    // Set, read at once, then wait
    control_write(1'b1);
    wait_idle(200);

    // Release and set again back to back
    control_write(1'b0);
    control_write(1'b1);
    wait_idle(200);

    // Random sequences of writes, some back to back
    for (int i = 0; i < 200; i++) begin
      control_write(1'($urandom_range(1)));
      core_cycles(int'($urandom_range(3)) == 0 ? 0 : int'($urandom_range(40)));
    end

    control_write(1'b1);
    wait_idle(200);

    // Rewrite the same value while idle
    control_write(1'b1);

    if (axi_idle) begin
      errors++;
      $display("BENCH FAIL idle right after a rewrite of quiesce");
    end

    wait_idle(200);
    control_write(1'b0);
    core_cycles(10);

    if (axi_idle) begin
      errors++;
      $display("BENCH FAIL idle with quiesce clear");
    end
  endtask

  // Read error path
  task automatic error_pulse();
    @(negedge clk_fab);
    rresp_err_set = 1'b1;
    @(negedge clk_fab);
    rresp_err_set = 1'b0;
  endtask

  task automatic error_clear();
    @(negedge clk_core);
    rresp_err_clr = 1'b1;
    @(negedge clk_core);
    rresp_err_clr = 1'b0;
  endtask

  task automatic expect_error(bit value, string text);
    if (rresp_err !== value) begin
      errors++;
      $display("BENCH FAIL rresp_err %0b, expected %0b: %s at %0t", rresp_err, value, text, $realtime);
    end
  endtask

  task automatic error_test();
    $display("tb_cdc: read error crossing");
    #(20.0 * slow_ns);
    expect_error(1'b0, "before any error");
    error_pulse();
    #(20.0 * slow_ns);
    expect_error(1'b1, "after one error");
    #(50.0 * slow_ns);
    expect_error(1'b1, "sticky");
    error_clear();
    #1;
    expect_error(1'b0, "after the clear");
    #(50.0 * slow_ns);
    expect_error(1'b0, "stays clear");

    // Errors on consecutive cycles, then a clear while they cross
    @(negedge clk_fab);
    rresp_err_set = 1'b1;
    fab_cycles(5);
    @(negedge clk_fab);
    rresp_err_set = 1'b0;
    wait (rresp_err);
    error_clear();
    #(40.0 * slow_ns);
    expect_error(1'b1, "an error after the clear");
    error_clear();
    #(40.0 * slow_ns);
    expect_error(1'b0, "after the second clear");

    // A clear and an error in the same cycle
    fork
      error_pulse();
      error_clear();
    join
    #(40.0 * slow_ns);
    expect_error(1'b1, "error racing a clear");
    error_clear();
  endtask

  // Sequence
  initial begin
    vf_check = new("vector FIFO");
    rf_check = new("read data FIFO");
    rq_check = new("request FIFO");
    errors        = 0;
    vf_taken      = 0;
    rf_taken      = 0;
    rq_taken      = 0;
    quiet         = 1'b0;
    vec_valid     = 1'b0;
    rf_wr_valid   = 1'b0;
    rq_wr_valid   = 1'b0;
    vf_rd_ready   = 1'b0;
    rf_rd_ready   = 1'b0;
    rq_rd_ready   = 1'b0;
    quiesce       = 1'b0;
    quiesce_wr    = 1'b0;
    rresp_err_set = 1'b0;
    rresp_err_clr = 1'b0;
    rst_core_n    = 1'b0;
    rst_fab_n     = 1'b0;
    rst_pin       = 1'b0;
    set_traffic(0, 0);

    // Reset both domains; control outputs are known once it has acted
    #(10.0 * slow_ns);

    if ($isunknown({vec_ready, vf_wr_ready, vf_rd_valid, rf_wr_ready, rf_rd_valid, rq_wr_ready, rq_rd_valid,
                    core_up_fab, quiesce_fab, axi_idle, rresp_err})) begin
      errors++;
      $display("BENCH FAIL control output unknown in reset");
    end

    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    rst_pin    = 1'b1;

    // Not accepting until both domains are up
    if (vec_ready || rf_wr_ready || core_up_fab) begin
      errors++;
      $display("BENCH FAIL ports ready before the core domain is up");
    end

    // Up within a few cycles of each clock
    #(8.0 * slow_ns);

    if (!core_up_fab) begin
      errors++;
      $display("BENCH FAIL core_up_fab not set eight slow cycles after the reset");
    end

    // Traffic
    $display("tb_cdc: random traffic");
    set_traffic(60, 60);
    #(2000.0 * slow_ns);
    set_traffic(100, 100);
    #(1000.0 * slow_ns);
    set_traffic(30, 90);
    #(1000.0 * slow_ns);
    drain();

    fill_test();

    // Each reset alone, in mid-traffic
    $display("tb_cdc: core reset in mid-traffic");
    set_traffic(80, 70);
    #(500.0 * slow_ns);
    reset_core(8, 1'b1);
    #(500.0 * slow_ns);
    drain();

    $display("tb_cdc: fabric reset in mid-traffic");
    set_traffic(80, 70);
    #(500.0 * slow_ns);
    reset_fab(8, 1'b1);
    #(500.0 * slow_ns);
    drain();

    $display("tb_cdc: one-cycle resets in mid-traffic");
    set_traffic(80, 70);
    #(500.0 * slow_ns);
    reset_core(1, 1'b1);
    #(500.0 * slow_ns);
    reset_fab(1, 1'b1);
    #(500.0 * slow_ns);
    drain();

    // Each reset alone with full FIFOs, then a word in the first cycle after it
    $display("tb_cdc: resets with full FIFOs and an access right after");
    set_traffic(100, 0);
    #(300.0 * slow_ns);
    set_traffic(100, 100);
    reset_core(8, 1'b0);
    #(300.0 * slow_ns);
    drain();

    set_traffic(100, 0);
    #(300.0 * slow_ns);
    set_traffic(100, 100);
    reset_fab(8, 1'b0);
    #(300.0 * slow_ns);
    drain();

    // Pin reset synchronizer
    @(negedge clk_core);
    rst_pin = 1'b0;
    core_cycles(5);
    @(negedge clk_core);
    rst_pin = 1'b1;
    core_cycles(5);

    quiesce_test();
    error_test();

    // Traffic again after everything
    set_traffic(70, 70);
    #(500.0 * slow_ns);
    drain();

    errors += vf_check.errors + rf_check.errors + rq_check.errors;
    $display("tb_cdc: %0d vector, %0d read data, %0d request words delivered",
             vf_check.received, rf_check.received, rq_check.received);

    if (errors == 0 && vf_check.received > 1000 && rf_check.received > 1000 && rq_check.received > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end

    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0 * 3.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
