// Sample input and dwell control
module mbt_part_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        smp_i,
  input  logic [15:0]        smp_q,
  input  logic [1:0]         smp_idx,
  input  logic               smp_valid,
  input  logic               smp_chip,
  input  logic               dwell_run,
  input  logic               dwell_start,
  input  logic [7:0]         dwell_num,
  input  logic               dwell_swap,
  input  logic               dwell_blank,
  input  logic               hold,
  input  logic               error_clear,
  output logic [1:0]         sample_index,
  output logic               dwell_odd,
  output logic               dwell_end,
  output logic               swap_request,
  output logic [7:0]         ending_dwell,
  output logic [14:0]        ending_periods,
  output logic signed [16:0] despread_i,
  output logic signed [16:0] despread_q,
  output logic               product_valid,
  output logic [1:0]         product_index,
  output logic               product_first,
  output logic               product_complete,
  output logic               product_accumulate,
  output logic               product_last,
  output logic               product_report,
  output logic               index_error
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_valid;
  logic               sample_chip;
  logic               sample_blank;
  logic               sample_run;
  logic               sample_start;
  logic [7:0]         sample_num;
  logic               sample_swap;

  logic        stop;
  logic [1:0]  expected_index;
  logic        period_run;
  logic        in_order;
  logic        period_complete;
  logic        start_pending;
  logic [7:0]  pending_num;
  logic        pending_swap;
  logic        swap_owed;
  logic        swap_due;
  logic [7:0]  current_dwell;
  logic        in_dwell;
  logic [14:0] period_count;
  logic [14:0] period_count_next;

  logic       despread_valid;
  logic [1:0] despread_index;
  logic       despread_first;
  logic       despread_complete;
  logic       despread_accumulate;
  logic       despread_last;
  logic       despread_report;

  logic       multiply_valid;
  logic [1:0] multiply_index;
  logic       multiply_first;
  logic       multiply_complete;
  logic       multiply_accumulate;
  logic       multiply_last;
  logic       multiply_report;

  // Register the west port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_run <= 1'b0;
      sample_start <= 1'b0;
      sample_index <= '0;
      sample_chip <= 1'b0;
      sample_blank <= 1'b0;
      sample_num <= '0;
      sample_swap <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_run <= dwell_run;
      sample_start <= dwell_start;
      sample_index <= smp_idx;
      sample_chip <= smp_chip;
      sample_blank <= dwell_blank;
      sample_num <= dwell_num;
      sample_swap <= dwell_swap;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Check the subarray order
  assign in_order = sample_index == expected_index;
  assign period_complete = sample_valid && sample_index == 2'd3 && in_order && period_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_index <= '0;
      period_run <= 1'b0;
      index_error <= 1'b0;
    end else begin
      if (sample_valid) begin
        expected_index <= sample_index + 2'd1;
        period_run <= sample_index == 2'd0 || (period_run && in_order);
      end
      if (sample_valid && !in_order) begin
        index_error <= 1'b1;
      end else if (error_clear) begin
        index_error <= 1'b0;
      end
    end
  end

  // Abandon the dwell while tracking is off or BIST holds the partition
  assign stop = hold || !sample_run;

  // End the dwell at the first period completed after a start
  assign dwell_end = period_complete && (sample_start || start_pending) && !stop;

  // Keep a swap through a stop
  // The top releases a steering batch with the dwell start that swaps to its cell, so a swap already on its way when
  // tracking stops is still made at the next period end, though the dwell itself is abandoned.
  assign swap_due = swap_owed || (sample_start && sample_swap) || (start_pending && pending_swap);
  assign swap_request = (dwell_end && (sample_start ? sample_swap : pending_swap)) || (stop && period_complete && swap_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pending_num <= '0;
      pending_swap <= 1'b0;
      current_dwell <= '0;
      in_dwell <= 1'b0;
    end else if (stop) begin
      start_pending <= 1'b0;
      in_dwell <= 1'b0;
    end else if (dwell_end) begin
      start_pending <= 1'b0;
      current_dwell <= sample_start ? sample_num : pending_num;
      in_dwell <= 1'b1;
    end else if (sample_start) begin
      start_pending <= 1'b1;
      pending_num <= sample_num;
      pending_swap <= sample_swap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_owed <= 1'b0;
    end else begin
      swap_owed <= stop && swap_due && !period_complete;
    end
  end

  assign dwell_odd = current_dwell[0];
  assign ending_dwell = current_dwell;

  // Count completed periods
  assign period_count_next = &period_count ? period_count : period_count + 15'd1;
  assign ending_periods = period_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (dwell_end) begin
      period_count <= '0;
    end else if (period_complete) begin
      period_count <= period_count_next;
    end
  end

  // Despread
  // The chip is applied in 17 bits so that -32768 negates exactly.
  always_ff @(posedge clk) begin
    despread_i <= sample_chip ? -17'(sample_i) : 17'(sample_i);
    despread_q <= sample_chip ? -17'(sample_q) : 17'(sample_q);
  end

  // Carry the sample flags along the multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_valid <= 1'b0;
      despread_index <= '0;
      despread_first <= 1'b0;
      despread_complete <= 1'b0;
      despread_accumulate <= 1'b0;
      despread_last <= 1'b0;
      despread_report <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_index <= '0;
      multiply_first <= 1'b0;
      multiply_complete <= 1'b0;
      multiply_accumulate <= 1'b0;
      multiply_last <= 1'b0;
      multiply_report <= 1'b0;
      product_valid <= 1'b0;
      product_index <= '0;
      product_first <= 1'b0;
      product_complete <= 1'b0;
      product_accumulate <= 1'b0;
      product_last <= 1'b0;
      product_report <= 1'b0;
    end else begin
      despread_valid <= sample_valid;
      despread_index <= sample_index;
      despread_first <= sample_valid && sample_index == 2'd0;
      despread_complete <= period_complete;
      despread_accumulate <= sample_valid && in_dwell && !sample_blank && !stop;
      despread_last <= dwell_end;
      despread_report <= dwell_end && in_dwell;
      multiply_valid <= despread_valid;
      multiply_index <= despread_index;
      multiply_first <= despread_first;
      multiply_complete <= despread_complete;
      multiply_accumulate <= despread_accumulate;
      multiply_last <= despread_last;
      multiply_report <= despread_report;
      product_valid <= multiply_valid;
      product_index <= multiply_index;
      product_first <= multiply_first;
      product_complete <= multiply_complete;
      product_accumulate <= multiply_accumulate;
      product_last <= multiply_last;
      product_report <= multiply_report;
    end
  end

endmodule
