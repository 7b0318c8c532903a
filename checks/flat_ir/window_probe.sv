// Peak window probe
`timescale 1ns/1ps

module window_probe;

  real start_ns;
  real end_ns;
  real margin_ns = 2000.0;
  bit  armed;

  longint cycle;
  int     cycles;
  int     first_cycle = -1;
  int     last_cycle;
  int     all_parts;
  int     all_parts_first = -1;
  int     all_parts_last = -1;
  int     subarrays_seen;
  int     full_periods;
  int     monopulse_busy;
  int     kalman_busy;
  int     kalman_first = -1;
  int     kalman_last = -1;
  int     table_writes [4];
  int     axi_writes;
  int     sram_reads [10];
  int     sram_writes [10];
  int     sram_bist [10];
  logic [15:0] period_seen;

  string  sram_names [10] = '{"u_part0.u_table", "u_part0.u_history_sram", "u_part1.u_table", "u_part1.u_history_sram",
                              "u_part2.u_table", "u_part2.u_history_sram", "u_part3.u_table", "u_part3.u_history_sram",
                              "u_records.u_beam_state", "u_records.u_inertial"};

  logic [3:0] accumulate;
  logic [1:0] index [4];
  logic [9:0] men;
  logic [9:0] wen;
  logic [9:0] ren;
  logic [9:0] bist_men;
  logic       kalman;
  logic       monopulse;
  logic [3:0] last_accumulate = '0;
  logic       last_kalman = 1'b0;
  logic       last_monopulse = 1'b0;

  // Gather the RTL signals of interest
  assign accumulate = {mbt_tb.dut.u_part3.u_input.product_accumulate, mbt_tb.dut.u_part2.u_input.product_accumulate,
                       mbt_tb.dut.u_part1.u_input.product_accumulate, mbt_tb.dut.u_part0.u_input.product_accumulate};
  assign index[0] = mbt_tb.dut.u_part0.u_input.product_index;
  assign index[1] = mbt_tb.dut.u_part1.u_input.product_index;
  assign index[2] = mbt_tb.dut.u_part2.u_input.product_index;
  assign index[3] = mbt_tb.dut.u_part3.u_input.product_index;
  assign kalman = mbt_tb.dut.u_kalman.busy;
  assign monopulse = mbt_tb.dut.u_monopulse.state != 0;
  assign men = {mbt_tb.dut.u_records.u_inertial.men, mbt_tb.dut.u_records.u_beam_state.men,
                mbt_tb.dut.u_part3.u_history_sram.men, mbt_tb.dut.u_part3.u_table.men,
                mbt_tb.dut.u_part2.u_history_sram.men, mbt_tb.dut.u_part2.u_table.men,
                mbt_tb.dut.u_part1.u_history_sram.men, mbt_tb.dut.u_part1.u_table.men,
                mbt_tb.dut.u_part0.u_history_sram.men, mbt_tb.dut.u_part0.u_table.men};
  assign wen = {mbt_tb.dut.u_records.u_inertial.wen, mbt_tb.dut.u_records.u_beam_state.wen,
                mbt_tb.dut.u_part3.u_history_sram.wen, mbt_tb.dut.u_part3.u_table.wen,
                mbt_tb.dut.u_part2.u_history_sram.wen, mbt_tb.dut.u_part2.u_table.wen,
                mbt_tb.dut.u_part1.u_history_sram.wen, mbt_tb.dut.u_part1.u_table.wen,
                mbt_tb.dut.u_part0.u_history_sram.wen, mbt_tb.dut.u_part0.u_table.wen};
  assign ren = {mbt_tb.dut.u_records.u_inertial.ren, mbt_tb.dut.u_records.u_beam_state.ren,
                mbt_tb.dut.u_part3.u_history_sram.ren, mbt_tb.dut.u_part3.u_table.ren,
                mbt_tb.dut.u_part2.u_history_sram.ren, mbt_tb.dut.u_part2.u_table.ren,
                mbt_tb.dut.u_part1.u_history_sram.ren, mbt_tb.dut.u_part1.u_table.ren,
                mbt_tb.dut.u_part0.u_history_sram.ren, mbt_tb.dut.u_part0.u_table.ren};
  assign bist_men = {mbt_tb.dut.u_records.u_inertial.bist_men, mbt_tb.dut.u_records.u_beam_state.bist_men,
                     mbt_tb.dut.u_part3.u_history_sram.bist_men, mbt_tb.dut.u_part3.u_table.bist_men,
                     mbt_tb.dut.u_part2.u_history_sram.bist_men, mbt_tb.dut.u_part2.u_table.bist_men,
                     mbt_tb.dut.u_part1.u_history_sram.bist_men, mbt_tb.dut.u_part1.u_table.bist_men,
                     mbt_tb.dut.u_part0.u_history_sram.bist_men, mbt_tb.dut.u_part0.u_table.bist_men};

  initial begin
    armed = $value$plusargs("probe_start_ns=%f", start_ns) && $value$plusargs("probe_end_ns=%f", end_ns);
    if (!armed) $display("window_probe: no window given");
    void'($value$plusargs("probe_margin_ns=%f", margin_ns));
  end

  // Print every change near the window
  always @(posedge mbt_tb.clk) begin
    cycle <= cycle + 1;
    if (armed && $realtime >= start_ns - margin_ns && $realtime <= end_ns + margin_ns) begin
      if (accumulate != last_accumulate)
        $display("window_probe: change %0.1f ns cycle %0d partitions accumulating %b", $realtime, cycle, accumulate);
      if (kalman != last_kalman)
        $display("window_probe: change %0.1f ns cycle %0d kalman busy %b", $realtime, cycle, kalman);
      if (monopulse != last_monopulse)
        $display("window_probe: change %0.1f ns cycle %0d monopulse busy %b", $realtime, cycle, monopulse);
      for (int s = 0; s < 10; s++) begin
        if (men[s] || bist_men[s])
          $display("window_probe: access %0.1f ns cycle %0d %s men %b wen %b ren %b bist_men %b", $realtime, cycle,
                   sram_names[s], men[s], wen[s], ren[s], bist_men[s]);
      end
      last_accumulate <= accumulate;
      last_kalman <= kalman;
      last_monopulse <= monopulse;
    end
  end

  // Count inside the window
  always @(posedge mbt_tb.clk) begin
    if (armed && $realtime >= start_ns && $realtime < end_ns) begin
      if (first_cycle < 0) first_cycle = int'(cycle);
      last_cycle = int'(cycle);
      cycles++;
      if (&accumulate) begin
        all_parts++;
        if (all_parts_first < 0) all_parts_first = int'(cycle);
        all_parts_last = int'(cycle);
      end
      for (int p = 0; p < 4; p++) if (accumulate[p]) period_seen[4 * p + index[p]] = 1'b1;
      if (index[0] == 2'd3) begin
        if (&period_seen) full_periods++;
        period_seen = '0;
      end
      if (monopulse) monopulse_busy++;
      if (kalman) begin
        kalman_busy++;
        if (kalman_first < 0) kalman_first = int'(cycle);
        kalman_last = int'(cycle);
      end
      for (int s = 0; s < 10; s++) begin
        if (men[s] && wen[s]) sram_writes[s]++;
        if (men[s] && ren[s]) sram_reads[s]++;
        if (bist_men[s]) sram_bist[s]++;
      end
    end
  end

  always @(posedge mbt_tb.aclk) begin
    if (armed && $realtime >= start_ns && $realtime < end_ns && mbt_tb.s_axi_awvalid && mbt_tb.s_axi_awready)
      axi_writes++;
  end

  // Report once the window has passed
  initial begin
    wait (armed);
    #(end_ns + 1.0);
    $display("window_probe: window %0.1f ns to %0.1f ns, clk cycles %0d to %0d (%0d cycles)", start_ns, end_ns,
             first_cycle, last_cycle, cycles);
    $display("window_probe: all four partitions accumulate in %0d of %0d cycles (cycles %0d to %0d), %0d whole periods with all 16 subarrays",
             all_parts, cycles, all_parts_first, all_parts_last, full_periods);
    $display("window_probe: monopulse busy in %0d cycles, kalman busy in %0d cycles (cycles %0d to %0d)", monopulse_busy,
             kalman_busy, kalman_first, kalman_last);
    $display("window_probe: %0d AXI writes accepted", axi_writes);
    for (int s = 0; s < 10; s++)
      $display("window_probe: sram %s %0d reads %0d writes %0d BIST accesses in %0d cycles", sram_names[s],
               sram_reads[s], sram_writes[s], sram_bist[s], cycles);
  end

endmodule

bind mbt_tb window_probe probe();
