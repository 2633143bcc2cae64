// Pixel stream port

module frc_pix
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Compensator words
  input  logic         in_valid,
  output logic         in_ready,
  input  pix_item_t    in_item,

  // Register read replies
  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [39:0]  reply_data,

  // Frame slot release
  output logic         frame_done,
  output logic         frame_done_slot,

  // Pixel stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data
);

  logic         in_block;
  logic         end_pending;
  logic         end_slot;
  logic [17:0]  block_count;
  logic         space;
  logic         take_block;
  logic         take_reply;
  logic         take_end;
  logic         next_valid;
  logic [127:0] next_word;
  logic         skid_valid;
  logic [127:0] skid_word;
  logic         out_load;
  logic         end_sent;

  // Put a pending frame end first, then a reply waiting at a block boundary
  assign space       = rst_n && !skid_valid;
  assign in_ready    = space && !end_pending && (in_block || !reply_valid);
  assign reply_ready = space && !end_pending && !in_block;
  assign take_block  = in_valid && in_ready;
  assign take_reply  = reply_valid && reply_ready;
  assign take_end    = space && end_pending;
  assign next_valid  = take_block || take_reply || take_end;

  always_comb begin
    if (end_pending) begin
      next_word = {TAG_FRAME_END, 4'h0, 102'b0, block_count};
    end else if (take_reply) begin
      next_word = {TAG_REPLY, 4'h0, 80'b0, reply_data};
    end else begin
      next_word = {TAG_BLOCK, 1'b0, in_item.row, in_item.data};
    end
  end

  // Track the block and count the blocks of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block    <= 1'b0;
      end_pending <= 1'b0;
      block_count <= '0;
    end else if (take_end) begin
      end_pending <= 1'b0;
      block_count <= '0;
    end else if (take_block) begin
      in_block    <= !in_item.block_last;
      end_pending <= in_item.block_last && in_item.frame_last;
      block_count <= block_count + 18'(in_item.block_last);
    end
  end

  always_ff @(posedge clk) begin
    if (take_block && in_item.block_last && in_item.frame_last) begin
      end_slot <= in_item.slot;
    end
  end

  // Let pix_ready reach only the output stage, through a skid register
  assign out_load = !pix_valid || pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      pix_valid  <= skid_valid || next_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (skid_valid || next_valid)) begin
      pix_data <= skid_valid ? skid_word : next_word;
    end

    if (!out_load && next_valid) begin
      skid_word <= next_word;
    end
  end

  // Free the frame slot once its frame end word has left. The slot register
  // still holds that frame's slot, since the next frame end needs eight more
  // block words and the two output registers hold only one of them.
  assign end_sent = pix_valid && pix_ready && pix_data[127:120] == {TAG_FRAME_END, 4'h0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done      <= 1'b0;
      frame_done_slot <= 1'b0;
    end else begin
      frame_done <= end_sent;

      if (end_sent) begin
        frame_done_slot <= end_slot;
      end
    end
  end

  // Check the block word order
  always_ff @(posedge clk) begin
    if (rst_n && take_block) begin
      assert (in_block || in_item.row == 3'd0) else $error("frc_pix: block starts at row %0d", in_item.row);
      assert (in_item.block_last == (in_item.row == 3'd7)) else $error("frc_pix: block_last at row %0d", in_item.row);
      assert (block_count != '1) else $error("frc_pix: block count overflow");
    end
  end

endmodule
