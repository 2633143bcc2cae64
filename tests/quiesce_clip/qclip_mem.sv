// AXI4 read memory with a fixed answer time and a burst limit

`timescale 1ns/1ps

module qclip_mem
  import frc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    longint unsigned beat;
    int              length;
    realtime         due;
  } burst_t;

  // Settings, read once from the plusargs
  real latency_ns;
  int  max_bursts;
  int  ar_stall_percent;

  // Set by the bench while STATUS.axi_idle reads 1
  bit forbid_ar;

  logic [127:0] image [longint unsigned];
  burst_t       bursts [$];
  int           beat_in_burst;

  // Counts since the last reset
  int addresses;
  int beats;
  int errors;

  // Address hold check
  bit          ar_waiting;
  logic [39:0] ar_addr_held;
  logic [7:0]  ar_len_held;

  initial begin
    if (!$value$plusargs("latency_ns=%f", latency_ns)) begin
      latency_ns = 600.0;
    end
    if (!$value$plusargs("max_bursts=%d", max_bursts)) begin
      max_bursts = 2;
    end
    if (!$value$plusargs("ar_stall=%d", ar_stall_percent)) begin
      ar_stall_percent = 0;
    end
    forbid_ar = 0;
    beat_in_burst = 0;
    addresses = 0;
    beats = 0;
    errors = 0;
    ar_waiting = 0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 0;
    $display("mem: answer %0.1f ns after each address, at most %0d bursts outstanding, ARREADY low %0d%% of cycles",
             latency_ns, max_bursts, ar_stall_percent);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: mem at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Load the memory image of a case
  task automatic load(input string path);
    logic [127:0]    values [$];
    longint unsigned numbers [$];
    int              count;

    image.delete();
    count = read_hex(path, values, numbers);
    if (count <= 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (values[i]) begin
      image[numbers[i]] = values[i];
    end
  endtask

  // Bursts accepted and not yet answered in full
  function automatic int outstanding();
    return bursts.size();
  endfunction

  // Start the counts of an attempt
  task automatic clear_counts();
    addresses = 0;
    beats = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts.delete();
      beat_in_burst = 0;
      ar_waiting = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      rresp <= 2'd0;
    end else begin
      // Address held until taken
      if (ar_waiting && (!arvalid || araddr != ar_addr_held || arlen != ar_len_held)) begin
        fail($sformatf("read address %h/%0d dropped or changed before ARREADY", ar_addr_held, ar_len_held));
      end
      if (forbid_ar && arvalid) begin
        fail($sformatf("ARVALID at %h while STATUS.axi_idle reads 1", araddr));
      end

      // Take an address
      if (arvalid && arready) begin
        if (arsize != 3'd4 || arburst != 2'd1 || araddr[3:0] != 4'd0) begin
          fail($sformatf("burst at %h, size %0d, type %0d", araddr, arsize, arburst));
        end
        for (int i = 0; i <= int'(arlen); i++) begin
          if (!image.exists(longint'(araddr[39:4]) + longint'(i))) begin
            fail($sformatf("burst at %h of %0d beats reads outside the image", araddr, int'(arlen) + 1));
            break;
          end
        end
        bursts.push_back('{beat: longint'(araddr[39:4]), length: int'(arlen) + 1,
                           due: $realtime + latency_ns});
        addresses++;
        ar_waiting = 0;
      end else begin
        ar_waiting = arvalid;
        ar_addr_held = araddr;
        ar_len_held = arlen;
      end

      // Retire a taken beat
      if (rvalid && rready) begin
        beats++;
        beat_in_burst++;
        if (beat_in_burst == bursts[0].length) begin
          void'(bursts.pop_front());
          beat_in_burst = 0;
        end
      end

      // Offer the next beat from the first edge at or after the burst's answer time
      if (!rvalid || rready) begin
        if (bursts.size() > 0 && bursts[0].due <= $realtime) begin
          longint unsigned beat;

          beat = bursts[0].beat + longint'(beat_in_burst);
          rvalid <= 1;
          rdata <= image.exists(beat) ? image[beat] : '0;
          rlast <= (beat_in_burst == bursts[0].length - 1);
          rresp <= 2'd0;
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // Room for another burst
      arready <= (bursts.size() < max_bursts) && ($urandom_range(99) >= ar_stall_percent);
    end
  end

endmodule
