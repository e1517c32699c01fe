// ------------------------------------------------------------------
// craterellus_scan_tb.sv
// Shift test of the eighteen top scan chains
// ------------------------------------------------------------------

`timescale 1ns / 10ps

module craterellus_scan_tb;

  localparam int CHAINS = 18;

  // Length of chain c in bits 16c + 15 to 16c
  parameter logic [16*CHAINS-1:0] LENGTHS = '0;
  parameter int                   LONGEST = 0;

  localparam int PATTERN = 300;
  localparam int CYCLES  = LONGEST + PATTERN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock on scan_clk, which test_mode selects for both domains
  always #5 clk = ~clk;

  // Functional inputs are held low: with scan_en high no flop reads D
  craterellus dut (
    .ahb_hready    (1'b0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .clk_smp       (1'b0),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .rst_n         (1'b1),
    .scan_clk      (clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .adc_data      ('0),
    .ahb_haddr     ('0),
    .ahb_hrdata    (),
    .ahb_hsize     ('0),
    .ahb_htrans    ('0),
    .ahb_hwdata    ('0),
    .ddc_data      (),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [CHAINS-1:0] selected;
  int                lengths [CHAINS];
  logic              sent    [CHAINS][CYCLES];
  int                checked [CHAINS];
  int                errors  [CHAINS];
  logic [15:0]       lfsr    [CHAINS];
  int                shifts_needed;
  int                lanes_done;
  int                failed;

  // After m shifts the output holds the bit sent m - L shifts back,
  // inverted once per flop, and is unknown while the chain fills
  task automatic check(input int chain, input int shifts);
    logic expected;
    int   length;
    length = lengths[chain];
    if (shifts < length) begin
      expected = 1'bx;
    end else begin
      expected = sent[chain][shifts - length] ^ (length % 2 == 1);
    end
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 5) begin
        $display("SCAN chain %0d: after %0d shifts got %b, expected %b", chain, shifts, scan_out[chain], expected);
      end
      errors[chain]++;
    end
    checked[chain]++;
  endtask

  // The lanes hold most of the flops. Their clocks are held low, with
  // scan_clk low, once every selected lane chain is checked.
  task automatic stop_lane_clocks();
    force dut.u_lane_0.clk_dp  = 1'b0;
    force dut.u_lane_0.clk_acc = 1'b0;
    force dut.u_lane_1.clk_dp  = 1'b0;
    force dut.u_lane_1.clk_acc = 1'b0;
    force dut.u_lane_2.clk_dp  = 1'b0;
    force dut.u_lane_2.clk_acc = 1'b0;
    force dut.u_lane_3.clk_dp  = 1'b0;
    force dut.u_lane_3.clk_acc = 1'b0;
    force dut.u_lane_4.clk_dp  = 1'b0;
    force dut.u_lane_4.clk_acc = 1'b0;
    force dut.u_lane_5.clk_dp  = 1'b0;
    force dut.u_lane_5.clk_acc = 1'b0;
    force dut.u_lane_6.clk_dp  = 1'b0;
    force dut.u_lane_6.clk_acc = 1'b0;
    force dut.u_lane_7.clk_dp  = 1'b0;
    force dut.u_lane_7.clk_acc = 1'b0;
  endtask

  initial begin
    // +chains=<hex mask> limits a run to some chains, so that two runs
    // can share the work
    if (!$value$plusargs("chains=%h", selected)) begin
      selected = '1;
    end

    failed = 0;
    shifts_needed = 0;
    lanes_done = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = LENGTHS[16*chain +: 16];
      lfsr[chain]    = 16'hace1 ^ (16'h1f35 * (chain + 1));
      if (lengths[chain] < 2 || lengths[chain] > LONGEST) begin
        failed = 1;
      end
      if (selected[chain] && lengths[chain] + PATTERN > shifts_needed) begin
        shifts_needed = lengths[chain] + PATTERN;
      end
      if (selected[chain] && chain < 16 && lengths[chain] + PATTERN > lanes_done) begin
        lanes_done = lengths[chain] + PATTERN;
      end
    end
    if (failed) begin
      $display("SCAN FAIL chain lengths not given");
      $finish;
    end
    if (selected == '0) begin
      $display("SCAN FAIL no chain selected");
      $finish;
    end
    if (lanes_done == 0) begin
      stop_lane_clocks();
    end

    // Checks and new bits fall between rising edges
    #1;
    for (int shifts = 0; shifts < shifts_needed; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (selected[chain] && shifts < lengths[chain] + PATTERN) begin
          check(chain, shifts);
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][shifts] = lfsr[chain][0];
        scan_in[chain] = sent[chain][shifts];
      end
      @(negedge clk);
      if (shifts + 1 == lanes_done) begin
        stop_lane_clocks();
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (selected[chain]) begin
        $display("SCAN chain %0d: %0d flops, %0d shifts checked, %0d errors",
                 chain, lengths[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0) begin
          failed = 1;
        end
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0 * (CYCLES + 100));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
