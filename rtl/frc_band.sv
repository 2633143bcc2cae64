// Band buffers

module frc_band
  import frc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  frame_cfg_t   fcfg [2],

  // Fill segments
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [44:0]  seg_desc,
  output logic         seg_done,

  // Read context
  input  logic         rd_slot,
  input  logic [3:0]   rd_stripe,
  input  logic [2:0]   rd_context,

  // Blocks between win_ready and mc_blk_done
  input  logic         live_valid,
  input  logic [4:0]   live_first_col,
  input  logic [8:0]   live_first_row,
  input  logic [4:0]   live_last_col,
  input  logic [8:0]   live_last_row,

  // Read data beats
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // Repair engine reads
  input  logic         rep_valid,
  input  band_req_t    rep_req,
  output logic         rep_data_valid,
  output band_data_t   rep_data,

  // Compensator reads
  input  logic         mc_valid,
  output logic         mc_ready,
  input  band_req_t    mc_req,
  output logic         mc_data_valid,
  output band_data_t   mc_data
);

  localparam int QUEUE = 4;

  function automatic logic [4:0] next_slot(input logic [4:0] slot);
    return (slot == 5'd16) ? 5'd0 : slot + 5'd1;
  endfunction

  // Place slot 16 in the two spare words of slots 0 to 6
  function automatic logic [7:0] macro_addr(input logic [4:0] slot, input logic [3:0] half);
    return slot[4] ? {1'b0, half[3:1], 3'b111, half[0]} : {slot[3:0], half};
  endfunction

  // Bound the read context's stripe
  logic [8:0]                width_blk;
  logic [8:0]                height_blk;
  logic [11:0]               width;
  logic [11:0]               height;
  logic [12:0]               stripe_x;
  logic [12:0]               luma_limit;
  logic [12:0]               chroma_limit;
  logic [4:0]                luma_top_ring;
  logic [4:0]                chroma_top_ring;

  logic signed [COORD_W-1:0] luma_low;
  logic signed [COORD_W-1:0] luma_high;
  logic [4:0]                luma_step;
  logic [8:0]                luma_rel_low;
  logic [8:0]                luma_rel_high;
  logic [11:0]               luma_top;
  logic [4:0]                luma_top_slot;
  logic signed [COORD_W-1:0] chroma_low;
  logic signed [COORD_W-1:0] chroma_high;
  logic [4:0]                chroma_step;
  logic [8:0]                chroma_rel_low;
  logic [8:0]                chroma_rel_high;
  logic [11:0]               chroma_top;
  logic [4:0]                chroma_top_slot;
  logic [4:0]                chroma_top_next;
  logic [11:0]               pic_width;
  logic [11:0]               pic_height;
  logic [5:0]                pic_cols;
  logic [3:0]                stripe;

  // Register the settings first, to keep the bound arithmetic off the frame slot select
  always_ff @(posedge clk) begin
    width_blk  <= fcfg[rd_slot].width_blk;
    height_blk <= fcfg[rd_slot].height_blk;
    stripe     <= rd_stripe;
  end

  assign width           = {width_blk, 3'd0};
  assign height          = {height_blk, 3'd0};
  assign stripe_x        = {1'b0, stripe, 8'd0};
  assign luma_limit      = (13'(width) < stripe_x + 13'd296) ? 13'(width) : stripe_x + 13'd296;
  assign chroma_limit    = (13'(width[11:1]) < stripe_x[12:1] + 13'd148) ? 13'(width[11:1]) :
                           stripe_x[12:1] + 13'd148;

  frc_band_ring u_ring_luma (
    .value (11'((height - 12'd2) >> 1)),
    .carry (1'b0),
    .slot  (luma_top_ring)
  );

  frc_band_ring u_ring_chroma (
    .value (11'(height[11:1] - 11'd2)),
    .carry (1'b0),
    .slot  (chroma_top_ring)
  );

  // A band column is x + 32 - 256 s in luma and x + 16 - 128 s in chroma, and the band is under 512
  // samples wide, so the step adds to the upper column bits alone.
  always_ff @(posedge clk) begin
    luma_step       <= {1'b0, 4'd1 - {stripe[0], 3'd0}};
    luma_low        <= (stripe == '0) ? '0 : COORD_W'(stripe_x) - COORD_W'(32);
    luma_high       <= COORD_W'(luma_limit) - COORD_W'(10);
    luma_rel_low    <= (stripe == '0) ? 9'd32 : 9'd0;
    luma_rel_high   <= 9'(luma_limit - 13'd10 - stripe_x + 13'd32);
    luma_top        <= height - 12'd2;
    luma_top_slot   <= luma_top_ring;
    chroma_step     <= 5'd1 - {stripe[1:0], 3'd0};
    chroma_low      <= (stripe == '0) ? '0 : COORD_W'(stripe_x[12:1]) - COORD_W'(16);
    chroma_high     <= COORD_W'(chroma_limit) - COORD_W'(5);
    chroma_rel_low  <= (stripe == '0) ? 9'd16 : 9'd0;
    chroma_rel_high <= 9'(chroma_limit - 13'd5 - {1'b0, stripe_x[12:1]} + 13'd16);
    chroma_top      <= {1'b0, height[11:1]} - 12'd2;
    chroma_top_slot <= chroma_top_ring;
    chroma_top_next <= next_slot(chroma_top_ring);
    pic_width       <= width;
    pic_height      <= height;
    pic_cols        <= (width_blk - {stripe, 5'd0} >= 9'd32) ? 6'd32 : 6'(width_blk - {stripe, 5'd0});
  end

  // Decode the requests
  typedef struct packed {
    logic              first_odd;
    logic [3:0]        shift;
    logic signed [4:0] offset;
    logic              odd;
    logic [1:0]        row_select;
  } replay_t;

  typedef struct packed {
    logic [1:0][7:0] addr_base;
    logic [1:0][7:0] addr_next;
    replay_t         replay;
  } place_t;

  // Rebuild the address bits that the words of a place share
  // Both columns of a row share the top bit (slot bit 3), and the base and next rows of a column the low bit
  // (half-word bit 0). Registers of a place keep each shared bit once, so no two of them are equal from reset on.
  function automatic place_t shared(place_t place);
    shared = place;
    shared.addr_base[1][7] = place.addr_base[0][7];
    shared.addr_next[1][7] = place.addr_next[0][7];
    for (int q = 0; q < 2; q++) begin
      shared.addr_next[q][0] = place.addr_base[q][0];
    end
  endfunction

  // Register compensator requests before the decode
  logic      mc_in_valid;
  band_req_t mc_in_req;
  logic      mc_advance;

  place_t rep_place [2];
  place_t mc_place [2];

  for (genvar f = 0; f < 2; f++) begin : g_locate
    logic signed [COORD_W-1:0] rep_x;
    logic signed [COORD_W-1:0] rep_y;
    logic signed [COORD_W-1:0] mc_x;
    logic signed [COORD_W-1:0] mc_y;
    logic                      mc_chroma;

    assign rep_x     = (f == 0) ? rep_req.x0 : rep_req.x1;
    assign rep_y     = (f == 0) ? rep_req.y0 : rep_req.y1;
    assign mc_x      = (f == 0) ? mc_in_req.x0 : mc_in_req.x1;
    assign mc_y      = (f == 0) ? mc_in_req.y0 : mc_in_req.y1;
    assign mc_chroma = mc_in_req.chroma;

    frc_band_locate u_rep (
      .chroma        (1'b0),
      .x             (rep_x),
      .y             (rep_y),
      .low           (luma_low),
      .high          (luma_high),
      .origin_step   (luma_step),
      .rel_low       (luma_rel_low),
      .rel_high      (luma_rel_high),
      .top           (luma_top),
      .top_slot      (luma_top_slot),
      .top_slot_next (luma_top_slot),
      .addr_base        (rep_place[f].addr_base),
      .addr_next        (rep_place[f].addr_next),
      .first_odd     (rep_place[f].replay.first_odd),
      .shift         (rep_place[f].replay.shift),
      .offset        (rep_place[f].replay.offset),
      .odd           (rep_place[f].replay.odd),
      .row_select    (rep_place[f].replay.row_select)
    );

    frc_band_locate u_mc (
      .chroma        (mc_chroma),
      .x             (mc_x),
      .y             (mc_y),
      .low           (mc_chroma ? chroma_low : luma_low),
      .high          (mc_chroma ? chroma_high : luma_high),
      .origin_step   (mc_chroma ? chroma_step : luma_step),
      .rel_low       (mc_chroma ? chroma_rel_low : luma_rel_low),
      .rel_high      (mc_chroma ? chroma_rel_high : luma_rel_high),
      .top           (mc_chroma ? chroma_top : luma_top),
      .top_slot      (mc_chroma ? chroma_top_slot : luma_top_slot),
      .top_slot_next (chroma_top_next),
      .addr_base        (mc_place[f].addr_base),
      .addr_next        (mc_place[f].addr_next),
      .first_odd     (mc_place[f].replay.first_odd),
      .shift         (mc_place[f].replay.shift),
      .offset        (mc_place[f].replay.offset),
      .odd           (mc_place[f].replay.odd),
      .row_select    (mc_place[f].replay.row_select)
    );
  end

  // Hold decoded compensator requests
  logic   mc_held;
  logic   mc_held_chroma;
  place_t [1:0] mc_held_place;
  logic         mc_issue;
  logic         chroma_second;
  place_t [1:0] chroma_place;

  // Register the located repair request
  // The locator and the port multiplexer together took over 700 ps from the repair engine's request register,
  // so the request reaches the macros one cycle after it is valid, with the band state of its own cycle.
  // The place registers are packed arrays, loaded word by word: the RTL reader and synthesis then give
  // their bits the same names, as the register comparison needs.
  logic         rep_issue;
  place_t [1:0] rep_issue_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_issue <= 1'b0;
    end else begin
      rep_issue <= rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      rep_issue_place[f] <= rep_place[f];
    end
  end

  // A repair request goes to the macros in the cycle after it is valid, to meet the fixed latency.
  // The compensator takes the other cycles, a chroma read in two of them.
  assign mc_issue   = mc_held && !rep_issue && !chroma_second;
  assign mc_advance = mc_in_valid && !mc_held;
  assign mc_ready   = !mc_in_valid || !mc_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_in_valid   <= 1'b0;
      mc_held       <= 1'b0;
      chroma_second <= 1'b0;
    end else begin
      if (mc_valid && mc_ready) begin
        mc_in_valid <= 1'b1;
      end else if (mc_advance) begin
        mc_in_valid <= 1'b0;
      end
      if (mc_advance) begin
        mc_held <= 1'b1;
      end else if (mc_issue) begin
        mc_held <= 1'b0;
      end
      if (mc_issue && mc_held_chroma) begin
        chroma_second <= 1'b1;
      end else if (!rep_issue) begin
        chroma_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mc_valid && mc_ready) begin
      mc_in_req <= mc_req;
    end
    if (mc_advance) begin
      mc_held_chroma <= mc_in_req.chroma;
      for (int f = 0; f < 2; f++) begin
        mc_held_place[f] <= mc_place[f];
      end
    end
    if (mc_issue && mc_held_chroma) begin
      chroma_place <= mc_held_place;
    end
  end

  // Pack the fill beats

  typedef struct packed {
    logic         marker;
    logic         chroma;
    logic         frame;
    logic         odd;
    logic [4:0]   slot;
    logic [4:0]   word;
    logic [119:0] data;
    logic         end_of_line;
    logic         last;
    logic [2:0]   context_id;
    logic [11:0]  line;
  } fill_word_t;

  fill_word_t pack_word;
  logic       pack_valid;
  logic       pack_room;
  logic       pack_clk;
  logic       pack_busy;

  // Run the packer's clock while a segment or a fill beat waits or a segment is in progress, and in reset
  if (UNIT_CLOCK_GATE) begin : g_pack_gate
    frc_clock_gate u_gate (
      .clk  (clk),
      .en   (!rst_n || seg_valid || fill_valid || pack_busy),
      .gclk (pack_clk)
    );
  end else begin : g_pack_free
    assign pack_clk = clk;
  end

  frc_band_pack u_pack (
    .clk         (pack_clk),
    .rst_n       (rst_n),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_desc    (seg_desc),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .out_valid   (pack_valid),
    .out_room    (pack_room),
    .out_marker  (pack_word.marker),
    .out_chroma  (pack_word.chroma),
    .out_frame   (pack_word.frame),
    .out_odd     (pack_word.odd),
    .out_slot    (pack_word.slot),
    .out_word    (pack_word.word),
    .out_data    (pack_word.data),
    .out_end     (pack_word.end_of_line),
    .out_last    (pack_word.last),
    .out_context (pack_word.context_id),
    .out_line    (pack_word.line),
    .busy        (pack_busy)
  );

  // Queue the words, oldest first
  fill_word_t queue [QUEUE];
  logic [2:0] queue_count;
  logic [1:0] queue_pop;
  fill_word_t first;
  fill_word_t second;
  logic       pair;
  logic       luma_busy;
  logic       chroma_busy;
  logic       write_luma;
  logic       write_chroma;

  assign pack_room = (queue_count != 3'(QUEUE));
  assign first     = queue[0];
  assign second    = queue[1];

  // Pair two words of a line that share a macro address
  assign pair = (queue_count >= 3'd2) && !second.marker && !first.word[0] && !first.end_of_line &&
                second.chroma == first.chroma && second.frame == first.frame &&
                second.odd == first.odd && second.slot == first.slot &&
                second.word == first.word + 5'd1;

  // Hold an even word back until its odd partner arrives, so that both share one write cycle
  logic wait_pair;

  assign wait_pair    = !first.marker && !first.word[0] && !first.end_of_line && !pair &&
                        queue_count != 3'(QUEUE);
  assign luma_busy    = rep_issue || (mc_issue && !mc_held_chroma);
  assign chroma_busy  = (mc_issue && mc_held_chroma) || (chroma_second && !rep_issue);
  assign write_luma   = (queue_count != '0) && !first.marker && !first.chroma && !luma_busy && !wait_pair;
  assign write_chroma = (queue_count != '0) && !first.marker && first.chroma && !chroma_busy && !wait_pair;

  always_comb begin
    if (queue_count != '0 && first.marker) begin
      queue_pop = 2'd1;
    end else if (write_luma || write_chroma) begin
      queue_pop = pair ? 2'd2 : 2'd1;
    end else begin
      queue_pop = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (pack_valid && 3'(i) == queue_count - 3'(queue_pop)) begin
        queue[i] <= pack_word;
      end else if (queue_pop == 2'd1 && i + 1 < QUEUE) begin
        queue[i] <= queue[i + 1];
      end else if (queue_pop == 2'd2 && i + 2 < QUEUE) begin
        queue[i] <= queue[i + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      seg_done    <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(pack_valid) - 3'(queue_pop);
      seg_done    <= (queue_pop != '0) && (pair && queue_pop == 2'd2 ? second.last : first.last);
    end
  end

  // Steer even words to macro column 0
  logic         even_enable;
  logic         odd_enable;
  logic [119:0] even_data;
  logic [119:0] odd_data;
  logic [7:0]   write_addr;

  always_comb begin
    even_enable = !first.word[0];
    odd_enable  = first.word[0] || (queue_pop == 2'd2);
    even_data   = first.data;
    odd_data    = first.word[0] ? first.data : second.data;
    write_addr  = macro_addr(first.slot, first.word[4:1]);
  end

  // Drive the macros
  logic         luma_ce [8];
  logic         luma_we [8];
  logic [7:0]   luma_addr [8];
  logic [127:0] luma_wdata [8];
  logic [127:0] luma_rdata [8];
  logic         chroma_ce [4];
  logic         chroma_we [4];
  logic [7:0]   chroma_addr [4];
  logic [127:0] chroma_wdata [4];
  logic [127:0] chroma_rdata [4];

  // Read luma rows y and y + 1 of both frames, or write
  place_t luma_place [2];
  logic   luma_read;

  assign luma_read = luma_busy;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      luma_place[f] = shared(rep_issue ? rep_issue_place[f] : mc_held_place[f]);
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          logic [2:0] m;
          m = 3'(4 * f + 2 * p + q);
          if (luma_read) begin
            luma_ce[m]   = 1'b1;
            luma_we[m]   = 1'b0;
            luma_addr[m] = (p == 1) ? luma_place[f].addr_base[q] : luma_place[f].addr_next[q];
          end else begin
            luma_ce[m]   = write_luma && first.frame == f[0] && first.odd == p[0] &&
                           ((q == 0) ? even_enable : odd_enable);
            luma_we[m]   = 1'b1;
            luma_addr[m] = write_addr;
          end
          luma_wdata[m] = {8'd0, (q == 0) ? even_data : odd_data};
        end
      end
    end
  end

  // Read one chroma row of both frames, or write
  place_t chroma_read_place [2];
  logic   chroma_row;

  assign chroma_row = chroma_second;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      chroma_read_place[f] = shared(chroma_second ? chroma_place[f] : mc_held_place[f]);
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int q = 0; q < 2; q++) begin
        logic [1:0] m;
        logic       below;
        m     = 2'(2 * f + q);
        below = chroma_read_place[f].replay.row_select[chroma_row];
        if (chroma_busy) begin
          chroma_ce[m]   = 1'b1;
          chroma_we[m]   = 1'b0;
          chroma_addr[m] = below ? chroma_read_place[f].addr_next[q] : chroma_read_place[f].addr_base[q];
        end else begin
          chroma_ce[m]   = write_chroma && first.frame == f[0] && ((q == 0) ? even_enable : odd_enable);
          chroma_we[m]   = 1'b1;
          chroma_addr[m] = write_addr;
        end
        chroma_wdata[m] = {8'd0, (q == 0) ? even_data : odd_data};
      end
    end
  end

  // Open each macro's clock gate on a superset of its ce, from register outputs alone
  // A read enable is already a sum of register outputs. The write enables pass the queue's pair and busy
  // logic, too deep for the gate's setup, so a gate opens for any queued word of its macros' frame and
  // line parity. The word's column is left out: its bit drives the 120 write data selects.
  logic luma_clock_en [8];
  logic chroma_clock_en [4];

  if (MACRO_CLOCK_GATE) begin : g_macro_clock_en
    logic queue_any;
    logic luma_read_en;
    logic chroma_read_en;

    assign queue_any      = queue_count != '0;
    assign luma_read_en   = rep_issue || (mc_held && !chroma_second && !mc_held_chroma);
    assign chroma_read_en = (!rep_issue && mc_held && mc_held_chroma) || (!rep_issue && chroma_second);

    for (genvar m = 0; m < 8; m++) begin : g_luma
      localparam bit FRAME = 1'(m / 4);
      localparam bit ODD   = 1'((m / 2) % 2);

      assign luma_clock_en[m] = luma_read_en ||
                                (queue_any && !first.marker && !first.chroma && first.frame == FRAME &&
                                 first.odd == ODD);
    end

    for (genvar m = 0; m < 4; m++) begin : g_chroma
      localparam bit FRAME = 1'(m / 2);

      assign chroma_clock_en[m] = chroma_read_en ||
                                  (queue_any && !first.marker && first.chroma && first.frame == FRAME);
    end
  end else begin : g_macro_clock_free
    for (genvar m = 0; m < 8; m++) begin : g_luma
      assign luma_clock_en[m] = 1'b1;
    end

    for (genvar m = 0; m < 4; m++) begin : g_chroma
      assign chroma_clock_en[m] = 1'b1;
    end
  end

  frc_ram_256x128 u_band_l0 (
    .clk   (clk),
    .ce    (luma_ce[0]),
    .clk_en(luma_clock_en[0]),
    .we    (luma_we[0]),
    .addr  (luma_addr[0]),
    .wdata (luma_wdata[0]),
    .rdata (luma_rdata[0])
  );

  frc_ram_256x128 u_band_l1 (
    .clk   (clk),
    .ce    (luma_ce[1]),
    .clk_en(luma_clock_en[1]),
    .we    (luma_we[1]),
    .addr  (luma_addr[1]),
    .wdata (luma_wdata[1]),
    .rdata (luma_rdata[1])
  );

  frc_ram_256x128 u_band_l2 (
    .clk   (clk),
    .ce    (luma_ce[2]),
    .clk_en(luma_clock_en[2]),
    .we    (luma_we[2]),
    .addr  (luma_addr[2]),
    .wdata (luma_wdata[2]),
    .rdata (luma_rdata[2])
  );

  frc_ram_256x128 u_band_l3 (
    .clk   (clk),
    .ce    (luma_ce[3]),
    .clk_en(luma_clock_en[3]),
    .we    (luma_we[3]),
    .addr  (luma_addr[3]),
    .wdata (luma_wdata[3]),
    .rdata (luma_rdata[3])
  );

  frc_ram_256x128 u_band_l4 (
    .clk   (clk),
    .ce    (luma_ce[4]),
    .clk_en(luma_clock_en[4]),
    .we    (luma_we[4]),
    .addr  (luma_addr[4]),
    .wdata (luma_wdata[4]),
    .rdata (luma_rdata[4])
  );

  frc_ram_256x128 u_band_l5 (
    .clk   (clk),
    .ce    (luma_ce[5]),
    .clk_en(luma_clock_en[5]),
    .we    (luma_we[5]),
    .addr  (luma_addr[5]),
    .wdata (luma_wdata[5]),
    .rdata (luma_rdata[5])
  );

  frc_ram_256x128 u_band_l6 (
    .clk   (clk),
    .ce    (luma_ce[6]),
    .clk_en(luma_clock_en[6]),
    .we    (luma_we[6]),
    .addr  (luma_addr[6]),
    .wdata (luma_wdata[6]),
    .rdata (luma_rdata[6])
  );

  frc_ram_256x128 u_band_l7 (
    .clk   (clk),
    .ce    (luma_ce[7]),
    .clk_en(luma_clock_en[7]),
    .we    (luma_we[7]),
    .addr  (luma_addr[7]),
    .wdata (luma_wdata[7]),
    .rdata (luma_rdata[7])
  );

  frc_ram_256x128 u_band_c0 (
    .clk   (clk),
    .ce    (chroma_ce[0]),
    .clk_en(chroma_clock_en[0]),
    .we    (chroma_we[0]),
    .addr  (chroma_addr[0]),
    .wdata (chroma_wdata[0]),
    .rdata (chroma_rdata[0])
  );

  frc_ram_256x128 u_band_c1 (
    .clk   (clk),
    .ce    (chroma_ce[1]),
    .clk_en(chroma_clock_en[1]),
    .we    (chroma_we[1]),
    .addr  (chroma_addr[1]),
    .wdata (chroma_wdata[1]),
    .rdata (chroma_rdata[1])
  );

  frc_ram_256x128 u_band_c2 (
    .clk   (clk),
    .ce    (chroma_ce[2]),
    .clk_en(chroma_clock_en[2]),
    .we    (chroma_we[2]),
    .addr  (chroma_addr[2]),
    .wdata (chroma_wdata[2]),
    .rdata (chroma_rdata[2])
  );

  frc_ram_256x128 u_band_c3 (
    .clk   (clk),
    .ce    (chroma_ce[3]),
    .clk_en(chroma_clock_en[3]),
    .we    (chroma_we[3]),
    .addr  (chroma_addr[3]),
    .wdata (chroma_wdata[3]),
    .rdata (chroma_rdata[3])
  );

  // Follow the read through the macros
  logic    macro_read;
  logic    macro_mc;
  logic    macro_chroma;
  logic    macro_row;
  replay_t [1:0] macro_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= luma_read || chroma_busy;
    end
  end

  always_ff @(posedge clk) begin
    macro_mc     <= !rep_issue;
    macro_chroma <= chroma_busy;
    macro_row    <= chroma_row;
    for (int f = 0; f < 2; f++) begin
      macro_replay[f] <= chroma_busy ? chroma_read_place[f].replay : luma_place[f].replay;
    end
  end

  // Index each sample in its two words, replaying the border
  logic [4:0] macro_index [2][BAND_RD_SAMPLES];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int i = 0; i < BAND_RD_SAMPLES; i++) begin
        logic signed [5:0] column;
        if (macro_chroma) begin
          column = 6'(i / 2) + 6'(macro_replay[f].offset);
          if (column < 0) begin
            column = '0;
          end else if (column > 6'sd4) begin
            column = 6'sd4;
          end
          macro_index[f][i] = 5'(macro_replay[f].shift) + 5'({column[3:0], 1'b0}) + 5'(i % 2);
        end else begin
          column = 6'(i) + 6'(macro_replay[f].offset);
          if (column < 0) begin
            column = '0;
          end else if (column > 6'sd9) begin
            column = 6'sd9;
          end
          macro_index[f][i] = 5'(macro_replay[f].shift) + 5'(column);
        end
      end
    end
  end

  // Capture the macro outputs
  logic [119:0] luma_capture [8];
  logic [119:0] chroma_capture [4];
  logic         capture_read;
  logic         capture_mc;
  logic         capture_chroma;
  logic         capture_row;
  logic [4:0]   capture_index [2][BAND_RD_SAMPLES];
  // Each frame's pair bits are one packed word, indexed by window row: the RTL reader packs an unpacked
  // inner dimension with its first element at the top, where synthesis names each bit after its element.
  logic [1:0]   capture_pair [2];
  logic         capture_first [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_read <= 1'b0;
    end else begin
      capture_read <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read && !macro_chroma) begin
      for (int m = 0; m < 8; m++) begin
        luma_capture[m] <= luma_rdata[m][119:0];
      end
    end
    if (macro_read && macro_chroma) begin
      for (int m = 0; m < 4; m++) begin
        chroma_capture[m] <= chroma_rdata[m][119:0];
      end
    end
    capture_mc     <= macro_mc;
    capture_chroma <= macro_chroma;
    capture_row    <= macro_row;
    capture_index       <= macro_index;
    for (int f = 0; f < 2; f++) begin
      capture_first[f] <= macro_replay[f].first_odd;
      for (int r = 0; r < 2; r++) begin
        capture_pair[f][r] <= macro_replay[f].odd ^ macro_replay[f].row_select[r];
      end
    end
  end

  // Select the window rows; a chroma row goes through row 0 of its frame
  sample_t replay_row [2][2][BAND_RD_SAMPLES];

  for (genvar f = 0; f < 2; f++) begin : g_replay
    for (genvar r = 0; r < 2; r++) begin : g_row
      logic [119:0] low_word;
      logic [119:0] high_word;

      always_comb begin
        if (r == 0 && capture_chroma) begin
          low_word  = chroma_capture[2 * f + 32'(capture_first[f])];
          high_word = chroma_capture[2 * f + 32'(!capture_first[f])];
        end else begin
          low_word  = luma_capture[4 * f + 2 * 32'(capture_pair[f][r]) + 32'(capture_first[f])];
          high_word = luma_capture[4 * f + 2 * 32'(capture_pair[f][r]) + 32'(!capture_first[f])];
        end
      end

      frc_band_row u_row (
        .low_word  (low_word),
        .high_word (high_word),
        .index     (capture_index[f]),
        .row       (replay_row[f][r])
      );
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_data_valid <= 1'b0;
      mc_data_valid  <= 1'b0;
    end else begin
      rep_data_valid <= capture_read && !capture_mc;
      mc_data_valid  <= capture_read && capture_mc && (!capture_chroma || capture_row);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_read && !capture_mc) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < BAND_RD_SAMPLES; i++) begin
          rep_data.p0[r][i] <= replay_row[0][r][i];
          rep_data.p1[r][i] <= replay_row[1][r][i];
        end
      end
    end
    if (capture_read && capture_mc && !capture_chroma) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < BAND_RD_SAMPLES; i++) begin
          mc_data.p0[r][i] <= replay_row[0][r][i];
          mc_data.p1[r][i] <= replay_row[1][r][i];
        end
      end
    end else if (capture_read && capture_chroma) begin
      for (int i = 0; i < BAND_RD_SAMPLES; i++) begin
        mc_data.p0[capture_row][i] <= replay_row[0][0][i];
        mc_data.p1[capture_row][i] <= replay_row[1][0][i];
      end
    end
  end

  // Track the line that each chunk of four words holds, for the checks below
  typedef struct packed {
    logic        valid;
    logic [2:0]  context_id;
    logic [11:0] line;
    logic [3:0]  words;
  } chunk_tag_t;

  chunk_tag_t luma_tags [2][2][17][7];
  chunk_tag_t chroma_tags [2][17][7];

  // Find whether a live block reads a line between two band columns
  function automatic logic live_needs(input logic chroma, input int line, input int left, input int right);
    if (!live_valid) begin
      return 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      int row;
      int first_col;
      int last_col;
      int top;
      int bottom;
      row = int'(live_first_row) + k;
      if (row <= int'(live_last_row)) begin
        first_col = (k == 0) ? int'(live_first_col) : 0;
        last_col  = (row == int'(live_last_row)) ? int'(live_last_col) : int'(pic_cols) - 1;
        top       = chroma ? 4 * row - 6 : 8 * row - 12;
        bottom    = chroma ? 4 * row + 10 : 8 * row + 20;
        if (line >= top && line <= bottom && right >= 8 * first_col &&
            left <= 8 * last_col + (chroma ? 73 : 72)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Check that every sample of a window that a live block reads is resident
  function automatic logic window_resident(input band_req_t req);
    int width_now;
    int height_now;
    int origin;
    width_now  = int'(pic_width);
    height_now = int'(pic_height);
    origin     = 256 * int'(stripe) - 32;
    for (int f = 0; f < 2; f++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < BAND_RD_SAMPLES; i++) begin
          int         x;
          int         y;
          int         column;
          int         word_index;
          chunk_tag_t tag;
          x = (f == 0) ? int'(req.x0) : int'(req.x1);
          y = ((f == 0) ? int'(req.y0) : int'(req.y1)) + r;
          if (!req.chroma) begin
            x = x + i;
            x = (x < 0) ? 0 : (x > width_now - 1) ? width_now - 1 : x;
            y = (y < 0) ? 0 : (y > height_now - 1) ? height_now - 1 : y;
            column = x - origin;
          end else begin
            x = x + i / 2;
            x = (x < 0) ? 0 : (x > width_now / 2 - 1) ? width_now / 2 - 1 : x;
            y = (y < 0) ? 0 : (y > height_now / 2 - 1) ? height_now / 2 - 1 : y;
            column = 2 * (x - origin / 2) + i % 2;
          end
          if (live_needs(req.chroma, y, column, column)) begin
            word_index = column / 12;
            tag = req.chroma ? chroma_tags[f][y % 17][word_index / 4] :
                               luma_tags[f][y % 2][(y / 2) % 17][word_index / 4];
            if (!tag.valid || tag.context_id != rd_context || int'(tag.line) != y ||
                !tag.words[word_index % 4]) begin
              return 1'b0;
            end
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // Check that a write does not remove a line that a live block reads
  function automatic logic refill_safe();
    logic        valid;
    logic [2:0]  context_id;
    logic [11:0] line;
    logic [2:0]  chunk;
    chunk = first.word[4:2];
    if (first.chroma) begin
      valid      = chroma_tags[first.frame][first.slot][chunk].valid;
      context_id = chroma_tags[first.frame][first.slot][chunk].context_id;
      line       = chroma_tags[first.frame][first.slot][chunk].line;
    end else begin
      valid      = luma_tags[first.frame][first.odd][first.slot][chunk].valid;
      context_id = luma_tags[first.frame][first.odd][first.slot][chunk].context_id;
      line       = luma_tags[first.frame][first.odd][first.slot][chunk].line;
    end
    if (!valid || (context_id == first.context_id && line == first.line)) begin
      return 1'b1;
    end
    return context_id != rd_context ||
           !live_needs(first.chroma, int'(line), 48 * int'(chunk), 48 * int'(chunk) + 47);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < 2; f++) begin
        for (int s = 0; s < 17; s++) begin
          for (int c = 0; c < 7; c++) begin
            luma_tags[f][0][s][c].valid <= 1'b0;
            luma_tags[f][1][s][c].valid <= 1'b0;
            chroma_tags[f][s][c].valid  <= 1'b0;
          end
        end
      end
    end else if (write_luma || write_chroma) begin
      chunk_tag_t tag;
      logic [2:0] chunk;
      chunk = first.word[4:2];
      tag   = first.chroma ? chroma_tags[first.frame][first.slot][chunk] :
                             luma_tags[first.frame][first.odd][first.slot][chunk];
      if (!tag.valid || tag.context_id != first.context_id || tag.line != first.line) begin
        tag.words = '0;
      end
      tag.valid      = 1'b1;
      tag.context_id = first.context_id;
      tag.line       = first.line;
      tag.words[first.word[1:0]] = 1'b1;
      if (queue_pop == 2'd2) begin
        tag.words[second.word[1:0]] = 1'b1;
      end
      if (first.chroma) begin
        chroma_tags[first.frame][first.slot][chunk] <= tag;
      end else begin
        luma_tags[first.frame][first.odd][first.slot][chunk] <= tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!rep_valid || !rep_req.chroma) else $error("frc_band: chroma read on the repair port");
      assert (!rep_valid || window_resident(rep_req))
        else $error("frc_band: repair read of a sample that is not resident");
      assert (!(mc_valid && mc_ready) || window_resident(mc_req))
        else $error("frc_band: compensator read of a sample that is not resident");
      assert (queue_pop != 2'd2 || (second.line == first.line && second.context_id == first.context_id))
        else $error("frc_band: paired words of two lines");
      assert (!(write_luma || write_chroma) || refill_safe())
        else $error("frc_band: refill overwrites a line that a live block reads");
    end
  end

endmodule
