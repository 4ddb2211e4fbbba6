// Coefficient rows in two macros

module coefficient_store #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 pipe_clk,
  input  logic                 bist_clk,
  input  logic                 rst_n,
  input  logic                 capture_reset_n,
  input  logic                 test_reset_n,

  // interpolator read, decided in the cycle of the access
  input  logic                 read_enable,
  input  logic [5:0]           read_row,
  input  logic                 capture,
  output logic [16*TAPS-1:0]   coefficients,

  // row write from the configuration decoder
  input  logic                 write_valid,
  input  logic [5:0]           write_row,
  input  logic [127:0]         write_data,
  input  logic                 write_next,
  output logic                 pipeline_hold,

  input  logic                 bist_enable,
  input  logic                 bist_mem_enable,
  input  logic                 bist_write_enable,
  input  logic                 bist_read_enable,
  input  logic [5:0]           bist_address,
  input  logic                 bist_pattern,
  output logic [1:0]           bist_all_ones,
  output logic [1:0]           bist_any_one
);

  // A waiting row is written by age TAPS-3, so a row that follows at least
  // TAPS beats later finds the store free.
  localparam int LAST_AGE = TAPS - 3;

  logic       pending_q;
  logic [5:0] row_q;
  logic [2:0] age_q;
  logic       hold;
  logic       next_meets_row;
  logic       write_now;
  logic       mem_enable;
  logic [5:0] write_address;
  logic [5:0] address;
  logic [127:0] read_data;
  logic [127:0] captured;
  logic [1:0]   all_ones_q;
  logic [1:0]   any_one_q;

  // The decoder replaces its row at the edge after the next row's last word.
  // A last word that meets a row not yet written holds the pipeline for that
  // cycle, and the waiting row goes in, even in the cycle that it arrives.
  assign next_meets_row = write_next & (pending_q | write_valid);
  assign pipeline_hold = hold | next_meets_row;

  // write from the decoder's register, which holds the waiting row
  assign write_now = (pending_q | (write_next & write_valid)) & !read_enable;
  assign mem_enable = read_enable | write_now;
  assign write_address = write_valid ? write_row : row_q;
  assign address = read_enable ? read_row : write_address;

  // wait for a cycle without a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      row_q <= '0;
      age_q <= '0;
    end else if (write_valid) begin
      pending_q <= 1'b1;
      row_q <= write_row;
      age_q <= '0;
    end else if (write_now) begin
      pending_q <= 1'b0;
    end else if (pending_q) begin
      age_q <= age_q + 3'd1;
    end
  end

  // hold the pipeline when a waiting row reaches its last age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= pending_q & !write_now & !write_valid & (32'(age_q) + 1 == LAST_AGE);
    end
  end

  // both macros in one access
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_1p_64x64 u_sram (
      .clk              (clk),
      .mem_enable       (mem_enable),
      .write_enable     (write_now),
      .read_enable      (read_enable),
      .address          (address),
      .write_data       (write_data[64*m +: 64]),
      .bit_mask         ({64{1'b1}}),
      .read_data        (read_data[64*m +: 64]),
      .bist_enable      (bist_enable),
      .bist_mem_enable  (bist_mem_enable),
      .bist_write_enable(bist_write_enable),
      .bist_read_enable (bist_read_enable),
      .bist_address     (bist_address),
      .bist_pattern     (bist_pattern)
    );
  end

  // The macro keeps its output until the next read, and reads happen only
  // when the pipeline advances, so the capture may follow a hold. The same
  // register captures every cycle of BIST, so its reset leaves out the hold
  // that keeps the core in reset during a run.
  always_ff @(posedge pipe_clk or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      coefficients <= '0;
    end else if (capture | bist_enable) begin
      coefficients <= read_data[16*TAPS-1:0];
    end
  end

  // capture the unused taps for BIST alone
  if (TAPS < 8) begin : g_spare
    logic [127-16*TAPS:0] spare_q;

    always_ff @(posedge bist_clk or negedge test_reset_n) begin
      if (!test_reset_n) begin
        spare_q <= '0;
      end else begin
        spare_q <= read_data[127:16*TAPS];
      end
    end

    assign captured = {spare_q, coefficients};
  end else begin : g_full
    assign captured = coefficients;
  end

  // reduce each macro's captured word for the BIST engine
  always_ff @(posedge bist_clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      all_ones_q <= '0;
      any_one_q  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        all_ones_q[m] <= &captured[64*m +: 64];
        any_one_q[m]  <= |captured[64*m +: 64];
      end
    end
  end

  assign bist_all_ones = all_ones_q;
  assign bist_any_one  = any_one_q;

  always @(posedge clk) begin
    if (rst_n && next_meets_row) begin
      row_written_before_next : assert (write_now);
    end
  end

  always @(posedge clk) begin
    if (rst_n && pending_q && !write_valid) begin
      waiting_row_held : assert (row_q == write_row);
    end
  end

  always @(posedge clk) begin
    if (rst_n && pending_q) begin
      written_in_time : assert (32'(age_q) <= LAST_AGE);
    end
  end

endmodule
