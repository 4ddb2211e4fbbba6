// Kottayam-STR top-level testbench

`timescale 1ns / 1ps

module kottayam_str_tb;
  import str_model_pkg::*;
  import str_stimulus_pkg::*;

  localparam int MACROS = BIST_MACROS;
  localparam int ERROR_BIT = MACROS + 2;
  localparam int STATUS_BITS = ERROR_BIT + 1 + CARRIERS;
  localparam real TCK_PERIOD = 50.0;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // ports
  logic        clk = 0;
  logic        rst_n = 1;
  logic        in_valid = 0;
  logic        in_config = 0;
  logic [5:0]  in_carrier = 0;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic        out_valid;
  logic        out_ready = 1;
  logic        out_midpoint;
  logic [5:0]  out_carrier;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        tck = 0;
  logic        trst_n = 1;
  logic        tms = 1;
  logic        tdi = 0;
  logic        tdo;
  logic        test_mode = 1;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  // The derivative at eight taps and the grade at 125 MHz wrap the block under names of their own.
`ifdef STR_T8
  kottayam_str_t8 dut (
`elsif STR_125
  kottayam_str_125 dut (
`else
  kottayam_str dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_config   (in_config),
    .in_carrier  (in_carrier),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_midpoint(out_midpoint),
    .out_carrier (out_carrier),
    .out_i       (out_i),
    .out_q       (out_q),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real period_ns = 8.7;
  bit clk_stopped = 0;

  // While clk_stopped is set, clk stays low.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // test data
  logic [23:0] signals[PROFILE_COUNT * SIGNAL_LENGTH];
  logic [23:0] profiles[PROFILE_COUNT * 3];
  // Bit 16 of an entry stays set where the file has no value.
  localparam int MOST_TAPS = 8;
  logic [16:0] coefficient_rom[ROWS * MOST_TAPS];

  // Loops over carriers take their bound from a variable, so that the
  // simulator does not unroll them at every call site.
  int carrier_count = CARRIERS;

  str_scoreboard board;
  str_stimulus stim;
  string test_name;
  int seed;
  int errors;
  int cycle;

  // failure reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk)
    if (errors > 20) begin
      $display("ERROR: too many errors, stopping");
      finish_bench();
    end

  // ---------------------------------------------------------------------
  // Beat driver

  bit driver_manual = 0;
  bit accepting = 0;
  bit pace = 1;
  int samples_sent[CARRIERS];
  int sample_cycles[CARRIERS][$];

  function automatic void report_beat(bit config_beat, int index, int payload, int edge_cycle);
    if (!accepting)
      return;
    if (config_beat)
      void'(board.config_beat(edge_cycle, index, payload));
    else begin
      board.sample_beat(edge_cycle, index, (payload >> 12) & 'hFFF, payload & 'hFFF);
      samples_sent[index]++;
      sample_cycles[index].push_back(edge_cycle);
    end
  endfunction

  task automatic put_pins(bit valid, bit config_beat, int index, int payload);
    in_valid = valid;
    in_config = config_beat;
    in_carrier = index[5:0];
    in_i = payload[23:12];
    in_q = payload[11:0];
  endtask

  always @(negedge clk) begin : driver
    beat_t beat;
    if (!driver_manual) begin
      if (stim.next(cycle + 1, pace, beat)) begin
        put_pins(1, beat.config_beat, beat.index, beat.payload);
        report_beat(beat.config_beat, beat.index, beat.payload, cycle + 1);
      end else
        put_pins(0, 0, 0, 0);
    end
  end

  // Drive one beat by hand in the next cycle.
  task automatic manual_beat(bit config_beat, int index, int payload);
    @(negedge clk);
    put_pins(1, config_beat, index, payload);
    report_beat(config_beat, index, payload, cycle + 1);
  endtask

  task automatic manual_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      put_pins(0, 0, 0, 0);
    end
  endtask

  // ---------------------------------------------------------------------
  // Result monitor

  typedef enum {
    READY_HIGH,
    READY_LOW,
    READY_TOGGLE,
    READY_CONTRACT,
    READY_RANDOM
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_phase = 0;
  int ready_low_length = 64;
  int ready_random_low = 0;
  bit checking = 0;
  bit protocol_check = 0;
  bit in_reset = 1;
  bit reset_stage1 = 0;
  bit reset_stage2 = 0;
  event core_reset_landed;
  bit last_valid = 0;
  bit last_ready = 0;
  logic [30:0] last_result = 0;
  int results_seen = 0;
  int last_taken_cycle = 0;
  int port_carrier = -1;
  bit run_logging = 0;
  int run_cycles[$];
  int run_carriers[$];
  int run_first_sample[$];
  int run_last_sample[$];
  int origin_cycle = 0;
  event run_started;
  event run_ended;
  int run_started_carrier;
  int run_ended_carrier;
  int capture_carrier = -1;
  result_t captured[$];
  bit ready_history[2304];
  int low_in_window = 0;
  int most_low_in_window = 0;
  bit bist_hold = 0;
  int bist_hold_from = 0;
  bit bist_starting = 0;
  bit reset_armed = 0;
  bit zero_expected = 0;

  // A result that is owed while out_ready stays low must still be offered.
  // A whole burst is claimed within 34 cycles and its first result follows
  // within about 30 more, so the bound leaves a wide margin.
  localparam int OFFER_CYCLES = 128;
  int ready_low_cycles = 0;
  bit offer_owed = 0;

  always @(negedge clk) begin : ready_driver
    int edge_cycle;
    edge_cycle = cycle + 1;
    case (ready_mode)
      READY_HIGH: out_ready = 1;
      READY_LOW: out_ready = 0;
      READY_TOGGLE: out_ready = edge_cycle[0];
      READY_CONTRACT: out_ready = !((edge_cycle - ready_phase) % 2304 < ready_low_length && edge_cycle >= ready_phase);
      READY_RANDOM: begin
        // random stalls, never more than 64 low cycles in any 2,304
        if (ready_random_low == 0 && $urandom_range(0, 99) < 2)
          ready_random_low = $urandom_range(1, 64);
        out_ready = !(ready_random_low > 0 && low_in_window < 64);
        if (ready_random_low > 0)
          ready_random_low--;
      end
      default: out_ready = 1;
    endcase
    low_in_window += !out_ready - ready_history[edge_cycle % 2304];
    ready_history[edge_cycle % 2304] = !out_ready;
    if (low_in_window > most_low_in_window)
      most_low_in_window = low_in_window;
  end

  function automatic string result_image(logic [30:0] word);
    return $sformatf("midpoint %b carrier %0d i %h q %h", word[30], word[29:24], word[23:12], word[11:0]);
  endfunction

  always @(posedge clk) begin : monitor
    result_t got;
    logic [30:0] result_word;
    string offer_detail;
    cycle++;

    // Follow the two-stage core reset synchronizer. The functional logic is
    // in reset in the cycle before this edge when its second stage was low.
    if (!reset_stage2)
      in_reset = 1;
    else if (in_reset) begin
      in_reset = 0;
      origin_cycle = cycle;
    end

    // out_valid stays low in reset and for two edges after it
    if (checking && in_reset && cycle > 2 && out_valid === 1'b1)
      fail("out_valid high during reset");

    // out_valid stays low while BIST holds the functional logic
    if (bist_hold && cycle > bist_hold_from && out_valid === 1'b1)
      fail("out_valid high during BIST");

    result_word = {out_midpoint, out_carrier, out_i, out_q};

    // Hold the result outputs while out_valid is low, at 0 after rst_n and
    // during BIST. Between the run bit write and the hold they may only fall
    // to 0, because the run bit reaches the core after a synchronizer.
    if (bist_hold)
      bist_starting = 0;
    if (in_reset || (bist_hold && cycle > bist_hold_from)) begin
      if (result_word !== '0 && (!zero_expected || result_word !== last_result))
        fail($sformatf("result outputs %s in reset or BIST, expected 0", result_image(result_word)));
      reset_armed = 1;
      zero_expected = 1;
    end else begin
      if (reset_armed && out_valid !== 1'b1 && result_word !== last_result
          && !((bist_starting || bist_hold) && result_word === '0))
        fail($sformatf("result outputs changed with out_valid low: %s -> %s",
                       result_image(last_result), result_image(result_word)));
      zero_expected = 0;
    end

    if (checking && !in_reset) begin
      if (!out_ready)
        board.ready_low();

      // offer an owed result without waiting for out_ready
      if (out_ready)
        ready_low_cycles = 0;
      else
        ready_low_cycles++;
      if (out_ready || out_valid === 1'b1)
        offer_owed = 0;
      else if (ready_low_cycles % OFFER_CYCLES == 0) begin
        if (offer_owed)
          fail($sformatf("no result offered in %0d cycles with out_ready low although one is owed (%s)",
                         OFFER_CYCLES, offer_detail));
        offer_owed = board.missing(offer_detail) != 0;
      end

      // hold a result until it is taken
      if (protocol_check && last_valid && !last_ready) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before the result was taken");
        else if (result_word !== last_result)
          fail($sformatf("result changed while waiting: %h -> %h", last_result, result_word));
      end

      if (out_valid === 1'b1 && out_ready) begin
        results_seen++;
        last_taken_cycle = cycle;
        if (int'(out_carrier) != port_carrier) begin
          if (port_carrier >= 0) begin
            run_ended_carrier = port_carrier;
            ->run_ended;
          end
          port_carrier = out_carrier;
          run_started_carrier = out_carrier;
          ->run_started;
          if (run_logging) begin
            run_cycles.push_back(cycle);
            run_carriers.push_back(out_carrier);
          end
        end
        if (!board.result(cycle, out_carrier, out_midpoint, out_i, out_q))
          fail(board.failure);
        if (run_logging && run_carriers.size() > 0) begin
          if (run_first_sample.size() < run_carriers.size())
            run_first_sample.push_back(board.result_sample(out_carrier));
          if (run_last_sample.size() < run_carriers.size())
            run_last_sample.push_back(-1);
          run_last_sample[$] = board.result_sample(out_carrier);
        end
        if (int'(out_carrier) == capture_carrier) begin
          got.midpoint = out_midpoint;
          got.i = int'($signed(out_i));
          got.q = int'($signed(out_q));
          captured.push_back(got);
        end
      end
    end else begin
      ready_low_cycles = 0;
      offer_owed = 0;
    end
    last_valid = out_valid === 1'b1 && checking && !in_reset;
    last_ready = out_ready;
    last_result = result_word;

    // The reset lands just after the second edge with rst_n low. Beats and
    // results up to this edge were live, and the reset discards the beats.
    if (reset_stage2 && !reset_stage1) begin
      accepting = 0;
      board.core_reset();
      port_carrier = -1;
      ->core_reset_landed;
    end
    reset_stage2 = reset_stage1;
    reset_stage1 = rst_n;
  end

  // Waits on the clock side run in one process, so that their code exists once.
  typedef enum {
    CORE_JOB_STREAMS,
    CORE_JOB_QUEUE,
    CORE_JOB_DRAIN,
    CORE_JOB_RESET
  } core_job_t;

  core_job_t core_job;
  int core_job_arg;
  bit core_job_busy = 0;

  initial begin : core_server
    int start;
    int quiet;
    string detail;
    forever begin
      wait (core_job_busy);
      start = cycle;
      case (core_job)
        CORE_JOB_STREAMS: begin
          while (stim.busy()) begin
            @(posedge clk);
            if (cycle - start > core_job_arg) begin
              fail("stimulus did not finish in time");
              break;
            end
          end
        end
        CORE_JOB_QUEUE: begin
          while (stim.queue.size() > 0)
            @(posedge clk);
          @(posedge clk);
        end
        CORE_JOB_DRAIN: begin
          // wait until the ports are quiet and every owed result has come
          quiet = 0;
          while (quiet < 200) begin
            @(posedge clk);
            if (out_valid === 1'b1 || in_valid || stim.busy())
              quiet = 0;
            else
              quiet++;
            if (cycle - start > core_job_arg) begin
              fail("results still flowing at the end of the drain");
              break;
            end
          end
          if (board.missing(detail) != 0)
            fail(detail);
        end
        default: begin
          // pulse rst_n in the middle of a cycle
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 0;
          accepting = 0;
          repeat (core_job_arg)
            @(posedge clk);
          @(negedge clk);
          rst_n = 1;
          repeat (2)
            @(posedge clk);
          accepting = 1;
        end
      endcase
      core_job_busy = 0;
    end
  end

  task automatic core_call(core_job_t job, int arg);
    core_job = job;
    core_job_arg = arg;
    core_job_busy = 1;
    wait (!core_job_busy);
  endtask

  task automatic wait_streams(int limit);
    core_call(CORE_JOB_STREAMS, limit);
  endtask

  task automatic wait_queue();
    core_call(CORE_JOB_QUEUE, 0);
  endtask

  task automatic drain(int limit);
    core_call(CORE_JOB_DRAIN, limit);
  endtask

  task automatic core_reset(int low_cycles);
    core_call(CORE_JOB_RESET, low_cycles);
  endtask

  // ---------------------------------------------------------------------
  // Test access port

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit tap_tracking = 0;

  // The instruction and the run bit as the bench's scans leave them. The
  // macro top follows the run bit into clk.
  logic [3:0] tap_instruction = IR_BYPASS;
  bit run_bit = 0;
  int run_bit_cycle = 0;

  always @(negedge trst_n) begin
    tap_instruction = IR_BYPASS;
    run_bit = 0;
  end
  int tap_ignore = 0;
  event tap_paused;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Drive tms and tdi for one tck cycle and sample tdo at its rising edge.
  task automatic tap_clock(bit mode, bit data, output bit sampled, input bit wait_fall = 1);
    if (wait_fall)
      @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (tap_tracking) begin
      if (tap_ignore > 0)
        tap_ignore--;
      else begin
        if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo is %b outside the shift states (state %s)", tdo, tap_state.name()));
        tap_state = tap_next(tap_state, mode);
      end
    end
  endtask

  // TAP operations run in one process, so that their code exists once.
  typedef enum {
    TAP_JOB_RESET,
    TAP_JOB_IR,
    TAP_JOB_DR,
    TAP_JOB_STEPS,
    TAP_JOB_CHECK,
    TAP_JOB_TRST
  } tap_job_t;

  tap_job_t tap_job;
  logic [127:0] tap_job_in;
  logic [127:0] tap_job_out;
  int tap_job_length;
  int tap_job_pause_at;
  int tap_job_pause_cycles;
  bit tap_job_busy = 0;
  string check_where;
  bit check_done;
  logic [MACROS-1:0] check_failed;
  logic [STATUS_BITS-1:0] check_mask;

  initial begin : tap_server
    bit unused;
    bit sampled;
    bit is_ir;
    bit pausing;
    int length;
    int passes;
    logic [127:0] data;
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    forever begin
      wait (tap_job_busy);
      tap_job_out = '0;
      case (tap_job)
        TAP_JOB_RESET: begin
          for (int k = 0; k < 6; k++)
            tap_clock(k < 5, 0, unused);
          tap_instruction = IR_BYPASS;
        end
        TAP_JOB_STEPS: begin
          for (int k = 0; k < tap_job_length; k++)
            tap_clock(tap_job_in[k], 0, unused);
        end
        TAP_JOB_TRST: begin
          // pulse trst_n, then drive tms from the falling edge that releases it
          @(negedge tck);
          trst_n = 0;
          tap_tracking = 0;
          repeat (tap_job_pause_cycles)
            @(negedge tck);
          trst_n = 1;
          tap_state = TAP_RESET;
          tap_ignore = 2;
          tap_tracking = 1;
          for (int k = 0; k < tap_job_length; k++)
            tap_clock(tap_job_in[k], 0, unused, k > 0);
        end
        default: begin
          // one scan, or an instruction scan and a data scan for a status check
          passes = tap_job == TAP_JOB_CHECK ? 2 : 1;
          for (int pass = 0; pass < passes; pass++) begin
            is_ir = tap_job == TAP_JOB_IR || (tap_job == TAP_JOB_CHECK && pass == 0);
            length = tap_job == TAP_JOB_CHECK ? (is_ir ? 4 : STATUS_BITS) : tap_job_length;
            data = tap_job == TAP_JOB_CHECK ? (is_ir ? {124'b0, IR_STATUS} : '0) : tap_job_in;
            if (tap_state != TAP_IDLE)
              fail($sformatf("TAP scan starts in %s", tap_state.name()));
            tap_clock(1, 0, unused);
            if (is_ir)
              tap_clock(1, 0, unused);
            tap_clock(0, 0, unused);
            tap_clock(0, 0, unused);
            for (int k = 0; k < length; k++) begin
              // leave through Exit1 to Pause after the bit at pause_at
              pausing = k == tap_job_pause_at && k < length - 1 && (is_ir == (tap_job == TAP_JOB_IR));
              tap_clock(k == length - 1 || pausing, data[k], sampled);
              tap_job_out[k] = sampled;
              if (pausing) begin
                ->tap_paused;
                for (int p = 0; p <= tap_job_pause_cycles; p++)
                  tap_clock(0, 0, unused);
                tap_clock(1, 0, unused);
                tap_clock(0, 0, unused);
              end
            end
            tap_clock(1, 0, unused);
            tap_clock(0, 0, unused);

            // follow the register written at the edge that leaves Update
            if (is_ir)
              tap_instruction = data[3:0];
            else if (tap_instruction == IR_MBIST_CTRL) begin
              run_bit = data[0];
              run_bit_cycle = cycle;
            end
            if (is_ir && tap_job_out[3:0] !== 4'b0001)
              fail($sformatf("Capture-IR loaded %b, expected 0001", tap_job_out[3:0]));
          end
          if (tap_job == TAP_JOB_CHECK) begin
            // compare the snapshot with the model
            status = tap_job_out[STATUS_BITS-1:0];
            expected = expected_status(check_done, check_failed);
            if (((status ^ expected) & ~check_mask) != 0)
              fail($sformatf("%s: STATUS %s, expected %s", check_where, status_image(status),
                             status_image(expected)));
            else
              $display("status %s: %s", check_where, status_image(status));
          end
        end
      endcase
      tap_job_busy = 0;
    end
  end

  task automatic tap_call(tap_job_t job, logic [127:0] data, int length, int pause_at = -1, int pause_cycles = 0);
    tap_job = job;
    tap_job_in = data;
    tap_job_length = length;
    tap_job_pause_at = pause_at;
    tap_job_pause_cycles = pause_cycles;
    tap_job_busy = 1;
    wait (!tap_job_busy);
  endtask

  // Read the status snapshot, with an optional pause in the middle of Shift-DR.
  task automatic read_status(output logic [STATUS_BITS-1:0] status, input int pause_at = -1,
                             input int pause_cycles = 0);
    tap_call(TAP_JOB_IR, {124'b0, IR_STATUS}, 4);
    tap_call(TAP_JOB_DR, '0, STATUS_BITS, pause_at, pause_cycles);
    status = tap_job_out[STATUS_BITS-1:0];
  endtask

  task automatic write_run_bit(bit value);
    if (value)
      bist_starting = 1;
    tap_call(TAP_JOB_IR, {124'b0, IR_MBIST_CTRL}, 4);
    tap_call(TAP_JOB_DR, {127'b0, value}, 1);
  endtask

  function automatic logic [STATUS_BITS-1:0] expected_status(bit done, logic [MACROS-1:0] failed);
    logic [STATUS_BITS-1:0] status;
    status = '0;
    status[0] = 1;
    status[1] = done;
    status[MACROS+1:2] = failed;
    status[ERROR_BIT] = board.config_error();
    status[STATUS_BITS-1:ERROR_BIT+1] = board.drop_flags();
    return status;
  endfunction

  function automatic string status_image(logic [STATUS_BITS-1:0] status);
    return $sformatf("valid %b done %b fail %b config_error %b drop %016h",
                     status[0], status[1], status[MACROS+1:2], status[ERROR_BIT], status[STATUS_BITS-1:ERROR_BIT+1]);
  endfunction

  // Compare the status snapshot with the model; mask bits are not compared.
  task automatic check_status(string where, bit done = 0, logic [MACROS-1:0] failed = '0,
                              logic [STATUS_BITS-1:0] mask = '0);
    check_where = where;
    check_done = done;
    check_failed = failed;
    check_mask = mask;
    tap_call(TAP_JOB_CHECK, '0, 0);
  endtask

  // ---------------------------------------------------------------------
  // Common steps

  task automatic start_block();
    // Assert both resets after time zero, with test_mode still high, and
    // drop test_mode before the first clk edge. The simulator clears a flop
    // only on an edge of its reset net, and a register fill that leaves a
    // reset synchronizer at 0 would pass no edge on. The bypass brings the
    // edge to every reset pin, as the reset level does in silicon.
    #(period_ns / 4.0);
    rst_n = 0;
    trst_n = 0;
    #(period_ns / 8.0);
    test_mode = 0;
    accepting = 0;
    checking = 0;
    board.core_reset();
    port_carrier = -1;
    foreach (sample_cycles[c]) begin
      sample_cycles[c].delete();
      samples_sent[c] = 0;
    end
    repeat (6)
      @(posedge clk);
    checking = 1;
    repeat (2)
      @(posedge clk);
    fork
      tap_call(TAP_JOB_TRST, 'b0111111, 7, 0, 1);
      begin
        @(negedge clk);
        rst_n = 1;
        repeat (2)
          @(posedge clk);
        accepting = 1;
        protocol_check = 1;
      end
    join
    $display("%s: reset released at cycle %0d", test_name, cycle);
  endtask

  task automatic write_coefficients();
    stim.queue_coefficients();
    wait_queue();
    board.mark_coefficients_written();
  endtask

  task automatic configure_carriers(int first, int last);
    stim.queue_profiles(first, last);
    wait_queue();
  endtask

  task automatic configure_block(int first, int last);
    write_coefficients();
    configure_carriers(first, last);
  endtask

  // Slot of carrier c in an aligned 8-in-9 frame of 72 cycles.
  function automatic int aligned_slot(int carrier);
    return 9 * (carrier / 8) + carrier % 8;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  function automatic int next_frame(int from, int frame);
    return ((from + frame) / frame) * frame;
  endfunction

  // Start logging the runs of results at the port.
  task automatic start_run_log();
    run_cycles.delete();
    run_carriers.delete();
    run_first_sample.delete();
    run_last_sample.delete();
    port_carrier = -1;
    run_logging = 1;
  endtask

  // Picks seen at the port. A carrier picked again straight after its own
  // burst continues in place, so a run stands for every burst that its
  // results came from.
  function automatic void seen_picks(ref int picks[$]);
    int bursts;
    picks.delete();
    foreach (run_carriers[k]) begin
      bursts = 1;
      if (k >= run_first_sample.size() || run_first_sample[k] < 0 || run_last_sample[k] < 0)
        fail($sformatf("run %0d of carrier %0d: the samples of its results are not known", k, run_carriers[k]));
      else
        bursts = run_last_sample[k] / BURST - run_first_sample[k] / BURST + 1;
      repeat (bursts)
        picks.push_back(run_carriers[k]);
    end
  endfunction

  // Offsets, in cycles, of the scheduler's cycle counter from the bench's
  // count, which starts at the first edge that takes a beat. The
  // specification leaves the latency of the input stage open.
  localparam int ORIGIN_SLACK = 4;

  // Replay the samples of some carriers recorded from a cycle on in a pick
  // rule with the given counter origin. Each of the first given picks is
  // claimed as soon as its carrier has a burst when its bit in early is set,
  // else after the last sample.
  function automatic str_pick_rule replay_samples(int carriers[$], int from_cycle, int origin, int picks[$],
                                                  int given, int early);
    str_pick_rule rule;
    int soon[CARRIERS];
    int late[CARRIERS];
    int c;
    rule = new(origin);
    for (int k = 0; k < given; k++)
      if (early[k])
        soon[picks[k]]++;
      else
        late[picks[k]]++;
    foreach (carriers[n]) begin
      c = carriers[n];
      foreach (sample_cycles[c][k]) begin
        if (sample_cycles[c][k] < from_cycle)
          continue;
        rule.sample(c, sample_cycles[c][k]);
        if (soon[c] > 0 && rule.waiting[c] > 0) begin
          rule.claim(c);
          soon[c]--;
        end
      end
      late[c] += soon[c];
      repeat (late[c])
        rule.claim(c);
    end
    return rule;
  endfunction

  // Follow the picks after the given ones, and return how many of them the
  // rule gives, with the first difference in detail.
  function automatic int follow_picks(str_pick_rule rule, int picks[$], int given, bit drained, output string detail);
    int expected;
    int last;
    detail = "";
    last = picks[given - 1];
    for (int k = given; k < picks.size(); k++) begin
      expected = rule.pick(last);
      if (expected != picks[k]) begin
        detail = $sformatf("burst %0d went to %s, the pick rule gives %s", k, rule.image(picks[k]),
                           rule.image(expected));
        return k - given;
      end
      rule.claim(expected);
      last = expected;
    end
    if (drained && rule.eligible() > 0) begin
      detail = $sformatf("%0d bursts that the pick rule holds eligible were never served, first of carrier %0d",
                         rule.eligible(), rule.pick(last));
      return picks.size() - given - 1;
    end
    return picks.size() - given;
  endfunction

  // Check the bursts of the logged runs after the first given ones against
  // the pick rule, with the samples recorded for the carriers from a cycle on,
  // when their FIFOs were empty. The first picks may have been made while
  // samples still arrived. The order must follow the rule at one counter
  // origin in the slack at least, or at every one when every_origin is set,
  // for a case built with margins to the tick edges.
  function automatic void check_pick_order(string where, int carriers[$], int from_cycle, int given, bit drained,
                                           bit every_origin);
    int picks[$];
    str_pick_rule rule;
    string detail;
    string closest;
    string origins;
    int followed;
    int most;
    int worlds;
    int matched;
    int listed;
    seen_picks(picks);
    if (picks.size() <= given) begin
      fail($sformatf("%s: %0d bursts seen, too few to check the pick order", where, picks.size()));
      return;
    end
    most = -1;
    worlds = 0;
    matched = 0;
    origins = "";
    listed = ORIGIN_SLACK + 1;
    for (int shift = -ORIGIN_SLACK; shift <= ORIGIN_SLACK; shift++)
      for (int early = 0; early < (1 << given); early++) begin
        rule = replay_samples(carriers, from_cycle, origin_cycle + shift, picks, given, early);
        followed = follow_picks(rule, picks, given, drained, detail);
        worlds++;
        if (detail == "") begin
          matched++;
          if (shift != listed)
            origins = {origins, $sformatf(" %0d", shift)};
          listed = shift;
        end else if (followed > most) begin
          most = followed;
          closest = $sformatf("counter origin %0d: %s", shift, detail);
        end
      end
    if (matched == 0)
      fail($sformatf("%s: no counter origin within %0d cycles gives the pick order; closest, %s",
                     where, ORIGIN_SLACK, closest));
    else if (every_origin && matched != worlds)
      fail($sformatf("%s: the pick order follows the rule at counter origins%s only; otherwise %s",
                     where, origins, closest));
    else begin
      $display("%s: %0d bursts follow the pick rule at counter origins%s", where, picks.size() - given, origins);
      if (picks.size() <= 16) begin
        detail = "";
        foreach (picks[k])
          detail = {detail, $sformatf(" %0d", picks[k])};
        $display("%s: carriers in pick order%s", where, detail);
      end
    end
  endfunction

  task automatic print_summary();
    $display("%s: %0d results checked, %0d samples accepted, %0d dropped by the model",
             test_name, board.results_checked, board.samples_accepted, board.samples_dropped);
  endtask

  task automatic finish_test(logic [STATUS_BITS-1:0] mask = '0);
    drain(20000);
    check_status("end of test", 0, 0, mask);
    print_summary();
    if (board.results_checked == 0 && test_name != "idle")
      fail("no result was checked");
  endtask

  // Bring the bench back to its start for the next test of a run. The
  // coefficient versions stay, as the rows do in the design.
  task automatic restart_bench();
    stim.stop_all();
    stim.queue.delete();
    stim.default_data();
    ready_mode = READY_HIGH;
    ready_low_length = 64;
    most_low_in_window = 0;
    pace = 1;
    driver_manual = 0;
    run_logging = 0;
    capture_carrier = -1;
    captured.delete();
    results_seen = 0;
    clk_stopped = 0;
    board.samples_accepted = 0;
    board.samples_dropped = 0;
    board.results_checked = 0;
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Full load: fill with out_ready low, time the bursts, then hold 8 in 9
  task automatic test_workload();
    int base;
    int all_carriers[$];
    int bursts;
    real mean;
    int figure;

    start_block();
    configure_block(0, CARRIERS - 1);

    // fill every FIFO with out_ready low
    $display("workload: filling the FIFOs with out_ready low");
    ready_mode = READY_LOW;
    base = next_frame(cycle + 2, 72);
    for (int c = 0; c < carrier_count; c++)
      stim.start(c, 72.0, base + aligned_slot(c), FIFO_DEPTH);
    wait_streams(FIFO_DEPTH * 72 + 500);
    wait_cycles(100);

    // Release, time the starts of the runs and let every FIFO empty. A
    // carrier whose deadline comes late still holds 64 samples when others
    // have had both their bursts, so the full load waits for the drain.
    start_run_log();
    ready_mode = READY_HIGH;
    drain(3 * CARRIERS * 2 * BURST);

    if (run_cycles.size() < CARRIERS + 2)
      fail($sformatf("only %0d runs seen after the release", run_cycles.size()));
    else begin
      // a run of a carrier picked again in place holds more than one burst
      bursts = 0;
      for (int k = 1; k <= CARRIERS; k++)
        bursts += run_last_sample[k] / BURST - run_first_sample[k] / BURST + 1;
      mean = real'(run_cycles[CARRIERS + 1] - run_cycles[1]) / real'(bursts);
      figure = $rtoi(mean + 0.5);
      $display("workload: %0d bursts from cycle %0d to %0d, mean %0.2f cycles per burst",
               bursts, run_cycles[1], run_cycles[CARRIERS + 1], mean);
      $display("FIGURE burst_cycles %0d", figure);
      if (mean > 36.0)
        fail($sformatf("mean burst time %0.2f cycles exceeds 36", mean));

      // check the pick order of every burst, while no sample arrives
      for (int c = 0; c < carrier_count; c++)
        all_carriers.push_back(c);
      check_pick_order("workload", all_carriers, 0, 2, 1, 0);
    end
    run_logging = 0;

    // hold the full load for the power window
    base = next_frame(cycle, 72);
    for (int c = 0; c < carrier_count; c++)
      stim.start(c, 72.0, base + aligned_slot(c), -1);

    wait_cycles(2304);
    $display("FIGURE power_start_ns %0d", int'($realtime));
    wait_cycles(2 * 2304);
    $display("FIGURE power_end_ns %0d", int'($realtime));
    stim.stop_all();
    finish_test();
  endtask

  // Sixteen carriers at a quarter of the full sample rate
  task automatic test_quarter();
    int carriers[16] = '{0, 9, 18, 27, 36, 45, 54, 63, 4, 13, 22, 31, 32, 41, 50, 59};
    int base;

    start_block();
    write_coefficients();
    for (int k = 0; k < 16; k++)
      stim.queue_profile(carriers[k], (carriers[k]) % PROFILE_COUNT);
    wait_queue();

    base = next_frame(cycle + 2, 72);
    for (int k = 0; k < 16; k++)
      stim.start(carriers[k], 72.0, base + aligned_slot(4 * k), -1);
    wait_cycles(2304);
    $display("FIGURE power_start_ns %0d", int'($realtime));
    wait_cycles(2 * 2304);
    $display("FIGURE power_end_ns %0d", int'($realtime));
    stim.stop_all();
    finish_test();
  endtask

  // Configuration beats only
  task automatic test_idle();
    int row;
    start_block();
    configure_block(0, CARRIERS - 1);

    $display("FIGURE power_start_ns %0d", int'($realtime));
    row = 0;
    repeat (3 * 2304 / 128) begin
      stim.queue_rom_row(row % ROWS);
      if (row % 4 == 0)
        stim.queue_profile((row / 4) % CARRIERS, (row / 4) % PROFILE_COUNT);
      row++;
      wait_cycles(128);
    end
    $display("FIGURE power_end_ns %0d", int'($realtime));
    finish_test();
    if (results_seen != 0)
      fail("results appeared without samples");
  endtask

  // Short traffic on a few carriers after a restart of the functional logic
  task automatic traffic_after_restart(string where, bit write_rows = 1);
    $display("bist: traffic %s", where);
    if (write_rows)
      write_coefficients();
    configure_carriers(0, 7);
    for (int c = 0; c < 8; c++) begin
      stim.set_data(c, c % PROFILE_COUNT, 100 * c);
      stim.start(c, 12.0, cycle + 10 + c, 160);
    end
    wait_streams(4000);
    drain(5000);
  endtask

  // Run BIST to the end and check its result through STATUS.
  task automatic run_bist(logic [MACROS-1:0] expect_fail, bit pulse_reset, output bit done);
    logic [STATUS_BITS-1:0] status;
    int polls;

    stim.stop_all();
    drain(5000);
    $display("bist: run bit set at cycle %0d", cycle);
    write_run_bit(1);

    // Capture-DR of MBIST_CTRL loads the run bit
    tap_call(TAP_JOB_DR, 1, 1);
    if (tap_job_out[0] !== 1'b1)
      fail("MBIST_CTRL did not capture the run bit");
    checking = 0;
    accepting = 0;
    board.bist_run();
    port_carrier = -1;
    bist_hold = 1;
    bist_hold_from = cycle + 20;

    // beats and ready changes during BIST are ignored
    for (int c = 0; c < 4; c++)
      stim.start(c, 7.0, cycle + 30, 40);
    ready_mode = READY_TOGGLE;

    if (pulse_reset) begin
      wait_cycles(2000);
      $display("bist: rst_n pulse during the run");
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      wait_cycles(6);
      @(negedge clk);
      rst_n = 1;
    end

    done = 0;
    polls = 0;
    while (!done && polls < 60) begin
      wait_cycles(500);
      read_status(status);
      polls++;
      done = status[1];
    end
    ready_mode = READY_HIGH;
    stim.stop_all();
    if (!done) begin
      fail($sformatf("bist_done not set after %0d polls (%s)", polls, status_image(status)));
      return;
    end
    $display("bist: done after %0d polls at cycle %0d: %s", polls, cycle, status_image(status));
    if (!status[0])
      fail("STATUS valid bit not set");
    if (status[MACROS+1:2] != expect_fail) begin
      if (expect_fail != 0 && status[MACROS+1:2] == 0)
        fail($sformatf("fault not flagged: bist_fail %b, expected %b", status[MACROS+1:2], expect_fail));
      else
        fail($sformatf("bist_fail %b, expected %b", status[MACROS+1:2], expect_fail));
    end
    if (status[ERROR_BIT] || status[STATUS_BITS-1:ERROR_BIT+1] != 0)
      fail($sformatf("flags of the functional logic set during BIST: %s", status_image(status)));

    // bist_done stays high until the run bit is cleared, rst_n or not
    if (pulse_reset) begin
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      wait_cycles(6);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(20);
      check_status("after rst_n with the run bit still set", 1, expect_fail);
    end
  endtask

  // End BIST and let the functional logic restart.
  task automatic end_bist();
    write_run_bit(0);
    wait_cycles(100);
    bist_hold = 0;
    checking = 1;
    accepting = 1;
    $display("bist: run bit cleared, traffic resumes at cycle %0d", cycle);
  endtask

  // Once the run bit is cleared, the specification does not fix bist_done
  // and bist_fail, so they are not compared.
  localparam logic [STATUS_BITS-1:0] bist_result_mask = {{STATUS_BITS-MACROS-2{1'b0}}, {MACROS{1'b1}}, 2'b10};

  // Carrier whose sample, dropped before BIST starts, shows the start's edge.
  localparam int EARLY_CARRIER = 21;

  // Hold the functional logic in reset by rst_n, stop clk with rst_n still
  // low, assert trst_n and release both, then set the run bit and load
  // STATUS. When clk restarts, the functional logic takes a
  // beat at the third edge and BIST holds it in reset after the fifth, where
  // the snapshot is taken, so the snapshot shows the beat's drop flag. A
  // synchronizer that releases early moves the snapshot or the BIST start to
  // an earlier edge and hides the flag.
  task automatic bist_from_stopped_clock();
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    stim.stop_all();
    drain(5000);
    $display("bist: both resets, the run bit and a status request with clk stopped at cycle %0d", cycle);
    @(posedge clk);
    #(period_ns * 0.3);
    checking = 0;
    accepting = 0;
    rst_n = 0;
    wait_cycles(4);
    @(negedge clk);
    clk_stopped = 1;
    tap_call(TAP_JOB_TRST, 'b0111111, 7, 0, 1);
    rst_n = 1;
    write_run_bit(1);
    tap_call(TAP_JOB_IR, {124'b0, IR_STATUS}, 4);

    // restart clk with a sample of an unconfigured carrier at the third edge
    driver_manual = 1;
    clk_stopped = 0;
    repeat (2)
      @(negedge clk);
    put_pins(1, 0, EARLY_CARRIER, stim.sample(EARLY_CARRIER));
    @(negedge clk);
    put_pins(0, 0, 0, 0);
    driver_manual = 0;
    board.bist_run();
    bist_hold = 1;
    bist_hold_from = cycle + 20;

    // read the snapshot once the answer has crossed to tck
    wait_cycles(40);
    tap_call(TAP_JOB_DR, '0, STATUS_BITS);
    status = tap_job_out[STATUS_BITS-1:0];
    expected = '0;
    expected[0] = 1;
    expected[STATUS_BITS - CARRIERS + EARLY_CARRIER] = 1;
    if (status !== expected)
      fail($sformatf("STATUS after the restart of clk: %s, expected %s", status_image(status), status_image(expected)));
    else
      $display("bist: snapshot from the fifth edge after the restart: %s", status_image(status));
  endtask

  // Stop the run with a trst_n pulse shorter than a clk period while rst_n is
  // low. The pulse also clears the run bit, so BIST must not start again and
  // the functional logic restarts once rst_n rises.
  task automatic abort_by_both_resets();
    wait_cycles(3000);
    $display("bist: rst_n and a short trst_n pulse stop the run at cycle %0d", cycle);
    tap_tracking = 0;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    #(period_ns * 0.2);
    trst_n = 0;
    #(period_ns * 0.3);
    trst_n = 1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;

    // bring the TAP back to Run-Test/Idle
    tap_call(TAP_JOB_RESET, '0, 0);
    tap_state = TAP_IDLE;
    tap_tracking = 1;
    wait_cycles(100);
    bist_hold = 0;
    checking = 1;
    accepting = 1;
  endtask

  // Carriers whose samples, left unconfigured, show which beats a restart takes,
  // and one that keeps its FIFO bank writing up to the start
  localparam int IGNORED_CARRIER = 40;
  localparam int TAKEN_CARRIER = 41;
  localparam int BUSY_CARRIER = 3;

  // End short runs by trst_n 40% of a period after the first to the fourth
  // clk edge after the run bit is set. The engine sees the run bit two edges
  // later, so these runs end in ENTER, in SETTLE, in RUN before the first
  // access and in RUN after it. Samples up to the third edge keep a FIFO bank
  // writing until the functional logic is held, which the macro top's rule on
  // BIST_EN needs to see. Each run restarts the functional logic as after
  // rst_n, at the eighth edge after trst_n falls, and clears bist_done.
  // Samples of unconfigured carriers at the seventh and eighth edges show in
  // the drop flags which of them was taken.
  task automatic short_runs();
    int fall_cycle;
    int update_cycle;
    stim.stop_all();
    drain(5000);

    for (int edges = 1; edges <= 4; edges++) begin
      // enable the busy carrier unknown to the model, which BIST resets
      accepting = 0;
      stim.queue_profile(BUSY_CARRIER, 0);
      wait_queue();
      driver_manual = 1;

      fork
        begin
          // sample in every cycle from Update-DR to the third edge after the run bit
          wait (tap_state == TAP_UPDATE_DR);
          update_cycle = cycle;
          do begin
            @(negedge clk);
            put_pins(1, 0, BUSY_CARRIER, stim.sample(BUSY_CARRIER));
          end while (run_bit_cycle < update_cycle || cycle + 1 < run_bit_cycle + 3);
          @(negedge clk);
          put_pins(0, 0, 0, 0);
        end
        begin
          write_run_bit(1);
          checking = 0;
          board.bist_run();
          port_carrier = -1;

          // clear the run bit by trst_n
          repeat (edges)
            @(posedge clk);
          #(period_ns * 0.4);
          fall_cycle = cycle;
          bist_hold = 1;
          bist_hold_from = fall_cycle - edges + 3;
          $display("bist: trst_n ends a short run %0d edges after the run bit at cycle %0d", edges, fall_cycle);
          tap_tracking = 0;
          trst_n = 0;
          #(period_ns * 0.3);
          trst_n = 1;
        end
      join

      // drive one sample for the seventh edge after the fall and one for the eighth
      while (cycle + 1 < fall_cycle + 7)
        @(negedge clk);
      put_pins(1, 0, IGNORED_CARRIER, stim.sample(IGNORED_CARRIER));
      @(negedge clk);
      accepting = 1;
      put_pins(1, 0, TAKEN_CARRIER, stim.sample(TAKEN_CARRIER));
      report_beat(0, TAKEN_CARRIER, stim.sample(TAKEN_CARRIER), cycle + 1);
      @(negedge clk);
      put_pins(0, 0, 0, 0);
      driver_manual = 0;
      bist_hold = 0;
      checking = 1;

      // bring the TAP back to Run-Test/Idle and read the flags
      tap_call(TAP_JOB_RESET, '0, 0);
      tap_state = TAP_IDLE;
      tap_tracking = 1;
      wait_cycles(20);
      check_status($sformatf("after the short run of %0d edges", edges));
    end
  endtask

  // Memory BIST through the TAP, a start from a stopped clk, aborts by both
  // resets and by trst_n, a clean run and short runs ended by trst_n
  task automatic test_bist();
    logic [MACROS-1:0] expect_fail;
    bit done;
    if (!$value$plusargs("bist_expect=%h", expect_fail))
      expect_fail = '0;
    $display("bist: %0d macros, STATUS of %0d bits", MACROS, STATUS_BITS);

    start_block();
    if (expect_fail == 0)
      traffic_after_restart("before BIST");

    // first run
    run_bist(expect_fail, expect_fail == 0, done);
    if (expect_fail != 0) begin
      if (errors == 0)
        $display("bist: fault flagged on exactly the expected macros %b", expect_fail);
      finish_bench();
    end
    end_bist();

    // March C- ends by reading zeros, so every coefficient row is now zero
    board.bist_complete();
    traffic_after_restart("with the coefficient rows left by BIST", 0);
    traffic_after_restart("after the first run");
    check_status("after the first run", 0, 0, bist_result_mask);

    // start from a stopped clk, then stop by both resets
    bist_from_stopped_clock();
    abort_by_both_resets();
    traffic_after_restart("after the abort by both resets");
    check_status("after the abort by both resets", 0, 0, bist_result_mask);

    // start a run in mid-traffic, which stops the traffic at once, and abort it by trst_n
    for (int c = 0; c < 8; c++)
      stim.start(c, 12.0, cycle + 10 + c, -1);
    wait_cycles(1000);
    $display("bist: run bit set in mid-traffic at cycle %0d", cycle);
    write_run_bit(1);
    checking = 0;
    accepting = 0;
    stim.stop_all();
    board.bist_run();
    port_carrier = -1;
    bist_hold = 1;
    bist_hold_from = cycle + 20;
    wait_cycles(3000);
    $display("bist: trst_n abort at cycle %0d", cycle);
    tap_call(TAP_JOB_TRST, 'b0111111, 7, 0, 4);
    wait_cycles(100);
    bist_hold = 0;
    checking = 1;
    accepting = 1;
    traffic_after_restart("after the abort");
    check_status("after the abort", 0, 0, bist_result_mask);

    // clean run
    run_bist('0, 0, done);
    end_bist();
    traffic_after_restart("after the clean run");

    // short runs ended by trst_n, from ENTER to the first access
    short_runs();
    traffic_after_restart("after the short runs");
    finish_test();
  endtask

  // rst_n and trst_n alone in mid-traffic
  task automatic test_resets();
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;

    start_block();

    // Test-Logic-Reset selects BYPASS, which captures 0
    tap_call(TAP_JOB_DR, 'hA5, 8);
    if (tap_job_out[7:0] !== 8'h4A)
      fail($sformatf("BYPASS after reset shifted out %h, expected 4a", tap_job_out[7:0]));

    // with clk stopped the core cannot answer, so STATUS captures zeros
    @(negedge clk);
    clk_stopped = 1;
    read_status(status);
    clk_stopped = 0;
    if (status !== '0)
      fail($sformatf("STATUS captured before the answer: %s, expected zeros", status_image(status)));
    check_status("after clk restarts");

    configure_block(0, 15);
    for (int c = 0; c < 16; c++)
      stim.start(c, 36.0, cycle + 5 + c, -1);
    wait_cycles(1500);

    // core reset in mid-traffic
    $display("resets: rst_n in mid-traffic at cycle %0d", cycle);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    accepting = 0;
    stim.stop_all();
    driver_manual = 1;
    manual_idle(8);

    // beats at the first two edges are ignored, the third is taken
    rst_n = 1;
    put_pins(1, 1, 5, settings_word1(stim.step_of(5), 9, 15));
    @(negedge clk);
    put_pins(1, 0, 3, stim.sample(3));
    @(negedge clk);
    accepting = 1;
    put_pins(1, 1, 9, settings_word0(stim.step_of(1)));
    report_beat(1, 9, settings_word0(stim.step_of(1)), cycle + 1);
    @(negedge clk);
    put_pins(1, 1, 9, settings_word1(stim.step_of(1), stim.kp_of(1), stim.ki_of(1)));
    report_beat(1, 9, settings_word1(stim.step_of(1), stim.kp_of(1), stim.ki_of(1)), cycle + 1);
    @(negedge clk);
    put_pins(0, 0, 0, 0);
    driver_manual = 0;

    // carrier 9 runs on the settings taken at the third edge
    stim.set_data(9, 1, 2000);
    stim.start(9, 4.0, cycle + 4, 512);
    wait_streams(4000);
    drain(3000);
    check_status("after rst_n");

    // trst_n in mid-traffic has no effect on results
    for (int c = 0; c < 16; c++)
      if (c != 9)
        stim.queue_profile(c, c % PROFILE_COUNT);
    wait_queue();
    for (int c = 0; c < 16; c++)
      stim.start(c, 24.0, cycle + 5 + c, -1);
    wait_cycles(600);
    // trst_n in mid-traffic, then a TAP access from the third tck edge on.
    // The first sequence fails on a TAP that misses the third edge, the
    // second on one that already follows the second edge.
    $display("resets: trst_n in mid-traffic at cycle %0d", cycle);
    tap_call(TAP_JOB_TRST, 'b010, 3, 0, 5);
    check_status("right after trst_n");
    wait_cycles(200);
    tap_call(TAP_JOB_TRST, 'b0100, 4, 0, 5);
    check_status("right after a second trst_n");
    stim.stop_all();
    drain(4000);

    // rst_n during a STATUS shift leaves the TAP alone
    expected = expected_status(0, '0);
    fork
      read_status(status, 40, 30);
      begin
        @(tap_paused);
        core_reset(6);
      end
    join
    if (status !== expected)
      fail($sformatf("STATUS shifted across rst_n: %s, expected %s", status_image(status), status_image(expected)));

    // an instruction scan through Pause-IR
    tap_call(TAP_JOB_IR, {124'b0, IR_STATUS}, 4, 1, 3);
    tap_call(TAP_JOB_DR, '0, STATUS_BITS);
    if (tap_job_out[STATUS_BITS-1:0] !== expected_status(0, '0))
      fail($sformatf("STATUS after a paused instruction scan: %s", status_image(tap_job_out[STATUS_BITS-1:0])));

    // clean traffic after both resets
    configure_carriers(0, 15);
    for (int c = 0; c < 16; c++)
      stim.start(c, 24.0, cycle + 5 + c, 200);
    wait_streams(6000);
    finish_test();
  endtask

  // Load STATUS twice with clk stopped and capture. The core answers only on
  // clk, so the second load withdraws the first request and Capture-DR shows
  // the holding register as it stands.
  task automatic read_withdrawn(string where, logic [STATUS_BITS-1:0] expected);
    logic [STATUS_BITS-1:0] status;
    tap_call(TAP_JOB_IR, {124'b0, IR_STATUS}, 4);
    tap_call(TAP_JOB_IR, {124'b0, IR_STATUS}, 4);
    tap_call(TAP_JOB_DR, '0, STATUS_BITS);
    status = tap_job_out[STATUS_BITS-1:0];
    if (status !== expected)
      fail($sformatf("STATUS %s: %s, expected %s", where, status_image(status), status_image(expected)));
    else
      $display("snapshot: %s: %s", where, status_image(status));
  endtask

  // The holding register with clk stopped: kept by rst_n alone, cleared by
  // both resets together. rst_n reaches the functional logic only through
  // clk edges, so every rst_n pulse spans at least three of them.
  task automatic test_snapshot();
    logic [STATUS_BITS-1:0] taken;

    start_block();
    configure_block(0, 7);

    // set drop flags and config_error, and take a snapshot of them
    for (int c = 0; c < 8; c++)
      stim.start(c, 12.0, cycle + 10 + c, 96);
    stim.queue_beat(0, 40, stim.next_sample(40));
    stim.queue_beat(0, 63, stim.next_sample(63));
    stim.queue_beat(1, 4, settings_word1(stim.step_of(4), 9, 15));
    wait_streams(3000);
    drain(3000);
    check_status("with flags set");
    taken = expected_status(0, '0);
    if (taken[STATUS_BITS-1:ERROR_BIT] == '0)
      fail("the model set no flag to snapshot");

    // withdrawn requests show the last snapshot, also after rst_n alone
    $display("snapshot: clk stopped at cycle %0d", cycle);
    @(negedge clk);
    clk_stopped = 1;
    read_withdrawn("with clk stopped", taken);
    clk_stopped = 0;
    core_reset(4);
    $display("snapshot: rst_n alone cleared the flags, clk stopped at cycle %0d", cycle);
    @(negedge clk);
    clk_stopped = 1;
    read_withdrawn("after rst_n alone with clk stopped", taken);

    // both resets together clear the holding register
    checking = 0;
    accepting = 0;
    rst_n = 0;
    tap_call(TAP_JOB_TRST, 'b0111111, 7, 0, 1);
    read_withdrawn("after both resets with clk stopped", '0);

    // restart clk with rst_n still low, then a snapshot of the cleared flags and traffic
    clk_stopped = 0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    repeat (2)
      @(posedge clk);
    accepting = 1;
    checking = 1;
    $display("snapshot: clk restarted at cycle %0d", cycle);
    check_status("after clk restarts");
    configure_carriers(0, 7);
    for (int c = 0; c < 8; c++)
      stim.start(c, 12.0, cycle + 10 + c, 96);
    wait_streams(3000);
    finish_test();
  endtask

  // Start count samples of a carrier with the first in the middle of tick
  // zero + first and the last in the middle of tick zero + last.
  function automatic void start_samples(int carrier, int zero, int first, int last, int count);
    int from;
    from = origin_cycle + TICK_CYCLES * (zero + first) + TICK_CYCLES / 2;
    stim.start(carrier, real'(TICK_CYCLES * (last - first)) / real'(count - 1), from, count);
  endfunction

  // out_ready toggling, long stalls, pick order and the contract stall
  task automatic test_stall();
    int carriers[16] = '{0, 9, 18, 27, 36, 45, 54, 63, 4, 13, 22, 31, 32, 41, 50, 59};
    int order_carriers[10] = '{1, 2, 3, 5, 6, 7, 8, 10, 11, 12};
    int counts[10] = '{32, 40, 33, 56, 48, 63, 36, 32, 40, 40};
    int counted[$];
    int timed[$] = '{14, 16, 17, 19, 21, 23, 24, 25, 26, 28, 29};
    int picks[$];
    int every[$];
    int zero;
    int from;
    int base;
    int start;

    start_block();
    configure_block(0, CARRIERS - 1);

    // Age of a slow half on every carrier. Carrier 14 takes the first burst
    // alone, as in the prepared deadlines below. Every other carrier but 33
    // fills a half from tick k to tick k + 530, k its number, so that its
    // fill modulo 512 is 18 ticks and only its age leaves it not measured.
    // Carrier 33 fills in 100 ticks to a deadline later than any of theirs
    // would be, so it goes first and the others follow in round-robin order.
    $display("stall: pick order after slow halves on every carrier");
    stim.queue_settings(14, STEP_MIN, 9, 15);
    wait_queue();
    from = cycle;
    ready_mode = READY_LOW;
    zero = (cycle - origin_cycle) / TICK_CYCLES + 4;
    stim.start(14, 1.0, cycle + 2, BURST);
    for (int c = 0; c < carrier_count; c++) begin
      every.push_back(c);
      if (c != 14 && c != 33)
        start_samples(c, zero, c, c + 530, BURST);
    end
    start_samples(33, zero, 500, 600, BURST);
    wait_streams(TICK_CYCLES * 620);
    wait_cycles(50);
    start_run_log();
    ready_mode = READY_HIGH;
    drain(8000);
    run_logging = 0;
    seen_picks(picks);
    if (picks.size() != CARRIERS)
      fail($sformatf("%0d bursts seen in the pick order check, expected %0d", picks.size(), CARRIERS));
    else
      check_pick_order("stall: slow halves", every, from, 1, 1, 1);

    // toggle out_ready every cycle
    $display("stall: out_ready toggling every cycle");
    ready_mode = READY_TOGGLE;
    base = next_frame(cycle + 2, 72);
    for (int k = 0; k < 16; k++)
      stim.start(carriers[k], 72.0, base + aligned_slot(4 * k), -1);
    wait_cycles(3000);

    // long spans with out_ready low
    $display("stall: long stalls");
    for (int k = 0; k < 16; k++)
      stim.interval[carriers[k]] = 300.0;
    repeat (3) begin
      ready_mode = READY_LOW;
      wait_cycles(600);
      ready_mode = READY_HIGH;
      wait_cycles(250);
    end
    stim.stop_all();
    drain(5000);

    // pick order from prepared counts
    $display("stall: pick order from prepared counts");
    from = cycle;
    ready_mode = READY_LOW;
    for (int k = 0; k < 10; k++) begin
      stim.start(order_carriers[k], 1.0, cycle + 2, counts[k]);
      wait_streams(200);
      if (k == 0)
        wait_cycles(100);
    end
    wait_cycles(50);
    start_run_log();
    ready_mode = READY_HIGH;
    drain(5000);
    run_logging = 0;
    seen_picks(picks);
    if (picks.size() != 10)
      fail($sformatf("%0d bursts seen in the pick order check, expected 10", picks.size()));
    else begin
      foreach (order_carriers[k])
        counted.push_back(order_carriers[k]);
      if (run_carriers[0] != 1)
        fail($sformatf("first burst went to carrier %0d, expected 1", run_carriers[0]));
      check_pick_order("stall: prepared counts", counted, from, 2, 1, 0);
    end

    // Pick order from prepared deadlines. Carrier 14 takes the first burst
    // alone, and its minimum step fills the skid buffer within a few reads, so
    // that no other pick is made before out_ready rises. The others fill at
    // their own rates with every first and last sample of a half in the
    // middle of a tick, and the measured deadlines lie on both sides of the
    // wrap of the tick counter. Ticks count from zero:
    //   28: 64 samples, urgent, measured (100 ticks), a fast second half
    //   23: 48 samples, urgent, its half not measured (140 ticks)
    //   21: measured, 4 ticks, deadline 268, before the wrap
    //   25, 26, 19: measured, equal deadlines 300, after the wrap, in
    //     round-robin order from 21
    //   24: measured, 33 ticks across the wrap of its own fill
    //   17: 47 samples, not urgent, deadline 330
    //   16: not measured, 140 ticks
    //   29: not measured, 530 ticks, whose fill modulo 512 looks fast
    $display("stall: pick order from prepared deadlines");
    zero = (cycle - origin_cycle) / TICK_CYCLES + 300;
    while (zero % TICK_PERIOD < 220 || zero % TICK_PERIOD > 240)
      zero++;
    from = cycle;
    ready_mode = READY_LOW;
    while (cycle < origin_cycle + TICK_CYCLES * (zero - 290))
      @(posedge clk);
    stim.start(14, 1.0, cycle + 2, BURST);
    start_samples(29, zero, -272, 258, BURST);
    start_samples(16, zero, 60, 200, BURST);
    start_samples(23, zero, 100, 240, BURST);
    start_samples(17, zero, 130, 230, BURST);
    start_samples(19, zero, 150, 225, BURST);
    start_samples(28, zero, 150, 250, BURST);
    start_samples(25, zero, 200, 250, BURST);
    start_samples(26, zero, 230, 265, BURST);
    start_samples(21, zero, 260, 264, BURST);
    start_samples(24, zero, 262, 295, BURST);

    // second parts, each after its carrier's first half
    while (cycle < origin_cycle + TICK_CYCLES * (zero + 232))
      @(posedge clk);
    start_samples(17, zero, 235, 250, 15);
    while (cycle < origin_cycle + TICK_CYCLES * (zero + 242))
      @(posedge clk);
    start_samples(23, zero, 245, 260, 16);
    while (cycle < origin_cycle + TICK_CYCLES * (zero + 252))
      @(posedge clk);
    start_samples(28, zero, 255, 258, BURST);
    wait_streams(TICK_CYCLES * 60);
    wait_cycles(50);
    start_run_log();
    ready_mode = READY_HIGH;
    drain(5000);
    run_logging = 0;
    seen_picks(picks);
    if (picks.size() != 12)
      fail($sformatf("%0d bursts seen in the pick order check, expected 12", picks.size()));
    else begin
      if (run_carriers[0] != 14)
        fail($sformatf("first burst went to carrier %0d, expected 14", run_carriers[0]));
      check_pick_order("stall: prepared deadlines", timed, from, 1, 1, 1);
    end

    // full load with the longest stall of the traffic contract
    $display("stall: full load with 64 cycles of out_ready low per 2304");
    base = next_frame(cycle + 2, 2304);
    ready_phase = base + 1000;
    ready_mode = READY_CONTRACT;
    for (int c = 0; c < carrier_count; c++)
      stim.start(c, 72.0, base + aligned_slot(c), -1);
    wait_cycles(3 * 2304);
    stim.stop_all();
    ready_mode = READY_HIGH;
    finish_test();
  endtask

  // Drive samples of a carrier whose FIFO is full. The model never sees them,
  // so its later samples stay in step, and only the drop flag is set.
  task automatic drop_samples(int carrier, int count);
    driver_manual = 1;
    repeat (count) begin
      @(negedge clk);
      put_pins(1, 0, carrier, stim.next_sample(carrier));
    end
    @(negedge clk);
    put_pins(0, 0, 0, 0);
    driver_manual = 0;
    board.drop[carrier] = 1;
    board.samples_dropped += count;
  endtask

  // Each carrier drops samples past a full FIFO, runs on for another burst and
  // keeps its drop flag up to its own settings write. The holder's burst at
  // the minimum step fills the skid buffer within a few reads with out_ready
  // low, so no sample of the others is read while their FIFOs fill and
  // exactly the samples after each one's 64th are dropped.
  task automatic drops_run_on(int holder, int carriers[$]);
    real interval;
    int base;

    $display("overflow: %0d carriers run on after a drop while carrier %0d holds the branch", carriers.size(),
             holder);
    stim.queue_settings(holder, STEP_MIN, 9, 15);
    wait_queue();
    ready_mode = READY_LOW;
    stim.start(holder, 1.0, cycle + 2, BURST);
    wait_streams(200);
    wait_cycles(50);

    // fill every FIFO, then drop one sample more of each
    interval = real'(carriers.size()) * 9.0 / 8.0 + 1.0;
    base = cycle + 2;
    foreach (carriers[k])
      stim.start(carriers[k], interval, base + k, FIFO_DEPTH);
    wait_streams($rtoi(interval * FIFO_DEPTH) + 500);
    foreach (carriers[k])
      drop_samples(carriers[k], 1);
    check_status("after a sample past each full FIFO");

    // run on for one more burst each
    ready_mode = READY_HIGH;
    drain(100 * carriers.size() + 2000);
    base = cycle + 2;
    foreach (carriers[k])
      stim.start(carriers[k], interval, base + k, BURST);
    wait_streams($rtoi(interval * BURST) + 500);
    drain(50 * carriers.size() + 2000);
    check_status("after every carrier ran on");

    // clear the flags by settings writes, every other carrier first
    for (int part = 0; part < 2; part++) begin
      foreach (carriers[k])
        if (k % 2 == part)
          stim.queue_profile(carriers[k], carriers[k] % PROFILE_COUNT);
      wait_queue();
      check_status(part == 0 ? "after settings writes to every other carrier" : "after settings writes to the rest");
    end
  endtask

  // Overflow of one carrier under a long stall, and the drop flag of every carrier
  task automatic test_overflow();
    int others[$];

    start_block();
    write_coefficients();

    // samples of carriers with no settings are dropped, and the flags stay set
    for (int c = 0; c < carrier_count; c++)
      stim.start(c, 2.0, cycle + 2 + c, 1 + c % 3);
    wait_streams(500);
    check_status("start-up drops");
    wait_cycles(300);
    check_status("start-up drops later");
    stim.queue_profile(5, 5);
    stim.queue_profile(20, 4);
    for (int c = 10; c < 18; c++)
      stim.queue_profile(c, c % PROFILE_COUNT);
    wait_queue();
    check_status("settings clear the start-up drop");

    // overflow carrier 5 while the others stay below the limit
    $display("overflow: carrier 5 overflows under a long stall");
    board.mark_overflow(5);
    ready_mode = READY_LOW;
    for (int c = 10; c < 18; c++)
      stim.start(c, 40.0, cycle + 3 + c, 40);
    repeat (5) begin
      stim.start(5, 1.2, cycle + 2, BURST);
      wait_cycles(300);
    end
    wait_streams(3000);
    wait_cycles(100);
    ready_mode = READY_HIGH;
    drain(5000);
    check_status("after the overflow");

    // A read frees its slot at once. Carrier 20 gets 64 samples with
    // out_ready low, so its first burst stops after the reads that fill the
    // skid buffer and its FIFO holds fewer than 64 unread samples. A 65th
    // sample must then be taken, although no burst has ended.
    $display("overflow: a sample after 64 is taken once a read has freed its slot");
    ready_mode = READY_LOW;
    stim.start(20, 2.0, cycle + 2, FIFO_DEPTH);
    wait_streams(500);
    wait_cycles(200);
    stim.start(20, 1.0, cycle + 2, 1);
    wait_streams(100);
    wait_cycles(20);
    check_status("after the 65th sample with out_ready low");
    ready_mode = READY_HIGH;
    drain(3000);
    stim.start(20, 2.0, cycle + 2, BURST - 1);
    wait_streams(500);
    drain(3000);

    // a settings write clears the flag and restarts the carrier
    stim.queue_settings(5, stim.step_of(2), stim.kp_of(2), stim.ki_of(2));
    wait_queue();
    check_status("after the settings write");
    stim.set_data(5, 2, 0);
    stim.start(5, 6.0, cycle + 2, 640);
    for (int c = 10; c < 18; c++)
      stim.start(c, 40.0, cycle + 3 + c, 64);
    wait_streams(5000);
    drain(4000);

    // drop flags of every carrier, from a clean start
    core_reset(4);
    configure_carriers(0, CARRIERS - 1);
    for (int c = 0; c < carrier_count; c++)
      if (c != 30)
        others.push_back(c);
    drops_run_on(30, others);
    drops_run_on(31, '{30});
    finish_test();
  endtask

  // Wait for the start of a run of one carrier at the port.
  task automatic wait_run_start(int carrier, int limit, output bit seen);
    int start;
    start = cycle;
    seen = 0;
    while (!seen && cycle - start < limit) begin
      @(run_started or posedge clk);
      if (port_carrier == carrier && run_started_carrier == carrier && results_seen > 0)
        seen = 1;
    end
  endtask

  // Settings writes timed into every state of a burst, rejected writes and
  // coefficient rewrites
  task automatic test_config();
    int step_variant[4];
    int taps[TAPS];
    int start;
    int kind;
    int variant;
    bit seen;

    start_block();
    configure_block(0, 7);

    // Rejected writes set config_error and change nothing else. At 8 taps
    // every coefficient word number is in range, so kinds 6 and 7 drop out.
    for (kind = 0; kind < (TAPS < 8 ? 8 : 6); kind++) begin
      for (int c = 0; c < 8; c++)
        stim.start(c, 40.0, cycle + 3 + c, -1);
      wait_cycles(300);
      check_status($sformatf("before rejection %0d", kind));
      case (kind)
        0: stim.queue_settings(2, 'h103FFE, 9, 15);
        1: stim.queue_settings(2, 'hFFC000, 9, 15);
        2: stim.queue_beat(1, 4, settings_word1(stim.step_of(4), 9, 15));
        3: begin
          stim.queue_beat(1, 3, settings_word0(stim.step_of(3)));
          stim.queue_beat(1, 4, settings_word1(stim.step_of(4), 9, 15));
        end
        4: stim.queue_beat(1, 2, (1 << 23) | (2 << 20) | 'h12345);
        5: stim.queue_beat(1, 2, (1 << 23) | (7 << 20));
        6: stim.queue_beat(1, 7, (TAPS << 20) | 'h1000);
        default: stim.queue_beat(1, 7, (7 << 20) | 'h1000);
      endcase
      wait_queue();
      if (!board.config_error())
        fail($sformatf("model did not reject beat kind %0d", kind));
      wait_cycles(300);
      stim.stop_all();
      drain(4000);
      check_status($sformatf("after rejection %0d", kind));
      core_reset(4);
      configure_carriers(0, 7);
    end

    // settings writes against the bursts of carrier 1
    step_variant = '{'h140000, 'h150000, 'h133333, 'h140000};
    for (int c = 1; c <= 4; c++)
      stim.start(c, c == 1 ? 4.0 : 16.0, cycle + 3 + c, -1);
    // Sweep the time of the write across the burst, so that it meets the
    // burst staged, active, retiring and written back.
    for (int episode = 0; episode < 72; episode++) begin
      variant = episode % 4;
      case (episode % 3)
        0: begin
          // from the start of the burst at the port
          wait_run_start(1, 3000, seen);
          wait_cycles(2 * (episode / 3));
        end
        1: begin
          // just after the burst ended at the port
          start = cycle;
          do
            @(run_ended);
          while (run_ended_carrier != 1 && cycle - start < 3000);
          wait_cycles((episode / 3) % 12);
        end
        default: begin
          // while another carrier's burst leaves the port and carrier 1 has a burst waiting
          start = cycle;
          while (!(samples_sent[1] % BURST == (episode / 3) % 5 && port_carrier != 1) && cycle - start < 3000)
            @(posedge clk);
        end
      endcase
      stim.queue_settings(1, step_variant[variant], 9 + variant % 2, 15);
      wait_cycles(40 + 13 * (episode % 5));
    end

    // continuing bursts of carrier 1 alone
    $display("config: settings write against continuing bursts");
    stim.stop_all();
    drain(4000);
    for (int episode = 0; episode < 4; episode++) begin
      ready_mode = READY_LOW;
      stim.start(1, 1.5, cycle + 2, 2 * BURST - board.pending(1));
      wait_streams(500);
      ready_mode = READY_HIGH;
      wait_run_start(1, 1000, seen);
      wait_cycles(5 + 10 * episode);
      stim.queue_settings(1, step_variant[episode], 9, 15);
      drain(3000);
    end

    // a settings write discards unclaimed samples
    $display("config: settings write discards unclaimed samples");
    stim.start(1, 2.0, cycle + 2, 20);
    wait_streams(200);
    stim.queue_settings(1, 'h180000, 9, 15);
    stim.start(1, 2.0, cycle + 10, 96);
    wait_streams(500);
    drain(3000);
    ready_mode = READY_LOW;
    stim.start(1, 1.5, cycle + 2, BURST);
    wait_streams(200);
    wait_cycles(60);
    stim.start(2, 1.5, cycle + 2, BURST);
    wait_streams(200);
    stim.start(1, 1.5, cycle + 2, BURST);
    wait_streams(200);
    stim.queue_settings(1, 'h1A0000, 10, 15);
    wait_queue();
    ready_mode = READY_HIGH;
    wait_cycles(200);
    stim.start(1, 1.5, cycle + 2, 2 * BURST);
    wait_streams(300);
    drain(3000);

    // coefficient rows rewritten with the same values during traffic
    $display("config: coefficient rows rewritten during traffic");
    for (int c = 1; c <= 4; c++)
      stim.start(c, 6.0, cycle + 3 + c, 400);
    for (int row = 0; row < ROWS; row += 3) begin
      stim.queue_rom_row(row);
      wait_cycles(30);
    end
    wait_streams(5000);
    drain(4000);

    // New rows in pairs, back to back, while carrier 5 at the minimum step
    // reads a row in nearly every cycle of its bursts. A row that completes
    // early in a burst is let in by the hold, before the next row completes.
    $display("config: new coefficient rows in pairs under bursts at the minimum step");
    stim.queue_settings(5, STEP_MIN, 9, 15);
    wait_queue();
    stim.start(5, 9.0 / 8.0, next_frame(cycle + 2, 9), -1);
    wait_cycles(150);
    for (int pair = 0; pair < ROWS / 2; pair++) begin
      for (int row = 2 * pair; row < 2 * pair + 2; row++) begin
        for (int t = 0; t < TAPS; t++)
          taps[t] = stim.rom_tap(row, t);
        taps[TAPS / 2 - 1] += 100 + row;
        taps[TAPS / 2] -= 100 + row;
        stim.queue_row(row, taps);
      end
      wait_queue();
      wait_cycles(20 + 7 * (pair % 5));
    end
    wait_cycles(600);
    stim.stop_all();
    finish_test();
  endtask

  // Timing loop of one carrier with a chosen correction delay
  class delayed_loop extends str_loop;
    int delay;

    function new(str_settings settings, int delay);
      super.new(settings);
      this.delay = delay;
    endfunction

    // move the correction that the model schedules to this loop's delay
    function bit push(sample_t sample, str_coef_table coefficients, output result_t result);
      int position;
      int value;
      position = count % BURST;
      push = super.push(sample, coefficients, result);
      if (push && !result.midpoint && position <= LAST_DUE_POSITION && delay != CORR_LATENCY) begin
        value = due_value[position + CORR_LATENCY];
        due_valid[position + CORR_LATENCY] = 0;
        if (position + delay < BURST) begin
          due_valid[position + delay] = 1;
          due_value[position + delay] = value;
        end else begin
          held = value;
          held_valid = 1;
        end
      end
    endfunction
  endclass

  // Replay the first settings epoch of a carrier with correction delays of
  // CORR_LATENCY - 1 to CORR_LATENCY + 1 samples, and return the one delay
  // that gives all the captured results, or -1.
  function automatic int measure_loop_delay(int carrier, result_t got[$]);
    str_epoch epoch;
    str_coef_table coefficients;
    delayed_loop loop;
    result_t result;
    int found;
    int fitting;
    int count;
    int differences;
    epoch = board.checkers[carrier].epochs[0];
    coefficients = board.versions[board.versions.size() - 1].coefficients;
    found = -1;
    fitting = 0;
    for (int delay = CORR_LATENCY - 1; delay <= CORR_LATENCY + 1; delay++) begin
      loop = new(epoch.settings, delay);
      count = 0;
      differences = 0;
      foreach (epoch.samples[k])
        if (loop.push(epoch.samples[k], coefficients, result)) begin
          if (count >= got.size() || result != got[count])
            differences++;
          count++;
        end
      differences += count > got.size() ? 0 : got.size() - count;
      $display("single: a correction delay of %0d samples gives %0d of %0d results differently", delay,
               differences, got.size());
      if (differences == 0) begin
        found = delay;
        fitting++;
      end
    end
    return fitting == 1 ? found : -1;
  endfunction

  // A burst feeds one sample a cycle, so the delay in samples is the cycles from a
  // sample's phase update to the first that uses its correction. The
  // specification puts 5 of them between the phase update and the interpolant.
  localparam int INTERPOLANT_CYCLES = 5;

  // A row whose last word is accepted shortly before rst_n, and traffic after
  // the reset that reads it.
  task automatic test_rowreset();
    int taps[TAPS];

    start_block();
    configure_block(0, 7);
    for (int episode = 0; episode < 3; episode++) begin
      $display("rowreset: row %0d completes, rst_n %0d cycles after the queue empties", 10 + 20 * episode,
               2 * episode);
      for (int t = 0; t < TAPS; t++)
        taps[t] = stim.rom_tap(10 + 20 * episode, TAPS - 1 - t);
      stim.queue_row(10 + 20 * episode, taps);
      wait_queue();
      wait_cycles(2 * episode);
      core_reset(4);
      configure_carriers(0, 7);
      for (int c = 0; c < 8; c++)
        stim.start(c, 3.0 + c, cycle + 3 + c, 400);
      wait_streams(5000);
      drain(4000);
    end
    finish_test();
  endtask

  // Rows given by their last word alone, one beat after the previous row's last
  // word, while carrier 5 at the minimum step reads a row in nearly every cycle.
  task automatic test_rowmeet();
    int runs[4];
    int row;

    start_block();
    configure_block(0, 7);
    stim.queue_settings(5, STEP_MIN, 9, 15);
    wait_queue();
    stim.start(5, 9.0 / 8.0, next_frame(cycle + 2, 9), -1);
    wait_cycles(150);

    // full row, then the next row's last word in the following beat
    $display("rowmeet: full row and the next row's last word one beat later");
    for (int pair = 0; pair < 8; pair++) begin
      stim.queue_rom_row(2 * pair);
      stim.queue_beat(1, 2 * pair + 1, coef_word(TAPS - 1, 16384 - 64 * pair));
      wait_queue();
      wait_cycles(17 + 5 * (pair % 4));
    end

    // runs of last words alone on consecutive beats
    runs = '{2, 3, 8, ROWS};
    row = 16;
    foreach (runs[k]) begin
      $display("rowmeet: %0d rows by their last word alone on consecutive beats", runs[k]);
      for (int n = 0; n < runs[k]; n++) begin
        stim.queue_beat(1, row % ROWS, coef_word(TAPS - 1, 12000 + 37 * n + 500 * k));
        row++;
      end
      wait_queue();
      wait_cycles(40);
    end

    // the ROM rows again
    $display("rowmeet: every row rewritten in full");
    stim.queue_coefficients();
    wait_queue();
    wait_cycles(600);
    stim.stop_all();
    finish_test();
  endtask

  // One carrier at the full rate, A,B,A, a late 32nd sample and scheduling independence
  task automatic test_single();
    result_t alone[$];
    int carrier_a;
    int carrier_b;
    int t32;
    int delay;
    bit same;

    // Carrier 10 takes profile 2, whose step of 1.6 samples puts strobes on
    // neighbouring samples, so a correction one sample early or late changes
    // results at every size.
    carrier_a = 10;
    carrier_b = 9;
    start_block();
    configure_block(8, 11);

    // one carrier at the full rate
    $display("single: carrier %0d alone at the full rate", carrier_a);
    stim.set_data(carrier_a, carrier_a % PROFILE_COUNT, 0);
    capture_carrier = carrier_a;
    stim.start(carrier_a, 9.0 / 8.0, next_frame(cycle + 2, 9), 2048);
    wait_streams(3000);
    drain(3000);
    alone = captured;
    captured.delete();
    capture_carrier = -1;

    // check that corrections take effect 12 samples late
    delay = measure_loop_delay(carrier_a, alone);
    if (delay != CORR_LATENCY)
      fail($sformatf("the results of carrier %0d follow a correction delay of %0d samples, expected %0d",
                     carrier_a, delay, CORR_LATENCY));
    else begin
      $display("single: results of carrier %0d follow a correction delay of %0d samples", carrier_a, delay);
      $display("single: correction delay %0d samples = %0d cycles to the interpolant + %0d cycles of loop",
               delay, INTERPOLANT_CYCLES, delay - INTERPOLANT_CYCLES);
    end

    // A, B, A
    $display("single: A, B, A sequences");
    for (int episode = 0; episode < 12; episode++) begin
      stim.queue_samples(carrier_a, 2 * BURST);
      stim.queue_samples(carrier_b, BURST);
      wait_queue();
      wait_cycles(80 + 7 * episode);
    end
    drain(3000);

    // the next burst becomes whole just after the previous one ends
    $display("single: 32nd sample of the next burst near the end of the previous one");
    for (int gap = 32; gap <= 64; gap++) begin
      driver_manual = 1;
      for (int k = 1; k < 2 * BURST; k++) begin
        manual_beat(0, carrier_a, stim.next_sample(carrier_a));
        if (k == BURST)
          t32 = cycle + 1;
      end
      while (cycle + 1 < t32 + gap)
        manual_idle(1);
      manual_beat(0, carrier_a, stim.next_sample(carrier_a));
      manual_idle(1);
      driver_manual = 0;
      wait_cycles(60);
    end
    drain(3000);

    // the same samples again, interleaved with three other carriers
    $display("single: carrier %0d again among three others", carrier_a);
    stim.queue_profile(carrier_a, carrier_a % PROFILE_COUNT);
    wait_queue();
    stim.set_data(carrier_a, carrier_a % PROFILE_COUNT, 0);
    capture_carrier = carrier_a;
    stim.start(carrier_a, 4.5, cycle + 3, 2048);
    for (int c = 8; c < 12; c++)
      if (c != carrier_a)
        stim.start(c, 4.5, cycle + 4 + c % 4, -1);
    while (stim.left[carrier_a] != 0)
      @(posedge clk);
    stim.stop_all();
    drain(4000);
    capture_carrier = -1;
    same = captured.size() == alone.size();
    if (!same)
      fail($sformatf("carrier %0d gave %0d results alone and %0d among others",
                     carrier_a, alone.size(), captured.size()));
    else
      foreach (alone[k])
        if (alone[k] != captured[k]) begin
          fail($sformatf("carrier %0d result %0d differs between the runs: alone %0d %0d %0d, among others %0d %0d %0d",
                         carrier_a, k, alone[k].midpoint, alone[k].i, alone[k].q,
                         captured[k].midpoint, captured[k].i, captured[k].q));
          break;
        end
    $display("single: %0d results of carrier %0d compared between the two runs", alone.size(), carrier_a);
    finish_test();
  endtask

  // Minimum step with the correction at its limit, and odd result counts
  task automatic test_minstep();
    int steps[7] = '{'h103FFF, 'h103FFF, 'hFFBFFF, 'h2E8BA3, 'h1C71C7, 'h107FFF, 'h103FFF};
    int kp[7] = '{0, 3, 9, 8, 9, 2, 0};
    int ki[7] = '{0, 6, 15, 14, 15, 6, 0};
    int data[7] = '{7, 0, 5, 6, 2, 4, 3};
    str_loop loop;

    start_block();
    write_coefficients();
    for (int k = 0; k < 7; k++) begin
      stim.queue_settings(k + 1, steps[k], kp[k], ki[k]);
      stim.set_data(k + 1, data[k], 37 * k);
    end
    wait_queue();
    for (int k = 0; k < 7; k++)
      stim.start(k + 1, 10.0, cycle + 3 + k, 1024);
    wait_streams(12000);
    drain(4000);

    // the stimulus must reach the limit and give odd bursts
    for (int k = 0; k < 7; k++) begin
      loop = board.checkers[k + 1].hypotheses[0].loop;
      $display("minstep: carrier %0d step 0x%06h: correction at its limit for %0d samples, %0d bursts with an odd result count",
               k + 1, steps[k], loop.limit_hits, loop.odd_bursts);
    end
    if (board.checkers[1].hypotheses[0].loop.limit_hits == 0)
      fail("the correction of carrier 1 never reached its limit");
    if (board.checkers[4].hypotheses[0].loop.odd_bursts == 0)
      fail("carrier 4 gave no burst with an odd result count");
    finish_test();
  endtask

  // 2:1 rate mix, every carrier reaching 32 samples together
  task automatic test_mixed();
    int base;
    int fast;
    int slow;
    int slot;

    start_block();
    configure_block(0, CARRIERS - 1);
    base = next_frame(cycle + 2, 108);
    fast = 0;
    slow = 0;
    for (int c = 0; c < carrier_count; c++)
      if (c % 2 == 0) begin
        slot = fast;
        fast++;
        stim.start(c, 54.0, base + 1728 + 9 * (slot / 8) + slot % 8, -1);
      end else begin
        slot = slow < 16 ? 32 + slow : 64 + slow;
        slow++;
        stim.start(c, 108.0, base + 9 * (slot / 8) + slot % 8, -1);
      end
    $display("mixed: slow carriers start at cycle %0d, fast at %0d", base, base + 1728);
    while (cycle < base + 3456 + 300)
      @(posedge clk);
    ready_mode = READY_LOW;
    wait_cycles(64);
    ready_mode = READY_HIGH;
    while (cycle < base + 3 * 3456)
      @(posedge clk);
    stim.stop_all();
    finish_test();
  endtask

  function automatic int random_step();
    case ($urandom_range(0, 5))
      0: return STEP_MIN;
      1: return STEP_MAX;
      2: return $urandom_range(STEP_MIN, 'h180000);
      default: return $urandom_range(STEP_MIN, 'h500000);
    endcase
  endfunction

  // Random carriers, rates, settings writes, row changes and stalls
  task automatic test_random();
    int active[$];
    int count;
    int carrier;
    int row;
    int taps[TAPS];
    int delta;
    int stop_at;
    real interval;

    start_block();
    write_coefficients();
    count = $urandom_range(8, 24);
    for (int k = 0; k < count; k++) begin
      do
        carrier = $urandom_range(0, CARRIERS - 1);
      while (carrier inside {active});
      active.push_back(carrier);
      stim.set_data(carrier, $urandom_range(0, PROFILE_COUNT - 1), $urandom_range(0, SIGNAL_LENGTH - 1));
      stim.queue_settings(carrier, random_step(), $urandom_range(0, 12), $urandom_range(4, 18));
    end
    wait_queue();
    foreach (active[k]) begin
      interval = real'(count) / 0.8 * (1.0 + real'($urandom_range(0, 100)) / 100.0);
      stim.start(active[k], interval, cycle + $urandom_range(2, 300), -1);
    end
    $display("random: %0d carriers", count);
    ready_mode = READY_RANDOM;

    stop_at = cycle + 14000;
    while (cycle < stop_at) begin
      wait_cycles($urandom_range(200, 700));
      carrier = active[$urandom_range(0, active.size() - 1)];
      case ($urandom_range(0, 5))
        0, 1: stim.queue_settings(carrier, random_step(), $urandom_range(0, 12), $urandom_range(4, 18));
        2: begin
          // change a row, keeping its sum
          row = $urandom_range(0, ROWS - 1);
          delta = $urandom_range(1, 300);
          for (int t = 0; t < TAPS; t++)
            taps[t] = stim.rom_tap(row, t);
          taps[2] += delta;
          taps[3] -= delta;
          stim.queue_row(row, taps);
        end
        3: stim.queue_rom_row($urandom_range(0, ROWS - 1));
        4: stim.queue_beat(1, carrier, (1 << 23) | ($urandom_range(2, 7) << 20));
        default: stim.interval[carrier] = real'(count) / 0.8 * (1.0 + real'($urandom_range(0, 100)) / 100.0);
      endcase
    end
    stim.stop_all();
    ready_mode = READY_HIGH;
    finish_test();
  endtask

  // Check that the sample beats from a cycle on keep to the traffic
  // contract: one beat a cycle, at most 2,048 in any 2,304 cycles, and every
  // interval of a carrier within one cycle of the carrier's mean. out_ready
  // must stay low for at most 64 cycles in any 2,304.
  function automatic void check_contract_stimulus(string where, int from_cycle);
    int beats[$];
    int own[$];
    int busiest;
    int oldest;
    real mean;
    real spread;
    real worst;
    worst = 0.0;
    for (int c = 0; c < CARRIERS; c++) begin
      own.delete();
      foreach (sample_cycles[c][k])
        if (sample_cycles[c][k] >= from_cycle)
          own.push_back(sample_cycles[c][k]);
      beats = {beats, own};
      if (own.size() < 2)
        continue;
      mean = real'(own[$] - own[0]) / real'(own.size() - 1);
      for (int k = 1; k < own.size(); k++) begin
        spread = real'(own[k] - own[k - 1]) - mean;
        if (spread < 0.0)
          spread = -spread;
        if (spread > worst)
          worst = spread;
      end
    end
    beats.sort();
    busiest = 0;
    oldest = 0;
    foreach (beats[k]) begin
      if (k > 0 && beats[k] == beats[k - 1])
        fail($sformatf("%s: stimulus puts two beats into cycle %0d", where, beats[k]));
      while (beats[k] - beats[oldest] >= 2304)
        oldest++;
      if (k - oldest + 1 > busiest)
        busiest = k - oldest + 1;
    end
    if (worst > 1.0 || busiest > 2048 || most_low_in_window > 64)
      fail($sformatf("%s: stimulus breaks the traffic contract: %0d beats in 2,304 cycles, an interval %0.2f cycles from its mean, out_ready low for %0d cycles in 2,304",
                     where, busiest, worst, most_low_in_window));
    else
      $display("%s: %0d sample beats keep the contract: at most %0d in 2,304 cycles, every interval within %0.2f cycles of its mean, out_ready low for at most %0d cycles in 2,304",
               where, beats.size(), busiest, worst, most_low_in_window);
  endfunction

  // Hold out_ready low for stall cycles once in every 2,304 from phase on.
  task automatic contract_stall(int base, int phase, int stall);
    ready_low_length = stall;
    ready_phase = base + phase;
    ready_mode = stall > 0 ? READY_CONTRACT : READY_HIGH;
    if (stall > 0)
      $display("%s: out_ready low for %0d cycles from cycle %0d and every 2,304 cycles after", test_name, stall,
               ready_phase);
  endtask

  // Run the traffic for whole windows of 2,304 cycles from base, and read the
  // drop flags at the end of each.
  task automatic contract_windows(int base, int windows);
    for (int w = 1; w <= windows; w++) begin
      while (cycle < base + 2304 * w)
        @(posedge clk);
      check_status($sformatf("%s window %0d", test_name, w));
    end
    stim.stop_all();
    ready_mode = READY_HIGH;
  endtask

  function automatic int plusarg_or(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // Sixteen carriers at a sixteenth of the full rate each, whose halves fill
  // together, with the stall where the last carrier in the pick order reaches
  // its fullest
  task automatic test_contract16();
    int base;

    start_block();
    write_coefficients();
    for (int k = 0; k < 16; k++)
      stim.queue_profile(4 * k, plusarg_or("profile", k % PROFILE_COUNT));
    wait_queue();

    // one sample every 18 cycles, with an offset of one cycle between carriers
    pace = 0;
    base = next_frame(cycle + 2, 2304);
    for (int k = 0; k < 16; k++)
      stim.start(4 * k, 18.0, base + k, -1);
    contract_stall(base, plusarg_or("stall_phase", 1152), plusarg_or("stall", 64));
    $display("contract16: carriers 0 to 60 in steps of 4 from cycle %0d", base);
    contract_windows(base, 6);
    pace = 1;
    check_contract_stimulus("contract16", base);
    finish_test();
  endtask

  // Twelve fast carriers at one sample in 18 cycles and sixteen slow ones at
  // one in 72, on fixed slots that fill every cycle of each 18 with
  // (t mod 9) != 8, so the input carries exactly 2,048 beats in 2,304 cycles.
  // Stall phases from 704 to 1160 drop samples of carriers 40 and 44 on the
  // scheduler of release 1.1, which served the carrier with the most
  // unclaimed samples.
  task automatic test_contract12();
    int fast_slot[12] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12};
    int slow_slot[4] = '{13, 14, 15, 16};
    int base;

    start_block();
    write_coefficients();
    for (int j = 0; j < 12; j++)
      stim.queue_profile(4 * j, plusarg_or("profile", (4 * j) % PROFILE_COUNT));
    for (int i = 0; i < 16; i++)
      stim.queue_profile(4 * i + 2, plusarg_or("profile", (4 * i + 2) % PROFILE_COUNT));
    wait_queue();

    // start every stream on its own slot
    pace = 0;
    base = next_frame(cycle + 2, 2304);
    for (int j = 0; j < 12; j++)
      stim.start(4 * j, 18.0, base + fast_slot[j], -1);
    for (int i = 0; i < 16; i++)
      stim.start(4 * i + 2, 72.0, base + slow_slot[i % 4] + 18 * (i / 4), -1);
    contract_stall(base, plusarg_or("stall_phase", 704), plusarg_or("stall", 64));
    $display("contract12: carriers 0 to 44 every 18 cycles, 2 to 62 every 72, from cycle %0d", base);
    contract_windows(base, 6);
    pace = 1;
    check_contract_stimulus("contract12", base);
    finish_test();
  endtask

  // Eight carriers at a ninth of the beats each, starting together
  task automatic test_contract8();
    int base;

    start_block();
    configure_block(0, 7);
    pace = 0;
    base = next_frame(cycle + 2, 2304);
    for (int c = 0; c < 8; c++)
      stim.start(c, 9.0, base + c, -1);
    contract_stall(base, plusarg_or("stall_phase", 1152), plusarg_or("stall", 0));
    $display("contract8: carriers 0 to 7 from cycle %0d", base);
    contract_windows(base, 6);
    pace = 1;
    check_contract_stimulus("contract8", base);
    finish_test();
  endtask

  // Carrier 0 at a ninth of the beats among 63 slow carriers that fill
  // together. In each 81 cycles carrier 0 takes the first of every 9, the
  // slow carriers one each of the next 7, and the ninth stays idle.
  task automatic test_fastshare();
    int base;

    start_block();
    configure_block(0, CARRIERS - 1);
    pace = 0;
    base = next_frame(cycle + 2, 2304);
    stim.start(0, 9.0, base, -1);
    for (int c = 1; c < carrier_count; c++)
      stim.start(c, 81.0, base + 9 * ((c - 1) / 7) + 1 + (c - 1) % 7, -1);
    // The stall starts 224 cycles into each window, where it holds back a
    // burst of carrier 0 while the slow carriers wait with nearly full FIFOs.
    // This phase drops samples of carrier 0 under the rule that served the
    // carrier with the most unclaimed samples.
    contract_stall(base, plusarg_or("stall_phase", 224), plusarg_or("stall", 64));
    $display("fastshare: carrier 0 every 9 cycles, 1 to 63 every 81, from cycle %0d", base);
    contract_windows(base, 6);
    pace = 1;
    check_contract_stimulus("fastshare", base);
    finish_test();
  endtask

  // Start of the traffic in the wave tests, counted from the edge that takes
  // the first beat after reset. The configuration beats end well before it.
  localparam int WAVE_START = 1024;
  localparam int WAVE_WINDOWS = 4;

  // Reset, every coefficient row and the settings of the given carriers, and
  // the first traffic cycle
  task automatic wave_setup(int carriers[$], output int base);
    start_block();
    write_coefficients();
    foreach (carriers[k])
      stim.queue_profile(carriers[k], carriers[k] % PROFILE_COUNT);
    wait_queue();
    base = origin_cycle + WAVE_START;
    if (cycle + 2 > base)
      fail($sformatf("%s: configuration ran past the start of the traffic at cycle %0d", test_name, base));
    pace = 0;
  endtask

  // Run the wave for its windows and check the stimulus against the contract.
  task automatic wave_finish(int base);
    contract_windows(base, WAVE_WINDOWS);
    pace = 1;
    check_contract_stimulus(test_name, base);
    finish_test();
  endtask

  // Linear congruential draws, so that a placement does not depend on the
  // other tests of a run
  function automatic int draw(ref int state, input int count);
    state = (state * 1103515245 + 12345) & 'h7FFFFFFF;
    return (state >> 8) % count;
  endfunction

  function automatic void shuffle(ref int state, ref int items[$]);
    int other;
    int held;
    for (int k = items.size() - 1; k > 0; k--) begin
      other = draw(state, k + 1);
      held = items[k];
      items[k] = items[other];
      items[other] = held;
    end
  endfunction

  // Carriers 0 to 3 at one sample in 9 cycles, carrier k on cycles 9n + k,
  // and 4 to 59 at one in 144 on the slots 9k + 4 to 9k + 7 in turn, with
  // the stall 128 cycles into each window. The 1/144 halves take 144 ticks,
  // so those carriers are not measured and reach 48 unclaimed samples
  // together. When that rule put them ahead of every deadline, carrier 3
  // dropped a sample at cycle 7,204 in the scheduler model, and in the
  // fourth window on the RTL of c52f476.
  task automatic test_wave();
    int carriers[$];
    int base;
    int slot;

    for (int c = 0; c < 60; c++)
      carriers.push_back(c);
    wave_setup(carriers, base);
    for (int c = 0; c < 4; c++)
      stim.start(c, 9.0, base + c, -1);
    for (int c = 4; c < 60; c++) begin
      slot = 9 * ((c - 4) / 4) + 4 + (c - 4) % 4;
      stim.start(c, 144.0, base + slot, -1);
    end
    contract_stall(base, plusarg_or("stall_phase", 128), plusarg_or("stall", 64));
    $display("wave: carriers 0 to 3 every 9 cycles, 4 to 59 every 144 in one wave, from cycle %0d", base);
    wave_finish(base);
  endtask

  // The rates of the wave test on a placement drawn from seed 1: four
  // carriers at 1/9 on their own residues modulo 9, and 56 at 1/144 on free
  // slots of 144. With the stall 448 cycles into each window and urgent
  // carriers first, the scheduler model dropped a sample of carrier 21 at
  // cycle 7,489, and the RTL of c52f476 one of carrier 37 in the fourth
  // window.
  localparam int SCATTER_SEED = 1;
  localparam int SCATTER_STALL_PHASE = 448;

  task automatic test_scatter();
    int state;
    int carriers[$];
    int residues[$];
    int slots[$];
    int used[$];
    string fast;
    int base;

    // draw the carriers, the residues of the fast ones and the slow slots
    state = SCATTER_SEED;
    for (int c = 0; c < CARRIERS; c++)
      carriers.push_back(c);
    shuffle(state, carriers);
    for (int r = 0; r < 8; r++)
      residues.push_back(r);
    shuffle(state, residues);
    for (int t = 0; t < 144; t++)
      if (t % 9 != 8 && !((t % 9) inside {residues[0], residues[1], residues[2], residues[3]}))
        slots.push_back(t);
    shuffle(state, slots);
    for (int k = 0; k < 60; k++)
      used.push_back(carriers[k]);

    wave_setup(used, base);
    fast = "";
    for (int k = 0; k < 4; k++) begin
      stim.start(carriers[k], 9.0, base + residues[k], -1);
      fast = {fast, $sformatf(" %0d on %0d", carriers[k], residues[k])};
    end
    for (int k = 0; k < 56; k++)
      stim.start(carriers[4 + k], 144.0, base + slots[k], -1);
    contract_stall(base, plusarg_or("stall_phase", SCATTER_STALL_PHASE), plusarg_or("stall", 64));
    $display("scatter: carriers%s every 9 cycles, 56 others every 144 from slot %0d on, from cycle %0d", fast,
             slots[0], base);
    wave_finish(base);
  endtask

  // Fast carriers beside 59 slow ones whose halves take 162 ticks, so they
  // are not measured, in one wave: carriers 0 to 2 at 1/9 on offsets 6, 7
  // and 3, carriers 3 and 4 at 1/18 on offsets 0 and 9, and 5 to 63 at
  // 1/162 on the slots below. With urgent carriers first, the scheduler
  // model dropped a sample of carrier 2 at cycle 8,068 with the stall 1,024
  // cycles into each window. Its stop is the longest that the skid buffer
  // allows, and the RTL of c52f476 stopped for less and dropped nothing
  // there, but it dropped a sample of carrier 2 in the fourth window with the
  // stall at 1,304, at 6 and at 8 taps. The test runs both stall phases.
  task automatic test_slowwave();
    int slow_slots[59] = '{11, 118, 65, 23, 104, 140, 83, 2, 155, 148, 122, 91, 73, 119, 31, 94, 82, 55, 14, 22,
                           32, 112, 68, 130, 121, 56, 92, 28, 58, 50, 4, 1, 5, 127, 158, 64, 100, 136, 29, 46,
                           145, 49, 110, 77, 67, 47, 95, 10, 103, 131, 41, 20, 149, 128, 157, 76, 37, 154, 86};
    int fast_offsets[3] = '{6, 7, 3};
    int phases[$] = '{1024, 1304};
    int carriers[$];
    int base;

    if ($test$plusargs("stall_phase="))
      phases = '{plusarg_or("stall_phase", 0)};
    for (int c = 0; c < CARRIERS; c++)
      carriers.push_back(c);
    foreach (phases[k]) begin
      if (k > 0)
        restart_bench();
      wave_setup(carriers, base);
      for (int c = 0; c < 3; c++)
        stim.start(c, 9.0, base + fast_offsets[c], -1);
      stim.start(3, 18.0, base, -1);
      stim.start(4, 18.0, base + 9, -1);
      for (int c = 5; c < CARRIERS; c++)
        stim.start(c, 162.0, base + slow_slots[c - 5], -1);
      contract_stall(base, phases[k], plusarg_or("stall", 64));
      $display("slowwave: carriers 0 to 2 every 9 cycles, 3 and 4 every 18, 5 to 63 every 162, from cycle %0d",
               base);
      wave_finish(base);
    end
  endtask

  // Windowed-sinc fractional delay rows centred between the middle taps, by
  // the rule of the committed table, rounded half to even
  function automatic int sinc_tap(int row, int tap);
    localparam real PI = 3.141592653589793;
    localparam int UNITY = 16384;
    real weight[TAPS];
    real sum;
    real x;
    real value;
    real lower;
    int rounded[TAPS];
    int total;
    int largest;
    sum = 0.0;
    for (int t = 0; t < TAPS; t++) begin
      x = real'(TAPS / 2 - t) - real'(row) / real'(ROWS);
      weight[t] = $cos(PI * x / real'(2 * (TAPS / 2) + 2)) ** 2;
      if (x != 0.0)
        weight[t] *= $sin(PI * x) / (PI * x);
      sum += weight[t];
    end
    total = 0;
    largest = 0;
    for (int t = 0; t < TAPS; t++) begin
      value = weight[t] / sum * UNITY;
      lower = $floor(value);
      rounded[t] = $rtoi(lower) + (value - lower > 0.5 || (value - lower == 0.5 && $rtoi(lower) % 2 != 0));
      total += rounded[t];
      if ((rounded[t] < 0 ? -rounded[t] : rounded[t]) > (rounded[largest] < 0 ? -rounded[largest] : rounded[largest]))
        largest = t;
    end
    rounded[largest] += UNITY - total;
    return rounded[tap] & 'hFFFF;
  endfunction

  // ---------------------------------------------------------------------
  // Coefficient row patterns

  // The reader runs at the smallest step with gains so low that its
  // correction stays far below a row, so it reads a row on nearly every
  // sample and visits every row in about 65 samples.
  localparam int READER = 5;
  localparam int READER_SHIFT = 24;

  // Value of the one word of a row given by its last word alone. Each row
  // and round has its own value and neighbouring rows differ in sign, so a
  // row lost or written to another row changes results.
  function automatic int last_word_value(int row, int round);
    int value;
    value = 8192 + 97 * row + 1499 * (round % 11);
    return row % 2 ? -value : value;
  endfunction

  // Queue a row given by its last word alone.
  function automatic void queue_last_word(int row, int round);
    stim.queue_beat(1, row, coef_word(TAPS - 1, last_word_value(row, round)));
  endfunction

  // Queue the first words of a row and then its last word. The row comes
  // from the table with its middle taps moved by an amount of its own, and
  // the taps not given are written as 0.
  function automatic void queue_short_row(int row, int round, int words);
    int taps[TAPS];
    int delta;
    delta = 211 + 37 * row + 401 * (round % 7);
    for (int t = 0; t < TAPS; t++)
      taps[t] = stim.rom_tap(row, t);
    taps[TAPS / 2 - 1] += delta;
    taps[TAPS / 2] -= delta;
    for (int t = 0; t < words && t < TAPS - 1; t++)
      stim.queue_beat(1, row, coef_word(t, taps[t]));
    stim.queue_beat(1, row, coef_word(TAPS - 1, taps[TAPS - 1]));
  endfunction

  task automatic start_reader(int carrier, real interval);
    stim.queue_settings(carrier, STEP_MIN, READER_SHIFT, READER_SHIFT);
    wait_queue();
    stim.start(carrier, interval, cycle + 2, -1);
  endtask

  // Reset, the table rows and the reader at the full rate
  task automatic start_rows_test();
    start_block();
    write_coefficients();
    start_reader(READER, 9.0 / 8.0);
    wait_cycles(150);
    board.clear_row_reads();
  endtask

  // Every row must have been read by a checked result after its last write
  // settled, and no write may have been overwritten before such a read.
  task automatic check_rows_read(string where);
    string unread;
    int count;
    unread = "";
    count = 0;
    for (int row = 0; row < ROWS; row++)
      if (board.settled_reads[row] == 0) begin
        unread = {unread, $sformatf(" %0d", row)};
        count++;
      end
    if (count != 0)
      fail($sformatf("%s: %0d rows were never read after their last write settled:%s", where, count, unread));
    else if (board.unread_writes != 0)
      fail($sformatf("%s: %0d row writes were overwritten before a result read them", where, board.unread_writes));
    else
      $display("%s: every row read after its last write, %0d results checked", where, board.results_checked);
  endtask

  // Let the reader visit every row after the last write, then end the test.
  task automatic finish_rows_test(string where);
    wait_cycles(700);
    stim.stop_all();
    finish_test();
    check_rows_read(where);
  endtask

  // Rows given by their last word alone on consecutive beats
  task automatic test_lastwords();
    start_rows_test();
    $display("lastwords: pairs of one-word rows on consecutive beats while carrier %0d reads", READER);
    for (int pair = 0; pair < ROWS / 2; pair++) begin
      queue_last_word(2 * pair, 1);
      queue_last_word(2 * pair + 1, 1);
      wait_queue();
      wait_cycles(29 + 5 * (pair % 8));
    end
    finish_rows_test("lastwords");
  endtask

  // Cycles from the release of out_ready until the last result of a backlog
  // of two bursts on each of four readers, with one-word rows on the first
  // beats after the release when rows is set
  task automatic drain_backlog(int rows, int round, output int cycles);
    int base;
    int release_cycle;
    ready_mode = READY_LOW;
    base = next_frame(cycle + 2, 72);
    for (int k = 0; k < 4; k++)
      stim.start(READER + k, 4.5, base + k, 2 * BURST - board.pending(READER + k));
    wait_streams(1000);
    wait_cycles(50);
    @(negedge clk);
    for (int row = 0; row < rows; row++)
      queue_last_word(row, round);
    ready_mode = READY_HIGH;
    release_cycle = cycle + 1;
    drain(5000);
    cycles = last_taken_cycle - release_cycle;
  endtask

  // One-word rows on every beat for two bursts' worth of beats
  task automatic test_rowstream();
    int plain;
    int loaded;
    start_rows_test();
    for (int k = 1; k < 4; k++)
      stim.queue_settings(READER + k, STEP_MIN, READER_SHIFT, READER_SHIFT);
    wait_queue();
    stim.stop_all();
    drain(3000);

    // The first drain starts behind the reader's partial burst, which moves
    // its picks, so the reference is the second.
    $display("rowstream: backlog drained twice without rows");
    drain_backlog(0, 0, plain);
    drain_backlog(0, 0, plain);
    $display("rowstream: backlog drained with %0d one-word rows on consecutive beats", ROWS);
    drain_backlog(ROWS, 2, loaded);
    $display("rowstream: the backlog drains in %0d cycles alone and %0d with the rows", plain, loaded);
    if (loaded - plain > ROWS)
      fail($sformatf("%0d one-word rows cost %0d pipeline cycles, more than one each", ROWS, loaded - plain));

    stim.start(READER, 9.0 / 8.0, cycle + 2, -1);
    finish_rows_test("rowstream");
  endtask

  // Full, short and one-word rows mixed
  task automatic test_rowmix();
    int row;
    start_rows_test();
    $display("rowmix: full, short and one-word rows mixed while carrier %0d reads", READER);
    for (int episode = 0; episode < 13; episode++) begin
      row = 5 * episode;
      queue_short_row(row % ROWS, 1, TAPS - 1);
      queue_last_word((row + 1) % ROWS, 3);
      queue_short_row((row + 2) % ROWS, 1, 1);
      queue_short_row((row + 3) % ROWS, 1, TAPS - 1);
      queue_last_word((row + 4) % ROWS, 3);
      wait_queue();
      wait_cycles(17 + 7 * (episode % 6));
    end
    finish_rows_test("rowmix");
  endtask

  // A row's last word 1 to TAPS beats after a one-word row, so that it meets
  // the waiting row at every age, the cycle of the hold included
  task automatic test_rowage();
    int episode;
    start_rows_test();
    $display("rowage: a row's last word 1 to %0d beats after a one-word row while carrier %0d reads", TAPS, READER);
    episode = 0;
    for (int gap = 1; gap <= TAPS; gap++)
      for (int offset = 0; offset < 8; offset++) begin
        queue_last_word((2 * episode) % ROWS, 1 + episode / 32);
        queue_short_row((2 * episode + 1) % ROWS, 1 + episode / 32, gap - 1);
        wait_queue();
        wait_cycles(31 + 5 * offset);
        episode++;
      end
    finish_rows_test("rowage");
  endtask

  // Row last words while out_ready holds the pipeline, and as it falls and rises
  task automatic test_rowstall();
    int row;
    start_rows_test();
    stim.stop_all();
    stim.start(READER, 3.0, cycle + 2, -1);
    start_reader(READER + 1, 3.0);
    wait_cycles(200);
    $display("rowstall: rows while out_ready stalls carriers %0d and %0d", READER, READER + 1);
    row = 0;
    for (int episode = 0; episode < 24; episode++) begin
      ready_mode = episode % 3 == 2 ? READY_TOGGLE : READY_LOW;
      wait_cycles(episode % 12);
      queue_last_word(row % ROWS, 1 + row / ROWS);
      queue_last_word((row + 1) % ROWS, 1 + row / ROWS);
      queue_short_row((row + 2) % ROWS, 1 + row / ROWS, TAPS - 1);
      row += 3;
      wait_queue();
      wait_cycles(24 - episode % 12);
      ready_mode = READY_HIGH;
      wait_cycles(80 + 3 * (episode % 5));
    end
    stim.stop_all();
    stim.start(READER, 9.0 / 8.0, cycle + 2, -1);
    finish_rows_test("rowstall");
  endtask

  // Fill the reader's FIFO behind a stall, so that it reads without a break
  // once out_ready rises, and stop the streams for beats driven by hand.
  task automatic reader_backlog();
    driver_manual = 0;
    stim.stop_all();
    drain(3000);
    ready_mode = READY_LOW;
    stim.start(READER, 1.0, cycle + 2, 2 * BURST - board.pending(READER));
    wait_streams(500);
    ready_mode = READY_HIGH;
    wait_cycles(3);
    driver_manual = 1;
  endtask

  // Drive a one-word row by hand in the next cycle and tell the model when
  // told is set.
  task automatic drive_last_word(int row, int round, bit told);
    @(negedge clk);
    put_pins(1, 1, row, coef_word(TAPS - 1, last_word_value(row, round)));
    if (told)
      report_beat(1, row, coef_word(TAPS - 1, last_word_value(row, round)), cycle + 1);
  endtask

  // The core reset lands just after the edge delay edges after the one that
  // takes a one-word row, with the first words of the next row in between,
  // and then one-word rows at the first three edges after rst_n rises, of
  // which only the third is taken. rst_n falls two edges before the reset
  // lands, so at delay 0 it falls before the row's last word, which is still
  // taken.
  task automatic reset_meets_row(int row, int delay, int round);
    int taken;
    int next_edge;
    $display("rowresets: the core reset lands %0d edges after the last word of row %0d", delay, row);
    reader_backlog();
    taken = cycle + 3;
    while (cycle < taken + delay) begin
      @(negedge clk);
      next_edge = cycle + 1;
      if (next_edge == taken) begin
        put_pins(1, 1, row, coef_word(TAPS - 1, last_word_value(row, round)));
        report_beat(1, row, coef_word(TAPS - 1, last_word_value(row, round)), next_edge);
      end else if (next_edge > taken && next_edge - taken < TAPS) begin
        // stage the first words of the next row
        put_pins(1, 1, row + 1, coef_word(next_edge - taken - 1, 3000 + 100 * (next_edge - taken)));
        report_beat(1, row + 1, coef_word(next_edge - taken - 1, 3000 + 100 * (next_edge - taken)), next_edge);
      end else
        put_pins(0, 0, 0, 0);
      @(posedge clk);
      if (cycle == taken + delay - 2) begin
        #(period_ns * 0.3);
        rst_n = 0;
        stim.stop_all();
      end
    end

    // A row is written at the second edge after its last word at the
    // earliest and at the TAPS-th at the latest. A reset that lands before
    // the second edge discards it.
    manual_idle(2);
    if (delay < 2)
      board.discard_rows_from(taken);
    rst_n = 1;
    put_pins(1, 1, row + 2, coef_word(TAPS - 1, last_word_value(row + 2, round)));
    drive_last_word(row + 3, round, 0);
    accepting = 1;
    drive_last_word(row + 1, round, 1);
    @(negedge clk);
    put_pins(0, 0, 0, 0);
    driver_manual = 0;
    start_reader(READER, 9.0 / 8.0);
    wait_cycles(300);
  endtask

  // One-word rows on every beat across the end of BIST, from the edge after
  // the instruction scan on. Beats are ignored until the functional logic
  // restarts, so the rows from the first taken beat on are written.
  task automatic rows_across_bist_end();
    int values[ROWS];
    bit done;
    int offered;
    int start;
    run_bist('0, 0, done);
    tap_call(TAP_JOB_IR, {124'b0, IR_MBIST_CTRL}, 4);
    driver_manual = 1;
    start = cycle;
    fork
      tap_call(TAP_JOB_DR, '0, 1);
      for (int row = 0; row < ROWS; row++) begin
        values[row] = last_word_value(row, 5);
        drive_last_word(row, 5, 0);
      end
    join
    @(negedge clk);
    put_pins(0, 0, 0, 0);
    driver_manual = 0;
    wait_cycles(100 - (cycle - start));
    bist_hold = 0;
    checking = 1;
    accepting = 1;
    board.bist_complete();
    board.offer_rows(start + 1, 0, ROWS - 1, values);
    $display("rowresets: one-word rows on the %0d beats from cycle %0d across the end of BIST", ROWS, start + 1);

    start_reader(READER, 9.0 / 8.0);
    wait_cycles(800);
    stim.stop_all();
    drain(3000);
    offered = board.offered_from(READER, 0, ROWS - 1);
    if (offered < 0)
      fail("rowresets: the results leave open which beat was the first taken after BIST");
    else if (offered == 0)
      fail("rowresets: the first beat after the run bit's instruction scan was taken, so BIST had ended before it");
    else
      $display("rowresets: rows %0d to %0d written after BIST, from the beat at cycle %0d on", offered, ROWS - 1,
               start + 1 + offered);
  endtask

  // Row last words around each reset alone
  task automatic test_rowresets();
    start_rows_test();

    // rst_n while a row waits, and the first beats after it
    reset_meets_row(10, 0, 1);
    reset_meets_row(20, 1, 1);
    reset_meets_row(30, TAPS, 1);

    // trst_n while a row waits, and two one-word rows on the first beats after it
    $display("rowresets: trst_n while a row waits");
    reader_backlog();
    drive_last_word(40, 1, 1);
    @(posedge clk);
    #(period_ns * 0.3);
    trst_n = 0;
    @(negedge clk);
    put_pins(0, 0, 0, 0);
    tap_call(TAP_JOB_TRST, 'b0111111, 7, 0, 1);
    reader_backlog();
    $display("rowresets: one-word rows on the first beats after trst_n rises");
    fork
      tap_call(TAP_JOB_TRST, 'b0111111, 7, 0, 1);
      begin
        @(posedge trst_n);
        drive_last_word(41, 1, 1);
        drive_last_word(42, 1, 1);
        @(negedge clk);
        put_pins(0, 0, 0, 0);
      end
    join
    driver_manual = 0;
    start_reader(READER, 9.0 / 8.0);
    wait_cycles(700);
    check_rows_read("rowresets");

    // BIST end
    rows_across_bist_end();
    finish_test(bist_result_mask);
  endtask

  // Ask the macro top to take its reference of the macros' contents, or to
  // check them against it.
  task automatic macro_call(macro_request_t request);
    macro_request = request;
    wait (macro_request == MACRO_IDLE);
  endtask

  // Hold rst_n low from now over four edges, then release it and take beats
  // again from the third edge.
  task automatic hold_and_release();
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    repeat (2)
      @(posedge clk);
    accepting = 1;
  endtask

  // Enable two readers that share the full rate, so that the interpolator
  // reads in most cycles and their bursts alternate with context write-backs.
  task automatic start_readers();
    start_reader(READER, 9.0 / 4.0);
    start_reader(READER + 1, 9.0 / 4.0);
    wait_cycles(200);
  endtask

  localparam int RESET_ROW = 37;

  // rst_n falls while a whole row waits to be written, 30% of a period
  // before the edge that follows the k-th edge after its last word, for k
  // from 2 to TAPS - 1. The macro top delays the core reset at the
  // coefficient store and at the scheduler by half a period and then checks
  // that the row holds its old or its new content whole, that every other
  // row kept its content, and that every context word holds what the
  // running logic wrote. A last episode lets rst_n fall just before the edge
  // of a context write-back.
  task automatic test_resetwrite();
    int taps[TAPS];
    int last;

    if (!macro_attached) begin
      fail("resetwrite reads the macros, so it needs the top kottayam_str_macro_tb");
      return;
    end
    macro_resets_late = 1;
    start_block();
    write_coefficients();
    start_readers();

    for (int k = 2; k < TAPS; k++) begin
      macro_call(MACRO_REFERENCE);

      // a whole row on consecutive edges while the readers run
      for (int t = 0; t < TAPS; t++)
        taps[t] = stim.rom_tap(RESET_ROW, t);
      taps[TAPS / 2 - 1] += 300 * k;
      taps[TAPS / 2] -= 300 * k;
      macro_row = RESET_ROW;
      foreach (taps[t])
        macro_taps[t] = taps[t] & 'hFFFF;
      driver_manual = 1;
      foreach (taps[t])
        manual_beat(1, RESET_ROW, coef_word(t, taps[t]));
      last = cycle + 1;
      @(negedge clk);
      put_pins(0, 0, 0, 0);

      // rst_n falls 30% of a period before edge last + k + 1
      while (cycle < last + k)
        @(posedge clk);
      #(period_ns * 0.7);
      rst_n = 0;
      stim.stop_all();
      $display("resetwrite: rst_n falls between edges %0d and %0d after the last word of row %0d", k, k + 1,
               RESET_ROW);
      hold_and_release();
      driver_manual = 0;
      macro_call(MACRO_CHECK);

      // write the row again while no carrier runs, so that its content is known
      stim.queue_row(RESET_ROW, taps);
      wait_queue();
      start_readers();
    end

    // rst_n 30% of a period before the edge of a context write-back
    macro_call(MACRO_REFERENCE);
    macro_row = -1;
    macro_reset_at_write_back = 1;
    wait (!rst_n);
    stim.stop_all();
    $display("resetwrite: rst_n falls before the edge of a context write-back at cycle %0d", cycle);
    hold_and_release();
    macro_call(MACRO_CHECK);

    start_readers();
    wait_cycles(300);
    stim.stop_all();
    finish_test();
  endtask

  // Take the coefficient table of tests/cases when it holds rows of this
  // size, else the same rule's rows computed here.
  task automatic load_coefficients();
    int filled;
    int differences;
    coefficient_rom = '{default: 17'h10000};
    $readmemh("tests/cases/coefficients.hex", coefficient_rom);
    filled = 0;
    foreach (coefficient_rom[k])
      filled += !coefficient_rom[k][16];
    if (filled == ROWS * TAPS) begin
      differences = 0;
      for (int k = 0; k < ROWS * TAPS; k++) begin
        stim.coefficients[k] = int'(coefficient_rom[k][15:0]);
        differences += stim.coefficients[k] != sinc_tap(k / TAPS, k % TAPS);
      end
      if (differences != 0)
        fail($sformatf("%0d taps of tests/cases/coefficients.hex differ from the bench's rule", differences));
    end else begin
      $display("coefficients: tests/cases holds %0d taps, not %0d rows of %0d, so the bench computes the rows",
               filled, ROWS, TAPS);
      for (int k = 0; k < ROWS * TAPS; k++)
        stim.coefficients[k] = sinc_tap(k / TAPS, k % TAPS);
    end
  endtask

  // A run is one test or several in a row, named with commas between them.
  function automatic void split_tests(string names, ref string tests[$]);
    int from;
    from = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        tests.push_back(names.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  // A trace needs the bench's trace top, which reaches inside the design.
  initial begin
    #1;
    if ($test$plusargs("trace=") && !trace_attached) begin
      fail("+trace needs the top kottayam_str_trace_tb, which this build does not have");
      finish_bench();
    end
  end

  initial begin
    int watchdog_cycles;
    string tests[$];
    int errors_before;
    errors = 0;
    cycle = 0;
    board = new();
    stim = new();
    $readmemh("tests/cases/signals.hex", signals);
    $readmemh("tests/cases/profiles.hex", profiles);
    if (^signals[0] === 1'bx || ^profiles[0] === 1'bx || profiles[0] == 0)
      $fatal(1, "test data in tests/cases could not be read");
    foreach (signals[k])
      stim.signals[k] = sign_extend(int'(signals[k]), 24) & 'hFFFFFF;
    foreach (profiles[k])
      stim.profiles[k] = int'(profiles[k]);
    load_coefficients();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name, tests);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    stim.default_data();
    $display("%s: seed %0d, clk period %0.2f ns", test_name, seed, period_ns);

    // watchdog
    watchdog_cycles = 200000 * tests.size();
    fork
      begin
        wait_cycles(watchdog_cycles);
        $display("ERROR: watchdog expired after %0d cycles", watchdog_cycles);
        errors++;
        finish_bench();
      end
    join_none

    foreach (tests[k]) begin
      test_name = tests[k];
      errors_before = errors;
      if (k > 0) begin
        $display("%s: next test of the run", test_name);
        restart_bench();
      end
      case (test_name)
        "workload": test_workload();
        "quarter": test_quarter();
        "idle": test_idle();
        "bist": test_bist();
        "resets": test_resets();
        "snapshot": test_snapshot();
        "stall": test_stall();
        "overflow": test_overflow();
        "config": test_config();
        "rowmeet": test_rowmeet();
        "rowreset": test_rowreset();
        "single": test_single();
        "minstep": test_minstep();
        "mixed": test_mixed();
        "random": test_random();
        "contract16": test_contract16();
        "contract12": test_contract12();
        "contract8": test_contract8();
        "fastshare": test_fastshare();
        "wave": test_wave();
        "scatter": test_scatter();
        "slowwave": test_slowwave();
        "resetwrite": test_resetwrite();
        "lastwords": test_lastwords();
        "rowstream": test_rowstream();
        "rowmix": test_rowmix();
        "rowage": test_rowage();
        "rowstall": test_rowstall();
        "rowresets": test_rowresets();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          finish_bench();
        end
      endcase
      if (tests.size() > 1)
        $display("%s: %s", test_name, errors == errors_before ? "passed" : $sformatf("%0d errors", errors - errors_before));
    end
    finish_bench();
  end

endmodule
