// Kottayam-STR reference model

`ifndef STR_TAPS
`define STR_TAPS 6
`endif

package str_model_pkg;

  // Runs at another size define STR_TAPS and set the design's TAPS to match.
  localparam int TAPS = `STR_TAPS;
  localparam int CARRIERS = 64;
  localparam int BURST = 32;
  localparam int FIFO_DEPTH = 64;
  localparam int ROWS = 64;

  localparam int CORR_LIMIT = 16383;
  localparam int INTEG_LIMIT = CORR_LIMIT * 256 + 255;
  localparam int STEP_MIN = 'h103FFF;
  localparam int STEP_MAX = 'hFFBFFF;
  localparam int ONE = 1 << 20;
  localparam int PHASE_MASK = (1 << 24) - 1;
  localparam int CORR_LATENCY = 12;
  localparam int LAST_DUE_POSITION = 19;
  localparam int HELD_POSITION = 11;
  localparam int MAX_HYPOTHESES = 256;

  // one BIST fail bit per macro, the sixth context macro at 8 taps included
  localparam int BIST_MACROS = (TAPS == 8) ? 16 : 15;

  // Results that reach the port this many cycles after a coefficient row
  // write, not counting cycles with out_ready low and one cycle for each
  // later row write, which may hold the pipeline, must use the new row.
  localparam int COEF_SETTLE_CYCLES = 64;

  typedef struct {
    int i;
    int q;
  } sample_t;

  typedef struct {
    bit midpoint;
    int i;
    int q;
  } result_t;

  function automatic int sat(int value, int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic string label(bit midpoint);
    if (midpoint)
      return "midpoint";
    return "on-time";
  endfunction

  function automatic int sign_extend(int value, int bits);
    int masked;
    masked = value & ((1 << bits) - 1);
    if (masked >> (bits - 1))
      return masked - (1 << bits);
    return masked;
  endfunction

  class str_settings;
    int step;
    int kp_shift;
    int ki_shift;

    function new(int step, int kp_shift, int ki_shift);
      this.step = step;
      this.kp_shift = kp_shift;
      this.ki_shift = ki_shift;
    endfunction

    function string image();
      return $sformatf("step 0x%06h kp %0d ki %0d", step, kp_shift, ki_shift);
    endfunction
  endclass

  class str_coef_table;
    int taps[ROWS][TAPS];

    function str_coef_table copy();
      copy = new();
      copy.taps = taps;
    endfunction

    function bit same_row(str_coef_table other, int row);
      for (int t = 0; t < TAPS; t++)
        if (taps[row][t] != other.taps[row][t])
          return 0;
      return 1;
    endfunction
  endclass

  // Timing loop of one carrier

  class str_loop;
    str_settings settings;
    int phase;
    int corr;
    int held;
    bit held_valid;
    int integ;
    bit parity;
    int prev_i;
    int prev_q;
    int mid_i;
    int mid_q;
    int window_i[TAPS];
    int window_q[TAPS];
    bit due_valid[BURST];
    int due_value[BURST];
    int count;

    // statistics for stimulus checks, not part of the state
    int limit_hits;
    int burst_results;
    int odd_bursts;

    function new(str_settings settings);
      this.settings = settings;
    endfunction

    function str_loop copy();
      copy = new this;
    endfunction

    function bit same(str_loop other);
      return phase == other.phase && corr == other.corr && held == other.held
          && held_valid == other.held_valid && integ == other.integ && parity == other.parity
          && prev_i == other.prev_i && prev_q == other.prev_q && mid_i == other.mid_i
          && mid_q == other.mid_q && window_i == other.window_i && window_q == other.window_q
          && due_valid == other.due_valid && due_value == other.due_value && count == other.count
          && settings == other.settings;
    endfunction

    function bit next_strobe();
      return phase < ONE;
    endfunction

    function int next_row();
      return (phase >> 14) & 63;
    endfunction

    // Process one sample and return 1 with a result when it strobes.
    function bit push(sample_t sample, str_coef_table coefficients, output result_t result);
      int position;
      bit strobe;
      int row;
      int step_used;
      int acc_i;
      int acc_q;
      int y_i;
      int y_q;
      int error;
      int update;

      position = count % BURST;

      // apply held and due corrections
      if (position == HELD_POSITION && held_valid) begin
        corr = held;
        held_valid = 0;
      end
      if (due_valid[position]) begin
        corr = due_value[position];
        due_valid[position] = 0;
      end

      // advance the NCO
      strobe = phase < ONE;
      row = (phase >> 14) & 63;
      step_used = (settings.step - corr) & PHASE_MASK;
      if (corr == CORR_LIMIT || corr == -CORR_LIMIT)
        limit_hits++;
      if (strobe)
        phase = (phase + step_used - ONE) & PHASE_MASK;
      else
        phase = (phase - ONE) & PHASE_MASK;

      // interpolate and run the detector
      if (strobe) begin
        window_i[0] = sample.i;
        window_q[0] = sample.q;
        acc_i = 0;
        acc_q = 0;
        for (int t = 0; t < TAPS; t++) begin
          acc_i += coefficients.taps[row][t] * window_i[t];
          acc_q += coefficients.taps[row][t] * window_q[t];
        end
        y_i = clip12((acc_i + 8192) >>> 14);
        y_q = clip12((acc_q + 8192) >>> 14);
        result.midpoint = parity;
        result.i = y_i;
        result.q = y_q;
        if (parity) begin
          mid_i = y_i;
          mid_q = y_q;
        end else begin
          error = (y_i - prev_i) * mid_i + (y_q - prev_q) * mid_q;
          integ = sat(integ + (error >>> settings.ki_shift), INTEG_LIMIT);
          update = sat((error >>> settings.kp_shift) + (integ >>> 8), CORR_LIMIT);
          prev_i = y_i;
          prev_q = y_q;
          if (position <= LAST_DUE_POSITION) begin
            due_valid[position + CORR_LATENCY] = 1;
            due_value[position + CORR_LATENCY] = update;
          end else begin
            held = update;
            held_valid = 1;
          end
        end
        parity = !parity;
        burst_results++;
      end
      if (position == BURST - 1) begin
        if (burst_results % 2)
          odd_bursts++;
        burst_results = 0;
      end

      // shift the tap window
      for (int t = TAPS - 1; t > 0; t--) begin
        window_i[t] = t == 1 ? sample.i : window_i[t - 1];
        window_q[t] = t == 1 ? sample.q : window_q[t - 1];
      end
      count++;
      return strobe;
    endfunction
  endclass

  // Configuration decoding

  typedef enum {
    CONFIG_NONE,
    CONFIG_COEF,
    CONFIG_SETTINGS,
    CONFIG_REJECT
  } config_kind_t;

  class str_config_decoder;
    bit config_error;
    bit step_staged;
    int step_carrier;
    int step_low;
    int tap_stage[TAPS];

    config_kind_t kind;
    int index;
    int row_taps[TAPS];
    str_settings settings;

    function new();
      reset();
    endfunction

    function void reset();
      config_error = 0;
      step_staged = 0;
      tap_stage = '{default: 0};
    endfunction

    function config_kind_t beat(int beat_index, int payload);
      int target;
      int word;
      int data;
      int step;

      target = (payload >> 23) & 1;
      word = (payload >> 20) & 7;
      data = payload & 'hFFFFF;
      index = beat_index;
      kind = CONFIG_NONE;

      if (target == 0) begin
        if (word >= TAPS) begin
          config_error = 1;
          kind = CONFIG_REJECT;
        end else begin
          tap_stage[word] = sign_extend(data, 16);
          if (word == TAPS - 1) begin
            row_taps = tap_stage;
            tap_stage = '{default: 0};
            kind = CONFIG_COEF;
          end
        end
        return kind;
      end

      if (word >= 2) begin
        config_error = 1;
        kind = CONFIG_REJECT;
      end else if (word == 0) begin
        step_staged = 1;
        step_carrier = beat_index;
        step_low = data;
      end else if (!step_staged || step_carrier != beat_index) begin
        config_error = 1;
        kind = CONFIG_REJECT;
      end else begin
        step = ((data & 'hF) << 20) | step_low;
        if (step < STEP_MIN || step > STEP_MAX) begin
          config_error = 1;
          kind = CONFIG_REJECT;
        end else begin
          step_staged = 0;
          settings = new(step, (data >> 4) & 31, (data >> 9) & 31);
          kind = CONFIG_SETTINGS;
        end
      end
      return kind;
    endfunction
  endclass

  function automatic int settings_word0(int step);
    return (1 << 23) | (step & 'hFFFFF);
  endfunction

  function automatic int settings_word1(int step, int kp_shift, int ki_shift);
    return (1 << 23) | (1 << 20) | (ki_shift << 9) | (kp_shift << 4) | ((step >> 20) & 'hF);
  endfunction

  function automatic int coef_word(int tap, int value);
    return (tap << 20) | (value & 'hFFFF);
  endfunction

  // Scheduler pick rule: carriers with a deadline by the earliest, then
  // round-robin

  localparam int TICK_CYCLES = 32;
  localparam int TICK_PERIOD = 512;
  localparam int FILL_LIMIT_TICKS = 127;
  localparam int AGE_STEP_CYCLES = 4096;
  localparam int MEASURED_AGE_LIMIT = 2;
  localparam int REDATE_SAMPLES = 48;

  function automatic int tick_wrap(int value);
    return ((value % TICK_PERIOD) + TICK_PERIOD) % TICK_PERIOD;
  endfunction

  function automatic int floor_divide(int value, int divisor);
    if (value < 0)
      return (value - divisor + 1) / divisor;
    return value / divisor;
  endfunction

  function automatic bit earlier_deadline(int a, int b);
    return tick_wrap(a - b) >= TICK_PERIOD / 2;
  endfunction

  class str_pick_rule;
    int origin;
    int filling[CARRIERS];
    int start_tick[CARRIERS];
    int start_cycle[CARRIERS];
    int waiting[CARRIERS];
    int deadline[CARRIERS];
    bit dated[CARRIERS];

    // origin is the cycle at which the cycle counter reads 0
    function new(int origin = 0);
      this.origin = origin;
    endfunction

    function int tick(int cycle);
      return tick_wrap(floor_divide(cycle - origin, TICK_CYCLES));
    endfunction

    // age steps after cycle from, up to and with cycle to
    function int age_steps(int from, int to);
      return floor_divide(to - origin, AGE_STEP_CYCLES) - floor_divide(from - origin, AGE_STEP_CYCLES);
    endfunction

    // Deadline from the samples of the filling half: now plus their span,
    // or the limit when the span is longer or saw two age steps
    function int deadline_from_span(int carrier, int cycle, output bit measured);
      int now;
      int fill;
      now = tick(cycle);
      fill = tick_wrap(now - start_tick[carrier]);
      measured = fill <= FILL_LIMIT_TICKS && age_steps(start_cycle[carrier], cycle) < MEASURED_AGE_LIMIT;
      return tick_wrap(now + (measured ? fill : FILL_LIMIT_TICKS));
    endfunction

    // An accepted sample. The 32nd of a half sets the deadline, and dates the
    // carrier if the half is measured, only when no older burst of the
    // carrier waits, whose deadline the new burst inherits. The sample that
    // brings the unclaimed count to 48 sets the deadline from the 16 samples
    // of the filling half and dates the carrier.
    function void sample(int carrier, int cycle);
      bit measured;
      int next_deadline;
      if (filling[carrier] == 0) begin
        start_tick[carrier] = tick(cycle);
        start_cycle[carrier] = cycle;
      end
      filling[carrier]++;
      if (filling[carrier] == BURST) begin
        next_deadline = deadline_from_span(carrier, cycle, measured);
        if (waiting[carrier] == 0) begin
          deadline[carrier] = next_deadline;
          dated[carrier] = measured;
        end
        waiting[carrier]++;
        filling[carrier] = 0;
      end else if (unclaimed(carrier) == REDATE_SAMPLES) begin
        deadline[carrier] = deadline_from_span(carrier, cycle, measured);
        dated[carrier] = 1'b1;
      end
    endfunction

    function void claim(int carrier);
      waiting[carrier]--;
    endfunction

    // A settings write discards the samples that no burst has claimed.
    function void discard(int carrier);
      filling[carrier] = 0;
      waiting[carrier] = 0;
    endfunction

    function int unclaimed(int carrier);
      return BURST * waiting[carrier] + filling[carrier];
    endfunction

    function int eligible();
      eligible = 0;
      for (int c = 0; c < CARRIERS; c++)
        eligible += waiting[c];
    endfunction

    // Carrier a goes before carrier b, which comes earlier in round-robin order.
    function bit goes_first(int a, int b);
      if (dated[a] != dated[b])
        return dated[a];
      return dated[a] && deadline[a] != deadline[b] && earlier_deadline(deadline[a], deadline[b]);
    endfunction

    function string image(int carrier);
      string class_name;
      if (carrier < 0)
        return "no carrier";
      class_name = "dated";
      if (!dated[carrier])
        class_name = "not dated";
      return $sformatf("carrier %0d (%0d unclaimed, %s, deadline %0d)", carrier, unclaimed(carrier),
                       class_name, deadline[carrier]);
    endfunction

    function int pick(int last_pick);
      int best;
      int c;
      best = -1;
      for (int offset = 0; offset < CARRIERS; offset++) begin
        c = (last_pick + 1 + offset) % CARRIERS;
        if (waiting[c] > 0 && (best < 0 || goes_first(c, best)))
          best = c;
      end
      return best;
    endfunction
  endclass

  // Samples of one carrier between two accepted settings writes

  class str_epoch;
    str_settings settings;
    sample_t samples[$];
    bit closed;
    bit overflow;

    function new(str_settings settings);
      this.settings = settings;
    endfunction

    function int whole_bursts();
      return samples.size() / BURST;
    endfunction

    // A processing path may leave the epoch at a burst boundary when the
    // settings write could have found that burst unclaimed, or when the
    // samples after it could have been dropped.
    function bit may_stop(int position);
      if (position % BURST != 0)
        return 0;
      if (position >= whole_bursts() * BURST)
        return 1;
      if (closed && position / BURST >= whole_bursts() - 2)
        return 1;
      if (overflow && position >= FIFO_DEPTH)
        return 1;
      return 0;
    endfunction
  endclass

  class str_hypothesis;
    int epoch;
    int position;
    int version;
    int results;
    str_loop loop;

    function str_hypothesis copy();
      copy = new this;
      copy.loop = loop.copy();
    endfunction

    function bit same(str_hypothesis other);
      return epoch == other.epoch && position == other.position && version == other.version
          && results == other.results && loop.same(other.loop);
    endfunction
  endclass

  // A version marked open may lie anywhere in a run of open versions, so it
  // never bounds the versions that a later result may use.
  typedef struct {
    str_coef_table coefficients;
    int cycle;
    int stall_cycles;
    bit open;
  } coef_version_t;

  // Per-carrier scoreboard with the outcomes that the specification leaves
  // open kept as parallel hypotheses.

  class str_carrier_checker;
    int carrier;
    bit enabled;
    str_epoch epochs[$];
    str_hypothesis hypotheses[$];
    int checked;
    int ignored;
    bit failed;
    string failure;

    // row of the last checked result, or -1 where its outcomes disagree, and
    // the oldest version that the result could use
    int read_row;
    int read_low;

    function new(int carrier);
      this.carrier = carrier;
    endfunction

    function void settings_write(str_settings settings, int version);
      str_epoch epoch;
      str_hypothesis fresh;
      if (epochs.size() > 0)
        epochs[$].closed = 1;
      epoch = new(settings);
      epochs.push_back(epoch);
      enabled = 1;
      if (hypotheses.size() == 0) begin
        fresh = new();
        fresh.epoch = epochs.size() - 1;
        fresh.position = 0;
        fresh.version = version;
        fresh.loop = new(settings);
        hypotheses.push_back(fresh);
      end
    endfunction

    function void add_sample(sample_t sample);
      epochs[$].samples.push_back(sample);
    endfunction

    function void mark_overflow();
      epochs[$].overflow = 1;
    endfunction

    // Move a hypothesis into the next epoch with cleared loop state.
    function bit enter_next_epoch(str_hypothesis h);
      if (h.epoch + 1 >= epochs.size())
        return 0;
      h.epoch++;
      h.position = 0;
      h.loop = new(epochs[h.epoch].settings);
      return 1;
    endfunction

    // Expand a hypothesis up to the sample that gives its next result, with
    // one branch for every open choice on the way. Each returned branch has
    // its loop positioned at that sample; dead ends are dropped.
    function void expand(str_hypothesis start, ref str_hypothesis ready[$]);
      str_hypothesis work[$];
      str_hypothesis h;
      str_hypothesis other;
      str_epoch epoch;
      result_t unused;
      work.push_back(start);
      while (work.size() > 0) begin
        h = work.pop_back();
        forever begin
          epoch = epochs[h.epoch];
          if (epoch.may_stop(h.position)) begin
            if (h.position < epoch.whole_bursts() * BURST) begin
              other = h.copy();
              if (enter_next_epoch(other))
                work.push_back(other);
            end else begin
              if (!enter_next_epoch(h))
                break;
              continue;
            end
          end
          if (h.position >= epoch.whole_bursts() * BURST)
            break;
          if (h.loop.next_strobe()) begin
            ready.push_back(h);
            break;
          end
          void'(h.loop.push(epoch.samples[h.position], null, unused));
          h.position++;
        end
      end
    endfunction

    // Check one result against every hypothesis and keep those that match.
    function bit check_result(result_t got, int cycle, int stall_cycles,
                              ref coef_version_t versions[$]);
      str_hypothesis ready[$];
      str_hypothesis kept[$];
      str_hypothesis h;
      str_hypothesis branch;
      result_t expected;
      result_t first_expected;
      int first_sample;
      int first_epoch;
      int low;
      int high;
      int row;
      bit have_expected;

      foreach (hypotheses[k])
        expand(hypotheses[k], ready);

      // find the coefficient versions that this result may have used
      high = versions.size() - 1;
      while (high > 0 && versions[high].cycle >= cycle)
        high--;
      low = 0;
      for (int v = high; v > 0; v--)
        if (!versions[v].open
            && (cycle - versions[v].cycle) - (stall_cycles - versions[v].stall_cycles) - (high - v) > COEF_SETTLE_CYCLES) begin
          low = v;
          break;
        end

      have_expected = 0;
      foreach (ready[k]) begin
        h = ready[k];
        row = h.loop.next_row();
        for (int v = h.version > low ? h.version : low; v <= high; v++) begin
          if (v > (h.version > low ? h.version : low) && versions[v].coefficients.same_row(versions[v - 1].coefficients, row))
            continue;
          branch = h.copy();
          branch.version = v;
          void'(branch.loop.push(epochs[branch.epoch].samples[branch.position], versions[v].coefficients, expected));
          branch.position++;
          branch.results++;
          if (!have_expected) begin
            first_expected = expected;
            first_sample = branch.position - 1;
            first_epoch = branch.epoch;
            have_expected = 1;
          end
          if (expected == got) begin
            read_row = kept.size() == 0 || read_row == row ? row : -1;
            kept.push_back(branch);
          end
        end
      end
      read_low = low;

      if (kept.size() == 0) begin
        if (have_expected)
          failure = $sformatf("carrier %0d result %0d (epoch %0d sample %0d): expected %s %0d %0d, got %s %0d %0d",
                              carrier, checked, first_epoch, first_sample,
                              label(first_expected.midpoint), first_expected.i, first_expected.q,
                              label(got.midpoint), got.i, got.q);
        else
          failure = $sformatf("carrier %0d result %0d: unexpected result %s %0d %0d, no sample left to produce it",
                              carrier, checked, label(got.midpoint), got.i, got.q);
        return 0;
      end

      // drop duplicate branches
      hypotheses.delete();
      foreach (kept[k]) begin
        bit duplicate;
        duplicate = 0;
        foreach (hypotheses[j])
          if (hypotheses[j].same(kept[k]))
            duplicate = 1;
        if (!duplicate)
          hypotheses.push_back(kept[k]);
      end
      if (hypotheses.size() > MAX_HYPOTHESES) begin
        failure = $sformatf("carrier %0d: more than %0d open outcomes", carrier, MAX_HYPOTHESES);
        return 0;
      end
      checked++;
      return 1;
    endfunction

    // Keep the hypotheses whose current burst has no result left, as when the
    // port moves on to another carrier's burst.
    function bit burst_closed();
      str_hypothesis kept[$];
      str_hypothesis h;
      str_epoch epoch;
      result_t unused;
      bit open;
      foreach (hypotheses[k]) begin
        h = hypotheses[k].copy();
        epoch = epochs[h.epoch];
        open = 0;
        while (h.position % BURST != 0 && h.position < epoch.samples.size()) begin
          if (h.loop.next_strobe()) begin
            open = 1;
            break;
          end
          void'(h.loop.push(epoch.samples[h.position], null, unused));
          h.position++;
        end
        if (!open)
          kept.push_back(hypotheses[k]);
      end
      if (kept.size() == 0) begin
        failure = $sformatf("carrier %0d: another carrier's result came before the end of its burst (result %0d)",
                            carrier, checked);
        return 0;
      end
      hypotheses = kept;
      return 1;
    endfunction

    // Return 0 when some hypothesis owes no further result, else 1 with the
    // first result still owed in detail.
    function int missing(output string detail);
      str_hypothesis h;
      str_epoch epoch;
      result_t unused;
      bit owed;
      detail = "";
      if (hypotheses.size() == 0)
        return 0;
      foreach (hypotheses[k]) begin
        h = hypotheses[k].copy();
        owed = 0;
        forever begin
          epoch = epochs[h.epoch];
          if (epoch.may_stop(h.position)) begin
            if (!enter_next_epoch(h))
              break;
            continue;
          end
          if (h.position >= epoch.whole_bursts() * BURST)
            break;
          if (h.loop.next_strobe()) begin
            owed = 1;
            if (detail == "")
              detail = $sformatf("carrier %0d: result %0d from epoch %0d sample %0d never came",
                                 carrier, checked, h.epoch, h.position);
            break;
          end
          void'(h.loop.push(epoch.samples[h.position], null, unused));
          h.position++;
        end
        if (!owed)
          return 0;
      end
      return 1;
    endfunction
  endclass

  // Whole-block scoreboard

  class str_scoreboard;
    str_carrier_checker checkers[CARRIERS];
    str_config_decoder decoder;
    coef_version_t versions[$];
    bit coefficients_valid;
    bit drop[CARRIERS];
    int samples_accepted;
    int samples_dropped;
    int results_checked;
    int last_carrier;
    string failure;
    int stall_cycles;

    // Last version that wrote each row, and the results read from that write
    // after it settled. A write overwritten before any such result counts as
    // unread.
    int row_version[ROWS];
    int settled_reads[ROWS];
    int unread_writes;

    function new();
      coef_version_t initial_version;
      decoder = new();
      initial_version.coefficients = new();
      initial_version.cycle = 0;
      initial_version.stall_cycles = 0;
      versions.push_back(initial_version);
      coefficients_valid = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int c = 0; c < CARRIERS; c++)
        checkers[c] = new(c);
      drop = '{default: 0};
      decoder.reset();
      last_carrier = -1;
    endfunction

    // BIST overwrites every macro, the coefficient rows included.
    function void bist_run();
      core_reset();
      coefficients_valid = 0;
    endfunction

    // A complete March C- run leaves every word zero.
    function void bist_complete();
      coef_version_t version;
      version.coefficients = new();
      version.cycle = 0;
      version.stall_cycles = 0;
      versions.push_back(version);
      coefficients_valid = 1;
      row_version = '{default: versions.size() - 1};
    endfunction

    function void sample_beat(int cycle, int carrier, int i, int q);
      sample_t sample;
      sample.i = sign_extend(i, 12);
      sample.q = sign_extend(q, 12);
      if (!checkers[carrier].enabled) begin
        drop[carrier] = 1;
        samples_dropped++;
        return;
      end
      checkers[carrier].add_sample(sample);
      samples_accepted++;
    endfunction

    function config_kind_t config_beat(int cycle, int index, int payload);
      config_kind_t kind;
      coef_version_t version;
      kind = decoder.beat(index, payload & 'hFFFFFF);
      case (kind)
        CONFIG_COEF: begin
          version.coefficients = versions[$].coefficients.copy();
          for (int t = 0; t < TAPS; t++)
            version.coefficients.taps[index][t] = decoder.row_taps[t];
          version.cycle = cycle;
          version.stall_cycles = stall_cycles;
          versions.push_back(version);
          row_written(index);
        end
        CONFIG_SETTINGS: begin
          if (!coefficients_valid)
            $display("MODEL WARNING carrier %0d enabled before the coefficient rows were written", index);
          checkers[index].settings_write(decoder.settings, first_open_version());
          drop[index] = 0;
        end
        default: ;
      endcase
      return kind;
    endfunction

    function void mark_coefficients_written();
      coefficients_valid = 1;
    endfunction

    function void row_written(int row);
      if (settled_reads[row] == 0 && row_version[row] > 0)
        unread_writes++;
      row_version[row] = versions.size() - 1;
      settled_reads[row] = 0;
    endfunction

    // Start counting unread writes afresh.
    function void clear_row_reads();
      unread_writes = 0;
      settled_reads = '{default: 1};
    endfunction

    // The oldest version that a carrier enabled now may use: the first of a
    // trailing run of open versions.
    function int first_open_version();
      int v;
      v = versions.size() - 1;
      while (v > 0 && versions[v].open)
        v--;
      return v;
    endfunction

    // Take back the row writes from a cycle on, which a reset discarded.
    function void discard_rows_from(int cycle);
      while (versions.size() > 1 && versions[$].cycle >= cycle)
        void'(versions.pop_back());
      for (int row = 0; row < ROWS; row++) begin
        int v;
        v = versions.size() - 1;
        while (v > 0 && versions[v].coefficients.same_row(versions[v - 1].coefficients, row))
          v--;
        row_version[row] = v;
      end
    endfunction

    // Rows first to last were offered one a cycle, from their last word
    // alone, at a time when some of the first of them may be ignored. Each
    // row from the first that was taken on is written, so the outcomes form
    // one chain: the last row alone, the last two, and so on to all of them.
    function void offer_rows(int cycle, int first, int last, int values[ROWS]);
      coef_version_t version;
      for (int row = last; row >= first; row--) begin
        version.coefficients = versions[$].coefficients.copy();
        for (int t = 0; t < TAPS; t++)
          version.coefficients.taps[row][t] = t == TAPS - 1 ? values[row] : 0;
        version.cycle = cycle;
        version.stall_cycles = stall_cycles;
        version.open = row != last;
        versions.push_back(version);
      end
      for (int row = first; row <= last; row++)
        row_version[row] = versions.size() - 1;
    endfunction

    // First row taken on in the chain of offer_rows, if every open outcome
    // of the carrier agrees on it, else -1
    function int offered_from(int carrier, int first, int last);
      str_carrier_checker own;
      int from;
      own = checkers[carrier];
      if (own.failed || own.hypotheses.size() == 0)
        return -1;
      from = last - (own.hypotheses[0].version - (versions.size() - 1 - (last - first)));
      foreach (own.hypotheses[k])
        if (own.hypotheses[k].version != own.hypotheses[0].version)
          return -1;
      return from;
    endfunction

    function void mark_overflow(int carrier);
      checkers[carrier].mark_overflow();
      drop[carrier] = 1;
    endfunction

    function void ready_low();
      stall_cycles++;
    endfunction

    function bit result(int cycle, int carrier, bit midpoint, int i, int q);
      result_t got;
      got.midpoint = midpoint;
      got.i = sign_extend(i, 12);
      got.q = sign_extend(q, 12);
      // a carrier that failed once is not checked further
      if (last_carrier >= 0 && last_carrier != carrier && !checkers[last_carrier].failed)
        if (!checkers[last_carrier].burst_closed()) begin
          failure = checkers[last_carrier].failure;
          checkers[last_carrier].failed = 1;
          last_carrier = carrier;
          return 0;
        end
      last_carrier = carrier;
      if (checkers[carrier].failed) begin
        checkers[carrier].ignored++;
        return 1;
      end
      if (!checkers[carrier].check_result(got, cycle, stall_cycles, versions)) begin
        failure = checkers[carrier].failure;
        checkers[carrier].failed = 1;
        return 0;
      end
      if (checkers[carrier].read_row >= 0 && checkers[carrier].read_low >= row_version[checkers[carrier].read_row])
        settled_reads[checkers[carrier].read_row]++;
      results_checked++;
      return 1;
    endfunction

    // Results still owed by all carriers; detail names the first.
    function int missing(output string detail);
      string one;
      int total;
      total = 0;
      detail = "";
      for (int c = 0; c < CARRIERS; c++) begin
        int owed;
        if (checkers[c].failed)
          continue;
        owed = checkers[c].missing(one);
        if (owed > 0 && detail == "")
          detail = one;
        total += owed;
      end
      return total;
    endfunction

    // Sample of the carrier's last checked result within its epoch, or -1
    // while the open outcomes disagree on it
    function int result_sample(int carrier);
      str_carrier_checker own;
      own = checkers[carrier];
      if (own.failed || own.hypotheses.size() == 0)
        return -1;
      foreach (own.hypotheses[k])
        if (own.hypotheses[k].epoch != own.hypotheses[0].epoch
            || own.hypotheses[k].position != own.hypotheses[0].position)
          return -1;
      return own.hypotheses[0].position - 1;
    endfunction

    // Samples of a carrier that no whole burst holds yet
    function int pending(int carrier);
      if (checkers[carrier].epochs.size() == 0)
        return 0;
      return checkers[carrier].epochs[$].samples.size() % BURST;
    endfunction

    function logic [CARRIERS-1:0] drop_flags();
      logic [CARRIERS-1:0] flags;
      for (int c = 0; c < CARRIERS; c++)
        flags[c] = drop[c];
      return flags;
    endfunction

    function bit config_error();
      return decoder.config_error;
    endfunction
  endclass

endpackage
