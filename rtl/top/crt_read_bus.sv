// ------------------------------------------------------------------
// crt_read_bus.sv
// Sweep read bus from the memories to the solver
// ------------------------------------------------------------------

module crt_read_bus #(
  parameter int READ_DELAY = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sweep_valid,
  input  logic [2:0]      sweep_lane,
  input  logic [6:0]      sweep_word,
  input  logic [8*64-1:0] am0_rdata,
  input  logic [8*64-1:0] am1_rdata,
  input  logic [8*64-1:0] cm0_rdata,
  input  logic [8*64-1:0] cm1_rdata,
  output logic            rd_valid,
  output logic [2:0]      rd_lane,
  output logic [6:0]      rd_word,
  output logic [63:0]     rd_am0,
  output logic [63:0]     rd_am1,
  output logic [63:0]     rd_cm0,
  output logic [63:0]     rd_cm1
);

  // ------------------------------------------------------------------
  // Tag delay
  // ------------------------------------------------------------------
  // READ_DELAY is the number of cycles from a sweep word leaving the
  // sequencer to its data at the macro outputs: the lane's hist port
  // register, its raddr register and the macro read. The macros hold
  // their read data while no read is issued, and the sequencer leaves
  // an idle cycle after every sweep word, so each word stays at the
  // macro outputs for two cycles. Stage READ_DELAY-1 marks the first
  // of them, which carries the amplitude words, and stage READ_DELAY
  // the second, which carries the crossing words.
  logic [READ_DELAY:0][7:0] select_q;
  logic [READ_DELAY:0][2:0] lane_q;
  logic [READ_DELAY:0][6:0] word_q;
  logic [7:0] select_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      select_next[lane] = sweep_valid && (sweep_lane == 3'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= READ_DELAY; stage++)
        select_q[stage] <= '0;
    end else begin
      select_q[0] <= select_next;
      for (int stage = 1; stage <= READ_DELAY; stage++)
        select_q[stage] <= select_q[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    lane_q[0] <= sweep_lane;
    word_q[0] <= sweep_word;
    for (int stage = 1; stage <= READ_DELAY; stage++) begin
      lane_q[stage] <= lane_q[stage-1];
      word_q[stage] <= word_q[stage-1];
    end
  end

  // ------------------------------------------------------------------
  // Tap and half buses
  // ------------------------------------------------------------------
  logic [7:0]   select_amplitude;
  logic [7:0]   select_crossing;
  logic [127:0] west_word;
  logic [127:0] east_word;
  logic [127:0] west_q;
  logic [127:0] east_q;
  logic         half_amplitude_q;
  logic         half_crossing_q;
  logic [2:0]   half_lane_q;
  logic [6:0]   half_word_q;

  assign select_amplitude = select_q[READ_DELAY-1];
  assign select_crossing  = select_q[READ_DELAY];

  // Each half is a chain through its four lanes, from the die's edge
  // towards the solver, and each lane's beat joins it above that lane.
  // The links are kept through synthesis so that the bus carries 128
  // wires at any point of the band, where an OR tree placed at the
  // half's middle drew every lane's read data to it.
  (* keep *) logic [4*128-1:0] west_chain;
  (* keep *) logic [4*128-1:0] east_chain;

  function automatic logic [127:0] lane_beat(input int lane);
    return ({128{select_amplitude[lane]}} & {am1_rdata[64*lane +: 64], am0_rdata[64*lane +: 64]})
         | ({128{select_crossing[lane]}}  & {cm1_rdata[64*lane +: 64], cm0_rdata[64*lane +: 64]});
  endfunction

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      west_chain[128*link +: 128] = lane_beat(link);
      east_chain[128*link +: 128] = lane_beat(7 - link);
      if (link > 0) begin
        west_chain[128*link +: 128] |= west_chain[128*(link-1) +: 128];
        east_chain[128*link +: 128] |= east_chain[128*(link-1) +: 128];
      end
    end
    west_word = west_chain[3*128 +: 128];
    east_word = east_chain[3*128 +: 128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_amplitude_q <= 1'b0;
      half_crossing_q  <= 1'b0;
    end else begin
      half_amplitude_q <= |select_amplitude;
      half_crossing_q  <= |select_crossing;
    end
  end

  always_ff @(posedge clk) begin
    west_q      <= west_word;
    east_q      <= east_word;
    half_lane_q <= lane_q[READ_DELAY];
    half_word_q <= word_q[READ_DELAY];
  end

  // ------------------------------------------------------------------
  // Solver registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= half_crossing_q;
  end

  always_ff @(posedge clk) begin
    if (half_amplitude_q) begin
      rd_am0 <= west_q[63:0]  | east_q[63:0];
      rd_am1 <= west_q[127:64] | east_q[127:64];
    end
    if (half_crossing_q) begin
      rd_lane <= half_lane_q;
      rd_word <= half_word_q;
      rd_cm0  <= west_q[63:0]  | east_q[63:0];
      rd_cm1  <= west_q[127:64] | east_q[127:64];
    end
  end

endmodule
