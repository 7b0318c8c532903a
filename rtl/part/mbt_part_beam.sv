// Combine multiply and period sum
module mbt_part_beam (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] despread_i,
  input  logic signed [16:0] despread_q,
  input  logic [11:0]        weight,
  input  logic               product_valid,
  input  logic               product_first,
  input  logic               product_complete,
  output logic signed [24:0] psum_i,
  output logic signed [24:0] psum_q,
  output logic               psum_valid
);

  logic signed [5:0]  weight_i;
  logic signed [5:0]  weight_q;
  logic signed [21:0] cross_ii;
  logic signed [21:0] cross_qq;
  logic signed [21:0] cross_iq;
  logic signed [21:0] cross_qi;
  logic signed [22:0] product_i;
  logic signed [22:0] product_q;
  logic signed [23:0] partial_i;
  logic signed [23:0] partial_q;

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

  // Sum the first three subarrays of the period
  always_ff @(posedge clk) begin
    if (product_valid && product_first) begin
      partial_i <= 24'(product_i);
      partial_q <= 24'(product_q);
    end else if (product_valid) begin
      partial_i <= partial_i + 24'(product_i);
      partial_q <= partial_q + 24'(product_q);
    end
  end

  // Present the period sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_i <= '0;
      psum_q <= '0;
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= product_complete;
      if (product_complete) begin
        psum_i <= 25'(partial_i) + 25'(product_i);
        psum_q <= 25'(partial_q) + 25'(product_q);
      end
    end
  end

endmodule
