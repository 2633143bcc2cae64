// Band window locator

module frc_band_locate
  import frc_pkg::*;
(
  input  logic                      chroma,
  input  logic signed [COORD_W-1:0] x,
  input  logic signed [COORD_W-1:0] y,

  // Bounds of the current stripe in the requested plane
  input  logic signed [COORD_W-1:0] low,
  input  logic signed [COORD_W-1:0] high,
  input  logic [4:0]                origin_step,
  input  logic [8:0]                rel_low,
  input  logic [8:0]                rel_high,
  input  logic [11:0]               top,
  input  logic [4:0]                top_slot,
  input  logic [4:0]                top_slot_next,

  // Macro addresses in word columns 0 and 1, in the base slot (luma odd row, chroma row y)
  // and the next slot (luma even row, chroma row y + 1)
  output logic [1:0][7:0]           addr_base,
  output logic [1:0][7:0]           addr_next,
  output logic                      first_odd,
  output logic [3:0]                shift,
  output logic signed [4:0]         offset,
  output logic                      odd,

  // Row r of the window takes the next row when bit r is set, else the base row
  output logic [1:0]                row_select
);

  // Split a band column into {half address in word column 0, in column 1, column of the first word, sample}
  function automatic logic [12:0] split_column(input logic chroma_plane, input logic [8:0] rel);
    logic [6:0]  quad;
    logic [1:0]  low_bits;
    logic [12:0] result;
    quad     = chroma_plane ? rel[7:1] : rel[8:2];
    low_bits = chroma_plane ? {rel[0], 1'b0} : rel[1:0];
    result   = '0;
    for (int n = 0; n < 84; n++) begin
      if (quad == 7'(n)) begin
        result = {4'((n / 3 + 1) / 2), 4'(n / 6), 1'((n / 3) % 2), 2'(n % 3), 2'b00};
      end
    end
    result[1:0] = low_bits;
    return result;
  endfunction

  // Place slot 16 in the two spare words of slots 0 to 6
  function automatic logic [7:0] macro_addr(input logic [4:0] slot, input logic [3:0] half);
    return slot[4] ? {1'b0, half[3:1], 3'b111, half[0]} : {slot[3:0], half};
  endfunction

  // Limit the border replay offset to the window width
  function automatic logic signed [4:0] saturate(input logic signed [COORD_W:0] value);
    if (value < -(COORD_W+1)'(10)) begin
      return -5'sd10;
    end else if (value > (COORD_W+1)'(10)) begin
      return 5'sd10;
    end
    return value[4:0];
  endfunction

  // Clamp the column into the band
  logic signed [COORD_W:0] below_by;
  logic signed [COORD_W:0] above_by;
  logic [8:0]              from_origin;
  logic                    left_out;
  logic                    right_out;
  logic [12:0]             word;

  always_comb begin
    below_by    = (COORD_W+1)'(x) - (COORD_W+1)'(low);
    above_by    = (COORD_W+1)'(x) - (COORD_W+1)'(high);
    from_origin = chroma ? {x[8:4] + origin_step, x[3:0]} : {x[8:5] + origin_step[3:0], x[4:0]};
    left_out    = below_by < 0;
    right_out   = above_by > 0;
    if (left_out) begin
      word   = split_column(chroma, rel_low);
      offset = saturate(below_by);
    end else if (right_out) begin
      word   = split_column(chroma, rel_high);
      offset = saturate(above_by);
    end else begin
      word   = split_column(chroma, from_origin);
      offset = '0;
    end
    shift     = {word[3:2], 2'b00} + {2'b00, word[1:0]};
    first_odd = word[4];
  end

  // Clamp the first row and find the ring slots of its two rows
  logic [10:0] line_index;
  logic        top_out;
  logic        bottom_out;
  logic [4:0]  ring_base;
  logic [4:0]  ring_next;
  logic [4:0]  slot_base;
  logic [4:0]  slot_next;

  assign line_index = chroma ? y[10:0] : y[11:1];

  frc_band_ring u_ring_base (
    .value (line_index),
    .carry (1'b0),
    .slot  (ring_base)
  );

  frc_band_ring u_ring_next (
    .value (line_index),
    .carry (chroma || y[0]),
    .slot  (ring_next)
  );

  always_comb begin
    top_out    = y < 0;
    bottom_out = !top_out && (y > $signed({2'b00, top}));
    if (top_out) begin
      slot_base = '0;
      slot_next = chroma ? 5'd1 : 5'd0;
    end else if (bottom_out) begin
      slot_base = top_slot;
      slot_next = chroma ? top_slot_next : top_slot;
    end else begin
      slot_base = ring_base;
      slot_next = ring_next;
    end
    odd        = !chroma && !top_out && !bottom_out && y[0];
    row_select = {!top_out, bottom_out};
  end

  // Form the macro addresses
  always_comb begin
    addr_base[0] = macro_addr(slot_base, word[12:9]);
    addr_base[1] = macro_addr(slot_base, word[8:5]);
    addr_next[0] = macro_addr(slot_next, word[12:9]);
    addr_next[1] = macro_addr(slot_next, word[8:5]);
  end

endmodule
