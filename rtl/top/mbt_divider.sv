// Sequential signed divider
module mbt_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        cancel,
  input  logic [63:0] numerator,
  input  logic [31:0] denominator,
  output logic        ready,
  output logic        done,
  output logic [31:0] quotient
);

  typedef enum logic [2:0] {
    IDLE,
    ABSOLUTE,
    NORMALIZE,
    ITERATE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        data_clk;
  logic        negative;
  logic        overflow;
  logic [63:0] remainder;
  logic [31:0] divisor;
  logic [4:0]  leading_zeros;
  logic [63:0] magnitude;
  logic [32:0] trial;
  logic [31:0] count;
  logic [31:0] saturated;

  assign ready = (state == IDLE) && !done;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (cancel) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start && ready) begin
              state <= ABSOLUTE;
            end
          end
          ABSOLUTE: begin
            state <= NORMALIZE;
          end
          NORMALIZE: begin
            step <= '0;
            state <= remainder[63:32] >= divisor ? FINISH : ITERATE;
          end
          ITERATE: begin
            step <= step + 5'd1;
            if (step == 5'd31) begin
              state <= FINISH;
            end
          end
          default: begin
            done <= 1'b1;
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Gate the data registers while idle
  mbt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start || state != IDLE),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Count the divisor's leading zeros
  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (divisor[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  assign magnitude = negative ? 64'd0 - remainder : remainder;
  assign trial = remainder[63:31] - {1'b0, divisor};
  assign count = remainder[31:0];

  // Saturate the quotient to 32 signed bits
  always_comb begin
    if (negative) begin
      saturated = overflow || count[31] ? 32'h8000_0000 : 32'd0 - count;
    end else begin
      saturated = overflow || count[31] ? 32'h7FFF_FFFF : count;
    end
  end

  // Take the magnitude, normalize, then subtract once per quotient bit
  // Test for overflow on the unshifted operands. Dividend bits that the normalizing shift pushes out are then covered by the test.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      overflow <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else begin
      case (state)
        IDLE: begin
          negative <= numerator[63];
          remainder <= numerator;
          divisor <= denominator;
        end
        ABSOLUTE: begin
          remainder <= magnitude;
        end
        NORMALIZE: begin
          overflow <= remainder[63:32] >= divisor;
          remainder <= remainder << leading_zeros;
          divisor <= divisor << leading_zeros;
        end
        ITERATE: begin
          if (!trial[32]) begin
            remainder <= {trial[31:0], remainder[30:0], 1'b1};
          end else begin
            remainder <= {remainder[62:0], 1'b0};
          end
        end
        default: begin
          quotient <= saturated;
        end
      endcase
    end
  end

endmodule
