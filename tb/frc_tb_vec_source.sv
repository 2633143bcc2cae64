// Vector stream source

`timescale 1ns/1ps

module frc_tb_vec_source (
  input  logic        clk,
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [63:0] vec_data
);

  // Words waiting to be offered
  logic [63:0] words [$];

  // Chance of an idle cycle after a transfer
  int gap_percent;

  // Counts
  int     accepted;

  initial begin
    gap_percent = 0;
    accepted = 0;
    vec_valid = 0;
    vec_data = '0;
  end

  // Queue one word
  task automatic push(input logic [63:0] word);
    words.push_back(word);
  endtask

  // Drop every word, the offered one too
  // Called between clock edges only, so the offer changes in no edge's view.
  task automatic flush();
    words.delete();
    vec_valid = 0;
    vec_data = '0;
  endtask

  // Tell whether every queued word was taken
  function automatic bit idle();
    return words.size() == 0 && !vec_valid;
  endfunction

  // Offer words in order and hold each until taken
  always @(posedge clk) begin
    if (vec_valid && vec_ready) begin
      accepted++;
    end
    // A gap of one cycle can follow a transfer, so a waiting word is offered at once after reset
    if (!vec_valid || vec_ready) begin
      if (words.size() > 0 && !(vec_valid && $urandom_range(99) < gap_percent)) begin
        vec_valid <= 1;
        vec_data <= words.pop_front();
      end else begin
        vec_valid <= 0;
        vec_data <= '0;
      end
    end
  end

endmodule
