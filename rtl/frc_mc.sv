// Compensator

module frc_mc
  import frc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  frame_cfg_t fcfg [2],
  input  logic       in_valid,
  output logic       in_ready,
  input  rep_item_t  in_item,
  output logic       rd_valid,
  input  logic       rd_ready,
  output band_req_t  rd_req,
  input  logic       rd_data_valid,
  input  band_data_t rd_data,
  output logic       out_valid,
  input  logic       out_ready,
  output pix_item_t  out_item,
  output logic       blk_done,
  output logic       busy
);

  localparam int LANES        = 8;
  localparam int ENTRIES      = 2;
  localparam int OUTPUT_DEPTH = 2;

  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_READ,
    SETUP_CAPTURE,
    SETUP_DIFFERENCE,
    SETUP_DIVERGENCE,
    SETUP_LEVEL,
    SETUP_SUM,
    SETUP_PRODUCT,
    SETUP_WEIGHT,
    SETUP_HANDOFF
  } setup_state_e;

  // Band response tag, written when its read is issued
  typedef struct packed {
    logic       chroma;
    logic [2:0] pair;
    logic       single;
    logic       block_end;
    logic [2:0] fraction_x0;
    logic [2:0] fraction_y0;
    logic [2:0] fraction_x1;
    logic [2:0] fraction_y1;
    logic [8:0] weight;
    logic       slot;
    logic       frame_last;
  } response_tag_t;

  // Row control through the interpolation pipeline
  typedef struct packed {
    logic       chroma;
    logic       first;
    logic [2:0] out_row;
    logic [8:0] weight;
    logic       slot;
    logic       frame_last;
  } row_control_t;

  // One row of both frames
  typedef struct packed {
    sample_t [BAND_RD_SAMPLES-1:0] p0;
    sample_t [BAND_RD_SAMPLES-1:0] p1;
  } band_row_t;

  // Saturate a level at 8
  function automatic logic [3:0] saturate_level(input logic [15:0] value);
    if (value > 16'd8) begin
      return 4'd8;
    end
    return value[3:0];
  endfunction

  // Absolute value
  function automatic logic [10:0] magnitude(input logic signed [10:0] value);
    if (value < 0) begin
      return 11'(-value);
    end
    return value;
  endfunction

  // Order chroma samples as Cb 0 to 3, Cr 0 to 4 and Cb 4
  function automatic sample_t [BAND_RD_SAMPLES-1:0] lane_order(
    input sample_t [BAND_RD_SAMPLES-1:0] samples,
    input logic                          chroma
  );
    sample_t [BAND_RD_SAMPLES-1:0] ordered;
    ordered = samples;
    if (chroma) begin
      for (int index = 0; index < 4; index++) begin
        ordered[index] = samples[2 * index];
      end
      for (int index = 0; index < 5; index++) begin
        ordered[4 + index] = samples[2 * index + 1];
      end
      ordered[9] = samples[8];
    end
    return ordered;
  endfunction

  // Form the window of one of the eight reads of a block
  // Reads 0 to 2 take chroma rows 0 to 5 and reads 3 to 7 take luma rows 0 to 9, two rows each.
  function automatic band_req_t window_request(
    input logic [2:0] index,
    input logic [8:0] bx,
    input logic [8:0] by,
    input disp_t      d0,
    input disp_t      d1
  );
    band_req_t                 request;
    logic                      chroma;
    logic [2:0]                pair;
    logic signed [COORD_W-1:0] base_x;
    logic signed [COORD_W-1:0] base_y;
    logic signed [COORD_W-1:0] offset_x0;
    logic signed [COORD_W-1:0] offset_y0;
    logic signed [COORD_W-1:0] offset_x1;
    logic signed [COORD_W-1:0] offset_y1;
    logic signed [COORD_W-1:0] row;

    chroma = (index < 3'd3);
    pair   = chroma ? index : index - 3'd3;
    row    = signed'({{(COORD_W - 4){1'b0}}, pair, 1'b0});
    if (chroma) begin
      base_x    = signed'({{(COORD_W - 11){1'b0}}, bx, 2'b0});
      base_y    = signed'({{(COORD_W - 11){1'b0}}, by, 2'b0});
      offset_x0 = COORD_W'(d0.x >>> 3);
      offset_y0 = COORD_W'(d0.y >>> 3);
      offset_x1 = COORD_W'(d1.x >>> 3);
      offset_y1 = COORD_W'(d1.y >>> 3);
    end else begin
      base_x    = signed'({{(COORD_W - 12){1'b0}}, bx, 3'b0});
      base_y    = signed'({{(COORD_W - 12){1'b0}}, by, 3'b0});
      offset_x0 = COORD_W'(d0.x >>> 2);
      offset_y0 = COORD_W'(d0.y >>> 2);
      offset_x1 = COORD_W'(d1.x >>> 2);
      offset_y1 = COORD_W'(d1.y >>> 2);
    end
    request.chroma = chroma;
    request.x0     = base_x + offset_x0;
    request.y0     = base_y + offset_y0 + row;
    request.x1     = base_x + offset_x1;
    request.y1     = base_y + offset_y1 + row;
    return request;
  endfunction

  // Step through the block setup
  setup_state_e setup_state;
  logic         issue_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (in_valid && in_ready) begin
            setup_state <= SETUP_READ;
          end
        end
        SETUP_READ:       setup_state <= SETUP_CAPTURE;
        SETUP_CAPTURE:    setup_state <= SETUP_DIFFERENCE;
        SETUP_DIFFERENCE: setup_state <= SETUP_DIVERGENCE;
        SETUP_DIVERGENCE: setup_state <= SETUP_LEVEL;
        SETUP_LEVEL:      setup_state <= SETUP_SUM;
        SETUP_SUM:        setup_state <= SETUP_PRODUCT;
        SETUP_PRODUCT:    setup_state <= SETUP_WEIGHT;
        SETUP_WEIGHT:     setup_state <= SETUP_HANDOFF;

        // Wait in SETUP_HANDOFF for the request side
        default: begin
          if (!issue_busy) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  assign in_ready = rst_n && (setup_state == SETUP_IDLE);

  // Capture the block and its frame settings
  mv_t         block_v;
  disp_t       block_d0;
  disp_t       block_d1;
  logic [15:0] block_sad;
  logic [8:0]  block_bx;
  logic [8:0]  block_by;
  logic        block_col_first;
  logic        block_row_first;
  logic        block_slot;
  logic        block_frame_last;
  logic [7:0]  phase;
  logic [3:0]  sad_shift;
  logic [3:0]  div_shift;
  logic [3:0]  occ_level;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      block_v          <= in_item.v;
      block_d0         <= in_item.d0;
      block_d1         <= in_item.d1;
      block_sad        <= in_item.sad;
      block_bx         <= in_item.pos.bx;
      block_by         <= in_item.pos.by;
      block_col_first  <= in_item.pos.col_first;
      block_row_first  <= in_item.pos.row_first;
      block_slot       <= in_item.pos.slot;
      block_frame_last <= in_item.pos.frame_last;
      phase            <= fcfg[in_item.pos.slot].phase;
      sad_shift        <= fcfg[in_item.pos.slot].sad_shift;
      div_shift        <= fcfg[in_item.pos.slot].div_shift;
      occ_level        <= fcfg[in_item.pos.slot].occ_level;
    end
  end

  // Read the upper vector, then store this block's vector
  // Two stripe rows alternate by row parity, so the upper row is never overwritten early.
  logic        vrow_ce;
  logic        vrow_we;
  logic [5:0]  vrow_addr;
  logic [27:0] vrow_rdata;

  assign vrow_ce   = (setup_state == SETUP_READ) || (setup_state == SETUP_CAPTURE);
  assign vrow_we   = (setup_state == SETUP_CAPTURE);
  assign vrow_addr = {block_by[0] ^ (setup_state == SETUP_READ), block_bx[4:0]};

  // Open the upper row's clock gate in the two states that use it
  logic vrow_clock_en;

  if (MACRO_CLOCK_GATE) begin : g_vrow_clock_en
    assign vrow_clock_en = (setup_state == SETUP_READ) || (setup_state == SETUP_CAPTURE);
  end else begin : g_vrow_clock_free
    assign vrow_clock_en = 1'b1;
  end

  frc_ram_64x28 u_vrow2 (
    .clk   (clk),
    .ce    (vrow_ce),
    .clk_en(vrow_clock_en),
    .we    (vrow_we),
    .addr  (vrow_addr),
    .wdata ({10'b0, block_v}),
    .rdata (vrow_rdata)
  );

  // Capture the upper vector
  mv_t upper_q;

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_CAPTURE) begin
      upper_q <= vrow_rdata[17:0];
    end
  end

  // Take the differences to the left and upper vectors
  // A missing neighbour counts as the block's own vector.
  mv_t                previous_v;
  logic signed [10:0] left_x_difference;
  logic signed [10:0] left_y_difference;
  logic signed [10:0] upper_x_difference;
  logic signed [10:0] upper_y_difference;
  logic [3:0]         sad_level;

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_DIFFERENCE) begin
      if (block_col_first) begin
        left_x_difference <= '0;
        left_y_difference <= '0;
      end else begin
        left_x_difference <= 11'(block_v.x) - 11'(previous_v.x);
        left_y_difference <= 11'(block_v.y) - 11'(previous_v.y);
      end
      if (block_row_first) begin
        upper_x_difference <= '0;
        upper_y_difference <= '0;
      end else begin
        upper_x_difference <= 11'(block_v.x) - 11'(upper_q.x);
        upper_y_difference <= 11'(block_v.y) - 11'(upper_q.y);
      end
      sad_level  <= saturate_level(block_sad >> sad_shift);
      previous_v <= block_v;
    end
  end

  // Sum the divergence
  logic [12:0] divergence;

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_DIVERGENCE) begin
      divergence <= 13'(magnitude(left_x_difference)) + 13'(magnitude(left_y_difference))
                  + 13'(magnitude(upper_x_difference)) + 13'(magnitude(upper_y_difference));
    end
  end

  // Form the mismatch level
  logic [3:0] div_level;
  logic [4:0] level_sum;
  logic [3:0] level;

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_LEVEL) begin
      div_level <= saturate_level(16'(divergence >> div_shift));
    end
    if (setup_state == SETUP_SUM) begin
      level_sum <= {1'b0, sad_level} + {1'b0, div_level};
    end
  end

  assign level = (level_sum > 5'd8) ? 4'd8 : level_sum[3:0];

  // Pull the weight toward the nearer frame by the level
  logic                near_later;
  logic                occluded;
  logic signed [12:0]  pull;
  logic [8:0]          weight;

  assign near_later = phase[7];

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_PRODUCT) begin
      occluded <= ({1'b0, level} >= {1'b0, occ_level});
      if (near_later) begin
        pull <= signed'({4'b0, 9'd256 - {1'b0, phase}}) * signed'({1'b0, level});
      end else begin
        pull <= -(signed'({5'b0, phase}) * signed'({1'b0, level}));
      end
    end
    if (setup_state == SETUP_WEIGHT) begin
      if (occluded) begin
        weight <= near_later ? 9'd256 : 9'd0;
      end else begin
        weight <= 9'({1'b0, phase} + 9'(pull >>> 3));
      end
    end
  end

  // Hand the block to the request side
  logic        handoff;
  logic [2:0]  request_index;
  logic [8:0]  issue_bx;
  logic [8:0]  issue_by;
  disp_t       issue_d0;
  disp_t       issue_d1;
  logic [8:0]  issue_weight;
  logic        issue_slot;
  logic        issue_frame_last;
  band_req_t   next_request;
  logic        request_taken;

  assign handoff       = (setup_state == SETUP_HANDOFF) && !issue_busy;
  assign request_taken = rd_valid && rd_ready;

  always_comb begin
    if (issue_busy) begin
      next_request = window_request(request_index + 3'd1, issue_bx, issue_by, issue_d0, issue_d1);
    end else begin
      next_request = window_request(3'd0, block_bx, block_by, block_d0, block_d1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_busy    <= 1'b0;
      request_index <= '0;
    end else if (handoff) begin
      issue_busy    <= 1'b1;
      request_index <= '0;
    end else if (request_taken) begin
      issue_busy    <= (request_index != 3'd7);
      request_index <= request_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      issue_bx         <= block_bx;
      issue_by         <= block_by;
      issue_d0         <= block_d0;
      issue_d1         <= block_d1;
      issue_weight     <= weight;
      issue_slot       <= block_slot;
      issue_frame_last <= block_frame_last;
    end
    if (handoff || request_taken) begin
      rd_req <= next_request;
    end
  end

  // Issue a read only when a response entry is free
  logic [1:0] reserved;
  logic       entry_pop;

  assign rd_valid = issue_busy && (reserved < 2'(ENTRIES));

  // Tag each read as it is issued
  response_tag_t issue_tag;
  logic [2:0]    issue_pair;

  always_comb begin
    issue_pair            = rd_req.chroma ? request_index : request_index - 3'd3;
    issue_tag.chroma      = rd_req.chroma;
    issue_tag.pair        = issue_pair;
    issue_tag.single      = rd_req.chroma ? (issue_pair == 3'd2) : (issue_pair == 3'd4);
    issue_tag.block_end   = (request_index == 3'd7);
    issue_tag.weight      = issue_weight;
    issue_tag.slot        = issue_slot;
    issue_tag.frame_last  = issue_frame_last;

    // Double the luma fractions so that the eighth-pel lanes serve luma too
    // The lanes then form 4S + 32 >> 6 for a luma sum S, which equals S + 8 >> 4.
    if (rd_req.chroma) begin
      issue_tag.fraction_x0 = issue_d0.x[2:0];
      issue_tag.fraction_y0 = issue_d0.y[2:0];
      issue_tag.fraction_x1 = issue_d1.x[2:0];
      issue_tag.fraction_y1 = issue_d1.y[2:0];
    end else begin
      issue_tag.fraction_x0 = {issue_d0.x[1:0], 1'b0};
      issue_tag.fraction_y0 = {issue_d0.y[1:0], 1'b0};
      issue_tag.fraction_x1 = {issue_d1.x[1:0], 1'b0};
      issue_tag.fraction_y1 = {issue_d1.y[1:0], 1'b0};
    end
  end

  // Queue the tags in issue order
  response_tag_t head_tag;
  response_tag_t tail_tag;
  logic          head_full;
  logic          tail_full;

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      head_tag <= tail_tag;
    end
    if (request_taken) begin
      if ((reserved == 2'd0) || ((reserved == 2'd1) && entry_pop)) begin
        head_tag <= issue_tag;
      end else begin
        tail_tag <= issue_tag;
      end
    end
  end

  // Split each response into its two rows, chroma in lane order
  logic      response_chroma;
  band_row_t response_row0;
  band_row_t response_row1;

  always_comb begin
    response_chroma  = head_full ? tail_tag.chroma : head_tag.chroma;
    response_row0.p0 = lane_order(rd_data.p0[0], response_chroma);
    response_row0.p1 = lane_order(rd_data.p1[0], response_chroma);
    response_row1.p0 = lane_order(rd_data.p0[1], response_chroma);
    response_row1.p1 = lane_order(rd_data.p1[1], response_chroma);
  end

  // Select the next row and check its output space
  // The row to interpolate always stands in head_row0, so no wide select lies before the lanes.
  logic       head_second;
  logic [3:0] row_number;
  logic       produces_word;
  logic       entry_last_row;
  logic [1:0] word_reserved;
  logic       dispatch;

  always_comb begin
    row_number     = {head_tag.pair, head_second};
    produces_word  = !head_tag.chroma && (row_number != 4'd0);
    entry_last_row = head_second || head_tag.single;
    dispatch       = head_full && (!produces_word || (word_reserved < 2'(OUTPUT_DEPTH)));
    entry_pop      = dispatch && entry_last_row;
  end

  // Capture band responses into the two entries
  band_row_t head_row0;
  band_row_t head_row1;
  band_row_t tail_row0;
  band_row_t tail_row1;

  always_ff @(posedge clk) begin
    if (entry_pop && tail_full) begin
      head_row0 <= tail_row0;
      head_row1 <= tail_row1;
    end else if (entry_pop || !head_full) begin
      head_row0 <= response_row0;
      head_row1 <= response_row1;
    end else if (dispatch) begin
      head_row0 <= head_row1;
    end
    if (rd_data_valid) begin
      tail_row0 <= response_row0;
      tail_row1 <= response_row1;
    end
  end

  // Track the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved    <= '0;
      head_full   <= 1'b0;
      tail_full   <= 1'b0;
      head_second <= 1'b0;
      blk_done    <= 1'b0;
    end else begin
      reserved <= reserved + 2'(request_taken) - 2'(entry_pop);
      if (entry_pop) begin
        head_full <= tail_full || rd_data_valid;
        tail_full <= tail_full && rd_data_valid;
      end else if (rd_data_valid) begin
        if (head_full) begin
          tail_full <= 1'b1;
        end else begin
          head_full <= 1'b1;
        end
      end
      if (entry_pop) begin
        head_second <= 1'b0;
      end else if (dispatch) begin
        head_second <= 1'b1;
      end
      blk_done <= rd_data_valid && (head_full ? tail_tag.block_end : head_tag.block_end);
    end
  end

  // Advance the row control with the lanes
  logic [3:1]   stage_valid;
  row_control_t stage [3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= dispatch;
      stage_valid[2] <= stage_valid[1] && !stage[1].first;
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage[1].chroma      <= head_tag.chroma;
    stage[1].first       <= (row_number == 4'd0);
    stage[1].out_row     <= 3'(row_number - 4'd1);
    stage[1].weight      <= head_tag.weight;
    stage[1].slot        <= head_tag.slot;
    stage[1].frame_last  <= head_tag.frame_last;
    stage[2]             <= stage[1];
    stage[3]             <= stage[2];
  end

  // Pair the samples of each lane
  // Chroma rows are stored as Cb 0 to 3, Cr 0 to 4 and Cb 4, so only lane 3 differs from luma.
  sample_t left0  [LANES];
  sample_t right0 [LANES];
  sample_t left1  [LANES];
  sample_t right1 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      left0[lane]  = head_row0.p0[lane];
      right0[lane] = head_row0.p0[lane + 1];
      left1[lane]  = head_row0.p1[lane];
      right1[lane] = head_row0.p1[lane + 1];
    end
    if (head_tag.chroma) begin
      right0[3] = head_row0.p0[9];
      right1[3] = head_row0.p1[9];
    end
  end

  // Interpolate and blend
  sample_t                   sample0 [LANES];
  sample_t                   sample1 [LANES];
  logic [LANES*SAMPLE_W-1:0] blended_row;
  logic                      lanes_clk;

  // Run the lanes' clock while a row waits in the head entry and for the two stages after it, and in reset
  // A row is dispatched only from a full head entry, so head_full stands for dispatch from a register.
  // The blend registers load in the second stage, and the third reads their sum without a clock edge.
  if (UNIT_CLOCK_GATE) begin : g_lanes_gate
    frc_clock_gate u_gate (
      .clk  (clk),
      .en   (!rst_n || head_full || stage_valid[1] || stage_valid[2]),
      .gclk (lanes_clk)
    );
  end else begin : g_lanes_free
    assign lanes_clk = clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    frc_mc_interp u_interp0 (
      .clk        (lanes_clk),
      .left       (left0[lane]),
      .right      (right0[lane]),
      .fraction_x (head_tag.fraction_x0),
      .fraction_y (head_tag.fraction_y0),
      .hold       (stage_valid[1]),
      .sample     (sample0[lane])
    );

    frc_mc_interp u_interp1 (
      .clk        (lanes_clk),
      .left       (left1[lane]),
      .right      (right1[lane]),
      .fraction_x (head_tag.fraction_x1),
      .fraction_y (head_tag.fraction_y1),
      .hold       (stage_valid[1]),
      .sample     (sample1[lane])
    );

    frc_mc_blend u_blend (
      .clk     (lanes_clk),
      .earlier (sample0[lane]),
      .later   (sample1[lane]),
      .weight  (stage[2].weight),
      .blended (blended_row[lane*SAMPLE_W +: SAMPLE_W])
    );
  end

  // Keep the chroma rows until their luma rows pass
  logic [LANES*SAMPLE_W-1:0] chroma_rows [4];
  logic                      chroma_write;
  logic                      word_write;

  assign chroma_write = stage_valid[3] && stage[3].chroma;
  assign word_write   = stage_valid[3] && !stage[3].chroma;

  always_ff @(posedge clk) begin
    if (chroma_write) begin
      chroma_rows[stage[3].out_row[1:0]] <= blended_row;
    end
  end

  // Assemble the output word
  pix_item_t word;

  always_comb begin
    word.row        = stage[3].out_row;
    word.block_last = (stage[3].out_row == 3'd7);
    word.frame_last = stage[3].frame_last;
    word.slot       = stage[3].slot;
    if (stage[3].out_row[2]) begin
      word.data = {chroma_rows[stage[3].out_row[1:0]][79:40], blended_row};
    end else begin
      word.data = {chroma_rows[stage[3].out_row[1:0]][39:0], blended_row};
    end
  end

  // Queue the output words
  pix_item_t  queue [OUTPUT_DEPTH];
  logic       queue_write_pointer;
  logic       queue_read_pointer;
  logic [1:0] queue_count;
  logic       word_taken;

  assign out_valid  = (queue_count != 2'd0);
  assign out_item   = queue[queue_read_pointer];
  assign word_taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (word_write) begin
      queue[queue_write_pointer] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer  <= 1'b0;
      queue_count         <= '0;
      word_reserved       <= '0;
    end else begin
      if (word_write) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (word_taken) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count   <= queue_count + 2'(word_write) - 2'(word_taken);
      word_reserved <= word_reserved + 2'(dispatch && produces_word) - 2'(word_taken);
    end
  end

  // Check the flow control
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (rd_data_valid) begin
        assert (!tail_full && (reserved > 2'(head_full)))
          else $error("band response without a reserved entry");
      end
      if (word_write) begin
        assert (queue_count < 2'(OUTPUT_DEPTH))
          else $error("output queue overflow");
      end
      assert (word_reserved <= 2'(OUTPUT_DEPTH))
        else $error("output space overcommitted");
    end
  end

  // Report any work held in the unit, for its clock gate
  // The output queue drains on the packer's ready after the last read, so it counts until empty.
  if (UNIT_CLOCK_GATE) begin : g_busy
    assign busy = (setup_state != SETUP_IDLE) || issue_busy || (reserved != 2'd0) || head_full || tail_full
                  || (stage_valid != '0) || (queue_count != 2'd0) || (word_reserved != 2'd0) || blk_done;
  end else begin : g_idle
    assign busy = 1'b0;
  end

endmodule
