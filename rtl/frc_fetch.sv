// Band fill scheduler

module frc_fetch
  import frc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  frame_cfg_t  fcfg [2],
  input  logic        frame_start,
  input  logic        frame_start_slot,

  // Line requests
  output logic        req_valid,
  input  logic        req_ready,
  output logic [39:0] req_data,

  // Fill segments to the band
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [44:0] seg_desc,
  input  logic        seg_done,

  // Read context of the band
  output logic        rd_slot,
  output logic [3:0]  rd_stripe,
  output logic [2:0]  rd_context,

  // Blocks between win_ready and mc_blk_done
  output logic        live_valid,
  output logic [4:0]  live_first_col,
  output logic [8:0]  live_first_row,
  output logic [4:0]  live_last_col,
  output logic [8:0]  live_last_row,

  output logic        win_ready,
  input  logic        mc_blk_done
);

  localparam int CHUNKS = 7;

  // Count stripes and columns
  function automatic logic [3:0] last_stripe(input logic [8:0] nbx);
    return 4'((nbx - 9'd1) >> 5);
  endfunction

  function automatic logic [5:0] stripe_cols(input logic [8:0] nbx, input logic [3:0] stripe);
    return (stripe == last_stripe(nbx)) ? 6'(nbx - {stripe, 5'd0}) : 6'd32;
  endfunction

  // Find the end of the stripe's band columns inside the picture, counted from 32 left of the stripe
  function automatic logic [8:0] stripe_end(input logic [8:0] nbx, input logic [3:0] stripe);
    logic [12:0] span;
    span = {nbx, 3'd0} - {stripe, 8'd0} + 13'd32;
    return (span > 13'd328) ? 9'd328 : span[8:0];
  endfunction

  // Find the last chunk of four words that holds picture samples
  function automatic logic [2:0] last_chunk(input logic [8:0] band_end);
    logic [2:0] count;
    count = '0;
    for (int k = 1; k < CHUNKS; k++) begin
      if (band_end > 9'(48 * k)) begin
        count = count + 3'd1;
      end
    end
    return count;
  endfunction

  // Find the last chunk that block column j reads
  function automatic logic [2:0] chunk_needed(input logic [4:0] col, input logic [2:0] limit);
    logic [5:0] sum;
    logic [2:0] chunk;
    sum   = 6'(col) + 6'd9;
    chunk = (sum >= 6'd36) ? 3'd6 : (sum >= 6'd30) ? 3'd5 : (sum >= 6'd24) ? 3'd4 :
            (sum >= 6'd18) ? 3'd3 : (sum >= 6'd12) ? 3'd2 : 3'd1;
    return (chunk > limit) ? limit : chunk;
  endfunction

  // Record the frame order
  logic       order_slot [4];
  logic [1:0] order_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else if (frame_start) begin
      order_count <= order_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      order_slot[order_count] <= frame_start_slot;
    end
  end

  // Count blocks and segments
  logic [11:0] mc_done_count;
  logic [11:0] win_count;
  logic [11:0] seg_done_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_done_count  <= '0;
      win_count      <= '0;
      seg_done_count <= '0;
    end else begin
      if (mc_blk_done) begin
        mc_done_count <= mc_done_count + 12'd1;
      end
      if (win_ready) begin
        win_count <= win_count + 12'd1;
      end
      if (seg_done) begin
        seg_done_count <= seg_done_count + 12'd1;
      end
    end
  end

  // Walk the fill: stripes, block rows, chunks of four words, lines.
  // Block row r brings in luma lines 8r + 13 to 8r + 20 and chroma lines 4r + 7 to 4r + 10,
  // and row 0 all the lines above them.

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_CONTEXT,
    FILL_ROW,
    FILL_CHUNK,
    FILL_WAIT,
    FILL_ITEM,
    FILL_REQUEST,
    FILL_NEXT
  } fill_state_e;

  fill_state_e fill_state;
  logic [1:0]  fill_frame;
  logic        fill_slot;
  logic [3:0]  fill_stripe;
  logic [8:0]  fill_row;
  logic [2:0]  fill_chunk;
  logic [2:0]  fill_context;
  logic [5:0]  fill_cols;
  logic [8:0]  fill_end;
  logic [11:0] row_seq;
  logic [11:0] prev_seq;
  logic [5:0]  prev_cols;

  logic [11:0] luma_line;
  logic [4:0]  luma_count;
  logic [10:0] chroma_line;
  logic [3:0]  chroma_count;
  logic [23:0] luma_offset;
  logic [23:0] chroma_offset;

  logic [4:0]  chunk_word;
  logic [1:0]  chunk_shift;
  logic [2:0]  chunk_beats;
  logic [8:0]  chunk_column;
  logic        chunk_empty;

  logic        item_chroma;
  logic        item_frame;
  logic [4:0]  item_left;
  logic [23:0] item_offset;
  logic [35:0] burst_addr;
  logic [2:0]  burst_beats;

  logic [8:0]  fill_width;
  logic [8:0]  fill_height;
  logic [11:0] picture_lines;
  logic [10:0] chroma_lines;
  logic [11:0] stride;
  logic        free_ready;

  assign fill_width    = fcfg[fill_slot].width_blk;
  assign fill_height   = fcfg[fill_slot].height_blk;
  assign picture_lines = {fill_height, 3'd0};
  assign chroma_lines  = {fill_height, 2'd0};

  // Find the row's first lines and their offsets
  logic [11:0] next_luma_line;
  logic [10:0] next_chroma_line;
  logic [23:0] next_luma_offset;
  logic [23:0] next_chroma_offset;
  logic [12:0] luma_room;
  logic [11:0] chroma_room;

  always_comb begin
    if (fill_row == 9'd0) begin
      next_luma_line     = 12'd0;
      next_chroma_line   = 11'd0;
      next_luma_offset   = '0;
      next_chroma_offset = '0;
    end else if (fill_row == 9'd1) begin
      next_luma_line     = 12'd21;
      next_chroma_line   = 11'd11;
      next_luma_offset   = 24'({stride, 4'd0}) + 24'({stride, 2'd0}) + 24'(stride);
      next_chroma_offset = 24'({stride, 3'd0}) + 24'({stride, 1'd0}) + 24'(stride);
    end else begin
      next_luma_line     = luma_line + 12'd8;
      next_chroma_line   = chroma_line + 11'd4;
      next_luma_offset   = luma_offset + 24'({stride, 3'd0});
      next_chroma_offset = chroma_offset + 24'({stride, 2'd0});
    end
    // One bit wider than the line numbers, so the top bit is the sign for every picture height
    luma_room   = {1'b0, picture_lines} - {1'b0, next_luma_line};
    chroma_room = {1'b0, chroma_lines} - {1'b0, next_chroma_line};
  end

  // Clip the chunk to the picture
  logic [8:0] chunk_low;
  logic [8:0] chunk_high;
  logic [8:0] chunk_span;

  always_comb begin
    chunk_low  = (fill_stripe == 4'd0 && fill_chunk == 3'd0) ? 9'd32 : 9'(48 * fill_chunk);
    chunk_high = 9'(48 * fill_chunk) + 9'd48;
    if (chunk_high > fill_end) begin
      chunk_high = fill_end;
    end
    chunk_span = (chunk_high > chunk_low) ? chunk_high - chunk_low : 9'd0;
  end

  // A chunk overwrites lines that the previous block row reads up to its block column 6k + 5,
  // so it waits until the compensator has passed that block.
  logic [11:0] free_target;
  logic [5:0]  free_col;
  logic        chunk_free;
  logic [11:0] free_margin;

  always_comb begin
    free_col = 6'(6 * fill_chunk) + 6'd5;
    if (free_col > prev_cols - 6'd1) begin
      free_col = prev_cols - 6'd1;
    end
    free_target = prev_seq + 12'(free_col);
    free_margin = mc_done_count - free_target;
    chunk_free  = !free_margin[11] && free_margin != '0;
  end

  // Address the line and split bursts at 4 KB
  logic [35:0] item_base;
  logic [8:0]  page_left;
  logic [2:0]  request_beats;

  always_comb begin
    case ({item_chroma, item_frame})
      2'b00:   item_base = fcfg[fill_slot].p0_luma;
      2'b01:   item_base = fcfg[fill_slot].p1_luma;
      2'b10:   item_base = fcfg[fill_slot].p0_chroma;
      default: item_base = fcfg[fill_slot].p1_chroma;
    endcase
    page_left     = 9'd256 - 9'(burst_addr[7:0]);
    request_beats = (9'(burst_beats) > page_left) ? page_left[2:0] : burst_beats;
  end

  assign req_valid = (fill_state == FILL_REQUEST);
  assign req_data  = {4'(request_beats - 3'd1), burst_addr};

  // Register the free check
  always_ff @(posedge clk) begin
    free_ready <= chunk_free;
  end

  // Send the segment: context, first luma line, luma lines, first chroma line, chroma lines,
  // first word, first sample / 4 and beats a line, most significant first
  assign seg_valid = (fill_state == FILL_WAIT) && (chunk_empty || free_ready);
  assign seg_desc  = {fill_context, luma_line, luma_count, chroma_line, chroma_count,
                      chunk_word, chunk_shift, chunk_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state   <= FILL_IDLE;
      fill_frame   <= '0;
      fill_context <= '0;
      row_seq      <= '0;
      // The first frame has no previous row, so every chunk starts free
      prev_seq     <= 12'hfc0;
      prev_cols    <= 6'd1;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_frame != order_count) begin
            fill_slot   <= order_slot[fill_frame];
            fill_stripe <= '0;
            fill_state  <= FILL_CONTEXT;
          end
        end

        FILL_CONTEXT: begin
          stride     <= fcfg[fill_slot].stride;
          fill_cols  <= stripe_cols(fill_width, fill_stripe);
          fill_end   <= stripe_end(fill_width, fill_stripe);
          fill_row   <= '0;
          fill_state <= FILL_ROW;
        end

        FILL_ROW: begin
          luma_line     <= next_luma_line;
          chroma_line   <= next_chroma_line;
          luma_offset   <= next_luma_offset;
          chroma_offset <= next_chroma_offset;
          if (fill_row == 9'd0) begin
            luma_count   <= (picture_lines < 12'd21) ? 5'(picture_lines) : 5'd21;
            chroma_count <= (chroma_lines < 11'd11) ? 4'(chroma_lines) : 4'd11;
          end else begin
            luma_count   <= luma_room[12] || luma_room == '0 ? 5'd0 :
                            (luma_room < 13'd8) ? 5'(luma_room) : 5'd8;
            chroma_count <= chroma_room[11] || chroma_room == '0 ? 4'd0 :
                            (chroma_room < 12'd4) ? 4'(chroma_room) : 4'd4;
          end
          fill_chunk <= '0;
          fill_state <= FILL_CHUNK;
        end

        FILL_CHUNK: begin
          chunk_word   <= (chunk_low == 9'd32) ? 5'd2 : 5'({fill_chunk, 2'd0});
          chunk_shift  <= (chunk_low == 9'd32) ? 2'd2 : 2'd0;
          chunk_beats  <= 3'(chunk_span[8:3]);
          chunk_column <= 9'({fill_stripe, 5'd0}) - 9'd4 + 9'(chunk_low[8:3]);
          chunk_empty  <= (chunk_span == '0) || (luma_count == '0 && chroma_count == '0);
          fill_state   <= FILL_WAIT;
        end

        FILL_WAIT: begin
          if (seg_valid && seg_ready) begin
            item_chroma <= (luma_count == '0);
            item_frame  <= 1'b0;
            item_left   <= (luma_count == '0) ? 5'(chroma_count) : luma_count;
            item_offset <= (luma_count == '0) ? chroma_offset : luma_offset;
            fill_state  <= chunk_empty ? FILL_NEXT : FILL_ITEM;
          end
        end

        FILL_ITEM: begin
          burst_addr  <= item_base + 36'(item_offset) + 36'(chunk_column);
          burst_beats <= chunk_beats;
          fill_state  <= FILL_REQUEST;
        end

        FILL_REQUEST: begin
          if (req_ready) begin
            if (request_beats != burst_beats) begin
              burst_addr  <= burst_addr + 36'(request_beats);
              burst_beats <= burst_beats - request_beats;
            end else if (!item_frame) begin
              item_frame <= 1'b1;
              fill_state <= FILL_ITEM;
            end else if (item_left != 5'd1) begin
              item_frame  <= 1'b0;
              item_left   <= item_left - 5'd1;
              item_offset <= item_offset + 24'(stride);
              fill_state  <= FILL_ITEM;
            end else if (!item_chroma && chroma_count != '0) begin
              item_chroma <= 1'b1;
              item_frame  <= 1'b0;
              item_left   <= 5'(chroma_count);
              item_offset <= chroma_offset;
              fill_state  <= FILL_ITEM;
            end else begin
              fill_state <= FILL_NEXT;
            end
          end
        end

        FILL_NEXT: begin
          if (fill_chunk != 3'(CHUNKS - 1)) begin
            fill_chunk <= fill_chunk + 3'd1;
            fill_state <= FILL_CHUNK;
          end else begin
            prev_seq  <= row_seq;
            prev_cols <= fill_cols;
            row_seq   <= row_seq + 12'(fill_cols);
            if (fill_row != fill_height - 9'd1) begin
              fill_row   <= fill_row + 9'd1;
              fill_state <= FILL_ROW;
            end else begin
              fill_context <= fill_context + 3'd1;
              if (fill_stripe != last_stripe(fill_width)) begin
                fill_stripe <= fill_stripe + 4'd1;
                fill_state  <= FILL_CONTEXT;
              end else begin
                fill_frame <= fill_frame + 2'd1;
                fill_state <= FILL_IDLE;
              end
            end
          end
        end

        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // Follow the compensator, whose stripe is the band's read context

  logic       mc_on;
  logic [1:0] mc_frame;
  logic       mc_slot;
  logic [3:0] mc_stripe;
  logic [8:0] mc_row;
  logic [4:0] mc_col;
  logic [2:0] mc_context;
  logic [1:0] mc_age;
  logic [8:0] mc_width;
  logic [8:0] mc_height;

  assign mc_width  = fcfg[mc_slot].width_blk;
  assign mc_height = fcfg[mc_slot].height_blk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_on      <= 1'b0;
      mc_frame   <= '0;
      mc_slot    <= 1'b0;
      mc_stripe  <= '0;
      mc_context <= '0;
      mc_age     <= '0;
    end else begin
      if (mc_age != 2'd3) begin
        mc_age <= mc_age + 2'd1;
      end
      if (!mc_on && mc_frame != order_count) begin
        mc_slot   <= order_slot[mc_frame];
        mc_stripe <= '0;
        mc_row    <= '0;
        mc_col    <= '0;
        mc_on     <= 1'b1;
        mc_age    <= '0;
      end else if (mc_on && mc_blk_done) begin
        if (6'(mc_col) != stripe_cols(mc_width, mc_stripe) - 6'd1) begin
          mc_col <= mc_col + 5'd1;
        end else if (mc_row != mc_height - 9'd1) begin
          mc_col <= '0;
          mc_row <= mc_row + 9'd1;
        end else begin
          mc_col     <= '0;
          mc_row     <= '0;
          mc_context <= mc_context + 3'd1;
          mc_age     <= '0;
          if (mc_stripe != last_stripe(mc_width)) begin
            mc_stripe <= mc_stripe + 4'd1;
          end else begin
            mc_on    <= 1'b0;
            mc_frame <= mc_frame + 2'd1;
          end
        end
      end
    end
  end

  assign rd_slot    = mc_slot;
  assign rd_stripe  = mc_stripe;
  assign rd_context = mc_context;

  // Walk the windows

  logic       win_on;
  logic [1:0] win_frame;
  logic       win_slot;
  logic [3:0] win_stripe;
  logic [8:0] win_row;
  logic [4:0] win_col;
  logic [2:0] win_context;
  logic [2:0] win_limit;
  logic [11:0] row_first_seg;
  logic [8:0] win_width;
  logic [8:0] win_height;
  logic [11:0] seg_margin;
  logic       win_resident;
  logic       win_drained;
  logic       win_fire;

  assign win_width  = fcfg[win_slot].width_blk;
  assign win_height = fcfg[win_slot].height_blk;

  // The band reads one stripe at a time, so the first block of a stripe waits until the compensator has
  // finished the previous stripe and the band's bounds have settled, two register stages later.
  // At most eight blocks are live, more than the repair engine's lead of two blocks needs.
  always_comb begin
    seg_margin   = seg_done_count - row_first_seg - 12'(chunk_needed(win_col, win_limit));
    win_resident = !seg_margin[11] && seg_margin != '0;
    win_drained  = (win_row != '0) || (win_col != '0) ||
                   (mc_on && mc_context == win_context && mc_age == 2'd3);
    win_fire     = win_on && win_resident && win_drained && (win_count - mc_done_count < 12'd8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_on        <= 1'b0;
      win_frame     <= '0;
      win_context   <= '0;
      row_first_seg <= '0;
      win_ready     <= 1'b0;
    end else begin
      win_ready <= win_fire;
      if (!win_on && win_frame != order_count) begin
        win_slot   <= order_slot[win_frame];
        win_stripe <= '0;
        win_row    <= '0;
        win_col    <= '0;
        win_limit  <= last_chunk(stripe_end(fcfg[order_slot[win_frame]].width_blk, 4'd0));
        win_on     <= 1'b1;
      end else if (win_fire) begin
        if (6'(win_col) != stripe_cols(win_width, win_stripe) - 6'd1) begin
          win_col <= win_col + 5'd1;
        end else begin
          win_col       <= '0;
          row_first_seg <= row_first_seg + 12'(CHUNKS);
          if (win_row != win_height - 9'd1) begin
            win_row <= win_row + 9'd1;
          end else begin
            win_row     <= '0;
            win_context <= win_context + 3'd1;
            if (win_stripe != last_stripe(win_width)) begin
              win_stripe <= win_stripe + 4'd1;
              win_limit  <= last_chunk(stripe_end(win_width, win_stripe + 4'd1));
            end else begin
              win_on    <= 1'b0;
              win_frame <= win_frame + 2'd1;
            end
          end
        end
      end
    end
  end

  // Report the live blocks
  always_ff @(posedge clk) begin
    if (win_fire) begin
      live_last_col <= win_col;
      live_last_row <= win_row;
    end
  end

  assign live_valid     = (win_count != mc_done_count);
  assign live_first_col = mc_col;
  assign live_first_row = mc_row;

  // Check the protocol
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!mc_blk_done || mc_on) else $error("frc_fetch: mc_blk_done with no block pending");
      assert (!mc_blk_done || live_valid) else $error("frc_fetch: mc_blk_done before win_ready");
      assert (!frame_start || 2'(order_count - mc_frame) != 2'd3) else $error("frc_fetch: more than two frames pending");
    end
  end

endmodule
