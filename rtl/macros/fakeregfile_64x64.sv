// ------------------------------------------------------------------
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 register file macro
// ------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Registered read
  // A read of the word that is written at the same edge returns X. The
  // edges are taken as one when wclk is high at the rclk edge, which is
  // exact for a shared clock and pessimistic otherwise.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && (waddr_in == raddr_in))
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
