// March C- memory BIST engine

module mbist_controller #(
  parameter int SMALL_MACROS = 7,
  parameter bit BANK_COPY = 1'b0
) (
  input  logic         clk,
  input  logic         test_reset_n,
  input  logic         result_reset_n,

  input  logic         run,
  output logic         busy,

  output logic         bist_enable,

  output logic         bank_a_mem_enable,
  output logic         bank_a_write_enable,
  output logic         bank_a_read_enable,
  output logic         bank_b_mem_enable,
  output logic         bank_b_write_enable,
  output logic         bank_b_read_enable,
  output logic [8:0]   bank_address,
  output logic         bank_pattern,
  input  logic [7:0]   bank_a_all_ones,
  input  logic [7:0]   bank_a_any_one,
  input  logic [7:0]   bank_b_all_ones,
  input  logic [7:0]   bank_b_any_one,

  // bank controls of each bank block, south first
  output logic [1:0]   copy_bist_enable,
  output logic [1:0]   copy_a_mem_enable,
  output logic [1:0]   copy_a_write_enable,
  output logic [1:0]   copy_a_read_enable,
  output logic [1:0]   copy_b_mem_enable,
  output logic [1:0]   copy_b_write_enable,
  output logic [1:0]   copy_b_read_enable,
  output logic [17:0]  copy_address,
  output logic [1:0]   copy_pattern,

  output logic         small_mem_enable,
  output logic         small_write_enable,
  output logic         small_read_enable,
  output logic [5:0]   small_address,
  output logic         small_pattern,
  input  logic [SMALL_MACROS-1:0] small_all_ones,
  input  logic [SMALL_MACROS-1:0] small_any_one,

  output logic         done,
  output logic [SMALL_MACROS+7:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED,
    EXIT_IDLE,
    EXIT_DISABLE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state_q;
  logic        busy_q;
  logic        bist_enable_q;
  logic        pass_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [8:0]  address_q;
  logic [1:0]  drain_q;

  logic        two_ops;
  logic        down;
  logic        is_read;
  logic        is_write;
  logic        write_value;
  logic        read_value;
  logic        last_address;
  logic        small_active;
  logic        issue;

  logic        a_write_q;
  logic        a_read_q;
  logic        b_write_q;
  logic        b_read_q;
  logic        small_write_q;
  logic        small_read_q;
  logic [8:0]  op_address_q;
  logic        pattern_q;

  logic [2:0]  bank_check_q;
  logic [2:0]  small_check_q;
  logic [2:0]  expect_q;
  logic [2:0]  port_a_q;
  logic [7:0]  bank_all_ones;
  logic [7:0]  bank_any_one;
  logic [7:0]  bank_mismatch;
  logic [SMALL_MACROS-1:0] small_mismatch;

  logic        done_q;
  logic [SMALL_MACROS+7:0] fail_q;

  // decode the March C- element
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops      = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign down         = (element_q == 3'd3) | (element_q == 3'd4);
  assign is_read      = (two_ops & ~second_q) | (element_q == LAST_ELEMENT);
  assign is_write     = (element_q == 3'd0) | (two_ops & second_q);
  assign write_value  = (element_q == 3'd1) | (element_q == 3'd3);
  assign read_value   = (element_q == 3'd2) | (element_q == 3'd4);
  assign last_address = down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign issue        = (state_q == RUN) & run;

  // The 64-word macros run the same sweep on the first 64 bank addresses
  // and rest for the others, so their March order is kept.
  assign small_active = (address_q[8:6] == 3'b000);

  // sequence entry, run and exit
  always_ff @(posedge clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      state_q       <= IDLE;
      busy_q        <= 1'b0;
      bist_enable_q <= 1'b0;
      drain_q       <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (run) begin
            state_q <= ENTER;
            busy_q  <= 1'b1;
          end
        end
        // The busy flag holds the core in reset. Its asynchronous clear gets
        // two cycles to reach every functional MEN before BIST_EN rises,
        // because the reset tree alone can take most of one.
        ENTER: begin
          if (!run) begin
            state_q <= EXIT_IDLE;
          end else begin
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          if (!run) begin
            state_q <= EXIT_IDLE;
          end else begin
            state_q       <= RUN;
            bist_enable_q <= 1'b1;
          end
        end
        RUN: begin
          if (!run) begin
            state_q <= EXIT_IDLE;
          end else if (pass_q && element_q == LAST_ELEMENT && last_address) begin
            state_q <= DRAIN;
            drain_q <= '0;
          end
        end
        DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (!run) begin
            state_q <= EXIT_IDLE;
          end else if (drain_q == 2'd3) begin
            state_q <= FINISHED;
          end
        end
        FINISHED: begin
          if (!run) begin
            state_q <= EXIT_IDLE;
          end
        end
        EXIT_IDLE: begin
          state_q       <= EXIT_DISABLE;
          bist_enable_q <= 1'b0;
        end
        default: begin
          state_q <= IDLE;
          busy_q  <= 1'b0;
        end
      endcase
    end
  end

  // step through passes, elements and addresses
  always_ff @(posedge clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      pass_q    <= 1'b0;
      element_q <= '0;
      second_q  <= 1'b0;
      address_q <= '0;
    end else if (state_q == IDLE) begin
      pass_q    <= 1'b0;
      element_q <= '0;
      second_q  <= 1'b0;
      address_q <= '0;
    end else if (issue) begin
      if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= down ? address_q - 9'd1 : address_q + 9'd1;
        end else if (element_q == LAST_ELEMENT) begin
          pass_q    <= 1'b1;
          element_q <= '0;
          address_q <= '0;
        end else begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
        end
      end
    end
  end

  // Register the macro controls. Pass 0 writes through port A and reads
  // through port B, pass 1 the other way. A read keeps its expected value
  // on the pattern line, which the macro ignores then.
  always_ff @(posedge clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      a_write_q     <= 1'b0;
      a_read_q      <= 1'b0;
      b_write_q     <= 1'b0;
      b_read_q      <= 1'b0;
      small_write_q <= 1'b0;
      small_read_q  <= 1'b0;
      op_address_q  <= '0;
      pattern_q     <= 1'b0;
    end else begin
      a_write_q     <= issue & ~pass_q & is_write;
      a_read_q      <= issue & pass_q & is_read;
      b_write_q     <= issue & pass_q & is_write;
      b_read_q      <= issue & ~pass_q & is_read;
      small_write_q <= issue & small_active & is_write;
      small_read_q  <= issue & small_active & is_read;
      if (issue) begin
        op_address_q <= address_q;
        pattern_q    <= is_write ? write_value : read_value;
      end
    end
  end

  // Check three cycles after the read. The macro reads at the next edge,
  // its output is captured next to it at the one after, and each macro's
  // captured word is reduced to an all-ones and an any-one bit at the third.
  always_ff @(posedge clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      bank_check_q  <= '0;
      small_check_q <= '0;
      expect_q      <= '0;
      port_a_q      <= '0;
    end else begin
      bank_check_q  <= {bank_check_q[1:0], a_read_q | b_read_q};
      small_check_q <= {small_check_q[1:0], small_read_q};
      expect_q      <= {expect_q[1:0], pattern_q};
      port_a_q      <= {port_a_q[1:0], a_read_q};
    end
  end

  assign bank_all_ones  = port_a_q[2] ? bank_a_all_ones : bank_b_all_ones;
  assign bank_any_one   = port_a_q[2] ? bank_a_any_one : bank_b_any_one;
  assign bank_mismatch  = expect_q[2] ? ~bank_all_ones : bank_any_one;
  assign small_mismatch = expect_q[2] ? ~small_all_ones : small_any_one;

  assign busy        = busy_q;
  assign bist_enable = bist_enable_q;

  assign bank_a_mem_enable   = a_write_q | a_read_q;
  assign bank_a_write_enable = a_write_q;
  assign bank_a_read_enable  = a_read_q;
  assign bank_b_mem_enable   = b_write_q | b_read_q;
  assign bank_b_write_enable = b_write_q;
  assign bank_b_read_enable  = b_read_q;
  assign bank_address        = op_address_q;
  assign bank_pattern        = pattern_q;

  assign small_mem_enable   = small_write_q | small_read_q;
  assign small_write_enable = small_write_q;
  assign small_read_enable  = small_read_q;
  assign small_address      = op_address_q[5:0];
  assign small_pattern      = pattern_q;

  assign done = done_q;
  assign fail = fail_q;

  // Drive each bank block from bank controls of its own, so that each
  // control net reaches four banks and not eight. Each set takes the next
  // state of the engine's own registers, so all hold the same value in every
  // cycle.
  if (BANK_COPY) begin : g_bank_copy
    for (genvar k = 0; k < 2; k++) begin : g_block
      logic       copy_enable_q;
      logic       copy_a_write_q;
      logic       copy_a_read_q;
      logic       copy_b_write_q;
      logic       copy_b_read_q;
      logic [8:0] copy_address_q;
      logic       copy_pattern_q;

      always_ff @(posedge clk or negedge test_reset_n) begin
        if (!test_reset_n) begin
          copy_enable_q <= 1'b0;
        end else if (state_q == SETTLE && run) begin
          copy_enable_q <= 1'b1;
        end else if (state_q == EXIT_IDLE) begin
          copy_enable_q <= 1'b0;
        end
      end

      always_ff @(posedge clk or negedge test_reset_n) begin
        if (!test_reset_n) begin
          copy_a_write_q <= 1'b0;
          copy_a_read_q  <= 1'b0;
          copy_b_write_q <= 1'b0;
          copy_b_read_q  <= 1'b0;
          copy_address_q <= '0;
          copy_pattern_q <= 1'b0;
        end else begin
          copy_a_write_q <= issue & ~pass_q & is_write;
          copy_a_read_q  <= issue & pass_q & is_read;
          copy_b_write_q <= issue & pass_q & is_write;
          copy_b_read_q  <= issue & ~pass_q & is_read;
          if (issue) begin
            copy_address_q <= address_q;
            copy_pattern_q <= is_write ? write_value : read_value;
          end
        end
      end

      assign copy_bist_enable[k]    = copy_enable_q;
      assign copy_a_mem_enable[k]   = copy_a_write_q | copy_a_read_q;
      assign copy_a_write_enable[k] = copy_a_write_q;
      assign copy_a_read_enable[k]  = copy_a_read_q;
      assign copy_b_mem_enable[k]   = copy_b_write_q | copy_b_read_q;
      assign copy_b_write_enable[k] = copy_b_write_q;
      assign copy_b_read_enable[k]  = copy_b_read_q;
      assign copy_address[9*k +: 9] = copy_address_q;
      assign copy_pattern[k]        = copy_pattern_q;
    end

    // Check the north block's words from copies of the last check stage.
    logic       copy_check_q;
    logic       copy_expect_q;
    logic       copy_port_a_q;
    logic [3:0] copy_all_ones;
    logic [3:0] copy_any_one;
    logic [3:0] copy_mismatch;

    always_ff @(posedge clk or negedge test_reset_n) begin
      if (!test_reset_n) begin
        copy_check_q  <= 1'b0;
        copy_expect_q <= 1'b0;
        copy_port_a_q <= 1'b0;
      end else begin
        copy_check_q  <= bank_check_q[1];
        copy_expect_q <= expect_q[1];
        copy_port_a_q <= port_a_q[1];
      end
    end

    assign copy_all_ones = copy_port_a_q ? bank_a_all_ones[7:4] : bank_b_all_ones[7:4];
    assign copy_any_one  = copy_port_a_q ? bank_a_any_one[7:4] : bank_b_any_one[7:4];
    assign copy_mismatch = copy_expect_q ? ~copy_all_ones : copy_any_one;

    // keep the result until the next run or a core reset
    always_ff @(posedge clk or negedge result_reset_n) begin
      if (!result_reset_n) begin
        done_q <= 1'b0;
        fail_q <= '0;
      end else if (state_q == IDLE && run) begin
        done_q <= 1'b0;
        fail_q <= '0;
      end else begin
        if (state_q == DRAIN && drain_q == 2'd3) begin
          done_q <= 1'b1;
        end
        if (bank_check_q[2]) begin
          fail_q[3:0] <= fail_q[3:0] | bank_mismatch[3:0];
        end
        if (copy_check_q) begin
          fail_q[7:4] <= fail_q[7:4] | copy_mismatch;
        end
        if (small_check_q[2]) begin
          fail_q[SMALL_MACROS+7:8] <= fail_q[SMALL_MACROS+7:8] | small_mismatch;
        end
      end
    end
  end else begin : g_no_copy
    assign copy_bist_enable    = '0;
    assign copy_a_mem_enable   = '0;
    assign copy_a_write_enable = '0;
    assign copy_a_read_enable  = '0;
    assign copy_b_mem_enable   = '0;
    assign copy_b_write_enable = '0;
    assign copy_b_read_enable  = '0;
    assign copy_address        = '0;
    assign copy_pattern        = '0;

    // keep the result until the next run or a core reset
    always_ff @(posedge clk or negedge result_reset_n) begin
      if (!result_reset_n) begin
        done_q <= 1'b0;
        fail_q <= '0;
      end else if (state_q == IDLE && run) begin
        done_q <= 1'b0;
        fail_q <= '0;
      end else begin
        if (state_q == DRAIN && drain_q == 2'd3) begin
          done_q <= 1'b1;
        end
        if (bank_check_q[2]) begin
          fail_q[7:0] <= fail_q[7:0] | bank_mismatch;
        end
        if (small_check_q[2]) begin
          fail_q[SMALL_MACROS+7:8] <= fail_q[SMALL_MACROS+7:8] | small_mismatch;
        end
      end
    end
  end

endmodule
