// Two-port 512x32 SRAM with a stuck-at cell

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_read;
  reg [31:0] b_read;
  reg        faulty;
  integer    stuck_address;
  integer    stuck_bit;
  integer    stuck_value;

  // select the faulty instance by a part of its path
  initial begin
    faulty = stuck_here($sformatf("%m"));
    if (!$value$plusargs("stuck_address=%d", stuck_address))
      stuck_address = 77;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 5;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
      stuck_value = 1;
    if (faulty)
      $display("faulty SRAM: %m, address %0d bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value);
  end

  function automatic bit stuck_here(string path);
    string part;
    if (!$value$plusargs("stuck_macro=%s", part) || part.len() == 0)
      return 0;
    for (int k = 0; k + part.len() <= path.len(); k++)
      if (path.substr(k, k + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic [31:0] stuck(input [8:0] address, input [31:0] value);
    stuck = value;
    if (faulty && address == stuck_address)
      stuck[stuck_bit] = stuck_value[0];
  endfunction

  wire        a_bist = A_BIST_EN;
  wire        a_men = a_bist ? A_BIST_MEN : A_MEN;
  wire        a_wen = a_bist ? A_BIST_WEN : A_WEN;
  wire        a_ren = a_bist ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = a_bist ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = a_bist ? A_BIST_BM : A_BM;

  wire        b_bist = B_BIST_EN;
  wire        b_men = b_bist ? B_BIST_MEN : B_MEN;
  wire        b_wen = b_bist ? B_BIST_WEN : B_WEN;
  wire        b_ren = b_bist ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = b_bist ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = b_bist ? B_BIST_BM : B_BM;

  // port A
  always @(posedge A_CLK) begin
    if (a_men && a_wen)
      memory[a_addr] <= stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    else if (a_men && a_ren)
      a_read <= stuck(a_addr, memory[a_addr]);
  end

  // port B
  always @(posedge B_CLK) begin
    if (b_men && b_wen)
      memory[b_addr] <= stuck(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    else if (b_men && b_ren)
      b_read <= stuck(b_addr, memory[b_addr]);
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
