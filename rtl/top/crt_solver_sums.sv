// ------------------------------------------------------------------
// crt_solver_sums.sv
// Per-lane histogram sums accumulated from the sweep
// ------------------------------------------------------------------
module crt_solver_sums (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rd_valid,
  input  logic [2:0]      rd_lane,
  input  logic [6:0]      rd_word,
  input  logic [63:0]     rd_am0,
  input  logic [63:0]     rd_am1,
  input  logic [63:0]     rd_cm0,
  input  logic [63:0]     rd_cm1,
  output logic            pending,
  output logic [8*33-1:0] lane_acount,
  output logic [8*42-1:0] lane_asum,
  output logic [8*41-1:0] lane_msum,
  output logic [8*33-1:0] lane_xcount,
  output logic [8*40-1:0] lane_xsum
);

  // ------------------------------------------------------------------
  // Stage 1: slot pairs
  // ------------------------------------------------------------------
  // A word holds bins {word, 0} in its low half and {word, 1} in its high
  // half. Crossing words above 63 do not exist and count as zero.
  logic        pair_valid;
  logic [2:0]  pair_lane;
  logic [6:0]  pair_word;
  logic [32:0] amp_low;
  logic [32:0] amp_high;
  logic [32:0] cross_low;
  logic [32:0] cross_high;
  logic        cross_present;

  assign cross_present = !rd_word[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_lane  <= rd_lane;
    pair_word  <= rd_word;
    amp_low    <= {1'b0, rd_am0[31:0]} + {1'b0, rd_am1[31:0]};
    amp_high   <= {1'b0, rd_am0[63:32]} + {1'b0, rd_am1[63:32]};
    cross_low  <= cross_present ? {1'b0, rd_cm0[31:0]} + {1'b0, rd_cm1[31:0]} : '0;
    cross_high <= cross_present ? {1'b0, rd_cm0[63:32]} + {1'b0, rd_cm1[63:32]} : '0;
  end

  // ------------------------------------------------------------------
  // Stage 2: word counts and odd parts
  // ------------------------------------------------------------------
  // Bin 2w+h has the value 4 sw + 2h + 1, so a word adds 4 sw N plus
  // low + 3 high (sw is w read as a signed 7-bit number).
  logic        word_valid;
  logic [2:0]  word_lane;
  logic        word_first;
  logic        word_negative;
  logic        word_middle;
  logic        word_last;
  logic [33:0] amp_count;
  logic [34:0] amp_odd;
  logic [33:0] cross_count;
  logic [32:0] cross_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_lane     <= pair_lane;
    word_first    <= pair_word == 7'd0;
    word_negative <= pair_word[6];
    word_middle   <= pair_word == 7'd63;
    word_last     <= pair_word == 7'd127;
    amp_count     <= {1'b0, amp_low} + {1'b0, amp_high};
    amp_odd       <= {2'b00, amp_low} + {1'b0, amp_high, 1'b0} + {2'b00, amp_high};
    cross_count   <= {1'b0, cross_low} + {1'b0, cross_high};
    cross_odd     <= cross_high;
  end

  // ------------------------------------------------------------------
  // Stage 3: prefix sums
  // ------------------------------------------------------------------
  // The weighted sums come from prefix sums in place of multipliers. With
  // C the count prefix and D the sum of C over words 0 to 127, the sum of
  // w N(w) is 128 C - D. This holds only because every lane delivers its
  // words 0 to 127 in order, each exactly once.
  //
  // Widths are the result widths less the constant shifts of stage 4, so
  // the results are exact modulo the result widths. The first word of a
  // lane is selected after the adders to keep its fanout off their path.
  logic [2:0]  prefix_lane;
  logic        prefix_middle;
  logic        prefix_last;
  logic [39:0] amp_prefix;
  logic [39:0] amp_prefix_sum;
  logic [41:0] asum_odd;
  logic [40:0] msum_odd;
  logic [38:0] cross_prefix;
  logic [38:0] cross_prefix_sum;
  logic [39:0] xsum_odd;
  logic [39:0] amp_word;
  logic [41:0] asum_odd_word;
  logic [40:0] msum_odd_word;
  logic [38:0] cross_word;
  logic [39:0] xsum_odd_word;

  assign amp_word      = {6'd0, amp_count};
  assign asum_odd_word = {7'd0, amp_odd};
  assign msum_odd_word = {6'd0, amp_odd};
  assign cross_word    = {5'd0, cross_count};
  assign xsum_odd_word = {7'd0, cross_odd};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_middle <= 1'b0;
      prefix_last   <= 1'b0;
    end else begin
      prefix_middle <= word_valid && word_middle;
      prefix_last   <= word_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      prefix_lane      <= word_lane;
      amp_prefix       <= word_first ? amp_word : amp_prefix + amp_word;
      amp_prefix_sum   <= word_first ? amp_word : amp_prefix_sum + amp_prefix + amp_word;
      asum_odd         <= word_first ? asum_odd_word : asum_odd + asum_odd_word;
      msum_odd         <= word_first ? msum_odd_word : word_negative ? msum_odd - msum_odd_word : msum_odd + msum_odd_word;
      cross_prefix     <= word_first ? cross_word : cross_prefix + cross_word;
      cross_prefix_sum <= word_first ? cross_word : cross_prefix_sum + cross_prefix + cross_word;
      xsum_odd         <= word_first ? xsum_odd_word : xsum_odd + xsum_odd_word;
    end
  end

  // C(63) and D(63) for the sign split of MSUM and ASUM
  logic [32:0] amp_prefix_half;
  logic [37:0] amp_prefix_sum_half;

  always_ff @(posedge clk) begin
    if (prefix_middle) begin
      amp_prefix_half     <= amp_prefix[32:0];
      amp_prefix_sum_half <= amp_prefix_sum[37:0];
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: lane sums
  // ------------------------------------------------------------------
  // ASUM = 512 C(63) - 4 D + asum_odd
  // MSUM = 4 D - 8 D(63) + msum_odd
  // XSUM = 256 X - 2 E + xsum_odd, with X and E the crossing prefixes
  logic [41:0] asum;
  logic [40:0] msum;
  logic [39:0] xsum;

  assign asum = {amp_prefix_half, 9'd0} - {amp_prefix_sum, 2'd0} + asum_odd;
  assign msum = {amp_prefix_sum[38:0], 2'd0} - {amp_prefix_sum_half, 3'd0} + msum_odd;
  assign xsum = {cross_prefix[31:0], 8'd0} - {cross_prefix_sum, 1'b0} + xsum_odd;

  for (genvar lane = 0; lane < 8; lane++) begin : g_store
    always_ff @(posedge clk) begin
      if (prefix_last && prefix_lane == 3'(lane)) begin
        lane_acount[33*lane +: 33] <= amp_prefix[32:0];
        lane_asum[42*lane +: 42]   <= asum;
        lane_msum[41*lane +: 41]   <= msum;
        lane_xcount[33*lane +: 33] <= cross_prefix[32:0];
        lane_xsum[40*lane +: 40]   <= xsum;
      end
    end
  end

  assign pending = pair_valid || word_valid || prefix_last;

endmodule
