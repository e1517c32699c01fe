// ------------------------------------------------------------------
// lane_hist_engine.sv
// Histogram read-modify-write engine with word forwarding
// ------------------------------------------------------------------

module lane_hist_engine #(
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 count,
  input  logic [ADDR_BITS-1:0] bin_word,
  input  logic                 bin_half,
  input  logic                 sweep,
  input  logic                 clear,
  input  logic [ADDR_BITS-1:0] sweep_word,
  output logic [ADDR_BITS-1:0] raddr,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] waddr,
  output logic                 wen,
  output logic [31:0]          wdata,
  output logic [1:0]           wmask,
  input  logic [63:0]          rdata
);

  // ------------------------------------------------------------------
  // E0 request
  // ------------------------------------------------------------------

  logic e0_count;
  logic e0_zero;
  logic e0_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren      <= 1'b0;
      e0_count <= 1'b0;
      e0_zero  <= 1'b0;
    end else begin
      ren      <= count | sweep;
      e0_count <= count;
      e0_zero  <= sweep | clear;
    end
  end

  always_ff @(posedge clk) begin
    raddr   <= count ? bin_word : sweep_word;
    e0_half <= bin_half;
  end

  // ------------------------------------------------------------------
  // E1 macro read, forwarding match
  // ------------------------------------------------------------------

  logic                 e1_count;
  logic                 e1_half;
  logic [ADDR_BITS-1:0] e1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_count <= 1'b0;
    end else begin
      e1_count <= e0_count;
    end
  end

  always_ff @(posedge clk) begin
    e1_half <= e0_half;
    e1_addr <= raddr;
  end

  // Forwarding match, one cycle early
  logic                 e2_count;
  logic [ADDR_BITS-1:0] e2_addr;
  logic                 w2_valid;
  logic [ADDR_BITS-1:0] w2_addr;
  logic                 match_w1;
  logic                 match_w2;
  logic                 match_w3;

  // The W1 match looks at E2 only. A sweep or clear entry never meets a count in E1,
  // because count mode is followed by at least three idle cycles.
  assign match_w1 = e2_count & (e2_addr == e1_addr);
  assign match_w2 = wen & (waddr == e1_addr);

  // The entry now in W2 was written at the edge of this read, where the macro returns X.
  assign match_w3 = w2_valid & (w2_addr == e1_addr);

  // Source flags are one-hot and registered to keep them off the increment loop.
  logic take_w1;
  logic take_w2;
  logic take_w3;
  logic take_memory;

  always_ff @(posedge clk) begin
    take_w1     <= match_w1;
    take_w2     <= !match_w1 & match_w2;
    take_w3     <= !match_w1 & !match_w2 & match_w3;
    take_memory <= !match_w1 & !match_w2 & !match_w3;
  end

  // ------------------------------------------------------------------
  // E2 increment
  // ------------------------------------------------------------------

  logic        e2_half;
  logic [63:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_count <= 1'b0;
    end else begin
      e2_count <= e1_count;
    end
  end

  always_ff @(posedge clk) begin
    e2_half <= e1_half;
    e2_addr <= e1_addr;
    rdata_q <= rdata;
  end

  // Newest copy of the word
  logic [63:0] w1_word;
  logic [63:0] w2_word;
  logic [63:0] w3_word;
  logic [63:0] current;

  assign current = ({64{take_w1}}     & w1_word)
                 | ({64{take_w2}}     & w2_word)
                 | ({64{take_w3}}     & w3_word)
                 | ({64{take_memory}} & rdata_q);

  // Add one to the addressed half
  logic [31:0] total;
  logic [63:0] updated;

  assign total   = (e2_half ? current[63:32] : current[31:0]) + 32'd1;
  assign updated = e2_half ? {total, current[31:0]} : {current[63:32], total};

  // ------------------------------------------------------------------
  // W1 write, W2 and W3 history
  // ------------------------------------------------------------------

  logic                 next_valid;
  logic [ADDR_BITS-1:0] next_addr;

  assign next_valid = e2_count | e0_zero;
  assign next_addr  = e2_count ? e2_addr : raddr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen      <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      wen      <= next_valid;
      w2_valid <= wen;
    end
  end

  // Sweep and clear write zero to both halves
  always_ff @(posedge clk) begin
    waddr   <= next_addr;
    wdata   <= e2_count ? total : 32'd0;
    wmask   <= e2_count ? {e2_half, !e2_half} : 2'b11;
    w1_word <= e2_count ? updated : 64'd0;
    w2_addr <= waddr;
    w2_word <= w1_word;
    w3_word <= w2_word;
  end

endmodule
