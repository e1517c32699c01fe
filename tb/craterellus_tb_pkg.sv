// ------------------------------------------------------------------
// craterellus_tb_pkg.sv
// Reference arithmetic, register map and sample scoreboard
// ------------------------------------------------------------------

`timescale 1ns/1ps

package craterellus_tb_pkg;

  // ================================================================
  // Sizes
  // ================================================================

  localparam int LANES     = 8;
  localparam int POSITIONS = 16;
  localparam int LATENCY   = 17;
  localparam int TAPS      = 6;
  localparam int TAP_LOW   = -2;
  localparam int RING      = 16384;

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_SOLVE_CYCLES = 12'h00C;
  localparam logic [11:0] REG_STEP_GAIN    = 12'h010;
  localparam logic [11:0] REG_STEP_OFFSET  = 12'h014;
  localparam logic [11:0] REG_STEP_MU      = 12'h018;
  localparam logic [11:0] REG_XMIN         = 12'h01C;

  localparam int LREG_GAIN        = 'h00;
  localparam int LREG_OFFSET      = 'h04;
  localparam int LREG_MU          = 'h08;
  localparam int LREG_LANE_STATUS = 'h0C;
  localparam int LREG_ACOUNT_LO   = 'h10;
  localparam int LREG_ACOUNT_HI   = 'h14;
  localparam int LREG_ASUM_LO     = 'h18;
  localparam int LREG_ASUM_HI     = 'h1C;
  localparam int LREG_MSUM_LO     = 'h20;
  localparam int LREG_MSUM_HI     = 'h24;
  localparam int LREG_XCOUNT_LO   = 'h28;
  localparam int LREG_XCOUNT_HI   = 'h2C;
  localparam int LREG_XSUM_LO     = 'h30;
  localparam int LREG_XSUM_HI     = 'h34;
  localparam int LREG_XMEAN       = 'h38;

  localparam logic [31:0] ID_VALUE = 32'h4354_0001;

  localparam int PHASE_CLEAR      = 0;
  localparam int PHASE_IDLE       = 1;
  localparam int PHASE_ACCUMULATE = 2;
  localparam int PHASE_DRAIN      = 3;
  localparam int PHASE_SWEEP      = 4;
  localparam int PHASE_SOLVE      = 5;
  localparam int PHASE_APPLY      = 6;

  function automatic logic [11:0] lane_reg(input int lane, input int offset);
    return 12'(12'h100 + lane * 'h40 + offset);
  endfunction

  // ================================================================
  // Coefficients
  // ================================================================

  localparam int Q_GAIN   = 0;
  localparam int Q_OFFSET = 1;
  localparam int Q_MU     = 2;

  localparam int     FIELD_BITS  [3] = '{14, 12, 10};
  localparam int     RESET_VALUE [3] = '{8192, 0, 0};
  localparam longint ACC_LOW     [3] = '{32768, -16384, -4096};
  localparam longint ACC_HIGH    [3] = '{98303, 16383, 4095};
  localparam int     DIRECTION   [3] = '{-1, 1, -1};

  typedef struct {
    int gain   [LANES];
    int offset [LANES];
    int mu     [LANES];
  } coef_t;

  function automatic int field_value(input int quantity, input logic [31:0] word);
    logic [13:0] raw;
    raw = word[13:0];
    case (quantity)
      Q_GAIN:   return int'(raw);
      Q_OFFSET: return int'($signed(raw[11:0]));
      default:  return int'($signed(raw[9:0]));
    endcase
  endfunction

  function automatic logic [31:0] field_word(input int quantity, input int value, input bit hold);
    logic [31:0] word;
    word = 32'(value) & ((32'd1 << FIELD_BITS[quantity]) - 1);
    word[31] = hold;
    return word;
  endfunction

  function automatic coef_t reset_coefficients();
    coef_t set;
    for (int lane = 0; lane < LANES; lane++) begin
      set.gain[lane]   = RESET_VALUE[Q_GAIN];
      set.offset[lane] = RESET_VALUE[Q_OFFSET];
      set.mu[lane]     = RESET_VALUE[Q_MU];
    end
    return set;
  endfunction

  function automatic string coef_text(input coef_t set);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" [%0d] g %0d o %0d m %0d", lane, set.gain[lane], set.offset[lane], set.mu[lane])};
    return text;
  endfunction

  // ================================================================
  // Data path arithmetic
  // ================================================================

  localparam int WEIGHT [4][TAPS] = '{
    '{   0,     0,  4096,     0,     0,    0},
    '{ 205, -2051, -1360,  4091, -1021,  136},
    '{-140,  2609, -4937,  2609,  -140,    0},
    '{-180,  -123,  1612, -2294,  1147, -161}
  };

  function automatic int sat12(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic int correct(input int x, input int gain, input int offset);
    longint difference;
    longint product;
    difference = 4 * longint'(x) - longint'(offset);
    product = difference * longint'(gain) + 64'sd16384;
    return sat12(product >>> 15);
  endfunction

  // Same as correct with the product d * g split into 4x * g and o * g
  function automatic int correct_blend(input int x, input int gain_x, input int offset, input int gain_offset);
    longint product;
    product = 4 * longint'(x) * longint'(gain_x) - longint'(offset) * longint'(gain_offset) + 64'sd16384;
    return sat12(product >>> 15);
  endfunction

  // Horner steps with their own mu: mu[2] for p2, mu[1] for p1, mu[0] for p0
  function automatic int farrow_blend(input int z [TAPS], input int mu [3]);
    longint c [4];
    longint p;
    for (int order = 0; order < 4; order++) begin
      c[order] = 0;
      for (int tap = 0; tap < TAPS; tap++)
        c[order] += longint'(WEIGHT[order][tap]) * longint'(z[tap]);
      c[order] = c[order] >>> 12;
    end
    p = c[3];
    p = c[2] + ((p * mu[2]) >>> 10);
    p = c[1] + ((p * mu[1]) >>> 10);
    p = c[0] + ((p * mu[0]) >>> 10);
    return sat12(p);
  endfunction

  function automatic int farrow(input int z [TAPS], input int mu);
    int every [3];
    every = '{mu, mu, mu};
    return farrow_blend(z, every);
  endfunction

  // Position j holds lane j mod 8, slot j / 8
  function automatic int sample_at(input logic [191:0] bus, input int position);
    int base;
    base = 24 * (position % 8) + 12 * (position / 8);
    return int'($signed(bus[base +: 12]));
  endfunction

  function automatic void put_sample(inout logic [191:0] bus, input int position, input int value);
    int base;
    base = 24 * (position % 8) + 12 * (position / 8);
    bus[base +: 12] = 12'(value);
  endfunction

  // ================================================================
  // Window sums and steps
  // ================================================================

  typedef struct {
    longint acount;
    longint asum;
    longint msum;
    longint xcount;
    longint xsum;
    longint xmean;
  } lane_sums_t;

  function automatic longint mean_bin(input longint xsum, input longint xcount);
    if (xcount == 0)
      return 0;
    return (256 * xsum) / xcount;
  endfunction

  function automatic int sign_of(input longint value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  // Steps of one quantity, acc holds three fraction bits. Every
  // lane that is not held is limited at the apply, stepped or not.
  function automatic void step_quantity(input int quantity, input longint value [LANES],
                                        input bit member [LANES], input bit free [LANES],
                                        input longint step, inout longint acc [LANES]);
    int     size;
    int     sign [LANES];
    int     total;
    longint value_sum;
    longint next;
    size = 0;
    value_sum = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (member[lane]) begin
        size++;
        value_sum += value[lane];
      end
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sign[lane] = member[lane] && size >= 2 ? DIRECTION[quantity] * sign_of(size * value[lane] - value_sum) : 0;
      total += sign[lane];
    end
    for (int lane = 0; lane < LANES; lane++)
      if (free[lane]) begin
        next = acc[lane];
        if (member[lane] && size >= 2)
          next += step * longint'(size * sign[lane] - total);
        if (next < ACC_LOW[quantity])
          next = ACC_LOW[quantity];
        if (next > ACC_HIGH[quantity])
          next = ACC_HIGH[quantity];
        acc[lane] = next;
      end
  endfunction

  // ================================================================
  // Bus transfers
  // ================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          foreign_waits;
    logic [31:0] rdata;
    int          resp;
    int          waits;
    longint      address_cycle;
    longint      done_cycle;
  } ahb_xfer_t;

  function automatic ahb_xfer_t xfer(input bit write, input logic [11:0] addr,
                                     input logic [31:0] wdata = 32'h0, input logic [2:0] size = 3'd2);
    ahb_xfer_t item;
    item.sel = 1;
    item.trans = TRANS_NONSEQ;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    item.foreign_waits = 0;
    item.rdata = '0;
    item.resp = RESP_ABORT;
    item.waits = 0;
    item.address_cycle = -1;
    item.done_cycle = -1;
    return item;
  endfunction

  // Strings from a condition, since a ternary of literals pads the shorter one
  function automatic string direction_text(input bit write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  function automatic string hold_text(input bit held);
    string text;
    text = held ? " with HOLD" : "";
    return text;
  endfunction

  // ================================================================
  // Failure reporting
  // ================================================================

  bit bench_failed = 0;

  function automatic void bench_fail(input string reason);
    if (!bench_failed)
      $display("BENCH FAIL: %s", reason);
    bench_failed = 1;
    $finish;
  endfunction

  // ================================================================
  // Sample scoreboard
  // ================================================================

  localparam int EVENT_SET  = 0;
  localparam int EVENT_SKIP = 1;

  localparam int STALL_LIMIT  = 9000;
  localparam int BLEND_CYCLES = 20;

  typedef struct {
    int     kind;
    longint start;
    longint stop;
    int     tag;
    coef_t  coef;
  } board_event_t;

  typedef struct {
    int     tag;
    longint cycle;
  } transition_t;

  class sample_board;

    logic [191:0] adc_ring [RING];
    logic [191:0] ddc_ring [RING];
    longint       asum_total   [RING][LANES];
    longint       msum_total   [RING][LANES];
    longint       xcount_total [RING][LANES];
    longint       xsum_total   [RING][LANES];
    longint       last;

    coef_t        current;
    longint       position;
    board_event_t events [$];
    transition_t  transitions [$];
    longint       samples_checked;
    longint       first_checked;
    longint       last_checked;
    longint       stalled_at;
    int           tried_events;
    string        note;
    bit           trace;

    function new();
      board_event_t start;
      last = -1;
      current = reset_coefficients();
      position = -LATENCY;
      samples_checked = 0;
      first_checked = -1;
      last_checked = -1;
      stalled_at = -1;
      tried_events = -1;
      note = "";
      trace = $test$plusargs("trace_board");
      start.kind = EVENT_SKIP;
      start.start = 0;
      start.stop = -1;
      start.tag = -1;
      start.coef = current;
      events.push_back(start);
    endfunction

    // --------------------------------------------------------------
    // Capture and histogram totals
    // --------------------------------------------------------------

    function void capture(input logic [191:0] adc, input logic [191:0] ddc);
      int           index;
      int           earlier;
      logic [191:0] previous;
      int           y;
      int           y_prev;
      longint       centre;
      longint       bin;
      last++;
      index = int'(last % RING);
      earlier = int'((last + RING - 1) % RING);
      adc_ring[index] = adc;
      ddc_ring[index] = ddc;
      previous = last > 0 ? ddc_ring[earlier] : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        asum_total[index][lane]   = last > 0 ? asum_total[earlier][lane] : 0;
        msum_total[index][lane]   = last > 0 ? msum_total[earlier][lane] : 0;
        xcount_total[index][lane] = last > 0 ? xcount_total[earlier][lane] : 0;
        xsum_total[index][lane]   = last > 0 ? xsum_total[earlier][lane] : 0;
        for (int slot = 0; slot < 2; slot++) begin
          y = sample_at(ddc, lane + 8 * slot);
          centre = 2 * longint'(y >>> 4) + 1;
          asum_total[index][lane] += centre;
          msum_total[index][lane] += centre < 0 ? -centre : centre;
          if (lane > 0)
            y_prev = sample_at(ddc, lane - 1 + 8 * slot);
          else if (slot == 1)
            y_prev = sample_at(ddc, 7);
          else
            y_prev = sample_at(previous, 15);
          if ((y < 0) != (y_prev < 0)) begin
            bin = longint'((y > y_prev ? y - y_prev : y_prev - y) >> 4);
            xcount_total[index][lane] += 1;
            xsum_total[index][lane] += bin > 127 ? 127 : bin;
          end
        end
      end
    endfunction

    function logic [191:0] adc_at(input longint cycle);
      return adc_ring[int'(cycle % RING)];
    endfunction

    function logic [191:0] ddc_at(input longint cycle);
      return ddc_ring[int'(cycle % RING)];
    endfunction

    // --------------------------------------------------------------
    // Expected samples
    // --------------------------------------------------------------

    function bit cycle_matches(input longint cycle, input coef_t set, input bit explain);
      int           z [3][POSITIONS];
      int           window [TAPS];
      int           expected;
      int           got;
      int           lane;
      int           index;
      logic [191:0] bus;
      logic [191:0] out;
      for (int row = 0; row < 3; row++) begin
        bus = adc_at(cycle - 1 + row);
        for (int j = 0; j < POSITIONS; j++)
          z[row][j] = correct(sample_at(bus, j), set.gain[j % 8], set.offset[j % 8]);
      end
      out = ddc_at(cycle + LATENCY);
      for (int j = 0; j < POSITIONS; j++) begin
        lane = j % 8;
        for (int tap = 0; tap < TAPS; tap++) begin
          index = POSITIONS + j + TAP_LOW + tap;
          window[tap] = z[index / POSITIONS][index % POSITIONS];
        end
        expected = farrow(window, set.mu[lane]);
        got = sample_at(out, j);
        if (got != expected) begin
          if (explain)
            note = $sformatf("ddc_data cycle %0d lane %0d slot %0d is %0d, expected %0d (input cycle %0d sample %0d, gain %0d offset %0d mu %0d)",
                             cycle + LATENCY, lane, j / 8, got, expected, cycle,
                             sample_at(adc_at(cycle), j), set.gain[lane], set.offset[lane], set.mu[lane]);
          return 0;
        end
      end
      return 1;
    endfunction

    // --------------------------------------------------------------
    // Events from the stimulus side
    // --------------------------------------------------------------

    function void push_set(input coef_t set, input int tag);
      board_event_t item;
      item.kind = EVENT_SET;
      item.start = last;
      item.stop = last;
      item.tag = tag;
      item.coef = set;
      events.push_back(item);
      if (trace)
        $display("board %0d: set %0d pushed%s", last, tag, coef_text(set));
    endfunction

    function void open_skip(input longint start);
      board_event_t item;
      for (int index = 0; index < events.size(); index++)
        if (events[index].kind == EVENT_SKIP && events[index].stop < 0)
          return;
      item.kind = EVENT_SKIP;
      item.start = start;
      item.stop = -1;
      item.tag = -1;
      item.coef = reset_coefficients();
      events.push_back(item);
      if (trace)
        $display("board %0d: skip from %0d", last, start);
    endfunction

    function void close_skip(input longint stop, input coef_t set);
      for (int index = events.size() - 1; index >= 0; index--)
        if (events[index].kind == EVENT_SKIP && events[index].stop < 0) begin
          events[index].stop = stop;
          events[index].coef = set;
          if (trace)
            $display("board %0d: skip to %0d", last, stop);
          return;
        end
      bench_fail("scoreboard: no open skip to close");
    endfunction

    function int next_skip();
      for (int index = 0; index < events.size(); index++)
        if (events[index].kind == EVENT_SKIP)
          return index;
      return -1;
    endfunction

    // --------------------------------------------------------------
    // Checker
    // --------------------------------------------------------------

    // A coefficient change reaches each multiplier of the pipeline in a
    // different cycle, so a sample in flight can meet old and new values.
    // Each use switches once: the gain on 4x, the offset, the gain on the
    // offset, and mu in each Horner step. A sample in the blend is accepted
    // when some such split of its inputs gives it.
    function bit blend_matches(input longint cycle, input coef_t a, input coef_t b);
      int           z [3][POSITIONS][8];
      int           window [TAPS];
      int           mu [3];
      int           lane;
      int           source_lane;
      int           index;
      int           row;
      int           choice;
      int           got;
      bit           found;
      logic [191:0] bus;
      logic [191:0] out;
      for (row = 0; row < 3; row++) begin
        bus = adc_at(cycle - 1 + row);
        for (int j = 0; j < POSITIONS; j++) begin
          source_lane = j % 8;
          for (choice = 0; choice < 8; choice++)
            z[row][j][choice] = correct_blend(sample_at(bus, j),
                                              choice[0] ? b.gain[source_lane] : a.gain[source_lane],
                                              choice[1] ? b.offset[source_lane] : a.offset[source_lane],
                                              choice[2] ? b.gain[source_lane] : a.gain[source_lane]);
        end
      end
      out = ddc_at(cycle + LATENCY);
      for (int j = 0; j < POSITIONS; j++) begin
        lane = j % 8;
        got = sample_at(out, j);
        found = 0;
        for (int switches = 0; switches < 64 && !found; switches++)
          for (int steps = 0; steps < 8 && !found; steps++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
              index = POSITIONS + j + TAP_LOW + tap;
              row = index / POSITIONS;
              choice = 0;
              for (int bit_index = 0; bit_index < 3; bit_index++)
                if (row >= (switches >> (2 * bit_index)) % 4)
                  choice += 1 << bit_index;
              window[tap] = z[row][index % POSITIONS][choice];
            end
            for (int order = 0; order < 3; order++)
              mu[order] = steps[order] ? b.mu[lane] : a.mu[lane];
            found = farrow_blend(window, mu) == got;
          end
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    // Counts the cycles from first that follow the change from set a to
    // set b. The blend may last BLEND_CYCLES, after which every sample
    // follows b; complete is set once that is confirmed.
    function int search(input coef_t a, input coef_t b, input longint first, input longint limit,
                        output bit complete);
      bit ok;
      complete = 0;
      for (longint cycle = first; cycle < first + BLEND_CYCLES + 4; cycle++) begin
        if (cycle + LATENCY > limit) begin
          complete = 1;
          return int'(cycle - first);
        end
        ok = cycle_matches(cycle, b, 0);
        if (!ok && cycle < first + BLEND_CYCLES)
          ok = blend_matches(cycle, a, b);
        if (!ok)
          return int'(cycle - first);
      end
      complete = 1;
      return BLEND_CYCLES + 4;
    endfunction

    function bit step_one();
      longint out;
      longint limit;
      int     skip;
      int     followed;
      bit     complete;
      out = position + LATENCY;
      skip = next_skip();
      if (skip >= 0 && events[skip].start <= out) begin
        if (events[skip].stop < 0)
          return 0;
        current = events[skip].coef;
        if (events[skip].stop + 1 - LATENCY > position)
          position = events[skip].stop + 1 - LATENCY;
        for (int count = 0; count <= skip; count++)
          void'(events.pop_front());
        stalled_at = -1;
        tried_events = -1;
        return 1;
      end
      if (out > last)
        return 0;
      limit = skip >= 0 ? events[skip].start - 1 : position + BLEND_CYCLES + 3 + LATENCY;
      if (cycle_matches(position, current, stalled_at < 0)) begin
        if (first_checked < 0)
          first_checked = out;
        last_checked = out;
        samples_checked += POSITIONS;
        position++;
        stalled_at = -1;
        return 1;
      end
      if (stalled_at < 0) begin
        stalled_at = position;
        tried_events = -1;
      end
      if (last < position + BLEND_CYCLES + 3 + LATENCY && last < limit)
        return 0;
      if (events.size() != tried_events) begin
        tried_events = events.size();
        for (int index = 0; index < events.size() && events[index].kind == EVENT_SET; index++) begin
          followed = search(current, events[index].coef, position, limit, complete);

          // A later change that starts before this one is confirmed
          // takes over from the cycle where this one stops fitting.
          if (!complete && followed > 0 && index + 1 < events.size() && events[index + 1].kind == EVENT_SET)
            complete = 1;
          if (complete) begin
            transition_t mark;
            mark.tag = events[index].tag;
            mark.cycle = position + LATENCY;
            transitions.push_back(mark);
            if (trace)
              $display("board %0d: set %0d seen from ddc cycle %0d", last, mark.tag, mark.cycle);
            current = events[index].coef;
            for (int count = 0; count <= index; count++)
              void'(events.pop_front());
            samples_checked += followed * POSITIONS;
            last_checked = position + followed - 1 + LATENCY;
            position += followed;
            stalled_at = -1;
            return 1;
          end
        end
      end
      if (last - (stalled_at + LATENCY) > STALL_LIMIT)
        bench_fail({"scoreboard: ", note});
      return 0;
    endfunction

    function void advance();
      int guard;
      guard = 0;
      while (step_one() && guard < 64)
        guard++;
    endfunction

    function bit caught_up();
      return stalled_at < 0 && position + LATENCY >= last - 4;
    endfunction

    // --------------------------------------------------------------
    // Measurements
    // --------------------------------------------------------------

    // Cycles from a sample on adc_data to the same value on ddc_data
    function int latency_of(input int slot_position, input longint from, input longint to);
      bit ok;
      for (int delay = 1; delay <= 40; delay++) begin
        ok = 1;
        for (longint cycle = from; cycle <= to && ok; cycle++)
          if (sample_at(ddc_at(cycle + delay), slot_position) != sample_at(adc_at(cycle), slot_position))
            ok = 0;
        if (ok)
          return delay;
      end
      return -1;
    endfunction

    function lane_sums_t window_sums(input int lane, input longint stop, input longint length);
      lane_sums_t sums;
      int         end_index;
      int         start_index;
      end_index = int'(stop % RING);
      start_index = int'((stop - length) % RING);
      sums.acount = 2 * length;
      sums.asum = asum_total[end_index][lane] - asum_total[start_index][lane];
      sums.msum = msum_total[end_index][lane] - msum_total[start_index][lane];
      sums.xcount = xcount_total[end_index][lane] - xcount_total[start_index][lane];
      sums.xsum = xsum_total[end_index][lane] - xsum_total[start_index][lane];
      sums.xmean = mean_bin(sums.xsum, sums.xcount);
      return sums;
    endfunction

    function int window_mismatch(input lane_sums_t got [LANES], input longint stop,
                                 input longint length, input bit with_xsum);
      lane_sums_t own;
      int         count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        own = window_sums(lane, stop, length);
        count += int'(own.asum != got[lane].asum) + int'(own.msum != got[lane].msum)
               + int'(own.xcount != got[lane].xcount) + int'(own.xmean != got[lane].xmean)
               + int'(with_xsum && own.xsum != got[lane].xsum);
      end
      return count;
    endfunction

    // Latest window end in [low, high] whose sums match in every lane
    function longint find_window(input lane_sums_t got [LANES], input longint length,
                                 input longint low, input longint high, input bit with_xsum,
                                 output int hits);
      longint found;
      found = -1;
      hits = 0;
      if (low < length)
        low = length;
      if (low < last - RING + length + 8)
        low = last - RING + length + 8;
      if (high > last)
        high = last;
      for (longint stop = high; stop >= low; stop--)
        if (window_mismatch(got, stop, length, with_xsum) == 0) begin
          hits++;
          if (found < 0)
            found = stop;
        end
      return found;
    endfunction

    function longint closest_window(input lane_sums_t got [LANES], input longint length,
                                    input longint low, input longint high, input bit with_xsum);
      longint best;
      int     fewest;
      int     count;
      best = high;
      fewest = 1 << 30;
      if (low < length)
        low = length;
      if (low < last - RING + length + 8)
        low = last - RING + length + 8;
      if (high > last)
        high = last;
      for (longint stop = high; stop >= low; stop--) begin
        count = window_mismatch(got, stop, length, with_xsum);
        if (count < fewest) begin
          fewest = count;
          best = stop;
        end
      end
      return best;
    endfunction

  endclass

endpackage
