// Clock-domain crossing checks

`timescale 1ns/1ps

// Gray pointer, judged on its own clock
module frc_tb_cdc_gray #(
  parameter int WIDTH = 7
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] last_count;
  bit               counting;
  int               changed;

  function automatic logic [WIDTH-1:0] to_binary(input logic [WIDTH-1:0] code);
    logic [WIDTH-1:0] binary;
    binary[WIDTH-1] = code[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary;
  endfunction

  // Compare the value of the last edge with the one before it
  // A step that the pointer's reset made is not judged, since both sides of the FIFO stay in reset until both domains are up.
  always @(posedge clk) begin
    if (counting && !$isunknown({last, gray})) begin
      changed = $countones(gray ^ last);
      count = to_binary(gray);
      last_count = to_binary(last);
      if (changed > 1) begin
        $error("%m: gray pointer changed %0d bits at one edge (%b to %b)", changed, last, gray);
      end
      if (count != last_count && count != last_count + 1'b1) begin
        $error("%m: pointer count went from %0d to %0d at one edge", last_count, count);
      end
    end
    last = gray;
    counting = (rst_n === 1'b1);
  end

endmodule

// Single bit into a two-flop synchronizer
// Every value must be sampled by at least three destination edges, the synchronizer's two flops plus one.
// The crossing may take up to one destination period, which can cost the first of those edges, and the
// first flop may resolve the next edge either way, so only the third is sure to take the value.
module frc_tb_cdc_pulse #(
  parameter int MIN_EDGES = 3
) (
  input logic clk,
  input logic d
);

  logic value;
  bit   known;
  int   edges;

  // Count the destination edges that sample the present value
  always @(posedge clk) begin
    edges++;
  end

  // Judge each value when it ends
  always @(d) begin
    if (known && !$isunknown(d) && edges < MIN_EDGES) begin
      $error("%m: value %b held for %0d destination edges, fewer than %0d", value, edges, MIN_EDGES);
    end
    value = d;
    known = !$isunknown(d);
    edges = 0;
  end

endmodule

// Request FIFO entries, written on one clock and read on the other
module frc_tb_cdc_entry #(
  parameter int ADDR_W = 2,
  parameter int WIDTH  = 40
) (
  input logic              wr_clk,
  input logic              wr_rst_n,
  input logic              push,
  input logic [ADDR_W-1:0] wr_addr,
  input logic [WIDTH-1:0]  wr_data,
  input logic              rd_clk,
  input logic              rd_rst_n,
  input logic              pop,
  input logic [ADDR_W-1:0] rd_addr,
  input logic [WIDTH-1:0]  entry [1 << ADDR_W]
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] written [DEPTH];
  bit               held [DEPTH];

  // A reset on either side empties every slot, since both sides stay in reset until both domains are up.

  // Write side
  always @(posedge wr_clk) begin
    if (wr_rst_n !== 1'b1) begin
      for (int i = 0; i < DEPTH; i++) begin
        held[i] = 0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (held[i] && entry[i] !== written[i]) begin
          $error("%m: entry %0d changed before it was read, seen on the write clock (%h, written %h)",
                 i, entry[i], written[i]);
          written[i] = entry[i];
        end
      end
      if (push) begin
        if (held[wr_addr]) begin
          $error("%m: entry %0d written again before it was read", wr_addr);
        end
        held[wr_addr] = 1;
        written[wr_addr] = wr_data;
      end
    end
  end

  // Read side
  always @(posedge rd_clk) begin
    if (rd_rst_n !== 1'b1) begin
      for (int i = 0; i < DEPTH; i++) begin
        held[i] = 0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (held[i] && entry[i] !== written[i]) begin
          $error("%m: entry %0d changed before it was read, seen on the read clock (%h, written %h)",
                 i, entry[i], written[i]);
          written[i] = entry[i];
        end
      end
      if (pop) begin
        if (!held[rd_addr]) begin
          $error("%m: entry %0d read with no write since the last read or reset", rd_addr);
        end
        held[rd_addr] = 0;
      end
    end
  end

endmodule

// Gray pointers of the three FIFOs
bind frc_fifo_wptr frc_tb_cdc_gray #(.WIDTH(ADDR_W + 1)) u_cdc_gray (
  .clk   (clk),
  .rst_n (rst_n),
  .gray  (wr_gray)
);

bind frc_fifo_rptr frc_tb_cdc_gray #(.WIDTH(ADDR_W + 1)) u_cdc_gray (
  .clk   (clk),
  .rst_n (rst_n),
  .gray  (rd_gray)
);

// Quiesce level and token into clk_fab, acknowledge and drained state into clk_core
bind frc_quiesce_sync frc_tb_cdc_pulse u_cdc_level (.clk (clk_fab), .d (level));
bind frc_quiesce_sync frc_tb_cdc_pulse u_cdc_token (.clk (clk_fab), .d (token));
bind frc_quiesce_sync frc_tb_cdc_pulse u_cdc_ack (.clk (clk_core), .d (ack));
bind frc_quiesce_sync frc_tb_cdc_pulse u_cdc_drained (.clk (clk_core), .d (drained));

// Read error request into clk_core, its acknowledge into clk_fab
bind frc_error_sync frc_tb_cdc_pulse u_cdc_request (.clk (clk_core), .d (request));
bind frc_error_sync frc_tb_cdc_pulse u_cdc_ack (.clk (clk_fab), .d (ack));

// Reset state of the other domain and its view of this one
bind frc_up_link frc_tb_cdc_pulse u_cdc_peer_alive (.clk (clk), .d (peer_alive));
bind frc_up_link frc_tb_cdc_pulse u_cdc_peer_view (.clk (clk), .d (peer_view));

// Request FIFO entries
bind frc_req_fifo frc_tb_cdc_entry #(.ADDR_W(ADDR_W), .WIDTH(WIDTH)) u_cdc_entry (
  .wr_clk   (wr_clk),
  .wr_rst_n (wr_rst_n),
  .push     (push),
  .wr_addr  (wr_addr),
  .wr_data  (wr_data),
  .rd_clk   (rd_clk),
  .rd_rst_n (rd_rst_n),
  .pop      (pop),
  .rd_addr  (rd_addr),
  .entry    (entry)
);
