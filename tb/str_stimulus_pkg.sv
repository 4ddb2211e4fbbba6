// Testbench stimulus: beat queue, sample streams and test data

package str_stimulus_pkg;
  import str_model_pkg::*;

  localparam int SIGNAL_LENGTH = 4096;

  // set by the trace top, which the bench needs for +trace
  bit trace_attached = 0;

  // Requests to the macro top, which reads the macros' contents. The bench
  // sets a request and waits until the top has served it and set it back to
  // MACRO_IDLE.
  typedef enum {
    MACRO_IDLE,
    MACRO_REFERENCE,
    MACRO_CHECK
  } macro_request_t;

  bit macro_attached = 0;
  macro_request_t macro_request = MACRO_IDLE;
  bit macro_resets_late = 0;
  bit macro_reset_at_write_back = 0;
  int macro_row = -1;
  int macro_taps[8];
  localparam int PROFILE_COUNT = 8;

  typedef struct {
    bit config_beat;
    int index;
    int payload;
  } beat_t;

  class str_stimulus;
    beat_t queue[$];

    // sample streams, one per carrier
    bit on[CARRIERS];
    real interval[CARRIERS];
    real due[CARRIERS];
    int left[CARRIERS];
    int position[CARRIERS];
    int profile[CARRIERS];
    int offset[CARRIERS];

    // test data
    int signals[PROFILE_COUNT * SIGNAL_LENGTH];
    int profiles[PROFILE_COUNT * 3];
    int coefficients[ROWS * TAPS];

    function int step_of(int profile_index);
      return profiles[3 * profile_index];
    endfunction

    function int kp_of(int profile_index);
      return profiles[3 * profile_index + 1];
    endfunction

    function int ki_of(int profile_index);
      return profiles[3 * profile_index + 2];
    endfunction

    function int rom_tap(int row, int tap);
      return sign_extend(coefficients[row * TAPS + tap], 16);
    endfunction

    function void queue_beat(bit config_beat, int index, int payload);
      beat_t beat;
      beat.config_beat = config_beat;
      beat.index = index;
      beat.payload = payload;
      queue.push_back(beat);
    endfunction

    function void queue_settings(int carrier, int step, int kp_shift, int ki_shift);
      queue_beat(1, carrier, settings_word0(step));
      queue_beat(1, carrier, settings_word1(step, kp_shift, ki_shift));
    endfunction

    function void queue_profile(int carrier, int profile_index);
      profile[carrier] = profile_index;
      queue_settings(carrier, step_of(profile_index), kp_of(profile_index), ki_of(profile_index));
    endfunction

    function void queue_row(int row, int taps[TAPS]);
      for (int t = 0; t < TAPS; t++)
        queue_beat(1, row, coef_word(t, taps[t]));
    endfunction

    function void queue_rom_row(int row);
      int taps[TAPS];
      for (int t = 0; t < TAPS; t++)
        taps[t] = rom_tap(row, t);
      queue_row(row, taps);
    endfunction

    function void queue_coefficients();
      for (int row = 0; row < ROWS; row++)
        queue_rom_row(row);
    endfunction

    function void queue_profiles(int first, int last);
      for (int c = first; c <= last; c++)
        queue_profile(c, c % PROFILE_COUNT);
    endfunction

    function void set_data(int carrier, int profile_index, int start);
      profile[carrier] = profile_index;
      offset[carrier] = start;
      position[carrier] = 0;
    endfunction

    function void default_data();
      for (int c = 0; c < CARRIERS; c++)
        set_data(c, c % PROFILE_COUNT, (c / PROFILE_COUNT) * 509);
    endfunction

    function int sample(int carrier);
      return signals[profile[carrier] * SIGNAL_LENGTH + (offset[carrier] + position[carrier]) % SIGNAL_LENGTH];
    endfunction

    function int next_sample(int carrier);
      next_sample = sample(carrier);
      position[carrier]++;
    endfunction

    function void queue_samples(int carrier, int count);
      for (int k = 0; k < count; k++)
        queue_beat(0, carrier, next_sample(carrier));
    endfunction

    // Start a stream at a constant rate; count -1 runs until stopped.
    function void start(int carrier, real spacing, int first_cycle, int count);
      interval[carrier] = spacing;
      due[carrier] = first_cycle;
      left[carrier] = count;
      on[carrier] = 1;
    endfunction

    function void stop_all();
      for (int c = 0; c < CARRIERS; c++)
        on[c] = 0;
    endfunction

    function bit busy();
      if (queue.size() > 0)
        return 1;
      for (int c = 0; c < CARRIERS; c++)
        if (on[c] && left[c] != 0)
          return 1;
      return 0;
    endfunction

    // Choose the beat for one cycle: queued beats first, then the stream that
    // is most overdue. With pace set, samples use eight cycles in nine.
    function bit next(int edge_cycle, bit pace, output beat_t beat);
      int best;
      if (queue.size() > 0) begin
        beat = queue.pop_front();
        return 1;
      end
      if (pace && edge_cycle % 9 == 8)
        return 0;
      best = -1;
      for (int c = 0; c < CARRIERS; c++)
        if (on[c] && left[c] != 0 && due[c] <= edge_cycle)
          if (best < 0 || due[c] < due[best])
            best = c;
      if (best < 0)
        return 0;
      beat.config_beat = 0;
      beat.index = best;
      beat.payload = next_sample(best);
      due[best] += interval[best];
      if (left[best] > 0)
        left[best]--;
      return 1;
    endfunction
  endclass

endpackage
