// ------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  logic         clk_smp   = 1'b0;
  logic         hclk      = 1'b0;
  logic         scan_clk  = 1'b0;
  logic         rst_n     = 1'b0;
  logic         hresetn   = 1'b0;
  logic [191:0] adc_data  = '0;
  logic [191:0] ddc_data;
  logic         ahb_hsel  = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [17:0]  scan_in   = '0;
  logic [17:0]  scan_out;

  craterellus dut (.*);

  always #0.4445 clk_smp = ~clk_smp;
  always #2.0    hclk    = ~hclk;
  always #5.0    scan_clk = ~scan_clk;

  // Converter samples
  always @(posedge clk_smp)
    for (int word = 0; word < 6; word++)
      adc_data[32*word +: 32] <= $urandom;

  // Control signals that must be known once reset has acted
  logic [31:0] memory_enables;
  logic [7:0]  gate_outputs;


  assign memory_enables = {
    dut.u_mem_am0_0.ren, dut.u_mem_am0_0.wen, dut.u_mem_am1_0.ren, dut.u_mem_am1_0.wen,
    dut.u_mem_cm0_0.ren, dut.u_mem_cm0_0.wen, dut.u_mem_cm1_0.ren, dut.u_mem_cm1_0.wen,
    dut.u_mem_am0_3.ren, dut.u_mem_am0_3.wen, dut.u_mem_am1_3.ren, dut.u_mem_am1_3.wen,
    dut.u_mem_cm0_3.ren, dut.u_mem_cm0_3.wen, dut.u_mem_cm1_3.ren, dut.u_mem_cm1_3.wen,
    dut.u_mem_am0_5.ren, dut.u_mem_am0_5.wen, dut.u_mem_am1_5.ren, dut.u_mem_am1_5.wen,
    dut.u_mem_cm0_5.ren, dut.u_mem_cm0_5.wen, dut.u_mem_cm1_5.ren, dut.u_mem_cm1_5.wen,
    dut.u_mem_am0_7.ren, dut.u_mem_am0_7.wen, dut.u_mem_am1_7.ren, dut.u_mem_am1_7.wen,
    dut.u_mem_cm0_7.ren, dut.u_mem_cm0_7.wen, dut.u_mem_cm1_7.ren, dut.u_mem_cm1_7.wen};

  // Settings and sequencer outputs that every lane registers
  logic [8*36-1:0] lane_settings;
  logic [22:0]     sequencer_outputs;

  assign lane_settings     = {dut.u_regs.lane_gain, dut.u_regs.lane_offset, dut.u_regs.lane_mu};
  assign sequencer_outputs = {dut.u_seq.hist_mode, dut.u_seq.hist_addr};

  int failures = 0;
  int checked  = 0;

  initial begin
    // Every clock runs through reset
    repeat (40) @(posedge clk_smp);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk_smp);
    rst_n <= 1'b1;

    // Clear pass, idle and a first window of the reset settings
    repeat (600) begin
      @(negedge clk_smp);
      checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, scan_out})) begin
        failures++;
        if (failures < 5)
          $display("XCHECK unknown bus or scan output at %t", $time);
      end
      if ($isunknown({lane_settings, sequencer_outputs})) begin
        failures++;
        if (failures < 5)
          $display("XCHECK unknown lane setting or sequencer output at %t", $time);
      end
      if ($isunknown(memory_enables)) begin
        failures++;
        if (failures < 5)
          $display("XCHECK unknown memory enable at %t: %b", $time, memory_enables);
      end
    end

    // Corrected stream of known samples
    repeat (40) begin
      @(negedge clk_smp);
      checked++;
      if ($isunknown(ddc_data)) begin
        failures++;
        if (failures < 5)
          $display("XCHECK unknown ddc_data at %t", $time);
      end
    end

    $display("XCHECK checked %0d cycles, %0d with unknown values", checked, failures);
    if (failures == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
