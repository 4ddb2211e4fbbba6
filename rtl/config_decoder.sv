// Configuration beat decoder

module config_decoder #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         config_valid,
  input  logic [5:0]   beat_carrier,
  input  logic [23:0]  beat_data,

  output logic         coef_write_valid,
  output logic [5:0]   coef_write_row,
  output logic [127:0] coef_write_data,
  output logic         coef_write_next,

  output logic         settings_valid,
  output logic [5:0]   settings_carrier,
  output logic [23:0]  settings_step,
  output logic [4:0]   settings_kp_shift,
  output logic [4:0]   settings_ki_shift,

  output logic         config_error
);

  localparam logic [23:0] STEP_MIN = 24'h103fff;
  localparam logic [23:0] STEP_MAX = 24'hffbfff;
  localparam int STAGED = TAPS - 1;

  logic        is_settings;
  logic [2:0]  word;
  logic        coef_beat;
  logic        coef_commit;
  logic        step_beat;
  logic        commit_beat;
  logic [23:0] step;
  logic        step_in_range;
  logic        settings_accept;
  logic        reject;

  logic [15:0]       tap_q [STAGED];
  logic [5:0]        tap_row_q [STAGED];
  logic [STAGED-1:0] tap_staged_q;
  logic [$clog2(STAGED)-1:0] tap_index;
  logic [127:0] row_data;

  logic        step_staged_q;
  logic [5:0]  step_carrier_q;
  logic [19:0] step_low_q;

  logic         coef_write_valid_q;
  logic [5:0]   coef_write_row_q;
  logic [127:0] coef_write_data_q;
  logic         settings_valid_q;
  logic [5:0]   settings_carrier_q;
  logic [23:0]  settings_step_q;
  logic [4:0]   settings_kp_shift_q;
  logic [4:0]   settings_ki_shift_q;
  logic         config_error_q;

  // decode the payload
  assign is_settings = beat_data[23];
  assign word        = beat_data[22:20];

  assign coef_beat   = config_valid & ~is_settings & (32'(word) < TAPS);
  assign coef_commit = coef_beat & (32'(word) == TAPS - 1);
  assign step_beat   = config_valid & is_settings & (word == 3'd0);
  assign commit_beat = config_valid & is_settings & (word == 3'd1);

  assign step          = {beat_data[3:0], step_low_q};
  assign step_in_range = (step >= STEP_MIN) & (step <= STEP_MAX);
  assign settings_accept = commit_beat & step_staged_q & (beat_carrier == step_carrier_q) & step_in_range;

  assign tap_index = word[$clog2(STAGED)-1:0];

  assign reject = config_valid & ~coef_beat & ~step_beat & ~settings_accept;

  // stage coefficient words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_staged_q <= '0;
      for (int t = 0; t < STAGED; t++) begin
        tap_q[t]     <= '0;
        tap_row_q[t] <= '0;
      end
    end else if (coef_beat) begin
      if (coef_commit) begin
        tap_staged_q <= '0;
      end else begin
        tap_staged_q[tap_index] <= 1'b1;
        tap_q[tap_index]        <= beat_data[15:0];
        tap_row_q[tap_index]    <= beat_carrier;
      end
    end
  end

  // A tap joins the row only if it was staged for this row since the last
  // row write. Any other tap is written as 0.
  always_comb begin
    row_data = '0;
    for (int t = 0; t < STAGED; t++) begin
      if (tap_staged_q[t] && (tap_row_q[t] == beat_carrier)) begin
        row_data[16*t +: 16] = tap_q[t];
      end
    end
    row_data[16*(TAPS-1) +: 16] = beat_data[15:0];
  end

  // write a completed row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_valid_q <= 1'b0;
      coef_write_row_q   <= '0;
      coef_write_data_q  <= '0;
    end else begin
      coef_write_valid_q <= coef_commit;
      if (coef_commit) begin
        coef_write_row_q  <= beat_carrier;
        coef_write_data_q <= row_data;
      end
    end
  end

  // stage the low step word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_staged_q  <= 1'b0;
      step_carrier_q <= '0;
      step_low_q     <= '0;
    end else if (step_beat) begin
      step_staged_q  <= 1'b1;
      step_carrier_q <= beat_carrier;
      step_low_q     <= beat_data[19:0];
    end else if (settings_accept) begin
      step_staged_q  <= 1'b0;
    end
  end

  // commit carrier settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_valid_q    <= 1'b0;
      settings_carrier_q  <= '0;
      settings_step_q     <= '0;
      settings_kp_shift_q <= '0;
      settings_ki_shift_q <= '0;
    end else begin
      settings_valid_q <= settings_accept;
      if (settings_accept) begin
        settings_carrier_q  <= beat_carrier;
        settings_step_q     <= step;
        settings_kp_shift_q <= beat_data[8:4];
        settings_ki_shift_q <= beat_data[13:9];
      end
    end
  end

  // flag rejected beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error_q <= 1'b0;
    end else if (reject) begin
      config_error_q <= 1'b1;
    end
  end

  assign coef_write_valid  = coef_write_valid_q;
  assign coef_write_row    = coef_write_row_q;
  assign coef_write_data   = coef_write_data_q;
  assign coef_write_next   = coef_commit;
  assign settings_valid    = settings_valid_q;
  assign settings_carrier  = settings_carrier_q;
  assign settings_step     = settings_step_q;
  assign settings_kp_shift = settings_kp_shift_q;
  assign settings_ki_shift = settings_ki_shift_q;
  assign config_error      = config_error_q;

endmodule
