// Carrier context macros

module context_store #(
  parameter int MACROS = 5,
  parameter int WORD_BITS = 282
) (
  input  logic                  clk,
  input  logic                  bist_clk,
  input  logic                  rst_n,
  input  logic                  capture_reset_n,
  input  logic                  test_reset_n,
  input  logic                  scan_en,

  input  logic                  read_enable,
  input  logic                  write_enable,
  input  logic [5:0]            address,
  input  logic [WORD_BITS-1:0]  write_data,
  input  logic [WORD_BITS-1:0]  write_mask,
  output logic [WORD_BITS-1:0]  restored_word,

  input  logic                  bist_enable,
  input  logic                  bist_mem_enable,
  input  logic                  bist_write_enable,
  input  logic                  bist_read_enable,
  input  logic [5:0]            bist_address,
  input  logic                  bist_pattern,
  output logic [MACROS-1:0]     bist_all_ones,
  output logic [MACROS-1:0]     bist_any_one
);

  logic                 read_done_q;
  logic                 word_clk;
  logic [64*MACROS-1:0] read_data;
  logic [64*MACROS-1:0] macro_data;
  logic [64*MACROS-1:0] macro_mask;
  logic [64*MACROS-1:0] captured;
  logic [MACROS-1:0]    all_ones_q;
  logic [MACROS-1:0]    any_one_q;

  // bits above the word are never written
  assign macro_data = (64*MACROS)'(write_data);
  assign macro_mask = (64*MACROS)'(write_mask);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1p_64x64 u_sram (
      .clk              (clk),
      .mem_enable       (read_enable | write_enable),
      .write_enable     (write_enable),
      .read_enable      (read_enable),
      .address          (address),
      .write_data       (macro_data[64*m +: 64]),
      .bit_mask         (macro_mask[64*m +: 64]),
      .read_data        (read_data[64*m +: 64]),
      .bist_enable      (bist_enable),
      .bist_mem_enable  (bist_mem_enable),
      .bist_write_enable(bist_write_enable),
      .bist_read_enable (bist_read_enable),
      .bist_address     (bist_address),
      .bist_pattern     (bist_pattern)
    );
  end

  // register the word in the cycle after its read, and throughout BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_enable;
    end
  end

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (read_done_q | bist_enable),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // The word register also captures the BIST reads, so its reset leaves
  // out the hold that keeps the core in reset during a run.
  always_ff @(posedge word_clk or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      restored_word <= '0;
    end else begin
      restored_word <= read_data[WORD_BITS-1:0];
    end
  end

  // capture the bits above the word for BIST alone
  if (64 * MACROS > WORD_BITS) begin : g_spare
    logic [64*MACROS-WORD_BITS-1:0] spare_q;

    always_ff @(posedge bist_clk or negedge test_reset_n) begin
      if (!test_reset_n) begin
        spare_q <= '0;
      end else begin
        spare_q <= read_data[64*MACROS-1:WORD_BITS];
      end
    end

    assign captured = {spare_q, restored_word};
  end else begin : g_full
    assign captured = restored_word;
  end

  // reduce each macro's captured word for the BIST engine
  always_ff @(posedge bist_clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      all_ones_q <= '0;
      any_one_q  <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        all_ones_q[m] <= &captured[64*m +: 64];
        any_one_q[m]  <= |captured[64*m +: 64];
      end
    end
  end

  assign bist_all_ones = all_ones_q;
  assign bist_any_one  = any_one_q;

  always @(posedge clk) begin
    if (rst_n && write_enable) begin
      one_access : assert (!read_enable);
    end
  end

endmodule
