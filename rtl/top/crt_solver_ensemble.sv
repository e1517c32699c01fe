// ------------------------------------------------------------------
// crt_solver_ensemble.sv
// Zero-sum sign steps of one quantity over eight lanes
// ------------------------------------------------------------------
module crt_solver_ensemble #(
  parameter int VALUE_WIDTH  = 42,
  parameter bit VALUE_SIGNED = 1'b1,
  parameter bit DIRECTION_UP = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [8*VALUE_WIDTH-1:0] value,
  input  logic [7:0]               member,
  input  logic [15:0]              step,
  output logic                     busy,
  output logic [8*21-1:0]          delta
);

  localparam int SUM_WIDTH     = VALUE_WIDTH + 4;
  localparam int BALANCE_WIDTH = VALUE_WIDTH + 6;

  typedef enum logic [3:0] {
    IDLE,
    SUM_LOAD,
    SUM,
    SCALE_LOAD,
    SCALE,
    SIGN,
    TOTAL,
    WEIGHT,
    DELTA
  } state_t;

  state_t                          state;
  logic [2:0]                      lane;
  logic [1:0]                      bit_index;
  logic [3:0]                      count;
  logic [3:0]                      multiplier;
  logic signed [BALANCE_WIDTH-1:0] operand;
  logic                            operand_member;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [BALANCE_WIDTH-1:0] balance;
  logic [7:0][1:0]                 sign;
  logic signed [4:0]               total;
  logic signed [5:0]               weight;

  // ------------------------------------------------------------------
  // Lane terms
  // ------------------------------------------------------------------
  logic [VALUE_WIDTH-1:0] lane_value;
  logic signed [1:0]      lane_sign;
  logic signed [5:0]      lane_weight;
  logic signed [20:0]     product;
  logic                   stepped;
  logic                   stepped_q;

  assign lane_value = value[VALUE_WIDTH*lane +: VALUE_WIDTH];

  // balance is sum over P less |P| v(l), so its sign is opposite to the
  // sign of |P| v(l) - sum over P
  always_comb begin
    lane_sign = 2'sd0;
    if (member[lane] && balance < 0) begin
      lane_sign = DIRECTION_UP ? 2'sd1 : -2'sd1;
    end else if (member[lane] && balance > 0) begin
      lane_sign = DIRECTION_UP ? -2'sd1 : 2'sd1;
    end
  end

  // |P| s(l) - S
  always_comb begin
    lane_weight = -6'(total);
    if ($signed(sign[lane]) == 2'sd1) begin
      lane_weight = $signed({2'b00, count}) - 6'(total);
    end else if ($signed(sign[lane]) == -2'sd1) begin
      lane_weight = -$signed({2'b00, count}) - 6'(total);
    end
  end

  assign product = $signed({5'd0, step}) * 21'(weight);
  assign stepped = member[lane] && count >= 4'd2;

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  // Every lane value is registered before use, and |P| v(l) is formed by
  // four shift-and-subtract steps, to keep each cycle to one adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      lane      <= 3'd0;
      bit_index <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          lane <= 3'd0;
          if (start) begin
            state <= SUM_LOAD;
          end
        end

        SUM_LOAD: begin
          state <= SUM;
        end

        SUM: begin
          lane  <= lane + 3'd1;
          state <= SUM_LOAD;
          if (lane == 3'd7) begin
            state <= SCALE_LOAD;
          end
        end

        SCALE_LOAD: begin
          bit_index <= 2'd0;
          state     <= SCALE;
        end

        SCALE: begin
          bit_index <= bit_index + 2'd1;
          if (bit_index == 2'd3) begin
            state <= SIGN;
          end
        end

        SIGN: begin
          lane  <= lane + 3'd1;
          state <= SCALE_LOAD;
          if (lane == 3'd7) begin
            state <= TOTAL;
          end
        end

        TOTAL: begin
          state <= WEIGHT;
        end

        WEIGHT: begin
          state <= DELTA;
        end

        DELTA: begin
          lane  <= lane + 3'd1;
          state <= WEIGHT;
          if (lane == 3'd7) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // ------------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        sum   <= '0;
        count <= 4'd0;
      end

      SUM_LOAD: begin
        operand        <= $signed({{(BALANCE_WIDTH-VALUE_WIDTH){VALUE_SIGNED && lane_value[VALUE_WIDTH-1]}}, lane_value});
        operand_member <= member[lane];
      end

      SUM: begin
        if (operand_member) begin
          sum   <= sum + SUM_WIDTH'(operand);
          count <= count + 4'd1;
        end
      end

      SCALE_LOAD: begin
        operand    <= $signed({{(BALANCE_WIDTH-VALUE_WIDTH){VALUE_SIGNED && lane_value[VALUE_WIDTH-1]}}, lane_value});
        multiplier <= count;
        balance    <= BALANCE_WIDTH'(sum);
      end

      SCALE: begin
        if (multiplier[0]) begin
          balance <= balance - operand;
        end
        operand    <= operand <<< 1;
        multiplier <= multiplier >> 1;
      end

      SIGN: begin
        sign[lane] <= lane_sign;
      end

      TOTAL: begin
        total <= 5'($signed(sign[0])) + 5'($signed(sign[1])) + 5'($signed(sign[2])) + 5'($signed(sign[3]))
               + 5'($signed(sign[4])) + 5'($signed(sign[5])) + 5'($signed(sign[6])) + 5'($signed(sign[7]));
      end

      WEIGHT: begin
        weight    <= lane_weight;
        stepped_q <= stepped;
      end

      // Lanes come in order 0 to 7, so the steps are shifted in from
      // the top and no lane index decodes the 168 delta flops
      DELTA: begin
        delta <= {stepped_q ? product : 21'd0, delta[8*21-1:21]};
      end

      default: begin
      end
    endcase
  end

endmodule
