// ------------------------------------------------------------------
// craterellus.sv
// Craterellus-TIC top level
// ------------------------------------------------------------------

module craterellus (
  input  logic         clk_smp,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [191:0] adc_data,
  output logic [191:0] ddc_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // Must equal the lane's TAPS. A mismatch shows as a width error on xi.
  localparam int TAPS    = 6;
  localparam int XI_BITS = 24 * (TAPS - 1);

  // ------------------------------------------------------------------
  // Clock roots
  // ------------------------------------------------------------------
  logic clk_root;
  logic hclk_root;

  crt_clock_mux u_mux_smp (
    .clk0    (clk_smp),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  // In test mode the bus branch takes scan_clk from the sample root,
  // so that both branches see the same trunk latency during shift
  crt_clock_mux u_mux_ahb (
    .clk0    (hclk),
    .clk1    (clk_root),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic       rst_sync_n;
  logic       rst_top_n;
  logic       rst_regs_n;
  logic       rst_solver_n;
  logic       rst_fanout_n;
  logic [7:0] rst_lane_n;
  logic       hresetn_sync;

  crt_sync u_sync_rst (
    .clk (clk_root),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // One register for the top, two more for the lanes. The lane stage is
  // one register per lane, placed at its tap, and must not be merged.
  // The register file and the solver with its read bus take copies of
  // the top register of their own, kept apart in synthesis, because a
  // single reset register missed setup across the band (run K10).
  always_ff @(posedge clk_root) begin
    rst_top_n    <= rst_sync_n;
    rst_regs_n   <= rst_sync_n;
    rst_solver_n <= rst_sync_n;
    rst_fanout_n <= rst_top_n;
    rst_lane_n   <= {8{rst_fanout_n}};
  end

  crt_sync u_sync_hresetn (
    .clk (clk_root),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  // ------------------------------------------------------------------
  // Regional clock gates
  // ------------------------------------------------------------------
  logic [7:0] acc_gate_en;
  logic       sol_gate_en;
  logic [7:0] acc_gate_q;
  logic       sol_gate_q;
  logic [7:0] clk_acc;
  logic       clk_sol;

  // Reset opens every gate, so that each gated register sees its reset
  always_ff @(posedge clk_root) begin
    if (!rst_top_n) begin
      acc_gate_q <= '1;
      sol_gate_q <= 1'b1;
    end else begin
      acc_gate_q <= acc_gate_en;
      sol_gate_q <= sol_gate_en;
    end
  end

  crt_clock_gate u_gate_acc_0 (
    .clk         (clk_root),
    .enable      (acc_gate_q[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[0])
  );

  crt_clock_gate u_gate_acc_1 (
    .clk         (clk_root),
    .enable      (acc_gate_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[1])
  );

  crt_clock_gate u_gate_acc_2 (
    .clk         (clk_root),
    .enable      (acc_gate_q[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[2])
  );

  crt_clock_gate u_gate_acc_3 (
    .clk         (clk_root),
    .enable      (acc_gate_q[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[3])
  );

  crt_clock_gate u_gate_acc_4 (
    .clk         (clk_root),
    .enable      (acc_gate_q[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[4])
  );

  crt_clock_gate u_gate_acc_5 (
    .clk         (clk_root),
    .enable      (acc_gate_q[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[5])
  );

  crt_clock_gate u_gate_acc_6 (
    .clk         (clk_root),
    .enable      (acc_gate_q[6]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[6])
  );

  crt_clock_gate u_gate_acc_7 (
    .clk         (clk_root),
    .enable      (acc_gate_q[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[7])
  );

  crt_clock_gate u_gate_sol (
    .clk         (clk_root),
    .enable      (sol_gate_q),
    .test_enable (scan_en),
    .gated_clk   (clk_sol)
  );

  // ------------------------------------------------------------------
  // Lane buses
  // ------------------------------------------------------------------
  logic [8*24-1:0]      lane_xo;
  logic [8*XI_BITS-1:0] lane_xi;
  logic [8*24-1:0]      lane_cor;
  logic [8*24-1:0]      lane_prv;
  logic [8*14-1:0]      lane_gain;
  logic [8*12-1:0]      lane_offset;
  logic [8*10-1:0]      lane_mu;
  logic [8*2-1:0]       hist_mode;
  logic [8*7-1:0]       hist_addr;

  // Lane chain outputs stay open until the netlist is stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]          lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Lane chain inputs pass a gate that scan_en opens, so that the scan
  // ports carry no path in functional mode
  logic [15:0]          lane_scan_in;

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_gate
    crt_scan_gate u_gate (
      .data   (scan_in[chain]),
      .enable (scan_en),
      .gated  (lane_scan_in[chain])
    );
  end

  // Memory ports
  logic [6:0]           am0_raddr [8];
  logic [7:0]           am0_ren;
  logic [6:0]           am0_waddr [8];
  logic [7:0]           am0_wen;
  logic [31:0]          am0_wdata [8];
  logic [1:0]           am0_wmask [8];
  logic [8*64-1:0]      am0_rdata;

  logic [6:0]           am1_raddr [8];
  logic [7:0]           am1_ren;
  logic [6:0]           am1_waddr [8];
  logic [7:0]           am1_wen;
  logic [31:0]          am1_wdata [8];
  logic [1:0]           am1_wmask [8];
  logic [8*64-1:0]      am1_rdata;

  logic [5:0]           cm0_raddr [8];
  logic [7:0]           cm0_ren;
  logic [5:0]           cm0_waddr [8];
  logic [7:0]           cm0_wen;
  logic [31:0]          cm0_wdata [8];
  logic [1:0]           cm0_wmask [8];
  logic [8*64-1:0]      cm0_rdata;

  logic [5:0]           cm1_raddr [8];
  logic [7:0]           cm1_ren;
  logic [5:0]           cm1_waddr [8];
  logic [7:0]           cm1_wen;
  logic [31:0]          cm1_wdata [8];
  logic [1:0]           cm1_wmask [8];
  logic [8*64-1:0]      cm1_rdata;

  // ------------------------------------------------------------------
  // Lane 0
  // ------------------------------------------------------------------
  lane u_lane_0 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[0]),
    .rst_n     (rst_lane_n[0]),
    .lane_id   (3'd0),
    .adc       (adc_data[24*0 +: 24]),
    .gain      (lane_gain[14*0 +: 14]),
    .offset    (lane_offset[12*0 +: 12]),
    .mu        (lane_mu[10*0 +: 10]),
    .xo        (lane_xo[24*0 +: 24]),
    .xi        (lane_xi[XI_BITS*0 +: XI_BITS]),
    .cor       (lane_cor[24*0 +: 24]),
    .prv       (lane_prv[24*0 +: 24]),
    .hist_mode (hist_mode[2*0 +: 2]),
    .hist_addr (hist_addr[7*0 +: 7]),
    .am0_raddr (am0_raddr[0]),
    .am0_ren   (am0_ren[0]),
    .am0_waddr (am0_waddr[0]),
    .am0_wen   (am0_wen[0]),
    .am0_wdata (am0_wdata[0]),
    .am0_wmask (am0_wmask[0]),
    .am0_rdata (am0_rdata[64*0 +: 64]),
    .am1_raddr (am1_raddr[0]),
    .am1_ren   (am1_ren[0]),
    .am1_waddr (am1_waddr[0]),
    .am1_wen   (am1_wen[0]),
    .am1_wdata (am1_wdata[0]),
    .am1_wmask (am1_wmask[0]),
    .am1_rdata (am1_rdata[64*0 +: 64]),
    .cm0_raddr (cm0_raddr[0]),
    .cm0_ren   (cm0_ren[0]),
    .cm0_waddr (cm0_waddr[0]),
    .cm0_wen   (cm0_wen[0]),
    .cm0_wdata (cm0_wdata[0]),
    .cm0_wmask (cm0_wmask[0]),
    .cm0_rdata (cm0_rdata[64*0 +: 64]),
    .cm1_raddr (cm1_raddr[0]),
    .cm1_ren   (cm1_ren[0]),
    .cm1_waddr (cm1_waddr[0]),
    .cm1_wen   (cm1_wen[0]),
    .cm1_wdata (cm1_wdata[0]),
    .cm1_wmask (cm1_wmask[0]),
    .cm1_rdata (cm1_rdata[64*0 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*0 +: 2]),
    .scan_out  (lane_scan_out[2*0 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_0 (
    .clk     (clk_acc[0]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[0]),
    .ren     (am0_ren[0]),
    .waddr   (am0_waddr[0]),
    .wen     (am0_wen[0]),
    .wdata   (am0_wdata[0]),
    .wmask   (am0_wmask[0]),
    .rdata   (am0_rdata[64*0 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_0 (
    .clk     (clk_acc[0]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[0]),
    .ren     (am1_ren[0]),
    .waddr   (am1_waddr[0]),
    .wen     (am1_wen[0]),
    .wdata   (am1_wdata[0]),
    .wmask   (am1_wmask[0]),
    .rdata   (am1_rdata[64*0 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_0 (
    .clk     (clk_acc[0]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[0]),
    .ren     (cm0_ren[0]),
    .waddr   (cm0_waddr[0]),
    .wen     (cm0_wen[0]),
    .wdata   (cm0_wdata[0]),
    .wmask   (cm0_wmask[0]),
    .rdata   (cm0_rdata[64*0 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_0 (
    .clk     (clk_acc[0]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[0]),
    .ren     (cm1_ren[0]),
    .waddr   (cm1_waddr[0]),
    .wen     (cm1_wen[0]),
    .wdata   (cm1_wdata[0]),
    .wmask   (cm1_wmask[0]),
    .rdata   (cm1_rdata[64*0 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 1
  // ------------------------------------------------------------------
  lane u_lane_1 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[1]),
    .rst_n     (rst_lane_n[1]),
    .lane_id   (3'd1),
    .adc       (adc_data[24*1 +: 24]),
    .gain      (lane_gain[14*1 +: 14]),
    .offset    (lane_offset[12*1 +: 12]),
    .mu        (lane_mu[10*1 +: 10]),
    .xo        (lane_xo[24*1 +: 24]),
    .xi        (lane_xi[XI_BITS*1 +: XI_BITS]),
    .cor       (lane_cor[24*1 +: 24]),
    .prv       (lane_prv[24*1 +: 24]),
    .hist_mode (hist_mode[2*1 +: 2]),
    .hist_addr (hist_addr[7*1 +: 7]),
    .am0_raddr (am0_raddr[1]),
    .am0_ren   (am0_ren[1]),
    .am0_waddr (am0_waddr[1]),
    .am0_wen   (am0_wen[1]),
    .am0_wdata (am0_wdata[1]),
    .am0_wmask (am0_wmask[1]),
    .am0_rdata (am0_rdata[64*1 +: 64]),
    .am1_raddr (am1_raddr[1]),
    .am1_ren   (am1_ren[1]),
    .am1_waddr (am1_waddr[1]),
    .am1_wen   (am1_wen[1]),
    .am1_wdata (am1_wdata[1]),
    .am1_wmask (am1_wmask[1]),
    .am1_rdata (am1_rdata[64*1 +: 64]),
    .cm0_raddr (cm0_raddr[1]),
    .cm0_ren   (cm0_ren[1]),
    .cm0_waddr (cm0_waddr[1]),
    .cm0_wen   (cm0_wen[1]),
    .cm0_wdata (cm0_wdata[1]),
    .cm0_wmask (cm0_wmask[1]),
    .cm0_rdata (cm0_rdata[64*1 +: 64]),
    .cm1_raddr (cm1_raddr[1]),
    .cm1_ren   (cm1_ren[1]),
    .cm1_waddr (cm1_waddr[1]),
    .cm1_wen   (cm1_wen[1]),
    .cm1_wdata (cm1_wdata[1]),
    .cm1_wmask (cm1_wmask[1]),
    .cm1_rdata (cm1_rdata[64*1 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*1 +: 2]),
    .scan_out  (lane_scan_out[2*1 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_1 (
    .clk     (clk_acc[1]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[1]),
    .ren     (am0_ren[1]),
    .waddr   (am0_waddr[1]),
    .wen     (am0_wen[1]),
    .wdata   (am0_wdata[1]),
    .wmask   (am0_wmask[1]),
    .rdata   (am0_rdata[64*1 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_1 (
    .clk     (clk_acc[1]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[1]),
    .ren     (am1_ren[1]),
    .waddr   (am1_waddr[1]),
    .wen     (am1_wen[1]),
    .wdata   (am1_wdata[1]),
    .wmask   (am1_wmask[1]),
    .rdata   (am1_rdata[64*1 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_1 (
    .clk     (clk_acc[1]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[1]),
    .ren     (cm0_ren[1]),
    .waddr   (cm0_waddr[1]),
    .wen     (cm0_wen[1]),
    .wdata   (cm0_wdata[1]),
    .wmask   (cm0_wmask[1]),
    .rdata   (cm0_rdata[64*1 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_1 (
    .clk     (clk_acc[1]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[1]),
    .ren     (cm1_ren[1]),
    .waddr   (cm1_waddr[1]),
    .wen     (cm1_wen[1]),
    .wdata   (cm1_wdata[1]),
    .wmask   (cm1_wmask[1]),
    .rdata   (cm1_rdata[64*1 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 2
  // ------------------------------------------------------------------
  lane u_lane_2 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[2]),
    .rst_n     (rst_lane_n[2]),
    .lane_id   (3'd2),
    .adc       (adc_data[24*2 +: 24]),
    .gain      (lane_gain[14*2 +: 14]),
    .offset    (lane_offset[12*2 +: 12]),
    .mu        (lane_mu[10*2 +: 10]),
    .xo        (lane_xo[24*2 +: 24]),
    .xi        (lane_xi[XI_BITS*2 +: XI_BITS]),
    .cor       (lane_cor[24*2 +: 24]),
    .prv       (lane_prv[24*2 +: 24]),
    .hist_mode (hist_mode[2*2 +: 2]),
    .hist_addr (hist_addr[7*2 +: 7]),
    .am0_raddr (am0_raddr[2]),
    .am0_ren   (am0_ren[2]),
    .am0_waddr (am0_waddr[2]),
    .am0_wen   (am0_wen[2]),
    .am0_wdata (am0_wdata[2]),
    .am0_wmask (am0_wmask[2]),
    .am0_rdata (am0_rdata[64*2 +: 64]),
    .am1_raddr (am1_raddr[2]),
    .am1_ren   (am1_ren[2]),
    .am1_waddr (am1_waddr[2]),
    .am1_wen   (am1_wen[2]),
    .am1_wdata (am1_wdata[2]),
    .am1_wmask (am1_wmask[2]),
    .am1_rdata (am1_rdata[64*2 +: 64]),
    .cm0_raddr (cm0_raddr[2]),
    .cm0_ren   (cm0_ren[2]),
    .cm0_waddr (cm0_waddr[2]),
    .cm0_wen   (cm0_wen[2]),
    .cm0_wdata (cm0_wdata[2]),
    .cm0_wmask (cm0_wmask[2]),
    .cm0_rdata (cm0_rdata[64*2 +: 64]),
    .cm1_raddr (cm1_raddr[2]),
    .cm1_ren   (cm1_ren[2]),
    .cm1_waddr (cm1_waddr[2]),
    .cm1_wen   (cm1_wen[2]),
    .cm1_wdata (cm1_wdata[2]),
    .cm1_wmask (cm1_wmask[2]),
    .cm1_rdata (cm1_rdata[64*2 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*2 +: 2]),
    .scan_out  (lane_scan_out[2*2 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_2 (
    .clk     (clk_acc[2]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[2]),
    .ren     (am0_ren[2]),
    .waddr   (am0_waddr[2]),
    .wen     (am0_wen[2]),
    .wdata   (am0_wdata[2]),
    .wmask   (am0_wmask[2]),
    .rdata   (am0_rdata[64*2 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_2 (
    .clk     (clk_acc[2]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[2]),
    .ren     (am1_ren[2]),
    .waddr   (am1_waddr[2]),
    .wen     (am1_wen[2]),
    .wdata   (am1_wdata[2]),
    .wmask   (am1_wmask[2]),
    .rdata   (am1_rdata[64*2 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_2 (
    .clk     (clk_acc[2]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[2]),
    .ren     (cm0_ren[2]),
    .waddr   (cm0_waddr[2]),
    .wen     (cm0_wen[2]),
    .wdata   (cm0_wdata[2]),
    .wmask   (cm0_wmask[2]),
    .rdata   (cm0_rdata[64*2 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_2 (
    .clk     (clk_acc[2]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[2]),
    .ren     (cm1_ren[2]),
    .waddr   (cm1_waddr[2]),
    .wen     (cm1_wen[2]),
    .wdata   (cm1_wdata[2]),
    .wmask   (cm1_wmask[2]),
    .rdata   (cm1_rdata[64*2 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 3
  // ------------------------------------------------------------------
  lane u_lane_3 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[3]),
    .rst_n     (rst_lane_n[3]),
    .lane_id   (3'd3),
    .adc       (adc_data[24*3 +: 24]),
    .gain      (lane_gain[14*3 +: 14]),
    .offset    (lane_offset[12*3 +: 12]),
    .mu        (lane_mu[10*3 +: 10]),
    .xo        (lane_xo[24*3 +: 24]),
    .xi        (lane_xi[XI_BITS*3 +: XI_BITS]),
    .cor       (lane_cor[24*3 +: 24]),
    .prv       (lane_prv[24*3 +: 24]),
    .hist_mode (hist_mode[2*3 +: 2]),
    .hist_addr (hist_addr[7*3 +: 7]),
    .am0_raddr (am0_raddr[3]),
    .am0_ren   (am0_ren[3]),
    .am0_waddr (am0_waddr[3]),
    .am0_wen   (am0_wen[3]),
    .am0_wdata (am0_wdata[3]),
    .am0_wmask (am0_wmask[3]),
    .am0_rdata (am0_rdata[64*3 +: 64]),
    .am1_raddr (am1_raddr[3]),
    .am1_ren   (am1_ren[3]),
    .am1_waddr (am1_waddr[3]),
    .am1_wen   (am1_wen[3]),
    .am1_wdata (am1_wdata[3]),
    .am1_wmask (am1_wmask[3]),
    .am1_rdata (am1_rdata[64*3 +: 64]),
    .cm0_raddr (cm0_raddr[3]),
    .cm0_ren   (cm0_ren[3]),
    .cm0_waddr (cm0_waddr[3]),
    .cm0_wen   (cm0_wen[3]),
    .cm0_wdata (cm0_wdata[3]),
    .cm0_wmask (cm0_wmask[3]),
    .cm0_rdata (cm0_rdata[64*3 +: 64]),
    .cm1_raddr (cm1_raddr[3]),
    .cm1_ren   (cm1_ren[3]),
    .cm1_waddr (cm1_waddr[3]),
    .cm1_wen   (cm1_wen[3]),
    .cm1_wdata (cm1_wdata[3]),
    .cm1_wmask (cm1_wmask[3]),
    .cm1_rdata (cm1_rdata[64*3 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*3 +: 2]),
    .scan_out  (lane_scan_out[2*3 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_3 (
    .clk     (clk_acc[3]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[3]),
    .ren     (am0_ren[3]),
    .waddr   (am0_waddr[3]),
    .wen     (am0_wen[3]),
    .wdata   (am0_wdata[3]),
    .wmask   (am0_wmask[3]),
    .rdata   (am0_rdata[64*3 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_3 (
    .clk     (clk_acc[3]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[3]),
    .ren     (am1_ren[3]),
    .waddr   (am1_waddr[3]),
    .wen     (am1_wen[3]),
    .wdata   (am1_wdata[3]),
    .wmask   (am1_wmask[3]),
    .rdata   (am1_rdata[64*3 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_3 (
    .clk     (clk_acc[3]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[3]),
    .ren     (cm0_ren[3]),
    .waddr   (cm0_waddr[3]),
    .wen     (cm0_wen[3]),
    .wdata   (cm0_wdata[3]),
    .wmask   (cm0_wmask[3]),
    .rdata   (cm0_rdata[64*3 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_3 (
    .clk     (clk_acc[3]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[3]),
    .ren     (cm1_ren[3]),
    .waddr   (cm1_waddr[3]),
    .wen     (cm1_wen[3]),
    .wdata   (cm1_wdata[3]),
    .wmask   (cm1_wmask[3]),
    .rdata   (cm1_rdata[64*3 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 4
  // ------------------------------------------------------------------
  lane u_lane_4 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[4]),
    .rst_n     (rst_lane_n[4]),
    .lane_id   (3'd4),
    .adc       (adc_data[24*4 +: 24]),
    .gain      (lane_gain[14*4 +: 14]),
    .offset    (lane_offset[12*4 +: 12]),
    .mu        (lane_mu[10*4 +: 10]),
    .xo        (lane_xo[24*4 +: 24]),
    .xi        (lane_xi[XI_BITS*4 +: XI_BITS]),
    .cor       (lane_cor[24*4 +: 24]),
    .prv       (lane_prv[24*4 +: 24]),
    .hist_mode (hist_mode[2*4 +: 2]),
    .hist_addr (hist_addr[7*4 +: 7]),
    .am0_raddr (am0_raddr[4]),
    .am0_ren   (am0_ren[4]),
    .am0_waddr (am0_waddr[4]),
    .am0_wen   (am0_wen[4]),
    .am0_wdata (am0_wdata[4]),
    .am0_wmask (am0_wmask[4]),
    .am0_rdata (am0_rdata[64*4 +: 64]),
    .am1_raddr (am1_raddr[4]),
    .am1_ren   (am1_ren[4]),
    .am1_waddr (am1_waddr[4]),
    .am1_wen   (am1_wen[4]),
    .am1_wdata (am1_wdata[4]),
    .am1_wmask (am1_wmask[4]),
    .am1_rdata (am1_rdata[64*4 +: 64]),
    .cm0_raddr (cm0_raddr[4]),
    .cm0_ren   (cm0_ren[4]),
    .cm0_waddr (cm0_waddr[4]),
    .cm0_wen   (cm0_wen[4]),
    .cm0_wdata (cm0_wdata[4]),
    .cm0_wmask (cm0_wmask[4]),
    .cm0_rdata (cm0_rdata[64*4 +: 64]),
    .cm1_raddr (cm1_raddr[4]),
    .cm1_ren   (cm1_ren[4]),
    .cm1_waddr (cm1_waddr[4]),
    .cm1_wen   (cm1_wen[4]),
    .cm1_wdata (cm1_wdata[4]),
    .cm1_wmask (cm1_wmask[4]),
    .cm1_rdata (cm1_rdata[64*4 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*4 +: 2]),
    .scan_out  (lane_scan_out[2*4 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_4 (
    .clk     (clk_acc[4]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[4]),
    .ren     (am0_ren[4]),
    .waddr   (am0_waddr[4]),
    .wen     (am0_wen[4]),
    .wdata   (am0_wdata[4]),
    .wmask   (am0_wmask[4]),
    .rdata   (am0_rdata[64*4 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_4 (
    .clk     (clk_acc[4]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[4]),
    .ren     (am1_ren[4]),
    .waddr   (am1_waddr[4]),
    .wen     (am1_wen[4]),
    .wdata   (am1_wdata[4]),
    .wmask   (am1_wmask[4]),
    .rdata   (am1_rdata[64*4 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_4 (
    .clk     (clk_acc[4]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[4]),
    .ren     (cm0_ren[4]),
    .waddr   (cm0_waddr[4]),
    .wen     (cm0_wen[4]),
    .wdata   (cm0_wdata[4]),
    .wmask   (cm0_wmask[4]),
    .rdata   (cm0_rdata[64*4 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_4 (
    .clk     (clk_acc[4]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[4]),
    .ren     (cm1_ren[4]),
    .waddr   (cm1_waddr[4]),
    .wen     (cm1_wen[4]),
    .wdata   (cm1_wdata[4]),
    .wmask   (cm1_wmask[4]),
    .rdata   (cm1_rdata[64*4 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 5
  // ------------------------------------------------------------------
  lane u_lane_5 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[5]),
    .rst_n     (rst_lane_n[5]),
    .lane_id   (3'd5),
    .adc       (adc_data[24*5 +: 24]),
    .gain      (lane_gain[14*5 +: 14]),
    .offset    (lane_offset[12*5 +: 12]),
    .mu        (lane_mu[10*5 +: 10]),
    .xo        (lane_xo[24*5 +: 24]),
    .xi        (lane_xi[XI_BITS*5 +: XI_BITS]),
    .cor       (lane_cor[24*5 +: 24]),
    .prv       (lane_prv[24*5 +: 24]),
    .hist_mode (hist_mode[2*5 +: 2]),
    .hist_addr (hist_addr[7*5 +: 7]),
    .am0_raddr (am0_raddr[5]),
    .am0_ren   (am0_ren[5]),
    .am0_waddr (am0_waddr[5]),
    .am0_wen   (am0_wen[5]),
    .am0_wdata (am0_wdata[5]),
    .am0_wmask (am0_wmask[5]),
    .am0_rdata (am0_rdata[64*5 +: 64]),
    .am1_raddr (am1_raddr[5]),
    .am1_ren   (am1_ren[5]),
    .am1_waddr (am1_waddr[5]),
    .am1_wen   (am1_wen[5]),
    .am1_wdata (am1_wdata[5]),
    .am1_wmask (am1_wmask[5]),
    .am1_rdata (am1_rdata[64*5 +: 64]),
    .cm0_raddr (cm0_raddr[5]),
    .cm0_ren   (cm0_ren[5]),
    .cm0_waddr (cm0_waddr[5]),
    .cm0_wen   (cm0_wen[5]),
    .cm0_wdata (cm0_wdata[5]),
    .cm0_wmask (cm0_wmask[5]),
    .cm0_rdata (cm0_rdata[64*5 +: 64]),
    .cm1_raddr (cm1_raddr[5]),
    .cm1_ren   (cm1_ren[5]),
    .cm1_waddr (cm1_waddr[5]),
    .cm1_wen   (cm1_wen[5]),
    .cm1_wdata (cm1_wdata[5]),
    .cm1_wmask (cm1_wmask[5]),
    .cm1_rdata (cm1_rdata[64*5 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*5 +: 2]),
    .scan_out  (lane_scan_out[2*5 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_5 (
    .clk     (clk_acc[5]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[5]),
    .ren     (am0_ren[5]),
    .waddr   (am0_waddr[5]),
    .wen     (am0_wen[5]),
    .wdata   (am0_wdata[5]),
    .wmask   (am0_wmask[5]),
    .rdata   (am0_rdata[64*5 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_5 (
    .clk     (clk_acc[5]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[5]),
    .ren     (am1_ren[5]),
    .waddr   (am1_waddr[5]),
    .wen     (am1_wen[5]),
    .wdata   (am1_wdata[5]),
    .wmask   (am1_wmask[5]),
    .rdata   (am1_rdata[64*5 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_5 (
    .clk     (clk_acc[5]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[5]),
    .ren     (cm0_ren[5]),
    .waddr   (cm0_waddr[5]),
    .wen     (cm0_wen[5]),
    .wdata   (cm0_wdata[5]),
    .wmask   (cm0_wmask[5]),
    .rdata   (cm0_rdata[64*5 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_5 (
    .clk     (clk_acc[5]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[5]),
    .ren     (cm1_ren[5]),
    .waddr   (cm1_waddr[5]),
    .wen     (cm1_wen[5]),
    .wdata   (cm1_wdata[5]),
    .wmask   (cm1_wmask[5]),
    .rdata   (cm1_rdata[64*5 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 6
  // ------------------------------------------------------------------
  lane u_lane_6 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[6]),
    .rst_n     (rst_lane_n[6]),
    .lane_id   (3'd6),
    .adc       (adc_data[24*6 +: 24]),
    .gain      (lane_gain[14*6 +: 14]),
    .offset    (lane_offset[12*6 +: 12]),
    .mu        (lane_mu[10*6 +: 10]),
    .xo        (lane_xo[24*6 +: 24]),
    .xi        (lane_xi[XI_BITS*6 +: XI_BITS]),
    .cor       (lane_cor[24*6 +: 24]),
    .prv       (lane_prv[24*6 +: 24]),
    .hist_mode (hist_mode[2*6 +: 2]),
    .hist_addr (hist_addr[7*6 +: 7]),
    .am0_raddr (am0_raddr[6]),
    .am0_ren   (am0_ren[6]),
    .am0_waddr (am0_waddr[6]),
    .am0_wen   (am0_wen[6]),
    .am0_wdata (am0_wdata[6]),
    .am0_wmask (am0_wmask[6]),
    .am0_rdata (am0_rdata[64*6 +: 64]),
    .am1_raddr (am1_raddr[6]),
    .am1_ren   (am1_ren[6]),
    .am1_waddr (am1_waddr[6]),
    .am1_wen   (am1_wen[6]),
    .am1_wdata (am1_wdata[6]),
    .am1_wmask (am1_wmask[6]),
    .am1_rdata (am1_rdata[64*6 +: 64]),
    .cm0_raddr (cm0_raddr[6]),
    .cm0_ren   (cm0_ren[6]),
    .cm0_waddr (cm0_waddr[6]),
    .cm0_wen   (cm0_wen[6]),
    .cm0_wdata (cm0_wdata[6]),
    .cm0_wmask (cm0_wmask[6]),
    .cm0_rdata (cm0_rdata[64*6 +: 64]),
    .cm1_raddr (cm1_raddr[6]),
    .cm1_ren   (cm1_ren[6]),
    .cm1_waddr (cm1_waddr[6]),
    .cm1_wen   (cm1_wen[6]),
    .cm1_wdata (cm1_wdata[6]),
    .cm1_wmask (cm1_wmask[6]),
    .cm1_rdata (cm1_rdata[64*6 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*6 +: 2]),
    .scan_out  (lane_scan_out[2*6 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_6 (
    .clk     (clk_acc[6]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[6]),
    .ren     (am0_ren[6]),
    .waddr   (am0_waddr[6]),
    .wen     (am0_wen[6]),
    .wdata   (am0_wdata[6]),
    .wmask   (am0_wmask[6]),
    .rdata   (am0_rdata[64*6 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_6 (
    .clk     (clk_acc[6]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[6]),
    .ren     (am1_ren[6]),
    .waddr   (am1_waddr[6]),
    .wen     (am1_wen[6]),
    .wdata   (am1_wdata[6]),
    .wmask   (am1_wmask[6]),
    .rdata   (am1_rdata[64*6 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_6 (
    .clk     (clk_acc[6]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[6]),
    .ren     (cm0_ren[6]),
    .waddr   (cm0_waddr[6]),
    .wen     (cm0_wen[6]),
    .wdata   (cm0_wdata[6]),
    .wmask   (cm0_wmask[6]),
    .rdata   (cm0_rdata[64*6 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_6 (
    .clk     (clk_acc[6]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[6]),
    .ren     (cm1_ren[6]),
    .waddr   (cm1_waddr[6]),
    .wen     (cm1_wen[6]),
    .wdata   (cm1_wdata[6]),
    .wmask   (cm1_wmask[6]),
    .rdata   (cm1_rdata[64*6 +: 64])
  );

  // ------------------------------------------------------------------
  // Lane 7
  // ------------------------------------------------------------------
  lane u_lane_7 (
    .clk_dp    (clk_root),
    .clk_acc   (clk_acc[7]),
    .rst_n     (rst_lane_n[7]),
    .lane_id   (3'd7),
    .adc       (adc_data[24*7 +: 24]),
    .gain      (lane_gain[14*7 +: 14]),
    .offset    (lane_offset[12*7 +: 12]),
    .mu        (lane_mu[10*7 +: 10]),
    .xo        (lane_xo[24*7 +: 24]),
    .xi        (lane_xi[XI_BITS*7 +: XI_BITS]),
    .cor       (lane_cor[24*7 +: 24]),
    .prv       (lane_prv[24*7 +: 24]),
    .hist_mode (hist_mode[2*7 +: 2]),
    .hist_addr (hist_addr[7*7 +: 7]),
    .am0_raddr (am0_raddr[7]),
    .am0_ren   (am0_ren[7]),
    .am0_waddr (am0_waddr[7]),
    .am0_wen   (am0_wen[7]),
    .am0_wdata (am0_wdata[7]),
    .am0_wmask (am0_wmask[7]),
    .am0_rdata (am0_rdata[64*7 +: 64]),
    .am1_raddr (am1_raddr[7]),
    .am1_ren   (am1_ren[7]),
    .am1_waddr (am1_waddr[7]),
    .am1_wen   (am1_wen[7]),
    .am1_wdata (am1_wdata[7]),
    .am1_wmask (am1_wmask[7]),
    .am1_rdata (am1_rdata[64*7 +: 64]),
    .cm0_raddr (cm0_raddr[7]),
    .cm0_ren   (cm0_ren[7]),
    .cm0_waddr (cm0_waddr[7]),
    .cm0_wen   (cm0_wen[7]),
    .cm0_wdata (cm0_wdata[7]),
    .cm0_wmask (cm0_wmask[7]),
    .cm0_rdata (cm0_rdata[64*7 +: 64]),
    .cm1_raddr (cm1_raddr[7]),
    .cm1_ren   (cm1_ren[7]),
    .cm1_waddr (cm1_waddr[7]),
    .cm1_wen   (cm1_wen[7]),
    .cm1_wdata (cm1_wdata[7]),
    .cm1_wmask (cm1_wmask[7]),
    .cm1_rdata (cm1_rdata[64*7 +: 64]),
    .scan_en   (scan_en),
    .scan_in   (lane_scan_in[2*7 +: 2]),
    .scan_out  (lane_scan_out[2*7 +: 2])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am0_7 (
    .clk     (clk_acc[7]),
    .scan_en (scan_en),
    .raddr   (am0_raddr[7]),
    .ren     (am0_ren[7]),
    .waddr   (am0_waddr[7]),
    .wen     (am0_wen[7]),
    .wdata   (am0_wdata[7]),
    .wmask   (am0_wmask[7]),
    .rdata   (am0_rdata[64*7 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(7)) u_mem_am1_7 (
    .clk     (clk_acc[7]),
    .scan_en (scan_en),
    .raddr   (am1_raddr[7]),
    .ren     (am1_ren[7]),
    .waddr   (am1_waddr[7]),
    .wen     (am1_wen[7]),
    .wdata   (am1_wdata[7]),
    .wmask   (am1_wmask[7]),
    .rdata   (am1_rdata[64*7 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm0_7 (
    .clk     (clk_acc[7]),
    .scan_en (scan_en),
    .raddr   (cm0_raddr[7]),
    .ren     (cm0_ren[7]),
    .waddr   (cm0_waddr[7]),
    .wen     (cm0_wen[7]),
    .wdata   (cm0_wdata[7]),
    .wmask   (cm0_wmask[7]),
    .rdata   (cm0_rdata[64*7 +: 64])
  );

  crt_hist_mem #(.ADDR_BITS(6)) u_mem_cm1_7 (
    .clk     (clk_acc[7]),
    .scan_en (scan_en),
    .raddr   (cm1_raddr[7]),
    .ren     (cm1_ren[7]),
    .waddr   (cm1_waddr[7]),
    .wen     (cm1_wen[7]),
    .wdata   (cm1_wdata[7]),
    .wmask   (cm1_wmask[7]),
    .rdata   (cm1_rdata[64*7 +: 64])
  );

  // ------------------------------------------------------------------
  // Exchange and output banks
  // ------------------------------------------------------------------
  crt_exchange #(.TAPS(TAPS)) u_exchange (
    .clk (clk_root),
    .xo  (lane_xo),
    .xi  (lane_xi)
  );

  crt_output_bank u_output (
    .clk (clk_root),
    .cor (lane_cor),
    .ddc (ddc_data),
    .prv (lane_prv)
  );

  // ------------------------------------------------------------------
  // Window sequencer
  // ------------------------------------------------------------------
  logic        cfg_en;
  logic [4:0]  cfg_k;
  logic [2:0]  seq_phase;
  logic        seq_ready;
  logic        seq_run;
  logic [15:0] seq_windows;
  logic [15:0] seq_solve_cycles;
  logic        win_start;
  logic        solve_start;
  logic        solve_done;
  logic        apply;
  logic        sweep_valid;
  logic [2:0]  sweep_lane;
  logic [6:0]  sweep_word;

  crt_sequencer u_seq (
    .clk              (clk_root),
    .rst_n            (rst_top_n),
    .cfg_en           (cfg_en),
    .cfg_k            (cfg_k),
    .seq_phase        (seq_phase),
    .seq_ready        (seq_ready),
    .seq_run          (seq_run),
    .seq_windows      (seq_windows),
    .seq_solve_cycles (seq_solve_cycles),
    .win_start        (win_start),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .apply            (apply),
    .hist_mode        (hist_mode),
    .hist_addr        (hist_addr),
    .acc_gate_en      (acc_gate_en),
    .sol_gate_en      (sol_gate_en),
    .sweep_valid      (sweep_valid),
    .sweep_lane       (sweep_lane),
    .sweep_word       (sweep_word)
  );

  // ------------------------------------------------------------------
  // Read bus and solver
  // ------------------------------------------------------------------
  logic            rd_valid;
  logic [2:0]      rd_lane;
  logic [6:0]      rd_word;
  logic [63:0]     rd_am0;
  logic [63:0]     rd_am1;
  logic [63:0]     rd_cm0;
  logic [63:0]     rd_cm1;
  logic [15:0]     step_gain;
  logic [15:0]     step_offset;
  logic [15:0]     step_mu;
  logic [31:0]     xmin;
  logic [7:0]      hold_gain;
  logic [7:0]      hold_offset;
  logic [7:0]      hold_mu;
  logic [8*21-1:0] delta_gain;
  logic [8*21-1:0] delta_offset;
  logic [8*21-1:0] delta_mu;
  logic [8*33-1:0] res_acount;
  logic [8*42-1:0] res_asum;
  logic [8*41-1:0] res_msum;
  logic [8*33-1:0] res_xcount;
  logic [8*40-1:0] res_xsum;
  logic [8*15-1:0] res_xmean;
  logic [7:0]      res_qualified;

  crt_read_bus u_read_bus (
    .clk         (clk_sol),
    .rst_n       (rst_solver_n),
    .sweep_valid (sweep_valid),
    .sweep_lane  (sweep_lane),
    .sweep_word  (sweep_word),
    .am0_rdata   (am0_rdata),
    .am1_rdata   (am1_rdata),
    .cm0_rdata   (cm0_rdata),
    .cm1_rdata   (cm1_rdata),
    .rd_valid    (rd_valid),
    .rd_lane     (rd_lane),
    .rd_word     (rd_word),
    .rd_am0      (rd_am0),
    .rd_am1      (rd_am1),
    .rd_cm0      (rd_cm0),
    .rd_cm1      (rd_cm1)
  );

  crt_solver u_solver (
    .clk           (clk_sol),
    .rst_n         (rst_solver_n),
    .rd_valid      (rd_valid),
    .rd_lane       (rd_lane),
    .rd_word       (rd_word),
    .rd_am0        (rd_am0),
    .rd_am1        (rd_am1),
    .rd_cm0        (rd_cm0),
    .rd_cm1        (rd_cm1),
    .solve_start   (solve_start),
    .solve_done    (solve_done),
    .step_gain     (step_gain),
    .step_offset   (step_offset),
    .step_mu       (step_mu),
    .xmin          (xmin),
    .hold_gain     (hold_gain),
    .hold_offset   (hold_offset),
    .hold_mu       (hold_mu),
    .delta_gain    (delta_gain),
    .delta_offset  (delta_offset),
    .delta_mu      (delta_mu),
    .res_acount    (res_acount),
    .res_asum      (res_asum),
    .res_msum      (res_msum),
    .res_xcount    (res_xcount),
    .res_xsum      (res_xsum),
    .res_xmean     (res_xmean),
    .res_qualified (res_qualified)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic        ra_req;
  logic        ra_write;
  logic [11:2] ra_addr;
  logic [31:0] ra_wdata;
  logic        ra_ack;
  logic [31:0] ra_rdata;
  logic        smp_ready;

  crt_calib_regs u_regs (
    .clk              (clk_root),
    .rst_n            (rst_regs_n),
    .ra_req           (ra_req),
    .ra_write         (ra_write),
    .ra_addr          (ra_addr),
    .ra_wdata         (ra_wdata),
    .ra_ack           (ra_ack),
    .ra_rdata         (ra_rdata),
    .smp_ready        (smp_ready),
    .cfg_en           (cfg_en),
    .cfg_k            (cfg_k),
    .win_start        (win_start),
    .apply            (apply),
    .seq_phase        (seq_phase),
    .seq_ready        (seq_ready),
    .seq_run          (seq_run),
    .seq_windows      (seq_windows),
    .seq_solve_cycles (seq_solve_cycles),
    .step_gain        (step_gain),
    .step_offset      (step_offset),
    .step_mu          (step_mu),
    .xmin             (xmin),
    .hold_gain        (hold_gain),
    .hold_offset      (hold_offset),
    .hold_mu          (hold_mu),
    .delta_gain       (delta_gain),
    .delta_offset     (delta_offset),
    .delta_mu         (delta_mu),
    .res_acount       (res_acount),
    .res_asum         (res_asum),
    .res_msum         (res_msum),
    .res_xcount       (res_xcount),
    .res_xsum         (res_xsum),
    .res_xmean        (res_xmean),
    .res_qualified    (res_qualified),
    .lane_gain        (lane_gain),
    .lane_offset      (lane_offset),
    .lane_mu          (lane_mu)
  );

  // ------------------------------------------------------------------
  // AHB slave and handshake
  // ------------------------------------------------------------------
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  crt_ahb_slave u_ahb (
    .hclk      (hclk_root),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .req       (req),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ready     (smp_ready)
  );

  crt_ahb_bridge u_bridge (
    .clk          (clk_root),
    .rst_n        (rst_top_n),
    .hresetn_sync (hresetn_sync),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ra_req       (ra_req),
    .ra_write     (ra_write),
    .ra_addr      (ra_addr),
    .ra_wdata     (ra_wdata),
    .ra_ack       (ra_ack),
    .ra_rdata     (ra_rdata)
  );

  // Chains are not stitched in the RTL
  assign scan_out = '0;

endmodule
