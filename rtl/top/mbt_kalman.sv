// Kalman filter of both axes
module mbt_kalman (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               init,
  input  logic [31:0]        p0_theta,
  input  logic [31:0]        p0_omega,
  input  logic [31:0]        p0_bias,
  input  logic [31:0]        dt,
  input  logic [31:0]        q_theta,
  input  logic [31:0]        q_omega,
  input  logic [31:0]        q_bias,
  input  logic [31:0]        r_angle,
  input  logic [31:0]        r_rate,
  input  logic               start,
  input  logic               angle_az,
  input  logic               angle_el,
  input  logic [31:0]        z_az,
  input  logic [31:0]        z_el,
  input  logic               rate,
  input  logic [23:0]        nav_az,
  input  logic [23:0]        nav_el,
  output logic               busy,
  output logic               done,
  output logic [2:0]         skip_count,
  output logic [1:0]         angle_skipped,
  output logic [31:0]        theta_az,
  output logic [31:0]        omega_az,
  output logic [31:0]        bias_az,
  output logic [31:0]        theta_el,
  output logic [31:0]        omega_el,
  output logic [31:0]        bias_el,
  input  logic               mono_div_req,
  input  logic signed [63:0] mono_div_num,
  input  logic [31:0]        mono_div_den,
  output logic               mono_div_ack,
  output logic [31:0]        mono_div_quot
);

  localparam logic [31:0] ONE = 32'h0001_0000;

  typedef enum logic [4:0] {
    SRC_ZERO,
    SRC_ONE,
    SRC_THETA,
    SRC_OMEGA,
    SRC_BIAS,
    SRC_P00,
    SRC_P01,
    SRC_P02,
    SRC_P11,
    SRC_P12,
    SRC_P22,
    SRC_T0,
    SRC_T1,
    SRC_T2,
    SRC_T3,
    SRC_T4,
    SRC_T5,
    SRC_T6,
    SRC_T7,
    SRC_DT,
    SRC_Q_THETA,
    SRC_Q_OMEGA,
    SRC_Q_BIAS,
    SRC_R_ANGLE,
    SRC_R_RATE,
    SRC_INVERSE,
    SRC_Z_ANGLE,
    SRC_Z_RATE
  } source_t;

  typedef enum logic [4:0] {
    DST_THETA,
    DST_OMEGA,
    DST_BIAS,
    DST_P00,
    DST_P01,
    DST_P02,
    DST_P11,
    DST_P12,
    DST_P22,
    DST_T0,
    DST_T1,
    DST_T2,
    DST_T3,
    DST_T4,
    DST_T5,
    DST_T6,
    DST_T7
  } destination_t;

  typedef enum logic [1:0] {
    PREDICT,
    ANGLE,
    RATE
  } phase_t;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    REQUEST,
    WAIT_DIVIDE,
    DRAIN
  } sequence_t;

  typedef struct packed {
    logic         divide;
    logic         barrier;
    logic         last;
    logic         subtract;
    source_t      a;
    source_t      b;
    source_t      c;
    destination_t destination;
  } step_t;

  // Return one multiply-add step
  function automatic step_t mac(input logic barrier, input logic subtract, input source_t a, input source_t b, input source_t c, input destination_t destination);
    step_t step;
    step.divide = 1'b0;
    step.barrier = barrier;
    step.last = 1'b0;
    step.subtract = subtract;
    step.a = a;
    step.b = b;
    step.c = c;
    step.destination = destination;
    return step;
  endfunction

  // Return the reciprocal step of T3
  function automatic step_t reciprocal();
    step_t step;
    step = mac(1'b1, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, DST_T0);
    step.divide = 1'b1;
    return step;
  endfunction

  // Mark the last step of a phase
  function automatic step_t last(input step_t step);
    step_t marked;
    marked = step;
    marked.last = 1'b1;
    return marked;
  endfunction

  // Update program, one list per phase, run for each axis in turn
  // Open every phase with a barrier, because it can directly follow the same axis's previous phase.
  // Additions and copies multiply by ONE, so that they saturate as the MAC does.
  function automatic step_t program_step(input phase_t phase, input logic [4:0] index);
    step_t step;
    step = last(mac(1'b1, 1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, DST_T0));
    case (phase)
      PREDICT: begin
        case (index)
          5'd0: step = mac(1'b1, 1'b0, SRC_DT, SRC_OMEGA, SRC_THETA, DST_THETA);
          5'd1: step = mac(1'b0, 1'b0, SRC_DT, SRC_P11, SRC_P01, DST_T0);
          5'd2: step = mac(1'b0, 1'b0, SRC_DT, SRC_P01, SRC_P00, DST_P00);
          5'd3: step = mac(1'b0, 1'b0, SRC_DT, SRC_P12, SRC_P02, DST_P02);
          5'd4: step = mac(1'b0, 1'b0, SRC_Q_OMEGA, SRC_ONE, SRC_P11, DST_P11);
          5'd5: step = mac(1'b0, 1'b0, SRC_Q_BIAS, SRC_ONE, SRC_P22, DST_P22);
          5'd6: step = mac(1'b1, 1'b0, SRC_DT, SRC_T0, SRC_P00, DST_P00);
          5'd7: step = mac(1'b0, 1'b0, SRC_ONE, SRC_T0, SRC_ZERO, DST_P01);
          5'd8: step = last(mac(1'b1, 1'b0, SRC_Q_THETA, SRC_ONE, SRC_P00, DST_P00));
          default: begin
          end
        endcase
      end
      ANGLE: begin
        case (index)
          5'd0: step = mac(1'b1, 1'b0, SRC_R_ANGLE, SRC_ONE, SRC_P00, DST_T3);
          5'd1: step = mac(1'b0, 1'b1, SRC_ONE, SRC_THETA, SRC_Z_ANGLE, DST_T4);
          5'd2: step = reciprocal();
          5'd3: step = mac(1'b0, 1'b0, SRC_INVERSE, SRC_P00, SRC_ZERO, DST_T0);
          5'd4: step = mac(1'b0, 1'b0, SRC_INVERSE, SRC_P01, SRC_ZERO, DST_T1);
          5'd5: step = mac(1'b0, 1'b0, SRC_INVERSE, SRC_P02, SRC_ZERO, DST_T2);
          5'd6: step = mac(1'b1, 1'b0, SRC_T0, SRC_T4, SRC_THETA, DST_THETA);
          5'd7: step = mac(1'b0, 1'b0, SRC_T1, SRC_T4, SRC_OMEGA, DST_OMEGA);
          5'd8: step = mac(1'b0, 1'b0, SRC_T2, SRC_T4, SRC_BIAS, DST_BIAS);
          5'd9: step = mac(1'b0, 1'b1, SRC_T1, SRC_P01, SRC_P11, DST_P11);
          5'd10: step = mac(1'b0, 1'b1, SRC_T1, SRC_P02, SRC_P12, DST_P12);
          5'd11: step = mac(1'b0, 1'b1, SRC_T2, SRC_P02, SRC_P22, DST_P22);
          5'd12: step = mac(1'b0, 1'b1, SRC_T0, SRC_P00, SRC_P00, DST_P00);
          5'd13: step = mac(1'b0, 1'b1, SRC_T0, SRC_P01, SRC_P01, DST_P01);
          5'd14: step = last(mac(1'b0, 1'b1, SRC_T0, SRC_P02, SRC_P02, DST_P02));
          default: begin
          end
        endcase
      end
      default: begin
        case (index)
          5'd0: step = mac(1'b1, 1'b0, SRC_ONE, SRC_P02, SRC_P01, DST_T5);
          5'd1: step = mac(1'b0, 1'b0, SRC_ONE, SRC_P12, SRC_P11, DST_T6);
          5'd2: step = mac(1'b0, 1'b0, SRC_ONE, SRC_P22, SRC_P12, DST_T7);
          5'd3: step = mac(1'b0, 1'b0, SRC_ONE, SRC_BIAS, SRC_OMEGA, DST_T4);
          5'd4: step = mac(1'b1, 1'b0, SRC_ONE, SRC_T7, SRC_T6, DST_T3);
          5'd5: step = mac(1'b0, 1'b1, SRC_ONE, SRC_T4, SRC_Z_RATE, DST_T4);
          5'd6: step = mac(1'b1, 1'b0, SRC_R_RATE, SRC_ONE, SRC_T3, DST_T3);
          5'd7: step = reciprocal();
          5'd8: step = mac(1'b0, 1'b0, SRC_INVERSE, SRC_T5, SRC_ZERO, DST_T0);
          5'd9: step = mac(1'b0, 1'b0, SRC_INVERSE, SRC_T6, SRC_ZERO, DST_T1);
          5'd10: step = mac(1'b0, 1'b0, SRC_INVERSE, SRC_T7, SRC_ZERO, DST_T2);
          5'd11: step = mac(1'b1, 1'b0, SRC_T0, SRC_T4, SRC_THETA, DST_THETA);
          5'd12: step = mac(1'b0, 1'b0, SRC_T1, SRC_T4, SRC_OMEGA, DST_OMEGA);
          5'd13: step = mac(1'b0, 1'b0, SRC_T2, SRC_T4, SRC_BIAS, DST_BIAS);
          5'd14: step = mac(1'b0, 1'b1, SRC_T0, SRC_T5, SRC_P00, DST_P00);
          5'd15: step = mac(1'b0, 1'b1, SRC_T0, SRC_T6, SRC_P01, DST_P01);
          5'd16: step = mac(1'b0, 1'b1, SRC_T0, SRC_T7, SRC_P02, DST_P02);
          5'd17: step = mac(1'b0, 1'b1, SRC_T1, SRC_T6, SRC_P11, DST_P11);
          5'd18: step = mac(1'b0, 1'b1, SRC_T1, SRC_T7, SRC_P12, DST_P12);
          5'd19: step = last(mac(1'b0, 1'b1, SRC_T2, SRC_T7, SRC_P22, DST_P22));
          default: begin
          end
        endcase
      end
    endcase
    return step;
  endfunction

  sequence_t    sequence_state;
  phase_t       phase;
  logic         axis_el;
  logic [4:0]   index;
  logic [1:0]   angle_enable;
  logic         rate_enable;
  step_t        step;
  logic         phase_enabled;
  logic         issue;
  logic         advance;
  logic         in_flight;
  logic         operand_valid;
  logic         tree_valid;
  logic [4:0]   operand_destination;
  logic [4:0]   tree_destination;
  logic         operand_axis;
  logic         tree_axis;
  logic [31:0]  state_word [2][9];
  logic [31:0]  scratch [8];
  logic [31:0]  operands [3];
  logic [31:0]  result;
  logic [31:0]  inverse;
  logic [31:0]  z_angle;
  logic [31:0]  z_rate;
  logic         divider_start;
  logic         divider_ready;
  logic         divider_done;
  logic         divider_owner_mono;
  logic         divider_for_filter;
  logic [63:0]  divider_numerator;
  logic [31:0]  divider_denominator;

  // Fetch the current step
  assign step = program_step(phase, index);
  assign phase_enabled = phase == PREDICT || (phase == ANGLE && angle_enable[axis_el]) || (phase == RATE && rate_enable);
  assign in_flight = operand_valid || tree_valid;
  assign issue = sequence_state == RUN && phase_enabled && !step.divide && !(step.barrier && in_flight);
  assign z_angle = axis_el ? z_el : z_az;
  assign z_rate = axis_el ? {{8{nav_el[23]}}, nav_el} : {{8{nav_az[23]}}, nav_az};

  // Read the coefficient operand
  always_comb begin
    case (step.a)
      SRC_ONE: operands[0] = ONE;
      SRC_T0: operands[0] = scratch[0];
      SRC_T1: operands[0] = scratch[1];
      SRC_T2: operands[0] = scratch[2];
      SRC_DT: operands[0] = dt;
      SRC_Q_THETA: operands[0] = q_theta;
      SRC_Q_OMEGA: operands[0] = q_omega;
      SRC_Q_BIAS: operands[0] = q_bias;
      SRC_R_ANGLE: operands[0] = r_angle;
      SRC_R_RATE: operands[0] = r_rate;
      SRC_INVERSE: operands[0] = inverse;
      default: operands[0] = '0;
    endcase
  end

  // Read the variable operand
  always_comb begin
    case (step.b)
      SRC_ONE: operands[1] = ONE;
      SRC_THETA: operands[1] = state_word[axis_el][0];
      SRC_OMEGA: operands[1] = state_word[axis_el][1];
      SRC_BIAS: operands[1] = state_word[axis_el][2];
      SRC_P00: operands[1] = state_word[axis_el][3];
      SRC_P01: operands[1] = state_word[axis_el][4];
      SRC_P02: operands[1] = state_word[axis_el][5];
      SRC_P11: operands[1] = state_word[axis_el][6];
      SRC_P12: operands[1] = state_word[axis_el][7];
      SRC_P22: operands[1] = state_word[axis_el][8];
      SRC_T0: operands[1] = scratch[0];
      SRC_T4: operands[1] = scratch[4];
      SRC_T5: operands[1] = scratch[5];
      SRC_T6: operands[1] = scratch[6];
      SRC_T7: operands[1] = scratch[7];
      default: operands[1] = '0;
    endcase
  end

  // Read the addend
  always_comb begin
    case (step.c)
      SRC_THETA: operands[2] = state_word[axis_el][0];
      SRC_OMEGA: operands[2] = state_word[axis_el][1];
      SRC_BIAS: operands[2] = state_word[axis_el][2];
      SRC_P00: operands[2] = state_word[axis_el][3];
      SRC_P01: operands[2] = state_word[axis_el][4];
      SRC_P02: operands[2] = state_word[axis_el][5];
      SRC_P11: operands[2] = state_word[axis_el][6];
      SRC_P12: operands[2] = state_word[axis_el][7];
      SRC_P22: operands[2] = state_word[axis_el][8];
      SRC_T3: operands[2] = scratch[3];
      SRC_T6: operands[2] = scratch[6];
      SRC_Z_ANGLE: operands[2] = z_angle;
      SRC_Z_RATE: operands[2] = z_rate;
      default: operands[2] = '0;
    endcase
  end

  mbt_mac u_mac (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .issue       (issue),
    .operand_a   (operands[0]),
    .operand_b   (operands[1]),
    .operand_c   (operands[2]),
    .subtract    (step.subtract),
    .result      (result)
  );

  // Track the steps inside the MAC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      tree_valid <= 1'b0;
      operand_destination <= '0;
      tree_destination <= '0;
      operand_axis <= 1'b0;
      tree_axis <= 1'b0;
    end else begin
      operand_valid <= issue && !init;
      tree_valid <= operand_valid && !init;
      operand_destination <= step.destination;
      tree_destination <= operand_destination;
      operand_axis <= axis_el;
      tree_axis <= operand_axis;
    end
  end

  // Sequence the phases
  always_comb begin
    advance = 1'b0;
    if (sequence_state == RUN) begin
      if (!phase_enabled) begin
        advance = 1'b1;
      end else if (step.divide && !in_flight) begin
        advance = $signed(scratch[3]) <= 0;
      end else if (issue) begin
        advance = step.last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= IDLE;
      phase <= PREDICT;
      axis_el <= 1'b0;
      index <= '0;
      angle_enable <= '0;
      rate_enable <= 1'b0;
      skip_count <= '0;
      angle_skipped <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (init) begin
        sequence_state <= IDLE;
        busy <= 1'b0;
      end else begin
        case (sequence_state)
          IDLE: begin
            if (start) begin
              phase <= PREDICT;
              axis_el <= 1'b0;
              index <= '0;
              angle_enable <= {angle_el, angle_az};
              rate_enable <= rate;
              skip_count <= '0;
              angle_skipped <= '0;
              busy <= 1'b1;
              sequence_state <= RUN;
            end
          end

          RUN: begin
            if (advance) begin
              index <= '0;
              axis_el <= !axis_el;
              if (axis_el) begin
                if (phase == RATE) begin
                  sequence_state <= DRAIN;
                end else begin
                  phase <= phase_t'(phase + 2'd1);
                end
              end
              if (phase_enabled && step.divide) begin
                skip_count <= skip_count + 3'd1;
                if (phase == ANGLE) begin
                  angle_skipped[axis_el] <= 1'b1;
                end
              end
            end else if (phase_enabled && step.divide && !in_flight) begin
              sequence_state <= REQUEST;
            end else if (issue) begin
              index <= index + 5'd1;
            end
          end

          REQUEST: begin
            if (divider_start && divider_for_filter) begin
              sequence_state <= WAIT_DIVIDE;
            end
          end

          WAIT_DIVIDE: begin
            if (divider_done && !divider_owner_mono) begin
              index <= index + 5'd1;
              sequence_state <= RUN;
            end
          end

          default: begin
            if (!in_flight) begin
              busy <= 1'b0;
              done <= 1'b1;
              sequence_state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Share the divider, monopulse first
  assign divider_for_filter = !mono_div_req && sequence_state == REQUEST;
  assign divider_start = divider_ready && (mono_div_req || sequence_state == REQUEST);
  assign divider_numerator = mono_div_req ? mono_div_num : 64'h0000_0001_0000_0000;
  assign divider_denominator = mono_div_req ? mono_div_den : scratch[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_owner_mono <= 1'b0;
    end else if (divider_start) begin
      divider_owner_mono <= mono_div_req;
    end
  end

  mbt_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (divider_start),
    .cancel      (init),
    .numerator   (divider_numerator),
    .denominator (divider_denominator),
    .ready       (divider_ready),
    .done        (divider_done),
    .quotient    (inverse)
  );

  assign mono_div_ack = divider_done && divider_owner_mono;
  assign mono_div_quot = inverse;

  // Clock each state and covariance word only when it is written
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    for (genvar word = 0; word < 9; word++) begin : g_word
      logic word_clk;
      logic [31:0] start_value;
      logic [31:0] value;

      if (word == 3) begin : g_p00
        assign start_value = p0_theta;
      end else if (word == 6) begin : g_p11
        assign start_value = p0_omega;
      end else if (word == 8) begin : g_p22
        assign start_value = p0_bias;
      end else begin : g_zero
        assign start_value = '0;
      end

      mbt_clock_gate u_gate (
        .clk         (clk),
        .enable      (init || (tree_valid && tree_axis == 1'(axis) && tree_destination == 5'(word))),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= init ? start_value : result;
        end
      end

      assign state_word[axis][word] = value;
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_scratch
    logic word_clk;
    logic [31:0] value;

    mbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_valid && tree_destination == 5'(DST_T0 + word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= result;
      end
    end

    assign scratch[word] = value;
  end

  assign theta_az = state_word[0][0];
  assign omega_az = state_word[0][1];
  assign bias_az = state_word[0][2];
  assign theta_el = state_word[1][0];
  assign omega_el = state_word[1][1];
  assign bias_el = state_word[1][2];

endmodule
