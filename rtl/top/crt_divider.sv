// ------------------------------------------------------------------
// crt_divider.sv
// Serial restoring divider, one quotient bit per cycle
// ------------------------------------------------------------------
module crt_divider #(
  parameter int DIVISOR_WIDTH  = 33,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    start,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  output logic                                    done,
  output logic [QUOTIENT_WIDTH-1:0]               quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic                      busy;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shifter;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic                      divisor_zero;
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVISOR_WIDTH:0]    partial;
  logic [DIVISOR_WIDTH+1:0]  difference;
  logic                      fits;

  // ------------------------------------------------------------------
  // Trial subtraction
  // ------------------------------------------------------------------
  assign partial    = {remainder, shifter[QUOTIENT_WIDTH-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor_held};
  assign fits       = !difference[DIVISOR_WIDTH+1];

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && count == COUNT_WIDTH'(1);
      if (start) begin
        busy <= 1'b1;
      end else if (count == COUNT_WIDTH'(1)) begin
        busy <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------
  // Only QUOTIENT_WIDTH quotient bits are developed, so the dividend must
  // be below divisor * 2^QUOTIENT_WIDTH. A zero divisor gives 0. Quotient
  // bits shift in at the bottom of the register that the low dividend bits
  // leave at the top.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      shifter      <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_held <= divisor;
      divisor_zero <= divisor == '0;
      count        <= COUNT_WIDTH'(QUOTIENT_WIDTH);
    end else if (busy) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : partial[DIVISOR_WIDTH-1:0];
      shifter   <= {shifter[QUOTIENT_WIDTH-2:0], fits};
      count     <= count - COUNT_WIDTH'(1);
    end
  end

  assign quotient = divisor_zero ? '0 : shifter;

endmodule
