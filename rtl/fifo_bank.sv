// Sample FIFO bank

module fifo_bank (
  input  logic        clk,
  input  logic        write_clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_reset_n,
  input  logic        scan_en,

  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [23:0] write_data,
  output logic        write_pending,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [23:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_a_mem_enable,
  input  logic        bist_a_write_enable,
  input  logic        bist_a_read_enable,
  input  logic        bist_b_mem_enable,
  input  logic        bist_b_write_enable,
  input  logic        bist_b_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_pattern,
  output logic        bist_a_all_ones,
  output logic        bist_a_any_one,
  output logic        bist_b_all_ones,
  output logic        bist_b_any_one
);

  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [23:0] write_data_q;
  logic        capture_pending_q;
  logic        capture_clk;
  logic [31:0] capture_a_q;
  logic [31:0] capture_b_q;
  logic [31:0] port_a_data;
  logic [31:0] port_b_data;
  logic        a_all_ones_q;
  logic        a_any_one_q;
  logic        b_all_ones_q;
  logic        b_any_one_q;

  // port A write register
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_select;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_data_q    <= '0;
    end else if (write_select) begin
      write_address_q <= write_address;
      write_data_q    <= write_data;
    end
  end

  assign write_pending = write_enable_q;

  sram_2p_512x32 u_sram (
    .clk                (clk),
    .write_mem_enable   (write_enable_q),
    .write_address      (write_address_q),
    .write_data         ({8'h00, write_data_q}),
    .bit_mask           (32'h00ff_ffff),
    .read_mem_enable    (read_enable),
    .read_address       (read_address),
    .read_data          (port_b_data),
    .bist_enable        (bist_enable),
    .bist_a_mem_enable  (bist_a_mem_enable),
    .bist_a_write_enable(bist_a_write_enable),
    .bist_a_read_enable (bist_a_read_enable),
    .bist_b_mem_enable  (bist_b_mem_enable),
    .bist_b_write_enable(bist_b_write_enable),
    .bist_b_read_enable (bist_b_read_enable),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_a_read_data   (port_a_data)
  );

  // Clock the capture row only in the cycle after a read, or throughout
  // BIST, so an idle bank costs no register clock power.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending_q <= 1'b0;
    end else begin
      capture_pending_q <= read_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_pending_q | bist_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // Capture the macro outputs directly. The port B row also serves BIST, so
  // it is reset with the BIST engine rather than held with the core.
  always_ff @(posedge capture_clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      capture_b_q <= '0;
    end else begin
      capture_b_q <= port_b_data;
    end
  end

  always_ff @(posedge bist_clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      capture_a_q <= '0;
    end else begin
      capture_a_q <= port_a_data;
    end
  end

  assign read_data = capture_b_q[23:0];

  // Reduce the captured words a cycle later, so that only registered bits
  // travel from the bank channel to the BIST engine.
  always_ff @(posedge bist_clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      a_all_ones_q <= 1'b0;
      a_any_one_q  <= 1'b0;
      b_all_ones_q <= 1'b0;
      b_any_one_q  <= 1'b0;
    end else begin
      a_all_ones_q <= &capture_a_q;
      a_any_one_q  <= |capture_a_q;
      b_all_ones_q <= &capture_b_q;
      b_any_one_q  <= |capture_b_q;
    end
  end

  assign bist_a_all_ones = a_all_ones_q;
  assign bist_a_any_one  = a_any_one_q;
  assign bist_b_all_ones = b_all_ones_q;
  assign bist_b_any_one  = b_any_one_q;

endmodule
