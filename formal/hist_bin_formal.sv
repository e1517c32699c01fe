// ------------------------------------------------------------------
// hist_bin_formal.sv
// Formal check of the bin computation against the formula
// ------------------------------------------------------------------

module hist_bin_formal (
  input logic [11:0] cur,
  input logic [11:0] prev
);

  logic [6:0] amp_word;
  logic       amp_half;
  logic       crossing;
  logic [5:0] cross_word;
  logic       cross_half;

  lane_hist_bin dut (
    .cur        (cur),
    .prev       (prev),
    .amp_word   (amp_word),
    .amp_half   (amp_half),
    .crossing   (crossing),
    .cross_word (cross_word),
    .cross_half (cross_half)
  );

  // Formula with a wide signed difference
  logic signed [15:0] difference;
  logic        [15:0] magnitude;
  logic        [15:0] shifted;
  logic        [6:0]  bin;

  always_comb begin
    difference = 16'(signed'(cur)) - 16'(signed'(prev));
    magnitude  = (difference < 0) ? 16'(-difference) : 16'(difference);
    shifted    = magnitude >> 4;
    bin        = (shifted > 16'd127) ? 7'd127 : 7'(shifted);
  end

  always_comb begin
    assert ({amp_word, amp_half} == cur[11:4]);
    assert (crossing == (cur[11] != prev[11]));
    if (crossing)
      assert ({cross_word, cross_half} == bin);
  end

endmodule
