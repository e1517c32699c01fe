// ------------------------------------------------------------------
// crt_clock_mux.sv
// Test clock multiplexer
// ------------------------------------------------------------------

module crt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select is static in each mode, so no glitch protection is needed
  INVx2_ASAP7_75t_L u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_ao (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
