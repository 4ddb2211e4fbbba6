// Reference model check against the Python model

`timescale 1ns / 1ps

module str_model_check;
  import str_model_pkg::*;

  localparam int WORDS = 1 << 16;

  logic [31:0] trace[WORDS];
  str_scoreboard board;
  int corrupt;
  int results;
  int failures;
  int cycle;
  string detail;

  initial begin
    trace = '{default: 0};
    $readmemh("tests/cases/model_check.hex", trace);
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = -1;
    board = new();
    results = 0;
    failures = 0;

    // replay the trace
    for (int k = 0; k < WORDS; k += 2) begin
      int kind;
      int index;
      int payload;
      kind = trace[k][15:8];
      index = trace[k][7:0];
      payload = trace[k + 1];
      cycle = k / 2 + 1;
      if (kind == 0)
        break;
      case (kind)
        1: begin
          void'(board.config_beat(cycle, index, payload));
          if (index == 63 && ((payload >> 20) & 7) == TAPS - 1 && !payload[23])
            board.mark_coefficients_written();
        end
        2: board.sample_beat(cycle, index, payload[23:12], payload[11:0]);
        3: begin
          if (results == corrupt)
            payload ^= 1;
          if (!board.result(cycle, index, payload[24], payload[23:12], payload[11:0])) begin
            failures++;
            if (failures <= 5)
              $display("model check: %s", board.failure);
          end
          results++;
        end
        default: $fatal(1, "model check: unknown event %0d at word %0d", kind, k);
      endcase
    end

    // check that nothing is owed
    if (board.missing(detail) != 0) begin
      failures++;
      $display("model check: %s", detail);
    end
    $display("model check: %0d results compared, %0d failures", results, failures);
    if (results == 0)
      failures++;
    if (corrupt >= 0) begin
      if (failures > 0)
        $display("MODEL CHECK PASS (corrupted result %0d was caught)", corrupt);
      else
        $display("MODEL CHECK FAIL (corrupted result %0d was not caught)", corrupt);
    end else if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL");
    $finish;
  end
endmodule
