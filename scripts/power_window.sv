// Power window and macro access counts

`timescale 1ns / 1ps

// Count the enable states of one macro port at its clock edges inside the window
module macro_access_counter (
  input logic clk,
  input logic mem_enable,
  input logic write_enable,
  input logic read_enable
);
  real from_ns;
  real to_ns;
  int counts[8];
  int unknown;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("window_to_ns=%f", to_ns))
      to_ns = 1.0e12;
    foreach (counts[k])
      counts[k] = 0;
    unknown = 0;
  end

  always @(posedge clk)
    if ($realtime >= from_ns && $realtime < to_ns) begin
      if ($isunknown({mem_enable, write_enable, read_enable}))
        unknown++;
      else
        counts[{mem_enable, write_enable, read_enable}]++;
    end

  // Print one line per port, the states in the order MEN WEN REN from 000 to 111
  final
    $display("MACRO_ACCESS %m %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], unknown);
endmodule

// End the run at the window's end, so the activity covers the window alone
module power_window;
  real to_ns;

  initial
    if ($value$plusargs("window_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("POWER_WINDOW end at %0.0f ns", $realtime);
      $finish;
    end
endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_access_counter u_port_a_accesses (
  .clk(A_CLK), .mem_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_access_counter u_port_b_accesses (
  .clk(B_CLK), .mem_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_access_counter u_port_a_accesses (
  .clk(A_CLK), .mem_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
