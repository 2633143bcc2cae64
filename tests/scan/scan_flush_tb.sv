// Scan flush testbench

`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS = 18;
  localparam int PATTERN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  logic clk_core;
  logic clk_fab;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic         vec_ready;
  logic         pix_valid;
  logic [127:0] pix_data;

  // Functional inputs stay low, since shift ignores them
  frc dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_n         (1'b0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (128'b0),
    .m_axi_rresp   (2'b0),
    .m_axi_rlast   (1'b0),
    .vec_valid     (1'b0),
    .vec_ready     (vec_ready),
    .vec_data      (64'b0),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b0),
    .pix_data      (pix_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the 10 ns shift period
  initial begin
    clk_core = 1'b0;
    clk_fab = 1'b0;
  end

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_fab = ~clk_fab;

  int length [CHAINS];
  int invert [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failures;

  // Read the expected length and inversion of each chain
  initial begin
    int longest;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no +length_%0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no +invert_%0d", chain);
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: chains of %0d flops exceed the bench", longest);
    end
  end

  // Drive scan_in 2 ns after each rising edge and sample scan_out 2 ns before the next
  initial begin
    #1;
    $display("scan: shifting %0d cycles at %.0f ns with scan_en 1", cycles, PERIOD);
    @(posedge clk_core);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD - 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(posedge clk_core);
    end
    check_chains();
    if (failures != 0) begin
      $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
      $fatal(1, "scan: FAIL");
    end
    $display("scan: %0d passed, 0 failed", CHAINS);
    $display("scan: PASS");
    $finish;
  end

  // Compare each chain's output with its input delayed by its length
  // The bit driven in cycle c enters the chain at the edge that ends the cycle,
  // so with L flops it is seen in cycle c + L.
  task automatic check_chains();
    int errors;
    int found;
    int agreeing;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ 1'(invert[chain]))) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan: chain %2d passes, %0d flops, %s, %0d bits", chain, length[chain],
                 (invert[chain] != 0) ? "inverting" : "not inverting", cycles - length[chain]);
        continue;
      end

      // Find the delay and inversion that the chain shows instead
      found = -1;
      for (int delay = 1; delay <= cycles - PATTERN && found < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found < 0; inverted++) begin
          agreeing = 0;
          for (int cycle = delay; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] === (sent[chain][cycle - delay] ^ 1'(inverted))) begin
              agreeing++;
            end
          end
          if (agreeing == cycles - delay) begin
            found = 2 * delay + inverted;
          end
        end
      end
      if (found < 0) begin
        $error("scan: chain %2d fails, %0d of %0d bits differ, and no delay fits its output",
               chain, errors, cycles - length[chain]);
      end else begin
        $error("scan: chain %2d fails, expected %0d flops %s, shows %0d %s", chain, length[chain],
               (invert[chain] != 0) ? "inverting" : "not inverting", found / 2, (found % 2 != 0) ? "inverting" : "not inverting");
      end
      failures++;
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(PERIOD * (MAX_CYCLES + 100) * 1.0);
    $fatal(1, "scan: watchdog");
  end

endmodule
