// AXI4 read memory

`timescale 1ns/1ps

module frc_tb_axi_mem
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
    longint          due;
  } burst_t;

  // Settings, written by the test between cases
  int latency_cycles;
  int gap_percent;
  int ar_stall_percent;
  int error_period;
  int errors_to_inject;
  bit forbid_ar;

  // Memory image in 16-byte beats
  logic [127:0] image [longint unsigned];

  // Accepted bursts in order
  burst_t bursts [$];
  int     beat_in_burst;
  longint cycle;

  // Counts
  int outstanding_beats;
  int beats_delivered;
  int bursts_accepted;
  int errors_injected;
  int errors;
  int error_limit;

  // Address channel hold check
  bit          ar_waiting;
  logic [39:0] ar_addr_held;
  logic [7:0]  ar_len_held;
  logic [2:0]  ar_size_held;
  logic [1:0]  ar_burst_held;

  initial begin
    latency_cycles = 200;
    gap_percent = 0;
    ar_stall_percent = 0;
    error_period = 0;
    errors_to_inject = 0;
    forbid_ar = 0;
    beat_in_burst = 0;
    cycle = 0;
    outstanding_beats = 0;
    beats_delivered = 0;
    bursts_accepted = 0;
    errors_injected = 0;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    ar_waiting = 0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 0;
  end

  // Report one error
  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR: axi at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Load a memory image
  task automatic load(input string path);
    logic [127:0]    values [$];
    longint unsigned addresses [$];
    int count;

    image.delete();
    count = read_hex(path, values, addresses);
    if (count <= 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (values[i]) begin
      image[addresses[i]] = values[i];
    end
    $display("axi: %0d beats from %s", count, path);
  endtask

  // Tell whether the head burst has delivered part of its beats
  function automatic bit mid_burst();
    return bursts.size() > 0 && beat_in_burst > 0;
  endfunction

  // Check a burst against the interface
  task automatic check_burst(input logic [39:0] address, input logic [7:0] length_field,
                             input logic [2:0] size, input logic [1:0] burst_type);
    longint unsigned first_beat;
    int beats;

    if (size != 3'd4) begin
      fail($sformatf("arsize %0d, not 4", size));
    end
    if (burst_type != 2'd1) begin
      fail($sformatf("arburst %0d, not INCR", burst_type));
    end
    if (length_field > 8'd15) begin
      fail($sformatf("arlen %0d above 15", length_field));
    end
    if (address[3:0] != 4'd0) begin
      fail($sformatf("araddr %h not 16-byte aligned", address));
    end
    beats = int'(length_field) + 1;
    if (int'(address[11:0]) + 16 * beats > 4096) begin
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", address, beats));
    end
    first_beat = longint'(address[39:4]);
    for (int i = 0; i < beats; i++) begin
      if (!image.exists(first_beat + longint'(i))) begin
        fail($sformatf("burst at %h of %0d beats reads beat %h outside the image",
                       address, beats, (first_beat + longint'(i)) << 4));
        break;
      end
    end
  endtask

  // Address and read channels
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // The interconnect port resets with the master
      bursts.delete();
      beat_in_burst = 0;
      outstanding_beats = 0;
      ar_waiting = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      rresp <= 2'd0;
    end else begin
      // Hold of a waiting address
      if (ar_waiting) begin
        if (!arvalid) begin
          fail("ARVALID fell before ARREADY");
        end else if (araddr != ar_addr_held || arlen != ar_len_held
                     || arsize != ar_size_held || arburst != ar_burst_held) begin
          fail($sformatf("AR changed while waiting: %h/%0d to %h/%0d",
                         ar_addr_held, ar_len_held, araddr, arlen));
        end
      end

      // Size and burst type are fixed in every cycle, not only at a handshake
      if (arsize !== 3'd4 || arburst !== 2'd1) begin
        fail($sformatf("arsize %0d and arburst %0d, not 4 and 1", arsize, arburst));
      end

      if (forbid_ar && arvalid) begin
        fail($sformatf("ARVALID at %h while the master reports idle", araddr));
      end

      // Accept an address
      if (arvalid && arready) begin
        check_burst(araddr, arlen, arsize, arburst);
        bursts.push_back('{beat: longint'(araddr[39:4]), length: int'(arlen) + 1,
                           due: cycle + longint'(latency_cycles)});
        outstanding_beats += int'(arlen) + 1;
        bursts_accepted++;
        ar_waiting = 0;
      end else if (arvalid) begin
        ar_waiting = 1;
        ar_addr_held = araddr;
        ar_len_held = arlen;
        ar_size_held = arsize;
        ar_burst_held = arburst;
      end else begin
        ar_waiting = 0;
      end
      arready <= ($urandom_range(99) >= ar_stall_percent);

      // Retire a delivered beat
      if (rvalid && rready) begin
        beats_delivered++;
        outstanding_beats--;
        beat_in_burst++;
        if (beat_in_burst == bursts[0].length) begin
          void'(bursts.pop_front());
          beat_in_burst = 0;
        end
      end

      // Offer the next beat
      if (!rvalid || rready) begin
        if (bursts.size() > 0 && bursts[0].due <= cycle + 1
            && $urandom_range(99) >= gap_percent) begin
          longint unsigned beat;

          beat = bursts[0].beat + longint'(beat_in_burst);
          rvalid <= 1;
          rdata <= image.exists(beat) ? image[beat] : '0;
          rlast <= (beat_in_burst == bursts[0].length - 1);
          if (error_period > 0 && errors_to_inject > 0
              && (beats_delivered + 1) % error_period == 0) begin
            rresp <= 2'd2;
            errors_to_inject--;
            errors_injected++;
          end else begin
            rresp <= 2'd0;
          end
        end else begin
          rvalid <= 0;
          rlast <= 0;
          rresp <= 2'd0;
        end
      end
    end
  end

endmodule
