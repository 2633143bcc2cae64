// Cost compare

module frc_cmp
  import frc_pkg::*;
#(
  parameter int WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WIDTH-1:0]       in_valid,
  input  logic                   in_first,
  input  logic [WIDTH-1:0][17:0] in_cost,
  input  logic [WIDTH-1:0][3:0]  in_index,
  output logic [17:0]            best_cost,
  output logic [3:0]             best_index
);

  // Tie rule
  // A later candidate beats an earlier one on a lower cost at A0, and also on an equal cost at A1.
  // The rule is the carry-in of the compare, taken from a tie cell, so that a metal-only change can switch it.
  logic keep_last;

  frc_tie #(
    .VALUE (TIE_KEEP_LAST)
  ) u_keep_last (
    .value (keep_last)
  );

  // The carry out of earlier - later - 1 + keep_last is set when later < earlier + keep_last.
  function automatic logic beats(logic [17:0] later, logic [17:0] earlier, logic tie);
    logic [18:0] margin;
    margin = {1'b0, earlier} + {1'b0, ~later} + 19'(tie);
    return margin[18];
  endfunction

  // First step: the best so far against input 0, and input 1 against input 2
  logic        take_first;
  logic        take_second;
  logic        later_valid;
  logic [17:0] later_cost;
  logic [3:0]  later_index;
  logic        pend_valid;
  logic [17:0] pend_cost;
  logic [3:0]  pend_index;

  assign take_first = in_valid[0] && (in_first || beats(in_cost[0], best_cost, keep_last));

  if (WIDTH > 2) begin : g_pair
    assign take_second = in_valid[2] && beats(in_cost[2], in_cost[1], keep_last);
  end else begin : g_single
    assign take_second = 1'b0;
  end

  always_comb begin
    later_valid = 1'b0;
    later_cost  = in_cost[0];
    later_index = in_index[0];
    if (WIDTH > 1) begin
      later_valid = in_valid[1];
      later_cost  = in_cost[1];
      later_index = in_index[1];
    end
    if (take_second) begin
      later_cost  = in_cost[WIDTH-1];
      later_index = in_index[WIDTH-1];
    end
  end

  // Second step, in the next cycle: the first step's two winners
  logic take_pend;

  assign take_pend = pend_valid && beats(pend_cost, best_cost, keep_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= later_valid;
    end
  end

  always_ff @(posedge clk) begin
    pend_cost  <= later_cost;
    pend_index <= later_index;
    if (take_first) begin
      best_cost  <= in_cost[0];
      best_index <= in_index[0];
    end else if (take_pend) begin
      best_cost  <= pend_cost;
      best_index <= pend_index;
    end
  end

  // A new input may not meet a merge
  always_ff @(posedge clk) begin
    if (rst_n && pend_valid) begin
      assert (!in_valid[0])
        else $error("compare input during a merge");
    end
  end

endmodule
