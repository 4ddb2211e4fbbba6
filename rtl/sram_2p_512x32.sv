// Two-port 512x32 SRAM wrapper

module sram_2p_512x32 (
  input  logic        clk,

  input  logic        write_mem_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] bit_mask,

  input  logic        read_mem_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_a_mem_enable,
  input  logic        bist_a_write_enable,
  input  logic        bist_a_read_enable,
  input  logic        bist_b_mem_enable,
  input  logic        bist_b_write_enable,
  input  logic        bist_b_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_pattern,
  output logic [31:0] bist_a_read_data
);

  // port A writes, port B reads; BIST uses both ports both ways
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_mem_enable),
    .A_WEN      (write_mem_enable),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_BM       (bit_mask),
    .A_DLY      (1'b1),
    .A_DOUT     (bist_a_read_data),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_a_mem_enable),
    .A_BIST_WEN (bist_a_write_enable),
    .A_BIST_REN (bist_a_read_enable),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN ({32{bist_pattern}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (read_mem_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_mem_enable),
    .B_ADDR     (read_address),
    .B_DIN      ({32{1'b0}}),
    .B_BM       ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (bist_b_mem_enable),
    .B_BIST_WEN (bist_b_write_enable),
    .B_BIST_REN (bist_b_read_enable),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN ({32{bist_pattern}}),
    .B_BIST_BM  ({32{1'b1}})
  );

endmodule
