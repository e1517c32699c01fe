// ------------------------------------------------------------------
// cells.v
// Four-state models of the kit cells the RTL instantiates
// ------------------------------------------------------------------

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_L (Y, A);
  output Y;
  input  A;

  assign Y = ~A;
endmodule

module AND2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A & B;
endmodule
