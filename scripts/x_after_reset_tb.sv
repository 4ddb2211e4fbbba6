// Known outputs after reset

`timescale 1ns / 1ps

module x_after_reset_tb;
  localparam real CLK_NS = 8.7;
  localparam real TCK_NS = 50.0;

  logic        clk = 0;
  logic        tck = 0;
  logic        rst_n = 0;
  logic        trst_n = 0;
  logic        out_valid;
  logic        out_midpoint;
  logic [5:0]  out_carrier;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        tdo;
  logic [7:0]  scan_out;

`ifdef STR_T8
  kottayam_str_t8 dut (
`elsif STR_125
  kottayam_str_125 dut (
`else
  kottayam_str dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_config   (1'b0),
    .in_carrier  (6'd0),
    .in_i        (12'd0),
    .in_q        (12'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_midpoint(out_midpoint),
    .out_carrier (out_carrier),
    .out_i       (out_i),
    .out_q       (out_q),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(TCK_NS / 2.0) tck = ~tck;

  int cycle = 0;
  bit checking = 0;
  int checked = 0;
  int unknown_valid = 0;
  int unknown_tdo = 0;
  int first_unknown = -1;
  int unknown_data[string];

  // Count unknown outputs at every falling edge of clk
  // out_valid qualifies every result and tdo drives the board's test chain, so both must be known.
  // The result fields and scan_out are data and are only reported.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if ($isunknown(out_valid))
        unknown_valid++;
      if ($isunknown(tdo))
        unknown_tdo++;
      if (($isunknown(out_valid) || $isunknown(tdo)) && first_unknown < 0)
        first_unknown = cycle;
      if ($isunknown(out_midpoint))
        unknown_data["out_midpoint"]++;
      if ($isunknown(out_carrier))
        unknown_data["out_carrier"]++;
      if ($isunknown({out_i, out_q}))
        unknown_data["out_i, out_q"]++;
      if ($isunknown(scan_out))
        unknown_data["scan_out"]++;
    end
  end

  initial begin
    int cycles;
    int failures;
    int released;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 500;

    // Assert both resets with every input known
    $display("x_after_reset: rst_n and trst_n low, inputs held at known values");
    repeat (8)
      @(posedge clk);
    checking = 1;
    repeat (4)
      @(posedge clk);

    // Release both resets together
    @(negedge clk);
    rst_n = 1;
    trst_n = 1;
    released = cycle;
    $display("x_after_reset: resets released at cycle %0d, running %0d cycles", cycle, cycles);
    repeat (cycles)
      @(posedge clk);
    @(negedge clk);

    // Report control and data outputs
    $display("x_after_reset: %0d cycles checked, %0d of them after the release", checked, cycle - released);
    $display("x_after_reset: out_valid unknown in %0d cycles, tdo unknown in %0d cycles", unknown_valid, unknown_tdo);
    foreach (unknown_data[name])
      $display("x_after_reset: note, data output %s unknown in %0d cycles", name, unknown_data[name]);
    failures = unknown_valid + unknown_tdo;
    if (failures > 0)
      $error("x_after_reset: control outputs unknown, first at cycle %0d", first_unknown);
    else
      $display("x_after_reset: out_valid and tdo known in every cycle");
    $finish;
  end

endmodule
