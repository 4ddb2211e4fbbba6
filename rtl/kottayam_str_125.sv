// Kottayam-STR speed grade at 125 MHz

module kottayam_str_125 (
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

  kottayam_str #(
    .TAPS          (6),
    .BANK_BIST_COPY(1'b1),
    .SETTINGS_COPY (1'b1)
  ) u_str (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_config    (in_config),
    .in_carrier   (in_carrier),
    .in_i         (in_i),
    .in_q         (in_q),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_midpoint (out_midpoint),
    .out_carrier  (out_carrier),
    .out_i        (out_i),
    .out_q        (out_q),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
