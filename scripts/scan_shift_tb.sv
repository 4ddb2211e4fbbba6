// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic        clk = 0;
  logic        rst_n = 1;
  logic        trst_n = 0;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_midpoint;
  logic [5:0]  out_carrier;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        tdo;

`ifdef STR_T8
  kottayam_str_t8 dut (
`elsif STR_125
  kottayam_str_125 dut (
`else
  kottayam_str dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_config   (1'b0),
    .in_carrier  (6'd0),
    .in_i        (12'd0),
    .in_q        (12'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_midpoint(out_midpoint),
    .out_carrier (out_carrier),
    .out_i       (out_i),
    .out_q       (out_q),
    .tck         (1'b0),
    .trst_n      (trst_n),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length[CHAINS];
  logic [30:0] lfsr[CHAINS];
  logic [CHAINS-1:0] sent[$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  // Step a 31-bit LFSR (x^31 + x^28 + 1)
  function automatic logic [30:0] step(logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;

    // Read the chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "scan_shift: no length for chain %0d (+length%0d=N)", c, c);
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 31'h1234567 * (c + 3);
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      $display("scan_shift: chain %0d, %0d registers expected", c, length[c]);
    end

    // Shift twice the longest chain and a margin
    cycles = 2 * longest + 64;
    $display("scan_shift: shifting %0d cycles at %0.1f ns with scan_en and test_mode high", cycles, PERIOD_NS);
    for (int n = 1; n <= cycles; n++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = lfsr[c][30];
        lfsr[c] = step(lfsr[c]);
      end
      scan_in = bits;
      sent.push_back(bits);
      #(PERIOD_NS / 2.0);
      clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
      #1;

      // Compare each chain once it is full
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== sent[n - length[c]][c]) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0)
              first_mismatch[c] = n;
          end
        end
      end
      if (n % 256 == 0)
        $display("scan_shift: %0d of %0d cycles", n, cycles);
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] > length[c]) begin
        $display("scan_shift: chain %0d pass, %0d bits arrived intact after %0d registers",
                 c, compared[c], length[c]);
      end else begin
        failures++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong, first at cycle %0d",
                 c, mismatches[c], compared[c], first_mismatch[c]);
      end
    end
    if (failures > 0)
      $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    else
      $display("scan_shift: all %0d chains shift intact", CHAINS);
    $finish;
  end

endmodule
