// Per-carrier FIFO counters and bank writes

module fifo_control (
  input  logic           clk,
  input  logic           write_clk,
  input  logic           stamp_clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic           sample_valid,
  input  logic [5:0]     sample_carrier,
  input  logic [23:0]    sample_data,

  input  logic           claim_valid,
  input  logic [5:0]     claim_carrier,
  input  logic           complete_valid,
  input  logic [5:0]     complete_carrier,
  input  logic [5:0]     free_carrier,
  input  logic [4:0]     free_count,
  input  logic           settings_valid,
  input  logic [5:0]     settings_carrier,

  output logic [64*7-1:0] unclaimed_counts,
  output logic [64*10-1:0] deadlines,
  output logic           age_step,
  output logic [63:0]    claim_half,
  output logic [63:0]    drop,

  output logic [7:0]     write_select,
  output logic [8:0]     write_address,
  output logic [23:0]    write_data
);

  // Each carrier keeps its FIFO as two halves of 32 slots. claimed_q counts
  // the whole groups taken by bursts (0 to 2). A slot is free once its sample
  // is read, so the stored count is 32 * claimed_q + unclaimed_q less the
  // reads of the burst in progress, and need not be kept.
  localparam logic [8:0] SPAN_LIMIT = 9'd127;
  localparam logic [1:0] AGE_LIMIT = 2'd2;

  logic [13:0] time_q;
  logic [8:0]  tick;
  logic        head_q [64];
  logic [1:0]  claimed_q [64];
  logic [6:0]  unclaimed_q [64];
  logic        enabled_q [64];
  logic        drop_q [64];
  logic [8:0]  start_q [64];
  logic [1:0]  age_q [64];
  logic [8:0]  deadline_q [64];
  logic        measured_q [64];

  logic        claim_hit;
  logic        complete_hit;
  logic        settings_hit;
  logic        head;
  logic [1:0]  claimed;
  logic [6:0]  unclaimed;
  logic        enabled;
  logic        head_seen;
  logic [1:0]  claimed_seen;
  logic [6:0]  unclaimed_seen;
  logic [7:0]  stored;
  logic [4:0]  read_done;
  logic        accept;
  logic [5:0]  slot;
  logic        half_start;
  logic        half_full;
  logic        urgent_start;
  logic [8:0]  span;
  logic [8:0]  deadline;
  logic        measured;

  // count cycles from reset, one tick every 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 14'd1;
    end
  end

  assign tick  = time_q[13:5];
  assign age_step = (time_q[11:0] == 12'd0);

  // look up the sample's carrier
  assign head      = head_q[sample_carrier];
  assign claimed   = claimed_q[sample_carrier];
  assign unclaimed = unclaimed_q[sample_carrier];
  assign enabled   = enabled_q[sample_carrier];

  assign claim_hit    = claim_valid & (claim_carrier == sample_carrier);
  assign complete_hit = complete_valid & (complete_carrier == sample_carrier);
  assign settings_hit = settings_valid & (settings_carrier == sample_carrier);

  // Apply the other events of this cycle first, so that a write sees the
  // slots freed by a completion and the samples discarded by a settings write.
  always_comb begin
    head_seen      = head ^ complete_hit;
    claimed_seen   = claimed + {1'b0, claim_hit} - {1'b0, complete_hit};
    unclaimed_seen = unclaimed - (claim_hit ? 7'd32 : 7'd0);
    if (settings_hit) begin
      unclaimed_seen = '0;
    end
  end

  // The read count falls to 0 in the cycle of the completion, so the last
  // slot of a burst is never freed twice.
  assign read_done = (free_carrier == sample_carrier) ? free_count : 5'd0;
  assign stored    = {1'b0, claimed_seen, 5'b00000} + {1'b0, unclaimed_seen} - {3'b000, read_done};
  assign accept    = sample_valid & (enabled | settings_hit) & (stored < 8'd64);
  assign slot      = {head_seen ^ claimed_seen[0] ^ unclaimed_seen[5], unclaimed_seen[4:0]};

  // Stamp the first sample of a half, and give a full half its deadline. A
  // half that took longer than the limit, or that saw two age steps 128 ticks
  // apart and so may have wrapped the tick count, has no measured deadline.
  // The 48th unclaimed sample dates the carrier again from the 16 samples of
  // its other half, the time at which it would hold 63 samples at their rate,
  // at most the limit ahead, so that a carrier without a measured deadline, or
  // one that slowed or paused, competes by that deadline.
  assign half_start   = accept & (unclaimed_seen[4:0] == 5'd0);
  assign half_full    = accept & (unclaimed_seen[5:0] == 6'd31);
  assign urgent_start = accept & (unclaimed_seen == 7'd47);
  assign span         = tick - start_q[sample_carrier];
  assign measured     = (age_q[sample_carrier] < AGE_LIMIT) & (span <= SPAN_LIMIT);
  assign deadline     = tick + (measured ? span : SPAN_LIMIT);

  // update every carrier's counters
  for (genvar c = 0; c < 64; c++) begin : g_carrier
    logic       claim_c;
    logic       complete_c;
    logic       settings_c;
    logic       sample_c;
    logic [6:0] unclaimed_c;
    logic       count_clk;
    logic       start_clk;
    logic       deadline_clk;

    assign claim_c    = claim_valid & (claim_carrier == 6'(c));
    assign complete_c = complete_valid & (complete_carrier == 6'(c));
    assign settings_c = settings_valid & (settings_carrier == 6'(c));
    assign sample_c   = sample_valid & (sample_carrier == 6'(c));

    // Clock each carrier's registers only in the cycles that may change them.
    // Every enable covers exactly the events in the next state below, so a
    // closed gate holds what the register would have kept anyway.
    clock_gate u_count_gate (
      .clk        (write_clk),
      .enable     (sample_c | claim_c | complete_c | settings_c),
      .test_enable(test_enable),
      .gated_clk  (count_clk)
    );

    clock_gate u_start_gate (
      .clk        (stamp_clk),
      .enable     (sample_c & half_start),
      .test_enable(test_enable),
      .gated_clk  (start_clk)
    );

    clock_gate u_deadline_gate (
      .clk        (stamp_clk),
      .enable     (sample_c & (half_full | urgent_start)),
      .test_enable(test_enable),
      .gated_clk  (deadline_clk)
    );

    always_comb begin
      unclaimed_c = unclaimed_q[c] - (claim_c ? 7'd32 : 7'd0);
      if (settings_c) begin
        unclaimed_c = '0;
      end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q[c]      <= 1'b0;
        claimed_q[c]   <= '0;
        unclaimed_q[c] <= '0;
        enabled_q[c]   <= 1'b0;
        drop_q[c]      <= 1'b0;
      end else begin
        head_q[c]      <= head_q[c] ^ complete_c;
        claimed_q[c]   <= claimed_q[c] + {1'b0, claim_c} - {1'b0, complete_c};
        unclaimed_q[c] <= unclaimed_c + {6'b000000, sample_c & accept};
        enabled_q[c]   <= enabled_q[c] | settings_c;
        drop_q[c]      <= (drop_q[c] & ~settings_c) | (sample_c & ~accept);
      end
    end

    // The age also steps on the age step of every carrier at once, so it
    // stays on the stamp branch.
    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        age_q[c] <= '0;
      end else if (sample_c && half_start) begin
        age_q[c] <= '0;
      end else if (age_step && age_q[c] != 2'd3) begin
        age_q[c] <= age_q[c] + 2'd1;
      end
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q[c] <= '0;
      end else begin
        start_q[c] <= tick;
      end
    end

    always_ff @(posedge deadline_clk or negedge rst_n) begin
      if (!rst_n) begin
        deadline_q[c] <= '0;
        measured_q[c] <= 1'b0;
      end else begin
        deadline_q[c] <= deadline;
        measured_q[c] <= measured | urgent_start;
      end
    end

    assign unclaimed_counts[7*c +: 7] = unclaimed_q[c];
    assign deadlines[10*c +: 10]      = {measured_q[c], deadline_q[c]};
    assign claim_half[c]              = head_q[c] ^ claimed_q[c][0];
    assign drop[c]                    = drop_q[c];
  end

  // write the accepted sample to bank c mod 8
  always_comb begin
    write_select = '0;
    write_select[sample_carrier[2:0]] = accept;
  end

  assign write_address = {sample_carrier[5:3], slot};
  assign write_data    = sample_data;

endmodule
