// Band fill packer

module frc_band_pack (
  input  logic         clk,
  input  logic         rst_n,

  // Fill segments
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [44:0]  seg_desc,

  // Read data beats
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // Packed words, 12 samples each
  output logic         out_valid,
  input  logic         out_room,

  // A marker word writes nothing and completes a segment without beats
  output logic         out_marker,
  output logic         out_chroma,
  output logic         out_frame,
  output logic         out_odd,
  output logic [4:0]   out_slot,
  output logic [4:0]   out_word,
  output logic [119:0] out_data,
  output logic         out_end,
  output logic         out_last,
  output logic [2:0]   out_context,
  output logic [11:0]  out_line,

  // Segments queued or in progress, for the packer's clock gate
  output logic         busy
);

  localparam int DEPTH = 4;

  function automatic logic [4:0] next_slot(input logic [4:0] slot);
    return (slot == 5'd16) ? 5'd0 : slot + 5'd1;
  endfunction

  // Queue the segments
  logic [44:0] queue [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [44:0] head;

  assign seg_ready = (queue_count != 3'(DEPTH));
  assign head      = queue[queue_read];

  always_ff @(posedge clk) begin
    if (seg_valid && seg_ready) begin
      queue[queue_write] <= seg_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (seg_valid && seg_ready) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(seg_valid && seg_ready) - 3'(queue_pop);
    end
  end

  // Split the segment fields
  logic [2:0]  head_context;
  logic [11:0] head_luma_line;
  logic [4:0]  head_luma_count;
  logic [10:0] head_chroma_line;
  logic [3:0]  head_chroma_count;
  logic [4:0]  head_word;
  logic [1:0]  head_shift;
  logic [2:0]  head_beats;
  logic        head_empty;

  assign {head_context, head_luma_line, head_luma_count, head_chroma_line, head_chroma_count,
          head_word, head_shift, head_beats} = head;
  assign head_empty = (head_beats == '0) || (head_luma_count == '0 && head_chroma_count == '0);

  // Find the ring slots of the first luma and chroma lines
  logic [4:0] head_luma_slot;
  logic [4:0] head_chroma_slot;

  frc_band_ring u_ring_luma (
    .value (head_luma_line[11:1]),
    .carry (1'b0),
    .slot  (head_luma_slot)
  );

  frc_band_ring u_ring_chroma (
    .value (head_chroma_line),
    .carry (1'b0),
    .slot  (head_chroma_slot)
  );

  // Follow the segment in progress
  typedef enum logic [1:0] {
    PACK_IDLE,
    PACK_BEAT,
    PACK_FLUSH
  } pack_state_e;

  pack_state_e state;
  logic [2:0]  seg_context;
  logic [4:0]  seg_word;
  logic [1:0]  seg_shift;
  logic [2:0]  seg_beats;
  logic [10:0] chroma_line;
  logic [3:0]  chroma_count;
  logic [4:0]  chroma_slot;

  logic        item_chroma;
  logic        item_frame;
  logic [11:0] item_line;
  logic [4:0]  item_left;
  logic [4:0]  item_slot;
  logic [2:0]  beats_left;
  logic [1:0]  fill_pos;
  logic [4:0]  word;
  logic [9:0]  held [8];

  logic        item_last;
  logic        seg_last;
  logic        beat_take;
  logic        beat_last;
  logic [9:0]  beat_sample [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_sample[i] = fill_data[16*i +: 10];
    end
  end

  assign item_last  = item_frame && item_left == 5'd1;
  assign seg_last   = item_last && (item_chroma || chroma_count == '0);
  assign beat_last  = (beats_left == 3'd1);
  assign fill_ready = (state == PACK_BEAT) && out_room;
  assign beat_take  = fill_valid && fill_ready;
  assign queue_pop  = (state == PACK_IDLE) && (queue_count != '0) && (!head_empty || out_room);

  // Assemble words; a beat of 8 samples lands at sample 0, 4 or 8 of a word
  logic [9:0] word_sample [12];
  logic       word_out;

  always_comb begin
    word_out = 1'b0;
    for (int i = 0; i < 12; i++) begin
      word_sample[i] = '0;
    end
    if (state == PACK_FLUSH) begin
      word_out = 1'b1;
      for (int i = 0; i < 4; i++) begin
        word_sample[i] = held[i];
      end
    end else begin
      case (fill_pos)
        2'd0: begin
          word_out = beat_last;
          for (int i = 0; i < 8; i++) begin
            word_sample[i] = beat_sample[i];
          end
        end
        2'd1: begin
          word_out = 1'b1;
          for (int i = 0; i < 4; i++) begin
            word_sample[i] = held[i];
          end
          for (int i = 0; i < 8; i++) begin
            word_sample[4+i] = beat_sample[i];
          end
        end
        default: begin
          word_out = 1'b1;
          for (int i = 0; i < 8; i++) begin
            word_sample[i] = held[i];
          end
          for (int i = 0; i < 4; i++) begin
            word_sample[8+i] = beat_sample[i];
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      out_data[10*i +: 10] = word_sample[i];
    end
  end

  // Send the word
  always_comb begin
    out_marker  = (state == PACK_IDLE);
    out_valid   = ((state == PACK_IDLE) && queue_pop && head_empty) ||
                  (state == PACK_FLUSH && out_room) ||
                  (beat_take && word_out);
    out_chroma  = item_chroma;
    out_frame   = item_frame;
    out_odd     = !item_chroma && item_line[0];
    out_slot    = item_slot;
    out_word    = word;
    out_context = (state == PACK_IDLE) ? head_context : seg_context;
    out_line    = item_line;
    if (state == PACK_BEAT) begin
      out_end = beat_last && fill_pos != 2'd2;
    end else begin
      out_end = 1'b1;
    end
    out_last = out_end && (seg_last || state == PACK_IDLE);
  end

  // Step through beats, lines and segments
  logic item_done;

  assign item_done = (state == PACK_FLUSH && out_room) ||
                     (beat_take && beat_last && fill_pos != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PACK_IDLE;
    end else begin
      case (state)
        PACK_IDLE: begin
          if (queue_pop && !head_empty) begin
            state <= PACK_BEAT;
          end
        end
        PACK_BEAT: begin
          if (beat_take && beat_last && fill_pos == 2'd2) begin
            state <= PACK_FLUSH;
          end else if (item_done && seg_last) begin
            state <= PACK_IDLE;
          end
        end
        default: begin
          if (out_room) begin
            state <= seg_last ? PACK_IDLE : PACK_BEAT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && !head_empty) begin
      seg_context  <= head_context;
      seg_word     <= head_word;
      seg_shift    <= head_shift;
      seg_beats    <= head_beats;
      chroma_line  <= head_chroma_line;
      chroma_count <= head_chroma_count;
      chroma_slot  <= head_chroma_slot;
      item_frame   <= 1'b0;
      beats_left   <= head_beats;
      fill_pos     <= head_shift;
      word         <= head_word;
      for (int i = 0; i < 8; i++) begin
        held[i] <= '0;
      end
      if (head_luma_count != '0) begin
        item_chroma <= 1'b0;
        item_line   <= head_luma_line;
        item_left   <= head_luma_count;
        item_slot   <= head_luma_slot;
      end else begin
        item_chroma <= 1'b1;
        item_line   <= 12'(head_chroma_line);
        item_left   <= 5'(head_chroma_count);
        item_slot   <= head_chroma_slot;
      end
    end else if (item_done) begin
      beats_left <= seg_beats;
      fill_pos   <= seg_shift;
      word       <= seg_word;
      for (int i = 0; i < 8; i++) begin
        held[i] <= '0;
      end
      if (!item_frame) begin
        item_frame <= 1'b1;
      end else if (!item_last) begin
        item_frame <= 1'b0;
        item_left  <= item_left - 5'd1;
        item_line  <= item_line + 12'd1;
        if (item_chroma || item_line[0]) begin
          item_slot <= next_slot(item_slot);
        end
      end else begin
        item_frame  <= 1'b0;
        item_chroma <= 1'b1;
        item_line   <= 12'(chroma_line);
        item_left   <= 5'(chroma_count);
        item_slot   <= chroma_slot;
      end
    end else if (beat_take) begin
      beats_left <= beats_left - 3'd1;
      case (fill_pos)
        2'd0: begin
          fill_pos <= 2'd2;
          for (int i = 0; i < 8; i++) begin
            held[i] <= beat_sample[i];
          end
        end
        2'd1: begin
          fill_pos <= 2'd0;
          word     <= word + 5'd1;
        end
        default: begin
          fill_pos <= 2'd1;
          word     <= word + 5'd1;
          for (int i = 0; i < 4; i++) begin
            held[i] <= beat_sample[4+i];
          end
        end
      endcase
    end
  end

  // Report a queued segment or one in progress
  if (frc_pkg::UNIT_CLOCK_GATE) begin : g_busy
    assign busy = (queue_count != '0) || (state != PACK_IDLE);
  end else begin : g_idle
    assign busy = 1'b0;
  end

endmodule
