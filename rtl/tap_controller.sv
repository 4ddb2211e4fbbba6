// Test access port

module tap_controller #(
  parameter int BIST_MACROS = 15
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        clk,
  input  logic        test_reset_n,
  output logic        run,

  input  logic        bist_done,
  input  logic [BIST_MACROS-1:0] bist_fail,
  input  logic        config_error,
  input  logic [63:0] drop
);

  // drop flags, configuration error, fail bits, done and valid
  localparam int STATUS_BITS = 64 + 1 + BIST_MACROS + 1 + 1;

  localparam logic [3:0] IR_CAPTURE    = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_STATUS     = 4'b0011;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  logic       tap_reset_n;
  tap_state_t state_q;
  tap_state_t state_next;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic [STATUS_BITS-1:0] dr_shift_q;
  logic       run_q;
  logic       request_q;
  logic       ack_tck;
  logic       answered;
  logic       enter_update_ir;
  logic       tdo_q;

  logic       request_clk;
  logic       ack_q;
  logic       load;
  logic       snapshot_clk;
  logic [STATUS_BITS-1:0] holding_q;

  reset_sync u_tap_reset_sync (
    .clk      (tck),
    .rst_in_n (trst_n),
    .test_mode(test_mode),
    .rst_out_n(tap_reset_n)
  );

  // follow tms
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Load the instruction on the edge that enters Update-IR rather than in
  // it. The snapshot request then leaves one tck cycle earlier, which the
  // answer needs to reach the Capture-DR that follows directly.
  assign enter_update_ir = (state_next == UPDATE_IR);

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift_q <= '0;
      ir_q       <= IR_BYPASS;
      request_q  <= 1'b0;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_BYPASS;
      end else if (enter_update_ir) begin
        ir_q <= ir_shift_q;
      end

      if (enter_update_ir && ir_shift_q == IR_STATUS) begin
        request_q <= ~request_q;
      end
    end
  end

  // capture, shift and update the data registers
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      dr_shift_q <= '0;
      run_q      <= 1'b0;
    end else begin
      case (state_q)
        CAPTURE_DR: begin
          if (ir_q == IR_STATUS) begin
            dr_shift_q <= answered ? holding_q : '0;
          end else if (ir_q == IR_MBIST_CTRL) begin
            dr_shift_q[0] <= run_q;
          end else begin
            dr_shift_q[0] <= 1'b0;
          end
        end
        SHIFT_DR: begin
          if (ir_q == IR_STATUS) begin
            dr_shift_q <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
          end else begin
            dr_shift_q[0] <= tdi;
          end
        end
        UPDATE_DR: begin
          if (ir_q == IR_MBIST_CTRL) begin
            run_q <= dr_shift_q[0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // cross the run bit to clk
  bit_sync u_run_sync (
    .clk     (clk),
    .rst_n   (test_reset_n),
    .data_in (run_q),
    .data_out(run)
  );

  // Status snapshot handshake. The request toggles once per STATUS
  // instruction; the holding register loads only after the synchronized
  // request, and tck captures it only once the synchronized acknowledge
  // matches, so the register is stable whenever tck reads it.
  bit_sync u_request_sync (
    .clk     (clk),
    .rst_n   (test_reset_n),
    .data_in (request_q),
    .data_out(request_clk)
  );

  assign load = request_clk ^ ack_q;

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      ack_q     <= 1'b0;
      holding_q <= '0;
    end else begin
      ack_q     <= request_clk;
      holding_q <= {drop, config_error, bist_fail, bist_done, 1'b1};
    end
  end

  bit_sync u_ack_sync (
    .clk     (tck),
    .rst_n   (tap_reset_n),
    .data_in (ack_q),
    .data_out(ack_tck)
  );

  assign answered = (ack_tck == request_q);

endmodule
