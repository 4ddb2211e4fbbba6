// Result skid buffer and output port

module output_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic        result_midpoint,
  input  logic [5:0]  result_carrier,
  input  logic [11:0] result_i,
  input  logic [11:0] result_q,
  output logic        output_stall,
  output logic        active,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_midpoint,
  output logic [5:0]  out_carrier,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  localparam int WIDTH = 31;

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             stall_q;
  logic [WIDTH-1:0] result_data;
  logic             out_free;
  logic             skid_valid_next;

  assign result_data = {result_midpoint, result_carrier, result_i, result_q};

  assign out_free = ~out_valid_q | out_ready;

  always_comb begin
    if (out_free) begin
      skid_valid_next = skid_valid_q & result_valid;
    end else begin
      skid_valid_next = skid_valid_q | result_valid;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q | result_valid;
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
      end else if (result_valid) begin
        out_data_q <= result_data;
      end
    end
  end

  // Load the skid data on every result, whether or not it is kept there,
  // so that out_ready steers only the output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
    end else begin
      skid_valid_q <= skid_valid_next;
      if (result_valid) begin
        skid_data_q <= result_data;
      end
    end
  end

  // The stall is registered, so it is raised as soon as the skid entry
  // fills: the processing branch sends nothing while it sees the stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= skid_valid_next;
    end
  end

  assign output_stall = stall_q;
  assign active       = out_valid_q | skid_valid_q;

  assign out_valid    = out_valid_q;
  assign out_midpoint = out_data_q[30];
  assign out_carrier  = out_data_q[29:24];
  assign out_i        = out_data_q[23:12];
  assign out_q        = out_data_q[11:0];

endmodule
