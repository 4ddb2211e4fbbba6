// Cycle trace of the main testbench

`timescale 1ns / 1ps

// The block sits one level down in the derivative at eight taps and in the grade at 125 MHz.
`ifdef STR_T8
`define STR_TRACE_BRANCH bench.dut.u_str.u_burst_processor
`elsif STR_125
`define STR_TRACE_BRANCH bench.dut.u_str.u_burst_processor
`else
`define STR_TRACE_BRANCH bench.dut.u_burst_processor
`endif

// The main bench with a trace of the scheduler written on +trace=FILE, and
// one of the block's ports on +ports=FILE. The scheduler trace names signals
// inside the design, so it runs on the RTL alone.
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

  // Port lines, one for each rising edge of clk from time zero, reset
  // included, with every port but clk as the edge samples it, in hex. The
  // inputs change at the falling edge, so no line sees a port in transition.
  int ports_file = 0;
  int port_edges = 0;
  string ports_name;

  initial begin
    if ($value$plusargs("ports=%s", ports_name)) begin
      ports_file = $fopen(ports_name, "w");
      if (ports_file == 0)
        $fatal(1, "ports: cannot write %s", ports_name);
      $fdisplay(ports_file, "# cycle rst_n in_valid in_config in_carrier in_i in_q out_valid out_ready out_midpoint out_carrier out_i out_q tck trst_n tms tdi tdo test_mode scan_en scan_in scan_out");
      $display("ports: writing %s", ports_name);
    end
  end

  always @(posedge bench.clk) begin
    port_edges++;
    if (ports_file != 0)
      $fdisplay(ports_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", port_edges,
                bench.dut.rst_n, bench.dut.in_valid, bench.dut.in_config, bench.dut.in_carrier,
                bench.dut.in_i, bench.dut.in_q, bench.dut.out_valid, bench.dut.out_ready,
                bench.dut.out_midpoint, bench.dut.out_carrier, bench.dut.out_i, bench.dut.out_q,
                bench.dut.tck, bench.dut.trst_n, bench.dut.tms, bench.dut.tdi, bench.dut.tdo,
                bench.dut.test_mode, bench.dut.scan_en, bench.dut.scan_in, bench.dut.scan_out);
  end

  // Count the coefficient rows and the cycles in which the store's hold
  // alone stopped the branch, for the cost of a row. The counts close the
  // port trace as a comment line.
  int rows_written = 0;
  int row_holds = 0;

  always @(posedge bench.clk)
    if (bench.rst_n) begin
      rows_written += `STR_TRACE_BRANCH.coef_write_valid;
      row_holds += `STR_TRACE_BRANCH.coef_hold & `STR_TRACE_BRANCH.gate_enable & !`STR_TRACE_BRANCH.output_stall;
    end

  final begin
    if (trace_file != 0)
      $fclose(trace_file);
    if (ports_file != 0) begin
      $fdisplay(ports_file, "# coefficient rows %0d, cycles stopped by their holds %0d", rows_written, row_holds);
      $fclose(ports_file);
    end
  end
endmodule

`undef STR_TRACE_BRANCH
