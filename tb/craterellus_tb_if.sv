// ------------------------------------------------------------------
// craterellus_tb_if.sv
// Signals shared by the testbench top and its classes
// ------------------------------------------------------------------

`timescale 1ns/1ps

interface craterellus_tb_if;

  logic         clk_smp;
  logic         hclk;
  logic         scan_clk;
  logic         rst_n;
  logic         hresetn;
  logic         test_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  logic [191:0] adc_data;
  logic [191:0] ddc_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  longint       smp_cycle;

  logic         owner;
  logic         foreign_wait;

endinterface
