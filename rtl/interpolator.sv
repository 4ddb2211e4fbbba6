// Polyphase interpolator

module interpolator #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // token entering the multiply stage, and strobes of the stages
  input  logic                     enter_valid,
  input  logic                     enter_restore,
  input  logic                     multiply_strobe,
  input  logic                     pair_strobe,
  input  logic                     sum_strobe,
  input  logic                     round_strobe,

  input  logic [23:0]              sample,
  input  logic [16*TAPS-1:0]       coefficients,
  input  logic [24*(TAPS-1)-1:0]   restored_window,

  output logic [11:0]              result_i,
  output logic [11:0]              result_q,
  output logic [24*(TAPS-1)-1:0]   retire_window
);

  localparam int PAIRS = (TAPS + 1) / 2;

  logic [23:0] window_q [TAPS];

  logic signed [27:0] product_i_q [TAPS];
  logic signed [27:0] product_q_q [TAPS];
  logic signed [28:0] pair_i_q [PAIRS];
  logic signed [28:0] pair_q_q [PAIRS];
  logic signed [30:0] sum_i_q;
  logic signed [30:0] sum_q_q;

  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic [11:0]        rounded_i;
  logic [11:0]        rounded_q;

  // shift the tap window, or load it for a restored carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        window_q[t] <= '0;
      end
    end else if (enter_valid) begin
      window_q[0] <= sample;
      for (int t = 1; t < TAPS; t++) begin
        window_q[t] <= enter_restore ? restored_window[24*(t-1) +: 24] : window_q[t-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_window <= '0;
    end else if (enter_valid && enter_restore) begin
      for (int t = 0; t < TAPS - 1; t++) begin
        retire_window[24*t +: 24] <= window_q[t];
      end
    end
  end

  // multiply each tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        product_i_q[t] <= '0;
        product_q_q[t] <= '0;
      end
    end else if (multiply_strobe) begin
      for (int t = 0; t < TAPS; t++) begin
        product_i_q[t] <= $signed(coefficients[16*t +: 16]) * $signed(window_q[t][23:12]);
        product_q_q[t] <= $signed(coefficients[16*t +: 16]) * $signed(window_q[t][11:0]);
      end
    end
  end

  // add neighbouring products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        pair_i_q[k] <= '0;
        pair_q_q[k] <= '0;
      end
    end else if (pair_strobe) begin
      for (int k = 0; k < PAIRS; k++) begin
        if (2 * k + 1 < TAPS) begin
          pair_i_q[k] <= 29'(product_i_q[2*k]) + 29'(product_i_q[2*k+1]);
          pair_q_q[k] <= 29'(product_q_q[2*k]) + 29'(product_q_q[2*k+1]);
        end else begin
          pair_i_q[k] <= 29'(product_i_q[2*k]);
          pair_q_q[k] <= 29'(product_q_q[2*k]);
        end
      end
    end
  end

  // add the pairs
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < PAIRS; k++) begin
      sum_i = sum_i + 31'(pair_i_q[k]);
      sum_q = sum_q + 31'(pair_q_q[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else if (sum_strobe) begin
      sum_i_q <= sum_i;
      sum_q_q <= sum_q;
    end
  end

  // round to 12 bits and saturate
  function automatic logic [11:0] round_saturate(input logic signed [30:0] value);
    logic signed [16:0] shifted;
    shifted = 17'((value + 31'sd8192) >>> 14);
    if (shifted > 17'sd2047) begin
      return 12'h7ff;
    end else if (shifted < -17'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  assign rounded_i = round_saturate(sum_i_q);
  assign rounded_q = round_saturate(sum_q_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (round_strobe) begin
      result_i <= rounded_i;
      result_q <= rounded_q;
    end
  end

endmodule
