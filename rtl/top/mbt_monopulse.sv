// Monopulse ratio
module mbt_monopulse #(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic signed [4*42-1:0] lane_i,
  input  logic signed [4*42-1:0] lane_q,
  input  logic                  measure_az,
  input  logic                  measure_el,
  input  logic [31:0]           sigma_floor,
  input  logic [31:0]           slope_az,
  input  logic [31:0]           slope_el,
  output logic                  done,
  output logic                  z_valid_az,
  output logic                  z_valid_el,
  output logic [31:0]           z_az,
  output logic [31:0]           z_el,
  output logic                  skip_az,
  output logic                  skip_el,
  output logic                  div_req,
  output logic signed [63:0]    div_num,
  output logic [31:0]           div_den,
  input  logic                  div_ack,
  input  logic [31:0]           div_quot
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SHIFT,
    SQUARE_I,
    SQUARE_Q,
    PRODUCT_I,
    PRODUCT_Q,
    CHECK,
    DIVIDE,
    SCALE_LOW,
    SCALE_MIXED_A,
    SCALE_MIXED_B,
    SCALE_HIGH,
    SATURATE
  } state_t;

  state_t             state;
  logic               axis_el;
  logic               pending_el;
  logic signed [42:0] sum_i;
  logic signed [42:0] sum_q;
  logic signed [42:0] diff_i;
  logic signed [42:0] diff_q;
  logic signed [63:0] accumulator;
  logic [31:0]        operand;
  logic signed [41:0] plus_i;
  logic signed [41:0] plus_q;
  logic signed [41:0] minus_i;
  logic signed [41:0] minus_q;
  logic [42:15]       spread;
  logic signed [16:0] factor_x;
  logic signed [16:0] factor_y;
  logic signed [33:0] product;
  logic signed [63:0] addend;
  logic [31:0]        slope;
  logic [31:0]        angle;

  // Check the lane count at elaboration
  if (N_LANES != 2 && N_LANES != 4) begin : g_lane_check
    $error("mbt_monopulse: N_LANES must be 2 or 4");
  end

  // Select the plus and minus lanes of the axis
  // With two lanes either axis uses lanes 0 and 1.
  always_comb begin
    if (N_LANES == 4 && axis_el) begin
      plus_i = lane_i[2*42 +: 42];
      plus_q = lane_q[2*42 +: 42];
      minus_i = lane_i[3*42 +: 42];
      minus_q = lane_q[3*42 +: 42];
    end else begin
      plus_i = lane_i[0 +: 42];
      plus_q = lane_q[0 +: 42];
      minus_i = lane_i[42 +: 42];
      minus_q = lane_q[42 +: 42];
    end
  end

  // Gather the magnitude bits of all four components
  assign spread = (sum_i[42:15] ^ {28{sum_i[42]}}) | (sum_q[42:15] ^ {28{sum_q[42]}}) | (diff_i[42:15] ^ {28{diff_i[42]}}) | (diff_q[42:15] ^ {28{diff_q[42]}});

  // Select the multiplier factors of each step
  always_comb begin
    factor_x = '0;
    factor_y = '0;
    case (state)
      SQUARE_I: begin
        factor_x = {sum_i[15], sum_i[15:0]};
        factor_y = {sum_i[15], sum_i[15:0]};
      end
      SQUARE_Q: begin
        factor_x = {sum_q[15], sum_q[15:0]};
        factor_y = {sum_q[15], sum_q[15:0]};
      end
      PRODUCT_I: begin
        factor_x = {diff_i[15], diff_i[15:0]};
        factor_y = {sum_i[15], sum_i[15:0]};
      end
      PRODUCT_Q: begin
        factor_x = {diff_q[15], diff_q[15:0]};
        factor_y = {sum_q[15], sum_q[15:0]};
      end
      SCALE_LOW: begin
        factor_x = {1'b0, operand[15:0]};
        factor_y = {1'b0, slope[15:0]};
      end
      SCALE_MIXED_A: begin
        factor_x = {operand[31], operand[31:16]};
        factor_y = {1'b0, slope[15:0]};
      end
      SCALE_MIXED_B: begin
        factor_x = {1'b0, operand[15:0]};
        factor_y = {slope[31], slope[31:16]};
      end
      SCALE_HIGH: begin
        factor_x = {operand[31], operand[31:16]};
        factor_y = {slope[31], slope[31:16]};
      end
      default: begin
      end
    endcase
  end

  assign product = factor_x * factor_y;

  // Place the product and the rounding term
  always_comb begin
    case (state)
      SQUARE_I: addend = 64'(product);
      SQUARE_Q: addend = accumulator + 64'(product);
      PRODUCT_I: addend = 64'(product);
      PRODUCT_Q: addend = accumulator + 64'(product);
      SCALE_LOW: addend = 64'(product) + 64'sh8000;
      SCALE_MIXED_A: addend = accumulator + (64'(product) <<< 16);
      SCALE_MIXED_B: addend = accumulator + (64'(product) <<< 16);
      SCALE_HIGH: addend = accumulator + (64'(product) <<< 32);
      default: addend = accumulator;
    endcase
  end

  // Register the axis's slope beside the multiplier
  // The slope registers sit with the register file, far from here. Both are static while a step runs, and the axis
  // is chosen many cycles before the first SCALE state, so the copy is always current when it is used.
  always_ff @(posedge clk) begin
    slope <= axis_el ? slope_el : slope_az;
  end

  // Saturate the scaled ratio
  always_comb begin
    if (accumulator[63:47] == '0 || accumulator[63:47] == '1) begin
      angle = accumulator[47:16];
    end else if (accumulator[63]) begin
      angle = 32'h8000_0000;
    end else begin
      angle = 32'h7FFF_FFFF;
    end
  end

  assign div_num = {accumulator[47:0], 16'b0};
  assign div_den = operand;

  // Sequence both axes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis_el <= 1'b0;
      pending_el <= 1'b0;
      done <= 1'b0;
      z_valid_az <= 1'b0;
      z_valid_el <= 1'b0;
      z_az <= '0;
      z_el <= '0;
      skip_az <= 1'b0;
      skip_el <= 1'b0;
      div_req <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      diff_i <= '0;
      diff_q <= '0;
      accumulator <= '0;
      operand <= '0;
    end else begin
      done <= 1'b0;
      accumulator <= addend;
      case (state)
        IDLE: begin
          if (start) begin
            z_valid_az <= 1'b0;
            z_valid_el <= 1'b0;
            skip_az <= 1'b0;
            skip_el <= 1'b0;
            if (measure_az || measure_el) begin
              axis_el <= !measure_az;
              pending_el <= measure_az && measure_el;
              state <= LOAD;
            end else begin
              done <= 1'b1;
            end
          end
        end

        LOAD: begin
          sum_i <= plus_i + minus_i;
          sum_q <= plus_q + minus_q;
          diff_i <= plus_i - minus_i;
          diff_q <= plus_q - minus_q;
          state <= SHIFT;
        end

        // Shift by eight while that still leaves more than 16 bits, else by one
        SHIFT: begin
          if (spread[42:23] != '0) begin
            sum_i <= sum_i >>> 8;
            sum_q <= sum_q >>> 8;
            diff_i <= diff_i >>> 8;
            diff_q <= diff_q >>> 8;
          end else if (spread[22:15] != '0) begin
            sum_i <= sum_i >>> 1;
            sum_q <= sum_q >>> 1;
            diff_i <= diff_i >>> 1;
            diff_q <= diff_q >>> 1;
          end else begin
            state <= SQUARE_I;
          end
        end

        SQUARE_I: begin
          state <= SQUARE_Q;
        end

        SQUARE_Q: begin
          state <= PRODUCT_I;
        end

        PRODUCT_I: begin
          operand <= accumulator[31:0];
          state <= PRODUCT_Q;
        end

        PRODUCT_Q: begin
          state <= CHECK;
        end

        // Skip the axis on a zero or weak sum beam
        CHECK: begin
          if (operand == '0 || operand < sigma_floor) begin
            if (axis_el) begin
              skip_el <= 1'b1;
            end else begin
              skip_az <= 1'b1;
            end
            if (pending_el) begin
              axis_el <= 1'b1;
              pending_el <= 1'b0;
              state <= LOAD;
            end else begin
              done <= 1'b1;
              state <= IDLE;
            end
          end else begin
            div_req <= 1'b1;
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (div_ack) begin
            div_req <= 1'b0;
            operand <= div_quot;
            state <= SCALE_LOW;
          end
        end

        SCALE_LOW: begin
          state <= SCALE_MIXED_A;
        end

        SCALE_MIXED_A: begin
          state <= SCALE_MIXED_B;
        end

        SCALE_MIXED_B: begin
          state <= SCALE_HIGH;
        end

        SCALE_HIGH: begin
          state <= SATURATE;
        end

        default: begin
          if (axis_el) begin
            z_el <= angle;
            z_valid_el <= 1'b1;
          end else begin
            z_az <= angle;
            z_valid_az <= 1'b1;
          end
          if (pending_el) begin
            axis_el <= 1'b1;
            pending_el <= 1'b0;
            state <= LOAD;
          end else begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
