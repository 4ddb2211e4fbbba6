// Kottayam-STR top level

module kottayam_str #(
  parameter int TAPS = 6,
  parameter bit BANK_BIST_COPY = 1'b0,
  parameter bit SETTINGS_COPY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_config,
  input  logic [5:0]  in_carrier,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_midpoint,
  output logic [5:0]  out_carrier,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Eight taps add a sixth context macro to the five context and two
  // coefficient macros.
  localparam int SMALL_MACROS = (TAPS == 8) ? 8 : 7;
  localparam int BIST_MACROS = 8 + SMALL_MACROS;

  // resets
  logic        core_reset_n;
  logic        test_reset_n;
  logic        result_reset_n;
  logic        bist_run;
  logic        bist_busy;
  logic        bist_active;

  // clock branches
  logic        fifo_clk;
  logic        stamp_clk;
  logic        age_step;
  logic        config_clk;
  logic        output_clk;
  logic        bist_clk;
  logic        fifo_clock_enable;
  logic        config_clock_enable;
  logic        output_clock_enable;

  // input stage
  logic        sample_valid;
  logic        sample_written;
  logic        config_valid;
  logic [5:0]  beat_carrier;
  logic [23:0] beat_data;

  // configuration
  logic         coef_write_valid;
  logic [5:0]   coef_write_row;
  logic [127:0] coef_write_data;
  logic         coef_write_next;
  logic         settings_valid;
  logic [5:0]   settings_carrier;
  logic [23:0]  settings_step;
  logic [4:0]   settings_kp_shift;
  logic [4:0]   settings_ki_shift;
  logic         config_error;

  // FIFO control and banks
  logic [64*7-1:0] unclaimed_counts;
  logic [64*10-1:0] deadlines;
  logic [63:0]     claim_half;
  logic [63:0]     drop;
  logic            claim_valid;
  logic [5:0]      claim_carrier;
  logic            complete_valid;
  logic [5:0]      complete_carrier;
  logic [5:0]      free_carrier;
  logic [4:0]      free_count;
  logic [7:0]      write_select;
  logic [8:0]      write_address;
  logic [23:0]     write_data;
  logic [7:0]      write_pending;
  logic [7:0]      bank_read_enable;
  logic [8:0]      bank_read_address;
  logic [8*24-1:0] bank_read_data;

  // results
  logic        result_valid;
  logic [5:0]  result_carrier;
  logic        result_midpoint;
  logic [11:0] result_i;
  logic [11:0] result_q;
  logic        output_stall;
  logic        output_active;

  // scan port registers
  logic [7:0]  scan_head_q;
  logic [7:0]  scan_tail_q;

  // memory BIST
  logic        bist_enable;
  logic        bank_a_mem_enable;
  logic        bank_a_write_enable;
  logic        bank_a_read_enable;
  logic        bank_b_mem_enable;
  logic        bank_b_write_enable;
  logic        bank_b_read_enable;
  logic [8:0]  bank_bist_address;
  logic        bank_bist_pattern;
  logic [7:0]  bank_a_all_ones;
  logic [7:0]  bank_a_any_one;
  logic [7:0]  bank_b_all_ones;
  logic [7:0]  bank_b_any_one;
  logic [1:0]  copy_bist_enable;
  logic [1:0]  copy_a_mem_enable;
  logic [1:0]  copy_a_write_enable;
  logic [1:0]  copy_a_read_enable;
  logic [1:0]  copy_b_mem_enable;
  logic [1:0]  copy_b_write_enable;
  logic [1:0]  copy_b_read_enable;
  logic [17:0] copy_bist_address;
  logic [1:0]  copy_bist_pattern;
  logic        small_mem_enable;
  logic        small_write_enable;
  logic        small_read_enable;
  logic [5:0]  small_bist_address;
  logic        small_bist_pattern;
  logic [SMALL_MACROS-1:0] small_all_ones;
  logic [SMALL_MACROS-1:0] small_any_one;
  logic        bist_done;
  logic [BIST_MACROS-1:0]  bist_fail;

  // Each scan chain starts and ends on a register of its own at its pins, so
  // the ends and their port timing do not follow the netlist. The chains are
  // stitched between these registers in the layout. In function and capture
  // the pair passes scan_in to scan_out two cycles later.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      scan_head_q <= '0;
      scan_tail_q <= '0;
    end else begin
      scan_head_q <= scan_in;
      scan_tail_q <= scan_head_q;
    end
  end

  assign scan_out = scan_tail_q;

  // rst_n reaches the functional logic at the second rising edge of clk after
  // it falls, as it leaves it at the second after it rises, so the registers
  // that drive the coefficient and context macros change only at a timed
  // edge and those macros keep their rows through it. BIST holds the
  // functional logic in reset at once while it owns the macros. The hold is
  // taken out in test_mode, so scan keeps rst_n alone.
  reset_sync_edge u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .hold_n   (~(bist_busy & ~test_mode)),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // The BIST engine is reset only when rst_n and trst_n are low together,
  // so neither reset alone cuts a run short without its exit sequence.
  reset_sync u_test_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n | trst_n),
    .test_mode(test_mode),
    .rst_out_n(test_reset_n)
  );

  // rst_n clears the BIST result, and the macro capture registers that BIST
  // shares, only while the engine is idle
  reset_sync u_result_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n | (bist_active & ~test_mode)),
    .test_mode(test_mode),
    .rst_out_n(result_reset_n)
  );

  // Root clock gates. The FIFO branch stays on for the cycle after every
  // sample, so that the bank write registers clear. That cycle is taken from
  // the input stage, next to the gate, rather than from the bank registers.
  assign fifo_clock_enable   = sample_valid | sample_written | claim_valid | complete_valid | settings_valid;
  assign config_clock_enable = config_valid | coef_write_valid | settings_valid;
  assign output_clock_enable = result_valid | output_active;
  assign bist_active         = bist_run | bist_busy;

  clock_gate u_fifo_gate (
    .clk        (clk),
    .enable     (fifo_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (fifo_clk)
  );

  // The tick stamps change only with an accepted sample or an age step, and have
  // a branch of their own so that the FIFO branch keeps the depth of its tree.
  clock_gate u_stamp_gate (
    .clk        (clk),
    .enable     (sample_valid | age_step),
    .test_enable(scan_en),
    .gated_clk  (stamp_clk)
  );

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_active),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .in_valid      (in_valid),
    .in_config     (in_config),
    .in_carrier    (in_carrier),
    .in_i          (in_i),
    .in_q          (in_q),
    .sample_valid  (sample_valid),
    .sample_written(sample_written),
    .config_valid  (config_valid),
    .beat_carrier  (beat_carrier),
    .beat_data     (beat_data)
  );

  config_decoder #(
    .TAPS(TAPS)
  ) u_config_decoder (
    .clk              (config_clk),
    .rst_n            (core_reset_n),
    .config_valid     (config_valid),
    .beat_carrier     (beat_carrier),
    .beat_data        (beat_data),
    .coef_write_valid (coef_write_valid),
    .coef_write_row   (coef_write_row),
    .coef_write_data  (coef_write_data),
    .coef_write_next  (coef_write_next),
    .settings_valid   (settings_valid),
    .settings_carrier (settings_carrier),
    .settings_step    (settings_step),
    .settings_kp_shift(settings_kp_shift),
    .settings_ki_shift(settings_ki_shift),
    .config_error     (config_error)
  );

  fifo_control u_fifo_control (
    .clk             (clk),
    .write_clk       (fifo_clk),
    .stamp_clk       (stamp_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .sample_valid    (sample_valid),
    .sample_carrier  (beat_carrier),
    .sample_data     (beat_data),
    .claim_valid     (claim_valid),
    .claim_carrier   (claim_carrier),
    .complete_valid  (complete_valid),
    .complete_carrier(complete_carrier),
    .free_carrier    (free_carrier),
    .free_count      (free_count),
    .settings_valid  (settings_valid),
    .settings_carrier(settings_carrier),
    .unclaimed_counts(unclaimed_counts),
    .deadlines       (deadlines),
    .age_step        (age_step),
    .claim_half      (claim_half),
    .drop            (drop),
    .write_select    (write_select),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // Banks 0 to 3 form the south block and 4 to 7 the north block. With
  // BANK_BIST_COPY each block takes its own copy of the BIST bank controls.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    fifo_bank u_fifo_bank (
      .clk                (clk),
      .write_clk          (fifo_clk),
      .bist_clk           (bist_clk),
      .rst_n              (core_reset_n),
      .test_reset_n       (test_reset_n),
      .scan_en            (scan_en),
      .write_select       (write_select[b]),
      .write_address      (write_address),
      .write_data         (write_data),
      .write_pending      (write_pending[b]),
      .read_enable        (bank_read_enable[b]),
      .read_address       (bank_read_address),
      .read_data          (bank_read_data[24*b +: 24]),
      .bist_enable        (BANK_BIST_COPY ? copy_bist_enable[b/4] : bist_enable),
      .bist_a_mem_enable  (BANK_BIST_COPY ? copy_a_mem_enable[b/4] : bank_a_mem_enable),
      .bist_a_write_enable(BANK_BIST_COPY ? copy_a_write_enable[b/4] : bank_a_write_enable),
      .bist_a_read_enable (BANK_BIST_COPY ? copy_a_read_enable[b/4] : bank_a_read_enable),
      .bist_b_mem_enable  (BANK_BIST_COPY ? copy_b_mem_enable[b/4] : bank_b_mem_enable),
      .bist_b_write_enable(BANK_BIST_COPY ? copy_b_write_enable[b/4] : bank_b_write_enable),
      .bist_b_read_enable (BANK_BIST_COPY ? copy_b_read_enable[b/4] : bank_b_read_enable),
      .bist_address       (BANK_BIST_COPY ? copy_bist_address[9*(b/4) +: 9] : bank_bist_address),
      .bist_pattern       (BANK_BIST_COPY ? copy_bist_pattern[b/4] : bank_bist_pattern),
      .bist_a_all_ones    (bank_a_all_ones[b]),
      .bist_a_any_one     (bank_a_any_one[b]),
      .bist_b_all_ones    (bank_b_all_ones[b]),
      .bist_b_any_one     (bank_b_any_one[b])
    );
  end

  burst_processor #(
    .TAPS         (TAPS),
    .SETTINGS_COPY(SETTINGS_COPY)
  ) u_burst_processor (
    .clk                  (clk),
    .bist_clk             (bist_clk),
    .rst_n                (core_reset_n),
    .capture_reset_n      (result_reset_n),
    .test_reset_n         (test_reset_n),
    .scan_en              (scan_en),
    .fifo_event           (fifo_clock_enable),
    .unclaimed_counts     (unclaimed_counts),
    .deadlines            (deadlines),
    .claim_half           (claim_half),
    .claim_valid          (claim_valid),
    .claim_carrier        (claim_carrier),
    .complete_valid       (complete_valid),
    .complete_carrier     (complete_carrier),
    .free_carrier         (free_carrier),
    .free_count           (free_count),
    .bank_read_enable     (bank_read_enable),
    .bank_read_address    (bank_read_address),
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
    .result_valid         (result_valid),
    .result_carrier       (result_carrier),
    .result_midpoint      (result_midpoint),
    .result_i             (result_i),
    .result_q             (result_q),
    .output_stall         (output_stall),
    .bist_enable          (bist_enable),
    .bist_mem_enable      (small_mem_enable),
    .bist_write_enable    (small_write_enable),
    .bist_read_enable     (small_read_enable),
    .bist_address         (small_bist_address),
    .bist_pattern         (small_bist_pattern),
    .small_all_ones       (small_all_ones),
    .small_any_one        (small_any_one)
  );

  output_stage u_output_stage (
    .clk            (output_clk),
    .rst_n          (core_reset_n),
    .result_valid   (result_valid),
    .result_midpoint(result_midpoint),
    .result_carrier (result_carrier),
    .result_i       (result_i),
    .result_q       (result_q),
    .output_stall   (output_stall),
    .active         (output_active),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_midpoint   (out_midpoint),
    .out_carrier    (out_carrier),
    .out_i          (out_i),
    .out_q          (out_q)
  );

  mbist_controller #(
    .SMALL_MACROS(SMALL_MACROS),
    .BANK_COPY   (BANK_BIST_COPY)
  ) u_mbist_controller (
    .clk                (bist_clk),
    .test_reset_n       (test_reset_n),
    .result_reset_n     (result_reset_n),
    .run                (bist_run),
    .busy               (bist_busy),
    .bist_enable        (bist_enable),
    .bank_a_mem_enable  (bank_a_mem_enable),
    .bank_a_write_enable(bank_a_write_enable),
    .bank_a_read_enable (bank_a_read_enable),
    .bank_b_mem_enable  (bank_b_mem_enable),
    .bank_b_write_enable(bank_b_write_enable),
    .bank_b_read_enable (bank_b_read_enable),
    .bank_address       (bank_bist_address),
    .bank_pattern       (bank_bist_pattern),
    .bank_a_all_ones    (bank_a_all_ones),
    .bank_a_any_one     (bank_a_any_one),
    .bank_b_all_ones    (bank_b_all_ones),
    .bank_b_any_one     (bank_b_any_one),
    .copy_bist_enable   (copy_bist_enable),
    .copy_a_mem_enable  (copy_a_mem_enable),
    .copy_a_write_enable(copy_a_write_enable),
    .copy_a_read_enable (copy_a_read_enable),
    .copy_b_mem_enable  (copy_b_mem_enable),
    .copy_b_write_enable(copy_b_write_enable),
    .copy_b_read_enable (copy_b_read_enable),
    .copy_address       (copy_bist_address),
    .copy_pattern       (copy_bist_pattern),
    .small_mem_enable   (small_mem_enable),
    .small_write_enable (small_write_enable),
    .small_read_enable  (small_read_enable),
    .small_address      (small_bist_address),
    .small_pattern      (small_bist_pattern),
    .small_all_ones     (small_all_ones),
    .small_any_one      (small_any_one),
    .done               (bist_done),
    .fail               (bist_fail)
  );

  always @(posedge clk) begin
    if (core_reset_n && |write_pending) begin
      write_clock_on : assert (sample_written);
    end
  end

  tap_controller #(
    .BIST_MACROS(BIST_MACROS)
  ) u_tap_controller (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk         (clk),
    .test_reset_n(test_reset_n),
    .run         (bist_run),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .config_error(config_error),
    .drop        (drop)
  );

endmodule
