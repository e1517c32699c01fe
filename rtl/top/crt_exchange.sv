// ------------------------------------------------------------------
// crt_exchange.sv
// Launch and capture banks of the sample exchange
// ------------------------------------------------------------------

module crt_exchange #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic [8*24-1:0]          xo,
  output logic [8*24*(TAPS-1)-1:0] xi
);

  localparam int LO      = -((TAPS - 1) / 2);
  localparam int XI_BITS = 24 * (TAPS - 1);

  // ------------------------------------------------------------------
  // Launch bank, one register above each source lane
  // ------------------------------------------------------------------
  logic [23:0] launch_q [8];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      launch_q[lane] <= xo[24*lane +: 24];
  end

  // ------------------------------------------------------------------
  // Capture bank, one window above each destination lane
  // ------------------------------------------------------------------
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [XI_BITS-1:0] window;
    logic [XI_BITS-1:0] capture_q;

    // Offsets LO to HI in ascending order, 0 left out
    for (genvar field = 0; field < TAPS - 1; field++) begin : g_field
      localparam int OFFSET = (LO + field < 0) ? LO + field : LO + field + 1;
      localparam int SOURCE = (lane + OFFSET + 8) % 8;

      assign window[24*field +: 24] = launch_q[SOURCE];
    end

    always_ff @(posedge clk) begin
      capture_q <= window;
    end

    assign xi[XI_BITS*lane +: XI_BITS] = capture_q;
  end

endmodule
