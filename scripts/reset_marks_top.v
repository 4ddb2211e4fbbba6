// Unreset register marks, formal top

module reset_marks_top (
  input clk
);

  // the first step is in reset, every input is free after it
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire        rst_n = $anyseq;
  wire        enter_restore = $anyseq;
  wire        result_strobe = $anyseq;
  wire        result_midpoint = $anyseq;
  wire        difference_ontime = $anyseq;
  wire        product_ontime = $anyseq;
  wire [11:0] result_i = $anyseq;
  wire [11:0] result_q = $anyseq;
  wire [23:0] restored_prev = $anyseq;
  wire [23:0] restored_mid = $anyseq;
  wire        filter_restore = $anyseq;
  wire        error_ontime = $anyseq;
  wire        sum_ontime = $anyseq;
  wire [23:0] restored_integ = $anyseq;
  wire [4:0]  restored_kp_shift = $anyseq;
  wire [4:0]  restored_ki_shift = $anyseq;
  wire        detector_restore_differs = $anyseq;
  wire        detector_restore_other = $anyseq;
  wire        filter_restore_differs = $anyseq;
  wire        filter_restore_other = $anyseq;

  wire mid_used;
  wire detector_used;
  wire integ_used;
  wire unreset_differs;
  wire detector_differs;
  wire filter_differs;

  reset_marks u_marks (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .enter_restore           (enter_restore),
    .result_strobe           (result_strobe),
    .result_midpoint         (result_midpoint),
    .difference_ontime       (difference_ontime),
    .product_ontime          (product_ontime),
    .result_i                (result_i),
    .result_q                (result_q),
    .restored_prev           (restored_prev),
    .restored_mid            (restored_mid),
    .filter_restore          (filter_restore),
    .error_ontime            (error_ontime),
    .sum_ontime              (sum_ontime),
    .restored_integ          (restored_integ),
    .restored_kp_shift       (restored_kp_shift),
    .restored_ki_shift       (restored_ki_shift),
    .detector_restore_differs(detector_restore_differs),
    .detector_restore_other  (detector_restore_other),
    .filter_restore_differs  (filter_restore_differs),
    .filter_restore_other    (filter_restore_other),
    .mid_used                (mid_used),
    .detector_used           (detector_used),
    .integ_used              (integ_used),
    .unreset_differs         (unreset_differs),
    .detector_differs        (detector_differs),
    .filter_differs          (filter_differs)
  );

  always @* begin
    if (!started) begin
      start_in_reset : assume (!rst_n);
    end
  end

  // each unit holds what the block proof shows
  always @* begin
    unreset_premise : assume (!mid_used);
    detector_premise : assume (!detector_used);
    filter_premise : assume (!integ_used);
  end

  always @* begin
    if (started) begin
      unreset_equal : assert (!unreset_differs);
      detector_equal : assert (!detector_differs);
      filter_equal : assert (!filter_differs);
    end
  end

endmodule
