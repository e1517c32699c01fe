// ------------------------------------------------------------------
// lane_window.sv
// Farrow window alignment across neighbouring lanes
// ------------------------------------------------------------------

module lane_window #(
  parameter int TAPS = 6
) (
  input  logic                       clk,
  input  logic [2:0]                 lane_id,
  input  logic [23:0]                own,
  input  logic [12*(TAPS/2)-1:0]     next_block,
  input  logic [24*(TAPS-1)-1:0]     this_block,
  input  logic [12*((TAPS-1)/2)-1:0] last_block,
  output logic [TAPS-1:0][11:0]      window0,
  output logic [TAPS-1:0][11:0]      window1
);

  localparam int LOW = -((TAPS - 1) / 2);

  logic [TAPS-1:0][11:0] selected0;
  logic [TAPS-1:0][11:0] selected1;

  // ------------------------------------------------------------------
  // Source of every window position
  // ------------------------------------------------------------------

  // A position before sample 0 of the block lies in the previous block,
  // one past sample 15 in the next block.
  for (genvar position = 0; position < TAPS; position++) begin : g_position
    localparam int OFFSET = position + LOW;

    if (OFFSET == 0) begin : g_own
      assign selected0[position] = own[11:0];
      assign selected1[position] = own[23:12];
    end else if (OFFSET < 0) begin : g_before
      logic [11:0] slot0;
      logic [11:0] slot1;
      logic [11:0] earlier;
      logic        reach_back;

      assign slot0      = this_block[24*position +: 12];
      assign slot1      = this_block[24*position+12 +: 12];
      assign earlier    = last_block[12*position +: 12];
      assign reach_back = lane_id < 3'(-OFFSET);

      assign selected0[position] = reach_back ? earlier : slot0;
      assign selected1[position] = reach_back ? slot0   : slot1;
    end else begin : g_after
      logic [11:0] slot0;
      logic [11:0] slot1;
      logic [11:0] later;
      logic        reach_ahead;

      assign slot0       = this_block[24*(position-1) +: 12];
      assign slot1       = this_block[24*(position-1)+12 +: 12];
      assign later       = next_block[12*(OFFSET-1) +: 12];
      assign reach_ahead = lane_id >= 3'(8 - OFFSET);

      assign selected0[position] = reach_ahead ? slot1 : slot0;
      assign selected1[position] = reach_ahead ? later : slot1;
    end
  end

  // ------------------------------------------------------------------
  // Window register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    window0 <= selected0;
    window1 <= selected1;
  end

endmodule
