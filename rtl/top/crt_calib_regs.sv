// ------------------------------------------------------------------
// crt_calib_regs.sv
// Sample-domain registers, coefficient accumulators and results
// ------------------------------------------------------------------
module crt_calib_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ra_req,
  input  logic            ra_write,
  input  logic [11:2]     ra_addr,
  input  logic [31:0]     ra_wdata,
  output logic            ra_ack,
  output logic [31:0]     ra_rdata,
  output logic            smp_ready,
  output logic            cfg_en,
  output logic [4:0]      cfg_k,
  input  logic            win_start,
  input  logic            apply,
  input  logic [2:0]      seq_phase,
  input  logic            seq_ready,
  input  logic            seq_run,
  input  logic [15:0]     seq_windows,
  input  logic [15:0]     seq_solve_cycles,
  output logic [15:0]     step_gain,
  output logic [15:0]     step_offset,
  output logic [15:0]     step_mu,
  output logic [31:0]     xmin,
  output logic [7:0]      hold_gain,
  output logic [7:0]      hold_offset,
  output logic [7:0]      hold_mu,
  input  logic [8*21-1:0] delta_gain,
  input  logic [8*21-1:0] delta_offset,
  input  logic [8*21-1:0] delta_mu,
  input  logic [8*33-1:0] res_acount,
  input  logic [8*42-1:0] res_asum,
  input  logic [8*41-1:0] res_msum,
  input  logic [8*33-1:0] res_xcount,
  input  logic [8*40-1:0] res_xsum,
  input  logic [8*15-1:0] res_xmean,
  input  logic [7:0]      res_qualified,
  output logic [8*14-1:0] lane_gain,
  output logic [8*12-1:0] lane_offset,
  output logic [8*10-1:0] lane_mu
);

  // ------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------
  localparam logic [2:0] CTRL         = 3'd1;
  localparam logic [2:0] STATUS       = 3'd2;
  localparam logic [2:0] SOLVE_CYCLES = 3'd3;
  localparam logic [2:0] STEP_GAIN    = 3'd4;
  localparam logic [2:0] STEP_OFFSET  = 3'd5;
  localparam logic [2:0] STEP_MU      = 3'd6;
  localparam logic [2:0] XMIN         = 3'd7;

  localparam logic [3:0] GAIN         = 4'd0;
  localparam logic [3:0] OFFSET       = 4'd1;
  localparam logic [3:0] MU           = 4'd2;
  localparam logic [3:0] LANE_STATUS  = 4'd3;
  localparam logic [3:0] ACOUNT_LO    = 4'd4;
  localparam logic [3:0] ACOUNT_HI    = 4'd5;
  localparam logic [3:0] ASUM_LO      = 4'd6;
  localparam logic [3:0] ASUM_HI      = 4'd7;
  localparam logic [3:0] MSUM_LO      = 4'd8;
  localparam logic [3:0] MSUM_HI      = 4'd9;
  localparam logic [3:0] XCOUNT_LO    = 4'd10;
  localparam logic [3:0] XCOUNT_HI    = 4'd11;
  localparam logic [3:0] XSUM_LO      = 4'd12;
  localparam logic [3:0] XSUM_HI      = 4'd13;
  localparam logic [3:0] XMEAN        = 4'd14;

  // Accumulator limits, three fraction bits below the lane value
  localparam logic signed [21:0] GAIN_LOW    = 22'sd32768;
  localparam logic signed [21:0] GAIN_HIGH   = 22'sd98303;
  localparam logic signed [21:0] OFFSET_LOW  = -22'sd16384;
  localparam logic signed [21:0] OFFSET_HIGH = 22'sd16383;
  localparam logic signed [21:0] MU_LOW      = -22'sd4096;
  localparam logic signed [21:0] MU_HIGH     = 22'sd4095;

  // ------------------------------------------------------------------
  // Access register
  // ------------------------------------------------------------------
  // The request is registered before its decode, which fans out to
  // about two thousand register enables and the read multiplexer.
  logic        access_req;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        read_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
    end else begin
      access_req <= ra_req;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= ra_write;
    access_addr  <= ra_addr;
    access_wdata <= ra_wdata;
  end

  // Lane l sits at 0x100 + 0x40 l, so the lane index is {addr[9], addr[7:6]}
  logic       global_space;
  logic       lane_space;
  logic [2:0] global_index;
  logic [2:0] access_lane;
  logic       write;

  assign global_space = access_addr[11:5] == 7'd0;
  assign lane_space   = access_addr[11:10] == 2'b00 && access_addr[9] != access_addr[8];
  assign global_index = access_addr[4:2];
  assign access_lane  = {access_addr[9], access_addr[7:6]};
  assign write        = access_req && access_write;

  // Each lane has its own copy of the lane match and field index, taken
  // in the same cycle as access_addr, so that its read select and write
  // enables start beside its registers. Fanned out from access_addr
  // alone, they missed setup by about 200 ps across the band (run K10).
  logic [7:0]      access_lane_hit;
  logic [7:0][3:0] access_lane_index;

  for (genvar lane = 0; lane < 8; lane++) begin : g_access
    always_ff @(posedge clk) begin
      access_lane_hit[lane]   <= ra_addr[11:10] == 2'b00 && ra_addr[9] != ra_addr[8] && {ra_addr[9], ra_addr[7:6]} == 3'(lane);
      access_lane_index[lane] <= ra_addr[5:2];
    end
  end

  // ------------------------------------------------------------------
  // Ready and handshake
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      ra_ack    <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
      ra_ack    <= read_req;
    end
  end

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------
  logic [15:0] step_gain_setting;
  logic [15:0] step_offset_setting;
  logic [15:0] step_mu_setting;
  logic [31:0] xmin_setting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_en              <= 1'b0;
      cfg_k               <= 5'd12;
      step_gain_setting   <= 16'd8;
      step_offset_setting <= 16'd8;
      step_mu_setting     <= 16'd8;
      xmin_setting        <= 32'd64;
    end else if (write && global_space) begin
      case (global_index)
        CTRL: begin
          cfg_en <= access_wdata[0];
          cfg_k  <= access_wdata[12:8];
        end

        STEP_GAIN: begin
          step_gain_setting <= access_wdata[15:0];
        end

        STEP_OFFSET: begin
          step_offset_setting <= access_wdata[15:0];
        end

        STEP_MU: begin
          step_mu_setting <= access_wdata[15:0];
        end

        XMIN: begin
          xmin_setting <= access_wdata;
        end

        default: begin
        end
      endcase
    end
  end

  // Window copies, taken before a write that lands in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_gain   <= 16'd8;
      step_offset <= 16'd8;
      step_mu     <= 16'd8;
      xmin        <= 32'd64;
    end else if (win_start) begin
      step_gain   <= step_gain_setting;
      step_offset <= step_offset_setting;
      step_mu     <= step_mu_setting;
      xmin        <= xmin_setting;
    end
  end

  // ------------------------------------------------------------------
  // Coefficient accumulators
  // ------------------------------------------------------------------
  logic apply_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= apply;
    end
  end

  logic [7:0][16:0]        gain_acc;
  logic [7:0][14:0]        offset_acc;
  logic [7:0][12:0]        mu_acc;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic               lane_write;
    logic               gain_write;
    logic               offset_write;
    logic               mu_write;
    logic signed [21:0] gain_sum;
    logic signed [21:0] offset_sum;
    logic signed [21:0] mu_sum;
    logic [16:0]        gain_next;
    logic [14:0]        offset_next;
    logic [12:0]        mu_next;

    assign lane_write   = write && access_lane_hit[lane];
    assign gain_write   = lane_write && access_lane_index[lane] == GAIN;
    assign offset_write = lane_write && access_lane_index[lane] == OFFSET;
    assign mu_write     = lane_write && access_lane_index[lane] == MU;

    assign gain_sum   = $signed({5'd0, gain_acc[lane]}) + 22'($signed(delta_gain[21*lane +: 21]));
    assign offset_sum = 22'($signed(offset_acc[lane])) + 22'($signed(delta_offset[21*lane +: 21]));
    assign mu_sum     = 22'($signed(mu_acc[lane])) + 22'($signed(delta_mu[21*lane +: 21]));

    // Saturate. Every apply saturates a lane that is not held, so a gain
    // written out of range is pulled back even when no step was made.
    assign gain_next   = gain_sum < GAIN_LOW ? GAIN_LOW[16:0] : gain_sum > GAIN_HIGH ? GAIN_HIGH[16:0] : gain_sum[16:0];
    assign offset_next = offset_sum < OFFSET_LOW ? OFFSET_LOW[14:0] : offset_sum > OFFSET_HIGH ? OFFSET_HIGH[14:0] : offset_sum[14:0];
    assign mu_next     = mu_sum < MU_LOW ? MU_LOW[12:0] : mu_sum > MU_HIGH ? MU_HIGH[12:0] : mu_sum[12:0];

    // The step is added over two cycles, the sum and limit in the apply
    // cycle and the load in the next. A write that lands in either cycle
    // wins and drops the step, because the registered sum was formed
    // from the value before it.
    logic [16:0] gain_next_q;
    logic [14:0] offset_next_q;
    logic [12:0] mu_next_q;
    logic        gain_write_q;
    logic        offset_write_q;
    logic        mu_write_q;

    always_ff @(posedge clk) begin
      gain_next_q    <= gain_next;
      offset_next_q  <= offset_next;
      mu_next_q      <= mu_next;
      gain_write_q   <= gain_write;
      offset_write_q <= offset_write;
      mu_write_q     <= mu_write;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gain_acc[lane]    <= 17'd65536;
        hold_gain[lane]   <= 1'b0;
      end else if (gain_write) begin
        gain_acc[lane]    <= {access_wdata[13:0], 3'd0};
        hold_gain[lane]   <= access_wdata[31];
      end else if (apply_q && !hold_gain[lane] && !gain_write_q) begin
        gain_acc[lane]    <= gain_next_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset_acc[lane]  <= 15'sd0;
        hold_offset[lane] <= 1'b0;
      end else if (offset_write) begin
        offset_acc[lane]  <= {access_wdata[11:0], 3'd0};
        hold_offset[lane] <= access_wdata[31];
      end else if (apply_q && !hold_offset[lane] && !offset_write_q) begin
        offset_acc[lane]  <= offset_next_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mu_acc[lane]      <= 13'sd0;
        hold_mu[lane]     <= 1'b0;
      end else if (mu_write) begin
        mu_acc[lane]      <= {access_wdata[9:0], 3'd0};
        hold_mu[lane]     <= access_wdata[31];
      end else if (apply_q && !hold_mu[lane] && !mu_write_q) begin
        mu_acc[lane]      <= mu_next_q;
      end
    end

    assign lane_gain[14*lane +: 14]   = gain_acc[lane][16:3];
    assign lane_offset[12*lane +: 12] = offset_acc[lane][14:3];
    assign lane_mu[10*lane +: 10]     = mu_acc[lane][12:3];
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------
  logic [7:0][32:0] acount;
  logic [7:0][41:0] asum;
  logic [7:0][40:0] msum;
  logic [7:0][32:0] xcount;
  logic [7:0][39:0] xsum;
  logic [7:0][14:0] xmean;
  logic [7:0]  qualified;
  logic [15:0] windows;
  logic [15:0] solve_cycles;

  // The sequencer counts the apply as it raises it, so its counters are
  // copied at the end of the apply cycle together with the lane results.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows      <= 16'd0;
      solve_cycles <= 16'd0;
    end else if (apply) begin
      windows      <= seq_windows;
      solve_cycles <= seq_solve_cycles;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acount[lane]    <= '0;
        asum[lane]      <= '0;
        msum[lane]      <= '0;
        xcount[lane]    <= '0;
        xsum[lane]      <= '0;
        xmean[lane]     <= '0;
        qualified[lane] <= 1'b0;
      end else if (apply) begin
        acount[lane]    <= res_acount[33*lane +: 33];
        asum[lane]      <= res_asum[42*lane +: 42];
        msum[lane]      <= res_msum[41*lane +: 41];
        xcount[lane]    <= res_xcount[33*lane +: 33];
        xsum[lane]      <= res_xsum[40*lane +: 40];
        xmean[lane]     <= res_xmean[15*lane +: 15];
        qualified[lane] <= res_qualified[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  // Two register stages: each lane's field and the global register are
  // selected first, then the lane and the space.
  logic [31:0] global_data;
  logic [31:0] global_data_q;
  logic [31:0] lane_data   [8];
  logic [7:0][31:0] lane_data_q;
  logic        global_space_q;
  logic        lane_space_q;
  logic [2:0]  access_lane_q;

  always_comb begin
    case (global_index)
      CTRL:         global_data = {19'd0, cfg_k, 7'd0, cfg_en};
      STATUS:       global_data = {windows, 9'd0, seq_phase, 2'd0, seq_run, seq_ready};
      SOLVE_CYCLES: global_data = {16'd0, solve_cycles};
      STEP_GAIN:    global_data = {16'd0, step_gain_setting};
      STEP_OFFSET:  global_data = {16'd0, step_offset_setting};
      STEP_MU:      global_data = {16'd0, step_mu_setting};
      XMIN:         global_data = xmin_setting;
      default:      global_data = 32'd0;
    endcase
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_read
    always_comb begin
      case (access_lane_index[lane])
        GAIN:        lane_data[lane] = {hold_gain[lane], 17'd0, gain_acc[lane][16:3]};
        OFFSET:      lane_data[lane] = {hold_offset[lane], 19'd0, offset_acc[lane][14:3]};
        MU:          lane_data[lane] = {hold_mu[lane], 21'd0, mu_acc[lane][12:3]};
        LANE_STATUS: lane_data[lane] = {31'd0, qualified[lane]};
        ACOUNT_LO:   lane_data[lane] = acount[lane][31:0];
        ACOUNT_HI:   lane_data[lane] = {31'd0, acount[lane][32]};
        ASUM_LO:     lane_data[lane] = asum[lane][31:0];
        ASUM_HI:     lane_data[lane] = {{22{asum[lane][41]}}, asum[lane][41:32]};
        MSUM_LO:     lane_data[lane] = msum[lane][31:0];
        MSUM_HI:     lane_data[lane] = {23'd0, msum[lane][40:32]};
        XCOUNT_LO:   lane_data[lane] = xcount[lane][31:0];
        XCOUNT_HI:   lane_data[lane] = {31'd0, xcount[lane][32]};
        XSUM_LO:     lane_data[lane] = xsum[lane][31:0];
        XSUM_HI:     lane_data[lane] = {24'd0, xsum[lane][39:32]};
        XMEAN:       lane_data[lane] = {17'd0, xmean[lane]};
        default:     lane_data[lane] = 32'd0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (access_req) begin
        lane_data_q[lane] <= lane_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_req) begin
      global_data_q  <= global_data;
      global_space_q <= global_space;
      lane_space_q   <= lane_space;
      access_lane_q  <= access_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else begin
      read_req <= access_req;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      ra_rdata <= global_space_q ? global_data_q : lane_space_q ? lane_data_q[access_lane_q] : 32'd0;
    end
  end

endmodule
