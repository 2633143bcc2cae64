// Read master unit testbench

module tb_axi;
  timeunit 1ns;
  timeprecision 1ps;

  // Clock
  int  seed;
  logic clk = 1'b0;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_axi: seed %0d", seed);
    forever #0.5 clk = ~clk;
  end

  // Design under test
  logic         rst_n;
  logic         core_up;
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
  logic         req_valid;
  logic         req_ready;
  logic [39:0]  req_data;
  logic         data_valid;
  logic         data_ready;
  logic [127:0] data;
  logic         quiesce;
  logic         drained;
  logic         rresp_err_set;

  frc_axi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_up       (core_up),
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
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .data_valid    (data_valid),
    .data_ready    (data_ready),
    .data          (data),
    .quiesce       (quiesce),
    .drained       (drained),
    .rresp_err_set (rresp_err_set)
  );

  // Memory contents: a function of the beat address
  function automatic logic [127:0] memory(logic [35:0] beat_address);
    logic [31:0] x;
    x = 32'(beat_address) * 32'h9e37_79b1 ^ 32'(beat_address >> 20);
    return {x ^ 32'h0f0f_0f0f, x + 32'd7, ~x, 4'h0, beat_address[27:0]};
  endfunction

  // Knobs, in percent or cycles
  int arready_rate;
  int rvalid_rate;
  int error_rate;
  int latency;
  int request_rate;
  int take_rate;
  int max_beats;
  int cap;
  int errors;

  // Requests offered to the master
  logic [39:0] requests [$];
  int          offered;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      void'(requests.pop_front());
    end

    if (rst_n && requests.size() < 4 && int'($urandom_range(99)) < request_rate && outstanding < cap) begin
      automatic logic [35:0] address = {24'($urandom), 12'($urandom)};
      automatic int          room    = 255 - int'(address[7:0]);
      automatic int          len     = int'($urandom_range(max_beats - 1));

      if (len > room) begin
        len = room;
      end

      requests.push_back({4'(len), address});
      offered++;
    end

    req_valid <= requests.size() > 0;
    req_data  <= requests.size() > 0 ? requests[0] : '0;
  end

  // Reference of the address stream, and the requests taken but not yet on the bus
  logic [39:0] expected_ar [$];
  int          held_old;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      expected_ar.push_back(req_data);
    end
  end

  // Slave: bursts wait out the latency, then return beats with random gaps
  typedef struct {
    logic [35:0] address;
    int          beats;
    longint      due;
    bit          kept;
  } burst_t;

  burst_t      bursts [$];
  longint      cycle;
  int          outstanding;
  int          max_outstanding;
  int          beat_index;
  logic [127:0] expected_data [$];
  int          expected_errors;
  int          seen_errors;
  int          delivered;
  int          ar_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      bursts.delete();
      outstanding   <= 0;
      beat_index    <= 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
    end else begin
      automatic int change = 0;

      // Address channel
      if (m_axi_arvalid && m_axi_arready) begin
        automatic burst_t b;
        automatic logic [39:0] want;

        b.address = m_axi_araddr[39:4];
        b.beats   = int'(m_axi_arlen) + 1;
        b.due     = cycle + longint'(latency);
        b.kept    = 1;
        ar_count++;

        if (m_axi_arsize != 3'd4 || m_axi_arburst != 2'b01 || m_axi_araddr[3:0] != 4'h0) begin
          errors++;
          $display("BENCH FAIL arsize %0d, arburst %0d, araddr %h", m_axi_arsize, m_axi_arburst, m_axi_araddr);
        end

        if (int'(m_axi_araddr[11:4]) + int'(m_axi_arlen) > 255 || m_axi_arlen > 8'd15) begin
          errors++;
          $display("BENCH FAIL burst at %h of %0d beats crosses 4 KB", m_axi_araddr, b.beats);
        end

        if (expected_ar.size() == 0) begin
          errors++;
          $display("BENCH FAIL address %h without a request", m_axi_araddr);
        end else begin
          want = expected_ar.pop_front();

          if (want != {m_axi_arlen[3:0], m_axi_araddr[39:4]}) begin
            errors++;
            $display("BENCH FAIL address %h len %0d, expected %h", m_axi_araddr, m_axi_arlen, want);
          end
        end

        // A burst taken before the core domain last went down is discarded
        if (held_old > 0) begin
          b.kept = 0;
          held_old--;
        end else begin
          for (int i = 0; i < b.beats; i++) begin
            expected_data.push_back(memory(b.address + 36'(i)));
          end
        end

        bursts.push_back(b);
        change += b.beats;
      end

      m_axi_arready <= int'($urandom_range(99)) < arready_rate;

      // Data channel
      begin
        automatic int next_index = beat_index;

        if (m_axi_rvalid && m_axi_rready) begin
          change -= 1;

          if (bursts[0].kept && m_axi_rresp != 2'b00) begin
            expected_errors++;
          end

          if (beat_index + 1 == bursts[0].beats) begin
            void'(bursts.pop_front());
            next_index = 0;
          end else begin
            next_index = beat_index + 1;
          end
        end

        beat_index <= next_index;

        if (!m_axi_rvalid || m_axi_rready) begin
          if (bursts.size() > 0 && bursts[0].due <= cycle && int'($urandom_range(99)) < rvalid_rate) begin
            m_axi_rvalid <= 1'b1;
            m_axi_rdata  <= memory(bursts[0].address + 36'(next_index));
            m_axi_rresp  <= int'($urandom_range(99)) < error_rate ? 2'b10 : 2'b00;
            m_axi_rlast  <= next_index + 1 == bursts[0].beats;
          end else begin
            m_axi_rvalid <= 1'b0;
          end
        end
      end

      outstanding <= outstanding + change;

      if (outstanding + change > max_outstanding) begin
        max_outstanding <= outstanding + change;
      end
    end
  end

  // Sink with back-pressure; the FIFO takes nothing while either domain is in reset
  logic take;

  assign data_ready = take && core_up && rst_n;

  always @(posedge clk) begin
    if (data_valid && data_ready) begin
      delivered++;

      if (expected_data.size() == 0) begin
        errors++;
        $display("BENCH FAIL data %h with none expected", data);
      end else if (data != expected_data[0]) begin
        errors++;
        $display("BENCH FAIL data %h, expected %h", data, expected_data[0]);
        void'(expected_data.pop_front());
      end else begin
        void'(expected_data.pop_front());
      end
    end

    if (rresp_err_set) begin
      seen_errors++;
    end

    take <= int'($urandom_range(99)) < take_rate;
  end

  // Protocol checks
  logic         last_arvalid;
  logic         last_arready;
  logic [39:0]  last_araddr;
  logic [7:0]   last_arlen;
  logic         last_core_up;
  logic         last_quiesce;
  int           quiesce_cycles;

  always @(posedge clk) begin
    last_arvalid <= m_axi_arvalid;
    last_arready <= m_axi_arready;
    last_araddr  <= m_axi_araddr;
    last_arlen   <= m_axi_arlen;
    last_core_up <= core_up;
    last_quiesce <= quiesce;
    quiesce_cycles <= quiesce ? quiesce_cycles + 1 : 0;

    if (rst_n) begin
      if (last_arvalid && !last_arready && (!m_axi_arvalid || m_axi_araddr != last_araddr || m_axi_arlen != last_arlen)) begin
        errors++;
        $display("BENCH FAIL address withdrawn or changed while waiting at %0t", $realtime);
      end

      if (m_axi_arvalid && !last_arvalid && quiesce_cycles >= 2) begin
        errors++;
        $display("BENCH FAIL new address issued under quiesce at %0t", $realtime);
      end

      if (drained && (outstanding != 0 || m_axi_arvalid || !last_quiesce)) begin
        errors++;
        $display("BENCH FAIL drained with %0d beats outstanding, arvalid %0b, quiesce %0b at %0t",
                 outstanding, m_axi_arvalid, quiesce, $realtime);
      end

      if (!core_up && !last_core_up && !last_arvalid && m_axi_arvalid) begin
        errors++;
        $display("BENCH FAIL address issued while the core is down at %0t", $realtime);
      end

      if (!core_up && !last_core_up && m_axi_rready) begin
        errors++;
        $display("BENCH FAIL rready raised while the core is down at %0t", $realtime);
      end
    end
  end

  // Helpers
  // Wait, then stop at a falling edge so that inputs change away from the rising one
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_done(int limit);
    int waited;
    waited = 0;

    while ((requests.size() != 0 || outstanding != 0 || expected_data.size() != 0 || m_axi_arvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end

    if (waited == limit) begin
      errors++;
      $display("BENCH FAIL traffic not finished after %0d cycles: %0d requests, %0d beats out, %0d expected",
               limit, requests.size(), outstanding, expected_data.size());
    end
  endtask

  // Take the core domain down and up again
  task automatic core_down(int n);
    @(negedge clk);
    core_up   = 1'b0;
    held_old  = expected_ar.size();
    req_valid = 1'b0;
    expected_data.delete();

    foreach (bursts[i]) begin
      bursts[i].kept = 0;
    end

    requests.delete();
    cycles(n);
    core_up <= 1'b1;
  endtask

  // Sequence
  initial begin
    errors          = 0;
    offered         = 0;
    held_old        = 0;
    cycle           = 0;
    expected_errors = 0;
    seen_errors     = 0;
    delivered       = 0;
    ar_count        = 0;
    max_outstanding = 0;
    rst_n           = 1'b0;
    core_up         = 1'b0;
    quiesce         = 1'b0;
    take            = 1'b0;
    req_valid       = 1'b0;
    arready_rate    = 70;
    rvalid_rate     = 80;
    error_rate      = 0;
    latency         = 20;
    request_rate    = 0;
    take_rate       = 90;
    max_beats       = 16;
    cap             = 300;
    cycles(5);

    if ($isunknown({m_axi_arvalid, m_axi_rready, req_ready, data_valid, drained, rresp_err_set})) begin
      errors++;
      $display("BENCH FAIL control output unknown in reset");
    end

    rst_n <= 1'b1;

    // Idle until the core domain is up, then a request in the first cycle after
    request_rate <= 100;
    cycles(10);

    if (m_axi_arvalid || m_axi_rready || ar_count != 0) begin
      errors++;
      $display("BENCH FAIL master active before the core domain is up");
    end

    core_up <= 1'b1;
    cycles(2000);
    $display("tb_axi: random traffic, %0d bursts, %0d beats so far", ar_count, delivered);

    // Read errors
    error_rate <= 10;
    cycles(2000);
    error_rate <= 0;

    // Back-pressure from the read data FIFO
    $display("tb_axi: back-pressure");
    take_rate <= 5;
    rvalid_rate <= 100;
    cycles(3000);
    take_rate <= 90;

    // Quiesce in mid-traffic, then idle only after the last beat
    $display("tb_axi: quiesce");
    latency <= 100;
    cycles(300);
    quiesce <= 1'b1;
    request_rate <= 0;
    cycles(400);

    if (!drained) begin
      errors++;
      $display("BENCH FAIL not drained 400 cycles after quiesce");
    end

    quiesce <= 1'b0;
    request_rate <= 100;
    cycles(500);

    // Quiesce with requests waiting: no address leaves
    quiesce <= 1'b1;
    cycles(600);

    if (!drained || requests.size() == 0) begin
      errors++;
      $display("BENCH FAIL quiesce with requests waiting: drained %0b, %0d requests", drained, requests.size());
    end

    quiesce <= 1'b0;
    cycles(500);

    // Quiesce while an address waits for the interconnect: it completes, then the bursts drain
    arready_rate <= 0;
    cycles(1000);
    quiesce <= 1'b1;
    cycles(20);

    if (!m_axi_arvalid || drained) begin
      errors++;
      $display("BENCH FAIL waiting address: arvalid %0b, drained %0b", m_axi_arvalid, drained);
    end

    arready_rate <= 100;
    cycles(400);

    if (!drained) begin
      errors++;
      $display("BENCH FAIL not drained after the waiting address");
    end

    quiesce      <= 1'b0;
    arready_rate <= 70;
    cycles(500);

    // Core domain reset with bursts in flight
    $display("tb_axi: core domain reset in mid-traffic");
    core_down(30);
    cycles(2000);
    core_down(1);
    cycles(2000);

    // Reset of the fabric domain with the interconnect
    $display("tb_axi: fabric reset in mid-traffic");
    @(negedge clk);
    rst_n = 1'b0;
    expected_ar.delete();
    expected_data.delete();
    requests.delete();
    req_valid = 1'b0;
    held_old = 0;
    cycles(4);
    rst_n <= 1'b1;
    cycles(2000);

    // Latency of 400 ns: the beats in flight must cover it
    $display("tb_axi: 400 cycle latency");
    request_rate <= 0;
    wait_done(5000);
    latency      <= 400;
    rvalid_rate  <= 100;
    arready_rate <= 100;
    take_rate    <= 100;
    request_rate <= 100;
    cap          <= 500;
    begin
      int start_beats;
      start_beats = delivered;
      cycles(3000);
      $display("tb_axi: %0d beats in 3000 cycles, %0d beats in flight at most", delivered - start_beats, max_outstanding);

      if (delivered - start_beats < 2400 || max_outstanding < 194) begin
        errors++;
        $display("BENCH FAIL throughput under 400 cycle latency");
      end
    end

    request_rate <= 0;
    wait_done(5000);

    if (expected_errors != seen_errors || expected_errors == 0) begin
      errors++;
      $display("BENCH FAIL %0d error beats, %0d error pulses", expected_errors, seen_errors);
    end

    $display("tb_axi: %0d bursts, %0d beats delivered, %0d error beats", ar_count, delivered, expected_errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end

    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
