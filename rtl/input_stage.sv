// Input port registers

module input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_config,
  input  logic [5:0]  in_carrier,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  output logic        sample_valid,
  output logic        sample_written,
  output logic        config_valid,
  output logic [5:0]  beat_carrier,
  output logic [23:0] beat_data
);

  logic        valid_q;
  logic        config_q;
  logic [5:0]  carrier_q;
  logic [11:0] i_q;
  logic [11:0] q_q;
  logic        written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      config_q  <= 1'b0;
      carrier_q <= '0;
      i_q       <= '0;
      q_q       <= '0;
    end else begin
      valid_q   <= in_valid;
      config_q  <= in_config;
      carrier_q <= in_carrier;
      i_q       <= in_i;
      q_q       <= in_q;
    end
  end

  // A sample is written to its bank in the next cycle, which the FIFO
  // branch clock gate must let through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= sample_valid;
    end
  end

  // split samples from configuration beats
  assign sample_valid = valid_q & ~config_q;
  assign sample_written = written_q;
  assign config_valid = valid_q & config_q;
  assign beat_carrier = carrier_q;
  assign beat_data    = {i_q, q_q};

endmodule
