// Pixel port unit testbench

module tb_pix;
  import frc_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Clock
  int   seed;
  logic clk = 1'b0;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_pix: seed %0d", seed);
    forever #0.42 clk = ~clk;
  end

  // Design under test
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  pix_item_t    in_item;
  logic         reply_valid;
  logic         reply_ready;
  logic [39:0]  reply_data;
  logic         frame_done;
  logic         frame_done_slot;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;

  frc_pix dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_item         (in_item),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data),
    .frame_done      (frame_done),
    .frame_done_slot (frame_done_slot),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data)
  );

  // Knobs, in percent
  int item_rate;
  int reply_rate;
  int ready_rate;
  int max_blocks;
  int errors;

  // Items of whole frames, and the frame ends they imply
  pix_item_t   items [$];
  pix_item_t   expected_items [$];
  int          expected_ends [$];
  bit          expected_end_slots [$];
  int          frame_number;

  task automatic add_frame(int blocks);
    for (int b = 0; b < blocks; b++) begin
      for (int r = 0; r < 8; r++) begin
        pix_item_t item;
        logic [127:0] bits;
        bits            = {$urandom, $urandom, $urandom, $urandom};
        item.row        = 3'(r);
        item.block_last = r == 7;
        item.frame_last = b == blocks - 1;
        item.slot       = frame_number[0];
        item.data       = bits[119:0];
        items.push_back(item);
        expected_items.push_back(item);
      end
    end

    expected_ends.push_back(blocks);
    expected_end_slots.push_back(frame_number[0]);
    frame_number++;
  endtask

  // Item source
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(items.pop_front());
    end

    if (!in_valid || in_ready) begin
      if (items.size() < 40 && max_blocks > 0) begin
        add_frame(1 + int'($urandom_range(max_blocks - 1)));
      end

      in_valid <= items.size() > 0 && int'($urandom_range(99)) < item_rate;
      in_item  <= items.size() > 0 ? items[0] : '0;
    end
  end

  // Reply source
  int          reply_number;
  logic [39:0] expected_replies [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else if (!reply_valid || reply_ready) begin
      if (int'($urandom_range(99)) < reply_rate) begin
        automatic logic [39:0] reply = {8'(reply_number), $urandom};

        reply_valid <= 1'b1;
        reply_data  <= reply;
        expected_replies.push_back(reply);
        reply_number++;
      end else begin
        reply_valid <= 1'b0;
      end
    end
  end

  // Sink
  always @(posedge clk) begin
    pix_ready <= int'($urandom_range(99)) < ready_rate;
  end

  // Output stream checks
  bit        in_block;
  bit        end_due;
  int        words;
  int        block_words;
  int        reply_words;
  int        end_words;
  bit        end_taken;
  bit        end_taken_slot;
  bit        done_slots [$];
  logic         last_valid;
  logic         last_ready;
  logic [127:0] last_data;

  always @(posedge clk) begin
    last_valid <= pix_valid;
    last_ready <= pix_ready;
    last_data  <= pix_data;
    end_taken  <= 1'b0;

    if (rst_n && last_valid && !last_ready && (!pix_valid || pix_data != last_data)) begin
      errors++;
      $display("BENCH FAIL word withdrawn or changed while stalled at %0t", $realtime);
    end

    // Replies take precedence at a block boundary
    if (rst_n && in_valid && in_ready && in_item.row == 3'd0 && reply_valid) begin
      errors++;
      $display("BENCH FAIL block taken while a reply waits at %0t", $realtime);
    end

    if (rst_n && frame_done) begin
      if (done_slots.size() == 0) begin
        errors++;
        $display("BENCH FAIL frame_done without a frame end word at %0t", $realtime);
      end else begin
        automatic bit slot = done_slots.pop_front();

        if (frame_done_slot != slot) begin
          errors++;
          $display("BENCH FAIL frame_done_slot %0b, expected %0b", frame_done_slot, slot);
        end
      end
    end

    if (rst_n && !frame_done && done_slots.size() != 0) begin
      errors++;
      $display("BENCH FAIL no frame_done the cycle after a frame end word at %0t", $realtime);
      done_slots.delete();
    end

    if (rst_n && pix_valid && pix_ready) begin
      automatic logic [7:0] tag = pix_data[127:120];

      words++;

      if (tag[7:4] == TAG_BLOCK && tag[3] == 1'b0) begin
        block_words++;

        if (expected_items.size() == 0) begin
          errors++;
          $display("BENCH FAIL block word with none expected");
        end else begin
          automatic pix_item_t item = expected_items.pop_front();

          if (end_due) begin
            errors++;
            $display("BENCH FAIL block word before the frame end word at %0t", $realtime);
          end

          if (tag[2:0] != item.row || pix_data[119:0] != item.data) begin
            errors++;
            $display("BENCH FAIL block word row %0d %h, expected row %0d %h", tag[2:0], pix_data[119:0], item.row, item.data);
          end

          if (!in_block && item.row != 3'd0) begin
            errors++;
            $display("BENCH FAIL block begins at row %0d", item.row);
          end

          in_block = !item.block_last;
          end_due  = item.block_last && item.frame_last;
        end
      end else if (tag == 8'h20) begin
        reply_words++;

        if (in_block) begin
          errors++;
          $display("BENCH FAIL reply inside a block at %0t", $realtime);
        end

        if (expected_replies.size() == 0 || pix_data[119:40] != '0 || pix_data[39:0] != expected_replies[0]) begin
          errors++;
          $display("BENCH FAIL reply %h", pix_data);
        end

        if (expected_replies.size() != 0) begin
          void'(expected_replies.pop_front());
        end
      end else if (tag == 8'h30) begin
        end_words++;

        if (!end_due || expected_ends.size() == 0) begin
          errors++;
          $display("BENCH FAIL frame end word out of place at %0t", $realtime);
        end else begin
          automatic int count = expected_ends.pop_front();
          automatic bit slot  = expected_end_slots.pop_front();

          if (pix_data[119:0] != 120'(count)) begin
            errors++;
            $display("BENCH FAIL frame end %h, expected %0d blocks", pix_data[119:0], count);
          end

          done_slots.push_back(slot);
        end

        end_due = 0;
      end else begin
        errors++;
        $display("BENCH FAIL unknown tag %h", tag);
      end
    end
  end

  // Helpers
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_empty(int limit);
    int waited;
    waited = 0;

    while ((expected_items.size() != 0 || expected_replies.size() != 0 || pix_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end

    if (waited == limit) begin
      errors++;
      $display("BENCH FAIL stream not drained: %0d items, %0d replies left", expected_items.size(), expected_replies.size());
    end
  endtask

  // Sequence
  initial begin
    errors       = 0;
    frame_number = 0;
    reply_number = 0;
    words        = 0;
    block_words  = 0;
    reply_words  = 0;
    end_words    = 0;
    in_block     = 0;
    end_due      = 0;
    in_valid     = 1'b0;
    reply_valid  = 1'b0;
    pix_ready    = 1'b0;
    item_rate    = 0;
    reply_rate   = 0;
    ready_rate   = 0;
    max_blocks   = 0;
    rst_n        = 1'b0;

    // A word offered during reset is taken in the first cycle after it
    cycles(1);
    item_rate  <= 100;
    ready_rate <= 100;
    max_blocks <= 3;
    cycles(4);

    if ($isunknown({pix_valid, in_ready, reply_ready, frame_done, frame_done_slot})) begin
      errors++;
      $display("BENCH FAIL control output unknown in reset");
    end

    if (pix_valid || !in_valid || in_item.row != 3'd0) begin
      errors++;
      $display("BENCH FAIL pix_valid during reset");
    end

    @(negedge clk);
    rst_n = 1'b1;
    #0.1;

    if (!(in_valid && in_ready)) begin
      errors++;
      $display("BENCH FAIL first item not taken in the first cycle after reset");
    end

    @(negedge clk);

    if (!pix_valid || pix_data[127:120] != 8'h10) begin
      errors++;
      $display("BENCH FAIL first block word not out in the cycle after it was taken");
    end

    // Random traffic with stalls on both sides
    $display("tb_pix: random traffic");
    item_rate  <= 70;
    reply_rate <= 5;
    ready_rate <= 60;
    max_blocks <= 12;
    cycles(5000);

    // Back-pressure with replies waiting
    $display("tb_pix: back-pressure with replies waiting");
    ready_rate <= 3;
    reply_rate <= 30;
    cycles(3000);
    ready_rate <= 100;
    cycles(2000);

    // A steady block stream does not starve replies
    $display("tb_pix: steady blocks with replies");
    item_rate  <= 100;
    reply_rate <= 20;
    ready_rate <= 100;
    cycles(3000);

    // Full rate without replies
    reply_rate <= 0;
    cycles(100);
    begin
      int start;
      start = words;
      cycles(1000);
      $display("tb_pix: %0d words in 1000 cycles", words - start);

      if (words - start < 950) begin
        errors++;
        $display("BENCH FAIL throughput %0d words in 1000 cycles", words - start);
      end
    end

    // Reset in mid-traffic, then the stream starts again
    $display("tb_pix: reset in mid-traffic");
    item_rate  <= 80;
    reply_rate <= 10;
    ready_rate <= 50;
    cycles(777);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    items.delete();
    expected_items.delete();
    expected_ends.delete();
    expected_end_slots.delete();
    expected_replies.delete();
    done_slots.delete();
    in_valid    <= 1'b0;
    reply_valid <= 1'b0;
    in_block = 0;
    end_due  = 0;
    cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(3000);

    // Drain
    item_rate  <= 100;
    reply_rate <= 0;
    ready_rate <= 100;
    max_blocks <= 0;
    wait_empty(5000);
    cycles(5);

    $display("tb_pix: %0d block words, %0d replies, %0d frame ends", block_words, reply_words, end_words);

    if (errors == 0 && reply_words > 100 && end_words > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end

    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
