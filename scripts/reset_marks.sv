// Unreset register marks against the units

module reset_marks (
  input  logic        clk,
  input  logic        rst_n,

  // detector inputs
  input  logic        enter_restore,
  input  logic        result_strobe,
  input  logic        result_midpoint,
  input  logic        difference_ontime,
  input  logic        product_ontime,
  input  logic [11:0] result_i,
  input  logic [11:0] result_q,
  input  logic [23:0] restored_prev,
  input  logic [23:0] restored_mid,

  // loop filter inputs
  input  logic        filter_restore,
  input  logic        error_ontime,
  input  logic        sum_ontime,
  input  logic [23:0] restored_integ,
  input  logic [4:0]  restored_kp_shift,
  input  logic [4:0]  restored_ki_shift,

  // the mutant's restore bits where they may differ
  input  logic        detector_restore_differs,
  input  logic        detector_restore_other,
  input  logic        filter_restore_differs,
  input  logic        filter_restore_other,

  // uses that the block proof excludes
  output logic        mid_used,
  output logic        detector_used,
  output logic        integ_used,

  // differences outside the marks
  output logic        unreset_differs,
  output logic        detector_differs,
  output logic        filter_differs
);

  logic        result_ontime;
  logic        midpoint_result;
  logic [25:0] error_design;
  logic [25:0] error_unreset;
  logic [25:0] error_restore;
  logic [23:0] retire_prev_design;
  logic [23:0] retire_prev_unreset;
  logic [23:0] retire_prev_restore;
  logic [23:0] retire_mid_design;
  logic [23:0] retire_mid_unreset;
  logic [23:0] retire_mid_restore;
  logic [14:0] correction_design;
  logic [14:0] correction_restore;
  logic [23:0] retire_integ_design;
  logic [23:0] retire_integ_restore;

  assign result_ontime = result_strobe & !result_midpoint;
  assign midpoint_result = result_strobe & result_midpoint;

  // the design's detector, the mutant with mid_q unreset, and one whose restore bit may differ
  gardner_detector u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .enter_restore    (enter_restore),
    .result_strobe    (result_strobe),
    .result_midpoint  (result_midpoint),
    .difference_ontime(difference_ontime),
    .product_ontime   (product_ontime),
    .result_i         (result_i),
    .result_q         (result_q),
    .restored_prev    (restored_prev),
    .restored_mid     (restored_mid),
    .error            (error_design),
    .retire_prev      (retire_prev_design),
    .retire_mid       (retire_mid_design)
  );

  gardner_detector_unreset u_unreset (
    .clk              (clk),
    .rst_n            (rst_n),
    .enter_restore    (enter_restore),
    .result_strobe    (result_strobe),
    .result_midpoint  (result_midpoint),
    .difference_ontime(difference_ontime),
    .product_ontime   (product_ontime),
    .result_i         (result_i),
    .result_q         (result_q),
    .restored_prev    (restored_prev),
    .restored_mid     (restored_mid),
    .error            (error_unreset),
    .retire_prev      (retire_prev_unreset),
    .retire_mid       (retire_mid_unreset)
  );

  gardner_detector u_restore (
    .clk              (clk),
    .rst_n            (rst_n),
    .enter_restore    (detector_restore_differs ? detector_restore_other : enter_restore),
    .result_strobe    (result_strobe),
    .result_midpoint  (result_midpoint),
    .difference_ontime(difference_ontime),
    .product_ontime   (product_ontime),
    .result_i         (result_i),
    .result_q         (result_q),
    .restored_prev    (restored_prev),
    .restored_mid     (restored_mid),
    .error            (error_restore),
    .retire_prev      (retire_prev_restore),
    .retire_mid       (retire_mid_restore)
  );

  // The filter's error input is the design detector's, which the block
  // proof leaves equal in both.
  loop_filter u_filter_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .enter_restore    (filter_restore),
    .error_ontime     (error_ontime),
    .sum_ontime       (sum_ontime),
    .error            (error_design),
    .restored_integ   (restored_integ),
    .restored_kp_shift(restored_kp_shift),
    .restored_ki_shift(restored_ki_shift),
    .correction       (correction_design),
    .retire_integ     (retire_integ_design)
  );

  loop_filter u_filter_restore (
    .clk              (clk),
    .rst_n            (rst_n),
    .enter_restore    (filter_restore_differs ? filter_restore_other : filter_restore),
    .error_ontime     (error_ontime),
    .sum_ontime       (sum_ontime),
    .error            (error_design),
    .restored_integ   (restored_integ),
    .restored_kp_shift(restored_kp_shift),
    .restored_ki_shift(restored_ki_shift),
    .correction       (correction_restore),
    .retire_integ     (retire_integ_restore)
  );

  // marks as the block proof keeps them
  logic mid_stale;
  logic retire_mid_stale;
  logic prev_differs;
  logic mid_differs;
  logic retire_prev_differs;
  logic retire_mid_differs;
  logic integ_differs;
  logic retire_integ_differs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_stale <= 1'b1;
      retire_mid_stale <= 1'b0;
    end else if (enter_restore) begin
      mid_stale <= 1'b0;
      retire_mid_stale <= mid_stale & !midpoint_result;
    end else if (midpoint_result) begin
      mid_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_differs <= 1'b0;
      mid_differs <= 1'b0;
      retire_prev_differs <= 1'b0;
      retire_mid_differs <= 1'b0;
    end else if (detector_restore_differs) begin
      prev_differs <= 1'b1;
      mid_differs <= 1'b1;
      retire_prev_differs <= 1'b1;
      retire_mid_differs <= 1'b1;
    end else if (enter_restore) begin
      prev_differs <= 1'b0;
      mid_differs <= 1'b0;
      retire_prev_differs <= prev_differs & !result_ontime;
      retire_mid_differs <= mid_differs & !midpoint_result;
    end else begin
      prev_differs <= prev_differs & !result_ontime;
      mid_differs <= mid_differs & !midpoint_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_differs <= 1'b0;
      retire_integ_differs <= 1'b0;
    end else if (filter_restore_differs) begin
      integ_differs <= 1'b1;
      retire_integ_differs <= 1'b1;
    end else if (filter_restore) begin
      integ_differs <= 1'b0;
      retire_integ_differs <= integ_differs;
    end
  end

  assign mid_used = mid_stale & result_ontime;
  assign detector_used = (prev_differs | mid_differs) & result_ontime;
  assign integ_used = integ_differs & error_ontime;

  // The retire words count only where their mark is clear. The detector's
  // multiplier operands stand for its error, which is the same function of
  // them in every copy and would make the proof far slower.
  function automatic logic operands_differ(logic [12:0] difference_i_a, logic [12:0] difference_q_a,
                                           logic [11:0] mid_i_a, logic [11:0] mid_q_a,
                                           logic [12:0] difference_i_b, logic [12:0] difference_q_b,
                                           logic [11:0] mid_i_b, logic [11:0] mid_q_b);
    return (difference_i_a != difference_i_b) | (difference_q_a != difference_q_b)
         | (mid_i_a != mid_i_b) | (mid_q_a != mid_q_b);
  endfunction

  assign unreset_differs = operands_differ(u_unreset.difference_i_q, u_unreset.difference_q_q, u_unreset.mid_i_q, u_unreset.mid_q_q,
                                           u_design.difference_i_q, u_design.difference_q_q, u_design.mid_i_q, u_design.mid_q_q)
                         | (retire_prev_unreset != retire_prev_design)
                         | (!retire_mid_stale & (retire_mid_unreset != retire_mid_design))
                         | (!mid_stale & (u_unreset.mid_q != u_design.mid_q));
  assign detector_differs = operands_differ(u_restore.difference_i_q, u_restore.difference_q_q, u_restore.mid_i_q, u_restore.mid_q_q,
                                            u_design.difference_i_q, u_design.difference_q_q, u_design.mid_i_q, u_design.mid_q_q)
                          | (!retire_prev_differs & (retire_prev_restore != retire_prev_design))
                          | (!retire_mid_differs & (retire_mid_restore != retire_mid_design))
                          | (!prev_differs & (u_restore.prev_q != u_design.prev_q))
                          | (!mid_differs & (u_restore.mid_q != u_design.mid_q));
  assign filter_differs = (correction_restore != correction_design)
                        | (!retire_integ_differs & (retire_integ_restore != retire_integ_design))
                        | (!integ_differs & ((u_filter_restore.integ_q != u_filter_design.integ_q)
                                             | (u_filter_restore.kp_shift_q != u_filter_design.kp_shift_q)
                                             | (u_filter_restore.ki_shift_q != u_filter_design.ki_shift_q)));

endmodule
