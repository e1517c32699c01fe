// ------------------------------------------------------------------
// craterellus_test_pkg.sv
// Test sequences and calibration model of the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package craterellus_test_pkg;

  import craterellus_tb_pkg::*;
  import ahb_master_pkg::*;

  localparam int  STIM_LIVE      = 0;
  localparam int  STIM_CASE      = 1;
  localparam int  STIM_CROSSING  = 2;
  localparam int  READ_QUICK     = 0;
  localparam int  READ_FULL      = 1;
  localparam int  RELEASE_WINDOW = 18;
  localparam int  MAX_WAITS      = 12;
  localparam int  READY_LIMIT    = 230;
  localparam real TWO_PI         = 6.283185307179586;

  // Crossing pattern. The window holds exactly one period, so every
  // alignment of it gives the same sums.
  localparam int  CROSSING_K      = 9;
  localparam int  CROSSING_PERIOD = 512;
  localparam int  CROSSING_WORDS  = 64;
  localparam int  CROSSING_REACH  = 6;
  localparam int  CROSSING_RUN    = 8;
  localparam int  QUIET           = -1;
  localparam int  OVER_RANGE      = 128;

  // Landing sweep. Each K moves the apply against the hclk grid by its
  // own fraction of an hclk cycle, and K 4 and 5 alone reach only two
  // one-cycle bands of the 4.5-cycle grid, so K runs from 3 to 8. The
  // written value moves by more than the largest step at STEP 8 (15), so
  // the old, written and stepped values all differ.
  localparam int  LANDING_TRIALS = 64;
  localparam int  LANDING_DELAY  = 400;
  localparam int  LANDING_K_LOW  = 3;
  localparam int  LANDING_K_HIGH = 8;
  localparam int  LANDING_STEP   = 37;
  localparam real LANDING_NONE   = 1.0e9;
  localparam int  LANDED_BEFORE  = 0;
  localparam int  LANDED_APPLY   = 1;
  localparam int  LANDED_UNKNOWN = 2;

  // rst_n in the apply. The window end on ddc_data trails the binning by
  // at most the latency, so the apply lies up to 17 cycles before its
  // mark. rst_n falls from 4 cycles before the earliest apply, where the
  // internal reset meets it, to 2 cycles after the latest.
  localparam int  APPLY_K     = 5;
  localparam int  APPLY_FIRST = -21;
  localparam int  APPLY_LAST  = 2;

  localparam logic [191:0] MARK_BLOCK = {6{32'hA5A5_5A5A}};

  localparam string QUANTITY_NAME [3] = '{"GAIN", "OFFSET", "MU"};
  localparam string RESET_KIND    [3] = '{"rst_n", "hresetn", "both resets"};

  class craterellus_test;

    virtual craterellus_tb_if bus;
    sample_board              board;
    ahb_master                master;

    // Stimulus settings
    int           stimulus_mode   = STIM_LIVE;
    real          tone_frequency  = 0.0;
    real          tone_amplitude  = 0.0;
    real          tone_phase      = 0.0;
    real          dc_level        = 0.0;
    int           noise_range     = 0;
    real          lane_gain_error [LANES];
    real          lane_offset     [LANES];
    real          lane_skew       [LANES];
    logic [191:0] case_adc        [256];
    logic [191:0] case_ddc        [256];
    logic [31:0]  case_cfg        [24];
    logic [63:0]  case_sums       [48];
    logic [31:0]  case_next       [24];
    int           crossing_bins   [CROSSING_PERIOD];

    // Model state
    longint     acc            [3][LANES];
    bit         hold           [3][LANES];
    bit         solve_member   [3][LANES];
    int         ctrl_enable;
    int         ctrl_k;
    longint     step_reg       [3];
    longint     xmin_reg;
    int         window_k;
    longint     window_step    [3];
    longint     window_xmin;
    int         windows;
    int         serial;
    longint     window_floor;
    longint     enable_done;
    longint     uncounted;
    longint     window_end     [int];
    longint     solve_register [int];
    logic [2:0] window_moves   [int];
    lane_sums_t last_sums      [LANES];
    bit         last_qualified [LANES];
    int         last_solve;
    longint     bus_done;
    longint     release_cycle;
    string      figures        [$];
    bit         trace;

    // Landing sweep state
    real        smp_origin_ns;
    longint     smp_origin_cycle;
    real        smp_period_ns;
    real        hclk_ns;
    real        hclk_cycles;
    real        stepped_top    [3];
    real        written_low    [3];
    real        lag_fraction   [$];
    int         lag_k          [$];
    longint     lag_cycles     [$];

    function new(virtual craterellus_tb_if bus_handle, sample_board board_handle);
      bus = bus_handle;
      board = board_handle;
      master = new(bus_handle);
      trace = $test$plusargs("trace_windows");
      serial = 0;
      clear_impairments();
    endfunction

    // ================================================================
    // Converter stimulus
    // ================================================================

    function int noise_sample();
      if (noise_range == 0)
        return 0;
      return int'($urandom_range(0, 2 * noise_range)) + int'($urandom_range(0, 2 * noise_range)) - 2 * noise_range;
    endfunction

    function logic [191:0] live_block(input longint cycle);
      logic [191:0] block;
      real          value;
      real          instant;
      int           lane;
      int           level;
      block = '0;
      for (int j = 0; j < POSITIONS; j++) begin
        lane = j % 8;
        instant = real'(16 * cycle + j) + lane_skew[lane];
        value = tone_amplitude * (1.0 + lane_gain_error[lane]) * $sin(TWO_PI * tone_frequency * instant + tone_phase)
              + dc_level + lane_offset[lane] + real'(noise_sample());
        level = int'(value);
        put_sample(block, j, level > 2047 ? 2047 : (level < -2048 ? -2048 : level));
      end
      return block;
    endfunction

    // A crossing cycle alternates a peak and -1 along the full-rate order,
    // so every sample crosses with a step of peak + 1 and all sixteen
    // engines see the same bin. Position 15 is -1 in every cycle, which
    // gives lane 0 slot 0, whose previous sample lies in the cycle before,
    // the same bin as the others.
    function logic [191:0] crossing_block(input longint cycle);
      logic [191:0] block;
      int           bin;
      int           peak;
      bin = crossing_bins[int'(cycle % CROSSING_PERIOD)];
      peak = bin == OVER_RANGE ? 2047 : 16 * bin + 7;
      block = '0;
      for (int j = 0; j < POSITIONS; j++)
        put_sample(block, j, bin != QUIET && j % 2 == 0 ? peak : -1);
      return block;
    endfunction

    function logic [191:0] stimulus(input longint cycle);
      case (stimulus_mode)
        STIM_CASE:     return case_adc[int'(cycle % 256)];
        STIM_CROSSING: return crossing_block(cycle);
        default:       return live_block(cycle);
      endcase
    endfunction

    function void clear_impairments();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_gain_error[lane] = 0.0;
        lane_offset[lane] = 0.0;
        lane_skew[lane] = 0.0;
      end
    endfunction

    // Sub-converter errors of the kind the calibration removes
    function void set_impairments();
      lane_gain_error = '{0.012, -0.008, 0.004, -0.015, 0.009, -0.003, 0.014, -0.011};
      lane_offset     = '{6.0, -9.0, 3.0, 12.0, -5.0, 0.0, -13.0, 7.0};
      lane_skew       = '{0.010, -0.015, 0.004, 0.012, -0.007, 0.018, -0.011, 0.002};
    endfunction

    function void use_tone(input real frequency, input real amplitude, input real phase, input int noise);
      stimulus_mode = STIM_LIVE;
      tone_frequency = frequency;
      tone_amplitude = amplitude;
      tone_phase = phase;
      dc_level = 0.0;
      noise_range = noise;
    endfunction

    function void use_dc(input real level);
      stimulus_mode = STIM_LIVE;
      tone_amplitude = 0.0;
      dc_level = level;
      noise_range = 0;
    endfunction

    // ================================================================
    // Cycle helpers
    // ================================================================

    task wait_cycles(input int count);
      repeat (count) @(posedge bus.clk_smp);
    endtask

    // ================================================================
    // Register and calibration model
    // ================================================================

    task reset_model();
      for (int quantity = 0; quantity < 3; quantity++)
        for (int lane = 0; lane < LANES; lane++) begin
          acc[quantity][lane] = longint'(RESET_VALUE[quantity]) << 3;
          hold[quantity][lane] = 0;
          solve_member[quantity][lane] = 0;
        end
      ctrl_enable = 0;
      ctrl_k = 12;
      step_reg = '{8, 8, 8};
      xmin_reg = 64;
      windows = 0;
    endtask

    function coef_t model_coefficients();
      coef_t set;
      for (int lane = 0; lane < LANES; lane++) begin
        set.gain[lane] = int'(acc[Q_GAIN][lane] >>> 3);
        set.offset[lane] = int'(acc[Q_OFFSET][lane] >>> 3);
        set.mu[lane] = int'(acc[Q_MU][lane] >>> 3);
      end
      return set;
    endfunction

    function logic [31:0] model_register(input int quantity, input int lane);
      return field_word(quantity, int'(acc[quantity][lane] >>> 3), hold[quantity][lane]);
    endfunction

    function logic [31:0] setting_register(input logic [11:0] addr);
      case (addr)
        REG_CTRL:        return {19'b0, 5'(ctrl_k), 7'b0, 1'(ctrl_enable)};
        REG_STEP_GAIN:   return 32'(step_reg[Q_GAIN]);
        REG_STEP_OFFSET: return 32'(step_reg[Q_OFFSET]);
        REG_STEP_MU:     return 32'(step_reg[Q_MU]);
        default:         return 32'(xmin_reg);
      endcase
    endfunction

    task latch_settings();
      window_k = ctrl_k;
      window_step = step_reg;
      window_xmin = xmin_reg;
    endtask

    function longint offset_sum(input int quantity);
      longint total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++)
        total += acc[quantity][lane];
      return total;
    endfunction

    // ================================================================
    // Bus access
    // ================================================================

    task bus_read(input logic [11:0] addr, output logic [31:0] data);
      ahb_xfer_t item;
      item = xfer(0, addr);
      master.single(item);
      if (item.resp != RESP_OKAY)
        bench_fail($sformatf("read of 0x%03h ended with response %0d", addr, item.resp));
      if (item.waits > MAX_WAITS)
        bench_fail($sformatf("read of 0x%03h took %0d wait states", addr, item.waits));
      data = item.rdata;
      bus_done = item.done_cycle;
    endtask

    task bus_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_xfer_t item;
      item = xfer(1, addr, data);
      master.single(item);
      if (item.resp != RESP_OKAY)
        bench_fail($sformatf("write of 0x%03h ended with response %0d", addr, item.resp));
      if (item.waits > MAX_WAITS)
        bench_fail($sformatf("write of 0x%03h took %0d wait states", addr, item.waits));
      bus_done = item.done_cycle;
    endtask

    task expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      bus_read(addr, data);
      if (data !== expected)
        bench_fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what,
                      input logic [31:0] data = 32'hFFFF_FFFF);
      ahb_xfer_t item;
      item = xfer(write, addr, data, size);
      master.single(item);
      if (item.resp != RESP_ERROR)
        bench_fail($sformatf("%s: %s of 0x%03h size %0d ended with response %0d, expected ERROR",
                             what, direction_text(write), addr, size, item.resp));
    endtask

    task run_list(inout ahb_xfer_t list [$], input string what);
      master.run(list);
      foreach (list[index])
        if (list[index].resp != RESP_OKAY)
          bench_fail($sformatf("%s: transfer %0d at 0x%03h ended with response %0d", what, index, list[index].addr, list[index].resp));
    endtask

    task write_setting(input logic [11:0] addr, input logic [31:0] value);
      bus_write(addr, value);
      case (addr)
        REG_CTRL: begin
          ctrl_enable = int'(value[0]);
          ctrl_k = int'(value[12:8]);
        end
        REG_STEP_GAIN:   step_reg[Q_GAIN] = longint'(value[15:0]);
        REG_STEP_OFFSET: step_reg[Q_OFFSET] = longint'(value[15:0]);
        REG_STEP_MU:     step_reg[Q_MU] = longint'(value[15:0]);
        REG_XMIN:        xmin_reg = longint'(value);
        default: ;
      endcase
    endtask

    task write_control(input int enable, input int k);
      write_setting(REG_CTRL, {19'b0, 5'(k), 7'b0, 1'(enable)});
    endtask

    task write_coefficient(input int quantity, input int lane, input int value, input bit held);
      bus_write(lane_reg(lane, 4 * quantity), field_word(quantity, value, held));
      acc[quantity][lane] = longint'(field_value(quantity, field_word(quantity, value, held))) << 3;
      hold[quantity][lane] = held;
      board.push_set(model_coefficients(), -1);
    endtask

    task check_coefficients(input string where);
      ahb_xfer_t list [$];
      for (int lane = 0; lane < LANES; lane++)
        for (int quantity = 0; quantity < 3; quantity++)
          list.push_back(xfer(0, lane_reg(lane, 4 * quantity)));
      run_list(list, where);
      foreach (list[index])
        if (list[index].rdata !== model_register(index % 3, index / 3))
          bench_fail($sformatf("%s: lane %0d %s reads 0x%08h, expected 0x%08h", where, index / 3,
                               QUANTITY_NAME[index % 3],
                               list[index].rdata, model_register(index % 3, index / 3)));
    endtask

    task check_settings(input string where);
      logic [11:0] names [5];
      names = '{REG_CTRL, REG_STEP_GAIN, REG_STEP_OFFSET, REG_STEP_MU, REG_XMIN};
      foreach (names[index])
        expect_read(names[index], setting_register(names[index]), where);
    endtask

    // ================================================================
    // Status and windows
    // ================================================================

    function int status_phase(input logic [31:0] status);
      return int'(status[6:4]);
    endfunction

    function int status_windows(input logic [31:0] status);
      return int'(status[31:16]);
    endfunction

    task read_status(output logic [31:0] status);
      bus_read(REG_STATUS, status);
      if (status[3:2] != 0 || status[15:7] != 0)
        bench_fail($sformatf("STATUS 0x%08h has bits set outside its fields", status));
    endtask

    // An access that starts while the release of rst_n is still on its
    // way through the synchronizers can be answered with ERROR. From 16 ns
    // after release every access must be served.
    task settle_after_release(inout ahb_xfer_t item);
      while (item.resp == RESP_ERROR && item.address_cycle < release_cycle + RELEASE_WINDOW) begin
        item.resp = RESP_ABORT;
        master.single(item);
      end
      if (item.resp != RESP_OKAY)
        bench_fail($sformatf("access to 0x%03h %0d cycles after rst_n rose ended with response %0d",
                             item.addr, item.address_cycle - release_cycle, item.resp));
    endtask

    // Clear pass of 128 cycles after release, then idle
    task wait_ready();
      logic [31:0] status;
      int          polls;
      ahb_xfer_t   item;
      polls = 0;
      status = '0;
      while (!status[0]) begin
        item = xfer(0, REG_STATUS);
        master.single(item);
        settle_after_release(item);
        status = item.rdata;
        bus_done = item.done_cycle;
        polls++;
        if (status[0]) begin
          if (bus_done < release_cycle + 128)
            bench_fail($sformatf("STATUS.READY set %0d cycles after reset release, before the clear pass can end",
                                 bus_done - release_cycle));
          if (status_phase(status) != PHASE_IDLE || status[1] || status_windows(status) != windows)
            bench_fail($sformatf("STATUS 0x%08h after the clear pass, expected idle", status));
        end else begin
          if (status_phase(status) != PHASE_CLEAR || status[1])
            bench_fail($sformatf("STATUS 0x%08h during the clear pass", status));
          if (bus_done > release_cycle + READY_LIMIT)
            bench_fail($sformatf("STATUS.READY still 0 %0d cycles after reset release", bus_done - release_cycle));
        end
      end
      if (polls < 2)
        bench_fail("STATUS.READY set at the first read after reset release");
    endtask

    task wait_run();
      logic [31:0] status;
      for (int polls = 0; polls < 3; polls++) begin
        read_status(status);
        if (status[1] || status_windows(status) != windows)
          return;
      end
      bench_fail("no window started after CTRL.EN was set");
    endtask

    // Polls until the given number of applies have been seen
    task count_windows(input int count);
      logic [31:0] status;
      longint      start;
      int          target;
      start = board.last;
      target = windows + count;
      while (windows < target) begin
        read_status(status);
        windows = status_windows(status);
        if (board.last - start > 6000 * count)
          bench_fail($sformatf("only %0d of %0d windows applied", count - target + windows, count));
      end
    endtask

    task wait_apply(input longint limit);
      logic [31:0] status;
      longint      start;
      start = board.last;
      forever begin
        read_status(status);
        if (status_windows(status) == ((windows + 1) & 'hFFFF)) begin
          windows++;
          return;
        end
        if (status_windows(status) != (windows & 'hFFFF))
          bench_fail($sformatf("STATUS.WINDOWS jumped from %0d to %0d", windows, status_windows(status)));
        if (board.last - start > limit)
          bench_fail($sformatf("no apply within %0d cycles (STATUS 0x%08h)", limit, status));
      end
    endtask

    task read_results(input int level, output lane_sums_t got [LANES], output bit qualified [LANES]);
      ahb_xfer_t   list [$];
      int          offsets [$];
      logic [31:0] word [int];
      logic [31:0] high;
      string       where;
      if (level == READ_FULL)
        offsets = '{LREG_ACOUNT_LO, LREG_ACOUNT_HI, LREG_ASUM_LO, LREG_ASUM_HI, LREG_MSUM_LO, LREG_MSUM_HI,
                    LREG_XCOUNT_LO, LREG_XCOUNT_HI, LREG_XSUM_LO, LREG_XSUM_HI, LREG_XMEAN, LREG_LANE_STATUS};
      else
        offsets = '{LREG_ACOUNT_LO, LREG_ASUM_LO, LREG_MSUM_LO, LREG_XCOUNT_LO, LREG_XMEAN, LREG_LANE_STATUS};
      for (int lane = 0; lane < LANES; lane++) begin
        where = $sformatf("results of lane %0d", lane);
        list.delete();
        foreach (offsets[index])
          list.push_back(xfer(0, lane_reg(lane, offsets[index])));
        run_list(list, where);
        foreach (offsets[index])
          word[offsets[index]] = list[index].rdata;
        got[lane].acount = longint'(word[LREG_ACOUNT_LO]);
        got[lane].msum = longint'(word[LREG_MSUM_LO]);
        got[lane].xcount = longint'(word[LREG_XCOUNT_LO]);
        got[lane].asum = longint'($signed(word[LREG_ASUM_LO]));
        got[lane].xsum = -1;
        if (level == READ_FULL) begin
          high = word[LREG_ASUM_HI];
          if (high[31:10] != {22{high[9]}})
            bench_fail($sformatf("%s: ASUM_HI 0x%08h is not sign-extended", where, high));
          if (word[LREG_ACOUNT_HI][31:1] != 0 || word[LREG_XCOUNT_HI][31:1] != 0
              || word[LREG_MSUM_HI][31:9] != 0 || word[LREG_XSUM_HI][31:8] != 0)
            bench_fail($sformatf("%s: a HI register has bits set above its field", where));
          got[lane].acount += longint'(word[LREG_ACOUNT_HI][0]) << 32;
          got[lane].xcount += longint'(word[LREG_XCOUNT_HI][0]) << 32;
          got[lane].msum += longint'(word[LREG_MSUM_HI][8:0]) << 32;
          got[lane].asum = (longint'($signed(high[9:0])) <<< 32) + longint'(word[LREG_ASUM_LO]);
          got[lane].xsum = longint'(word[LREG_XSUM_LO]) + (longint'(word[LREG_XSUM_HI][7:0]) << 32);
        end
        if (word[LREG_XMEAN][31:15] != 0 || word[LREG_LANE_STATUS][31:1] != 0)
          bench_fail($sformatf("%s: XMEAN 0x%08h or LANE_STATUS 0x%08h has bits set above its field",
                               where, word[LREG_XMEAN], word[LREG_LANE_STATUS]));
        got[lane].xmean = longint'(word[LREG_XMEAN]);
        qualified[lane] = word[LREG_LANE_STATUS][0];
      end
    endtask

    function string sums_text(input lane_sums_t sums);
      return $sformatf("ACOUNT %0d ASUM %0d MSUM %0d XCOUNT %0d XSUM %0d XMEAN %0d",
                       sums.acount, sums.asum, sums.msum, sums.xcount, sums.xsum, sums.xmean);
    endfunction

    // Checks the results of the window that has just applied against the
    // observed stream, then steps the model as the solver must have done.
    task process_window(input int level);
      lane_sums_t  got [LANES];
      lane_sums_t  own;
      bit          status_bits [LANES];
      bit          member [LANES];
      bit          free [LANES];
      longint      value [LANES];
      longint      next [LANES];
      logic [31:0] word;
      longint      length;
      longint      stop;
      longint      least;
      int          hits;
      bit          qualified;
      coef_t       previous_set;

      read_results(level, got, status_bits);
      bus_read(REG_SOLVE_CYCLES, word);
      if (word[31:16] != 0)
        bench_fail($sformatf("SOLVE_CYCLES 0x%08h has bits set above its field", word));
      last_solve = int'(word[15:0]);
      read_status(word);
      if (status_windows(word) != (windows & 'hFFFF))
        bench_fail("an apply fell inside the readout of the previous window's results");

      // Sums against the observed stream
      length = longint'(1) << window_k;
      for (int lane = 0; lane < LANES; lane++) begin
        if (got[lane].acount != 2 * length)
          bench_fail($sformatf("window %0d lane %0d: ACOUNT %0d, expected %0d", windows, lane, got[lane].acount, 2 * length));
        if (level == READ_FULL && got[lane].xmean != mean_bin(got[lane].xsum, got[lane].xcount))
          bench_fail($sformatf("window %0d lane %0d: XMEAN %0d does not follow XSUM %0d and XCOUNT %0d",
                               windows, lane, got[lane].xmean, got[lane].xsum, got[lane].xcount));
      end
      stop = board.find_window(got, length, window_floor, board.last, level == READ_FULL, hits);
      if (stop < 0) begin
        stop = board.closest_window(got, length, window_floor, board.last, level == READ_FULL);
        for (int lane = 0; lane < LANES; lane++) begin
          own = board.window_sums(lane, stop, length);
          $display("lane %0d read     %s", lane, sums_text(got[lane]));
          $display("lane %0d observed %s", lane, sums_text(own));
        end
        bench_fail($sformatf("window %0d: no window of %0d cycles of ddc_data between cycles %0d and %0d gives the sums read back (closest ends at %0d)",
                             windows, length, window_floor, board.last, stop));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        own = board.window_sums(lane, stop, length);
        uncounted += (got[lane].acount > 2 * length ? got[lane].acount - 2 * length : 2 * length - got[lane].acount)
                   + (got[lane].xcount > own.xcount ? got[lane].xcount - own.xcount : own.xcount - got[lane].xcount);
      end
      serial++;
      window_end[serial] = hits == 1 ? stop : -1;
      window_moves[serial] = 0;
      solve_register[serial] = last_solve;
      if (last_solve == 0 || last_solve > 4096)
        bench_fail($sformatf("window %0d: SOLVE_CYCLES is %0d", windows, last_solve));
      if (hits == 1 && enable_done >= 0 && stop - length + 1 > enable_done + 24)
        bench_fail($sformatf("window %0d began %0d cycles after CTRL.EN was set", windows, stop - length + 1 - enable_done));
      enable_done = -1;

      // Qualification and steps
      least = window_xmin > 0 ? window_xmin : 1;
      for (int lane = 0; lane < LANES; lane++) begin
        qualified = got[lane].xcount >= least;
        if (status_bits[lane] != qualified)
          bench_fail($sformatf("window %0d lane %0d: QUALIFIED is %0d with XCOUNT %0d and XMIN %0d",
                               windows, lane, status_bits[lane], got[lane].xcount, window_xmin));
        last_qualified[lane] = qualified;
      end
      previous_set = model_coefficients();
      for (int quantity = 0; quantity < 3; quantity++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          case (quantity)
            Q_GAIN:   value[lane] = got[lane].msum;
            Q_OFFSET: value[lane] = got[lane].asum;
            default:  value[lane] = got[lane].xmean;
          endcase
          free[lane] = !hold[quantity][lane];
          member[lane] = (free[lane] || solve_member[quantity][lane]) && (quantity != Q_MU || last_qualified[lane]);
          solve_member[quantity][lane] = 0;
          next[lane] = acc[quantity][lane];
        end
        step_quantity(quantity, value, member, free, window_step[quantity], next);
        for (int lane = 0; lane < LANES; lane++)
          acc[quantity][lane] = next[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        window_moves[serial][Q_GAIN] |= previous_set.gain[lane] != model_coefficients().gain[lane];
        window_moves[serial][Q_OFFSET] |= previous_set.offset[lane] != model_coefficients().offset[lane];
        window_moves[serial][Q_MU] |= previous_set.mu[lane] != model_coefficients().mu[lane];
      end
      if (window_moves[serial] != 0)
        board.push_set(model_coefficients(), serial);
      window_floor = stop + 1;
      last_sums = got;
    endtask

    task start_window();
      latch_settings();
      window_floor = board.last - 40;
      write_control(1, ctrl_k);
      enable_done = bus_done;
    endtask

    // One window with CTRL.EN cleared while it runs
    task single_window(input int level);
      logic [31:0] status;
      start_window();
      wait_run();
      write_control(0, ctrl_k);
      wait_apply(12000);
      process_window(level);
      read_status(status);
      if (status[1] || status_phase(status) != PHASE_IDLE || status_windows(status) != (windows & 'hFFFF))
        bench_fail($sformatf("STATUS 0x%08h after a window with CTRL.EN cleared, expected idle", status));
    endtask

    // After CTRL.EN is cleared the running window, if any, still applies
    task settle_windows(input int level);
      logic [31:0] status;
      longint      start;
      bit          stopped;
      start = board.last;
      stopped = 0;
      while (!stopped) begin
        read_status(status);
        if (status_windows(status) == ((windows + 1) & 'hFFFF)) begin
          windows++;
          process_window(level);
        end else if (status_windows(status) != (windows & 'hFFFF))
          bench_fail("STATUS.WINDOWS jumped while the sequencer was stopping");
        else if (!status[1] && status_phase(status) == PHASE_IDLE)
          stopped = 1;
        if (board.last - start > 20000)
          bench_fail("the sequencer did not stop after CTRL.EN was cleared");
      end
    endtask

    task sustained_windows(input int count, input int level);
      start_window();
      for (int index = 0; index < count; index++) begin
        wait_apply(12000);
        process_window(level);
      end
      write_control(0, ctrl_k);
      settle_windows(level);
    endtask

    // ================================================================
    // Reset control
    // ================================================================

    task assert_sample_reset();
      board.open_skip(board.last + 1);
      bus.rst_n <= 0;
    endtask

    task release_sample_reset();
      bus.rst_n <= 1;
      release_cycle = board.last + 1;
      board.close_skip(release_cycle + LATENCY + 2, reset_coefficients());
      reset_model();
      enable_done = -1;
    endtask

    // Asserted between clock edges and held for the given number of rising edges
    task sample_reset(input int length);
      @(posedge bus.clk_smp);
      assert_sample_reset();
      repeat (length) @(posedge bus.clk_smp);
      release_sample_reset();
    endtask

    task ahb_reset_pulse(input int length);
      @(posedge bus.hclk);
      bus.hresetn <= 0;
      repeat (length) @(posedge bus.hclk);
      bus.hresetn <= 1;
    endtask

    task prologue();
      ahb_xfer_t item;
      reset_model();
      window_floor = 0;
      enable_done = -1;
      uncounted = 0;
      release_cycle = 0;
      wait_cycles(40);

      // first transfer in the first cycle after hresetn rises
      @(posedge bus.hclk);
      bus.hresetn <= 1;
      item = xfer(0, REG_ID);
      master.single(item, 1);
      if (item.resp != RESP_OKAY || item.rdata !== ID_VALUE || item.waits != 0)
        bench_fail($sformatf("ID read in the first cycle after hresetn: response %0d, data 0x%08h, %0d waits",
                             item.resp, item.rdata, item.waits));

      // sample domain still in reset
      expect_error(0, REG_CTRL, 3'd2, "read while rst_n is low");
      expect_error(1, REG_XMIN, 3'd2, "write while rst_n is low");

      @(posedge bus.clk_smp);
      release_sample_reset();
      wait_ready();
      expect_read(REG_XMIN, 32'd64, "XMIN after a write during reset");
    endtask

    // ================================================================
    // Test cases from the reference model
    // ================================================================

    task load_case(input string name);
      string path;
      int    handle;
      string suffixes [5];
      suffixes = '{"adc", "ddc", "cfg", "sums", "next"};
      foreach (suffixes[index]) begin
        path = {"tests/cases/", name, "_", suffixes[index], ".mem"};
        handle = $fopen(path, "r");
        if (handle == 0)
          bench_fail({"missing test case file ", path});
        $fclose(handle);
      end

      // a marker in the last entry shows a short file
      case_adc[255] = MARK_BLOCK;
      case_ddc[255] = MARK_BLOCK;
      case_cfg[23] = '1;
      case_sums[47] = '1;
      case_next[23] = '1;
      $readmemh({"tests/cases/", name, "_adc.mem"}, case_adc);
      $readmemh({"tests/cases/", name, "_ddc.mem"}, case_ddc);
      $readmemh({"tests/cases/", name, "_cfg.mem"}, case_cfg);
      $readmemh({"tests/cases/", name, "_sums.mem"}, case_sums);
      $readmemh({"tests/cases/", name, "_next.mem"}, case_next);
      if (case_adc[255] == MARK_BLOCK || case_ddc[255] == MARK_BLOCK || case_cfg[23] == '1 || case_sums[47] == '1 || case_next[23] == '1)
        bench_fail({"a test case file of ", name, " has fewer lines than expected"});
    endtask

    function longint case_sum(input int lane, input int item);
      logic [63:0] word;
      word = case_sums[6 * lane + item];
      if (item == 1)
        return longint'($signed(word[41:0]));
      return longint'(word);
    endfunction

    task compare_case_sums(input string name);
      longint expected [6];
      longint got [6];
      string  labels [6];
      labels = '{"ACOUNT", "ASUM", "MSUM", "XCOUNT", "XSUM", "XMEAN"};
      for (int lane = 0; lane < LANES; lane++) begin
        got = '{last_sums[lane].acount, last_sums[lane].asum, last_sums[lane].msum,
                last_sums[lane].xcount, last_sums[lane].xsum, last_sums[lane].xmean};
        for (int item = 0; item < 6; item++) begin
          expected[item] = case_sum(lane, item);
          if (got[item] != expected[item])
            bench_fail($sformatf("%s lane %0d: %s is %0d, the case gives %0d", name, lane, labels[item], got[item], expected[item]));
        end
      end
    endtask

    // The output of block t is compared in every lane and slot
    task compare_case_ddc(input string name, input int cycles);
      longint first;
      int     block;
      first = board.last + 1;
      wait_cycles(cycles + 2);
      for (longint cycle = first; cycle < first + cycles; cycle++) begin
        block = int'((cycle - LATENCY) % 256);
        for (int j = 0; j < POSITIONS; j++)
          if (sample_at(board.ddc_at(cycle), j) != sample_at(case_ddc[block], j))
            bench_fail($sformatf("%s: ddc_data of block %0d (cycle %0d) lane %0d slot %0d is %0d, the case gives %0d",
                                 name, block, cycle, j % 8, j / 8, sample_at(board.ddc_at(cycle), j), sample_at(case_ddc[block], j)));
      end
    endtask

    task test_model(input string name);
      int value;
      load_case(name);
      stimulus_mode = STIM_CASE;
      prologue();

      // coefficients of the case, held
      for (int lane = 0; lane < LANES; lane++)
        for (int quantity = 0; quantity < 3; quantity++)
          write_coefficient(quantity, lane, field_value(quantity, case_cfg[3 * lane + quantity]), 1);
      wait_cycles(40);
      compare_case_ddc(name, 600);

      // release with the same values and run one window
      for (int lane = 0; lane < LANES; lane++)
        for (int quantity = 0; quantity < 3; quantity++)
          write_coefficient(quantity, lane, field_value(quantity, case_cfg[3 * lane + quantity]), 0);
      write_control(0, 8);
      single_window(READ_FULL);
      compare_case_sums(name);
      check_coefficients({name, " after one window"});
      for (int lane = 0; lane < LANES; lane++)
        for (int quantity = 0; quantity < 3; quantity++) begin
          value = field_value(quantity, case_next[3 * lane + quantity]);
          if (int'(acc[quantity][lane] >>> 3) != value)
            bench_fail($sformatf("%s lane %0d: coefficient %0d is %0d after the window, the case gives %0d",
                                 name, lane, quantity, acc[quantity][lane] >>> 3, value));
        end
    endtask

    // ================================================================
    // Crossing memory collisions
    // ================================================================

    // Both bins of each word in both orders at every distance up to the
    // reach. The words take turns, so no other hit of a word falls inside
    // its pair. Words 13 and 41 have hits of other words between their
    // bins, the rest quiet cycles.
    function void build_crossing_pattern();
      int words [5];
      int pattern [$];
      words = '{0, 63, 13, 41, 30};
      for (int distance = 1; distance <= CROSSING_REACH; distance++)
        for (int order = 0; order < 2; order++)
          foreach (words[index]) begin
            pattern.push_back(2 * words[index] + order);
            for (int gap = 1; gap < distance; gap++)
              pattern.push_back(index == 2 || index == 3 ? 2 * ((words[index] + 32) % CROSSING_WORDS) + gap % 2 : QUIET);
            pattern.push_back(2 * words[index] + 1 - order);
            pattern.push_back(QUIET);
          end

      // runs on one bin, the top bin also from a step beyond its range
      repeat (16)
        pattern.push_back(0);
      pattern.push_back(QUIET);
      repeat (10)
        pattern.push_back(127);
      repeat (10)
        pattern.push_back(OVER_RANGE);
      pattern.push_back(QUIET);
      repeat (8)
        pattern.push_back(1);
      pattern.push_back(QUIET);
      repeat (8)
        pattern.push_back(126);
      pattern.push_back(QUIET);

      // halves in turn, then one bin two and three cycles apart
      for (int count = 0; count < 12; count++)
        pattern.push_back(count % 2);
      pattern.push_back(QUIET);
      for (int count = 0; count < 12; count++)
        pattern.push_back(127 - count % 2);
      pattern.push_back(QUIET);
      for (int count = 0; count < 8; count++) begin
        pattern.push_back(85);
        repeat (1 + count / 4)
          pattern.push_back(QUIET);
      end

      if (pattern.size() > CROSSING_PERIOD)
        bench_fail($sformatf("crossing pattern of %0d cycles is longer than its period", pattern.size()));
      crossing_bins = '{default: QUIET};
      foreach (pattern[index])
        crossing_bins[index] = pattern[index];
    endfunction

    // Every engine must meet each case in the observed stream, so that a
    // change of the pattern or of the coefficients cannot leave one of
    // them untested.
    function void check_crossing_pattern();
      longint                  last_hit [CROSSING_WORDS];
      int                      last_half [CROSSING_WORDS];
      logic [CROSSING_REACH:1] low_first;
      logic [CROSSING_REACH:1] high_first;
      logic [3:0]              ends;
      int                      current;
      int                      previous;
      int                      bin;
      int                      word;
      int                      run;
      int                      longest;
      longint                  distance;
      longint                  first;
      first = board.last - CROSSING_PERIOD - 2 * CROSSING_REACH;
      for (int j = 0; j < POSITIONS; j++) begin
        last_hit = '{default: first - 2 * CROSSING_REACH};
        last_half = '{default: 0};
        low_first = '0;
        high_first = '0;
        ends = '0;
        run = 0;
        longest = 0;
        for (longint cycle = first; cycle <= board.last; cycle++) begin
          current = sample_at(board.ddc_at(cycle), j);
          previous = j > 0 ? sample_at(board.ddc_at(cycle), j - 1) : sample_at(board.ddc_at(cycle - 1), POSITIONS - 1);
          if ((current < 0) == (previous < 0))
            run = 0;
          else begin
            bin = (current > previous ? current - previous : previous - current) >> 4;
            bin = bin > 127 ? 127 : bin;
            word = bin >> 1;
            distance = cycle - last_hit[word];
            if (distance <= CROSSING_REACH && last_half[word] == 0 && bin % 2 == 1)
              low_first[int'(distance)] = 1;
            if (distance <= CROSSING_REACH && last_half[word] == 1 && bin % 2 == 0)
              high_first[int'(distance)] = 1;
            run = distance == 1 && last_half[word] == bin % 2 ? run + 1 : 1;
            longest = run > longest ? run : longest;
            ends |= {bin == 127, bin == 126, bin == 1, bin == 0};
            last_hit[word] = cycle;
            last_half[word] = bin % 2;
          end
        end
        if (low_first != '1 || high_first != '1 || ends != '1 || longest < CROSSING_RUN)
          bench_fail($sformatf("crossing pattern: lane %0d slot %0d meets pairs %b and %b, end bins %b, longest run %0d",
                               j % 8, j / 8, low_first, high_first, ends, longest));
      end
    endfunction

    // Identity coefficients are held, so that y = x and the pattern
    // reaches the engines as built.
    task crossing_collisions();
      for (int lane = 0; lane < LANES; lane++)
        for (int quantity = 0; quantity < 3; quantity++)
          write_coefficient(quantity, lane, RESET_VALUE[quantity], 1);
      build_crossing_pattern();
      stimulus_mode = STIM_CROSSING;
      write_control(0, CROSSING_K);

      // every window that the scoreboard may fit lies inside the pattern
      wait_cycles(CROSSING_PERIOD + LATENCY + 64);
      check_crossing_pattern();

      // the second window also shows a sweep that left counts behind
      for (int index = 0; index < 2; index++) begin
        single_window(READ_FULL);
        $display("crossing collisions, window %0d: lane 0 XCOUNT %0d XSUM %0d XMEAN %0d", windows,
                 last_sums[0].xcount, last_sums[0].xsum, last_sums[0].xmean);
      end
    endtask

    task test_forwarding();
      test_model("forwarding");
      crossing_collisions();
    endtask

    // ================================================================
    // Workload
    // ================================================================

    task test_workload();
      int     delay [POSITIONS];
      int     low;
      int     high;
      longint from;
      set_impairments();
      use_tone(0.0137, 1500.0, 0.3, 24);
      prologue();

      // latency with the reset coefficients, where ddc_data repeats adc_data
      wait_cycles(80);
      from = board.last - 70;
      low = 1000;
      high = -1;
      for (int j = 0; j < POSITIONS; j++) begin
        delay[j] = board.latency_of(j, from, from + 20);
        if (delay[j] < 0)
          bench_fail($sformatf("position %0d of adc_data never appears unchanged on ddc_data", j));
        low = delay[j] < low ? delay[j] : low;
        high = delay[j] > high ? delay[j] : high;
      end
      figures.push_back($sformatf("FIGURE latency_cycles %0d", high));
      figures.push_back($sformatf("FIGURE latency_spread_cycles %0d", high - low));
      if (low != LATENCY || high != LATENCY)
        bench_fail($sformatf("latency is %0d to %0d cycles, expected %0d", low, high, LATENCY));

      write_control(0, 11);
      figures.push_back($sformatf("FIGURE traffic_start_ns %0d", longint'($realtime)));
      sustained_windows(4, READ_QUICK);
      figures.push_back($sformatf("FIGURE traffic_end_ns %0d", longint'($realtime)));
      check_coefficients("after the workload");
      check_settings("after the workload");
    endtask

    // The first new sample follows the end of accumulation by SOLVE_CYCLES
    // plus a pipeline distance that depends only on which quantities moved,
    // since each is used in its own stage.
    function void check_solve_times(output longint largest);
      longint measured;
      longint lowest [8];
      longint highest [8];
      int     tag;
      int     kind;
      largest = -1;
      for (kind = 0; kind < 8; kind++) begin
        lowest[kind] = 1 << 30;
        highest[kind] = -(1 << 30);
      end
      foreach (board.transitions[index]) begin
        tag = board.transitions[index].tag;
        if (tag >= 0 && window_end.exists(tag) && window_end[tag] >= 0) begin
          measured = board.transitions[index].cycle - window_end[tag];
          kind = window_moves[tag];
          if (measured - solve_register[tag] < lowest[kind])
            lowest[kind] = measured - solve_register[tag];
          if (measured - solve_register[tag] > highest[kind])
            highest[kind] = measured - solve_register[tag];
          largest = measured > largest ? measured : largest;
          if (trace)
            $display("window %0d: accumulation ends at ddc cycle %0d, first new sample at %0d, SOLVE_CYCLES %0d, moved %03b",
                     tag, window_end[tag], board.transitions[index].cycle, solve_register[tag], kind);
        end
      end
      for (kind = 0; kind < 8; kind++)
        if (highest[kind] >= lowest[kind]) begin
          $display("first new sample %0d to %0d cycles after SOLVE_CYCLES when quantities %03b moved", lowest[kind], highest[kind], kind);
          if (lowest[kind] < -8 || highest[kind] > 40 || highest[kind] - lowest[kind] > 4)
            bench_fail($sformatf("the first new sample follows SOLVE_CYCLES by %0d to %0d cycles", lowest[kind], highest[kind]));
        end
    endfunction

    task workload_figures();
      longint largest;
      check_solve_times(largest);
      if (largest < 0)
        bench_fail("no window gave a measurable solve time");
      figures.push_back($sformatf("FIGURE samples_per_cycle %0d", board.samples_checked / (board.last_checked - board.first_checked + 1)));
      figures.push_back($sformatf("FIGURE solve_cycles %0d", largest));
      figures.push_back($sformatf("FIGURE uncounted_events %0d", uncounted));
      if (uncounted != 0)
        bench_fail($sformatf("%0d events were not counted", uncounted));
    endtask

    // ================================================================
    // Zero-sum steps
    // ================================================================

    task test_zero_sum();
      longint start [3];
      longint deviation;
      longint first_deviation;
      longint closest;
      longint average;
      use_tone(0.0, 0.0, 0.0, 300);
      prologue();
      write_control(0, 7);
      write_setting(REG_STEP_OFFSET, 64);

      // lane 3 held away from the others
      write_coefficient(Q_OFFSET, 3, 400, 1);
      for (int index = 0; index < 2; index++) begin
        single_window(READ_QUICK);
        if (acc[Q_OFFSET][3] != 400 << 3)
          bench_fail("a held offset was stepped");
      end
      check_coefficients("with lane 3 held");

      // released with the same value
      write_coefficient(Q_OFFSET, 3, 400, 0);
      for (int quantity = 0; quantity < 3; quantity++)
        start[quantity] = offset_sum(quantity);
      average = start[Q_OFFSET] / LANES;
      first_deviation = acc[Q_OFFSET][3] - average;
      closest = first_deviation;
      for (int index = 0; index < 8; index++) begin
        single_window(READ_QUICK);
        deviation = acc[Q_OFFSET][3] - average;
        deviation = deviation < 0 ? -deviation : deviation;
        closest = deviation < closest ? deviation : closest;
        $display("window %0d: lane 3 offset %0d, starting average %0d", windows, acc[Q_OFFSET][3] >>> 3, average >>> 3);
        for (int quantity = 0; quantity < 3; quantity++)
          if (offset_sum(quantity) != start[quantity])
            bench_fail($sformatf("the sum of quantity %0d moved from %0d to %0d", quantity, start[quantity], offset_sum(quantity)));
      end
      check_coefficients("after release");
      // the estimate of ASUM is noisy, so the lane settles only near the average
      if (4 * closest > first_deviation || 2 * deviation > first_deviation)
        bench_fail($sformatf("lane 3 offset came within %0d of the starting average and ended %0d from it, %0d at release",
                             closest >>> 3, deviation >>> 3, first_deviation >>> 3));

      // holds written in solve
      write_setting(REG_STEP_GAIN, 48);
      write_setting(REG_STEP_MU, 24);
      late_holds();
    endtask

    // ================================================================
    // HOLD written during solve
    // ================================================================

    task wait_solve();
      logic [31:0] status;
      read_status(status);
      while (status_phase(status) != PHASE_SOLVE) begin
        if (status_windows(status) != (windows & 'hFFFF))
          bench_fail("the window applied before its solve phase was seen");
        read_status(status);
      end
    endtask

    // Gains alternate between above, below and inside the range
    function int late_value(input int quantity, input int round, input int lane);
      case (quantity)
        Q_GAIN:   return round % 3 == 0 ? 12800 : (round % 3 == 1 ? 3900 : 8192 + 64 * (lane - 4) + 9);
        Q_OFFSET: return 90 * (round - 4) + 5 * lane - 11;
        default:  return 23 * (round - 4) + lane - 3;
      endcase
    endfunction

    // Every round holds one lane of each quantity once solve has begun,
    // so the lane stays in P but gets no step. The next window starts
    // with these lanes held and must leave them alone, after which they
    // are released. Over eight rounds every lane and quantity is held.
    task late_holds();
      logic [31:0] status;
      int          lane;
      int          held [3];
      held = '{-1, -1, -1};
      for (int round = 0; round <= LANES; round++) begin
        start_window();
        wait_run();
        write_control(0, ctrl_k);
        if (round < LANES) begin
          wait_solve();
          for (int quantity = 0; quantity < 3; quantity++) begin
            lane = (round + 3 * quantity) % LANES;
            write_coefficient(quantity, lane, late_value(quantity, round, lane), 1);
            solve_member[quantity][lane] = 1;
          end
          read_status(status);
          if (status_windows(status) != (windows & 'hFFFF) || status_phase(status) != PHASE_SOLVE)
            bench_fail($sformatf("round %0d: STATUS 0x%08h, the HOLD writes did not land in solve", round, status));
        end
        wait_apply(12000);
        process_window(READ_QUICK);
        check_coefficients($sformatf("HOLD written in solve, round %0d", round));

        // previous round released
        for (int quantity = 0; quantity < 3; quantity++) begin
          if (held[quantity] >= 0)
            write_coefficient(quantity, held[quantity], int'(acc[quantity][held[quantity]] >>> 3), 0);
          held[quantity] = round < LANES ? (round + 3 * quantity) % LANES : -1;
        end
      end
      single_window(READ_QUICK);
      check_coefficients("after the holds written in solve");
    endtask

    // ================================================================
    // Crossing minimum
    // ================================================================

    task delay_window(input string what);
      int mu_before [LANES];
      int count;
      for (int lane = 0; lane < LANES; lane++)
        mu_before[lane] = int'(acc[Q_MU][lane] >>> 3);
      single_window(READ_FULL);
      check_coefficients(what);
      count = 0;
      for (int lane = 0; lane < LANES; lane++)
        count += int'(last_qualified[lane]);
      $display("%s: %0d lanes qualified", what, count);
      for (int lane = 0; lane < LANES; lane++)
        if ((count < 2 || !last_qualified[lane]) && int'(acc[Q_MU][lane] >>> 3) != mu_before[lane])
          bench_fail($sformatf("%s: lane %0d mu stepped with %0d qualified lanes", what, lane, count));
    endtask

    task test_crossing_min();
      use_tone(1.0 / 16.0, 1500.0, 0.37, 0);
      prologue();
      write_control(0, 6);
      for (int lane = 0; lane < LANES; lane++)
        write_coefficient(Q_MU, lane, 16 * (lane - 3) + 5, 0);

      delay_window("tone at fs/16");
      write_setting(REG_XMIN, 0);
      delay_window("tone at fs/16 with XMIN 0");

      use_tone(1.0 / 8.0, 1500.0, 0.37, 0);
      write_setting(REG_XMIN, 64);
      delay_window("tone at fs/8");
      write_setting(REG_XMIN, 128);
      delay_window("tone at fs/8 with XMIN 128");
      write_setting(REG_XMIN, 129);
      delay_window("tone at fs/8 with XMIN 129");

      use_tone(0.5 - 1.0 / 64.0, 2000.0, 0.3, 0);
      write_setting(REG_XMIN, 64);
      delay_window("tone near fs/2");

      use_dc(300.0);
      write_setting(REG_XMIN, 0);
      delay_window("DC input");
      for (int lane = 0; lane < LANES; lane++)
        if (last_sums[lane].xcount != 0 || last_sums[lane].xmean != 0)
          bench_fail($sformatf("DC input: lane %0d counts %0d crossings", lane, last_sums[lane].xcount));

      // consecutive windows on moving crossings
      moving_crossings();
    endtask

    // The offsets are larger than the tone, so a lane crosses in every
    // sample where its sign differs from lane l-1 and never elsewhere
    function void spread_offsets(input int window);
      logic [7:0] signs [9];
      signs = '{8'b0011_0101, 8'b0110_0110, 8'b0000_1111, 8'b0101_1000, 8'b0011_1100,
                8'b0111_0001, 8'b0001_1011, 8'b0100_1110, 8'b0010_0111};
      for (int lane = 0; lane < LANES; lane++)
        lane_offset[lane] = (signs[window % 9][lane] ? -1.0 : 1.0) * real'(220 + 25 * ((3 * lane + 5 * window) % 8));
    endfunction

    // Back-to-back windows in which the qualified set and the XMEAN values
    // change from each window to the next
    task moving_crossings();
      bit previous [LANES];
      int count;
      int changed;
      use_tone(0.5 - 1.0 / 64.0, 120.0, 0.3, 0);
      for (int lane = 0; lane < LANES; lane++)
        write_coefficient(Q_MU, lane, 0, 0);
      write_control(0, 9);
      write_setting(REG_XMIN, 300);
      spread_offsets(0);
      wait_cycles(LATENCY + 8);

      start_window();
      changed = 0;
      for (int index = 0; index < 8; index++) begin
        wait_apply(12000);
        spread_offsets(index + 1);
        process_window(READ_QUICK);
        count = 0;
        for (int lane = 0; lane < LANES; lane++)
          count += int'(last_qualified[lane]);
        if (index > 0 && last_qualified != previous)
          changed++;
        $display("moving crossings, window %0d: %0d lanes qualified", windows, count);
        if (count < 2)
          bench_fail($sformatf("moving crossings, window %0d: only %0d lanes qualified", windows, count));
        previous = last_qualified;
      end
      write_control(0, ctrl_k);
      settle_windows(READ_QUICK);
      check_coefficients("after windows with moving crossings");
      if (changed < 6)
        bench_fail($sformatf("the qualified set changed in only %0d of 7 windows", changed));
      clear_impairments();
    endtask

    // ================================================================
    // Clearing after reset and scan
    // ================================================================

    task test_gates_clear();
      logic [31:0] status;
      longint      acc_end;
      longint      base;
      int          phase;
      int          prior_phase;
      longint      sweep_at;
      longint      solve_at;
      longint      seen [int][$];
      longint      target;
      string       names [$];
      longint      offsets [$];
      set_impairments();
      use_tone(0.0213, 600.0, 0.1, 900);
      prologue();
      write_control(0, 6);

      // phase timeline of one window
      start_window();
      status = '0;
      status[31:16] = 16'(windows);
      prior_phase = PHASE_IDLE;
      while (status_windows(status) == windows) begin
        read_status(status);
        phase = status_phase(status);
        if (status_windows(status) == windows) begin
          seen[phase].push_back(bus_done - enable_done);
          if (phase == PHASE_IDLE ? prior_phase != PHASE_IDLE || status[1] : phase < prior_phase || phase > PHASE_APPLY || !status[1])
            bench_fail($sformatf("STATUS 0x%08h after phase %0d of a window", status, prior_phase));
          prior_phase = phase;
        end else if (phase != PHASE_IDLE && phase != PHASE_APPLY)
          bench_fail($sformatf("STATUS 0x%08h at the apply of a window with CTRL.EN cleared", status));
        if (status[1] && ctrl_enable)
          write_control(0, ctrl_k);
      end
      if (!seen.exists(PHASE_SWEEP) || !seen.exists(PHASE_ACCUMULATE))
        bench_fail("the sweep or the accumulation was never seen in STATUS.PHASE");
      windows++;
      base = enable_done;
      process_window(READ_QUICK);
      if (window_end[serial] < 0)
        bench_fail("the window end is not unique, the phase timeline cannot be measured");
      acc_end = window_end[serial] - base;
      sweep_at = seen.exists(PHASE_SWEEP) ? (seen[PHASE_SWEEP][0] + seen[PHASE_SWEEP][$]) / 2 - 10 : acc_end + 60;
      solve_at = seen.exists(PHASE_SOLVE) ? (seen[PHASE_SOLVE][0] + seen[PHASE_SOLVE][$]) / 2 - 10 : acc_end + last_solve - 20;
      $display("timeline: accumulation ends %0d cycles after CTRL.EN, sweep near %0d, solve near %0d", acc_end, sweep_at, solve_at);

      names = '{"accumulate", "drain", "drain", "drain", "drain", "sweep", "solve"};
      offsets = '{acc_end - 30, acc_end - 1, acc_end + 1, acc_end + 3, acc_end + 5, sweep_at, solve_at};
      foreach (names[index]) begin
        start_window();
        target = enable_done + offsets[index];
        while (board.last < target)
          @(posedge bus.clk_smp);
        assert_sample_reset();
        repeat (32) @(posedge bus.clk_smp);
        release_sample_reset();
        wait_ready();
        write_control(0, 6);
        single_window(READ_QUICK);
        $display("reset in %s: next window counted cleanly", names[index]);
      end

      // scan shift, then functional reset
      board.open_skip(board.last + 1);
      @(negedge bus.scan_clk);
      bus.test_mode = 1;
      bus.scan_en = 1;
      repeat (300) begin
        bus.scan_in = 18'($urandom);
        @(negedge bus.scan_clk);
      end
      bus.scan_en = 0;
      @(negedge bus.scan_clk);
      bus.test_mode = 0;
      @(posedge bus.hclk);
      bus.hresetn <= 0;
      @(posedge bus.clk_smp);
      bus.rst_n <= 0;
      repeat (40) @(posedge bus.clk_smp);
      @(posedge bus.hclk);
      bus.hresetn <= 1;
      @(posedge bus.clk_smp);
      release_sample_reset();
      wait_ready();
      check_settings("after scan and reset");
      check_coefficients("after scan and reset");
      write_control(0, 6);
      single_window(READ_QUICK);
      single_window(READ_QUICK);
    endtask

    // ================================================================
    // AHB reset
    // ================================================================

    // hresetn pulse asserted in the given hclk cycle of a write to XMIN
    task cut_setting_write(input int cycle);
      ahb_xfer_t   item;
      logic [31:0] again;
      item = xfer(1, REG_XMIN, 32'(100 + cycle));
      fork
        master.single(item);
        begin
          repeat (cycle) @(posedge bus.hclk);
          ahb_reset_pulse(2);
        end
      join
      item = xfer(0, REG_XMIN);
      master.single(item, 1);
      if (item.resp != RESP_OKAY || (item.rdata != xmin_reg && item.rdata != 32'(100 + cycle)))
        bench_fail($sformatf("XMIN reads 0x%08h after hresetn cut its write", item.rdata));
      wait_cycles(60);
      bus_read(REG_XMIN, again);
      if (again != item.rdata)
        bench_fail("the cut write to XMIN took effect after hresetn had risen");
      xmin_reg = longint'(again);
    endtask

    // A read and a write in the first cycle after hresetn rises
    task first_cycle_transfers(input logic [31:0] step);
      ahb_xfer_t list [$];
      list = '{xfer(0, REG_XMIN), xfer(1, REG_STEP_MU, step), xfer(0, REG_STEP_MU), xfer(0, REG_ID)};
      master.run(list, 1);
      foreach (list[index])
        if (list[index].resp != RESP_OKAY)
          bench_fail($sformatf("transfer %0d after hresetn ended with response %0d", index, list[index].resp));
      if (list[0].rdata != xmin_reg || list[2].rdata != step || list[3].rdata != ID_VALUE)
        bench_fail($sformatf("after hresetn: XMIN 0x%08h, STEP_MU 0x%08h, ID 0x%08h", list[0].rdata, list[2].rdata, list[3].rdata));
      step_reg[Q_MU] = longint'(step);
    endtask

    task test_ahb_reset();
      ahb_xfer_t   list [$];
      ahb_xfer_t   item;
      logic [31:0] word;
      set_impairments();
      use_tone(0.0173, 600.0, 0.2, 900);
      prologue();
      write_control(0, 8);
      write_setting(REG_XMIN, 50);
      write_setting(REG_STEP_GAIN, 16);
      write_coefficient(Q_GAIN, 1, 8300, 1);
      write_coefficient(Q_MU, 6, -20, 0);

      // sequencer idle
      ahb_reset_pulse(2);
      first_cycle_transfers(32'd12);
      for (int cycle = 0; cycle <= 5; cycle++)
        cut_setting_write(cycle);
      item = xfer(1, lane_reg(4, LREG_OFFSET), field_word(Q_OFFSET, -44, 0));
      fork
        master.single(item);
        begin
          repeat (2) @(posedge bus.hclk);
          ahb_reset_pulse(2);
        end
      join
      wait_cycles(60);
      bus_read(lane_reg(4, LREG_OFFSET), word);
      if (word == field_word(Q_OFFSET, -44, 0)) begin
        acc[Q_OFFSET][4] = -44 << 3;
        board.push_set(model_coefficients(), -1);
      end else if (word != model_register(Q_OFFSET, 4))
        bench_fail($sformatf("lane 4 OFFSET reads 0x%08h after hresetn cut its write", word));
      check_settings("after hresetn pulses while idle");
      check_coefficients("after hresetn pulses while idle");

      // window running, settings written now belong to the next one
      start_window();
      wait_run();
      write_control(0, ctrl_k);
      ahb_reset_pulse(2);
      first_cycle_transfers(32'd10);
      for (int cycle = 0; cycle <= 5; cycle++)
        cut_setting_write(cycle);
      wait_apply(12000);
      process_window(READ_QUICK);
      check_coefficients("after hresetn pulses in a window");
      check_settings("after hresetn pulses in a window");

      // a pulse in each cycle of an ERROR response
      for (int cycle = 0; cycle < 3; cycle++) begin
        item = xfer(1, 12'h300, 32'h0);
        fork
          master.single(item);
          begin
            repeat (cycle) @(posedge bus.hclk);
            ahb_reset_pulse(2);
          end
        join
        first_cycle_transfers(32'(20 + cycle));
      end

      // a pulse in a list of back-to-back transfers
      start_window();
      list = '{xfer(0, REG_STEP_GAIN), xfer(0, REG_XMIN), xfer(0, REG_ID), xfer(0, REG_CTRL), xfer(0, REG_STATUS)};
      fork
        master.run(list);
        begin
          repeat (6) @(posedge bus.hclk);
          ahb_reset_pulse(2);
        end
      join
      write_control(0, ctrl_k);
      wait_apply(12000);
      process_window(READ_QUICK);
      check_coefficients("after a pulse in back-to-back transfers");
      check_settings("after a pulse in back-to-back transfers");
      single_window(READ_QUICK);
    endtask

    // ================================================================
    // Resets
    // ================================================================

    task check_reset_map(input string where = "");
      ahb_xfer_t   list [$];
      logic [31:0] expected [$];
      list = '{xfer(0, REG_ID), xfer(0, REG_CTRL), xfer(0, REG_SOLVE_CYCLES), xfer(0, REG_STEP_GAIN),
               xfer(0, REG_STEP_OFFSET), xfer(0, REG_STEP_MU), xfer(0, REG_XMIN)};
      expected = '{ID_VALUE, 32'h0000_0C00, 32'h0, 32'd8, 32'd8, 32'd8, 32'd64};
      for (int lane = 0; lane < LANES; lane++)
        for (int offset = 0; offset < 'h3C; offset += 4) begin
          list.push_back(xfer(0, lane_reg(lane, offset)));
          expected.push_back(offset == LREG_GAIN ? 32'd8192 : 32'h0);
        end
      run_list(list, "reset values");
      foreach (list[index])
        if (list[index].rdata !== expected[index])
          bench_fail($sformatf("%s0x%03h reads 0x%08h after reset, expected 0x%08h", where, list[index].addr, list[index].rdata, expected[index]));
      expect_read(REG_STATUS, 32'h0000_0011, {where, "STATUS after reset"});
    endtask

    // STATUS is read back to back from the release of rst_n, so the
    // first read that is served comes as early as the bridge allows
    task status_across_release();
      ahb_xfer_t   list [$];
      logic [31:0] status;
      longint      offset;
      int          clearing;
      bit          ready;
      repeat (12)
        list.push_back(xfer(0, REG_STATUS));
      fork
        master.run(list);
        release_sample_reset();
      join
      clearing = 0;
      ready = 0;
      foreach (list[index]) begin
        status = list[index].rdata;
        offset = list[index].address_cycle - release_cycle;
        if (list[index].resp != RESP_OKAY) begin
          if (offset >= RELEASE_WINDOW)
            bench_fail($sformatf("STATUS read %0d cycles after rst_n rose ended with response %0d", offset, list[index].resp));
        end else if (list[index].done_cycle < release_cycle + 128) begin
          if (status != 32'h0)
            bench_fail($sformatf("STATUS 0x%08h %0d cycles after rst_n rose, expected the clear pass", status, offset));
          clearing++;
        end else begin
          if ((status != 32'h0 && status != 32'h0000_0011) || (ready && !status[0]))
            bench_fail($sformatf("STATUS 0x%08h %0d cycles after rst_n rose, expected clear or idle", status, offset));
          if (list[index].done_cycle > release_cycle + READY_LIMIT && !status[0])
            bench_fail($sformatf("STATUS.READY still 0 %0d cycles after rst_n rose", list[index].done_cycle - release_cycle));
          ready |= status[0];
        end
      end
      if (clearing < 2 || !ready)
        bench_fail($sformatf("STATUS after release: %0d reads in the clear pass, READY seen %0d", clearing, ready));
    endtask

    // Reset asserted in the given hclk cycle of a remote write
    task reset_in_access(input int which, input int cycle);
      ahb_xfer_t item;
      logic [31:0] value;
      value = 32'(1000 + 16 * which + cycle);
      item = xfer(1, REG_STEP_GAIN, value);
      fork
        master.single(item);
        begin
          @(posedge bus.hclk);
          repeat (cycle) @(posedge bus.hclk);
          if (which != 1)
            assert_sample_reset();
          if (which != 0)
            bus.hresetn <= 0;
          repeat (2) @(posedge bus.hclk);
          if (which != 0)
            bus.hresetn <= 1;
        end
      join
      if (which == 1) begin
        if (item.resp == RESP_ERROR)
          bench_fail("write cut by hresetn ended with ERROR instead of being dropped");
      end else begin
        if (item.resp == RESP_ABORT && which == 0)
          bench_fail("write cut by rst_n alone did not end");
        repeat (32) @(posedge bus.clk_smp);
        @(posedge bus.clk_smp);
        release_sample_reset();
      end

      // an access in the first cycle after the reset ends
      if (which != 1)
        @(posedge bus.hclk);
      item = xfer(0, REG_STEP_GAIN);
      master.single(item, 1);
      if (which != 1)
        settle_after_release(item);
      if (item.resp != RESP_OKAY)
        bench_fail($sformatf("access in the first cycle after reset %0d ended with response %0d", which, item.resp));
      if (which != 1 && item.rdata != 32'd8)
        bench_fail($sformatf("STEP_GAIN reads %0d after rst_n, expected the reset value", item.rdata));
      if (which == 1 && item.rdata != step_reg[Q_GAIN] && item.rdata != value)
        bench_fail($sformatf("STEP_GAIN reads %0d after hresetn cut its write", item.rdata));
      step_reg[Q_GAIN] = longint'(item.rdata);
      if (which != 1)
        wait_ready();
    endtask

    task test_resets();
      logic [31:0] status;
      ahb_xfer_t   item;
      set_impairments();
      use_tone(0.0119, 600.0, 0.5, 900);
      prologue();

      // rst_n alone in mid-window, with changed settings and coefficients
      write_control(0, 7);
      write_setting(REG_XMIN, 20);
      write_setting(REG_STEP_GAIN, 12);
      write_setting(REG_STEP_OFFSET, 24);
      write_setting(REG_STEP_MU, 20);
      write_coefficient(Q_GAIN, 2, 8500, 1);
      write_coefficient(Q_OFFSET, 5, -90, 1);
      write_coefficient(Q_MU, 6, 33, 1);
      single_window(READ_QUICK);
      start_window();
      wait_run();
      sample_reset(32);

      // an access while the sample domain is in reset
      assert_sample_reset();
      repeat (24) @(posedge bus.clk_smp);
      expect_error(1, REG_XMIN, 3'd2, "write while rst_n is low");
      expect_error(0, REG_STATUS, 3'd2, "read while rst_n is low");
      item = xfer(0, REG_ID);
      master.single(item);
      if (item.resp != RESP_OKAY || item.rdata != ID_VALUE)
        bench_fail("ID unreadable while rst_n is low");
      repeat (8) @(posedge bus.clk_smp);
      status_across_release();
      check_reset_map();
      wait_cycles(200);
      expect_read(REG_STATUS, 32'h0000_0011, "STATUS with no window after reset");

      // each reset in each hclk cycle of a remote write
      for (int which = 0; which < 3; which++)
        for (int cycle = 0; cycle < 8; cycle++)
          reset_in_access(which, cycle);

      // both resets together at their minimum lengths
      @(posedge bus.hclk);
      assert_sample_reset();
      bus.hresetn <= 0;
      repeat (2) @(posedge bus.hclk);
      bus.hresetn <= 1;
      repeat (24) @(posedge bus.clk_smp);
      release_sample_reset();
      @(posedge bus.hclk);
      item = xfer(0, REG_CTRL);
      master.single(item, 1);
      settle_after_release(item);
      if (item.rdata != 32'h0000_0C00)
        bench_fail($sformatf("CTRL after both resets: response %0d, data 0x%08h", item.resp, item.rdata));

      // CTRL.EN set during the clear pass, the window waits for its end
      write_control(1, 5);
      latch_settings();
      window_floor = board.last - 40;
      status = '0;
      while (!status[0]) begin
        read_status(status);
        if (!status[0] && (status[1] || status_phase(status) != PHASE_CLEAR))
          bench_fail($sformatf("STATUS 0x%08h during the clear pass with CTRL.EN set", status));
      end
      write_control(0, 5);
      wait_apply(12000);
      process_window(READ_FULL);
      if (window_end[serial] >= 0 && window_end[serial] - 31 < release_cycle + 128)
        bench_fail($sformatf("a window began %0d cycles after reset release, inside the clear pass",
                             window_end[serial] - 31 - release_cycle));
      check_coefficients("after the resets");
      single_window(READ_QUICK);
    endtask

    // ================================================================
    // Resets across the bridge
    // ================================================================

    // First hclk cycle whose address phase starts at least 16 ns after
    // the rise of rst_n, where every access must be served
    task first_served_access(input real released_ns, input logic [31:0] expected, input string what);
      ahb_xfer_t item;
      real       offset_ns;
      @(posedge bus.hclk);
      while ($realtime < released_ns + 16.0)
        @(posedge bus.hclk);
      offset_ns = $realtime - released_ns;
      item = xfer(0, REG_STEP_GAIN);
      master.single(item, 1);
      if (item.resp != RESP_OKAY || item.rdata !== expected)
        bench_fail($sformatf("%s: STEP_GAIN read with its address phase %0.1f ns after rst_n rose: response %0d, data 0x%08h, expected 0x%08h",
                             what, offset_ns, item.resp, item.rdata, expected));
    endtask

    // rst_n, alone or with hresetn, asserted in the given clk_smp cycle of
    // a remote access and held for exactly its minimum length
    task reset_in_crossing(input bit both, input bit write, input int cycle);
      ahb_xfer_t   item;
      logic [31:0] earlier;
      logic [31:0] value;
      real         released_ns;
      string       what;
      what = $sformatf("rst_n %0d clk_smp cycles into a %s", cycle, direction_text(write));
      if (both)
        what = {what, ", with hresetn"};
      earlier = 32'(200 + 2 * cycle + both);
      value = 32'(300 + 2 * cycle + both);
      write_setting(REG_STEP_GAIN, earlier);
      item = write ? xfer(1, REG_STEP_GAIN, value) : xfer(0, REG_STEP_GAIN);
      fork
        master.single(item);
        begin
          @(posedge bus.hclk);
          @(posedge bus.clk_smp);
          repeat (cycle) @(posedge bus.clk_smp);
          assert_sample_reset();
          fork
            begin
              repeat (32) @(posedge bus.clk_smp);
              release_sample_reset();
              released_ns = $realtime;
            end
            if (both) begin
              @(posedge bus.hclk);
              bus.hresetn <= 0;
              repeat (2) @(posedge bus.hclk);
              bus.hresetn <= 1;
            end
          join
        end
      join

      // the access ends unless hresetn dropped it
      if (item.resp == RESP_ABORT && !both)
        bench_fail({what, ": the access never ended"});
      if (!write && item.resp == RESP_OKAY && item.rdata !== earlier)
        bench_fail($sformatf("%s: read returned 0x%08h with OKAY, expected 0x%08h from before the reset", what, item.rdata, earlier));

      first_served_access(released_ns, 32'd8, what);
      step_reg[Q_GAIN] = 8;
      wait_ready();
    endtask

    // An access whose address phase starts in the given hclk cycle after
    // rst_n falls. The reset is held for 32 to 36 cycles, so over the
    // lengths the address phase meets every clk_smp cycle around release.
    task access_across_release(input bit write, input int edges, input int extra);
      ahb_xfer_t   item;
      real         started_ns;
      real         released_ns;
      string       what;
      item = write ? xfer(1, REG_STEP_GAIN, 32'(400 + 8 * edges + extra)) : xfer(0, REG_STEP_GAIN);
      write_setting(REG_STEP_GAIN, 32'(500 + 8 * edges + extra));
      @(posedge bus.clk_smp);
      assert_sample_reset();
      fork
        begin
          repeat (32 + extra) @(posedge bus.clk_smp);
          release_sample_reset();
          released_ns = $realtime;
        end
        begin
          repeat (edges) @(posedge bus.hclk);
          started_ns = $realtime;
          master.single(item, 1);
        end
      join
      what = $sformatf("%s with its address phase %0.1f ns after rst_n rose", direction_text(write), started_ns - released_ns);

      if (started_ns < released_ns && item.resp != RESP_ERROR)
        bench_fail($sformatf("%s: response %0d while the sample domain was in reset, expected ERROR", what, item.resp));
      if (started_ns >= released_ns + 16.0 && item.resp != RESP_OKAY)
        bench_fail($sformatf("%s: response %0d, expected OKAY", what, item.resp));
      if (item.resp != RESP_OKAY && item.resp != RESP_ERROR)
        bench_fail($sformatf("%s: the access never ended", what));
      if (!write && item.resp == RESP_OKAY && item.rdata !== 32'd8)
        bench_fail($sformatf("%s: read 0x%08h, expected the reset value", what, item.rdata));

      // an ERROR has no effect, an OKAY write takes effect
      first_served_access(released_ns, write && item.resp == RESP_OKAY ? item.wdata : 32'd8, what);
      step_reg[Q_GAIN] = longint'(write && item.resp == RESP_OKAY ? item.wdata : 32'd8);
      wait_ready();
    endtask

    // hresetn in the given hclk cycle of a remote read. The next read, to
    // another register, must not see the data of the dropped one.
    task ahb_reset_in_read(input int cycle, input bit late);
      ahb_xfer_t item;
      ahb_xfer_t list [$];
      write_setting(REG_STEP_OFFSET, 32'(600 + cycle));
      write_setting(REG_STEP_MU, 32'(700 + cycle));
      if (late)
        @(posedge bus.hclk);
      item = xfer(0, REG_STEP_OFFSET);
      fork
        master.single(item);
        begin
          @(posedge bus.hclk);
          repeat (cycle) @(posedge bus.hclk);
          bus.hresetn <= 0;
          repeat (2) @(posedge bus.hclk);
          bus.hresetn <= 1;
        end
      join
      if (item.resp == RESP_ERROR)
        bench_fail($sformatf("read cut by hresetn in cycle %0d ended with ERROR", cycle));
      if (item.resp == RESP_OKAY && item.rdata !== 32'(600 + cycle))
        bench_fail($sformatf("read cut by hresetn in cycle %0d returned 0x%08h", cycle, item.rdata));

      list = '{xfer(0, REG_STEP_MU), xfer(1, REG_XMIN, 32'(800 + cycle)), xfer(0, REG_XMIN), xfer(0, REG_STEP_OFFSET)};
      master.run(list, 1);
      foreach (list[index])
        if (list[index].resp != RESP_OKAY)
          bench_fail($sformatf("transfer %0d after hresetn in cycle %0d of a read ended with response %0d", index, cycle, list[index].resp));
      if (list[0].rdata !== 32'(700 + cycle) || list[2].rdata !== 32'(800 + cycle) || list[3].rdata !== 32'(600 + cycle))
        bench_fail($sformatf("after hresetn in cycle %0d of a read: STEP_MU 0x%08h, XMIN 0x%08h, STEP_OFFSET 0x%08h",
                             cycle, list[0].rdata, list[2].rdata, list[3].rdata));
      xmin_reg = 800 + cycle;
    endtask

    task test_reset_crossing();
      set_impairments();
      use_tone(0.0131, 600.0, 0.3, 900);
      prologue();

      // rst_n alone and with hresetn in every clk_smp cycle of an access
      for (int both = 0; both < 2; both++)
        for (int write = 0; write < 2; write++)
          for (int cycle = 0; cycle < 36; cycle++)
            reset_in_crossing(1'(both), 1'(write), cycle);

      // the release in every clk_smp cycle around an access
      for (int write = 0; write < 2; write++)
        for (int edges = 4; edges < 14; edges++)
          for (int extra = 0; extra < 5; extra++)
            access_across_release(1'(write), edges, extra);

      // hresetn in every hclk cycle of a read, at both clock phases
      for (int late = 0; late < 2; late++)
        for (int cycle = 0; cycle < 8; cycle++)
          ahb_reset_in_read(cycle, 1'(late));

      check_settings("after the crossing resets");
      check_coefficients("after the crossing resets");
      write_control(0, 6);
      single_window(READ_QUICK);
    endtask

    // ================================================================
    // Resets from a random state
    // ================================================================

    task random_settings();
      write_control(0, $urandom_range(5, 7));
      write_setting(REG_STEP_GAIN, $urandom_range(1, 40));
      write_setting(REG_STEP_OFFSET, $urandom_range(1, 40));
      write_setting(REG_STEP_MU, $urandom_range(1, 40));
      write_setting(REG_XMIN, $urandom_range(0, 200));
      repeat (4)
        case ($urandom_range(0, 2))
          Q_GAIN:   write_coefficient(Q_GAIN, $urandom_range(0, 7), $urandom_range(7800, 8600), 1'($urandom));
          Q_OFFSET: write_coefficient(Q_OFFSET, $urandom_range(0, 7), int'($urandom_range(0, 400)) - 200, 1'($urandom));
          default:  write_coefficient(Q_MU, $urandom_range(0, 7), int'($urandom_range(0, 100)) - 50, 1'($urandom));
        endcase
    endtask

    // Reads that leave no trace, so they may run into any reset
    task background_reads(input int count);
      ahb_xfer_t list [$];
      logic [11:0] names [6];
      names = '{REG_ID, REG_STATUS, REG_CTRL, REG_XMIN, REG_STEP_MU, lane_reg(3, LREG_GAIN)};
      repeat (count)
        list.push_back(xfer(0, names[$urandom_range(0, 5)]));
      master.run(list);
    endtask

    task random_reset_trial(input int trial);
      int          kind;
      int          delay;
      int          sample_length;
      int          bus_length;
      bit          running;
      real         released_ns;
      ahb_xfer_t   item;
      logic [31:0] status;
      string       what;
      kind = $urandom_range(0, 2);
      sample_length = 32 + $urandom_range(0, 8) * (1 - $urandom_range(0, 1));
      bus_length = 2 + $urandom_range(0, 2) * (1 - $urandom_range(0, 1));
      use_tone(0.005 + 0.03 * real'($urandom_range(0, 1000)) / 1000.0, 200.0 + real'($urandom_range(0, 1400)), 0.1, $urandom_range(0, 900));
      random_settings();
      running = 1'($urandom);
      if (running) begin
        start_window();
        write_control(0, ctrl_k);
      end
      // The scoreboard cannot follow an apply that rst_n may or may not
      // have cut, so rst_n lands before the solve ends.
      delay = running && kind != 1 ? $urandom_range(0, (1 << ctrl_k) + 900) : $urandom_range(0, 60 << ctrl_k);
      what = $sformatf("trial %0d, %s %0d cycles into", trial, RESET_KIND[kind], delay);
      what = {what, running ? " a window" : " an idle time"};
      $display("random reset %s", what);

      // reset at a random time and clk_smp phase, with reads in flight
      fork
        background_reads($urandom_range(4, 12));
        begin
          repeat (delay) @(posedge bus.clk_smp);
          #($urandom_range(0, 800) / 1000.0);
          if (kind != 1) begin
            board.open_skip(board.last + 1);
            bus.rst_n = 0;
          end
          fork
            if (kind != 0) begin
              @(posedge bus.hclk);
              bus.hresetn <= 0;
              repeat (bus_length) @(posedge bus.hclk);
              bus.hresetn <= 1;
            end
            if (kind != 1) begin
              repeat (sample_length) @(posedge bus.clk_smp);
              release_sample_reset();
              released_ns = $realtime;
            end
          join

          // hresetn alone: a read in the first cycle after it rises
          if (kind == 1) begin
            item = xfer(0, REG_XMIN);
            master.single(item, 1);
            if (item.resp != RESP_OKAY || item.rdata !== 32'(xmin_reg))
              bench_fail($sformatf("%s: XMIN read in the first cycle after hresetn: response %0d, data 0x%08h",
                                   what, item.resp, item.rdata));
          end
        end
      join

      if (kind == 1) begin
        // hresetn alone keeps every setting and lets the window run on
        if (running) begin
          read_status(status);
          if (status_windows(status) == (windows & 'hFFFF))
            wait_apply(12000);
          else
            windows++;
          process_window(READ_QUICK);
        end
        check_settings({what, ", settings"});
        check_coefficients({what, ", coefficients"});
      end else begin
        first_served_access(released_ns, 32'd8, what);
        wait_ready();
        check_reset_map();
      end
      single_window(READ_QUICK);
    endtask

    task test_reset_random();
      set_impairments();
      prologue();
      for (int trial = 0; trial < 16; trial++)
        random_reset_trial(trial);
    endtask

    // ================================================================
    // rst_n in the apply
    // ================================================================

    // Window started by a CTRL write whose address phase is at an hclk
    // edge at least 0.2 cycles from any clk_smp edge, so that the request
    // always reaches the sample domain after the same number of edges
    task timed_window(input int k, output real control_at);
      ahb_xfer_t item;
      real       fraction;
      ctrl_k = k;
      latch_settings();
      window_floor = board.last - 40;
      item = xfer(1, REG_CTRL, {19'b0, 5'(k), 7'b0, 1'b1});
      do begin
        @(posedge bus.hclk);
        control_at = smp_position();
        fraction = control_at - $floor(control_at);
      end while (fraction < 0.2 || fraction > 0.8);
      master.single(item, 1);
      if (item.resp != RESP_OKAY)
        bench_fail($sformatf("CTRL write of a timed window ended with response %0d", item.resp));
      ctrl_enable = 1;
      enable_done = item.done_cycle;
      wait_run();
      write_control(0, k);
    endtask

    // Cycles from the CTRL address phase to the apply mark, which is the
    // window end on ddc_data plus SOLVE_CYCLES
    task apply_lag(input int k, output longint lag);
      real control_at;
      timed_window(k, control_at);
      wait_apply(12000);
      process_window(READ_QUICK);
      if (window_end[serial] < 0)
        bench_fail("the window end is not unique, the apply mark cannot be measured");
      lag = window_end[serial] + longint'(last_solve) - longint'($floor(control_at));
    endtask

    // rst_n falls the given number of cycles after the predicted apply
    // mark and is held for exactly its minimum length. Settings and
    // coefficients are moved off their reset values first.
    task reset_in_apply(input int k, input longint lag, input int distance);
      real    control_at;
      real    released_ns;
      longint mark;
      string  what;
      what = $sformatf("rst_n %0d cycles from the apply mark", distance);
      write_setting(REG_STEP_GAIN, 32'(20 + (distance & 7)));
      write_setting(REG_STEP_OFFSET, 12);
      write_setting(REG_STEP_MU, 16);
      write_setting(REG_XMIN, 4);
      write_coefficient(Q_GAIN, distance & 7, 8300 - 9 * (distance & 7), 0);
      write_coefficient(Q_OFFSET, (distance + 3) & 7, 40, 1);
      timed_window(k, control_at);
      mark = longint'($floor(control_at)) + lag;

      // The stream is skipped from well before the apply, since the new
      // coefficients may or may not reach the lanes before the reset does.
      board.open_skip(mark - 40);
      while (board.last < mark + distance)
        @(posedge bus.clk_smp);
      assert_sample_reset();
      repeat (32) @(posedge bus.clk_smp);
      release_sample_reset();
      released_ns = $realtime;

      first_served_access(released_ns, 32'd8, what);
      wait_ready();
      check_reset_map({what, ": "});
      write_control(0, k);
      single_window(READ_QUICK);
      $display("%s: reset values, next window counted cleanly", what);
    endtask

    // Runs after test_reset_crossing, in the same run, since the bench
    // takes at most twelve runs
    task test_reset_apply();
      longint lag;
      longint again;
      measure_clocks();
      write_setting(REG_XMIN, 4);
      apply_lag(APPLY_K, lag);
      apply_lag(APPLY_K, again);
      if (again != lag)
        bench_fail($sformatf("apply mark %0d and %0d cycles after CTRL in two timed windows", lag, again));
      $display("apply mark %0d cycles after the CTRL address phase", lag);

      for (int distance = APPLY_FIRST; distance <= APPLY_LAST; distance++)
        reset_in_apply(APPLY_K, lag, distance);

      // the mark has not moved
      apply_lag(APPLY_K, again);
      if (again != lag)
        bench_fail($sformatf("apply mark %0d cycles after CTRL after the resets, %0d before", again, lag));
    endtask

    // ================================================================
    // Registers
    // ================================================================

    task test_registers();
      ahb_xfer_t   list [$];
      ahb_xfer_t   item;
      logic [31:0] word;
      logic [11:0] unmapped [$];
      logic [11:0] readonly [$];
      logic [31:0] status;
      logic [31:0] stray;
      int          landings [2];
      set_impairments();
      use_tone(0.0191, 1300.0, 0.8, 30);
      prologue();
      check_reset_map();

      // read-only registers ignore writes
      readonly = '{REG_ID, REG_STATUS, REG_SOLVE_CYCLES};
      for (int lane = 0; lane < LANES; lane++)
        for (int offset = LREG_LANE_STATUS; offset <= LREG_XMEAN; offset += 4)
          readonly.push_back(lane_reg(lane, offset));
      foreach (readonly[index])
        bus_write(readonly[index], 32'hFFFF_FFFF);
      check_reset_map();

      // field widths
      write_setting(REG_CTRL, 32'hFFFF_FFFE);
      expect_read(REG_CTRL, 32'h0000_1F00, "CTRL field widths");
      write_setting(REG_STEP_GAIN, 32'hFFFF_FFFF);
      write_setting(REG_STEP_OFFSET, 32'hABCD_1234);
      write_setting(REG_STEP_MU, 32'h0001_0000);
      write_setting(REG_XMIN, 32'hFFFF_FFFF);
      check_settings("setting field widths");
      write_coefficient(Q_GAIN, 5, 16383, 1);
      bus_write(lane_reg(6, LREG_OFFSET), 32'hFFFF_FFFF);
      acc[Q_OFFSET][6] = -1 << 3;
      hold[Q_OFFSET][6] = 1;
      board.push_set(model_coefficients(), -1);
      bus_write(lane_reg(7, LREG_MU), 32'h7FFF_FE00);
      acc[Q_MU][7] = -512 << 3;
      board.push_set(model_coefficients(), -1);
      check_coefficients("coefficient field widths");

      // ERROR responses and no effect
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(1, REG_XMIN, 3'(size), "size");
          expect_error(0, REG_ID, 3'(size), "size");
          expect_error(1, lane_reg(3, LREG_GAIN), 3'(size), "size");
        end
      for (int low = 1; low < 4; low++) begin
        expect_error(1, 12'(REG_STEP_MU + low), 3'd2, "alignment");
        expect_error(0, 12'(REG_ID + low), 3'd2, "alignment");
        expect_error(1, 12'(lane_reg(2, LREG_MU) + low), 3'd2, "alignment");
      end
      unmapped = '{12'h020, 12'h024, 12'h080, 12'h0FC, 12'h300, 12'h304, 12'h400, 12'h500, 12'h800, 12'h900, 12'hFFC};
      for (int lane = 0; lane < LANES; lane++)
        unmapped.push_back(lane_reg(lane, 'h3C));
      foreach (unmapped[index]) begin
        expect_error(1, unmapped[index], 3'd2, "unmapped");
        expect_error(0, unmapped[index], 3'd2, "unmapped");
      end
      check_settings("after ERROR writes");
      check_coefficients("after ERROR writes");

      // Stray writes outside the lane space and to the globals. The word
      // sets HOLD and a field value that no lane register holds here, so a
      // write that leaks into a lane shows on read-back.
      stray = 32'h8000_1555;
      for (int lane = 0; lane < LANES; lane++)
        for (int offset = LREG_GAIN; offset <= LREG_MU; offset += 4) begin
          expect_error(1, 12'(lane_reg(lane, offset) + 'h200), 3'd2, "lane alias", stray);
          expect_error(1, 12'(lane_reg(lane, offset) + 'h400), 3'd2, "lane alias", stray);
          expect_error(1, 12'(lane_reg(lane, offset) + 'h800), 3'd2, "lane alias", stray);
          if (lane >= 1 && lane <= 3)
            expect_error(1, 12'(lane_reg(lane, offset) - 'h100), 3'd2, "lane alias", stray);
        end
      bus_write(REG_ID, stray);
      bus_write(REG_STATUS, stray);
      bus_write(REG_SOLVE_CYCLES, stray);
      write_setting(REG_CTRL, stray & ~32'h1);
      write_setting(REG_STEP_GAIN, stray);
      write_setting(REG_STEP_OFFSET, stray);
      write_setting(REG_STEP_MU, stray);
      write_setting(REG_XMIN, stray);
      check_settings("after stray writes");
      check_coefficients("after stray writes");

      // IDLE and BUSY get a zero-wait OKAY and do nothing
      list = '{xfer(1, REG_XMIN, 32'h1111), xfer(1, REG_STEP_GAIN, 32'h2222), xfer(0, REG_CTRL), xfer(1, lane_reg(0, LREG_GAIN), 32'h0)};
      list[0].trans = TRANS_IDLE;
      list[1].trans = TRANS_BUSY;
      list[2].trans = TRANS_IDLE;
      list[3].trans = TRANS_BUSY;
      master.run(list);
      foreach (list[index])
        if (list[index].resp != RESP_OKAY || list[index].waits != 0)
          bench_fail($sformatf("IDLE or BUSY transfer %0d: response %0d after %0d waits", index, list[index].resp, list[index].waits));
      check_settings("after IDLE and BUSY");
      check_coefficients("after IDLE and BUSY");

      // back-to-back transfers with an ERROR in the middle
      list = '{xfer(1, REG_XMIN, 32'd77), xfer(0, REG_XMIN), xfer(0, REG_ID), xfer(1, REG_STEP_MU, 32'd9),
               xfer(0, 12'h302), xfer(0, REG_STEP_MU), xfer(1, REG_STEP_GAIN, 32'd8), xfer(0, REG_ID), xfer(0, REG_STEP_GAIN)};
      master.run(list);
      foreach (list[index])
        if (list[index].resp != (index == 4 ? RESP_ERROR : RESP_OKAY))
          bench_fail($sformatf("back-to-back transfer %0d ended with response %0d", index, list[index].resp));
      if (list[1].rdata != 77 || list[2].rdata != ID_VALUE || list[5].rdata != 9 || list[7].rdata != ID_VALUE || list[8].rdata != 8)
        bench_fail("back-to-back transfers read wrong data");
      if (list[2].waits != 0 || list[7].waits != 0)
        bench_fail("ID read with wait states");
      xmin_reg = 77;
      step_reg[Q_MU] = 9;
      step_reg[Q_GAIN] = 8;

      // a wait state of another slave holds the address phase
      list = '{xfer(1, 12'h000, 32'hDEAD_BEEF), xfer(1, REG_STEP_OFFSET, 32'd16), xfer(0, REG_STEP_OFFSET)};
      list[0].sel = 0;
      list[0].foreign_waits = 3;
      master.run(list);
      if (list[1].resp != RESP_OKAY || list[2].rdata != 16)
        bench_fail($sformatf("write behind another slave's wait states: STEP_OFFSET reads 0x%08h", list[2].rdata));
      step_reg[Q_OFFSET] = 16;

      // overrides with and without HOLD
      write_setting(REG_STEP_GAIN, 8);
      write_setting(REG_STEP_OFFSET, 8);
      write_setting(REG_STEP_MU, 8);
      write_setting(REG_XMIN, 64);
      write_coefficient(Q_GAIN, 5, 8192, 0);
      write_coefficient(Q_OFFSET, 6, 0, 0);
      write_coefficient(Q_MU, 7, 0, 0);
      write_coefficient(Q_GAIN, 2, 9000, 1);
      write_coefficient(Q_OFFSET, 5, -300, 1);
      write_coefficient(Q_MU, 6, 100, 1);
      write_coefficient(Q_GAIN, 0, 7800, 0);
      write_coefficient(Q_OFFSET, 1, 120, 0);
      write_coefficient(Q_MU, 4, -60, 0);
      write_control(0, 6);
      single_window(READ_FULL);
      check_coefficients("overrides, first window");
      write_coefficient(Q_GAIN, 2, 9000, 0);
      write_coefficient(Q_GAIN, 3, 16000, 0);
      write_coefficient(Q_GAIN, 4, 100, 0);
      single_window(READ_FULL);
      check_coefficients("overrides, second window");
      if (acc[Q_GAIN][3] > ACC_HIGH[Q_GAIN] || acc[Q_GAIN][4] < ACC_LOW[Q_GAIN])
        bench_fail("out-of-range gains were not saturated");

      // K and steps written during accumulate take effect next window
      write_control(0, 8);
      start_window();
      read_status(status);
      while (status_phase(status) != PHASE_ACCUMULATE && status_windows(status) == windows)
        read_status(status);
      write_setting(REG_CTRL, {19'b0, 5'd5, 7'b0, 1'b1});
      write_setting(REG_STEP_OFFSET, 40);
      write_setting(REG_STEP_GAIN, 24);
      write_setting(REG_XMIN, 1);
      read_status(status);
      if (status_windows(status) != windows)
        bench_fail("the window ended before the settings were written");
      write_control(0, 5);
      wait_apply(12000);
      process_window(READ_QUICK);
      for (int lane = 0; lane < LANES; lane++)
        if (last_qualified[lane])
          bench_fail("XMIN written during a window changed its qualification");
      single_window(READ_QUICK);
      check_coefficients("after K and step changes");

      // one free gain and no free offset, so neither steps
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane > 0)
          write_coefficient(Q_GAIN, lane, int'(acc[Q_GAIN][lane] >>> 3), 1);
        write_coefficient(Q_OFFSET, lane, int'(acc[Q_OFFSET][lane] >>> 3), 1);
      end
      single_window(READ_QUICK);
      check_coefficients("with a single free gain");
      for (int lane = 0; lane < LANES; lane++) begin
        write_coefficient(Q_GAIN, lane, int'(acc[Q_GAIN][lane] >>> 3), 0);
        write_coefficient(Q_OFFSET, lane, int'(acc[Q_OFFSET][lane] >>> 3), 0);
      end

      // steps large enough to saturate every accumulator
      write_setting(REG_STEP_GAIN, 32'hFFFF);
      write_setting(REG_STEP_OFFSET, 32'hFFFF);
      write_setting(REG_STEP_MU, 32'hFFFF);
      write_control(0, 6);
      single_window(READ_FULL);
      check_coefficients("after saturating steps");
      single_window(READ_FULL);
      check_coefficients("after a second saturating window");
      write_setting(REG_STEP_GAIN, 8);
      write_setting(REG_STEP_OFFSET, 8);
      write_setting(REG_STEP_MU, 8);
      write_setting(REG_XMIN, 64);
      for (int lane = 0; lane < LANES; lane++) begin
        write_coefficient(Q_GAIN, lane, 8192 + 16 * lane, 0);
        write_coefficient(Q_OFFSET, lane, 4 * lane - 12, 0);
        write_coefficient(Q_MU, lane, 6 * lane - 20, 0);
      end

      // CTRL.EN set again while windows run, with every coefficient held
      for (int lane = 0; lane < LANES; lane++)
        for (int quantity = 0; quantity < 3; quantity++)
          write_coefficient(quantity, lane, int'(acc[quantity][lane] >>> 3), 1);
      write_control(0, 6);
      latch_settings();
      write_control(1, 6);
      count_windows(2);
      write_control(1, 6);
      count_windows(2);
      write_control(0, 6);
      read_status(status);
      while (status[1] || status_phase(status) != PHASE_IDLE) begin
        read_status(status);
        windows = status_windows(status);
      end
      wait_cycles(600);
      read_status(status);
      if (status_windows(status) != windows || status[1])
        bench_fail("a window ran after CTRL.EN was cleared and the sequencer went idle");
      window_floor = board.last - 4000;
      process_window(READ_QUICK);
      check_coefficients("after windows with every coefficient held");

      // coefficient writes aimed at the apply
      apply_collisions(landings);
      $display("writes landing near the apply: %0d before, %0d at or after", landings[0], landings[1]);
      check_coefficients("after writes near the apply");

      // a write in the apply for every lane and quantity
      landing_sweep();
      check_coefficients("after the landing sweep");
      check_settings("after the landing sweep");
    endtask

    // Single windows in which one gain write lands close to the apply. A
    // write that lands before the apply is stepped, and one that lands in
    // the apply cycle or later keeps the written value. The last two look
    // the same from outside, so the scoreboard skips each trial and starts
    // again from the values read back.
    task apply_collisions(output int counts [2]);
      logic [31:0] word;
      ahb_xfer_t   list [$];
      longint      apply_offset;
      longint      issue;
      longint      stride;
      longint      member_step [LANES];
      longint      without_step [LANES];
      longint      value [LANES];
      bit          member [LANES];
      logic [31:0] status;
      int          target;
      int          written;
      bit          held;
      longint      base;
      longint      write_done;
      string       outcome;
      counts = '{0, 0};

      // only the gains move, in whole steps
      write_setting(REG_STEP_GAIN, 64);
      for (int lane = 0; lane < LANES; lane++) begin
        write_coefficient(Q_OFFSET, lane, int'(acc[Q_OFFSET][lane] >>> 3), 1);
        write_coefficient(Q_MU, lane, int'(acc[Q_MU][lane] >>> 3), 1);
        write_coefficient(Q_GAIN, lane, 8192 + 40 * lane - 160, 0);
      end
      write_control(0, 4);

      // apply time after CTRL.EN, from polling
      start_window();
      wait_run();
      write_control(0, ctrl_k);
      base = enable_done;
      status = '0;
      status[31:16] = 16'(windows);
      while (status_windows(status) == windows)
        read_status(status);
      windows++;
      apply_offset = bus_done - base - 12;
      process_window(READ_QUICK);
      check_coefficients("apply timing window");

      // The issue time walks towards the apply, halving its step after
      // each unheld trial, then dithers around it.
      issue = apply_offset - 40;
      stride = 16;
      for (int index = 0; index < 12; index++) begin
        target = index % LANES;
        held = index % 3 == 2;
        written = int'(acc[Q_GAIN][target] >>> 3) + 21;
        start_window();
        wait_run();
        write_control(0, ctrl_k);
        base = enable_done;
        board.open_skip(board.last + 1);
        while (board.last < base + issue)
          @(posedge bus.clk_smp);
        bus_write(lane_reg(target, LREG_GAIN), field_word(Q_GAIN, written, held));
        write_done = bus_done;
        wait_apply(12000);

        // gain sums and read-back
        list.delete();
        for (int lane = 0; lane < LANES; lane++)
          list.push_back(xfer(0, lane_reg(lane, LREG_MSUM_LO)));
        for (int lane = 0; lane < LANES; lane++)
          list.push_back(xfer(0, lane_reg(lane, LREG_GAIN)));
        run_list(list, "collision readout");
        for (int lane = 0; lane < LANES; lane++) begin
          value[lane] = longint'(list[lane].rdata);
          member[lane] = !hold[Q_GAIN][lane];
          member_step[lane] = acc[Q_GAIN][lane];
          without_step[lane] = acc[Q_GAIN][lane];
        end
        member_step[target] = longint'(written) << 3;
        step_quantity(Q_GAIN, value, member, member, window_step[Q_GAIN], member_step);
        member[target] = 0;
        step_quantity(Q_GAIN, value, member, member, window_step[Q_GAIN], without_step);
        for (int lane = 0; lane < LANES; lane++) begin
          word = list[LANES + lane].rdata;
          if (lane == target) begin
            if (word[31] != held)
              bench_fail($sformatf("collision trial %0d: HOLD reads %0d, written %0d", index, word[31], held));
            if (word[13:0] == 14'(written)) begin
              counts[1]++;
              outcome = "written value";
            end else if (!held && word[13:0] == 14'(member_step[lane] >>> 3)) begin
              counts[0]++;
              outcome = "stepped";
            end else
              bench_fail($sformatf("collision trial %0d: lane %0d gain %0d, written %0d%s", index, lane, word[13:0], written,
                                   hold_text(held)));
          end else if (word[13:0] != 14'(member_step[lane] >>> 3) && !(held && word[13:0] == 14'(without_step[lane] >>> 3)))
            bench_fail($sformatf("collision trial %0d: lane %0d gain %0d, expected %0d", index, lane, word[13:0], member_step[lane] >>> 3));
          acc[Q_GAIN][lane] = longint'(word[13:0]) << 3;
        end
        $display("gain write %0d cycles after CTRL.EN, done at %0d%s: %s", issue, write_done - base,
                 hold_text(held), outcome);
        if (!held) begin
          issue += outcome == "stepped" ? stride : -stride;
          stride = stride > 1 ? stride / 2 : 1;
        end
        hold[Q_GAIN][target] = held;
        board.close_skip(board.last + LATENCY + 4, model_coefficients());
        if (held)
          write_coefficient(Q_GAIN, target, int'(acc[Q_GAIN][target] >>> 3), 0);
      end
    endtask

    // ================================================================
    // Writes landing in the apply
    // ================================================================

    task measure_clocks();
      real first;
      @(posedge bus.hclk);
      first = $realtime;
      @(posedge bus.hclk);
      hclk_ns = $realtime - first;
      @(negedge bus.clk_smp);
      @(posedge bus.clk_smp);
      first = $realtime;
      @(posedge bus.clk_smp);
      smp_origin_ns = $realtime;
      smp_period_ns = smp_origin_ns - first;
      hclk_cycles = hclk_ns / smp_period_ns;
      @(negedge bus.clk_smp);
      smp_origin_cycle = board.last;
    endtask

    // Present instant in clk_smp cycles, with its fraction
    function real smp_position();
      return real'(smp_origin_cycle) + ($realtime - smp_origin_ns) / smp_period_ns;
    endfunction

    // Write whose address phase starts at the first rising edge of hclk
    // from the given time on
    task edge_write(input logic [11:0] addr, input logic [31:0] data, input real from_ns, output real position);
      ahb_xfer_t item;
      item = xfer(1, addr, data);
      do
        @(posedge bus.hclk);
      while ($realtime < from_ns - 0.5 * hclk_ns);
      position = smp_position();
      master.single(item, 1);
      if (item.resp != RESP_OKAY || item.waits > MAX_WAITS)
        bench_fail($sformatf("write of 0x%03h ended with response %0d after %0d waits", addr, item.resp, item.waits));
      bus_done = item.done_cycle;
    endtask

    // The apply mark follows the CTRL write by a whole number of cycles
    // that depends on where in its clk_smp cycle the write starts, so it
    // is taken from the earlier window whose write started nearest in
    // that fraction, with the same K if there is one.
    function real predicted_mark(input real control_at, input int k);
      real    fraction;
      real    nearest;
      real    spacing;
      longint lag;
      fraction = control_at - $floor(control_at);
      nearest = 4.0;
      lag = 0;
      foreach (lag_fraction[index]) begin
        spacing = lag_fraction[index] > fraction ? lag_fraction[index] - fraction : fraction - lag_fraction[index];
        if (lag_k[index] != k)
          spacing += 2.0;
        if (spacing < nearest) begin
          nearest = spacing;
          lag = lag_cycles[index];
        end
      end
      return $floor(control_at) + real'(lag + (longint'(1) << k));
    endfunction

    // Latest window end whose sums of the quantity match in every lane
    function longint matching_end(input int quantity, input longint value [LANES], input longint low,
                                  input longint high, output int hits);
      lane_sums_t own;
      longint     length;
      longint     found;
      bit         same;
      length = longint'(1) << window_k;
      found = -1;
      hits = 0;
      for (longint stop = high; stop >= low + length; stop--) begin
        same = 1;
        for (int lane = 0; lane < LANES && same; lane++) begin
          own = board.window_sums(lane, stop, length);
          case (quantity)
            Q_GAIN:   same = own.msum == value[lane];
            Q_OFFSET: same = own.asum == value[lane];
            default:  same = own.xmean == value[lane];
          endcase
        end
        if (same) begin
          hits++;
          if (found < 0)
            found = stop;
        end
      end
      return found;
    endfunction

    // One window with a single coefficient write, whose address phase
    // starts the given number of hclk cycles after that of the CTRL write,
    // or at once for 0. The distance is counted in clk_smp cycles from the
    // apply mark, which is the window end on ddc_data plus SOLVE_CYCLES.
    task landing_trial(input int quantity, input int lane, input int k, input real control_ns, input int edges,
                       output real distance, output int outcome);
      ahb_xfer_t   list [$];
      real         control_at;
      real         write_at;
      logic [31:0] word;
      longint      value [LANES];
      longint      next [LANES];
      longint      stepped [LANES];
      bit          member [LANES];
      bit          free [LANES];
      bit          qualified [LANES];
      longint      lowest;
      longint      stop;
      longint      mark;
      int          hits;
      int          old;
      int          written;
      int          base;
      string       result;
      old = int'(acc[quantity][lane] >>> 3);
      written = old + (old > RESET_VALUE[quantity] ? -LANDING_STEP : LANDING_STEP);

      // window with CTRL.EN cleared once it runs
      ctrl_k = k;
      latch_settings();
      board.open_skip(board.last + 1);
      lowest = board.last;
      edge_write(REG_CTRL, {19'b0, 5'(k), 7'b0, 1'b1}, control_ns, control_at);
      ctrl_enable = 1;
      wait_run();
      write_control(0, k);
      edge_write(lane_reg(lane, 4 * quantity), field_word(quantity, written, 0),
                 edges > 0 ? control_ns + real'(edges) * hclk_ns : 0.0, write_at);
      wait_apply(12000);

      // sums, SOLVE_CYCLES and read-back
      for (int index = 0; index < LANES; index++)
        case (quantity)
          Q_GAIN:   list.push_back(xfer(0, lane_reg(index, LREG_MSUM_LO)));
          Q_OFFSET: list.push_back(xfer(0, lane_reg(index, LREG_ASUM_LO)));
          default:  list.push_back(xfer(0, lane_reg(index, LREG_XMEAN)));
        endcase
      if (quantity == Q_MU)
        for (int index = 0; index < LANES; index++)
          list.push_back(xfer(0, lane_reg(index, LREG_LANE_STATUS)));
      base = list.size();
      list.push_back(xfer(0, REG_SOLVE_CYCLES));
      for (int index = 0; index < LANES; index++)
        list.push_back(xfer(0, lane_reg(index, 4 * quantity)));
      run_list(list, "landing readout");
      for (int index = 0; index < LANES; index++) begin
        value[index] = quantity == Q_OFFSET ? longint'($signed(list[index].rdata)) : longint'(list[index].rdata);
        qualified[index] = quantity != Q_MU || list[LANES + index].rdata[0];
      end

      // distance from the apply mark
      stop = matching_end(quantity, value, lowest, board.last, hits);
      if (hits == 0)
        bench_fail($sformatf("landing trial: the %s sums read back fit no window of ddc_data", QUANTITY_NAME[quantity]));
      mark = stop + longint'(list[base].rdata[15:0]);
      distance = hits == 1 ? write_at - real'(mark) : LANDING_NONE;
      if (hits == 1) begin
        lag_fraction.push_back(control_at - $floor(control_at));
        lag_k.push_back(k);
        lag_cycles.push_back(mark - longint'($floor(control_at)) - (longint'(1) << k));
      end

      // steps of the quantity with and without the written value
      for (int index = 0; index < LANES; index++) begin
        free[index] = !hold[quantity][index];
        member[index] = free[index] && qualified[index];
        next[index] = acc[quantity][index];
        stepped[index] = acc[quantity][index];
      end
      stepped[lane] = longint'(written) << 3;
      step_quantity(quantity, value, member, free, window_step[quantity], next);
      step_quantity(quantity, value, member, free, window_step[quantity], stepped);

      // the written value with or without its step, the others stepped
      outcome = LANDED_UNKNOWN;
      result = "no step";
      for (int index = 0; index < LANES; index++) begin
        word = list[base + 1 + index].rdata;
        if (index != lane) begin
          if (word !== field_word(quantity, int'(next[index] >>> 3), 0))
            bench_fail($sformatf("landing trial: lane %0d %s reads 0x%08h, expected 0x%08h after its step", index,
                                 QUANTITY_NAME[quantity], word, field_word(quantity, int'(next[index] >>> 3), 0)));
          acc[quantity][index] = next[index];
        end else if (word === field_word(quantity, int'(stepped[index] >>> 3), 0) && stepped[index] >>> 3 != written) begin
          outcome = LANDED_BEFORE;
          result = "stepped";
          acc[quantity][index] = stepped[index];
        end else if (word === field_word(quantity, written, 0)) begin
          if (stepped[index] >>> 3 != written) begin
            outcome = LANDED_APPLY;
            result = "written value";
          end
          acc[quantity][index] = longint'(written) << 3;
        end else
          bench_fail($sformatf("landing trial: lane %0d %s reads 0x%08h after a write of %0d %.2f cycles from the apply mark, expected %0d or %0d",
                               lane, QUANTITY_NAME[quantity], word, written, distance, written, stepped[index] >>> 3));
      end
      board.close_skip(board.last + LATENCY + 4, model_coefficients());
      wait_cycles(LATENCY + 40);
      $display("%s write to lane %0d with K %0d, %.2f cycles from the apply mark: %s",
               QUANTITY_NAME[quantity], lane, k, distance, result);
    endtask

    // For every lane and quantity, a write with HOLD clear is steered into
    // the first apply cycle, and for one lane of each quantity into the
    // second. A write that lands before the apply is stepped and one that
    // lands later keeps the written value, so the apply starts above the
    // highest stepped distance and at or below the lowest written one.
    // A written value within one cycle above the first bound landed in the
    // first apply cycle, and one more than a cycle above the second bound
    // but within two of the first landed in the second, although the same
    // read-back would follow a write after the apply.
    task landing_sweep();
      real distance [$];
      int  outcome [$];
      int  owner [$];
      bit  landed [LANES];
      real now_ns;
      real now_at;
      real target;
      real control_at;
      real mark;
      real aimed;
      real score;
      real best;
      real measured;
      int  result;
      int  lane;
      int  edges;
      int  chosen_k;
      int  chosen_delay;
      int  chosen_edges;
      int  trials;
      int  count;
      int  first;
      int  second;
      real low;
      real high;
      bit  every;
      bit  pending;
      bit  closing;

      // noise, so that every lane steps in every quantity
      measure_clocks();
      use_tone(0.0, 0.0, 0.0, 300);
      write_setting(REG_XMIN, 4);
      for (int index = 0; index < LANES; index++) begin
        write_coefficient(Q_GAIN, index, 8192 + 24 * index - 84, 0);
        write_coefficient(Q_OFFSET, index, 6 * index - 21, 0);
        write_coefficient(Q_MU, index, 5 * index - 17, 0);
      end

      trials = 0;
      lane = LANES - 1;
      for (int quantity = 0; quantity < 3; quantity++) begin
        write_setting(REG_STEP_GAIN, quantity == Q_GAIN ? 8 : 0);
        write_setting(REG_STEP_OFFSET, quantity == Q_OFFSET ? 8 : 0);
        write_setting(REG_STEP_MU, quantity == Q_MU ? 8 : 0);
        stepped_top[quantity] = -LANDING_NONE;
        written_low[quantity] = LANDING_NONE;
        distance.delete();
        outcome.delete();
        owner.delete();
        landed = '{default: 0};
        count = 0;
        pending = 1;
        while (pending) begin
          if (trials == LANDING_TRIALS)
            bench_fail($sformatf("landing sweep: %s writes have not reached both apply cycles in every lane after %0d windows",
                                 QUANTITY_NAME[quantity], trials));
          trials++;
          count++;
          every = 1;
          foreach (landed[index])
            every &= landed[index];
          do
            lane = (lane + 1) % LANES;
          while (landed[lane] && !every);

          // distance to aim at, from the bounds of the previous quantity
          // until this one has its own
          if (stepped_top[quantity] == -LANDING_NONE && written_low[quantity] == LANDING_NONE)
            target = quantity > 0 ? stepped_top[quantity - 1] + 0.5 : 0.0;
          else if (stepped_top[quantity] == -LANDING_NONE)
            target = quantity > 0 && stepped_top[quantity - 1] < written_low[quantity] ? stepped_top[quantity - 1]
                                                                                        : written_low[quantity] - 4.0;
          else if (written_low[quantity] == LANDING_NONE) begin
            target = quantity > 0 ? written_low[quantity - 1] : 0.0;
            if (target <= stepped_top[quantity])
              target = stepped_top[quantity] + 4.0;
          end else if (written_low[quantity] - stepped_top[quantity] > 2.0)
            target = written_low[quantity] - 8.0 > stepped_top[quantity] ? written_low[quantity] - 8.0
                                                                          : (stepped_top[quantity] + written_low[quantity]) / 2.0;
          else if (!every) begin
            low = stepped_top[quantity] + 0.05;
            high = stepped_top[quantity] + 0.95;
          end else if (written_low[quantity] - stepped_top[quantity] > 0.8) begin
            low = stepped_top[quantity] + 0.05;
            high = written_low[quantity] - 0.05;
          end else begin
            low = written_low[quantity] + 1.05;
            high = stepped_top[quantity] + 1.95;
          end
          closing = written_low[quantity] - stepped_top[quantity] <= 2.0;
          if (closing)
            target = (low + high) / 2.0;

          // CTRL edge and K that bring a write edge closest. The hclk
          // phase drifts against clk_smp by about 0.00056 cycles per hclk
          // cycle, so a later CTRL edge can reach a distance that the next
          // two cannot. Waiting and long windows weigh in the score.
          @(posedge bus.hclk);
          now_ns = $realtime;
          now_at = smp_position();
          best = LANDING_NONE;
          chosen_k = 4;
          chosen_delay = 1;
          chosen_edges = 0;
          if (lag_fraction.size() > 0)
            for (int delay = 1; delay <= LANDING_DELAY; delay++)
              for (int k = LANDING_K_LOW; k <= LANDING_K_HIGH; k++) begin
                control_at = now_at + real'(delay) * hclk_cycles;
                mark = predicted_mark(control_at, k);
                edges = int'($floor((target + mark - control_at) / hclk_cycles + 0.5));
                aimed = control_at + real'(edges) * hclk_cycles - mark;
                score = (aimed > target ? aimed - target : target - aimed) + 0.002 * real'(delay) + 0.002 * real'(1 << k);
                if (closing && (aimed < low || aimed > high))
                  score += 100.0;
                if (score < best) begin
                  best = score;
                  chosen_k = k;
                  chosen_delay = delay;
                  chosen_edges = edges;
                end
              end
          landing_trial(quantity, lane, chosen_k, now_ns + real'(chosen_delay) * hclk_ns, chosen_edges, measured, result);

          // bounds of the apply and writes in each of its cycles
          if (measured != LANDING_NONE) begin
            distance.push_back(measured);
            outcome.push_back(result);
            owner.push_back(lane);
            if (result == LANDED_BEFORE && measured > stepped_top[quantity])
              stepped_top[quantity] = measured;
            if (result == LANDED_APPLY && measured < written_low[quantity])
              written_low[quantity] = measured;
          end
          if (stepped_top[quantity] >= written_low[quantity])
            bench_fail($sformatf("landing sweep: a %s write %.2f cycles from the apply mark was stepped, one at %.2f was not",
                                 QUANTITY_NAME[quantity], stepped_top[quantity], written_low[quantity]));
          first = 0;
          second = 0;
          foreach (distance[index])
            if (outcome[index] == LANDED_APPLY && distance[index] <= stepped_top[quantity] + 1.0) begin
              landed[owner[index]] = 1;
              first++;
            end else if (outcome[index] == LANDED_APPLY && distance[index] > written_low[quantity] + 1.0
                         && distance[index] <= stepped_top[quantity] + 2.0)
              second++;
          pending = second == 0;
          foreach (landed[index])
            pending |= !landed[index];
        end
        $display("landing sweep %s: %0d windows, %0d writes in the first apply cycle and %0d in the second",
                 QUANTITY_NAME[quantity], count, first, second);
      end

      // register settings as before
      write_setting(REG_STEP_GAIN, 8);
      write_setting(REG_STEP_OFFSET, 8);
      write_setting(REG_STEP_MU, 8);
      write_setting(REG_XMIN, 64);
      ctrl_enable = 0;
      enable_done = -1;
    endtask

    // ================================================================
    // Run control
    // ================================================================

    task run(input string name);
      longint largest;
      case (name)
        "workload":       test_workload();
        "model_ramp":     test_model("ramp");
        "model_tone":     test_model("tone");
        "forwarding":     test_forwarding();
        "zero_sum":       test_zero_sum();
        "gates_clear":    test_gates_clear();
        "ahb_reset":      test_ahb_reset();
        "crossing_min":   test_crossing_min();
        "resets":         test_resets();
        "reset_crossing": begin
          test_reset_crossing();
          test_reset_apply();
        end
        "reset_random":   test_reset_random();
        "registers":      test_registers();
        default:          bench_fail({"unknown test ", name});
      endcase

      // the scoreboard catches up with the stream
      wait_cycles(LATENCY + 40);
      for (int count = 0; count < 12000 && !board.caught_up(); count++)
        @(posedge bus.clk_smp);
      if (!board.caught_up())
        bench_fail({"scoreboard: ", board.note});
      if (name == "workload")
        workload_figures();
      else
        check_solve_times(largest);
      figures.push_back($sformatf("FIGURE cycles %0d", board.last + 1));
      $display("%0d samples checked over cycles %0d to %0d", board.samples_checked, board.first_checked, board.last_checked);
      foreach (figures[index])
        $display("%s", figures[index]);
    endtask

  endclass

endpackage
