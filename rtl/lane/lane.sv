// ------------------------------------------------------------------
// lane.sv
// Lane partition top
// ------------------------------------------------------------------

module lane #(
  parameter int TAPS = 6
) (
  input  logic                   clk_dp,
  input  logic                   clk_acc,
  input  logic                   rst_n,
  input  logic [2:0]             lane_id,

  // Samples and coefficients
  input  logic [23:0]            adc,
  input  logic [13:0]            gain,
  input  logic [11:0]            offset,
  input  logic [9:0]             mu,

  // Exchange between lanes
  output logic [23:0]            xo,
  input  logic [24*(TAPS-1)-1:0] xi,
  output logic [23:0]            cor,
  input  logic [23:0]            prv,

  // Histogram control
  input  logic [1:0]             hist_mode,
  input  logic [6:0]             hist_addr,

  // Amplitude memory, slot 0
  output logic [6:0]             am0_raddr,
  output logic                   am0_ren,
  output logic [6:0]             am0_waddr,
  output logic                   am0_wen,
  output logic [31:0]            am0_wdata,
  output logic [1:0]             am0_wmask,
  input  logic [63:0]            am0_rdata,

  // Amplitude memory, slot 1
  output logic [6:0]             am1_raddr,
  output logic                   am1_ren,
  output logic [6:0]             am1_waddr,
  output logic                   am1_wen,
  output logic [31:0]            am1_wdata,
  output logic [1:0]             am1_wmask,
  input  logic [63:0]            am1_rdata,

  // Crossing memory, slot 0
  output logic [5:0]             cm0_raddr,
  output logic                   cm0_ren,
  output logic [5:0]             cm0_waddr,
  output logic                   cm0_wen,
  output logic [31:0]            cm0_wdata,
  output logic [1:0]             cm0_wmask,
  input  logic [63:0]            cm0_rdata,

  // Crossing memory, slot 1
  output logic [5:0]             cm1_raddr,
  output logic                   cm1_ren,
  output logic [5:0]             cm1_waddr,
  output logic                   cm1_wen,
  output logic [31:0]            cm1_wdata,
  output logic [1:0]             cm1_wmask,
  input  logic [63:0]            cm1_rdata,

  // Scan, used once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out
);

  localparam int BEFORE = (TAPS - 1) / 2;
  localparam int AFTER  = TAPS / 2;

  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic                   rst_q_n;
  logic [2:0]             lane_id_q;
  logic [23:0]            adc_q;
  logic [13:0]            gain_q;
  logic [11:0]            offset_q;
  logic [9:0]             mu_q;

  always_ff @(posedge clk_dp) begin
    rst_q_n   <= rst_n;
    lane_id_q <= lane_id;
    adc_q     <= adc;
    gain_q    <= gain;
    offset_q  <= offset;
    mu_q      <= mu;
  end

  // ------------------------------------------------------------------
  // Offset and gain, stages 2 to 4
  // ------------------------------------------------------------------

  logic [11:0] z0;
  logic [11:0] z1;

  lane_correct u_correct0 (
    .clk       (clk_dp),
    .sample    (adc_q[11:0]),
    .offset    (offset_q),
    .gain      (gain_q),
    .corrected (z0)
  );

  lane_correct u_correct1 (
    .clk       (clk_dp),
    .sample    (adc_q[23:12]),
    .offset    (offset_q),
    .gain      (gain_q),
    .corrected (z1)
  );

  // ------------------------------------------------------------------
  // Exchange output, stage 5
  // ------------------------------------------------------------------

  always_ff @(posedge clk_dp) begin
    xo <= {z1, z0};
  end

  // ------------------------------------------------------------------
  // Own samples, delayed to stage 9
  // ------------------------------------------------------------------

  logic [3:0][23:0] own_delay;

  always_ff @(posedge clk_dp) begin
    own_delay <= {own_delay[2:0], xo};
  end

  // ------------------------------------------------------------------
  // Exchange input and history
  // ------------------------------------------------------------------

  logic [24*(TAPS-1)-1:0] xi_q;
  logic [24*(TAPS-1)-1:0] xd1;
  logic [12*BEFORE-1:0]   xd2;
  logic [12*BEFORE-1:0]   xd1_slot1;
  logic [12*AFTER-1:0]    xi_slot0;

  always_ff @(posedge clk_dp) begin
    xi_q <= xi;
    xd1  <= xi_q;
    xd2  <= xd1_slot1;
  end

  // Slot 1 of the lanes before, slot 0 of the lanes after
  for (genvar field = 0; field < BEFORE; field++) begin : g_before
    assign xd1_slot1[12*field +: 12] = xd1[24*field+12 +: 12];
  end

  for (genvar field = 0; field < AFTER; field++) begin : g_after
    assign xi_slot0[12*field +: 12] = xi_q[24*(BEFORE+field) +: 12];
  end

  // ------------------------------------------------------------------
  // Window register
  // ------------------------------------------------------------------

  logic [TAPS-1:0][11:0] window0;
  logic [TAPS-1:0][11:0] window1;

  lane_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk        (clk_dp),
    .lane_id    (lane_id_q),
    .own        (own_delay[3]),
    .next_block (xi_slot0),
    .this_block (xd1),
    .last_block (xd2),
    .window0    (window0),
    .window1    (window1)
  );

  // ------------------------------------------------------------------
  // Fractional delay
  // ------------------------------------------------------------------

  logic [11:0] y0;
  logic [11:0] y1;

  lane_farrow #(
    .TAPS (TAPS)
  ) u_farrow0 (
    .clk    (clk_dp),
    .window (window0),
    .mu     (mu_q),
    .sample (y0)
  );

  lane_farrow #(
    .TAPS (TAPS)
  ) u_farrow1 (
    .clk    (clk_dp),
    .window (window1),
    .mu     (mu_q),
    .sample (y1)
  );

  // ------------------------------------------------------------------
  // Corrected output
  // ------------------------------------------------------------------

  always_ff @(posedge clk_dp) begin
    cor <= {y1, y0};
  end

  // ------------------------------------------------------------------
  // Samples for the histograms
  // ------------------------------------------------------------------

  logic [1:0][23:0] cor_delay;
  logic [23:0]      prv_q;
  logic [11:0]      prv_last;
  logic [11:0]      prev0;
  logic [11:0]      prev1;

  always_ff @(posedge clk_dp) begin
    cor_delay <= {cor_delay[0], cor};
    prv_q     <= prv;
    prv_last  <= prv_q[23:12];
  end

  // Before slot 0 of lane 0 comes slot 1 of lane 7 from the previous cycle
  assign prev0 = lane_id_q == 3'd0 ? prv_last    : prv_q[11:0];
  assign prev1 = lane_id_q == 3'd0 ? prv_q[11:0] : prv_q[23:12];

  // ------------------------------------------------------------------
  // Histograms
  // ------------------------------------------------------------------

  lane_hist u_hist (
    .clk       (clk_acc),
    .rst_n     (rst_q_n),
    .cur0      (cor_delay[1][11:0]),
    .cur1      (cor_delay[1][23:12]),
    .prev0     (prev0),
    .prev1     (prev1),
    .hist_mode (hist_mode),
    .hist_addr (hist_addr),
    .am0_raddr (am0_raddr),
    .am0_ren   (am0_ren),
    .am0_waddr (am0_waddr),
    .am0_wen   (am0_wen),
    .am0_wdata (am0_wdata),
    .am0_wmask (am0_wmask),
    .am0_rdata (am0_rdata),
    .am1_raddr (am1_raddr),
    .am1_ren   (am1_ren),
    .am1_waddr (am1_waddr),
    .am1_wen   (am1_wen),
    .am1_wdata (am1_wdata),
    .am1_wmask (am1_wmask),
    .am1_rdata (am1_rdata),
    .cm0_raddr (cm0_raddr),
    .cm0_ren   (cm0_ren),
    .cm0_waddr (cm0_waddr),
    .cm0_wen   (cm0_wen),
    .cm0_wdata (cm0_wdata),
    .cm0_wmask (cm0_wmask),
    .cm0_rdata (cm0_rdata),
    .cm1_raddr (cm1_raddr),
    .cm1_ren   (cm1_ren),
    .cm1_waddr (cm1_waddr),
    .cm1_wen   (cm1_wen),
    .cm1_wdata (cm1_wdata),
    .cm1_wmask (cm1_wmask),
    .cm1_rdata (cm1_rdata)
  );

endmodule
