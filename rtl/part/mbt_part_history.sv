// Dwell-end drain, history writes and lane reports
module mbt_part_history #(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,
  input  logic                  product_accumulate,
  input  logic [1:0]            product_index,
  input  logic                  product_last,
  input  logic                  product_report,
  input  logic                  dwell_end,
  input  logic [7:0]            ending_dwell,
  input  logic [14:0]           ending_periods,
  input  logic [5:0]            active_cell,
  input  logic [N_LANES*16-1:0] lane_history,
  input  logic [N_LANES*40-1:0] lane_sum_i,
  input  logic [N_LANES*40-1:0] lane_sum_q,
  output logic                  drain_step,
  output logic [1:0]            drain_index,
  output logic                  drain_first,
  output logic [3:0]            live,
  output logic                  history_write,
  output logic [7:0]            history_address,
  output logic [63:0]           history_data,
  output logic                  corr_valid,
  output logic [1:0]            corr_lane,
  output logic [39:0]           corr_i,
  output logic [39:0]           corr_q,
  output logic [7:0]            corr_dwell,
  output logic [14:0]           corr_periods,
  output logic [5:0]            corr_cell
);

  logic [3:0] drain_pending;
  logic [3:0] drain_left;
  logic [1:0] lowest_pending;
  logic       blocked;
  logic       reporting;
  logic       report_start;
  logic       report_busy;
  logic [1:0] report_lane;
  logic       report_clk;
  logic       end_clk;

  // Pick the subarray to drain
  // The lanes read one subarray a cycle. A sample of the new dwell for a subarray still to be drained is drained in the cycle that restarts it, and one for a drained subarray holds the drain back a cycle.
  always_comb begin
    if (drain_pending[0]) begin
      lowest_pending = 2'd0;
    end else if (drain_pending[1]) begin
      lowest_pending = 2'd1;
    end else if (drain_pending[2]) begin
      lowest_pending = 2'd2;
    end else begin
      lowest_pending = 2'd3;
    end
  end

  assign drain_index = product_accumulate ? product_index : lowest_pending;
  assign blocked = product_accumulate && !drain_pending[product_index];
  assign drain_step = |drain_pending && !blocked;
  assign drain_first = &drain_pending;
  assign drain_left = drain_step ? drain_pending & ~(4'd1 << drain_index) : drain_pending;

  // Drain the four subarrays after the last sample of a dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= '0;
      reporting <= 1'b0;
    end else if (product_last) begin
      drain_pending <= 4'b1111;
      reporting <= product_report && !hold;
    end else begin
      drain_pending <= drain_left;
      if (hold) begin
        reporting <= 1'b0;
      end
    end
  end

  // Mark the subarrays that hold samples of the dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (product_accumulate && product_index == 2'(j)) begin
          live[j] <= 1'b1;
        end else if (drain_step && drain_index == 2'(j)) begin
          live[j] <= 1'b0;
        end
      end
    end
  end

  // Write each drained subarray to the history
  assign history_write = drain_step && reporting && !hold;
  assign history_address = {corr_dwell[5:0], drain_index};
  assign history_data = 64'(lane_history);

  // Step through the lanes
  assign report_start = drain_step && drain_left == '0 && reporting && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_busy <= 1'b0;
      report_lane <= '0;
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= report_busy && !hold;
      if (hold) begin
        report_busy <= 1'b0;
      end else if (report_start) begin
        report_busy <= 1'b1;
        report_lane <= '0;
      end else if (report_busy) begin
        report_busy <= report_lane != 2'(N_LANES - 1);
        report_lane <= report_lane + 2'd1;
      end
    end
  end

  // Present one lane sum a cycle
  mbt_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_busy),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_lane <= '0;
      corr_i <= '0;
      corr_q <= '0;
    end else begin
      corr_lane <= report_lane;
      corr_i <= lane_sum_i[report_lane * 40 +: 40];
      corr_q <= lane_sum_q[report_lane * 40 +: 40];
    end
  end

  // Keep the ending dwell's number, periods and cell
  mbt_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (dwell_end),
    .test_enable (test_enable),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_dwell <= '0;
      corr_periods <= '0;
      corr_cell <= '0;
    end else begin
      corr_dwell <= ending_dwell;
      corr_periods <= ending_periods;
      corr_cell <= active_cell;
    end
  end

endmodule
