// ------------------------------------------------------------------
// crt_sequencer.sv
// Window sequencer and clock gate control
// ------------------------------------------------------------------

module crt_sequencer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_en,
  input  logic [4:0]     cfg_k,
  output logic [2:0]     seq_phase,
  output logic           seq_ready,
  output logic           seq_run,
  output logic [15:0]    seq_windows,
  output logic [15:0]    seq_solve_cycles,
  output logic           win_start,
  output logic           solve_start,
  input  logic           solve_done,
  output logic           apply,
  output logic [8*2-1:0] hist_mode,
  output logic [8*7-1:0] hist_addr,
  output logic [7:0]     acc_gate_en,
  output logic           sol_gate_en,
  output logic           sweep_valid,
  output logic [2:0]     sweep_lane,
  output logic [6:0]     sweep_word
);

  // ------------------------------------------------------------------
  // Phase lengths
  // ------------------------------------------------------------------
  // The lanes leave reset three cycles after this block, so the clear
  // pass waits eight cycles to avoid losing its first words.
  localparam int LANE_RESET_CYCLES = 8;
  localparam int CLEAR_WORDS       = 128;
  localparam int DRAIN_CYCLES      = 8;

  // The sweep issues a word every second cycle, because the read bus
  // carries each word in two beats of 128 bits.
  localparam int SWEEP_CYCLES      = 8 * 128 * 2;

  // New coefficients need about 20 cycles to reach the binning stage
  // through the lanes and their neighbours' windows, so the next window
  // waits this long after an apply.
  localparam int SETTLE_CYCLES     = 32;

  // A lane's gate stays open this long after its last clear or sweep
  // word, so that the clear lands and the engine returns to idle. The
  // same flush lets the last word reach the solver before solve_start.
  localparam int FLUSH_CYCLES = 16;

  // acc_gate_en acts on the second edge after it, so the swept lane's
  // gate opens a few cycles ahead of its first word.
  localparam int LEAD_CYCLES = 4;

  localparam logic [30:0] LANE_RESET_LAST = 31'(LANE_RESET_CYCLES - 1);
  localparam logic [30:0] CLEAR_LAST      = 31'(CLEAR_WORDS + FLUSH_CYCLES - 1);
  localparam logic [30:0] DRAIN_LAST      = 31'(DRAIN_CYCLES - 1);
  localparam logic [30:0] SWEEP_LAST      = 31'(SWEEP_CYCLES + FLUSH_CYCLES - 1);
  localparam logic [30:0] SETTLE_LAST     = 31'(SETTLE_CYCLES - 1);

  // ------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------
  typedef enum logic [3:0] {
    LANE_RESET,
    CLEAR,
    IDLE,
    WAKE,
    ACCUMULATE,
    DRAIN,
    SWEEP,
    SOLVE,
    APPLY,
    SETTLE
  } state_t;

  localparam logic [2:0] PHASE_CLEAR      = 3'd0;
  localparam logic [2:0] PHASE_IDLE       = 3'd1;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd2;
  localparam logic [2:0] PHASE_DRAIN      = 3'd3;
  localparam logic [2:0] PHASE_SWEEP      = 3'd4;
  localparam logic [2:0] PHASE_SOLVE      = 3'd5;
  localparam logic [2:0] PHASE_APPLY      = 3'd6;

  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_COUNT = 2'd1;
  localparam logic [1:0] MODE_SWEEP = 2'd2;
  localparam logic [1:0] MODE_CLEAR = 2'd3;

  // ------------------------------------------------------------------
  // Phase control
  // ------------------------------------------------------------------
  state_t      state;
  state_t      state_next;
  logic [30:0] count;
  logic [30:0] count_next;
  logic [30:0] window_limit;
  logic        window_last;

  // K is loaded with win_start, so the first cycle compares cfg_k itself
  assign window_last = win_start ? (cfg_k == 5'd0) : (count == window_limit);

  always_comb begin
    state_next = state;
    case (state)
      LANE_RESET:
        if (count == LANE_RESET_LAST)
          state_next = CLEAR;
      CLEAR:
        if (count == CLEAR_LAST)
          state_next = IDLE;
      IDLE:
        if (cfg_en)
          state_next = WAKE;
      WAKE:
        state_next = ACCUMULATE;
      ACCUMULATE:
        if (window_last)
          state_next = DRAIN;
      DRAIN:
        if (count == DRAIN_LAST)
          state_next = SWEEP;
      SWEEP:
        if (count == SWEEP_LAST)
          state_next = SOLVE;
      SOLVE:
        if (solve_done)
          state_next = APPLY;
      APPLY:
        state_next = SETTLE;
      SETTLE:
        if (count == SETTLE_LAST) begin
          if (cfg_en)
            state_next = WAKE;
          else
            state_next = IDLE;
        end
      default:
        state_next = LANE_RESET;
    endcase
  end

  assign count_next = (state_next == state) ? count + 31'd1 : 31'd0;

  // ------------------------------------------------------------------
  // Lane requests and gates
  // ------------------------------------------------------------------
  logic           clear_issue;
  logic           sweep_issue;
  logic [3:0]     sweep_index;
  logic [7:0]     lane_cycle;
  logic [6:0]     word_next;
  logic [8*2-1:0] hist_mode_next;
  logic [7:0]     acc_gate_next;
  logic           sol_gate_next;
  logic [2:0]     phase_next;
  logic           run_next;

  // sweep_index is the swept lane, and 8 during the final flush
  assign sweep_index = count_next[11:8];
  assign lane_cycle  = count_next[7:0];
  assign word_next   = (state_next == SWEEP) ? count_next[7:1] : count_next[6:0];
  assign clear_issue = (state_next == CLEAR) && (count_next < 31'(CLEAR_WORDS));
  assign sweep_issue = (state_next == SWEEP) && (count_next < 31'(SWEEP_CYCLES)) && !count_next[0];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      hist_mode_next[2*lane +: 2] = MODE_IDLE;
      if (clear_issue)
        hist_mode_next[2*lane +: 2] = MODE_CLEAR;
      if (state_next == ACCUMULATE)
        hist_mode_next[2*lane +: 2] = MODE_COUNT;
      if (sweep_issue && (sweep_index == 4'(lane)))
        hist_mode_next[2*lane +: 2] = MODE_SWEEP;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      case (state_next)
        IDLE, SOLVE, APPLY, SETTLE:
          acc_gate_next[lane] = 1'b0;
        SWEEP:
          acc_gate_next[lane] = (sweep_index == 4'(lane))
                             || ((sweep_index == 4'(lane + 1)) && (lane_cycle < 8'(FLUSH_CYCLES)))
                             || ((sweep_index + 4'd1 == 4'(lane)) && (lane_cycle >= 8'(256 - LEAD_CYCLES)));
        default:
          acc_gate_next[lane] = 1'b1;
      endcase
    end
  end

  assign sol_gate_next = (state_next != IDLE) && (state_next != WAKE) && (state_next != ACCUMULATE) && (state_next != SETTLE);

  // Status
  always_comb begin
    case (state_next)
      LANE_RESET, CLEAR: phase_next = PHASE_CLEAR;
      IDLE, WAKE:        phase_next = PHASE_IDLE;
      ACCUMULATE:        phase_next = PHASE_ACCUMULATE;
      DRAIN:             phase_next = PHASE_DRAIN;
      SWEEP:             phase_next = PHASE_SWEEP;
      SOLVE:             phase_next = PHASE_SOLVE;
      default:           phase_next = PHASE_APPLY;
    endcase
  end

  assign run_next = (phase_next != PHASE_CLEAR) && (phase_next != PHASE_IDLE);

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  // hist_addr holds one copy of the word per lane. Each copy is placed
  // at its own lane, because one register driving all eight lanes
  // across the band reached the far lanes too late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= LANE_RESET;
      count       <= '0;
      seq_phase   <= PHASE_CLEAR;
      seq_ready   <= 1'b0;
      seq_run     <= 1'b0;
      win_start   <= 1'b0;
      solve_start <= 1'b0;
      apply       <= 1'b0;
      hist_mode   <= '0;
      hist_addr   <= '0;
      acc_gate_en <= '1;
      sol_gate_en <= 1'b1;
      sweep_valid <= 1'b0;
      sweep_lane  <= '0;
      sweep_word  <= '0;
    end else begin
      state       <= state_next;
      count       <= count_next;
      seq_phase   <= phase_next;
      seq_ready   <= (state_next != LANE_RESET) && (state_next != CLEAR);
      seq_run     <= run_next;
      win_start   <= (state_next == ACCUMULATE) && (state != ACCUMULATE);
      solve_start <= (state_next == SOLVE) && (state != SOLVE);
      apply       <= (state_next == APPLY);
      hist_mode   <= hist_mode_next;
      hist_addr   <= {8{word_next}};
      acc_gate_en <= acc_gate_next;
      sol_gate_en <= sol_gate_next;
      sweep_valid <= sweep_issue;
      sweep_lane  <= sweep_index[2:0];
      sweep_word  <= word_next;
    end
  end

  // Window length
  always_ff @(posedge clk) begin
    if (!rst_n)
      window_limit <= '0;
    else if (win_start)
      window_limit <= ~({31{1'b1}} << cfg_k);
  end

  // ------------------------------------------------------------------
  // Window results
  // ------------------------------------------------------------------
  // solve_count is the distance from the last accumulate cycle
  logic [15:0] solve_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_count      <= '0;
      seq_windows      <= '0;
      seq_solve_cycles <= '0;
    end else begin
      solve_count <= (state == ACCUMULATE) ? 16'd1 : solve_count + 16'd1;
      if (state_next == APPLY) begin
        seq_windows      <= seq_windows + 16'd1;
        seq_solve_cycles <= solve_count + 16'd1;
      end
    end
  end

endmodule
