// Dwell control and update sequencing
module mbt_dwell_ctrl #(
  parameter int N_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         track,
  input  logic         hold,
  input  logic [14:0]  dwell_len,
  input  logic [5:0]   init_cell,
  input  logic         bist_active,

  output logic         dwell_run,
  output logic         dwell_start,
  output logic [7:0]   dwell_num,
  output logic         dwell_swap,
  output logic         dwell_fetch,
  output logic [5:0]   dwell_cell,
  input  logic [3:0]   dwell_fetched,
  input  logic [3:0]   corr_valid,
  input  logic [7:0]   corr_lane,
  input  logic [159:0] corr_i,
  input  logic [159:0] corr_q,
  input  logic [31:0]  corr_dwell,
  input  logic [59:0]  corr_periods,
  input  logic [23:0]  corr_cell,

  output logic         mono_start,
  output logic         measure_az,
  output logic         measure_el,
  output logic [167:0] lane_i,
  output logic [167:0] lane_q,
  input  logic         mono_done,
  input  logic         mono_valid_az,
  input  logic         mono_valid_el,
  input  logic         mono_skip_az,
  input  logic         mono_skip_el,

  output logic         filter_init,
  output logic         filter_start,
  input  logic         filter_done,
  input  logic [2:0]   filter_skips,
  input  logic [1:0]   filter_angle_skipped,
  input  logic [31:0]  theta_az,
  input  logic [31:0]  omega_az,
  input  logic [31:0]  bias_az,
  input  logic [31:0]  theta_el,
  input  logic [31:0]  omega_el,
  input  logic [31:0]  bias_el,

  output logic         nav_capture,
  input  logic         nav_new,
  input  logic [2:0]   nav_age,
  input  logic [23:0]  nav_az,
  input  logic [23:0]  nav_el,

  output logic         steer_update,
  output logic         steer_flush,
  output logic         steer_release,
  input  logic         steer_pending,
  input  logic [5:0]   steer_cell,
  input  logic         steer_pending_new,
  input  logic         steer_busy,

  output logic         record_write,
  output logic [7:0]   record_addr,
  output logic [47:0]  beam_record,
  output logic [47:0]  inertial_record,

  output logic         sts_tracking,
  output logic         sts_hold_active,
  output logic [7:0]   sts_dwell_num,
  output logic [15:0]  sts_skip_count,
  output logic [5:0]   sts_cell,
  output logic [15:0]  sts_update_cycles,
  output logic [31:0]  state_theta_az,
  output logic [31:0]  state_omega_az,
  output logic [31:0]  state_bias_az,
  output logic [31:0]  state_theta_el,
  output logic [31:0]  state_omega_el,
  output logic [31:0]  state_bias_el,
  output logic         incomplete
);

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    RUNNING
  } run_state_t;

  run_state_t         run_state;
  logic               run_enable;
  logic [15:0]        timer;
  logic [14:0]        len_current;
  logic               start_first;
  logic               start_next;
  logic               swap_ready;

  logic               target_valid;
  logic               target_init;
  logic [5:0]         target_cell;
  logic               need_fetch;
  logic               fetch_busy;
  logic               fetch_done;
  logic [3:0]         seen_low;
  logic               fetch_begin;
  logic               fetch_complete;

  logic               collect_active;
  logic [4:0]         collect_age;
  logic [7:0]         ending_num;
  logic [5:0]         ending_cell;
  logic [14:0]        ending_len;
  logic [2:0]         part_count [4];
  logic [3:0]         part_bad;
  logic               skewed;
  logic               all_counted;
  logic               collect_end;
  logic               complete;
  logic [3:0]         started;
  logic [1:0]         age [4];
  logic [1:0]         tap_held [4];
  logic [1:0]         tap [4];
  logic               aligned;
  logic               all_started;
  logic               summing;
  logic [1:0]         sum_lane;
  logic               sums_done;
  logic               delay_clk;
  logic [79:0]        delay [4][3];
  logic [79:0]        aligned_result [4];
  logic signed [41:0] tree_sum_i;
  logic signed [41:0] tree_sum_q;
  logic               snapshot_clk;

  logic               filter_busy;
  logic               update_live;
  logic               finish;
  logic               collect_fail;
  logic [15:0]        update_count;
  logic [17:0]        skip_sum;

  // Accept two or four lanes only
  if (N_LANES != 2 && N_LANES != 4) begin : g_lanes_illegal
    $fatal(1, "mbt_dwell_ctrl: N_LANES is %0d, only 2 and 4 are legal", N_LANES);
  end

  assign run_enable = track && !bist_active;

  // Decide the next dwell start
  // A swap needs the fetched cell to be the pending pointing and the previous batch to be sent.
  assign swap_ready = target_valid && !target_init && steer_pending && fetch_done && !hold
                      && !steer_busy && dwell_cell == steer_cell;
  assign start_first = run_state == LOADING && run_enable && target_valid && target_init
                       && fetch_done && !hold;
  assign start_next = run_state == RUNNING && run_enable && timer == '0;
  assign steer_release = start_next && swap_ready;

  // Run the dwell timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= IDLE;
      dwell_run <= 1'b0;
      timer <= '0;
      len_current <= '0;
      dwell_start <= 1'b0;
      dwell_swap <= 1'b0;
      dwell_num <= '0;
      nav_capture <= 1'b0;
      filter_init <= 1'b0;
      sts_cell <= '0;
      ending_num <= '0;
      ending_cell <= '0;
      ending_len <= '0;
    end else begin
      dwell_start <= start_first || start_next;
      dwell_swap <= start_first || steer_release;
      nav_capture <= start_next;
      filter_init <= 1'b0;
      if (!run_enable) begin
        run_state <= IDLE;
        dwell_run <= 1'b0;
      end else begin
        case (run_state)
          IDLE: begin
            if (!filter_busy) begin
              run_state <= LOADING;
              filter_init <= 1'b1;
            end
          end
          LOADING: begin
            if (start_first) begin
              run_state <= RUNNING;
              dwell_run <= 1'b1;
              dwell_num <= '0;
              timer <= 16'({dwell_len, 2'b00} - 17'd1);
              len_current <= dwell_len;
              sts_cell <= dwell_cell;
            end
          end
          default: begin
            if (start_next) begin
              dwell_num <= dwell_num + 8'd1;
              timer <= 16'({dwell_len, 2'b00} - 17'd1);
              len_current <= dwell_len;
              ending_num <= dwell_num;
              ending_cell <= sts_cell;
              ending_len <= len_current;
              if (swap_ready) begin
                sts_cell <= dwell_cell;
              end
            end else begin
              timer <= timer - 16'd1;
            end
          end
        endcase
      end
    end
  end

  // Fetch the target cell into the shadow weights
  // A partition's dwell_fetched counts only after it has been seen low since the fetch, because the slices
  // still show the previous level for a few cycles.
  assign fetch_begin = run_state != IDLE && run_enable && target_valid && need_fetch && !hold && !fetch_busy;
  assign fetch_complete = fetch_busy && (seen_low & dwell_fetched) == 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_init <= 1'b0;
      target_cell <= '0;
      need_fetch <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_done <= 1'b0;
      seen_low <= '0;
      dwell_fetch <= 1'b0;
      dwell_cell <= '0;
    end else begin
      dwell_fetch <= fetch_begin;
      if (fetch_begin) begin
        dwell_cell <= target_cell;
        seen_low <= '0;
      end else begin
        seen_low <= seen_low | ~dwell_fetched;
      end

      if (bist_active) begin
        fetch_busy <= 1'b0;
      end else if (fetch_begin) begin
        fetch_busy <= 1'b1;
      end else if (fetch_complete) begin
        fetch_busy <= 1'b0;
      end

      if (!run_enable || run_state == IDLE) begin
        target_valid <= run_enable && !filter_busy;
        target_init <= 1'b1;
        target_cell <= init_cell;
        need_fetch <= run_enable && !filter_busy;
        fetch_done <= 1'b0;
      end else if (steer_pending_new) begin
        target_valid <= 1'b1;
        target_init <= 1'b0;
        target_cell <= steer_cell;
        need_fetch <= 1'b1;
        fetch_done <= 1'b0;
      end else if (start_first || steer_release) begin
        target_valid <= 1'b0;
        need_fetch <= 1'b0;
        fetch_done <= 1'b0;
      end else if (hold) begin
        need_fetch <= target_valid;
        fetch_done <= 1'b0;
      end else if (fetch_begin) begin
        need_fetch <= 1'b0;
      end else if (fetch_complete) begin
        fetch_done <= !need_fetch;
      end
    end
  end

  // Collect the reports of the ending dwell
  assign all_counted = part_count[0] == 3'(N_LANES) && part_count[1] == 3'(N_LANES)
                       && part_count[2] == 3'(N_LANES) && part_count[3] == 3'(N_LANES);
  assign collect_end = collect_active && ((all_counted && sums_done) || skewed || collect_age == 5'd31);
  assign complete = all_counted && sums_done && part_bad == '0 && !skewed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_active <= 1'b0;
      collect_age <= '0;
      part_bad <= '0;
      for (int k = 0; k < 4; k++) begin
        part_count[k] <= '0;
      end
    end else if (start_next) begin
      collect_active <= 1'b1;
      collect_age <= '0;
      part_bad <= '0;
      for (int k = 0; k < 4; k++) begin
        part_count[k] <= '0;
      end
    end else if (collect_end || !run_enable) begin
      collect_active <= 1'b0;
    end else if (collect_active) begin
      collect_age <= collect_age + 5'd1;
      for (int k = 0; k < 4; k++) begin
        if (started[k] && !corr_valid[k] && part_count[k] < 3'(N_LANES)) begin
          part_bad[k] <= 1'b1;
        end
        if (corr_valid[k]) begin
          if (part_count[k] != 3'd7) begin
            part_count[k] <= part_count[k] + 3'd1;
          end
          if (corr_dwell[8*k +: 8] != ending_num || corr_cell[6*k +: 6] != ending_cell
              || corr_periods[15*k +: 15] != ending_len || {1'b0, corr_lane[2*k +: 2]} != part_count[k]
              || part_count[k] >= 3'(N_LANES)) begin
            part_bad[k] <= 1'b1;
          end
        end
      end
    end
  end

  // Line up the reports of the four partitions
  // A partition reports at its own period end, so the reports can start up to three cycles apart. Each
  // partition's results pass a three-stage delay line, and once every partition has begun, the tap of each
  // partition is fixed by how long ago its report began. A wider spread marks the dwell incomplete.
  assign all_started = &(started | corr_valid);
  assign summing = collect_active && !start_next && (aligned || all_started) && !sums_done && !skewed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      aligned <= 1'b0;
      skewed <= 1'b0;
      sum_lane <= '0;
      sums_done <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        age[k] <= '0;
        tap_held[k] <= '0;
      end
    end else if (start_next) begin
      started <= '0;
      aligned <= 1'b0;
      skewed <= 1'b0;
      sum_lane <= '0;
      sums_done <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        age[k] <= '0;
      end
    end else if (collect_active) begin
      started <= started | corr_valid;
      if (!aligned) begin
        aligned <= all_started;
        for (int k = 0; k < 4; k++) begin
          tap_held[k] <= tap[k];
          if (started[k]) begin
            if (age[k] == 2'd3 && !all_started) begin
              skewed <= 1'b1;
            end
            age[k] <= age[k] + 2'd1;
          end else if (corr_valid[k]) begin
            age[k] <= 2'd1;
          end
        end
      end
      if (summing) begin
        sum_lane <= sum_lane + 2'd1;
        sums_done <= sum_lane == 2'(N_LANES - 1);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap[k] = aligned ? tap_held[k] : (started[k] ? age[k] : 2'd0);
    end
  end

  // Shift the delay lines while collecting
  mbt_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (collect_active),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    for (int k = 0; k < 4; k++) begin
      delay[k][0] <= {corr_q[40*k +: 40], corr_i[40*k +: 40]};
      delay[k][1] <= delay[k][0];
      delay[k][2] <= delay[k][1];
    end
  end

  // Add the lined-up results of one lane
  always_comb begin
    tree_sum_i = '0;
    tree_sum_q = '0;
    for (int k = 0; k < 4; k++) begin
      case (tap[k])
        2'd0: aligned_result[k] = {corr_q[40*k +: 40], corr_i[40*k +: 40]};
        2'd1: aligned_result[k] = delay[k][0];
        2'd2: aligned_result[k] = delay[k][1];
        default: aligned_result[k] = delay[k][2];
      endcase
      tree_sum_i = tree_sum_i + 42'(signed'(aligned_result[k][39:0]));
      tree_sum_q = tree_sum_q + 42'(signed'(aligned_result[k][79:40]));
    end
  end

  // Store the lane totals
  // A clock gate per lane picks the total that takes the sum of its cycle.
  for (genvar l = 0; l < 4; l++) begin : g_total
    if (l < N_LANES) begin : g_lane
      logic               total_clk;
      logic signed [41:0] total_i;
      logic signed [41:0] total_q;

      mbt_clock_gate u_gate (
        .clk         (clk),
        .enable      (summing && sum_lane == 2'(l)),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
      );

      always_ff @(posedge total_clk) begin
        total_i <= tree_sum_i;
        total_q <= tree_sum_q;
      end

      assign lane_i[42*l +: 42] = total_i;
      assign lane_q[42*l +: 42] = total_q;
    end else begin : g_unused
      assign lane_i[42*l +: 42] = '0;
      assign lane_q[42*l +: 42] = '0;
    end
  end

  // Start the monopulse ratio on a complete dwell
  assign collect_fail = collect_end && !complete && run_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mono_start <= 1'b0;
      measure_az <= 1'b0;
      measure_el <= 1'b0;
      incomplete <= 1'b0;
    end else begin
      mono_start <= collect_end && complete && run_enable;
      incomplete <= collect_fail;
      if (collect_end) begin
        measure_az <= N_LANES == 4 || !ending_num[0];
        measure_el <= N_LANES == 4 || ending_num[0];
      end
    end
  end

  // Run the filter after the ratios
  // The ratio outputs and the captured inertial sample stay put until the next dwell ends, so the filter
  // and the records read them directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_busy <= 1'b0;
      update_live <= 1'b0;
      filter_start <= 1'b0;
    end else begin
      filter_start <= mono_done && update_live && run_enable;
      if (collect_end && complete && run_enable) begin
        filter_busy <= 1'b1;
        update_live <= 1'b1;
      end else if (!run_enable) begin
        update_live <= 1'b0;
      end
      if (mono_done && !(update_live && run_enable)) begin
        filter_busy <= 1'b0;
      end else if (filter_done) begin
        filter_busy <= 1'b0;
      end
    end
  end

  // Finish the update
  assign finish = filter_done && update_live && run_enable;
  assign skip_sum = 18'(sts_skip_count) + 18'(mono_skip_az) + 18'(mono_skip_el) + 18'(filter_skips);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_update <= 1'b0;
      sts_dwell_num <= '0;
      sts_skip_count <= '0;
      sts_update_cycles <= '0;
      update_count <= '0;
    end else begin
      steer_update <= finish;
      if (start_next) begin
        update_count <= '0;
      end else if (update_count != 16'hFFFF) begin
        update_count <= update_count + 16'd1;
      end
      if (finish) begin
        sts_dwell_num <= ending_num;
        sts_skip_count <= skip_sum > 18'hFFFF ? 16'hFFFF : skip_sum[15:0];
        sts_update_cycles <= update_count;
      end
    end
  end

  // Keep the filter state of the last finished update for the registers
  // The filter works on its state in place, so a firmware read during an update must not see it.
  mbt_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_theta_az <= '0;
      state_omega_az <= '0;
      state_bias_az <= '0;
      state_theta_el <= '0;
      state_omega_el <= '0;
      state_bias_el <= '0;
    end else begin
      state_theta_az <= theta_az;
      state_omega_az <= omega_az;
      state_bias_az <= bias_az;
      state_theta_el <= theta_el;
      state_omega_el <= omega_el;
      state_bias_el <= bias_el;
    end
  end

  // Write the records of the dwell
  assign record_write = finish || collect_fail;
  assign record_addr = ending_num;
  assign beam_record = {nav_age, finish && nav_new, collect_fail, finish && (mono_skip_az || mono_skip_el || filter_skips != '0),
                        finish && mono_valid_el && !filter_angle_skipped[1],
                        finish && mono_valid_az && !filter_angle_skipped[0],
                        theta_az[27:8], theta_el[27:8]};
  assign inertial_record = {nav_az, nav_el};

  // Report status
  assign steer_flush = run_state == IDLE;
  assign sts_tracking = run_state != IDLE;
  assign sts_hold_active = hold && !fetch_busy;

endmodule
