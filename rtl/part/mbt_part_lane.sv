// Offset correlator lane
module mbt_part_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic signed [16:0] despread_i,
  input  logic signed [16:0] despread_q,
  input  logic [11:0]        weight,
  input  logic               product_accumulate,
  input  logic [1:0]         product_index,
  input  logic               drain_step,
  input  logic [1:0]         drain_index,
  input  logic               drain_first,
  input  logic [3:0]          live,
  input  logic [4:0]         hist_shift,
  output logic [7:0]         history_i,
  output logic [7:0]         history_q,
  output logic signed [39:0] sum_i,
  output logic signed [39:0] sum_q
);

  logic signed [5:0]  weight_i;
  logic signed [5:0]  weight_q;
  logic signed [21:0] cross_ii;
  logic signed [21:0] cross_qq;
  logic signed [21:0] cross_iq;
  logic signed [21:0] cross_qi;
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;
  wire  [3:0][37:0]   stored_i;
  wire  [3:0][37:0]   stored_q;
  logic signed [37:0] selected_i;
  logic signed [37:0] selected_q;
  logic signed [37:0] base_i;
  logic signed [37:0] base_q;
  logic signed [37:0] total_i;
  logic signed [37:0] total_q;
  logic [7:0]         scaled_i;
  logic [7:0]         scaled_q;
  logic [36:7]        above;
  logic               overflow_i;
  logic               overflow_q;
  logic               sum_clk;

  assign weight_i = weight[5:0];
  assign weight_q = weight[11:6];

  // Multiply, first half
  always_ff @(posedge clk) begin
    cross_ii <= 22'(despread_i) * 22'(weight_i);
    cross_qq <= 22'(despread_q) * 22'(weight_q);
    cross_iq <= 22'(despread_i) * 22'(weight_q);
    cross_qi <= 22'(despread_q) * 22'(weight_i);
  end

  // Multiply, second half
  always_ff @(posedge clk) begin
    product_i <= 23'(cross_ii) - 23'(cross_qq);
    product_q <= 23'(cross_iq) + 23'(cross_qi);
  end

  // Read the subarray in turn
  // Only one sample reaches the accumulators in a cycle, so one adder serves the four subarrays. A subarray without samples in the dwell reads as zero.
  assign selected_i = live[drain_index] ? stored_i[drain_index] : '0;
  assign selected_q = live[drain_index] ? stored_q[drain_index] : '0;

  // Accumulate
  // A sample of the new dwell that meets the drain of its subarray starts from zero.
  assign base_i = drain_step ? '0 : selected_i;
  assign base_q = drain_step ? '0 : selected_q;
  assign total_i = base_i + 38'(product_i);
  assign total_q = base_q + 38'(product_q);

  for (genvar j = 0; j < 4; j++) begin : g_subarray
    logic               accumulator_clk;
    logic signed [37:0] accumulator_i;
    logic signed [37:0] accumulator_q;

    mbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_accumulate && product_index == j),
      .test_enable (test_enable),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end

    assign stored_i[j] = accumulator_i;
    assign stored_q[j] = accumulator_q;
  end

  // Scale the drained subarray for the history
  // The byte saturates when any bit above it differs from the sign.
  for (genvar k = 7; k < 37; k++) begin : g_mask
    assign above[k] = k >= 32'(hist_shift) + 7;
  end

  assign scaled_i = 8'(selected_i >>> hist_shift);
  assign scaled_q = 8'(selected_q >>> hist_shift);
  assign overflow_i = |((selected_i[36:7] ^ {30{selected_i[37]}}) & above[36:7]);
  assign overflow_q = |((selected_q[36:7] ^ {30{selected_q[37]}}) & above[36:7]);
  assign history_i = overflow_i ? {selected_i[37], {7{!selected_i[37]}}} : scaled_i;
  assign history_q = overflow_q ? {selected_q[37], {7{!selected_q[37]}}} : scaled_q;

  // Sum over the four subarrays
  mbt_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (drain_step),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (drain_first) begin
      sum_i <= 40'(selected_i);
      sum_q <= 40'(selected_q);
    end else begin
      sum_i <= sum_i + 40'(selected_i);
      sum_q <= sum_q + 40'(selected_q);
    end
  end

endmodule
