// Pixel stream checker

`timescale 1ns/1ps

module frc_tb_pix_check
  import frc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data
);

  // Expected reply of one READ word in stream order
  typedef struct {
    bit          own;
    logic [39:0] value;
    logic [39:0] mask;
  } read_t;

  // Ready pattern: 0 always, 1 random, 2 held low
  int ready_mode;
  int ready_percent;

  // Expected words
  logic [127:0] expected_words [$];
  logic [127:0] expected_replies [$];
  read_t        reads [$];
  bit           armed;
  bit           ignore_rresp_error;

  // Progress
  int           word_index;
  int           reply_index;
  int           row_in_block;
  int           blocks;
  int           frame_ends;
  int           replies;
  longint       cycle;
  longint       block_end_cycle [$];
  logic [39:0]  own_replies [$];
  int           errors;
  int           error_limit;

  // Pixel stream hold check
  bit           held_valid;
  logic [127:0] held_data;

  initial begin
    ready_mode = 0;
    ready_percent = 100;
    armed = 0;
    ignore_rresp_error = 0;
    word_index = 0;
    reply_index = 0;
    row_in_block = 0;
    blocks = 0;
    frame_ends = 0;
    replies = 0;
    cycle = 0;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    held_valid = 0;
    held_data = '0;
    pix_ready = 0;
  end

  // Report one error
  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR: pix at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Load the expected words of a case
  // A variant of the respin switches has its own pix or reply file where its words differ from A0.
  task automatic load(input string folder, input string variant);
    logic [127:0]    values [$];
    logic [127:0]    counts [$];
    longint unsigned addresses [$];
    string           pix_path;
    string           reply_path;
    int              count;

    clear();
    pix_path = {folder, "/pix.hex"};
    if (variant != "a0" && file_exists({folder, "/pix.", variant, ".hex"})) begin
      pix_path = {folder, "/pix.", variant, ".hex"};
    end
    reply_path = {folder, "/reply.hex"};
    if (variant != "a0" && file_exists({folder, "/reply.", variant, ".hex"})) begin
      reply_path = {folder, "/reply.", variant, ".hex"};
    end

    count = read_hex(pix_path, expected_words, addresses);
    if (count < 0) begin
      fail($sformatf("cannot read %s", pix_path));
    end
    count = read_hex(reply_path, expected_replies, addresses);
    if (count < 0) begin
      fail($sformatf("cannot read %s", reply_path));
    end
    count = read_hex({folder, "/count.hex"}, counts, addresses);
    if (count != 1) begin
      fail($sformatf("cannot read %s/count.hex", folder));
    end else if (counts[0][63:32] != 32'(expected_words.size())
                 || counts[0][31:0] != 32'(expected_replies.size())) begin
      fail($sformatf("%s holds %0d pixel words and %0d replies, count.hex says %0d and %0d",
                     folder, expected_words.size(), expected_replies.size(),
                     counts[0][63:32], counts[0][31:0]));
    end
    $display("pix: %0d words from %s, %0d replies from %s",
             expected_words.size(), pix_path, expected_replies.size(), reply_path);
  endtask

  // Forget every expectation
  task automatic clear();
    armed = 0;
    expected_words.delete();
    expected_replies.delete();
    reads.delete();
    own_replies.delete();
    block_end_cycle.delete();
    word_index = 0;
    reply_index = 0;
    row_in_block = 0;
    blocks = 0;
    frame_ends = 0;
    replies = 0;
  endtask

  // Queue the reply of the next READ word of the case
  task automatic expect_case_read();
    reads.push_back('{own: 0, value: '0, mask: '0});
  endtask

  // Queue the reply of a READ word of the bench
  task automatic expect_own_read(input logic [39:0] value, input logic [39:0] mask);
    reads.push_back('{own: 1, value: value, mask: mask});
  endtask

  // Tell whether every expected word has come
  function automatic bit done();
    return armed && word_index == expected_words.size() && reads.size() == 0;
  endfunction

  // Check one reply
  task automatic check_reply(input logic [127:0] word);
    logic [79:0] line;
    read_t       read;

    replies++;
    if (row_in_block != 0) begin
      fail($sformatf("reply %h inside a block after row %0d", word[39:0], row_in_block - 1));
    end
    if (word[119:40] != '0) begin
      fail($sformatf("reply %h has bits set outside [39:0]", word));
    end
    if (reads.size() == 0) begin
      fail($sformatf("reply %h without a READ", word[39:0]));
      return;
    end
    read = reads.pop_front();
    if (read.own) begin
      own_replies.push_back(word[39:0]);
      if (((word[39:0] ^ read.value) & read.mask) != '0) begin
        fail($sformatf("own reply %h, expected %h under mask %h", word[39:0], read.value, read.mask));
      end
      return;
    end
    if (reply_index >= expected_replies.size()) begin
      fail($sformatf("reply %h beyond the %0d of reply.hex", word[39:0], expected_replies.size()));
      return;
    end
    line = expected_replies[reply_index][79:0];
    if (ignore_rresp_error && line[79:72] == 8'h02) begin
      line[1] = 1'b0;
    end
    if (((word[39:0] ^ line[79:40]) & line[39:0]) != '0) begin
      fail($sformatf("reply %0d is %h, expected %h under mask %h",
                     reply_index, word[39:0], line[79:40], line[39:0]));
    end
    reply_index++;
  endtask

  // Check one block or frame end word
  task automatic check_word(input logic [127:0] word);
    if (word_index >= expected_words.size()) begin
      fail($sformatf("word %h beyond the %0d of pix.hex", word, expected_words.size()));
      return;
    end
    if (word !== expected_words[word_index]) begin
      fail($sformatf("word %0d (block %0d, row %0d) is %h, expected %h",
                     word_index, blocks, row_in_block, word, expected_words[word_index]));
    end
    word_index++;
    if (word[127:124] == 4'h1) begin
      if (word[123:120] != 4'(row_in_block)) begin
        fail($sformatf("block row %0d where row %0d belongs", word[122:120], row_in_block));
      end
      row_in_block++;
      if (row_in_block == 8) begin
        row_in_block = 0;
        blocks++;
        block_end_cycle.push_back(cycle);
      end
    end else begin
      if (row_in_block != 0) begin
        fail($sformatf("word %h inside a block after row %0d", word, row_in_block - 1));
        row_in_block = 0;
      end
      if (word[127:120] == 8'h30) begin
        frame_ends++;
      end
    end
  endtask

  // Stream checks
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      held_valid = 0;
    end else begin
      if (held_valid && !pix_valid) begin
        fail("pix_valid fell before pix_ready");
      end else if (held_valid && pix_data !== held_data) begin
        fail($sformatf("pix_data changed from %h to %h while waiting", held_data, pix_data));
      end
      held_valid = pix_valid && !pix_ready;
      held_data = pix_data;

      if (pix_valid && pix_ready && armed) begin
        if (pix_data[127:120] == 8'h20) begin
          check_reply(pix_data);
        end else begin
          check_word(pix_data);
        end
      end else if (pix_valid && pix_ready) begin
        fail($sformatf("word %h with no case loaded", pix_data));
      end
    end

    case (ready_mode)
      0: pix_ready <= 1;
      1: pix_ready <= ($urandom_range(99) < ready_percent);
      default: pix_ready <= 0;
    endcase
  end

endmodule
