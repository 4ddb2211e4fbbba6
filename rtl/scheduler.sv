// Burst scheduler

module scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             advance,
  output logic             gate_enable,
  input  logic             pipeline_busy,
  input  logic             retire_drained,

  // FIFO counters
  input  logic             fifo_event,
  input  logic [64*7-1:0]  unclaimed_counts,
  input  logic [64*10-1:0] deadlines,
  input  logic [63:0]      claim_half,
  output logic             claim_valid,
  output logic [5:0]       claim_carrier,
  output logic             complete_valid,
  output logic [5:0]       complete_carrier,
  output logic [5:0]       free_carrier,
  output logic [4:0]       free_count,

  // bank reads
  output logic [7:0]       bank_read_enable,
  output logic [8:0]       bank_read_address,

  // token leaving the bank read stage
  output logic             read_valid,
  output logic [5:0]       read_carrier,
  output logic [4:0]       read_position,
  output logic             read_restore,
  output logic             read_epoch,

  // carrier settings
  input  logic             settings_valid,
  input  logic [5:0]       settings_carrier,
  input  logic [23:0]      settings_step,
  input  logic [4:0]       settings_kp_shift,
  input  logic [4:0]       settings_ki_shift,

  // context port
  output logic             context_read,
  output logic             context_write,
  output logic             context_settings,
  output logic [5:0]       context_address,
  output logic [23:0]      context_step,
  output logic [4:0]       context_kp_shift,
  output logic [4:0]       context_ki_shift
);

  localparam logic [4:0] CLAIM_POSITION = 5'd26;

  // pick state
  logic [11:0] group_key_q [8];
  logic [2:0]  group_lane_q [8];
  logic [1:0]  settle_q;
  logic [5:0]  last_pick_q;
  logic        keys_changed_q;
  logic        key_clk;

  // burst slots
  logic        next_valid_q;
  logic [5:0]  next_carrier_q;
  logic        next_continue_q;
  logic        next_discard_q;
  logic        next_half_q;

  logic        current_valid_q;
  logic [5:0]  current_carrier_q;
  logic        current_half_q;
  logic [4:0]  current_position_q;
  logic        current_restore_q;
  logic        issue_epoch_q;

  logic        live_valid_q;
  logic [5:0]  live_carrier_q;
  logic        live_discard_q;

  logic        retire_busy_q;
  logic        retire_drained_q;
  logic        retire_discard_q;
  logic [5:0]  retire_carrier_q;

  // issue and bank read tokens
  logic        issue_valid_q;
  logic [5:0]  issue_carrier_q;
  logic        issue_half_q;
  logic [4:0]  issue_position_q;
  logic        issue_restore_q;
  logic        issue_epoch_token_q;

  logic        claim_now;
  logic [11:0] carrier_key [64];
  logic [11:0] group_key [8];
  logic [2:0]  group_lane [8];
  logic        winner_valid;
  logic [5:0]  winner;
  logic        continue_now;
  logic        burst_ending;
  logic        transfer;
  logic        write_back_now;
  logic        settings_hit_live;
  logic        settings_hit_next;
  logic        settings_hit_retire;

  // A key is {eligible, dated, deadline, above the last pick}. A carrier is
  // dated once its FIFO control has given it a deadline: a measured one when
  // its half filled, or any one at its 48th unclaimed sample. Deadlines compare
  // by the sign of their 9-bit difference, which orders any two within 256
  // ticks, and only between dated ones. Ties go to the lowest carrier above the
  // last pick, then to the lowest carrier overall, which is the round-robin
  // order from the last pick.
  function automatic logic better(logic [11:0] key_a, logic [11:0] key_b);
    logic [8:0] difference;
    difference = key_a[9:1] - key_b[9:1];
    if (key_a[11] != key_b[11]) begin
      return key_a[11];
    end else if (!key_a[11]) begin
      return 1'b0;
    end else if (key_a[10] != key_b[10]) begin
      return key_a[10];
    end else if (key_a[10] && difference != 9'd0) begin
      return difference[8];
    end else begin
      return key_a[0] & !key_b[0];
    end
  endfunction

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      logic [6:0] count;
      count = unclaimed_counts[7*c +: 7];
      carrier_key[c] = {(count[6:5] != 2'b00), deadlines[10*c +: 10], (6'(c) > last_pick_q)};
    end
  end

  // reduce each group of eight, the lower carrier wins equal keys
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [11:0] key_1 [4];
      logic [2:0]  lane_1 [4];
      logic [11:0] key_2 [2];
      logic [2:0]  lane_2 [2];
      for (int k = 0; k < 4; k++) begin
        if (better(carrier_key[8*g+2*k+1], carrier_key[8*g+2*k])) begin
          key_1[k] = carrier_key[8*g+2*k+1];
          lane_1[k] = 3'(2*k+1);
        end else begin
          key_1[k] = carrier_key[8*g+2*k];
          lane_1[k] = 3'(2*k);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (better(key_1[2*k+1], key_1[2*k])) begin
          key_2[k] = key_1[2*k+1];
          lane_2[k] = lane_1[2*k+1];
        end else begin
          key_2[k] = key_1[2*k];
          lane_2[k] = lane_1[2*k];
        end
      end
      if (better(key_2[1], key_2[0])) begin
        group_key[g] = key_2[1];
        group_lane[g] = lane_2[1];
      end else begin
        group_key[g] = key_2[0];
        group_lane[g] = lane_2[0];
      end
    end
  end

  // The keys follow the counts, the deadlines and the last pick, which change
  // only at an edge after a FIFO event or a claim. The group registers load on
  // the edge after such an edge and otherwise hold, which is the value they
  // would load. Their reset value is the keys of the reset state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keys_changed_q <= 1'b0;
    end else begin
      keys_changed_q <= fifo_event | claim_now;
    end
  end

  clock_gate u_key_gate (
    .clk        (clk),
    .enable     (keys_changed_q),
    .test_enable(test_enable),
    .gated_clk  (key_clk)
  );

  always @(posedge clk) begin
    if (rst_n && !keys_changed_q) begin
      for (int g = 0; g < 8; g++) begin
        keys_held : assert (group_key[g] == group_key_q[g] && group_lane[g] == group_lane_q[g]);
      end
    end
  end

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        group_key_q[g] <= '0;
        group_lane_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_key_q[g] <= group_key[g];
        group_lane_q[g] <= group_lane[g];
      end
    end
  end

  // reduce the eight groups
  always_comb begin
    logic [11:0] key_1 [4];
    logic [5:0]  carrier_1 [4];
    logic [11:0] key_2 [2];
    logic [5:0]  carrier_2 [2];
    for (int k = 0; k < 4; k++) begin
      if (better(group_key_q[2*k+1], group_key_q[2*k])) begin
        key_1[k] = group_key_q[2*k+1];
        carrier_1[k] = {3'(2*k+1), group_lane_q[2*k+1]};
      end else begin
        key_1[k] = group_key_q[2*k];
        carrier_1[k] = {3'(2*k), group_lane_q[2*k]};
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (better(key_1[2*k+1], key_1[2*k])) begin
        key_2[k] = key_1[2*k+1];
        carrier_2[k] = carrier_1[2*k+1];
      end else begin
        key_2[k] = key_1[2*k];
        carrier_2[k] = carrier_1[2*k];
      end
    end
    if (better(key_2[1], key_2[0])) begin
      winner_valid = key_2[1][11];
      winner = carrier_2[1];
    end else begin
      winner_valid = key_2[0][11];
      winner = carrier_2[0];
    end
  end

  // A claim reaches the winner three cycles later and a settings write two,
  // through the counters and the group register, so the winner rests for two
  // cycles after either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (claim_now || settings_valid) begin
      settle_q <= 2'd2;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  // claim the winner late in the current burst
  assign continue_now = live_valid_q & (winner == live_carrier_q) & !live_discard_q;
  assign claim_now = winner_valid & (settle_q == 2'd0) & !next_valid_q & !retire_busy_q & !settings_valid
                   & (!current_valid_q | (current_position_q >= CLAIM_POSITION));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_carrier <= '0;
      last_pick_q <= 6'd63;
    end else begin
      claim_valid <= claim_now;
      if (claim_now) begin
        claim_carrier <= winner;
        last_pick_q <= winner;
      end
    end
  end

  // settings writes that meet a slot
  assign settings_hit_live = settings_valid & live_valid_q & (settings_carrier == live_carrier_q);
  assign settings_hit_next = settings_valid & next_valid_q & (settings_carrier == next_carrier_q);
  assign settings_hit_retire = settings_valid & retire_busy_q & (settings_carrier == retire_carrier_q);

  // next burst
  assign burst_ending = !current_valid_q | (current_position_q == 5'd31);
  assign transfer = advance & burst_ending & next_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_carrier_q <= '0;
      next_continue_q <= 1'b0;
      next_discard_q <= 1'b0;
      next_half_q <= 1'b0;
    end else if (claim_now) begin
      next_valid_q <= 1'b1;
      next_carrier_q <= winner;
      next_continue_q <= continue_now;
      next_discard_q <= 1'b0;
      next_half_q <= claim_half[winner];
    end else if (transfer) begin
      next_valid_q <= 1'b0;
    end else if (settings_hit_next) begin
      next_discard_q <= 1'b1;
    end
  end

  // current burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_carrier_q <= '0;
      current_half_q <= 1'b0;
      current_position_q <= '0;
      current_restore_q <= 1'b0;
      issue_epoch_q <= 1'b0;
    end else if (transfer) begin
      current_valid_q <= 1'b1;
      current_carrier_q <= next_carrier_q;
      current_half_q <= next_half_q;
      current_position_q <= '0;
      current_restore_q <= !next_continue_q;
      if (!next_continue_q) begin
        issue_epoch_q <= !issue_epoch_q;
      end
    end else if (advance && current_valid_q) begin
      current_position_q <= current_position_q + 5'd1;
      if (current_position_q == 5'd31) begin
        current_valid_q <= 1'b0;
      end
    end
  end

  // live carrier, whose state stays in the pipeline between bursts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid_q <= 1'b0;
      live_carrier_q <= '0;
      live_discard_q <= 1'b0;
    end else if (transfer && !next_continue_q) begin
      live_valid_q <= 1'b1;
      live_carrier_q <= next_carrier_q;
      live_discard_q <= next_discard_q | (settings_valid & (settings_carrier == next_carrier_q));
    end else if (settings_hit_live || (transfer && next_discard_q)) begin
      live_discard_q <= 1'b1;
    end
  end

  // retiring carrier, written back once the pipeline has drained it
  assign write_back_now = retire_busy_q & (retire_drained_q | retire_drained) & !retire_discard_q & !settings_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_busy_q <= 1'b0;
      retire_drained_q <= 1'b0;
      retire_discard_q <= 1'b0;
      retire_carrier_q <= '0;
    end else if (transfer && !next_continue_q) begin
      retire_busy_q <= live_valid_q;
      retire_drained_q <= 1'b0;
      retire_discard_q <= live_discard_q | settings_hit_live;
      retire_carrier_q <= live_carrier_q;
    end else begin
      if (retire_drained) begin
        retire_drained_q <= 1'b1;
      end
      if (settings_hit_retire) begin
        retire_discard_q <= 1'b1;
      end
      if (write_back_now || (retire_drained_q && retire_discard_q)) begin
        retire_busy_q <= 1'b0;
      end
    end
  end

  // context port, settings first, then restore, then write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_read <= 1'b0;
      context_write <= 1'b0;
      context_settings <= 1'b0;
      context_address <= '0;
    end else begin
      context_read <= claim_now & !continue_now;
      context_write <= settings_valid | write_back_now;
      context_settings <= settings_valid;
      if (settings_valid) begin
        context_address <= settings_carrier;
      end else if (claim_now) begin
        context_address <= winner;
      end else if (write_back_now) begin
        context_address <= retire_carrier_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_step <= '0;
      context_kp_shift <= '0;
      context_ki_shift <= '0;
    end else if (settings_valid) begin
      context_step <= settings_step;
      context_kp_shift <= settings_kp_shift;
      context_ki_shift <= settings_ki_shift;
    end
  end

  // issue one sample a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_carrier_q <= '0;
      issue_half_q <= 1'b0;
      issue_position_q <= '0;
      issue_restore_q <= 1'b0;
      issue_epoch_token_q <= 1'b0;
    end else if (advance) begin
      issue_valid_q <= current_valid_q;
      if (current_valid_q) begin
        issue_carrier_q <= current_carrier_q;
        issue_half_q <= current_half_q;
        issue_position_q <= current_position_q;
        issue_restore_q <= current_restore_q & (current_position_q == 5'd0);
        issue_epoch_token_q <= issue_epoch_q;
      end
    end
  end

  assign bank_read_address = {issue_carrier_q[5:3], issue_half_q, issue_position_q};

  always_comb begin
    bank_read_enable = '0;
    bank_read_enable[issue_carrier_q[2:0]] = issue_valid_q & advance;
  end

  // follow the token while the bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_carrier <= '0;
      read_position <= '0;
      read_restore <= 1'b0;
      read_epoch <= 1'b0;
    end else if (advance) begin
      read_valid <= issue_valid_q;
      read_carrier <= issue_carrier_q;
      read_position <= issue_position_q;
      read_restore <= issue_restore_q;
      read_epoch <= issue_epoch_token_q;
    end
  end

  // Free each slot after its read. The last read completes the burst
  // instead, which frees its whole group and clears the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      complete_carrier <= '0;
      free_carrier <= '0;
      free_count <= '0;
    end else begin
      complete_valid <= advance & issue_valid_q & (issue_position_q == 5'd31);
      complete_carrier <= issue_carrier_q;
      if (advance && issue_valid_q) begin
        free_carrier <= issue_carrier_q;
        free_count <= issue_position_q + 5'd1;
      end
    end
  end

  // run the processing clock one cycle ahead of any work
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= claim_now | current_valid_q | next_valid_q | issue_valid_q | read_valid | pipeline_busy;
    end
  end

  // a restore always follows the write-back of the retiring carrier
  always @(posedge clk) begin
    if (rst_n && transfer && !next_continue_q) begin
      restore_after_write_back : assert (!retire_busy_q);
    end
  end

endmodule
