// Band window row select

module frc_band_row
  import frc_pkg::*;
(
  input  logic [119:0] low_word,
  input  logic [119:0] high_word,
  input  logic [4:0]   index [BAND_RD_SAMPLES],
  output sample_t      row [BAND_RD_SAMPLES]
);

  // The first sample lies in the low word, so only 9 samples of the high word are reachable
  sample_t span [21];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      span[i] = low_word[10*i +: 10];
    end
    for (int i = 0; i < 9; i++) begin
      span[12 + i] = high_word[10*i +: 10];
    end
    for (int i = 0; i < BAND_RD_SAMPLES; i++) begin
      row[i] = span[index[i]];
    end
  end

endmodule
