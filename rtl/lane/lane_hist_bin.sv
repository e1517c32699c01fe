// ------------------------------------------------------------------
// lane_hist_bin.sv
// Amplitude and crossing bins of one slot
// ------------------------------------------------------------------

module lane_hist_bin (
  input  logic [11:0] cur,
  input  logic [11:0] prev,
  output logic [6:0]  amp_word,
  output logic        amp_half,
  output logic        crossing,
  output logic [5:0]  cross_word,
  output logic        cross_half
);

  // Amplitude
  assign amp_word = cur[11:5];
  assign amp_half = cur[4];

  // Crossing
  logic [11:0] rise;
  logic [11:0] fall;
  logic [11:0] magnitude;
  logic [7:0]  coarse;
  logic [6:0]  cross_bin;

  assign crossing = cur[11] ^ prev[11];

  // The signs differ on a crossing, so the difference is 1 to 4095 and fits 12 bits unsigned.
  assign rise      = cur - prev;
  assign fall      = prev - cur;
  assign magnitude = cur[11] ? fall : rise;

  assign coarse    = 8'(magnitude >> 4);
  assign cross_bin = coarse[7] ? 7'd127 : coarse[6:0];

  assign cross_word = cross_bin[6:1];
  assign cross_half = cross_bin[0];

endmodule
