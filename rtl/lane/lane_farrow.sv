// ------------------------------------------------------------------
// lane_farrow.sv
// Cubic Farrow fractional delay for one slot
// ------------------------------------------------------------------

module lane_farrow #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic [TAPS-1:0][11:0] window,
  input  logic signed [9:0]     mu,
  output logic [11:0]           sample
);

  localparam int LOW         = -((TAPS - 1) / 2);
  localparam int GROUPS      = (TAPS + 1) / 2;
  localparam int WEIGHT_BITS = lane_farrow_pkg::WEIGHT_BITS;
  localparam int SCALE_BITS  = 12;
  localparam int VALUE_BITS  = 15;
  localparam int SUM_BITS    = VALUE_BITS + SCALE_BITS;

  // Digit of the non-adjacent form of value at bit index
  function automatic int signed_digit(input int value, input int index);
    int rest;
    int digit;
    rest  = value;
    digit = 0;
    for (int step = 0; step <= index; step++) begin
      digit = rest[0] ? 2 - (rest & 3) : 0;
      rest  = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  // Mirror tap with a weight of equal magnitude, or -1
  function automatic int partner(input int order, input int position);
    int mirror;
    int own;
    int other;
    mirror = -2 * LOW - position;
    if (mirror == position || mirror < 0 || mirror >= TAPS)
      return -1;
    own   = lane_farrow_pkg::weight(TAPS, order, position);
    other = lane_farrow_pkg::weight(TAPS, order, mirror);
    if (own == 0 || (own != other && own != -other))
      return -1;
    return mirror;
  endfunction

  // ------------------------------------------------------------------
  // Sub-filters, summed in groups of two taps
  // ------------------------------------------------------------------

  logic [3:0][GROUPS-1:0][SUM_BITS-1:0] group_sum;
  logic [3:0][GROUPS-1:0][SUM_BITS-1:0] group_q;

  for (genvar order = 0; order < 4; order++) begin : g_order
    logic [TAPS-1:0][SUM_BITS-1:0] product;

    for (genvar position = 0; position < TAPS; position++) begin : g_tap
      localparam int WEIGHT  = lane_farrow_pkg::weight(TAPS, order, position);
      localparam int PARTNER = partner(order, position);

      // A mirrored pair of equal magnitude is added or subtracted first
      // and multiplied once at the lower position.
      localparam int FACTOR  = PARTNER >= 0 && PARTNER < position ? 0 : WEIGHT;

      if (FACTOR == 0) begin : g_zero
        assign product[position] = '0;
      end else begin : g_multiply
        logic signed [12:0] operand;
        logic [WEIGHT_BITS:0][SUM_BITS-1:0] partial;

        if (PARTNER > position && lane_farrow_pkg::weight(TAPS, order, PARTNER) == WEIGHT) begin : g_sum
          assign operand = 13'(signed'(window[position])) + 13'(signed'(window[PARTNER]));
        end else if (PARTNER > position) begin : g_difference
          assign operand = 13'(signed'(window[position])) - 13'(signed'(window[PARTNER]));
        end else begin : g_single
          assign operand = 13'(signed'(window[position]));
        end

        // Constant multiply as signed-digit shift-add
        assign partial[0] = '0;
        for (genvar index = 0; index < WEIGHT_BITS; index++) begin : g_digit
          localparam int DIGIT = signed_digit(FACTOR, index);
          if (DIGIT > 0) begin : g_add
            assign partial[index + 1] = partial[index] + (SUM_BITS'(operand) << index);
          end else if (DIGIT < 0) begin : g_subtract
            assign partial[index + 1] = partial[index] - (SUM_BITS'(operand) << index);
          end else begin : g_skip
            assign partial[index + 1] = partial[index];
          end
        end
        assign product[position] = partial[WEIGHT_BITS];
      end
    end

    always_comb begin
      group_sum[order] = '0;
      for (int position = 0; position < TAPS; position++)
        group_sum[order][position / 2] = group_sum[order][position / 2] + product[position];
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
  end

  // ------------------------------------------------------------------
  // Sub-filter outputs
  // ------------------------------------------------------------------

  logic [3:0][VALUE_BITS-1:0] c_next;
  logic [3:0][VALUE_BITS-1:0] c;

  for (genvar order = 0; order < 4; order++) begin : g_total
    logic [SUM_BITS-1:0] total;

    always_comb begin
      total = '0;
      for (int group = 0; group < GROUPS; group++)
        total = total + group_q[order][group];
    end

    assign c_next[order] = total[SUM_BITS-1:SCALE_BITS];
  end

  always_ff @(posedge clk) begin
    c <= c_next;
  end

  // ------------------------------------------------------------------
  // Horner evaluation in mu
  // ------------------------------------------------------------------

  // The next coefficient enters above the ten fraction bits, so each
  // stage is a single multiply-accumulate.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [VALUE_BITS+9:0] sum3;
  logic signed [VALUE_BITS+9:0] sum2;
  logic signed [VALUE_BITS+9:0] sum1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [VALUE_BITS-1:0] p2;
  logic signed [VALUE_BITS-1:0] p1;
  logic signed [VALUE_BITS-1:0] p0;
  logic        [VALUE_BITS-1:0] c1_delayed;
  logic        [VALUE_BITS-1:0] c0_delayed;
  logic        [VALUE_BITS-1:0] c0_delayed_twice;

  assign sum3 = signed'({c[2], 10'b0}) + signed'(c[3]) * mu;

  always_ff @(posedge clk) begin
    p2         <= sum3[VALUE_BITS+9:10];
    c1_delayed <= c[1];
    c0_delayed <= c[0];
  end

  assign sum2 = signed'({c1_delayed, 10'b0}) + p2 * mu;

  always_ff @(posedge clk) begin
    p1               <= sum2[VALUE_BITS+9:10];
    c0_delayed_twice <= c0_delayed;
  end

  assign sum1 = signed'({c0_delayed_twice, 10'b0}) + p1 * mu;

  always_ff @(posedge clk) begin
    p0 <= sum1[VALUE_BITS+9:10];
  end

  // Saturate to 12 bits
  logic in_range;

  assign in_range = p0[14:11] == 4'b0000 || p0[14:11] == 4'b1111;
  assign sample   = in_range ? p0[11:0] : {p0[14], {11{!p0[14]}}};

endmodule
