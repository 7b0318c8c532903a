// Beam tracker top
module mbt_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        tck,
  input  logic        trst_n,

  input  logic [15:0] smp0_i,
  input  logic [15:0] smp0_q,
  input  logic [1:0]  smp0_idx,
  input  logic        smp0_valid,
  input  logic        smp0_chip,
  input  logic [15:0] smp1_i,
  input  logic [15:0] smp1_q,
  input  logic [1:0]  smp1_idx,
  input  logic        smp1_valid,
  input  logic        smp1_chip,
  input  logic [15:0] smp2_i,
  input  logic [15:0] smp2_q,
  input  logic [1:0]  smp2_idx,
  input  logic        smp2_valid,
  input  logic        smp2_chip,
  input  logic [15:0] smp3_i,
  input  logic [15:0] smp3_q,
  input  logic [1:0]  smp3_idx,
  input  logic        smp3_valid,
  input  logic        smp3_chip,

  output logic [15:0] beam_i,
  output logic [15:0] beam_q,
  output logic        beam_valid,
  output logic [31:0] steer_cmd,
  output logic        steer_valid,
  input  logic        steer_ready,

  input  logic [23:0] nav_rate_az,
  input  logic [23:0] nav_rate_el,
  input  logic        nav_valid,
  output logic        nav_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en
);

  localparam int N_LANES = mbt_pkg::N_LANES;

  logic          test_enable;

  // Unused outputs
  // The partitions take the history shift over the configuration bus, and the dwell control follows the filter
  // by its done pulse. The TAP needs no synchronous reset copy.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]    hist_shift;
  logic          tap_rst_sync_n;
  logic          kalman_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          core_rst_n;
  logic          core_rst_sync_n;
  logic          axi_rst_n;
  logic          axi_rst_sync_n;
  logic          tap_rst_n;

  logic [15:0]   smp_i [4];
  logic [15:0]   smp_q [4];
  logic [1:0]    smp_idx [4];
  logic [3:0]    smp_valid;
  logic [3:0]    smp_chip;

  logic [99:0]   psum_i;
  logic [99:0]   psum_q;
  logic [3:0]    psum_valid;
  logic          combiner_drop;

  logic          dwell_run;
  logic          dwell_start;
  logic [7:0]    dwell_num;
  logic          dwell_swap;
  logic          dwell_fetch;
  logic [5:0]    dwell_cell;
  logic [3:0]    dwell_fetched;
  logic [3:0]    corr_valid;
  logic [7:0]    corr_lane;
  logic [159:0]  corr_i;
  logic [159:0]  corr_q;
  logic [31:0]   corr_dwell;
  logic [59:0]   corr_periods;
  logic [23:0]   corr_cell;
  logic [3:0]    corr_error;

  logic          req_toggle;
  logic          req_write;
  logic [15:0]   req_addr;
  logic [31:0]   req_wdata;
  logic          ack_toggle;
  logic          ack_error;
  logic [31:0]   ack_rdata;
  logic          core_ready;
  logic          slave_ready;

  logic          track;
  logic          hold;
  logic [14:0]   dwell_len;
  logic [15:0]   settle;
  logic [31:0]   sigma_floor;
  logic [31:0]   dt;
  logic [31:0]   q_theta;
  logic [31:0]   q_omega;
  logic [31:0]   q_bias;
  logic [31:0]   r_angle;
  logic [31:0]   r_rate;
  logic [31:0]   slope_az;
  logic [31:0]   slope_el;
  logic [4:0]    cell_shift;
  logic [5:0]    init_cell;
  logic [31:0]   p0_theta;
  logic [31:0]   p0_omega;
  logic [31:0]   p0_bias;
  logic [3:0]    err_set;
  logic          sts_tracking;
  logic          sts_hold_active;
  logic [7:0]    sts_dwell_num;
  logic [15:0]   sts_skip_count;
  logic [5:0]    sts_cell;
  logic [15:0]   sts_update_cycles;
  logic [31:0]   state_theta_az;
  logic [31:0]   state_omega_az;
  logic [31:0]   state_bias_az;
  logic [31:0]   state_theta_el;
  logic [31:0]   state_omega_el;
  logic [31:0]   state_bias_el;

  logic [3:0]    cfg_req;
  logic          cfg_write;
  logic [1:0]    cfg_space;
  logic [7:0]    cfg_addr;
  logic [63:0]   cfg_wdata;
  logic [3:0]    cfg_ack;
  logic [255:0]  cfg_rdata;
  logic          mem_req;
  logic          mem_sel;
  logic [7:0]    mem_addr;
  logic          mem_ack;
  logic [47:0]   mem_rdata;

  logic          bist_start_toggle;
  logic [31:0]   bist_status;
  logic          status_toggle;
  logic          status_seen;
  logic          bist_active;
  logic          track_clear;
  logic          bist_req;
  logic [3:0]    bist_idle;
  logic          bist_start;
  logic [3:0]    bist_done;
  logic [7:0]    bist_fail;
  logic [63:0]   bist_fail_addr;
  logic          top_bist_req;
  logic          top_bist_idle;
  logic          beam_bist_en;
  logic          beam_bist_men;
  logic          beam_bist_wen;
  logic          beam_bist_ren;
  logic [7:0]    beam_bist_addr;
  logic [47:0]   beam_bist_din;
  logic [47:0]   beam_dout;
  logic          inertial_bist_en;
  logic          inertial_bist_men;
  logic          inertial_bist_wen;
  logic          inertial_bist_ren;
  logic [7:0]    inertial_bist_addr;
  logic [47:0]   inertial_bist_din;
  logic [47:0]   inertial_dout;

  logic          mono_start;
  logic          measure_az;
  logic          measure_el;
  logic [167:0]  lane_i;
  logic [167:0]  lane_q;
  logic          mono_done;
  logic          mono_valid_az;
  logic          mono_valid_el;
  logic [31:0]   mono_z_az;
  logic [31:0]   mono_z_el;
  logic          mono_skip_az;
  logic          mono_skip_el;
  logic          div_req;
  logic [63:0]   div_num;
  logic [31:0]   div_den;
  logic          div_ack;
  logic [31:0]   div_quot;

  logic          filter_init;
  logic          filter_start;
  logic          filter_done;
  logic [2:0]    filter_skips;
  logic [1:0]    filter_angle_skipped;
  logic [31:0]   theta_az;
  logic [31:0]   omega_az;
  logic [31:0]   bias_az;
  logic [31:0]   theta_el;
  logic [31:0]   omega_el;
  logic [31:0]   bias_el;

  logic          nav_capture;
  logic [23:0]   nav_az;
  logic [23:0]   nav_el;
  logic          nav_new;
  logic [2:0]    nav_age;

  logic          steer_update;
  logic          steer_flush;
  logic          steer_release;
  logic          steer_pending;
  logic [5:0]    steer_cell;
  logic          steer_pending_new;
  logic          steer_busy;
  logic          steer_blank;
  logic          steer_replaced;
  logic          dwell_incomplete;

  logic          record_write;
  logic [7:0]    record_addr;
  logic [47:0]   beam_record;
  logic [47:0]   inertial_record;

  // Open the clock gates in scan test
  assign test_enable = test_mode || scan_en;

  // Reset synchronizers, one per clock
  mbt_reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  mbt_reset_sync u_axi_reset (
    .clk        (aclk),
    .rst_in_n   (aresetn),
    .test_mode  (test_mode),
    .rst_n      (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  mbt_reset_sync u_tap_reset (
    .clk        (tck),
    .rst_in_n   (trst_n),
    .test_mode  (test_mode),
    .rst_n      (tap_rst_n),
    .rst_sync_n (tap_rst_sync_n)
  );

  // Release each partition's reset from a register of its own
  // The partition's internal reset tree takes most of a cycle, so the wire from the synchronizer across the
  // partition column ends at this register, which is placed beside the partition's pin. The partitions leave reset
  // one clk cycle after the rest of the core.
  logic [3:0] part_rst_release;
  logic [3:0] part_rst_n;

  for (genvar k = 0; k < 4; k++) begin : g_part_reset
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_rst_release[k] <= 1'b0;
      end else begin
        part_rst_release[k] <= 1'b1;
      end
    end

    assign part_rst_n[k] = test_mode ? rst_n : part_rst_release[k];
  end

  // Gather the sample groups
  assign smp_i = '{smp0_i, smp1_i, smp2_i, smp3_i};
  assign smp_q = '{smp0_q, smp1_q, smp2_q, smp3_q};
  assign smp_idx = '{smp0_idx, smp1_idx, smp2_idx, smp3_idx};
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_chip = {smp3_chip, smp2_chip, smp1_chip, smp0_chip};

  // Partition-side nets of the slices
  logic part_dwell_run [4];
  logic part_dwell_start [4];
  logic [7:0] part_dwell_num [4];
  logic part_dwell_swap [4];
  logic part_dwell_blank [4];
  logic part_dwell_fetch [4];
  logic [5:0] part_dwell_cell [4];
  logic part_dwell_fetched [4];
  logic part_cfg_req [4];
  logic part_cfg_write [4];
  logic [1:0] part_cfg_space [4];
  logic [7:0] part_cfg_addr [4];
  logic [63:0] part_cfg_wdata [4];
  logic part_cfg_ack [4];
  logic [63:0] part_cfg_rdata [4];
  logic part_bist_req [4];
  logic part_bist_start [4];
  logic part_bist_idle [4];
  logic part_bist_done [4];
  logic [1:0] part_bist_fail [4];
  logic [15:0] part_bist_fail_addr [4];
  logic part_corr_valid [4];
  logic [1:0] part_corr_lane [4];
  logic [39:0] part_corr_i [4];
  logic [39:0] part_corr_q [4];
  logic [7:0] part_corr_dwell [4];
  logic [14:0] part_corr_periods [4];
  logic [5:0] part_corr_cell [4];
  logic part_corr_error [4];

  // Partition slices
  for (genvar k = 0; k < 4; k++) begin : g_slice
    mbt_part_slice u_slice (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .top_dwell_run       (dwell_run),
      .top_dwell_start     (dwell_start),
      .top_dwell_num       (dwell_num),
      .top_dwell_swap      (dwell_swap),
      .top_dwell_blank     (steer_blank),
      .top_dwell_fetch     (dwell_fetch),
      .top_dwell_cell      (dwell_cell),
      .top_dwell_fetched   (dwell_fetched[k]),
      .top_cfg_req         (cfg_req[k]),
      .top_cfg_write       (cfg_write),
      .top_cfg_space       (cfg_space),
      .top_cfg_addr        (cfg_addr),
      .top_cfg_wdata       (cfg_wdata),
      .top_cfg_ack         (cfg_ack[k]),
      .top_cfg_rdata       (cfg_rdata[64*k +: 64]),
      .top_bist_req        (bist_req),
      .top_bist_start      (bist_start),
      .top_bist_idle       (bist_idle[k]),
      .top_bist_done       (bist_done[k]),
      .top_bist_fail       (bist_fail[2*k +: 2]),
      .top_bist_fail_addr  (bist_fail_addr[16*k +: 16]),
      .top_corr_valid      (corr_valid[k]),
      .top_corr_lane       (corr_lane[2*k +: 2]),
      .top_corr_i          (corr_i[40*k +: 40]),
      .top_corr_q          (corr_q[40*k +: 40]),
      .top_corr_dwell      (corr_dwell[8*k +: 8]),
      .top_corr_periods    (corr_periods[15*k +: 15]),
      .top_corr_cell       (corr_cell[6*k +: 6]),
      .top_corr_error      (corr_error[k]),
      .part_dwell_run      (part_dwell_run[k]),
      .part_dwell_start    (part_dwell_start[k]),
      .part_dwell_num      (part_dwell_num[k]),
      .part_dwell_swap     (part_dwell_swap[k]),
      .part_dwell_blank    (part_dwell_blank[k]),
      .part_dwell_fetch    (part_dwell_fetch[k]),
      .part_dwell_cell     (part_dwell_cell[k]),
      .part_dwell_fetched  (part_dwell_fetched[k]),
      .part_cfg_req        (part_cfg_req[k]),
      .part_cfg_write      (part_cfg_write[k]),
      .part_cfg_space      (part_cfg_space[k]),
      .part_cfg_addr       (part_cfg_addr[k]),
      .part_cfg_wdata      (part_cfg_wdata[k]),
      .part_cfg_ack        (part_cfg_ack[k]),
      .part_cfg_rdata      (part_cfg_rdata[k]),
      .part_bist_req       (part_bist_req[k]),
      .part_bist_start     (part_bist_start[k]),
      .part_bist_idle      (part_bist_idle[k]),
      .part_bist_done      (part_bist_done[k]),
      .part_bist_fail      (part_bist_fail[k]),
      .part_bist_fail_addr (part_bist_fail_addr[k]),
      .part_corr_valid     (part_corr_valid[k]),
      .part_corr_lane      (part_corr_lane[k]),
      .part_corr_i         (part_corr_i[k]),
      .part_corr_q         (part_corr_q[k]),
      .part_corr_dwell     (part_corr_dwell[k]),
      .part_corr_periods   (part_corr_periods[k]),
      .part_corr_cell      (part_corr_cell[k]),
      .part_corr_error     (part_corr_error[k])
    );
  end

  // Partition 0
  mbt_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .smp_i          (smp_i[0]),
    .smp_q          (smp_q[0]),
    .smp_idx        (smp_idx[0]),
    .smp_valid      (smp_valid[0]),
    .smp_chip       (smp_chip[0]),
    .psum_i         (psum_i[0 +: 25]),
    .psum_q         (psum_q[0 +: 25]),
    .psum_valid     (psum_valid[0]),
    .corr_valid     (part_corr_valid[0]),
    .corr_lane      (part_corr_lane[0]),
    .corr_i         (part_corr_i[0]),
    .corr_q         (part_corr_q[0]),
    .corr_dwell     (part_corr_dwell[0]),
    .corr_periods   (part_corr_periods[0]),
    .corr_cell      (part_corr_cell[0]),
    .corr_error     (part_corr_error[0]),
    .dwell_run      (part_dwell_run[0]),
    .dwell_start    (part_dwell_start[0]),
    .dwell_num      (part_dwell_num[0]),
    .dwell_swap     (part_dwell_swap[0]),
    .dwell_blank    (part_dwell_blank[0]),
    .dwell_fetch    (part_dwell_fetch[0]),
    .dwell_cell     (part_dwell_cell[0]),
    .dwell_fetched  (part_dwell_fetched[0]),
    .cfg_req        (part_cfg_req[0]),
    .cfg_write      (part_cfg_write[0]),
    .cfg_space      (part_cfg_space[0]),
    .cfg_addr       (part_cfg_addr[0]),
    .cfg_wdata      (part_cfg_wdata[0]),
    .cfg_ack        (part_cfg_ack[0]),
    .cfg_rdata      (part_cfg_rdata[0]),
    .bist_req       (part_bist_req[0]),
    .bist_idle      (part_bist_idle[0]),
    .bist_start     (part_bist_start[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[0]),
    .bist_fail_addr (part_bist_fail_addr[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: 4]),
    .scan_out       (scan_out[0 +: 4])
  );

  // Partition 1
  mbt_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .smp_i          (smp_i[1]),
    .smp_q          (smp_q[1]),
    .smp_idx        (smp_idx[1]),
    .smp_valid      (smp_valid[1]),
    .smp_chip       (smp_chip[1]),
    .psum_i         (psum_i[25 +: 25]),
    .psum_q         (psum_q[25 +: 25]),
    .psum_valid     (psum_valid[1]),
    .corr_valid     (part_corr_valid[1]),
    .corr_lane      (part_corr_lane[1]),
    .corr_i         (part_corr_i[1]),
    .corr_q         (part_corr_q[1]),
    .corr_dwell     (part_corr_dwell[1]),
    .corr_periods   (part_corr_periods[1]),
    .corr_cell      (part_corr_cell[1]),
    .corr_error     (part_corr_error[1]),
    .dwell_run      (part_dwell_run[1]),
    .dwell_start    (part_dwell_start[1]),
    .dwell_num      (part_dwell_num[1]),
    .dwell_swap     (part_dwell_swap[1]),
    .dwell_blank    (part_dwell_blank[1]),
    .dwell_fetch    (part_dwell_fetch[1]),
    .dwell_cell     (part_dwell_cell[1]),
    .dwell_fetched  (part_dwell_fetched[1]),
    .cfg_req        (part_cfg_req[1]),
    .cfg_write      (part_cfg_write[1]),
    .cfg_space      (part_cfg_space[1]),
    .cfg_addr       (part_cfg_addr[1]),
    .cfg_wdata      (part_cfg_wdata[1]),
    .cfg_ack        (part_cfg_ack[1]),
    .cfg_rdata      (part_cfg_rdata[1]),
    .bist_req       (part_bist_req[1]),
    .bist_idle      (part_bist_idle[1]),
    .bist_start     (part_bist_start[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[1]),
    .bist_fail_addr (part_bist_fail_addr[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4 +: 4]),
    .scan_out       (scan_out[4 +: 4])
  );

  // Partition 2
  mbt_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .smp_i          (smp_i[2]),
    .smp_q          (smp_q[2]),
    .smp_idx        (smp_idx[2]),
    .smp_valid      (smp_valid[2]),
    .smp_chip       (smp_chip[2]),
    .psum_i         (psum_i[50 +: 25]),
    .psum_q         (psum_q[50 +: 25]),
    .psum_valid     (psum_valid[2]),
    .corr_valid     (part_corr_valid[2]),
    .corr_lane      (part_corr_lane[2]),
    .corr_i         (part_corr_i[2]),
    .corr_q         (part_corr_q[2]),
    .corr_dwell     (part_corr_dwell[2]),
    .corr_periods   (part_corr_periods[2]),
    .corr_cell      (part_corr_cell[2]),
    .corr_error     (part_corr_error[2]),
    .dwell_run      (part_dwell_run[2]),
    .dwell_start    (part_dwell_start[2]),
    .dwell_num      (part_dwell_num[2]),
    .dwell_swap     (part_dwell_swap[2]),
    .dwell_blank    (part_dwell_blank[2]),
    .dwell_fetch    (part_dwell_fetch[2]),
    .dwell_cell     (part_dwell_cell[2]),
    .dwell_fetched  (part_dwell_fetched[2]),
    .cfg_req        (part_cfg_req[2]),
    .cfg_write      (part_cfg_write[2]),
    .cfg_space      (part_cfg_space[2]),
    .cfg_addr       (part_cfg_addr[2]),
    .cfg_wdata      (part_cfg_wdata[2]),
    .cfg_ack        (part_cfg_ack[2]),
    .cfg_rdata      (part_cfg_rdata[2]),
    .bist_req       (part_bist_req[2]),
    .bist_idle      (part_bist_idle[2]),
    .bist_start     (part_bist_start[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[2]),
    .bist_fail_addr (part_bist_fail_addr[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8 +: 4]),
    .scan_out       (scan_out[8 +: 4])
  );

  // Partition 3
  mbt_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .smp_i          (smp_i[3]),
    .smp_q          (smp_q[3]),
    .smp_idx        (smp_idx[3]),
    .smp_valid      (smp_valid[3]),
    .smp_chip       (smp_chip[3]),
    .psum_i         (psum_i[75 +: 25]),
    .psum_q         (psum_q[75 +: 25]),
    .psum_valid     (psum_valid[3]),
    .corr_valid     (part_corr_valid[3]),
    .corr_lane      (part_corr_lane[3]),
    .corr_i         (part_corr_i[3]),
    .corr_q         (part_corr_q[3]),
    .corr_dwell     (part_corr_dwell[3]),
    .corr_periods   (part_corr_periods[3]),
    .corr_cell      (part_corr_cell[3]),
    .corr_error     (part_corr_error[3]),
    .dwell_run      (part_dwell_run[3]),
    .dwell_start    (part_dwell_start[3]),
    .dwell_num      (part_dwell_num[3]),
    .dwell_swap     (part_dwell_swap[3]),
    .dwell_blank    (part_dwell_blank[3]),
    .dwell_fetch    (part_dwell_fetch[3]),
    .dwell_cell     (part_dwell_cell[3]),
    .dwell_fetched  (part_dwell_fetched[3]),
    .cfg_req        (part_cfg_req[3]),
    .cfg_write      (part_cfg_write[3]),
    .cfg_space      (part_cfg_space[3]),
    .cfg_addr       (part_cfg_addr[3]),
    .cfg_wdata      (part_cfg_wdata[3]),
    .cfg_ack        (part_cfg_ack[3]),
    .cfg_rdata      (part_cfg_rdata[3]),
    .bist_req       (part_bist_req[3]),
    .bist_idle      (part_bist_idle[3]),
    .bist_start     (part_bist_start[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[3]),
    .bist_fail_addr (part_bist_fail_addr[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12 +: 4]),
    .scan_out       (scan_out[12 +: 4])
  );


  // Top chains are stitched in after placement
  assign scan_out[19:16] = '0;

  // Combined beam
  mbt_combiner u_combiner (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .psum_valid (psum_valid),
    .psum_i     (psum_i),
    .psum_q     (psum_q),
    .beam_i     (beam_i),
    .beam_q     (beam_q),
    .beam_valid (beam_valid),
    .drop       (combiner_drop)
  );

  // Host interface
  mbt_axi_slave u_axi_slave (
    .aclk          (aclk),
    .arst_n        (axi_rst_n),
    .arst_sync_n   (axi_rst_sync_n),
    .core_rst_n    (core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .core_ready    (core_ready),
    .slave_ready   (slave_ready)
  );

  // Sticky error sources
  assign err_set = {steer_replaced, |corr_error, dwell_incomplete, combiner_drop};

  mbt_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_sync_n      (core_rst_sync_n),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .core_ready      (core_ready),
    .slave_ready     (slave_ready),
    .track           (track),
    .hold            (hold),
    .dwell_len       (dwell_len),
    .settle          (settle),
    .hist_shift      (hist_shift),
    .sigma_floor     (sigma_floor),
    .dt              (dt),
    .q_theta         (q_theta),
    .q_omega         (q_omega),
    .q_bias          (q_bias),
    .r_angle         (r_angle),
    .r_rate          (r_rate),
    .slope_az        (slope_az),
    .slope_el        (slope_el),
    .cell_shift      (cell_shift),
    .init_cell       (init_cell),
    .p0_theta        (p0_theta),
    .p0_omega        (p0_omega),
    .p0_bias         (p0_bias),
    .track_clear     (track_clear),
    .sts_tracking    (sts_tracking),
    .sts_hold_active (sts_hold_active),
    .sts_bist_active (bist_active),
    .sts_pending     (steer_pending),
    .err_set         (err_set),
    .theta_az        (state_theta_az),
    .omega_az        (state_omega_az),
    .bias_az         (state_bias_az),
    .theta_el        (state_theta_el),
    .omega_el        (state_omega_el),
    .bias_el         (state_bias_el),
    .dwell_num       (sts_dwell_num),
    .skip_count      (sts_skip_count),
    .active_cell     (sts_cell),
    .update_cycles   (sts_update_cycles),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_space       (cfg_space),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .mem_req         (mem_req),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata)
  );

  // Test access and memory BIST
  mbt_tap u_tap (
    .tck               (tck),
    .trst_n            (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status),
    .status_toggle     (status_toggle),
    .status_seen       (status_seen)
  );

  mbt_mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_sync_n         (core_rst_sync_n),
    .bist_start_toggle  (bist_start_toggle),
    .bist_status        (bist_status),
    .status_toggle      (status_toggle),
    .status_seen        (status_seen),
    .bist_active        (bist_active),
    .track_clear        (track_clear),
    .bist_req           (bist_req),
    .bist_idle          (bist_idle),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_addr     (bist_fail_addr),
    .top_bist_req       (top_bist_req),
    .top_bist_idle      (top_bist_idle),
    .beam_bist_en       (beam_bist_en),
    .beam_bist_men      (beam_bist_men),
    .beam_bist_wen      (beam_bist_wen),
    .beam_bist_ren      (beam_bist_ren),
    .beam_bist_addr     (beam_bist_addr),
    .beam_bist_din      (beam_bist_din),
    .beam_dout          (beam_dout),
    .inertial_bist_en   (inertial_bist_en),
    .inertial_bist_men  (inertial_bist_men),
    .inertial_bist_wen  (inertial_bist_wen),
    .inertial_bist_ren  (inertial_bist_ren),
    .inertial_bist_addr (inertial_bist_addr),
    .inertial_bist_din  (inertial_bist_din),
    .inertial_dout      (inertial_dout)
  );

  // Dwell control
  mbt_dwell_ctrl #(
    .N_LANES (N_LANES)
  ) u_dwell_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .track                (track),
    .hold                 (hold),
    .dwell_len            (dwell_len),
    .init_cell            (init_cell),
    .bist_active          (bist_active),
    .dwell_run            (dwell_run),
    .dwell_start          (dwell_start),
    .dwell_num            (dwell_num),
    .dwell_swap           (dwell_swap),
    .dwell_fetch          (dwell_fetch),
    .dwell_cell           (dwell_cell),
    .dwell_fetched        (dwell_fetched),
    .corr_valid           (corr_valid),
    .corr_lane            (corr_lane),
    .corr_i               (corr_i),
    .corr_q               (corr_q),
    .corr_dwell           (corr_dwell),
    .corr_periods         (corr_periods),
    .corr_cell            (corr_cell),
    .mono_start           (mono_start),
    .measure_az           (measure_az),
    .measure_el           (measure_el),
    .lane_i               (lane_i),
    .lane_q               (lane_q),
    .mono_done            (mono_done),
    .mono_valid_az        (mono_valid_az),
    .mono_valid_el        (mono_valid_el),
    .mono_skip_az         (mono_skip_az),
    .mono_skip_el         (mono_skip_el),
    .filter_init          (filter_init),
    .filter_start         (filter_start),
    .filter_done          (filter_done),
    .filter_skips         (filter_skips),
    .filter_angle_skipped (filter_angle_skipped),
    .theta_az             (theta_az),
    .omega_az             (omega_az),
    .bias_az              (bias_az),
    .theta_el             (theta_el),
    .omega_el             (omega_el),
    .bias_el              (bias_el),
    .nav_capture          (nav_capture),
    .nav_new              (nav_new),
    .nav_age              (nav_age),
    .nav_az               (nav_az),
    .nav_el               (nav_el),
    .steer_update         (steer_update),
    .steer_flush          (steer_flush),
    .steer_release        (steer_release),
    .steer_pending        (steer_pending),
    .steer_cell           (steer_cell),
    .steer_pending_new    (steer_pending_new),
    .steer_busy           (steer_busy),
    .record_write         (record_write),
    .record_addr          (record_addr),
    .beam_record          (beam_record),
    .inertial_record      (inertial_record),
    .sts_tracking         (sts_tracking),
    .sts_hold_active      (sts_hold_active),
    .sts_dwell_num        (sts_dwell_num),
    .sts_skip_count       (sts_skip_count),
    .sts_cell             (sts_cell),
    .sts_update_cycles    (sts_update_cycles),
    .state_theta_az       (state_theta_az),
    .state_omega_az       (state_omega_az),
    .state_bias_az        (state_bias_az),
    .state_theta_el       (state_theta_el),
    .state_omega_el       (state_omega_el),
    .state_bias_el        (state_bias_el),
    .incomplete           (dwell_incomplete)
  );

  // Monopulse ratio and filter
  mbt_monopulse #(
    .N_LANES (N_LANES)
  ) u_monopulse (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (mono_start),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .measure_az  (measure_az),
    .measure_el  (measure_el),
    .sigma_floor (sigma_floor),
    .slope_az    (slope_az),
    .slope_el    (slope_el),
    .done        (mono_done),
    .z_valid_az  (mono_valid_az),
    .z_valid_el  (mono_valid_el),
    .z_az        (mono_z_az),
    .z_el        (mono_z_el),
    .skip_az     (mono_skip_az),
    .skip_el     (mono_skip_el),
    .div_req     (div_req),
    .div_num     (div_num),
    .div_den     (div_den),
    .div_ack     (div_ack),
    .div_quot    (div_quot)
  );

  mbt_kalman u_kalman (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .init          (filter_init),
    .p0_theta      (p0_theta),
    .p0_omega      (p0_omega),
    .p0_bias       (p0_bias),
    .dt            (dt),
    .q_theta       (q_theta),
    .q_omega       (q_omega),
    .q_bias        (q_bias),
    .r_angle       (r_angle),
    .r_rate        (r_rate),
    .start         (filter_start),
    .angle_az      (mono_valid_az),
    .angle_el      (mono_valid_el),
    .z_az          (mono_z_az),
    .z_el          (mono_z_el),
    .rate          (nav_new),
    .nav_az        (nav_az),
    .nav_el        (nav_el),
    .busy          (kalman_busy),
    .done          (filter_done),
    .skip_count    (filter_skips),
    .angle_skipped (filter_angle_skipped),
    .theta_az      (theta_az),
    .omega_az      (omega_az),
    .bias_az       (bias_az),
    .theta_el      (theta_el),
    .omega_el      (omega_el),
    .bias_el       (bias_el),
    .mono_div_req  (div_req),
    .mono_div_num  (div_num),
    .mono_div_den  (div_den),
    .mono_div_ack  (div_ack),
    .mono_div_quot (div_quot)
  );

  // Inertial rate
  mbt_nav u_nav (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .nav_rate_az (nav_rate_az),
    .nav_rate_el (nav_rate_el),
    .nav_valid   (nav_valid),
    .nav_ready   (nav_ready),
    .capture     (nav_capture),
    .rate_az     (nav_az),
    .rate_el     (nav_el),
    .rate_new    (nav_new),
    .rate_age    (nav_age)
  );

  // Steering
  mbt_steer u_steer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cell_shift    (cell_shift),
    .settle        (settle),
    .update        (steer_update),
    .theta_az      (state_theta_az),
    .theta_el      (state_theta_el),
    .flush         (steer_flush),
    .release_batch (steer_release),
    .pending       (steer_pending),
    .pending_cell  (steer_cell),
    .pending_new   (steer_pending_new),
    .busy          (steer_busy),
    .blank         (steer_blank),
    .replaced      (steer_replaced),
    .steer_cmd     (steer_cmd),
    .steer_valid   (steer_valid),
    .steer_ready   (steer_ready)
  );

  // Records
  mbt_records u_records (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_sync_n         (core_rst_sync_n),
    .test_enable        (test_enable),
    .record_write       (record_write),
    .record_addr        (record_addr),
    .beam_record        (beam_record),
    .inertial_record    (inertial_record),
    .mem_req            (mem_req),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .top_bist_req       (top_bist_req),
    .top_bist_idle      (top_bist_idle),
    .beam_bist_en       (beam_bist_en),
    .beam_bist_men      (beam_bist_men),
    .beam_bist_wen      (beam_bist_wen),
    .beam_bist_ren      (beam_bist_ren),
    .beam_bist_addr     (beam_bist_addr),
    .beam_bist_din      (beam_bist_din),
    .beam_dout          (beam_dout),
    .inertial_bist_en   (inertial_bist_en),
    .inertial_bist_men  (inertial_bist_men),
    .inertial_bist_wen  (inertial_bist_wen),
    .inertial_bist_ren  (inertial_bist_ren),
    .inertial_bist_addr (inertial_bist_addr),
    .inertial_bist_din  (inertial_bist_din),
    .inertial_dout      (inertial_dout)
  );

endmodule
