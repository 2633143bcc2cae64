// Configuration decoder

module frc_cfg
  import frc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Vector FIFO read side
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word,

  // Decoded items to the front end
  output logic        item_valid,
  input  logic        item_ready,
  output vin_item_t   item,

  // Frame slots
  output frame_cfg_t  fcfg [2],
  output logic        frame_start,
  output logic        frame_start_slot,
  input  logic        frame_done,
  input  logic        frame_done_slot,

  // Register read replies
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [39:0] reply_data,

  // Status crossings
  output logic        quiesce,
  output logic        quiesce_wr,
  input  logic        axi_idle,
  input  logic        rresp_err,
  output logic        rresp_err_clr,

  // Front end state
  input  logic        vfe_drained,
  input  logic        clip_flag
);

  // Held word
  logic        held_valid;
  logic [3:0]  held_type;
  logic [39:0] held_body;
  logic        held_done;
  logic [7:0]  held_addr;
  logic [31:0] held_data;

  assign word_ready = rst_n && !held_valid;
  assign held_addr = held_body[39:32];
  assign held_data = held_body[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (word_valid && word_ready) begin
      held_valid <= 1'b1;
    end else if (held_done) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      held_type <= word[63:60];
      held_body <= word[39:0];
    end
  end

  // Word type decode
  logic is_vector;
  logic is_write;
  logic is_read;
  logic is_frame_start;
  logic is_malformed;

  assign is_vector = held_valid && (held_type == WORD_VECTOR);
  assign is_write = held_valid && (held_type == WORD_WRITE);
  assign is_read = held_valid && (held_type == WORD_READ);
  assign is_frame_start = held_valid && (held_type == WORD_FRAME_START);
  assign is_malformed = held_valid && !is_vector && !is_write && !is_read && !is_frame_start;

  // Shadow and control registers
  logic [11:0] pic_w;
  logic [11:0] pic_h;
  logic [7:0]  phase;
  logic [7:0]  lambda;
  logic [11:0] blend;
  logic [35:0] p0_luma;
  logic [35:0] p1_luma;
  logic [35:0] p0_chroma;
  logic [35:0] p1_chroma;
  logic [11:0] stride;
  logic        bad_word;

  // Frame progress
  typedef enum logic [1:0] {
    FS_IDLE,
    FS_CALC,
    FS_SEND
  } fs_state_e;

  fs_state_e        fs_state;
  logic [SEQ_W-1:0] remaining;
  logic             in_frame;
  logic [1:0]       slot_busy;
  logic             next_slot;
  logic             item_free;

  assign item_free = !item_valid || item_ready;

  // Reply FIFO state
  logic [39:0] reply_mem [4];
  logic [1:0]  reply_wr_ptr;
  logic [1:0]  reply_rd_ptr;
  logic [2:0]  reply_count;
  logic        reply_pop;

  // Word actions
  logic vector_take;
  logic vector_drop;
  logic fs_begin;
  logic fs_send;
  logic fs_drop;
  logic write_take;
  logic read_take;
  logic clip_ready;
  logic reply_full;

  assign reply_full = (reply_count == 3'd4);

  // A CLIP read waits until no vector is left ahead of the clamp. While it waits, the fabric side
  // fetches as with CONTROL.quiesce at 0, so the vectors ahead can pass. Each start and end of the wait
  // sends the quiesce level across again, and axi_idle reads 1 only once the last has been acknowledged.
  logic control_quiesce;
  logic clip_wait;
  logic clip_hold;

  assign clip_ready = !item_valid && vfe_drained;
  assign clip_wait = is_read && (held_addr == REG_CLIP) && !clip_ready;
  assign quiesce = control_quiesce && !clip_hold;

  assign vector_take = is_vector && in_frame && item_free;
  assign vector_drop = is_vector && !in_frame;
  assign fs_drop = is_frame_start && in_frame;
  assign fs_begin = is_frame_start && !in_frame && (fs_state == FS_IDLE) && !slot_busy[next_slot];
  assign fs_send = is_frame_start && (fs_state == FS_SEND) && item_free;
  assign write_take = is_write;
  assign read_take = is_read && !reply_full && ((held_addr != REG_CLIP) || clip_ready);

  assign held_done = vector_take || vector_drop || fs_drop || fs_send || write_take || read_take || is_malformed;

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_quiesce <= 1'b0;
      pic_w <= '0;
      pic_h <= '0;
      phase <= '0;
      lambda <= '0;
      blend <= '0;
      p0_luma <= '0;
      p1_luma <= '0;
      p0_chroma <= '0;
      p1_chroma <= '0;
      stride <= '0;
    end else if (write_take) begin
      case (held_addr)
        REG_CONTROL: begin
          control_quiesce <= held_data[0];
        end
        REG_PIC_SIZE: begin
          pic_w <= held_data[11:0];
          pic_h <= held_data[27:16];
        end
        REG_PHASE: begin
          phase <= held_data[7:0];
        end
        REG_LAMBDA: begin
          lambda <= held_data[7:0];
        end
        REG_BLEND: begin
          blend <= held_data[11:0];
        end
        REG_P0_LUMA_LO: begin
          p0_luma[27:0] <= held_data[31:4];
        end
        REG_P0_LUMA_HI: begin
          p0_luma[35:28] <= held_data[7:0];
        end
        REG_P1_LUMA_LO: begin
          p1_luma[27:0] <= held_data[31:4];
        end
        REG_P1_LUMA_HI: begin
          p1_luma[35:28] <= held_data[7:0];
        end
        REG_P0_CHROMA_LO: begin
          p0_chroma[27:0] <= held_data[31:4];
        end
        REG_P0_CHROMA_HI: begin
          p0_chroma[35:28] <= held_data[7:0];
        end
        REG_P1_CHROMA_LO: begin
          p1_chroma[27:0] <= held_data[31:4];
        end
        REG_P1_CHROMA_HI: begin
          p1_chroma[35:28] <= held_data[7:0];
        end
        REG_STRIDE: begin
          stride <= held_data[15:4];
        end
        default: begin
        end
      endcase
    end
  end

  // Write strobes to the fabric side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce_wr <= 1'b0;
      rresp_err_clr <= 1'b0;
      clip_hold <= 1'b0;
    end else begin
      quiesce_wr <= (write_take && (held_addr == REG_CONTROL)) || (control_quiesce && (clip_wait != clip_hold));
      clip_hold <= clip_wait;
      rresp_err_clr <= write_take && (held_addr == REG_STATUS) && held_data[1];
    end
  end

  // Bad word flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_word <= 1'b0;
    end else if (vector_drop || fs_drop || is_malformed) begin
      bad_word <= 1'b1;
    end else if (write_take && (held_addr == REG_STATUS) && held_data[2]) begin
      bad_word <= 1'b0;
    end
  end

  // Register read data
  logic [31:0] read_data;
  logic        clip_value;

  // Stepping A1 returns the front end's flag, and A0 reads 0.
  assign clip_value = CLIP_FLAG ? clip_flag : 1'b0;

  always_comb begin
    case (held_addr)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = {31'd0, control_quiesce};
      REG_STATUS: read_data = {29'd0, bad_word, rresp_err, axi_idle};
      REG_CLIP: read_data = {31'd0, clip_value};
      REG_PIC_SIZE: read_data = {4'd0, pic_h, 4'd0, pic_w};
      REG_PHASE: read_data = {24'd0, phase};
      REG_LAMBDA: read_data = {24'd0, lambda};
      REG_BLEND: read_data = {20'd0, blend};
      REG_P0_LUMA_LO: read_data = {p0_luma[27:0], 4'd0};
      REG_P0_LUMA_HI: read_data = {24'd0, p0_luma[35:28]};
      REG_P1_LUMA_LO: read_data = {p1_luma[27:0], 4'd0};
      REG_P1_LUMA_HI: read_data = {24'd0, p1_luma[35:28]};
      REG_P0_CHROMA_LO: read_data = {p0_chroma[27:0], 4'd0};
      REG_P0_CHROMA_HI: read_data = {24'd0, p0_chroma[35:28]};
      REG_P1_CHROMA_LO: read_data = {p1_chroma[27:0], 4'd0};
      REG_P1_CHROMA_HI: read_data = {24'd0, p1_chroma[35:28]};
      REG_STRIDE: read_data = {16'd0, stride, 4'd0};
      default: read_data = 32'd0;
    endcase
  end

  // Reply FIFO
  assign reply_valid = (reply_count != 3'd0);
  assign reply_data = reply_mem[reply_rd_ptr];
  assign reply_pop = reply_valid && reply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_wr_ptr <= '0;
      reply_rd_ptr <= '0;
      reply_count <= '0;
    end else begin
      if (read_take) begin
        reply_wr_ptr <= reply_wr_ptr + 2'd1;
      end
      if (reply_pop) begin
        reply_rd_ptr <= reply_rd_ptr + 2'd1;
      end
      if (read_take && !reply_pop) begin
        reply_count <= reply_count + 3'd1;
      end else if (reply_pop && !read_take) begin
        reply_count <= reply_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      reply_mem[reply_wr_ptr] <= {held_addr, read_data};
    end
  end

  // Frame limits and vector count
  logic [3:0]       step;
  logic [8:0]       divisor;
  logic [8:0]       rem_x;
  logic [8:0]       rem_y;
  logic [8:0]       quot_x;
  logic [6:0]       quot_y;
  logic             dividend_x;
  logic             dividend_y;
  logic [9:0]       trial_x;
  logic [9:0]       trial_y;
  logic             fit_x;
  logic             fit_y;
  logic [8:0]       width_blk;
  logic [8:0]       height_blk;
  logic [8:0]       multiplicand;
  logic [SEQ_W-1:0] product;
  logic [9:0]       partial;

  // A size below one block is taken as one block, so that the frame still ends.
  assign width_blk = (pic_w[11:3] == 9'd0) ? 9'd1 : pic_w[11:3];
  assign height_blk = (pic_h[11:3] == 9'd0) ? 9'd1 : pic_h[11:3];

  // Divide 32768 and 12288 by max(t, 256 - t), one quotient bit a cycle
  assign trial_x = {rem_x, dividend_x};
  assign trial_y = {rem_y, dividend_y};
  assign fit_x = (trial_x >= {1'b0, divisor});
  assign fit_y = (trial_y >= {1'b0, divisor});
  assign partial = {1'b0, product[17:9]} + (product[0] ? {1'b0, multiplicand} : 10'd0);

  always_ff @(posedge clk) begin
    if (fs_begin) begin
      divisor <= phase[7] ? {1'b0, phase} : (9'd256 - {1'b0, phase});
      rem_x <= '0;
      rem_y <= '0;
      dividend_x <= 1'b1;
      dividend_y <= 1'b0;
      quot_x <= '0;
      quot_y <= '0;
      multiplicand <= width_blk;
      product <= {9'd0, height_blk};
    end else if (fs_state == FS_CALC) begin
      rem_x <= fit_x ? 9'(trial_x - {1'b0, divisor}) : trial_x[8:0];
      rem_y <= fit_y ? 9'(trial_y - {1'b0, divisor}) : trial_y[8:0];
      quot_x <= {quot_x[7:0], fit_x};
      quot_y <= {quot_y[5:0], fit_y};

      // Dividend bits for the next step: 32768 has bit 15, 12288 bits 13 and 12
      dividend_x <= 1'b0;
      dividend_y <= (step == 4'd14) || (step == 4'd13);

      // Multiply width by height in the first nine steps, the height shifting out below
      if (step >= 4'd7) begin
        product <= {partial, product[8:1]};
      end
    end
  end

  // Frame start sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_state <= FS_IDLE;
      step <= '0;
    end else begin
      case (fs_state)
        FS_IDLE: begin
          if (fs_begin) begin
            fs_state <= FS_CALC;
            step <= 4'd15;
          end
        end
        FS_CALC: begin
          step <= step - 4'd1;
          if (step == 4'd0) begin
            fs_state <= FS_SEND;
          end
        end
        default: begin
          if (fs_send) begin
            fs_state <= FS_IDLE;
          end
        end
      endcase
    end
  end

  // Slot allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      next_slot <= 1'b0;
      remaining <= '0;
      in_frame <= 1'b0;
      frame_start <= 1'b0;
      frame_start_slot <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (fs_send && (next_slot == 1'(i))) begin
          slot_busy[i] <= 1'b1;
        end else if (frame_done && (frame_done_slot == 1'(i))) begin
          slot_busy[i] <= 1'b0;
        end
      end
      if (fs_send) begin
        next_slot <= !next_slot;
        remaining <= product;
        in_frame <= 1'b1;
      end else if (vector_take) begin
        remaining <= remaining - 1'b1;
        in_frame <= (remaining != SEQ_W'(1));
      end
      frame_start <= fs_send;
      if (fs_send) begin
        frame_start_slot <= next_slot;
      end
    end
  end

  // Frame settings
  frame_cfg_t new_cfg;

  always_comb begin
    new_cfg.width_blk = width_blk;
    new_cfg.height_blk = height_blk;
    new_cfg.phase = phase;
    new_cfg.limit_x = quot_x;
    new_cfg.limit_y = quot_y;
    new_cfg.lambda = lambda;
    new_cfg.sad_shift = blend[3:0];
    new_cfg.div_shift = blend[7:4];
    new_cfg.occ_level = blend[11:8];
    new_cfg.p0_luma = p0_luma;
    new_cfg.p1_luma = p1_luma;
    new_cfg.p0_chroma = p0_chroma;
    new_cfg.p1_chroma = p1_chroma;
    new_cfg.stride = stride;
  end

  always_ff @(posedge clk) begin
    if (fs_send) begin
      fcfg[next_slot] <= new_cfg;
    end
  end

  // Item register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (vector_take || fs_send) begin
      item_valid <= 1'b1;
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  // Vectors belong to the frame of the last slot handed out.
  always_ff @(posedge clk) begin
    if (vector_take || fs_send) begin
      item.frame_start <= fs_send;
      item.slot <= fs_send ? next_slot : !next_slot;
      item.mvx <= held_body[15:0];
      item.mvy <= held_body[31:16];
      item.refdist <= held_body[35:32];
      item.intra <= held_body[36];
    end
  end

  // Checks
  frame_done_busy: assert property (@(posedge clk) disable iff (!rst_n)
    frame_done |-> slot_busy[frame_done_slot]);

  slot_free_at_start: assert property (@(posedge clk) disable iff (!rst_n)
    fs_send |-> !slot_busy[next_slot]);

endmodule
