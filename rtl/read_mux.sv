// FIFO bank read selection

module read_mux (
  input  logic            clk,
  input  logic            pipe_clk,
  input  logic            rst_n,

  input  logic            advance,
  input  logic            read_valid,
  input  logic            token_valid,
  input  logic [2:0]      token_bank,

  input  logic [8*24-1:0] bank_read_data,
  output logic [23:0]     sample
);

  logic        fresh_q;
  logic [23:0] selected;
  logic [23:0] caught_q;

  // The bank's capture register holds the sample only in the first cycle
  // after the token enters the NCO stage, because the next read of the bank
  // may land in the following cycle. Catch it there in case the pipeline stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= advance & read_valid;
    end
  end

  assign selected = bank_read_data[24*token_bank +: 24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      caught_q <= '0;
    end else if (fresh_q && !advance) begin
      caught_q <= selected;
    end
  end

  // select the bank of the token leaving the NCO stage
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (token_valid) begin
      sample <= fresh_q ? selected : caught_q;
    end
  end

endmodule
