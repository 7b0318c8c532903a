// Beam combiner
module mbt_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  psum_valid,
  input  logic [99:0] psum_i,
  input  logic [99:0] psum_q,
  output logic [15:0] beam_i,
  output logic [15:0] beam_q,
  output logic        beam_valid,
  output logic        drop
);

  logic [3:0]         column_valid;
  logic [99:0]        column_i;
  logic [99:0]        column_q;
  logic               sum_valid;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [26:0] add_i;
  logic signed [26:0] add_q;
  logic               round_valid;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic [15:0]        round_i;
  logic [15:0]        round_q;

  // Register 6, beside the partition column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= psum_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_i <= psum_i;
    column_q <= psum_q;
  end

  // Add the four partial sums
  always_comb begin
    add_i = '0;
    add_q = '0;
    for (int k = 0; k < 4; k++) begin
      add_i = add_i + 27'(signed'(column_i[25*k +: 25]));
      add_q = add_q + 27'(signed'(column_q[25*k +: 25]));
    end
  end

  // Register 7, drop a period whose valids do not coincide
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      sum_valid <= &column_valid;
      drop <= |column_valid && !(&column_valid);
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= add_i;
    sum_q <= add_q;
  end

  // Round to 16 bits and saturate
  assign scaled_i = 19'((sum_i + 27'sd128) >>> 8);
  assign scaled_q = 19'((sum_q + 27'sd128) >>> 8);

  // Register 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_i <= saturate(scaled_i);
    round_q <= saturate(scaled_q);
  end

  // Register 9, at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_i <= '0;
      beam_q <= '0;
    end else begin
      beam_valid <= round_valid;
      if (round_valid) begin
        beam_i <= round_i;
        beam_q <= round_q;
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
