// Vector front end

module frc_vfe
  import frc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  frame_cfg_t fcfg [2],

  // Decoded items from the configuration decoder
  input  logic       in_valid,
  output logic       in_ready,
  input  vin_item_t  in_item,

  // Blocks to the repair engine
  output logic       out_valid,
  input  logic       out_ready,
  output blk_item_t  out_item,

  output logic       drained,
  output logic       clip_flag
);

  // Reciprocal of the reference distance, for distances 2 to 15
  function automatic logic [15:0] recip(input logic [3:0] distance);
    case (distance)
      4'd2: recip = 16'd32768;
      4'd3: recip = 16'd21845;
      4'd4: recip = 16'd16384;
      4'd5: recip = 16'd13107;
      4'd6: recip = 16'd10923;
      4'd7: recip = 16'd9362;
      4'd8: recip = 16'd8192;
      4'd9: recip = 16'd7282;
      4'd10: recip = 16'd6554;
      4'd11: recip = 16'd5958;
      4'd12: recip = 16'd5461;
      4'd13: recip = 16'd5041;
      4'd14: recip = 16'd4681;
      4'd15: recip = 16'd4369;
      default: recip = 16'd0;
    endcase
  endfunction

  // Middle of three values, from the compares a < b, b < c and a < c
  function automatic logic signed [9:0] median3(
    input logic [2:0]        order,
    input logic signed [9:0] a,
    input logic signed [9:0] b,
    input logic signed [9:0] c
  );
    logic a_lt_b;
    logic b_lt_c;
    logic a_lt_c;
    a_lt_b = order[2];
    b_lt_c = order[1];
    a_lt_c = order[0];
    if (a_lt_b == b_lt_c) begin
      median3 = b;
    end else if (a_lt_b != a_lt_c) begin
      median3 = a;
    end else begin
      median3 = c;
    end
  endfunction

  // Producer states
  typedef enum logic [2:0] {
    P_IDLE,
    P_MUL,
    P_SCALE,
    P_CLAMP,
    P_UPPER,
    P_MEDIAN,
    P_STORE,
    P_PUSH
  } prod_state_e;

  // Emitter states
  typedef enum logic [2:0] {
    E_SETTLE,
    E_IDLE,
    E_OWN,
    E_LOWER,
    E_CAPTURE,
    E_OUT
  } emit_state_e;

  prod_state_e prod_state;
  emit_state_e emit_state;

  // Lookahead FIFO state
  logic [6:0] occupancy;
  logic [5:0] tail;
  logic [5:0] head;
  logic       push_grant;
  logic       push_done;
  logic       retire;

  // Frame slot queue, producer to emitter
  logic [1:0] slot_queue;
  logic       queue_head;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  // Producer position and frame
  logic                   prod_slot;
  logic [BLK_COORD_W-1:0] prod_bx;
  logic [BLK_COORD_W-1:0] prod_by;
  logic                   prod_col_first;
  logic                   prod_col_last;
  logic                   prod_row_first;
  logic                   prod_row_last;

  // Last column and row of each slot's frame, a cycle after the slot is written
  logic [BLK_COORD_W-1:0] last_col [2];
  logic [BLK_COORD_W-1:0] last_row [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      last_col[i] <= fcfg[i].width_blk - 1'b1;
      last_row[i] <= fcfg[i].height_blk - 1'b1;
    end
  end

  // Flags follow the position a cycle later, and are first used three cycles after a vector is taken.
  always_ff @(posedge clk) begin
    prod_col_first <= (prod_bx[4:0] == 5'd0);
    prod_col_last <= (prod_bx == last_col[prod_slot]) || (prod_bx[4:0] == 5'd31);
    prod_row_first <= (prod_by == '0);
    prod_row_last <= (prod_by == last_row[prod_slot]);
  end

  // Input handshake
  logic in_take;
  logic start_take;
  logic vector_take;

  assign in_ready = (prod_state == P_IDLE);
  assign in_take = in_valid && in_ready;
  assign start_take = in_take && in_item.frame_start;
  assign vector_take = in_take && !in_item.frame_start;

  // Scale datapath
  logic [4:0]         step;
  logic signed [15:0] mv_x;
  logic signed [15:0] mv_y;
  logic               unit_scale;
  logic [15:0]        multiplier;
  logic signed [16:0] acc_x;
  logic signed [16:0] acc_y;
  logic               last_bit;
  logic [16:0]        addend_x;
  logic [16:0]        addend_y;
  logic [9:0]         low_x;
  logic [9:0]         low_y;
  logic signed [16:0] sum_x;
  logic signed [16:0] sum_y;
  logic signed [16:0] scaled_x;
  logic signed [16:0] scaled_y;

  // Shift-add multiply by the reciprocal, lowest bit first, two cycles a bit
  assign addend_x = multiplier[0] ? 17'(mv_x) : 17'd0;
  assign addend_y = multiplier[0] ? 17'(mv_y) : 17'd0;

  // The last bit adds the rounding half as a carry into the product's bit 15.
  assign last_bit = (step[4:1] == 4'd15);

  // Add the low nine bits in the first cycle and the high eight with their carry in the second
  assign sum_x = {acc_x[16:9] + addend_x[16:9] + 8'(low_x[9]), low_x[8:0]};
  assign sum_y = {acc_y[16:9] + addend_y[16:9] + 8'(low_y[9]), low_y[8:0]};

  // Capture the input while idle, so the load does not wait for the handshake
  always_ff @(posedge clk) begin
    if (prod_state == P_IDLE) begin
      mv_x <= in_item.mvx;
      mv_y <= in_item.mvy;
      unit_scale <= (in_item.refdist <= 4'd1);
      multiplier <= recip(in_item.refdist);
      acc_x <= '0;
      acc_y <= '0;
    end else if ((prod_state == P_MUL) && !step[0]) begin
      low_x <= {1'b0, acc_x[8:0]} + {1'b0, addend_x[8:0]} + 10'(last_bit);
      low_y <= {1'b0, acc_y[8:0]} + {1'b0, addend_y[8:0]} + 10'(last_bit);
    end else if (prod_state == P_MUL) begin
      acc_x <= sum_x >>> 1;
      acc_y <= sum_y >>> 1;
      multiplier <= multiplier >> 1;
    end
  end

  // Scaled vector, taken as decoded at distances 0 and 1
  always_ff @(posedge clk) begin
    if (prod_state == P_SCALE) begin
      scaled_x <= unit_scale ? 17'(mv_x) : acc_x;
      scaled_y <= unit_scale ? 17'(mv_y) : acc_y;
    end
  end

  // Clamp to the frame's limits
  logic [8:0]         limit_x;
  logic [6:0]         limit_y;
  logic signed [16:0] bound_x;
  logic signed [16:0] bound_y;
  logic               over_x;
  logic               under_x;
  logic               over_y;
  logic               under_y;
  logic signed [9:0]  clamped_x;
  logic signed [7:0]  clamped_y;
  logic               clip;

  // Take the frame's limits locally when its frame start passes
  always_ff @(posedge clk) begin
    if (start_take) begin
      limit_x <= fcfg[in_item.slot].limit_x;
      limit_y <= fcfg[in_item.slot].limit_y;
    end
  end

  assign bound_x = {8'd0, limit_x};
  assign bound_y = {10'd0, limit_y};
  assign over_x = (scaled_x > bound_x);
  assign under_x = (scaled_x < -bound_x);
  assign over_y = (scaled_y > bound_y);
  assign under_y = (scaled_y < -bound_y);

  always_comb begin
    if (over_x) begin
      clamped_x = bound_x[9:0];
    end else if (under_x) begin
      clamped_x = 10'(-bound_x);
    end else begin
      clamped_x = scaled_x[9:0];
    end
    if (over_y) begin
      clamped_y = bound_y[7:0];
    end else if (under_y) begin
      clamped_y = 8'(-bound_y);
    end else begin
      clamped_y = scaled_y[7:0];
    end
  end

  // Clip event, kept as a named net
  assign clip = (prod_state == P_CLAMP) && (over_x || under_x || over_y || under_y);

  // Upper row memory
  logic        upper_ce;
  logic        upper_we;
  logic [5:0]  upper_addr;
  logic [27:0] upper_rdata;
  mv_t         vec;
  mv_t         upper;
  mv_t         upper_right;

  always_comb begin
    upper_ce = 1'b0;
    upper_we = 1'b0;
    upper_addr = {1'b0, prod_bx[4:0]};
    if ((prod_state == P_UPPER) && (step == 5'd0)) begin
      upper_ce = 1'b1;
    end
    if ((prod_state == P_UPPER) && (step == 5'd1)) begin
      upper_ce = 1'b1;
      upper_addr = {1'b0, prod_bx[4:0]} + 6'd1;
    end
    if (prod_state == P_STORE) begin
      upper_ce = 1'b1;
      upper_we = 1'b1;
    end
  end

  // Open the upper row's clock gate in the first two steps of P_UPPER and in P_STORE
  // P_UPPER counts steps 0 to 3, so bit 1 of the step alone tells its two read steps from the others.
  logic upper_clock_en;

  if (MACRO_CLOCK_GATE) begin : g_upper_clock_en
    assign upper_clock_en = ((prod_state == P_UPPER) && !step[1]) || (prod_state == P_STORE);
  end else begin : g_upper_clock_free
    assign upper_clock_en = 1'b1;
  end

  frc_ram_64x28 u_vrow0 (
    .clk   (clk),
    .ce    (upper_ce),
    .clk_en(upper_clock_en),
    .we    (upper_we),
    .addr  (upper_addr),
    .wdata ({10'd0, vec}),
    .rdata (upper_rdata)
  );

  // Capture the neighbours, those outside the stripe or picture taken as zero
  mv_t neighbour_a;

  assign neighbour_a = prod_col_first ? '0 : vec;

  always_ff @(posedge clk) begin
    if ((prod_state == P_UPPER) && (step == 5'd1)) begin
      upper <= prod_row_first ? '0 : upper_rdata[17:0];
    end
    if ((prod_state == P_UPPER) && (step == 5'd2)) begin
      upper_right <= (prod_row_first || prod_col_last) ? '0 : upper_rdata[17:0];
    end
  end

  // Compare the neighbours in one cycle and select the median in the next
  logic [2:0] order_x;
  logic [2:0] order_y;
  mv_t        median;

  always_ff @(posedge clk) begin
    if ((prod_state == P_UPPER) && (step == 5'd3)) begin
      order_x <= {neighbour_a.x < upper.x, upper.x < upper_right.x, neighbour_a.x < upper_right.x};
      order_y <= {neighbour_a.y < upper.y, upper.y < upper_right.y, neighbour_a.y < upper_right.y};
    end
  end

  always_comb begin
    median.x = median3(order_x, neighbour_a.x, upper.x, upper_right.x);
    median.y = 8'(median3(order_y, 10'(neighbour_a.y), 10'(upper.y), 10'(upper_right.y)));
  end

  // The vector register also holds the left neighbour until the next result.
  always_ff @(posedge clk) begin
    if (prod_state == P_CLAMP) begin
      vec.x <= clamped_x;
      vec.y <= clamped_y;
    end else if (prod_state == P_MEDIAN) begin
      vec <= median;
    end
  end

  // Producer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_state <= P_IDLE;
      step <= '0;
    end else begin
      case (prod_state)
        P_IDLE: begin
          step <= '0;
          if (vector_take) begin
            if (in_item.intra) begin
              prod_state <= P_UPPER;
            end else if (in_item.refdist <= 4'd1) begin
              prod_state <= P_SCALE;
            end else begin
              prod_state <= P_MUL;
            end
          end
        end
        P_MUL: begin
          step <= step + 5'd1;
          if (step == 5'd31) begin
            prod_state <= P_SCALE;
          end
        end
        P_SCALE: begin
          prod_state <= P_CLAMP;
        end
        P_CLAMP: begin
          prod_state <= P_STORE;
        end
        P_UPPER: begin
          step <= step + 5'd1;
          if (step == 5'd3) begin
            prod_state <= P_MEDIAN;
          end
        end
        P_MEDIAN: begin
          prod_state <= P_STORE;
        end
        default: begin
          if (push_done) begin
            prod_state <= P_IDLE;
          end else begin
            prod_state <= P_PUSH;
          end
        end
      endcase
    end
  end

  // A vector is ahead of the clamp from its acceptance until it is stored.
  assign drained = (prod_state == P_IDLE) || (prod_state == P_STORE) || (prod_state == P_PUSH);

  // Producer position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_slot <= 1'b0;
      prod_bx <= '0;
      prod_by <= '0;
    end else if (start_take) begin
      prod_slot <= in_item.slot;
      prod_bx <= '0;
      prod_by <= '0;
    end else if (push_done) begin
      if (!prod_col_last) begin
        prod_bx <= prod_bx + 1'b1;
      end else if (!prod_row_last) begin
        prod_bx <= {prod_bx[BLK_COORD_W-1:5], 5'd0};
        prod_by <= prod_by + 1'b1;
      end else begin
        prod_bx <= prod_bx + 1'b1;
        prod_by <= '0;
      end
    end
  end

  // Sticky clip flag of the current frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_flag <= 1'b0;
    end else if (start_take) begin
      clip_flag <= 1'b0;
    end else if (clip) begin
      clip_flag <= 1'b1;
    end
  end

  // Slot queue
  logic emit_slot;

  assign queue_push = start_take;
  assign emit_slot = slot_queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      slot_queue[queue_head ^ queue_count[0]] <= in_item.slot;
    end
  end

  // Lookahead memory, one port shared by producer writes and emitter reads
  logic        look_ce;
  logic        look_we;
  logic [5:0]  look_addr;
  logic [27:0] look_rdata;
  logic        emit_reading;
  logic [5:0]  emit_width;
  logic        emit_row_last;

  // The emitter's reads take the port first, since they are two a block against one write.
  assign emit_reading = (emit_state == E_OWN) || ((emit_state == E_LOWER) && !emit_row_last);
  assign push_grant = !emit_reading && (occupancy != 7'd64);
  assign push_done = ((prod_state == P_STORE) || (prod_state == P_PUSH)) && push_grant;

  always_comb begin
    look_ce = 1'b0;
    look_we = 1'b0;
    look_addr = tail;
    if (emit_state == E_OWN) begin
      look_ce = 1'b1;
      look_addr = head;
    end else if ((emit_state == E_LOWER) && !emit_row_last) begin
      look_ce = 1'b1;
      look_addr = head + emit_width;
    end else if (push_done) begin
      look_ce = 1'b1;
      look_we = 1'b1;
    end
  end

  // Open the lookahead's clock gate for an emitter read, or a store that the lookahead has room for
  // The occupancy never passes 64, since push_grant stops there, so its bit 6 alone tells a full lookahead.
  logic look_clock_en;

  if (MACRO_CLOCK_GATE) begin : g_look_clock_en
    assign look_clock_en = (emit_state == E_OWN) || (emit_state == E_LOWER) ||
                           (((prod_state == P_STORE) || (prod_state == P_PUSH)) && !occupancy[6]);
  end else begin : g_look_clock_free
    assign look_clock_en = 1'b1;
  end

  frc_ram_64x28 u_vrow3 (
    .clk   (clk),
    .ce    (look_ce),
    .clk_en(look_clock_en),
    .we    (look_we),
    .addr  (look_addr),
    .wdata ({10'd0, vec}),
    .rdata (look_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      occupancy <= '0;
    end else begin
      if (push_done) begin
        tail <= tail + 6'd1;
      end
      if (retire) begin
        head <= head + 6'd1;
      end
      if (push_done && !retire) begin
        occupancy <= occupancy + 7'd1;
      end else if (retire && !push_done) begin
        occupancy <= occupancy - 7'd1;
      end
    end
  end

  // Emitter position and frame
  logic [BLK_COORD_W-1:0] emit_bx;
  logic [BLK_COORD_W-1:0] emit_by;
  logic [SEQ_W-1:0]       emit_seq;
  logic                   emit_active;
  logic                   emit_col_first;
  logic                   emit_col_last;
  logic                   emit_row_first;
  logic                   emit_frame_last;
  logic                   emit_ready;
  logic [BLK_COORD_W-1:0] emit_last_col;
  logic [BLK_COORD_W-1:0] emit_last_row;
  mv_t                    own;
  mv_t                    lower;

  assign emit_last_col = last_col[emit_slot];
  assign emit_last_row = last_row[emit_slot];

  // Flags follow the position one cycle later, so the emitter settles after each step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
    end else begin
      emit_active <= (queue_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    emit_col_first <= (emit_bx[4:0] == 5'd0);
    emit_col_last <= (emit_bx == emit_last_col) || (emit_bx[4:0] == 5'd31);
    emit_row_first <= (emit_by == '0);
    emit_row_last <= (emit_by == emit_last_row);
    emit_frame_last <= (emit_by == emit_last_row) && (emit_bx == emit_last_col);

    // A stripe is full unless the frame's last column lies in it
    if (emit_last_col[BLK_COORD_W-1:5] != emit_bx[BLK_COORD_W-1:5]) begin
      emit_width <= 6'd32;
    end else begin
      emit_width <= {1'b0, emit_last_col[4:0]} + 6'd1;
    end
  end

  // Block (r, c) leaves once (r + 1, c) is stored, or at once in the stripe's last row.
  assign emit_ready = emit_active && (emit_row_last ? (occupancy != 7'd0) : (occupancy > {1'b0, emit_width}));
  assign retire = (emit_state == E_OUT) && out_ready;
  assign queue_pop = retire && emit_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_state <= E_SETTLE;
    end else begin
      case (emit_state)
        E_SETTLE: begin
          emit_state <= E_IDLE;
        end
        E_IDLE: begin
          if (emit_ready) begin
            emit_state <= E_OWN;
          end
        end
        E_OWN: begin
          emit_state <= E_LOWER;
        end
        E_LOWER: begin
          emit_state <= E_CAPTURE;
        end
        E_CAPTURE: begin
          emit_state <= E_OUT;
        end
        default: begin
          if (out_ready) begin
            emit_state <= E_SETTLE;
          end
        end
      endcase
    end
  end

  // Capture own and lower vectors
  always_ff @(posedge clk) begin
    if (emit_state == E_LOWER) begin
      own <= look_rdata[17:0];
    end
    if (emit_state == E_CAPTURE) begin
      lower <= emit_row_last ? own : look_rdata[17:0];
    end
  end

  // Emitter position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_bx <= '0;
      emit_by <= '0;
    end else if (retire) begin
      if (emit_frame_last) begin
        emit_bx <= '0;
        emit_by <= '0;
      end else begin
        if (!emit_col_last) begin
          emit_bx <= emit_bx + 1'b1;
        end else if (!emit_row_last) begin
          emit_bx <= {emit_bx[BLK_COORD_W-1:5], 5'd0};
          emit_by <= emit_by + 1'b1;
        end else begin
          emit_bx <= emit_bx + 1'b1;
          emit_by <= '0;
        end
      end
    end
  end

  // Block count, its upper half carried one cycle late while the emitter settles
  logic [8:0]       seq_low;
  logic [SEQ_W-10:0] seq_high;
  logic             seq_carry;

  assign emit_seq = {seq_high, seq_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_low <= '0;
      seq_high <= '0;
      seq_carry <= 1'b0;
    end else if (retire && emit_frame_last) begin
      seq_low <= '0;
      seq_high <= '0;
      seq_carry <= 1'b0;
    end else if (retire) begin
      seq_low <= seq_low + 9'd1;
      seq_carry <= (seq_low == 9'h1FF);
    end else begin
      seq_carry <= 1'b0;
      if (seq_carry) begin
        seq_high <= seq_high + 1'b1;
      end
    end
  end

  // Output item
  assign out_valid = (emit_state == E_OUT);

  always_comb begin
    out_item.pos.slot = emit_slot;
    out_item.pos.seq = emit_seq;
    out_item.pos.bx = emit_bx;
    out_item.pos.by = emit_by;
    out_item.pos.col_first = emit_col_first;
    out_item.pos.col_last = emit_col_last;
    out_item.pos.row_first = emit_row_first;
    out_item.pos.row_last = emit_row_last;
    out_item.pos.frame_last = emit_frame_last;
    out_item.own = own;
    out_item.lower = lower;
  end

  // Checks
  vector_in_frame: assert property (@(posedge clk) disable iff (!rst_n)
    vector_take |-> (queue_count != 2'd0) && (in_item.slot == prod_slot));

  slot_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> (queue_count != 2'd2) || queue_pop);

  frame_size_valid: assert property (@(posedge clk) disable iff (!rst_n)
    start_take |-> (fcfg[in_item.slot].width_blk != '0) && (fcfg[in_item.slot].height_blk != '0));

  emit_has_frame: assert property (@(posedge clk) disable iff (!rst_n)
    (occupancy != 7'd0) |-> (queue_count != 2'd0));

endmodule
