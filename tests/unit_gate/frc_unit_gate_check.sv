// Unit clock gate checks

`timescale 1ns/1ps

// One unit gate against its terms
// Out of reset, at every edge of the free clock, the gate's enable must equal the OR of its terms: low with none of
// them, so that the gated clock stays low, and high with any of them, so that the gated clock rises.
module frc_unit_gate_side #(
  parameter int TERMS = 1
) (
  input logic             clk,
  input logic             gclk,
  input logic             gate_en,
  input logic             rst_n,
  input logic [TERMS-1:0] terms
);

  longint  edges;
  longint  idle;
  longint  passed;
  bit      reset_seen;
  bit      judged;
  bit      wanted;
  realtime edge_time;
  realtime gated_time;

  initial begin
    edges      = 0;
    idle       = 0;
    passed     = 0;
    reset_seen = 1'b0;
    judged     = 1'b0;
  end

  // Judge the terms and the enable at the free clock's edge, before any register behind the gate changes
  // The unit's synchronous reset is a term: the gate is open while it is asserted.
  always @(posedge clk) begin
    edge_time = $realtime;
    judged    = 1'b0;
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      edges++;
      judged = 1'b1;
      wanted = (rst_n !== 1'b1) || (|terms);
      if (!wanted) begin
        idle++;
        if (gate_en !== 1'b0) begin
          $error("%m: FAIL, unit gate open at %0.3f ns with none of its terms", $realtime);
        end
      end else if (gate_en !== 1'b1) begin
        $error("%m: FAIL, unit gate shut at %0.3f ns while a term holds (terms %b, reset %b)", $realtime,
               terms, !rst_n);
      end
    end
  end

  always @(posedge gclk) begin
    passed++;
    gated_time = $realtime;
  end

  // Check in the low phase that the gated clock rose with the edge exactly when a term held
  always @(negedge clk) begin
    if (judged) begin
      if (!wanted && gated_time == edge_time) begin
        $error("%m: FAIL, unit gate's clock rose at %0.3f ns with none of its terms", edge_time);
      end
      if (wanted && gated_time != edge_time) begin
        $error("%m: FAIL, unit gate's clock did not rise at %0.3f ns while a term held", edge_time);
      end
    end
    judged = 1'b0;
  end

  final begin
    $display("gate: %m edges %0d idle %0d passed %0d", edges, idle, passed);
  end

endmodule

// SAD lane: the lane's control valid, or the valid of any of its 7 stages
// Bound into the lane; its gate stands beside it in the repair engine's lane block, found by an upward name.
module frc_unit_gate_sad (
  input logic       rst_n,
  input logic       control_valid,
  input logic [6:0] stage_valid
);

  if (frc_pkg::UNIT_CLOCK_GATE) begin : g_check
    frc_unit_gate_side #(
      .TERMS (8)
    ) u_side (
      .clk     (g_gate.u_gate.clk),
      .gclk    (g_gate.u_gate.gclk),
      .gate_en (g_gate.u_gate.en),
      .rst_n   (rst_n),
      .terms   ({control_valid, stage_valid})
    );
  end

endmodule

bind frc_sad frc_unit_gate_sad u_unit_gate_check (
  .rst_n         (rst_n),
  .control_valid (ctl_valid),
  .stage_valid   ({in_valid, s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, out_valid})
);

// Compensator: its input block valid, the band's response valid, a setup state, a request issued or reserved, a full
// head or tail entry, a stage valid, a queued or reserved output word, or block done
// Compensator lanes: a full head entry, or stage 1 or stage 2 valid
// Bound into the compensator. Its own gate stands in the top level and the lanes' gate inside it; both are judged
// on the free core clock, which the top level's gate takes.
module frc_unit_gate_mc (
  input logic       rst_n,
  input logic       block_valid,
  input logic       response_valid,
  input logic       setup_busy,
  input logic       request_issued,
  input logic       request_reserved,
  input logic       head_full,
  input logic       tail_full,
  input logic [3:1] stage_valid,
  input logic       word_queued,
  input logic       word_reserved,
  input logic       block_done
);

  if (frc_pkg::UNIT_CLOCK_GATE) begin : g_check
    frc_unit_gate_side #(
      .TERMS (11)
    ) u_unit (
      .clk     (g_mc_gate.u_gate.clk),
      .gclk    (g_mc_gate.u_gate.gclk),
      .gate_en (g_mc_gate.u_gate.en),
      .rst_n   (rst_n),
      .terms   ({block_valid, response_valid, setup_busy, request_issued, request_reserved, head_full, tail_full,
                 |stage_valid, word_queued, word_reserved, block_done})
    );

    frc_unit_gate_side #(
      .TERMS (3)
    ) u_lanes (
      .clk     (g_mc_gate.u_gate.clk),
      .gclk    (g_lanes_gate.u_gate.gclk),
      .gate_en (g_lanes_gate.u_gate.en),
      .rst_n   (rst_n),
      .terms   ({head_full, stage_valid[1], stage_valid[2]})
    );
  end

endmodule

bind frc_mc frc_unit_gate_mc u_unit_gate_check (
  .rst_n            (rst_n),
  .block_valid      (in_valid),
  .response_valid   (rd_data_valid),
  .setup_busy       (setup_state != SETUP_IDLE),
  .request_issued   (issue_busy),
  .request_reserved (reserved != '0),
  .head_full        (head_full),
  .tail_full        (tail_full),
  .stage_valid      (stage_valid),
  .word_queued      (queue_count != '0),
  .word_reserved    (word_reserved != '0),
  .block_done       (blk_done)
);

// Fill packer: a segment valid, a fill beat valid, a queued segment, or a segment in progress
// Bound into the packer; its gate stands beside it in the band.
module frc_unit_gate_pack (
  input logic rst_n,
  input logic segment_valid,
  input logic beat_valid,
  input logic segment_queued,
  input logic segment_running
);

  if (frc_pkg::UNIT_CLOCK_GATE) begin : g_check
    frc_unit_gate_side #(
      .TERMS (4)
    ) u_side (
      .clk     (g_pack_gate.u_gate.clk),
      .gclk    (g_pack_gate.u_gate.gclk),
      .gate_en (g_pack_gate.u_gate.en),
      .rst_n   (rst_n),
      .terms   ({segment_valid, beat_valid, segment_queued, segment_running})
    );
  end

endmodule

bind frc_band_pack frc_unit_gate_pack u_unit_gate_check (
  .rst_n           (rst_n),
  .segment_valid   (seg_valid),
  .beat_valid      (fill_valid),
  .segment_queued  (queue_count != '0),
  .segment_running (state != PACK_IDLE)
);
