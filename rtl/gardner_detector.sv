// Gardner timing error detector

module gardner_detector (
  input  logic        clk,
  input  logic        rst_n,

  // token entering the result stage, and flags of the tokens in the stages
  input  logic        enter_restore,
  input  logic        result_strobe,
  input  logic        result_midpoint,
  input  logic        difference_ontime,
  input  logic        product_ontime,

  input  logic [11:0] result_i,
  input  logic [11:0] result_q,

  input  logic [23:0] restored_prev,
  input  logic [23:0] restored_mid,

  output logic [25:0] error,
  output logic [23:0] retire_prev,
  output logic [23:0] retire_mid
);

  logic [23:0] prev_q;
  logic [23:0] mid_q;
  logic [23:0] prev_next;
  logic [23:0] mid_next;
  logic        result_ontime;

  logic signed [12:0] difference_i_q;
  logic signed [12:0] difference_q_q;
  logic signed [11:0] mid_i_q;
  logic signed [11:0] mid_q_q;
  logic signed [24:0] product_i_q;
  logic signed [24:0] product_q_q;

  assign result_ontime = result_strobe & !result_midpoint;

  // keep the last on-time and midpoint interpolants
  assign prev_next = result_ontime ? {result_i, result_q} : prev_q;
  assign mid_next = (result_strobe && result_midpoint) ? {result_i, result_q} : mid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_q <= '0;
      mid_q <= '0;
    end else if (enter_restore) begin
      prev_q <= restored_prev;
      mid_q <= restored_mid;
    end else begin
      prev_q <= prev_next;
      mid_q <= mid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_prev <= '0;
      retire_mid <= '0;
    end else if (enter_restore) begin
      retire_prev <= prev_next;
      retire_mid <= mid_next;
    end
  end

  // subtract the last on-time interpolant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i_q <= '0;
      difference_q_q <= '0;
      mid_i_q <= '0;
      mid_q_q <= '0;
    end else if (result_ontime) begin
      difference_i_q <= $signed({result_i[11], result_i}) - $signed({prev_q[23], prev_q[23:12]});
      difference_q_q <= $signed({result_q[11], result_q}) - $signed({prev_q[11], prev_q[11:0]});
      mid_i_q <= $signed(mid_q[23:12]);
      mid_q_q <= $signed(mid_q[11:0]);
    end
  end

  // multiply by the midpoint
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_q <= '0;
      product_q_q <= '0;
    end else if (difference_ontime) begin
      product_i_q <= difference_i_q * mid_i_q;
      product_q_q <= difference_q_q * mid_q_q;
    end
  end

  // add both rails
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (product_ontime) begin
      error <= 26'($signed({product_i_q[24], product_i_q}) + $signed({product_q_q[24], product_q_q}));
    end
  end

endmodule
