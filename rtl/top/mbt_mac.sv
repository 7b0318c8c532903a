// Filter multiply-add engine
module mbt_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        issue,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic        subtract,
  output logic [31:0] result
);

  // Fold the sign extensions of the sixteen Booth rows and of the addend row into one constant, modulo 2^64
  localparam logic [63:0] SIGN_CONSTANT = 64'h0 - 64'h5555_5555_0000_0000 - 64'h0000_8000_0000_0000;

  logic        operand_clk;
  logic        tree_clk;
  logic        tree_valid;
  logic [15:0] negate;
  logic [15:0] single;
  logic [15:0] double;
  logic [31:0] a_reg;
  logic [15:0] negate_reg;
  logic [15:0] single_reg;
  logic [15:0] double_reg;
  logic [31:0] c_reg;
  logic        subtract_reg;
  logic [63:0] rows [18];
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic        low_carry;
  logic [47:0] sum_reg;
  logic [47:0] carry_reg;
  logic        low_carry_reg;
  logic [47:0] total;

  // Add three rows without carry propagation
  function automatic logic [127:0] compress(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    logic [63:0] sum;
    logic [63:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Gate the operand and tree registers
  mbt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  mbt_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= issue;
    end
  end

  // Recode the multiplier into radix-4 Booth digits
  // A subtraction negates every digit, which enters the product into the tree already negated.
  always_comb begin
    logic [2:0] digit;
    for (int j = 0; j < 16; j++) begin
      digit = (j == 0) ? {operand_b[1:0], 1'b0} : operand_b[2*j+1 -: 3];
      negate[j] = digit[2] ^ subtract;
      single[j] = digit[1] ^ digit[0];
      double[j] = digit == 3'b100 || digit == 3'b011;
    end
  end

  // Register the operands
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= '0;
      negate_reg <= '0;
      single_reg <= '0;
      double_reg <= '0;
      c_reg <= '0;
      subtract_reg <= 1'b0;
    end else begin
      a_reg <= operand_a;
      negate_reg <= negate;
      single_reg <= single;
      double_reg <= double;
      c_reg <= operand_c;
      subtract_reg <= subtract;
    end
  end

  // Form the Booth rows and reduce them to two
  always_comb begin
    logic [32:0] selected;
    logic [32:0] row;
    logic [63:0] negate_bits;

    negate_bits = '0;
    for (int j = 0; j < 16; j++) begin
      if (single_reg[j]) begin
        selected = {a_reg[31], a_reg};
      end else if (double_reg[j]) begin
        selected = {a_reg, 1'b0};
      end else begin
        selected = '0;
      end
      row = selected ^ {33{negate_reg[j]}};
      rows[j] = {31'b0, ~row[32], row[31:0]} << (2 * j);
      negate_bits[2*j] = negate_reg[j];
    end

    // Place the addend at bit 16 above the rounding term
    // The term is 2^15 for an addition and 2^15 - 1 for a subtraction, which rounds the negated product as the difference requires.
    rows[16] = {16'b0, ~c_reg[31], c_reg[30:0], ~subtract_reg, {15{subtract_reg}}};
    rows[17] = SIGN_CONSTANT | negate_bits;

    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end

    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];
    level3[5] = level2[7];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // Keep only the carry out of the sixteen fraction bits
  assign low_carry = level6[0][15:0] > ~level6[1][15:0];

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_reg <= '0;
      carry_reg <= '0;
      low_carry_reg <= 1'b0;
    end else begin
      sum_reg <= level6[0][63:16];
      carry_reg <= level6[1][63:16];
      low_carry_reg <= low_carry;
    end
  end

  // Add the two rows and saturate
  assign total = sum_reg + carry_reg + {47'b0, low_carry_reg};

  always_comb begin
    if (total[47:31] == '0 || total[47:31] == '1) begin
      result = total[31:0];
    end else if (total[47]) begin
      result = 32'h8000_0000;
    end else begin
      result = 32'h7FFF_FFFF;
    end
  end

endmodule
