// Unreset register proof, formal top

module reset_proof_top;

  // core clock toggles at every step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // the first step is in reset, every input is free after it
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  wire         rst_n = $anyseq;
  wire         bist_clk = $anyseq;
  wire         capture_reset_n = $anyseq;
  wire         test_reset_n = $anyseq;
  wire         scan_en = $anyseq;
  wire         fifo_event = $anyseq;
  wire [447:0] unclaimed_counts = $anyseq;
  wire [639:0] deadlines = $anyseq;
  wire [63:0]  claim_half = $anyseq;
  wire [191:0] bank_read_data = $anyseq;
  wire         coef_write_valid = $anyseq;
  wire [5:0]   coef_write_row = $anyseq;
  wire [127:0] coef_write_data = $anyseq;
  wire         coef_write_next = $anyseq;
  wire         settings_valid = $anyseq;
  wire [5:0]   settings_carrier = $anyseq;
  wire [23:0]  settings_step = $anyseq;
  wire [4:0]   settings_kp_shift = $anyseq;
  wire [4:0]   settings_ki_shift = $anyseq;
  wire         output_stall = $anyseq;
  wire         bist_enable = $anyseq;
  wire         bist_mem_enable = $anyseq;
  wire         bist_write_enable = $anyseq;
  wire         bist_read_enable = $anyseq;
  wire [5:0]   bist_address = $anyseq;
  wire         bist_pattern = $anyseq;

  always @* begin
    if (!started) begin
      start_in_reset : assume (!rst_n);
    end
  end

  wire mid_used;
  wire mid_written_back;
  wire restore_with_token;
  wire detector_used;
  wire detector_written_back;
  wire integ_used;
  wire integ_written_back;
  wire drained_used;
  wire seen_result;
  wire seen_error;
  wire seen_write_back;
  wire seen_drained;

  reset_proof u_proof (
    .clk                  (clk),
    .bist_clk             (bist_clk),
    .rst_n                (rst_n),
    .capture_reset_n      (capture_reset_n),
    .test_reset_n         (test_reset_n),
    .scan_en              (scan_en),
    .fifo_event           (fifo_event),
    .unclaimed_counts     (unclaimed_counts),
    .deadlines            (deadlines),
    .claim_half           (claim_half),
    .bank_read_data       (bank_read_data),
    .coef_write_valid     (coef_write_valid),
    .coef_write_row       (coef_write_row),
    .coef_write_data      (coef_write_data),
    .coef_write_next      (coef_write_next),
    .settings_valid       (settings_valid),
    .settings_carrier     (settings_carrier),
    .settings_step        (settings_step),
    .settings_kp_shift    (settings_kp_shift),
    .settings_ki_shift    (settings_ki_shift),
    .output_stall         (output_stall),
    .bist_enable          (bist_enable),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write_enable    (bist_write_enable),
    .bist_read_enable     (bist_read_enable),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .mid_used             (mid_used),
    .mid_written_back     (mid_written_back),
    .restore_with_token   (restore_with_token),
    .detector_used        (detector_used),
    .detector_written_back(detector_written_back),
    .integ_used           (integ_used),
    .integ_written_back   (integ_written_back),
    .drained_used         (drained_used),
    .seen_result          (seen_result),
    .seen_error           (seen_error),
    .seen_write_back      (seen_write_back),
    .seen_drained         (seen_drained)
  );

  always @* begin
    if (started) begin
      mid_q_unused : assert (!mid_used);
      mid_q_not_written : assert (!mid_written_back);
      token_restore_no_token : assert (!restore_with_token);
      token_restore_detector_unused : assert (!detector_used);
      token_restore_detector_not_written : assert (!detector_written_back);
      token_restore_integ_unused : assert (!integ_used);
      token_restore_integ_not_written : assert (!integ_written_back);
      token_restore_drained_unused : assert (!drained_used);
    end
  end

  // reach every event that an assertion guards
  always @* begin
    if (started && rst_n) begin
      result_reached : cover (seen_result);
      error_reached : cover (seen_error);
      write_back_reached : cover (seen_write_back);
      drained_reached : cover (seen_drained);
    end
  end

endmodule
