// ------------------------------------------------------------------
// hist_engine_formal.sv
// Formal harness of the histogram engine, one chosen word
// ------------------------------------------------------------------

module hist_engine_formal #(
  parameter int ADDR_BITS = 7,
  parameter bit HELPERS   = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 count,
  input  logic [ADDR_BITS-1:0] bin_word,
  input  logic                 bin_half,
  input  logic                 sweep,
  input  logic                 clear,
  input  logic [ADDR_BITS-1:0] sweep_word,
  input  logic [63:0]          junk
);

  logic [ADDR_BITS-1:0] raddr;
  logic                 ren;
  logic [ADDR_BITS-1:0] waddr;
  logic                 wen;
  logic [31:0]          wdata;
  logic [1:0]           wmask;
  logic [63:0]          rdata;

  lane_hist_engine #(
    .ADDR_BITS (ADDR_BITS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (count),
    .bin_word   (bin_word),
    .bin_half   (bin_half),
    .sweep      (sweep),
    .clear      (clear),
    .sweep_word (sweep_word),
    .raddr      (raddr),
    .ren        (ren),
    .waddr      (waddr),
    .wen        (wen),
    .wdata      (wdata),
    .wmask      (wmask),
    .rdata      (rdata)
  );

  // ------------------------------------------------------------------
  // Memory, exact for the chosen word only
  // ------------------------------------------------------------------

  // Arbitrary at power-up, then held
  logic [ADDR_BITS-1:0] chosen;

  always_ff @(posedge clk)
    chosen <= chosen;

  logic [63:0] word;
  logic [63:0] word_written;

  function automatic logic [63:0] add_one(input logic [63:0] value, input logic half);
    if (half)
      return {value[63:32] + 32'd1, value[31:0]};
    return {value[63:32], value[31:0] + 32'd1};
  endfunction

  always_comb begin
    word_written = word;
    if (wen && waddr == chosen) begin
      if (wmask[0])
        word_written[31:0] = wdata;
      if (wmask[1])
        word_written[63:32] = wdata;
    end
  end

  // Other words, a read of the word written at the same edge, or no read return any value
  always_ff @(posedge clk) begin
    if (ren && raddr == chosen && !(wen && waddr == chosen))
      rdata <= word;
    else
      rdata <= junk;
    word <= word_written;
  end

  // ------------------------------------------------------------------
  // Request rules
  // ------------------------------------------------------------------

  logic reset_done = 1'b0;

  always_ff @(posedge clk)
    reset_done <= 1'b1;

  // Reset in the first cycle only
  always_comb begin
    if (!reset_done)
      assume (!rst_n);
    else
      assume (rst_n);
  end

  logic [3:1]           count_history = 3'b000;
  logic                 zero_last = 1'b0;
  logic [ADDR_BITS-1:0] zero_last_word;

  always_ff @(posedge clk) begin
    count_history  <= {count_history[2:1], count & rst_n};
    zero_last      <= (sweep | clear) & rst_n;
    zero_last_word <= sweep_word;
  end

  always_comb begin
    assume (!(count && (sweep || clear)));
    assume (!(sweep && clear));
    // Three idle cycles after count mode
    if (sweep || clear)
      assume (count_history == 3'b000);
    // Sweep data is X after a zero write of the same word one cycle earlier
    if (sweep && zero_last)
      assume (sweep_word != zero_last_word);
  end

  // ------------------------------------------------------------------
  // Reference in request order
  // ------------------------------------------------------------------

  logic [63:0] expected;
  logic [63:0] sweep_value;
  logic [63:0] sweep_value_d;
  logic        sweep_d = 1'b0;
  logic        sweep_dd = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected <= word_written;
    else if (count && bin_word == chosen)
      expected <= add_one(expected, bin_half);
    else if ((sweep || clear) && sweep_word == chosen)
      expected <= 64'd0;
    sweep_d       <= sweep & rst_n & (sweep_word == chosen);
    sweep_dd      <= sweep_d;
    sweep_value   <= expected;
    sweep_value_d <= sweep_value;
  end

  // Chosen word with every request in flight applied in order
  logic [63:0] projected;

  always_comb begin
    projected = word_written;
    if (dut.e2_count && dut.e2_addr == chosen)
      projected = add_one(projected, dut.e2_half);
    if (dut.e1_count && dut.e1_addr == chosen)
      projected = add_one(projected, dut.e1_half);
    if (dut.e0_count && raddr == chosen)
      projected = add_one(projected, dut.e0_half);
    if (dut.e0_zero && raddr == chosen)
      projected = 64'd0;
  end

  // W3 address and valid, kept here because the engine needs only the word
  logic                 w3_valid = 1'b0;
  logic [ADDR_BITS-1:0] w3_addr;

  always_ff @(posedge clk) begin
    w3_valid <= dut.w2_valid & rst_n;
    w3_addr  <= dut.w2_addr;
  end

  // ------------------------------------------------------------------
  // Properties
  // ------------------------------------------------------------------

  always_comb begin
    if (reset_done) begin
      // Main result
      assert (projected == expected);

      // Sweep data seen by the solver
      if (sweep_dd)
        assert (rdata == sweep_value_d);
    end

    if (reset_done && HELPERS) begin
      // Pipeline bookkeeping
      assert (dut.e0_count == count_history[1]);
      assert (dut.e1_count == count_history[2]);
      assert (dut.e2_count == count_history[3]);
      assert (dut.e0_zero == zero_last);
      assert (!(dut.e2_count && dut.e0_zero));
      if (sweep_d)
        assert (ren && raddr == chosen && word == sweep_value);

      // Forwarding state
      if (dut.e2_count) begin
        assert (dut.take_w1 == (wen && waddr == dut.e2_addr));
        assert (dut.take_w2 == (!dut.take_w1 && dut.w2_valid && dut.w2_addr == dut.e2_addr));
        assert (dut.take_w3 == (!dut.take_w1 && !dut.take_w2 && w3_valid && w3_addr == dut.e2_addr));
        assert (dut.take_memory == !(dut.take_w1 || dut.take_w2 || dut.take_w3));
      end
      if (wen && waddr == chosen)
        assert (dut.w1_word == word_written);
      if (dut.w2_valid && dut.w2_addr == chosen)
        assert (dut.w2_word == word);
      if (w3_valid && w3_addr == chosen && !(dut.w2_valid && dut.w2_addr == chosen))
        assert (dut.w3_word == word);
      if (dut.e1_count && dut.e1_addr == chosen && !(dut.w2_valid && dut.w2_addr == chosen))
        assert (rdata == word);
      if (dut.e2_count && dut.e2_addr == chosen && dut.take_memory)
        assert (dut.rdata_q == word);
      if (dut.e2_count && dut.e2_addr == chosen)
        assert (dut.current == word_written);
    end
  end

  // Reachability
  always_comb begin
    if (reset_done) begin
      cover (dut.e2_count && dut.e2_addr == chosen && dut.take_w1 && dut.e2_half != dut.e1_half);
      cover (dut.e2_count && dut.e2_addr == chosen && dut.take_w2);
      cover (dut.e2_count && dut.e2_addr == chosen && dut.take_w3 && dut.w3_word == 64'd0);
      cover (sweep_dd && rdata[31:0] == 32'd3 && rdata[63:32] == 32'd2);
    end
  end

endmodule
