// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // bypass the synchronizer so scan controls the reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule

// Reset synchronizer that takes the reset in at clock edges both ways. The
// registers behind it then change only in the cycle after an edge, so the
// macros whose contents outlive the reset see every input change at one
// timed edge. hold_n, from a register on the same clock, asserts at once.
module reset_sync_edge (
  input  logic clk,
  input  logic rst_in_n,
  input  logic hold_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= rst_in_n;
      stage2_q <= stage1_q;
    end
  end

  // bypass the synchronizer so scan controls the reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
