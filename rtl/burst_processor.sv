// Burst processing branch

module burst_processor #(
  parameter int TAPS = 6,
  parameter bit SETTINGS_COPY = 1'b0,
  localparam int CONTEXT_MACROS = (TAPS == 8) ? 6 : 5
) (
  input  logic                           clk,
  input  logic                           bist_clk,
  input  logic                           rst_n,
  input  logic                           capture_reset_n,
  input  logic                           test_reset_n,
  input  logic                           scan_en,

  // FIFO counters
  input  logic                           fifo_event,
  input  logic [64*7-1:0]                unclaimed_counts,
  input  logic [64*10-1:0]               deadlines,
  input  logic [63:0]                    claim_half,
  output logic                           claim_valid,
  output logic [5:0]                     claim_carrier,
  output logic                           complete_valid,
  output logic [5:0]                     complete_carrier,
  output logic [5:0]                     free_carrier,
  output logic [4:0]                     free_count,

  // FIFO bank reads
  output logic [7:0]                     bank_read_enable,
  output logic [8:0]                     bank_read_address,
  input  logic [8*24-1:0]                bank_read_data,

  // configuration
  input  logic                           coef_write_valid,
  input  logic [5:0]                     coef_write_row,
  input  logic [127:0]                   coef_write_data,
  input  logic                           coef_write_next,
  input  logic                           settings_valid,
  input  logic [5:0]                     settings_carrier,
  input  logic [23:0]                    settings_step,
  input  logic [4:0]                     settings_kp_shift,
  input  logic [4:0]                     settings_ki_shift,

  // results
  output logic                           result_valid,
  output logic [5:0]                     result_carrier,
  output logic                           result_midpoint,
  output logic [11:0]                    result_i,
  output logic [11:0]                    result_q,
  input  logic                           output_stall,

  // memory BIST of the context and coefficient macros
  input  logic                           bist_enable,
  input  logic                           bist_mem_enable,
  input  logic                           bist_write_enable,
  input  logic                           bist_read_enable,
  input  logic [5:0]                     bist_address,
  input  logic                           bist_pattern,
  output logic [CONTEXT_MACROS+1:0]      small_all_ones,
  output logic [CONTEXT_MACROS+1:0]      small_any_one
);

  // context word fields
  localparam int STEP_LSB = 0;
  localparam int KP_LSB = 24;
  localparam int KI_LSB = 29;
  localparam int PHASE_LSB = 34;
  localparam int CORR_LSB = 58;
  localparam int HELD_LSB = 73;
  localparam int HELD_VALID_BIT = 88;
  localparam int INTEG_LSB = 89;
  localparam int PARITY_BIT = 113;
  localparam int PREV_LSB = 114;
  localparam int MID_LSB = 138;
  localparam int WINDOW_LSB = 162;
  localparam int WORD_BITS = WINDOW_LSB + 24 * (TAPS - 1);

  // pipeline stages from the NCO on
  localparam int NCO = 0;
  localparam int FETCH = 1;
  localparam int MULTIPLY = 2;
  localparam int PAIR = 3;
  localparam int SUM = 4;
  localparam int ROUND = 5;
  localparam int RESULT = 6;
  localparam int DIFFERENCE = 7;
  localparam int PRODUCT = 8;
  localparam int ERROR = 9;
  localparam int CONTROL = 10;
  localparam int CORRECTION = 11;

  logic pipe_clk;
  logic gate_enable;
  logic pipe_clock_enable;
  logic coef_hold;
  logic advance;

  logic       read_valid;
  logic [5:0] read_carrier;
  logic [4:0] read_position;
  logic       read_restore;
  logic       read_epoch;

  logic       token_valid [NCO:CORRECTION];
  logic       token_restore [NCO:CORRECTION];
  logic       token_epoch [NCO:CORRECTION];
  logic [4:0] token_position [NCO:CORRECTION];
  logic [5:0] token_carrier [NCO:RESULT];
  logic       token_strobe [FETCH:RESULT];
  logic       token_midpoint [FETCH:RESULT];
  logic       token_ontime [DIFFERENCE:CORRECTION];
  logic       pipeline_busy;

  logic        context_read;
  logic        context_write;
  logic        context_settings;
  logic [5:0]  context_address;
  logic [23:0] context_step;
  logic [4:0]  context_kp_shift;
  logic [4:0]  context_ki_shift;
  logic [WORD_BITS-1:0] context_write_data;
  logic [WORD_BITS-1:0] context_write_mask;
  logic [WORD_BITS-1:0] restored_word;

  logic        strobe;
  logic        midpoint;
  logic [5:0]  row;
  logic [23:0] sample;
  logic [16*TAPS-1:0] coefficients;
  logic [25:0] error;
  logic [14:0] correction;

  logic [23:0] retire_phase;
  logic [14:0] retire_corr;
  logic [14:0] retire_held;
  logic        retire_held_valid;
  logic        retire_parity;
  logic [23:0] retire_integ;
  logic [23:0] retire_prev;
  logic [23:0] retire_mid;
  logic [24*(TAPS-1)-1:0] retire_window;

  // The processing clock also runs through BIST, because the coefficient
  // capture register on it takes the BIST reads of the coefficient macros.
  assign advance = gate_enable & !output_stall & !coef_hold;
  assign pipe_clock_enable = advance | bist_enable;

  clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .fifo_event       (fifo_event),
    .advance          (advance),
    .gate_enable      (gate_enable),
    .pipeline_busy    (pipeline_busy),
    .retire_drained   (token_restore[CORRECTION]),
    .unclaimed_counts (unclaimed_counts),
    .deadlines        (deadlines),
    .claim_half       (claim_half),
    .claim_valid      (claim_valid),
    .claim_carrier    (claim_carrier),
    .complete_valid   (complete_valid),
    .complete_carrier (complete_carrier),
    .free_carrier     (free_carrier),
    .free_count       (free_count),
    .bank_read_enable (bank_read_enable),
    .bank_read_address(bank_read_address),
    .read_valid       (read_valid),
    .read_carrier     (read_carrier),
    .read_position    (read_position),
    .read_restore     (read_restore),
    .read_epoch       (read_epoch),
    .settings_valid   (settings_valid),
    .settings_carrier (settings_carrier),
    .settings_step    (settings_step),
    .settings_kp_shift(settings_kp_shift),
    .settings_ki_shift(settings_ki_shift),
    .context_read     (context_read),
    .context_write    (context_write),
    .context_settings (context_settings),
    .context_address  (context_address),
    .context_step     (context_step),
    .context_kp_shift (context_kp_shift),
    .context_ki_shift (context_ki_shift)
  );

  // Each sample travels as a token with its carrier, burst position and
  // labels. The epoch bit flips with every restored burst, so a late
  // correction can tell the live carrier from the retiring one.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = NCO; s <= CORRECTION; s++) begin
        token_valid[s] <= 1'b0;
        token_restore[s] <= 1'b0;
        token_epoch[s] <= 1'b0;
        token_position[s] <= '0;
      end
      for (int s = NCO; s <= RESULT; s++) begin
        token_carrier[s] <= '0;
      end
      for (int s = FETCH; s <= RESULT; s++) begin
        token_strobe[s] <= 1'b0;
        token_midpoint[s] <= 1'b0;
      end
      for (int s = DIFFERENCE; s <= CORRECTION; s++) begin
        token_ontime[s] <= 1'b0;
      end
    end else begin
      token_valid[NCO] <= read_valid;
      token_restore[NCO] <= read_valid & read_restore;
      token_epoch[NCO] <= read_epoch;
      token_position[NCO] <= read_position;
      token_carrier[NCO] <= read_carrier;
      for (int s = FETCH; s <= CORRECTION; s++) begin
        token_valid[s] <= token_valid[s-1];
        token_restore[s] <= token_restore[s-1];
        token_epoch[s] <= token_epoch[s-1];
        token_position[s] <= token_position[s-1];
      end
      for (int s = FETCH; s <= RESULT; s++) begin
        token_carrier[s] <= token_carrier[s-1];
      end
      token_strobe[FETCH] <= token_valid[NCO] & strobe;
      token_midpoint[FETCH] <= midpoint;
      for (int s = MULTIPLY; s <= RESULT; s++) begin
        token_strobe[s] <= token_strobe[s-1];
        token_midpoint[s] <= token_midpoint[s-1];
      end
      token_ontime[DIFFERENCE] <= token_strobe[RESULT] & !token_midpoint[RESULT];
      for (int s = PRODUCT; s <= CORRECTION; s++) begin
        token_ontime[s] <= token_ontime[s-1];
      end
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int s = NCO; s <= CORRECTION; s++) begin
      pipeline_busy = pipeline_busy | token_valid[s];
    end
  end

  // NCO stage
  nco u_nco (
    .clk                (pipe_clk),
    .rst_n              (rst_n),
    .enter_valid        (read_valid),
    .enter_restore      (read_restore),
    .enter_epoch        (read_epoch),
    .token_valid        (token_valid[NCO]),
    .token_position     (token_position[NCO]),
    .restored_step      (restored_word[STEP_LSB +: 24]),
    .restored_phase     (restored_word[PHASE_LSB +: 24]),
    .restored_corr      (restored_word[CORR_LSB +: 15]),
    .restored_held      (restored_word[HELD_LSB +: 15]),
    .restored_held_valid(restored_word[HELD_VALID_BIT]),
    .restored_parity    (restored_word[PARITY_BIT]),
    .correction_valid   (token_ontime[CORRECTION]),
    .correction_position(token_position[CORRECTION]),
    .correction_epoch   (token_epoch[CORRECTION]),
    .correction         (correction),
    .strobe             (strobe),
    .midpoint           (midpoint),
    .row                (row),
    .retire_phase       (retire_phase),
    .retire_corr        (retire_corr),
    .retire_held        (retire_held),
    .retire_held_valid  (retire_held_valid),
    .retire_parity      (retire_parity)
  );

  // sample of the token leaving the NCO stage
  read_mux u_read_mux (
    .clk           (clk),
    .pipe_clk      (pipe_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .read_valid    (read_valid),
    .token_valid   (token_valid[NCO]),
    .token_bank    (token_carrier[NCO][2:0]),
    .bank_read_data(bank_read_data),
    .sample        (sample)
  );

  coefficient_store #(
    .TAPS(TAPS)
  ) u_coefficient_store (
    .clk              (clk),
    .pipe_clk         (pipe_clk),
    .bist_clk         (bist_clk),
    .rst_n            (rst_n),
    .capture_reset_n  (capture_reset_n),
    .test_reset_n     (test_reset_n),
    .read_enable      (token_valid[NCO] & strobe & advance),
    .read_row         (row),
    .capture          (token_strobe[FETCH]),
    .coefficients     (coefficients),
    .write_valid      (coef_write_valid),
    .write_row        (coef_write_row),
    .write_data       (coef_write_data),
    .write_next       (coef_write_next),
    .pipeline_hold    (coef_hold),
    .bist_enable      (bist_enable),
    .bist_mem_enable  (bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable (bist_read_enable),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_all_ones    (small_all_ones[CONTEXT_MACROS +: 2]),
    .bist_any_one     (small_any_one[CONTEXT_MACROS +: 2])
  );

  interpolator #(
    .TAPS(TAPS)
  ) u_interpolator (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .enter_valid    (token_valid[FETCH]),
    .enter_restore  (token_restore[FETCH]),
    .multiply_strobe(token_strobe[MULTIPLY]),
    .pair_strobe    (token_strobe[PAIR]),
    .sum_strobe     (token_strobe[SUM]),
    .round_strobe   (token_strobe[ROUND]),
    .sample         (sample),
    .coefficients   (coefficients),
    .restored_window(restored_word[WINDOW_LSB +: 24*(TAPS-1)]),
    .result_i       (result_i),
    .result_q       (result_q),
    .retire_window  (retire_window)
  );

  gardner_detector u_gardner_detector (
    .clk              (pipe_clk),
    .rst_n            (rst_n),
    .enter_restore    (token_restore[ROUND]),
    .result_strobe    (token_strobe[RESULT]),
    .result_midpoint  (token_midpoint[RESULT]),
    .difference_ontime(token_ontime[DIFFERENCE]),
    .product_ontime   (token_ontime[PRODUCT]),
    .result_i         (result_i),
    .result_q         (result_q),
    .restored_prev    (restored_word[PREV_LSB +: 24]),
    .restored_mid     (restored_word[MID_LSB +: 24]),
    .error            (error),
    .retire_prev      (retire_prev),
    .retire_mid       (retire_mid)
  );

  loop_filter u_loop_filter (
    .clk              (pipe_clk),
    .rst_n            (rst_n),
    .enter_restore    (token_restore[PRODUCT]),
    .error_ontime     (token_ontime[ERROR]),
    .sum_ontime       (token_ontime[CONTROL]),
    .error            (error),
    .restored_integ   (restored_word[INTEG_LSB +: 24]),
    .restored_kp_shift(restored_word[KP_LSB +: 5]),
    .restored_ki_shift(restored_word[KI_LSB +: 5]),
    .correction       (correction),
    .retire_integ     (retire_integ)
  );

  // results leave in the cycle the pipeline advances
  assign result_valid = token_strobe[RESULT] & advance;
  assign result_carrier = token_carrier[RESULT];
  assign result_midpoint = token_midpoint[RESULT];

  // assemble the context word, a settings write clears the dynamic state
  if (SETTINGS_COPY) begin : g_settings_copy
    // Register the settings flag once more for each context macro after the
    // first, in the cycle that the scheduler's own flag takes it. Each copy
    // clears only its own macro's part of the word.
    logic [CONTEXT_MACROS-1:1] settings_copy_q;
    logic [CONTEXT_MACROS-1:0] settings_flag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settings_copy_q <= '0;
      end else begin
        settings_copy_q <= {(CONTEXT_MACROS-1){settings_valid}};
      end
    end

    assign settings_flag = {settings_copy_q, context_settings};

    always_comb begin
      context_write_data = '0;
      context_write_data[STEP_LSB +: 24] = context_step;
      context_write_data[KP_LSB +: 5] = context_kp_shift;
      context_write_data[KI_LSB +: 5] = context_ki_shift;
      context_write_data[PHASE_LSB +: 24] = retire_phase;
      context_write_data[CORR_LSB +: 15] = retire_corr;
      context_write_data[HELD_LSB +: 15] = retire_held;
      context_write_data[HELD_VALID_BIT] = retire_held_valid;
      context_write_data[INTEG_LSB +: 24] = retire_integ;
      context_write_data[PARITY_BIT] = retire_parity;
      context_write_data[PREV_LSB +: 24] = retire_prev;
      context_write_data[MID_LSB +: 24] = retire_mid;
      context_write_data[WINDOW_LSB +: 24*(TAPS-1)] = retire_window;
      for (int i = PHASE_LSB; i < WORD_BITS; i++) begin
        if (settings_flag[i / 64]) begin
          context_write_data[i] = 1'b0;
        end
      end
    end
  end else begin : g_settings_shared
    always_comb begin
      context_write_data = '0;
      context_write_data[STEP_LSB +: 24] = context_step;
      context_write_data[KP_LSB +: 5] = context_kp_shift;
      context_write_data[KI_LSB +: 5] = context_ki_shift;
      if (!context_settings) begin
        context_write_data[PHASE_LSB +: 24] = retire_phase;
        context_write_data[CORR_LSB +: 15] = retire_corr;
        context_write_data[HELD_LSB +: 15] = retire_held;
        context_write_data[HELD_VALID_BIT] = retire_held_valid;
        context_write_data[INTEG_LSB +: 24] = retire_integ;
        context_write_data[PARITY_BIT] = retire_parity;
        context_write_data[PREV_LSB +: 24] = retire_prev;
        context_write_data[MID_LSB +: 24] = retire_mid;
        context_write_data[WINDOW_LSB +: 24*(TAPS-1)] = retire_window;
      end
    end
  end

  // a write-back never touches the settings fields
  always_comb begin
    context_write_mask = '1;
    if (!context_settings) begin
      context_write_mask[STEP_LSB +: 34] = '0;
    end
  end

  context_store #(
    .MACROS   (CONTEXT_MACROS),
    .WORD_BITS(WORD_BITS)
  ) u_context_store (
    .clk              (clk),
    .bist_clk         (bist_clk),
    .rst_n            (rst_n),
    .capture_reset_n  (capture_reset_n),
    .test_reset_n     (test_reset_n),
    .scan_en          (scan_en),
    .read_enable      (context_read),
    .write_enable     (context_write),
    .address          (context_address),
    .write_data       (context_write_data),
    .write_mask       (context_write_mask),
    .restored_word    (restored_word),
    .bist_enable      (bist_enable),
    .bist_mem_enable  (bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable (bist_read_enable),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_all_ones    (small_all_ones[0 +: CONTEXT_MACROS]),
    .bist_any_one     (small_any_one[0 +: CONTEXT_MACROS])
  );

endmodule
