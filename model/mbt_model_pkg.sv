// Tracker reference model
package mbt_model_pkg;

  typedef logic signed [127:0] wide_t;

  typedef struct {
    int theta;
    int omega;
    int bias;
    int p00;
    int p01;
    int p02;
    int p11;
    int p12;
    int p22;
  } axis_t;

  typedef struct {
    int          dt;
    int          q_theta;
    int          q_omega;
    int          q_bias;
    int          r_angle;
    int          r_rate;
    int          slope_az;
    int          slope_el;
    int unsigned sigma_floor;
    int          cell_shift;
    int          p0_theta;
    int          p0_omega;
    int          p0_bias;
  } filter_cfg_t;

  typedef struct {
    logic        measured;
    logic        skipped;
    int          z;
    int          shift;
    longint      num;
    longint      den;
  } ratio_t;

  typedef struct {
    axis_t       az;
    axis_t       el;
    logic        az_updated;
    logic        el_updated;
    logic        skipped;
    logic        rate_applied;
    int          skips;
    logic [5:0]  cell_id;
    logic [10:0] az_code;
    logic [10:0] el_code;
  } update_t;

  // Saturation and rounding

  function automatic longint sat(wide_t value, int bits);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (bits - 1)) - 1;
    low = -(wide_t'(1) <<< (bits - 1));
    if (value > high) return longint'(high);
    if (value < low) return longint'(low);
    return longint'(value);
  endfunction

  function automatic int sat32(wide_t value);
    return int'(sat(value, 32));
  endfunction

  function automatic wide_t rnd16(wide_t value);
    return (value + (wide_t'(1) <<< 15)) >>> 16;
  endfunction

  function automatic int fma(int a, int b, int c);
    return sat32(wide_t'(c) + rnd16(wide_t'(a) * wide_t'(b)));
  endfunction

  function automatic int fms(int a, int b, int c);
    return sat32(wide_t'(c) - rnd16(wide_t'(a) * wide_t'(b)));
  endfunction

  function automatic int add32(int a, int b);
    return sat32(wide_t'(a) + wide_t'(b));
  endfunction

  function automatic int sub32(int a, int b);
    return sat32(wide_t'(a) - wide_t'(b));
  endfunction

  function automatic int recip(int s);
    wide_t quotient;
    quotient = (wide_t'(1) <<< 32) / wide_t'(s);
    if (quotient > wide_t'(32'h7FFF_FFFF)) return 32'h7FFF_FFFF;
    return int'(quotient);
  endfunction

  // Samples and weights

  function automatic int weight(logic [63:0] word, int field);
    return int'($signed(word[6*field +: 6]));
  endfunction

  function automatic int despread(logic [15:0] raw, logic chip);
    int value;
    value = int'($signed(raw));
    return chip ? -value : value;
  endfunction

  function automatic void cmul(int s_i, int s_q, int w_i, int w_q, output int p_i, output int p_q);
    p_i = s_i * w_i - s_q * w_q;
    p_q = s_i * w_q + s_q * w_i;
  endfunction

  // Weight fields: 0 combine, 1 plus azimuth, 2 minus azimuth, 3 plus elevation, 4 minus elevation
  function automatic void product(int s_i, int s_q, logic [63:0] word, int set, output int p_i, output int p_q);
    cmul(s_i, s_q, weight(word, 2 * set), weight(word, 2 * set + 1), p_i, p_q);
  endfunction

  function automatic void combine(int psum_i[4], int psum_q[4], output logic [15:0] beam_i, output logic [15:0] beam_q);
    longint total_i;
    longint total_q;
    total_i = 0;
    total_q = 0;
    for (int k = 0; k < 4; k++) begin
      total_i += psum_i[k];
      total_q += psum_q[k];
    end
    beam_i = 16'(sat((wide_t'(total_i) + 128) >>> 8, 16));
    beam_q = 16'(sat((wide_t'(total_q) + 128) >>> 8, 16));
  endfunction

  // Lane set of a lane: with four lanes lane l uses offset set l + 1, with two lanes the dwell's axis picks the pair
  function automatic int lane_set(int lane, int lanes, int dwell);
    if (lanes == 4) return lane + 1;
    return (dwell % 2 == 0) ? lane + 1 : lane + 3;
  endfunction

  // History

  function automatic logic [7:0] history_byte(longint acc, int shift);
    return 8'(sat(wide_t'(acc) >>> shift, 8));
  endfunction

  function automatic logic [63:0] history_word(longint acc_i[4], longint acc_q[4], int lanes, int shift);
    logic [63:0] word;
    word = '0;
    for (int l = 0; l < lanes; l++) begin
      word[16*l +: 8] = history_byte(acc_i[l], shift);
      word[16*l + 8 +: 8] = history_byte(acc_q[l], shift);
    end
    return word;
  endfunction

  // Monopulse ratio

  function automatic logic fits16(longint value);
    return value >= -32768 && value <= 32767;
  endfunction

  function automatic ratio_t monopulse(longint plus_i, longint plus_q, longint minus_i, longint minus_q,
                                       int unsigned sigma_floor, int slope);
    ratio_t result;
    longint sum_i;
    longint sum_q;
    longint diff_i;
    longint diff_q;
    longint n_sum_i;
    longint n_sum_q;
    longint n_diff_i;
    longint n_diff_q;
    wide_t  ratio;
    int     shift;

    sum_i = plus_i + minus_i;
    sum_q = plus_q + minus_q;
    diff_i = plus_i - minus_i;
    diff_q = plus_q - minus_q;

    // Find the normalizing shift
    shift = 31;
    for (int s = 31; s >= 0; s--) begin
      if (fits16(sum_i >>> s) && fits16(sum_q >>> s) && fits16(diff_i >>> s) && fits16(diff_q >>> s)) shift = s;
    end
    n_sum_i = sum_i >>> shift;
    n_sum_q = sum_q >>> shift;
    n_diff_i = diff_i >>> shift;
    n_diff_q = diff_q >>> shift;

    result.shift = shift;
    result.num = n_diff_i * n_sum_i + n_diff_q * n_sum_q;
    result.den = n_sum_i * n_sum_i + n_sum_q * n_sum_q;
    result.measured = 1'b1;
    result.skipped = 1'b0;
    result.z = 0;
    if (result.den == 0 || result.den < longint'(sigma_floor)) begin
      result.skipped = 1'b1;
      return result;
    end
    ratio = (wide_t'(result.num) <<< 16) / wide_t'(result.den);
    result.z = fma(sat32(ratio), slope, 0);
    return result;
  endfunction

  // Kalman filter

  function automatic axis_t start_axis(filter_cfg_t cfg);
    axis_t axis;
    axis = '{default: 0};
    axis.p00 = cfg.p0_theta;
    axis.p11 = cfg.p0_omega;
    axis.p22 = cfg.p0_bias;
    return axis;
  endfunction

  function automatic axis_t predict(axis_t x, filter_cfg_t cfg);
    int a;
    x.theta = fma(cfg.dt, x.omega, x.theta);
    a = fma(cfg.dt, x.p11, x.p01);
    x.p00 = fma(cfg.dt, x.p01, x.p00);
    x.p00 = fma(cfg.dt, a, x.p00);
    x.p01 = a;
    x.p02 = fma(cfg.dt, x.p12, x.p02);
    x.p00 = add32(x.p00, cfg.q_theta);
    x.p11 = add32(x.p11, cfg.q_omega);
    x.p22 = add32(x.p22, cfg.q_bias);
    return x;
  endfunction

  // Returns 0 when s is not positive and the update is skipped
  function automatic logic angle_update(inout axis_t x, input int z, input filter_cfg_t cfg);
    int s;
    int inv;
    int k0;
    int k1;
    int k2;
    int y;
    s = add32(x.p00, cfg.r_angle);
    if (s <= 0) return 1'b0;
    inv = recip(s);
    k0 = fma(x.p00, inv, 0);
    k1 = fma(x.p01, inv, 0);
    k2 = fma(x.p02, inv, 0);
    y = sub32(z, x.theta);
    x.theta = fma(k0, y, x.theta);
    x.omega = fma(k1, y, x.omega);
    x.bias = fma(k2, y, x.bias);
    x.p11 = fms(k1, x.p01, x.p11);
    x.p12 = fms(k1, x.p02, x.p12);
    x.p22 = fms(k2, x.p02, x.p22);
    x.p00 = fms(k0, x.p00, x.p00);
    x.p01 = fms(k0, x.p01, x.p01);
    x.p02 = fms(k0, x.p02, x.p02);
    return 1'b1;
  endfunction

  function automatic int nav_to_q16(logic [23:0] rate);
    return int'($signed(rate));
  endfunction

  // The rate update skips like the angle update when s is not positive
  function automatic logic rate_update(inout axis_t x, input int z, input filter_cfg_t cfg);
    int h0;
    int h1;
    int h2;
    int s;
    int inv;
    int k0;
    int k1;
    int k2;
    int y;
    h0 = add32(x.p01, x.p02);
    h1 = add32(x.p11, x.p12);
    h2 = add32(x.p12, x.p22);
    s = add32(add32(h1, h2), cfg.r_rate);
    if (s <= 0) return 1'b0;
    inv = recip(s);
    k0 = fma(h0, inv, 0);
    k1 = fma(h1, inv, 0);
    k2 = fma(h2, inv, 0);
    y = sub32(z, add32(x.omega, x.bias));
    x.theta = fma(k0, y, x.theta);
    x.omega = fma(k1, y, x.omega);
    x.bias = fma(k2, y, x.bias);
    x.p00 = fms(k0, h0, x.p00);
    x.p01 = fms(k0, h1, x.p01);
    x.p02 = fms(k0, h2, x.p02);
    x.p11 = fms(k1, h1, x.p11);
    x.p12 = fms(k1, h2, x.p12);
    x.p22 = fms(k2, h2, x.p22);
    return 1'b1;
  endfunction

  // Pointing and steering

  function automatic int cell_index(int theta, int cell_shift);
    longint index;
    index = (longint'(theta) + (longint'(1) <<< (cell_shift - 1))) >>> cell_shift;
    if (index < -4) index = -4;
    if (index > 3) index = 3;
    return int'(index);
  endfunction

  function automatic logic [5:0] pointing_cell(int theta_az, int theta_el, int cell_shift);
    return 6'(8 * (cell_index(theta_el, cell_shift) + 4) + (cell_index(theta_az, cell_shift) + 4));
  endfunction

  function automatic logic [10:0] steer_code(int theta);
    return 11'(sat(wide_t'(theta) >>> 12, 11));
  endfunction

  function automatic logic [31:0] steer_command(int subarray, logic [5:0] cell_id, logic [10:0] az_code,
                                                logic [10:0] el_code);
    return {4'(subarray), cell_id, az_code, el_code};
  endfunction

  // Whole update of one complete dwell
  // Lane sums are the four partitions' totals per offset set (1 to 4), as 64-bit integers.
  function automatic update_t filter_update(axis_t az, axis_t el, longint lane_i[5], longint lane_q[5],
                                            int lanes, int dwell, logic nav_new, logic [23:0] nav_az,
                                            logic [23:0] nav_el, filter_cfg_t cfg);
    update_t result;
    ratio_t  ratio_az;
    ratio_t  ratio_el;
    logic    measure_az;
    logic    measure_el;

    result.skips = 0;
    result.skipped = 1'b0;
    result.az_updated = 1'b0;
    result.el_updated = 1'b0;
    result.rate_applied = 1'b0;
    measure_az = (lanes == 4) || (dwell % 2 == 0);
    measure_el = (lanes == 4) || (dwell % 2 == 1);

    // Ratios
    ratio_az = monopulse(lane_i[1], lane_q[1], lane_i[2], lane_q[2], cfg.sigma_floor, cfg.slope_az);
    ratio_el = monopulse(lane_i[3], lane_q[3], lane_i[4], lane_q[4], cfg.sigma_floor, cfg.slope_el);

    // Prediction
    az = predict(az, cfg);
    el = predict(el, cfg);

    // Angle updates
    if (measure_az) begin
      if (ratio_az.skipped) begin
        result.skips++;
        result.skipped = 1'b1;
      end else if (angle_update(az, ratio_az.z, cfg)) begin
        result.az_updated = 1'b1;
      end else begin
        result.skips++;
        result.skipped = 1'b1;
      end
    end
    if (measure_el) begin
      if (ratio_el.skipped) begin
        result.skips++;
        result.skipped = 1'b1;
      end else if (angle_update(el, ratio_el.z, cfg)) begin
        result.el_updated = 1'b1;
      end else begin
        result.skips++;
        result.skipped = 1'b1;
      end
    end

    // Rate updates
    // A rate update skipped for a bad s counts in SKIP_COUNT and sets the skip flag, as an angle update does.
    if (nav_new) begin
      if (!rate_update(az, nav_to_q16(nav_az), cfg)) begin
        result.skips++;
        result.skipped = 1'b1;
      end
      if (!rate_update(el, nav_to_q16(nav_el), cfg)) begin
        result.skips++;
        result.skipped = 1'b1;
      end
      result.rate_applied = 1'b1;
    end

    // Pointing
    result.az = az;
    result.el = el;
    result.cell_id = pointing_cell(az.theta, el.theta, cfg.cell_shift);
    result.az_code = steer_code(az.theta);
    result.el_code = steer_code(el.theta);
    return result;
  endfunction

  // Records

  function automatic logic [47:0] beam_record(int theta_az, int theta_el, logic az_updated, logic el_updated,
                                              logic skipped, logic incomplete, logic rate_applied,
                                              logic [2:0] age);
    logic [31:0] az;
    logic [31:0] el;
    az = theta_az;
    el = theta_el;
    return {age, rate_applied, incomplete, skipped, el_updated, az_updated, az[27:8], el[27:8]};
  endfunction

  function automatic logic [47:0] nav_record(logic [23:0] rate_az, logic [23:0] rate_el);
    return {rate_az, rate_el};
  endfunction

endpackage
