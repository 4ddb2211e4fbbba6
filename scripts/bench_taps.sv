// Taps per phase of the testbench's design

module bench_taps;
  defparam kottayam_str_tb.dut.TAPS = `STR_TAPS;
endmodule
