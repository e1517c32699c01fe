// ------------------------------------------------------------------
// craterellus_tb.sv
// Self-checking top-level testbench of Craterellus-TIC
// ------------------------------------------------------------------

`timescale 1ns/1ps

module craterellus_tb;

  import craterellus_tb_pkg::*;
  import ahb_master_pkg::*;
  import craterellus_test_pkg::*;

  // ================================================================
  // Clocks
  // ================================================================

  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real HCLK_PHASE_NS  = 1.2361;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_PHASE_NS  = 3.0902;
  localparam real WATCHDOG_US    = 400.0;

  craterellus_tb_if bus ();

  real smp_period_ns;
  real smp_high_ns;
  real smp_low_ns;

  initial begin
    smp_period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", smp_period_ns));
    smp_high_ns = real'($rtoi(smp_period_ns * 500.0 + 0.5)) / 1000.0;
    smp_low_ns = smp_period_ns - smp_high_ns;
    bus.clk_smp = 0;
    forever begin
      #(smp_low_ns);
      bus.clk_smp = 1;
      #(smp_high_ns);
      bus.clk_smp = 0;
    end
  end

  // hclk starts at a phase unrelated to clk_smp
  initial begin
    bus.hclk = 0;
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      bus.hclk = ~bus.hclk;
    end
  end

  // scan_clk runs in every test, as a tester may leave it running, so
  // functional behaviour must not depend on it while test_mode is 0
  initial begin
    bus.scan_clk = 0;
    #(SCAN_PHASE_NS);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      bus.scan_clk = ~bus.scan_clk;
    end
  end

  // ================================================================
  // Design
  // ================================================================

  // Bus inputs reach the design through module registers taken on the
  // falling edge, because a port that a class drives through the virtual
  // interface is not always re-evaluated in every Verilator build.
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;

  always @(negedge bus.hclk) begin
    ahb_hsel   <= bus.ahb_hsel;
    ahb_haddr  <= bus.ahb_haddr;
    ahb_htrans <= bus.ahb_htrans;
    ahb_hwrite <= bus.ahb_hwrite;
    ahb_hsize  <= bus.ahb_hsize;
    ahb_hwdata <= bus.ahb_hwdata;
  end

  craterellus dut (
    .clk_smp       (bus.clk_smp),
    .rst_n         (bus.rst_n),
    .hclk          (bus.hclk),
    .hresetn       (bus.hresetn),
    .adc_data      (bus.adc_data),
    .ddc_data      (bus.ddc_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (bus.ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_hrdata    (bus.ahb_hrdata),
    .scan_clk      (bus.scan_clk),
    .test_mode     (bus.test_mode),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  // ================================================================
  // Ready multiplexer
  // ================================================================

  // The data phase belongs to the slave when it was selected at the
  // accepting edge, otherwise to a stand-in slave that can add waits.
  logic owner;
  logic idle_phase;
  logic foreign_ready;

  initial
    foreign_ready = 1;

  always @(posedge bus.hclk) begin
    if (bus.hresetn && !bus.test_mode && owner && idle_phase && (!bus.ahb_hreadyout || bus.ahb_hresp))
      bench_fail("AHB: an IDLE or BUSY transfer was not answered with a zero-wait OKAY");
    if (!bus.hresetn) begin
      owner <= 0;
      idle_phase <= 0;
    end else if (bus.ahb_hready) begin
      owner <= bus.ahb_hsel;
      idle_phase <= bus.ahb_hsel && !bus.ahb_htrans[1];
    end
  end

  // The stand-in's wait request is taken on the falling edge. Verilator
  // does not settle a combinational path from a signal that a class
  // drives through the virtual interface.
  always @(negedge bus.hclk)
    foreign_ready <= !bus.foreign_wait;

  assign bus.ahb_hready = owner ? bus.ahb_hreadyout : foreign_ready;
  assign bus.owner = owner;

  // ================================================================
  // Stimulus and scoreboard
  // ================================================================

  sample_board     board;
  craterellus_test test;
  string           test_name;

  initial begin
    board = new();
    test = new(bus, board);
    test.master.reset_signals();
    bus.adc_data = '0;
    bus.rst_n = 0;
    bus.hresetn = 0;
    bus.test_mode = 0;
    bus.scan_en = 0;
    bus.scan_in = '0;
    bus.smp_cycle = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        bench_fail($sformatf("watchdog: %s still running after %0.0f us", test_name, WATCHDOG_US));
      end
    join_none
    test.run(test_name);
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  always @(posedge bus.clk_smp) begin
    board.capture(bus.adc_data, bus.ddc_data);
    board.advance();
    bus.smp_cycle = board.last;
    bus.adc_data <= #0.1 test.stimulus(board.last + 1);
  end

endmodule
