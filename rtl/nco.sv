// Output-time accumulator

module nco (
  input  logic        clk,
  input  logic        rst_n,

  // token entering the stage and token in it
  input  logic        enter_valid,
  input  logic        enter_restore,
  input  logic        enter_epoch,
  input  logic        token_valid,
  input  logic [4:0]  token_position,

  // state of the carrier that starts next
  input  logic [23:0] restored_step,
  input  logic [23:0] restored_phase,
  input  logic [14:0] restored_corr,
  input  logic [14:0] restored_held,
  input  logic        restored_held_valid,
  input  logic        restored_parity,

  // loop filter output
  input  logic        correction_valid,
  input  logic [4:0]  correction_position,
  input  logic        correction_epoch,
  input  logic [14:0] correction,

  output logic        strobe,
  output logic        midpoint,
  output logic [5:0]  row,

  output logic [23:0] retire_phase,
  output logic [14:0] retire_corr,
  output logic [14:0] retire_held,
  output logic        retire_held_valid,
  output logic        retire_parity
);

  localparam logic [23:0] ONE_SAMPLE = 24'h100000;

  logic [23:0] phase_q;
  logic [23:0] step_q;
  logic [23:0] step_adjust_q;
  logic [14:0] corr_q;
  logic [14:0] held_q;
  logic        held_valid_q;
  logic        parity_q;
  logic        epoch_q;

  logic [23:0] phase_stepped;
  logic [23:0] phase_skipped;
  logic [23:0] phase_next;
  logic        parity_next;
  logic        correction_live;
  logic        correction_late;
  logic        correction_retire;
  logic        held_from_loop;
  logic [14:0] held_next;
  logic        held_valid_effective;
  logic        take_held;
  logic        held_valid_next;
  logic [14:0] corr_next;
  logic [23:0] step_adjust_next;
  logic [23:0] restored_adjust;
  logic        restore_now;

  // strobe and coefficient row
  assign strobe = (phase_q[23:20] == 4'd0);
  assign midpoint = parity_q;
  assign row = phase_q[19:14];

  // advance the phase, one add and a select
  assign phase_stepped = phase_q + step_adjust_q;
  assign phase_skipped = {phase_q[23:20] - 4'd1, phase_q[19:0]};
  assign phase_next = !token_valid ? phase_q : (strobe ? phase_stepped : phase_skipped);
  assign parity_next = parity_q ^ (token_valid & strobe);

  // sort the correction into due, held or retiring
  assign correction_live = correction_valid & (correction_epoch == epoch_q);
  assign correction_late = (correction_position >= 5'd20);
  assign correction_retire = correction_valid & (correction_epoch != epoch_q);
  assign held_from_loop = correction_live & correction_late;
  assign held_next = held_from_loop ? correction : held_q;
  assign held_valid_effective = held_valid_q | held_from_loop;

  // The correction and step registers serve the next sample, so the held
  // correction for position 11 is taken while position 10 is in the stage,
  // and a due correction from position p arrives while p+11 is.
  assign take_held = token_valid & (token_position == 5'd10) & held_valid_effective;
  assign held_valid_next = held_valid_effective & !take_held;

  always_comb begin
    if (correction_live && !correction_late) begin
      corr_next = correction;
    end else if (take_held) begin
      corr_next = held_next;
    end else begin
      corr_next = corr_q;
    end
  end

  // keep the step less the correction ready for the adder
  assign step_adjust_next = step_q - {{9{corr_next[14]}}, corr_next} - ONE_SAMPLE;
  assign restored_adjust = restored_step - {{9{restored_corr[14]}}, restored_corr} - ONE_SAMPLE;

  assign restore_now = enter_valid & enter_restore;

  // live state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      step_q <= '0;
      step_adjust_q <= '0;
      corr_q <= '0;
      held_q <= '0;
      held_valid_q <= 1'b0;
      parity_q <= 1'b0;
      epoch_q <= 1'b0;
    end else if (restore_now) begin
      phase_q <= restored_phase;
      step_q <= restored_step;
      step_adjust_q <= restored_adjust;
      corr_q <= restored_corr;
      held_q <= restored_held;
      held_valid_q <= restored_held_valid;
      parity_q <= restored_parity;
      epoch_q <= enter_epoch;
    end else begin
      phase_q <= phase_next;
      step_adjust_q <= step_adjust_next;
      corr_q <= corr_next;
      held_q <= held_next;
      held_valid_q <= held_valid_next;
      parity_q <= parity_next;
    end
  end

  // retiring state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_phase <= '0;
      retire_corr <= '0;
      retire_parity <= 1'b0;
    end else if (restore_now) begin
      retire_phase <= phase_next;
      retire_corr <= corr_next;
      retire_parity <= parity_next;
    end
  end

  // late results of the retiring carrier land in its held correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_held <= '0;
      retire_held_valid <= 1'b0;
    end else if (restore_now) begin
      retire_held <= held_next;
      retire_held_valid <= held_valid_next;
    end else if (correction_retire) begin
      retire_held <= correction;
      retire_held_valid <= 1'b1;
    end
  end

  // a due correction always meets the sample eleven places behind it
  always @(posedge clk) begin
    if (rst_n && correction_live && !correction_late) begin
      due_alignment : assert (token_valid && token_position == correction_position + 5'd11);
    end
  end

  always @(posedge clk) begin
    if (rst_n && correction_retire) begin
      retiring_late : assert (correction_late);
    end
  end

endmodule
