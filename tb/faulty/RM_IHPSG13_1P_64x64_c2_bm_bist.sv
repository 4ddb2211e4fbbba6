// Single-port 64x64 SRAM with a stuck-at cell

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;
  reg        faulty;
  integer    stuck_address;
  integer    stuck_bit;
  integer    stuck_value;

  // select the faulty instance by a part of its path
  initial begin
    faulty = stuck_here($sformatf("%m"));
    if (!$value$plusargs("stuck_address=%d", stuck_address))
      stuck_address = 13;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 40;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
      stuck_value = 0;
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

  function automatic [63:0] stuck(input [5:0] address, input [63:0] value);
    stuck = value;
    if (faulty && address == stuck_address)
      stuck[stuck_bit] = stuck_value[0];
  endfunction

  wire        bist = A_BIST_EN;
  wire        men = bist ? A_BIST_MEN : A_MEN;
  wire        wen = bist ? A_BIST_WEN : A_WEN;
  wire        ren = bist ? A_BIST_REN : A_REN;
  wire [5:0]  addr = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din = bist ? A_BIST_DIN : A_DIN;
  wire [63:0] bm = bist ? A_BIST_BM : A_BM;

  always @(posedge A_CLK) begin
    if (men && wen)
      memory[addr] <= stuck(addr, (memory[addr] & ~bm) | (din & bm));
    else if (men && ren)
      read_data <= stuck(addr, memory[addr]);
  end

  assign A_DOUT = read_data;

endmodule
