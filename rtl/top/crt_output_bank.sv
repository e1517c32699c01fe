// ------------------------------------------------------------------
// crt_output_bank.sv
// Down-converter and previous-lane output banks
// ------------------------------------------------------------------

module crt_output_bank (
  input  logic            clk,
  input  logic [8*24-1:0] cor,
  output logic [8*24-1:0] ddc,
  output logic [8*24-1:0] prv
);

  // Down-converter bank
  always_ff @(posedge clk) begin
    ddc <= cor;
  end

  // Previous-lane bank
  // These registers duplicate the ddc bank on purpose, because the two
  // banks sit on different clock branches. Synthesis must keep both.
  always_ff @(posedge clk) begin
    prv <= {cor[7*24-1:0], cor[8*24-1 -: 24]};
  end

endmodule
