// Carrier context macros

module context_store #(
  parameter int MACROS = 5,
  parameter int WORD_BITS = 282
) (
  input  logic                  clk,
  input  logic                  rst_n,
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
  output logic [64*MACROS-1:0]  bist_read_data
);

  logic                 read_done_q;
  logic                 word_clk;
  logic [64*MACROS-1:0] read_data;
  logic [64*MACROS-1:0] macro_data;
  logic [64*MACROS-1:0] macro_mask;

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

  assign bist_read_data = read_data;

  // register the word in the cycle after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_enable;
    end
  end

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (read_done_q),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      restored_word <= '0;
    end else begin
      restored_word <= read_data[WORD_BITS-1:0];
    end
  end

  always @(posedge clk) begin
    if (write_enable) begin
      one_access : assert (!read_enable);
    end
  end

endmodule
