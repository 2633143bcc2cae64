// SAD lane

module frc_sad
  import frc_pkg::*;
#(
  parameter int TAG_W = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ctl_valid,
  input  logic             ctl_first,
  input  logic             ctl_last,
  input  logic [1:0]       ctl_fx0,
  input  logic [1:0]       ctl_fy0,
  input  logic [1:0]       ctl_fx1,
  input  logic [1:0]       ctl_fy1,
  input  logic             ctl_ox0,
  input  logic             ctl_oy0,
  input  logic             ctl_ox1,
  input  logic             ctl_oy1,
  input  logic [TAG_W-1:0] ctl_tag,
  input  band_data_t       in_data,
  output logic             out_valid,
  output logic [15:0]      out_sad,
  output logic [TAG_W-1:0] out_tag,
  output logic             busy
);

  // Weighted pair (4 - f) a + f b with shifts and adds, f given one-hot
  function automatic logic [11:0] blend_h(logic [9:0] a, logic [9:0] b, logic [3:0] f);
    logic [11:0] term_a;
    logic [11:0] term_b;
    logic [11:0] term_c;
    term_a = ({12{f[0]}} & {a, 2'b00}) | ({12{f[1] | f[2]}} & {1'b0, a, 1'b0}) | ({12{f[3]}} & {2'b00, a});
    term_b = ({12{f[1]}} & {2'b00, a}) | ({12{f[2] | f[3]}} & {1'b0, b, 1'b0});
    term_c = {12{f[1] | f[3]}} & {2'b00, b};

    // Add 2 to each row so that the column pass rounds by 8
    return term_a + term_b + term_c + 12'd2;
  endfunction

  function automatic logic [9:0] blend_v(logic [11:0] a, logic [11:0] b, logic [3:0] f);
    logic [13:0] term_a;
    logic [13:0] term_b;
    logic [13:0] term_c;
    logic [13:0] total;
    term_a = ({14{f[0]}} & {a, 2'b00}) | ({14{f[1] | f[2]}} & {1'b0, a, 1'b0}) | ({14{f[3]}} & {2'b00, a});
    term_b = ({14{f[1]}} & {2'b00, a}) | ({14{f[2] | f[3]}} & {1'b0, b, 1'b0});
    term_c = {14{f[1] | f[3]}} & {2'b00, b};
    total = term_a + term_b + term_c;
    return total[13:4];
  endfunction

  function automatic logic [3:0] one_hot(logic [1:0] f);
    return 4'b0001 << f;
  endfunction

  // Register the controls one-hot, so that the wide selects start at a flip-flop
  logic             in_valid;
  logic             in_first;
  logic             in_last;
  logic [3:0]       in_fx0;
  logic [3:0]       in_fy0;
  logic [3:0]       in_fx1;
  logic [3:0]       in_fy1;
  logic             in_ox0;
  logic             in_oy0;
  logic             in_ox1;
  logic             in_oy1;
  logic [TAG_W-1:0] in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ctl_valid;
    end
  end

  if (HOLD_IDLE_DATA) begin : g_hold_control
    always_ff @(posedge clk) begin
      if (ctl_valid) begin
        in_first <= ctl_first;
        in_last  <= ctl_last;
        in_fx0   <= one_hot(ctl_fx0);
        in_fy0   <= one_hot(ctl_fy0);
        in_fx1   <= one_hot(ctl_fx1);
        in_fy1   <= one_hot(ctl_fy1);
        in_ox0   <= ctl_ox0;
        in_oy0   <= ctl_oy0;
        in_ox1   <= ctl_ox1;
        in_oy1   <= ctl_oy1;
        in_tag   <= ctl_tag;
      end
    end
  end else begin : g_free_control
    always_ff @(posedge clk) begin
      in_first <= ctl_first;
      in_last  <= ctl_last;
      in_fx0   <= one_hot(ctl_fx0);
      in_fy0   <= one_hot(ctl_fy0);
      in_fx1   <= one_hot(ctl_fx1);
      in_fy1   <= one_hot(ctl_fy1);
      in_ox0   <= ctl_ox0;
      in_oy0   <= ctl_oy0;
      in_ox1   <= ctl_ox1;
      in_oy1   <= ctl_oy1;
      in_tag   <= ctl_tag;
    end
  end

  // Row interpolation
  logic                          s1_valid;
  logic                          s1_first;
  logic                          s1_last;
  logic [3:0]                    s1_fy0;
  logic [3:0]                    s1_fy1;
  logic                          s1_oy0;
  logic                          s1_oy1;
  logic [TAG_W-1:0]              s1_tag;
  logic [1:0][1:0][7:0][11:0]    s1_h;
  logic [1:0][7:0][11:0]         row_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // A window shared by several candidates starts up to one sample to the left
  if (HOLD_IDLE_DATA) begin : g_hold_row
    always_ff @(posedge clk) begin
      if (in_valid) begin
        s1_first <= in_first;
        s1_last  <= in_last;
        s1_fy0   <= in_fy0;
        s1_fy1   <= in_fy1;
        s1_oy0   <= in_oy0;
        s1_oy1   <= in_oy1;
        s1_tag   <= in_tag;
        for (int r = 0; r < 2; r++) begin
          for (int j = 0; j < 8; j++) begin
            s1_h[0][r][j] <= in_ox0 ? blend_h(in_data.p0[r][j+1], in_data.p0[r][j+2], in_fx0)
                                    : blend_h(in_data.p0[r][j], in_data.p0[r][j+1], in_fx0);
            s1_h[1][r][j] <= in_ox1 ? blend_h(in_data.p1[r][j+1], in_data.p1[r][j+2], in_fx1)
                                    : blend_h(in_data.p1[r][j], in_data.p1[r][j+1], in_fx1);
          end
        end
      end
    end
  end else begin : g_free_row
    always_ff @(posedge clk) begin
      s1_first <= in_first;
      s1_last  <= in_last;
      s1_fy0   <= in_fy0;
      s1_fy1   <= in_fy1;
      s1_oy0   <= in_oy0;
      s1_oy1   <= in_oy1;
      s1_tag   <= in_tag;
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < 8; j++) begin
          s1_h[0][r][j] <= in_ox0 ? blend_h(in_data.p0[r][j+1], in_data.p0[r][j+2], in_fx0)
                                  : blend_h(in_data.p0[r][j], in_data.p0[r][j+1], in_fx0);
          s1_h[1][r][j] <= in_ox1 ? blend_h(in_data.p1[r][j+1], in_data.p1[r][j+2], in_fx1)
                                  : blend_h(in_data.p1[r][j], in_data.p1[r][j+1], in_fx1);
        end
      end
    end
  end

  // Keep the lower row of the last beat for the row pair that spans two beats
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      row_prev[0] <= s1_h[0][1];
      row_prev[1] <= s1_h[1][1];
    end
  end

  // Column interpolation
  logic                          s2_valid;
  logic                          s2_first;
  logic                          s2_last;
  logic [TAG_W-1:0]              s2_tag;
  logic                          s2_oy0;
  logic                          s2_oy1;
  logic [1:0][1:0][7:0][9:0]     s2_pel;
  logic [1:0][7:0][9:0]          pel_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  if (HOLD_IDLE_DATA) begin : g_hold_column
    always_ff @(posedge clk) begin
      if (s1_valid) begin
        s2_first <= s1_first;
        s2_last  <= s1_last;
        s2_tag   <= s1_tag;
        s2_oy0   <= s1_oy0;
        s2_oy1   <= s1_oy1;
        for (int j = 0; j < 8; j++) begin
          s2_pel[0][0][j] <= blend_v(row_prev[0][j], s1_h[0][0][j], s1_fy0);
          s2_pel[0][1][j] <= blend_v(s1_h[0][0][j], s1_h[0][1][j], s1_fy0);
          s2_pel[1][0][j] <= blend_v(row_prev[1][j], s1_h[1][0][j], s1_fy1);
          s2_pel[1][1][j] <= blend_v(s1_h[1][0][j], s1_h[1][1][j], s1_fy1);
        end
      end
    end
  end else begin : g_free_column
    always_ff @(posedge clk) begin
      s2_first <= s1_first;
      s2_last  <= s1_last;
      s2_tag   <= s1_tag;
      s2_oy0   <= s1_oy0;
      s2_oy1   <= s1_oy1;
      for (int j = 0; j < 8; j++) begin
        s2_pel[0][0][j] <= blend_v(row_prev[0][j], s1_h[0][0][j], s1_fy0);
        s2_pel[0][1][j] <= blend_v(s1_h[0][0][j], s1_h[0][1][j], s1_fy0);
        s2_pel[1][0][j] <= blend_v(row_prev[1][j], s1_h[1][0][j], s1_fy1);
        s2_pel[1][1][j] <= blend_v(s1_h[1][0][j], s1_h[1][1][j], s1_fy1);
      end
    end
  end

  // Keep the lower output row of the last beat
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      pel_prev[0] <= s2_pel[0][1];
      pel_prev[1] <= s2_pel[1][1];
    end
  end

  // A frame whose window starts one row lower than the other's gives its rows a beat later,
  // so the other frame's rows are taken one row late to pair them.
  logic                  late;
  logic                  keep_upper;
  logic                  keep_lower;
  logic [1:0][7:0][9:0]  pel_upper;
  logic [1:0][7:0][9:0]  pel_lower;

  assign late       = s2_oy0 || s2_oy1;
  assign keep_upper = !s2_first;
  assign keep_lower = late ? !s2_first : !s2_last;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (late && !(f == 0 ? s2_oy0 : s2_oy1)) begin
        pel_upper[f] = pel_prev[f];
        pel_lower[f] = s2_pel[f][0];
      end else begin
        pel_upper[f] = s2_pel[f][0];
        pel_lower[f] = s2_pel[f][1];
      end
    end
  end

  // Absolute differences; rows outside the block count zero
  logic                      s3_valid;
  logic                      s3_first;
  logic                      s3_last;
  logic [TAG_W-1:0]          s3_tag;
  logic [1:0][7:0][9:0]      s3_diff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  if (HOLD_IDLE_DATA) begin : g_hold_difference
    always_ff @(posedge clk) begin
      if (s2_valid) begin
        s3_first <= s2_first;
        s3_last  <= s2_last;
        s3_tag   <= s2_tag;
        for (int j = 0; j < 8; j++) begin
          if (!keep_upper) begin
            s3_diff[0][j] <= '0;
          end else if (pel_upper[0][j] > pel_upper[1][j]) begin
            s3_diff[0][j] <= pel_upper[0][j] - pel_upper[1][j];
          end else begin
            s3_diff[0][j] <= pel_upper[1][j] - pel_upper[0][j];
          end
          if (!keep_lower) begin
            s3_diff[1][j] <= '0;
          end else if (pel_lower[0][j] > pel_lower[1][j]) begin
            s3_diff[1][j] <= pel_lower[0][j] - pel_lower[1][j];
          end else begin
            s3_diff[1][j] <= pel_lower[1][j] - pel_lower[0][j];
          end
        end
      end
    end
  end else begin : g_free_difference
    always_ff @(posedge clk) begin
      s3_first <= s2_first;
      s3_last  <= s2_last;
      s3_tag   <= s2_tag;
      for (int j = 0; j < 8; j++) begin
        if (!keep_upper) begin
          s3_diff[0][j] <= '0;
        end else if (pel_upper[0][j] > pel_upper[1][j]) begin
          s3_diff[0][j] <= pel_upper[0][j] - pel_upper[1][j];
        end else begin
          s3_diff[0][j] <= pel_upper[1][j] - pel_upper[0][j];
        end
        if (!keep_lower) begin
          s3_diff[1][j] <= '0;
        end else if (pel_lower[0][j] > pel_lower[1][j]) begin
          s3_diff[1][j] <= pel_lower[0][j] - pel_lower[1][j];
        end else begin
          s3_diff[1][j] <= pel_lower[1][j] - pel_lower[0][j];
        end
      end
    end
  end

  // Sum groups of four
  logic                  s4_valid;
  logic                  s4_first;
  logic                  s4_last;
  logic [TAG_W-1:0]      s4_tag;
  logic [3:0][11:0]      s4_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  if (HOLD_IDLE_DATA) begin : g_hold_part
    always_ff @(posedge clk) begin
      if (s3_valid) begin
        s4_first <= s3_first;
        s4_last  <= s3_last;
        s4_tag   <= s3_tag;
        for (int g = 0; g < 4; g++) begin
          s4_part[g] <= 12'(s3_diff[g/2][4*(g%2)])
                      + 12'(s3_diff[g/2][4*(g%2)+1])
                      + 12'(s3_diff[g/2][4*(g%2)+2])
                      + 12'(s3_diff[g/2][4*(g%2)+3]);
        end
      end
    end
  end else begin : g_free_part
    always_ff @(posedge clk) begin
      s4_first <= s3_first;
      s4_last  <= s3_last;
      s4_tag   <= s3_tag;
      for (int g = 0; g < 4; g++) begin
        s4_part[g] <= 12'(s3_diff[g/2][4*(g%2)])
                    + 12'(s3_diff[g/2][4*(g%2)+1])
                    + 12'(s3_diff[g/2][4*(g%2)+2])
                    + 12'(s3_diff[g/2][4*(g%2)+3]);
      end
    end
  end

  // Sum the beat
  logic                  s5_valid;
  logic                  s5_first;
  logic                  s5_last;
  logic [TAG_W-1:0]      s5_tag;
  logic [13:0]           s5_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  if (HOLD_IDLE_DATA) begin : g_hold_sum
    always_ff @(posedge clk) begin
      if (s4_valid) begin
        s5_first <= s4_first;
        s5_last  <= s4_last;
        s5_tag   <= s4_tag;
        s5_sum   <= 14'(s4_part[0]) + 14'(s4_part[1]) + 14'(s4_part[2]) + 14'(s4_part[3]);
      end
    end
  end else begin : g_free_sum
    always_ff @(posedge clk) begin
      s5_first <= s4_first;
      s5_last  <= s4_last;
      s5_tag   <= s4_tag;
      s5_sum   <= 14'(s4_part[0]) + 14'(s4_part[1]) + 14'(s4_part[2]) + 14'(s4_part[3]);
    end
  end

  // Accumulate the candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid && s5_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      out_tag <= s5_tag;
      if (s5_first) begin
        out_sad <= 16'(s5_sum);
      end else begin
        out_sad <= out_sad + 16'(s5_sum);
      end
    end
  end

  // Report a beat anywhere in the lane, for the lane's clock gate
  if (UNIT_CLOCK_GATE) begin : g_busy
    assign busy = in_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || out_valid;
  end else begin : g_idle
    assign busy = 1'b0;
  end

endmodule
