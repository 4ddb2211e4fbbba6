// Proportional-integral loop filter

module loop_filter (
  input  logic        clk,
  input  logic        rst_n,

  // token entering the error stage, and on-time flags of the error and sum stages
  input  logic        enter_restore,
  input  logic        error_ontime,
  input  logic        sum_ontime,

  input  logic [25:0] error,

  input  logic [23:0] restored_integ,
  input  logic [4:0]  restored_kp_shift,
  input  logic [4:0]  restored_ki_shift,

  output logic [14:0] correction,
  output logic [23:0] retire_integ
);

  localparam logic signed [26:0] INTEG_LIMIT = 27'sd4194303;
  localparam logic signed [26:0] CORR_LIMIT = 27'sd16383;

  logic [23:0] integ_q;
  logic [4:0]  kp_shift_q;
  logic [4:0]  ki_shift_q;

  logic signed [25:0] error_ki;
  logic signed [25:0] error_kp;
  logic signed [26:0] integ_sum;
  logic [23:0]        integ_saturated;
  logic [23:0]        integ_next;

  logic signed [25:0] proportional_q;
  logic signed [15:0] integ_part_q;
  logic signed [26:0] control_sum;
  logic [14:0]        control_saturated;

  // scale the error by both gains
  assign error_ki = $signed(error) >>> ki_shift_q;
  assign error_kp = $signed(error) >>> kp_shift_q;

  // integrate with saturation
  assign integ_sum = $signed({{3{integ_q[23]}}, integ_q}) + $signed({error_ki[25], error_ki});

  always_comb begin
    if (integ_sum > INTEG_LIMIT) begin
      integ_saturated = INTEG_LIMIT[23:0];
    end else if (integ_sum < -INTEG_LIMIT) begin
      integ_saturated = 24'(-INTEG_LIMIT);
    end else begin
      integ_saturated = integ_sum[23:0];
    end
  end

  assign integ_next = error_ontime ? integ_saturated : integ_q;

  // live integrator and gains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_q <= '0;
      kp_shift_q <= '0;
      ki_shift_q <= '0;
    end else if (enter_restore) begin
      integ_q <= restored_integ;
      kp_shift_q <= restored_kp_shift;
      ki_shift_q <= restored_ki_shift;
    end else begin
      integ_q <= integ_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_integ <= '0;
    end else if (enter_restore) begin
      retire_integ <= integ_next;
    end
  end

  // register both terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_q <= '0;
      integ_part_q <= '0;
    end else if (error_ontime) begin
      proportional_q <= error_kp;
      integ_part_q <= 16'($signed(integ_saturated) >>> 8);
    end
  end

  // sum and limit the correction
  assign control_sum = $signed({proportional_q[25], proportional_q}) + 27'($signed(integ_part_q));

  always_comb begin
    if (control_sum > CORR_LIMIT) begin
      control_saturated = CORR_LIMIT[14:0];
    end else if (control_sum < -CORR_LIMIT) begin
      control_saturated = 15'(-CORR_LIMIT);
    end else begin
      control_saturated = control_sum[14:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else if (sum_ontime) begin
      correction <= control_saturated;
    end
  end

endmodule
