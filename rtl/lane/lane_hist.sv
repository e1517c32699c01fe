// ------------------------------------------------------------------
// lane_hist.sv
// Amplitude and crossing histograms of one lane
// ------------------------------------------------------------------

module lane_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] cur0,
  input  logic [11:0] cur1,
  input  logic [11:0] prev0,
  input  logic [11:0] prev1,
  input  logic [1:0]  hist_mode,
  input  logic [6:0]  hist_addr,
  output logic [6:0]  am0_raddr,
  output logic        am0_ren,
  output logic [6:0]  am0_waddr,
  output logic        am0_wen,
  output logic [31:0] am0_wdata,
  output logic [1:0]  am0_wmask,
  input  logic [63:0] am0_rdata,
  output logic [6:0]  am1_raddr,
  output logic        am1_ren,
  output logic [6:0]  am1_waddr,
  output logic        am1_wen,
  output logic [31:0] am1_wdata,
  output logic [1:0]  am1_wmask,
  input  logic [63:0] am1_rdata,
  output logic [5:0]  cm0_raddr,
  output logic        cm0_ren,
  output logic [5:0]  cm0_waddr,
  output logic        cm0_wen,
  output logic [31:0] cm0_wdata,
  output logic [1:0]  cm0_wmask,
  input  logic [63:0] cm0_rdata,
  output logic [5:0]  cm1_raddr,
  output logic        cm1_ren,
  output logic [5:0]  cm1_waddr,
  output logic        cm1_wen,
  output logic [31:0] cm1_wdata,
  output logic [1:0]  cm1_wmask,
  input  logic [63:0] cm1_rdata
);

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic [1:0] mode_q;
  logic [6:0] addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 2'd0;
    end else begin
      mode_q <= hist_mode;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= hist_addr;
  end

  // Mode decode
  logic counting;
  logic sweeping;
  logic clearing;
  logic cross_range;

  assign counting    = (mode_q == 2'd1);
  assign sweeping    = (mode_q == 2'd2);
  assign clearing    = (mode_q == 2'd3);
  assign cross_range = !addr_q[6];

  // ------------------------------------------------------------------
  // Bins
  // ------------------------------------------------------------------

  logic [6:0] amp0_word;
  logic       amp0_half;
  logic       crossing0;
  logic [5:0] cross0_word;
  logic       cross0_half;
  logic [6:0] amp1_word;
  logic       amp1_half;
  logic       crossing1;
  logic [5:0] cross1_word;
  logic       cross1_half;

  lane_hist_bin u_bin0 (
    .cur        (cur0),
    .prev       (prev0),
    .amp_word   (amp0_word),
    .amp_half   (amp0_half),
    .crossing   (crossing0),
    .cross_word (cross0_word),
    .cross_half (cross0_half)
  );

  lane_hist_bin u_bin1 (
    .cur        (cur1),
    .prev       (prev1),
    .amp_word   (amp1_word),
    .amp_half   (amp1_half),
    .crossing   (crossing1),
    .cross_word (cross1_word),
    .cross_half (cross1_half)
  );

  // ------------------------------------------------------------------
  // Engines
  // ------------------------------------------------------------------

  lane_hist_engine #(
    .ADDR_BITS (7)
  ) u_am0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (counting),
    .bin_word   (amp0_word),
    .bin_half   (amp0_half),
    .sweep      (sweeping),
    .clear      (clearing),
    .sweep_word (addr_q),
    .raddr      (am0_raddr),
    .ren        (am0_ren),
    .waddr      (am0_waddr),
    .wen        (am0_wen),
    .wdata      (am0_wdata),
    .wmask      (am0_wmask),
    .rdata      (am0_rdata)
  );

  lane_hist_engine #(
    .ADDR_BITS (7)
  ) u_am1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (counting),
    .bin_word   (amp1_word),
    .bin_half   (amp1_half),
    .sweep      (sweeping),
    .clear      (clearing),
    .sweep_word (addr_q),
    .raddr      (am1_raddr),
    .ren        (am1_ren),
    .waddr      (am1_waddr),
    .wen        (am1_wen),
    .wdata      (am1_wdata),
    .wmask      (am1_wmask),
    .rdata      (am1_rdata)
  );

  lane_hist_engine #(
    .ADDR_BITS (6)
  ) u_cm0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (counting & crossing0),
    .bin_word   (cross0_word),
    .bin_half   (cross0_half),
    .sweep      (sweeping & cross_range),
    .clear      (clearing & cross_range),
    .sweep_word (addr_q[5:0]),
    .raddr      (cm0_raddr),
    .ren        (cm0_ren),
    .waddr      (cm0_waddr),
    .wen        (cm0_wen),
    .wdata      (cm0_wdata),
    .wmask      (cm0_wmask),
    .rdata      (cm0_rdata)
  );

  lane_hist_engine #(
    .ADDR_BITS (6)
  ) u_cm1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (counting & crossing1),
    .bin_word   (cross1_word),
    .bin_half   (cross1_half),
    .sweep      (sweeping & cross_range),
    .clear      (clearing & cross_range),
    .sweep_word (addr_q[5:0]),
    .raddr      (cm1_raddr),
    .ren        (cm1_ren),
    .waddr      (cm1_waddr),
    .wen        (cm1_wen),
    .wdata      (cm1_wdata),
    .wmask      (cm1_wmask),
    .rdata      (cm1_rdata)
  );

endmodule
