// Cycle trace of the main testbench

`timescale 1ns / 1ps

// The block sits one level down in the derivative at eight taps.
`ifdef STR_T8
`define STR_TRACE_BRANCH bench.dut.u_str.u_burst_processor
`else
`define STR_TRACE_BRANCH bench.dut.u_burst_processor
`endif

// The main bench with a trace of the scheduler written on +trace=FILE. It
// names signals inside the design, so it runs on the RTL alone.
module kottayam_str_trace_tb;
  import str_stimulus_pkg::*;

  kottayam_str_tb bench ();

  // Trace lines, one for each rising edge of clk while rst_n is high, with
  // the values that the edge samples, as decimal fields:
  //   cycle in_valid in_config in_carrier out_ready claim_valid claim_carrier read read_carrier advance
  // cycle is the bench's count of clk edges, as in its messages. read is 1
  // when a FIFO bank is read at the edge (issue_valid_q and advance), and
  // read_carrier is the carrier of that read (issue_carrier_q).
  int trace_file = 0;
  int edges = 0;
  string trace_name;

  initial begin
    trace_attached = 1;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        $fatal(1, "trace: cannot write %s", trace_name);
      $fdisplay(trace_file, "# cycle in_valid in_config in_carrier out_ready claim_valid claim_carrier read read_carrier advance");
      $display("trace: writing %s", trace_name);
    end
  end

  always @(posedge bench.clk) begin
    edges++;
    if (trace_file != 0 && bench.rst_n)
      $fdisplay(trace_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", edges,
                bench.in_valid, bench.in_config, bench.in_carrier, bench.out_ready,
                `STR_TRACE_BRANCH.u_scheduler.claim_valid,
                `STR_TRACE_BRANCH.u_scheduler.claim_carrier,
                `STR_TRACE_BRANCH.u_scheduler.issue_valid_q & `STR_TRACE_BRANCH.advance,
                `STR_TRACE_BRANCH.u_scheduler.issue_carrier_q,
                `STR_TRACE_BRANCH.advance);
  end

  final
    if (trace_file != 0)
      $fclose(trace_file);
endmodule

`undef STR_TRACE_BRANCH
