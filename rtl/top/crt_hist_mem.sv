// ------------------------------------------------------------------
// crt_hist_mem.sv
// Histogram memory behind a lane
// ------------------------------------------------------------------

module crt_hist_mem #(
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [ADDR_BITS-1:0] raddr,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic                 wen,
  input  logic [31:0]          wdata,
  input  logic [1:0]           wmask,
  output logic [63:0]          rdata
);

  logic        read_enable;
  logic        write_enable;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Macro idle during scan shift
  assign read_enable  = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  // Bin data and mask to both halves
  assign write_data = {wdata, wdata};
  assign write_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

  // Macro
  if (ADDR_BITS == 7) begin : g_amplitude
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (raddr),
      .wen_in    (write_enable),
      .waddr_in  (waddr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (rdata)
    );
  end else begin : g_crossing
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (raddr),
      .wen_in    (write_enable),
      .waddr_in  (waddr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (rdata)
    );
  end

endmodule
