// ------------------------------------------------------------------
// lane_scan_tb.sv
// Shift test of both lane scan chains
// ------------------------------------------------------------------

`timescale 1ns / 10ps

module lane_scan_tb;

  parameter int LENGTH_DP  = 0;
  parameter int LENGTH_ACC = 0;

  localparam int PATTERN = 300;
  localparam int CYCLES  = (LENGTH_DP > LENGTH_ACC ? LENGTH_DP : LENGTH_ACC) + PATTERN;

  logic       clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire  [1:0] scan_out;

  // Shift clock, on both branches as in shift mode
  always #5 clk = ~clk;

  // The functional inputs float: with scan_en high no flop reads D
  lane dut (
    .clk_dp   (clk),
    .clk_acc  (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int   lengths [2];
  logic sent    [2][CYCLES];
  int   checked [2];
  int   errors  [2];
  logic [15:0] lfsr [2];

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

  initial begin
    lengths[0] = LENGTH_DP;
    lengths[1] = LENGTH_ACC;
    lfsr[0]    = 16'hace1;
    lfsr[1]    = 16'h5b3d;
    if (LENGTH_DP < 2 || LENGTH_ACC < 2) begin
      $display("SCAN FAIL chain lengths not given");
      $finish;
    end

    // Checks and new bits fall between rising edges
    #1;
    for (int shifts = 0; shifts < CYCLES; shifts++) begin
      for (int chain = 0; chain < 2; chain++) begin
        if (shifts < lengths[chain] + PATTERN) begin
          check(chain, shifts);
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][shifts] = lfsr[chain][0];
      end
      scan_in = {sent[1][shifts], sent[0][shifts]};
      @(negedge clk);
    end

    for (int chain = 0; chain < 2; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d shifts checked, %0d errors",
               chain, lengths[chain], checked[chain], errors[chain]);
    end
    if (errors[0] == 0 && errors[1] == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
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
