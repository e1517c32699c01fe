// ------------------------------------------------------------------
// crt_solver.sv
// Lane sums, crossing means and steps of each window
// ------------------------------------------------------------------
module crt_solver (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rd_valid,
  input  logic [2:0]      rd_lane,
  input  logic [6:0]      rd_word,
  input  logic [63:0]     rd_am0,
  input  logic [63:0]     rd_am1,
  input  logic [63:0]     rd_cm0,
  input  logic [63:0]     rd_cm1,
  input  logic            solve_start,
  output logic            solve_done,
  input  logic [15:0]     step_gain,
  input  logic [15:0]     step_offset,
  input  logic [15:0]     step_mu,
  input  logic [31:0]     xmin,
  input  logic [7:0]      hold_gain,
  input  logic [7:0]      hold_offset,
  input  logic [7:0]      hold_mu,
  output logic [8*21-1:0] delta_gain,
  output logic [8*21-1:0] delta_offset,
  output logic [8*21-1:0] delta_mu,
  output logic [8*33-1:0] res_acount,
  output logic [8*42-1:0] res_asum,
  output logic [8*41-1:0] res_msum,
  output logic [8*33-1:0] res_xcount,
  output logic [8*40-1:0] res_xsum,
  output logic [8*15-1:0] res_xmean,
  output logic [7:0]      res_qualified
);

  // ------------------------------------------------------------------
  // Sums from the sweep
  // ------------------------------------------------------------------
  logic sums_pending;

  crt_solver_sums u_sums (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_lane     (rd_lane),
    .rd_word     (rd_word),
    .rd_am0      (rd_am0),
    .rd_am1      (rd_am1),
    .rd_cm0      (rd_cm0),
    .rd_cm1      (rd_cm1),
    .pending     (sums_pending),
    .lane_acount (res_acount),
    .lane_asum   (res_asum),
    .lane_msum   (res_msum),
    .lane_xcount (res_xcount),
    .lane_xsum   (res_xsum)
  );

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    DIVIDE_START,
    DIVIDE_WAIT,
    ENSEMBLE_START,
    ENSEMBLE_WAIT,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] lane;
  logic       divide_done;
  logic       ensemble_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      lane       <= 3'd0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= state == DONE;
      case (state)
        IDLE: begin
          lane <= 3'd0;
          if (solve_start) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!sums_pending) begin
            state <= DIVIDE_START;
          end
        end

        DIVIDE_START: begin
          state <= DIVIDE_WAIT;
        end

        DIVIDE_WAIT: begin
          if (divide_done && lane == 3'd7) begin
            state <= ENSEMBLE_START;
          end else if (divide_done) begin
            lane  <= lane + 3'd1;
            state <= DIVIDE_START;
          end
        end

        ENSEMBLE_START: begin
          state <= ENSEMBLE_WAIT;
        end

        ENSEMBLE_WAIT: begin
          if (!ensemble_busy) begin
            state <= DONE;
          end
        end

        DONE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Participation
  // ------------------------------------------------------------------
  logic [7:0]  hold_gain_solve;
  logic [7:0]  hold_offset_solve;
  logic [7:0]  hold_mu_solve;
  logic [32:0] lane_xcount;
  logic [39:0] lane_xsum;
  logic [32:0] selected_xcount;
  logic        lane_qualified;

  assign lane_xcount    = res_xcount[33*lane +: 33];
  assign lane_xsum      = res_xsum[40*lane +: 40];
  assign lane_qualified = selected_xcount >= {1'b0, xmin} && selected_xcount != '0;

  always_ff @(posedge clk) begin
    if (state == IDLE && solve_start) begin
      hold_gain_solve   <= hold_gain;
      hold_offset_solve <= hold_offset;
      hold_mu_solve     <= hold_mu;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE_START) begin
      selected_xcount <= lane_xcount;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE_WAIT && divide_done) begin
      res_qualified[lane] <= lane_qualified;
    end
  end

  // ------------------------------------------------------------------
  // Crossing means
  // ------------------------------------------------------------------
  logic [14:0] quotient;

  crt_divider #(
    .DIVISOR_WIDTH  (33),
    .QUOTIENT_WIDTH (15)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (state == DIVIDE_START),
    .dividend ({lane_xsum, 8'd0}),
    .divisor  (lane_xcount),
    .done     (divide_done),
    .quotient (quotient)
  );

  // Constant slices, so that every lane's field has its own enable
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (state == DIVIDE_WAIT && divide_done && lane == 3'(index)) begin
        res_xmean[15*index +: 15] <= quotient;
      end
    end
  end

  // ------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------
  logic ensemble_start;
  logic gain_busy;
  logic offset_busy;
  logic mu_busy;

  assign ensemble_start = state == ENSEMBLE_START;
  assign ensemble_busy  = gain_busy || offset_busy || mu_busy;

  crt_solver_ensemble #(
    .VALUE_WIDTH  (41),
    .VALUE_SIGNED (1'b0),
    .DIRECTION_UP (1'b0)
  ) u_gain (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (ensemble_start),
    .value  (res_msum),
    .member (~hold_gain_solve),
    .step   (step_gain),
    .busy   (gain_busy),
    .delta  (delta_gain)
  );

  crt_solver_ensemble #(
    .VALUE_WIDTH  (42),
    .VALUE_SIGNED (1'b1),
    .DIRECTION_UP (1'b1)
  ) u_offset (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (ensemble_start),
    .value  (res_asum),
    .member (~hold_offset_solve),
    .step   (step_offset),
    .busy   (offset_busy),
    .delta  (delta_offset)
  );

  crt_solver_ensemble #(
    .VALUE_WIDTH  (15),
    .VALUE_SIGNED (1'b0),
    .DIRECTION_UP (1'b0)
  ) u_mu (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (ensemble_start),
    .value  (res_xmean),
    .member (~hold_mu_solve & res_qualified),
    .step   (step_mu),
    .busy   (mu_busy),
    .delta  (delta_mu)
  );

endmodule
