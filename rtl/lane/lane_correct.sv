// ------------------------------------------------------------------
// lane_correct.sv
// Offset and gain correction of one sample
// ------------------------------------------------------------------

module lane_correct (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [11:0] offset,
  input  logic [13:0] gain,
  output logic [11:0] corrected
);

  // ------------------------------------------------------------------
  // Offset removal
  // ------------------------------------------------------------------

  logic signed [14:0] difference;

  always_ff @(posedge clk) begin
    difference <= {sample[11], sample, 2'b00} - {{3{offset[11]}}, offset};
  end

  // ------------------------------------------------------------------
  // Gain, split at bit 7
  // ------------------------------------------------------------------

  // The rounding constant goes into the low product, whose bits below 7
  // are then dropped because they never carry into the upper product.
  logic signed [21:0] upper_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] lower_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] upper_product;
  logic signed [14:0] lower_product;

  assign upper_full = difference * signed'({1'b0, gain[13:7]});
  assign lower_full = difference * signed'({1'b0, gain[6:0]}) + 22'sd16384;

  always_ff @(posedge clk) begin
    upper_product <= upper_full;
    lower_product <= lower_full[21:7];
  end

  // ------------------------------------------------------------------
  // Sum, scale and saturate
  // ------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0] scaled;

  assign total  = upper_product + 22'(lower_product);
  assign scaled = total[21:8];

  always_ff @(posedge clk) begin
    if (scaled[13:11] == 3'b000 || scaled[13:11] == 3'b111)
      corrected <= scaled[11:0];
    else if (scaled[13])
      corrected <= 12'h800;
    else
      corrected <= 12'h7ff;
  end

endmodule
