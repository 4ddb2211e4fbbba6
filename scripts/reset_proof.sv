// Unreset register proof

module reset_proof #(
  parameter int TAPS = 6
) (
  input  logic                    clk,
  input  logic                    bist_clk,
  input  logic                    rst_n,
  input  logic                    capture_reset_n,
  input  logic                    test_reset_n,
  input  logic                    scan_en,
  input  logic                    fifo_event,
  input  logic [64*7-1:0]         unclaimed_counts,
  input  logic [64*10-1:0]        deadlines,
  input  logic [63:0]             claim_half,
  input  logic [8*24-1:0]         bank_read_data,
  input  logic                    coef_write_valid,
  input  logic [5:0]              coef_write_row,
  input  logic [127:0]            coef_write_data,
  input  logic                    coef_write_next,
  input  logic                    settings_valid,
  input  logic [5:0]              settings_carrier,
  input  logic [23:0]             settings_step,
  input  logic [4:0]              settings_kp_shift,
  input  logic [4:0]              settings_ki_shift,
  input  logic                    output_stall,
  input  logic                    bist_enable,
  input  logic                    bist_mem_enable,
  input  logic                    bist_write_enable,
  input  logic                    bist_read_enable,
  input  logic [5:0]              bist_address,
  input  logic                    bist_pattern,

  // violations, each asserted low by the formal top
  output logic                    mid_used,
  output logic                    mid_written_back,
  output logic                    restore_with_token,
  output logic                    detector_used,
  output logic                    detector_written_back,
  output logic                    integ_used,
  output logic                    integ_written_back,
  output logic                    drained_used,

  // events that the covers must reach
  output logic                    seen_result,
  output logic                    seen_error,
  output logic                    seen_write_back,
  output logic                    seen_drained
);

  localparam int NCO = 0;
  localparam int FETCH = 1;
  localparam int ROUND = 5;
  localparam int RESULT = 6;
  localparam int DIFFERENCE = 7;
  localparam int PRODUCT = 8;
  localparam int ERROR = 9;
  localparam int CORRECTION = 11;

  burst_processor #(
    .TAPS(TAPS)
  ) dut (
    .clk              (clk),
    .bist_clk         (bist_clk),
    .rst_n            (rst_n),
    .capture_reset_n  (capture_reset_n),
    .test_reset_n     (test_reset_n),
    .scan_en          (scan_en),
    .fifo_event       (fifo_event),
    .unclaimed_counts (unclaimed_counts),
    .deadlines        (deadlines),
    .claim_half       (claim_half),
    .claim_valid      (),
    .claim_carrier    (),
    .complete_valid   (),
    .complete_carrier (),
    .free_carrier     (),
    .free_count       (),
    .bank_read_enable (),
    .bank_read_address(),
    .bank_read_data   (bank_read_data),
    .coef_write_valid (coef_write_valid),
    .coef_write_row   (coef_write_row),
    .coef_write_data  (coef_write_data),
    .coef_write_next  (coef_write_next),
    .settings_valid   (settings_valid),
    .settings_carrier (settings_carrier),
    .settings_step    (settings_step),
    .settings_kp_shift(settings_kp_shift),
    .settings_ki_shift(settings_ki_shift),
    .result_valid     (),
    .result_carrier   (),
    .result_midpoint  (),
    .result_i         (),
    .result_q         (),
    .output_stall     (output_stall),
    .bist_enable      (bist_enable),
    .bist_mem_enable  (bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable (bist_read_enable),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .small_all_ones   (),
    .small_any_one    ()
  );

  // design signals that the marks follow
  logic pipe_clk;
  logic token_valid [NCO:CORRECTION];
  logic token_restore [NCO:CORRECTION];
  logic result_ontime;
  logic result_midpoint;
  logic error_ontime;
  logic write_back;
  logic retire_busy;
  logic restore_transfer;

  assign pipe_clk = dut.pipe_clk;
  assign result_ontime = dut.token_strobe[RESULT] & !dut.token_midpoint[RESULT];
  assign result_midpoint = dut.token_strobe[RESULT] & dut.token_midpoint[RESULT];
  assign error_ontime = dut.token_ontime[ERROR];
  assign write_back = dut.context_write & !dut.context_settings;
  assign retire_busy = dut.u_scheduler.retire_busy_q;
  assign restore_transfer = dut.u_scheduler.transfer & !dut.u_scheduler.next_continue_q;

  for (genvar s = NCO; s <= CORRECTION; s++) begin : g_token
    assign token_valid[s] = dut.token_valid[s];
    assign token_restore[s] = dut.token_restore[s];
  end

  // A mark is set where the mutant's register, or one loaded from it, may
  // hold another value than the design's. Every reset sets the marks of the
  // unreset register, since the mutant keeps whatever it held.

  // gardner_detector.mid_q without its reset
  logic mid_stale;
  logic retire_mid_stale;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_stale <= 1'b1;
      retire_mid_stale <= 1'b0;
    end else if (token_restore[ROUND]) begin
      mid_stale <= 1'b0;
      retire_mid_stale <= mid_stale & !result_midpoint;
    end else if (result_midpoint) begin
      mid_stale <= 1'b0;
    end
  end

  assign mid_used = mid_stale & result_ontime;
  assign mid_written_back = retire_mid_stale & write_back;

  // burst_processor.token_restore without its reset
  logic restore_differs [NCO:CORRECTION];
  logic prev_differs;
  logic mid_differs;
  logic retire_prev_differs;
  logic retire_mid_differs;
  logic integ_differs;
  logic retire_integ_differs;
  logic drained_differs;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = NCO; s <= CORRECTION; s++) begin
        restore_differs[s] <= 1'b1;
      end
    end else begin
      restore_differs[NCO] <= 1'b0;
      for (int s = FETCH; s <= CORRECTION; s++) begin
        restore_differs[s] <= restore_differs[s-1];
      end
    end
  end

  // detector state, loaded by a restore at ROUND
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_differs <= 1'b0;
      mid_differs <= 1'b0;
      retire_prev_differs <= 1'b0;
      retire_mid_differs <= 1'b0;
    end else if (restore_differs[ROUND]) begin
      prev_differs <= 1'b1;
      mid_differs <= 1'b1;
      retire_prev_differs <= 1'b1;
      retire_mid_differs <= 1'b1;
    end else if (token_restore[ROUND]) begin
      prev_differs <= 1'b0;
      mid_differs <= 1'b0;
      retire_prev_differs <= prev_differs & !result_ontime;
      retire_mid_differs <= mid_differs & !result_midpoint;
    end else begin
      prev_differs <= prev_differs & !result_ontime;
      mid_differs <= mid_differs & !result_midpoint;
    end
  end

  // loop filter state, loaded by a restore at PRODUCT
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_differs <= 1'b0;
      retire_integ_differs <= 1'b0;
    end else if (restore_differs[PRODUCT]) begin
      integ_differs <= 1'b1;
      retire_integ_differs <= 1'b1;
    end else if (token_restore[PRODUCT]) begin
      integ_differs <= 1'b0;
      retire_integ_differs <= integ_differs;
    end
  end

  // drained mark of the retiring carrier, on the core clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_differs <= 1'b0;
    end else if (restore_transfer) begin
      drained_differs <= 1'b0;
    end else if (restore_differs[CORRECTION]) begin
      drained_differs <= 1'b1;
    end
  end

  // The interpolator restores only with a valid token, so a differing bit
  // must never travel with one.
  always_comb begin
    restore_with_token = 1'b0;
    for (int s = NCO; s <= CORRECTION; s++) begin
      restore_with_token = restore_with_token | (restore_differs[s] & token_valid[s]);
    end
  end

  assign detector_used = (prev_differs | mid_differs) & result_ontime;
  assign detector_written_back = (retire_prev_differs | retire_mid_differs) & write_back;
  assign integ_used = integ_differs & error_ontime;
  assign integ_written_back = retire_integ_differs & write_back;
  assign drained_used = retire_busy & (drained_differs | restore_differs[CORRECTION]);

  assign seen_result = result_ontime;
  assign seen_error = error_ontime;
  assign seen_write_back = write_back;
  assign seen_drained = retire_busy & token_restore[CORRECTION];

endmodule
