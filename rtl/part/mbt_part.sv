// Beam tracker partition
module mbt_part #(
  parameter int N_LANES = mbt_pkg::N_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [1:0]  smp_idx,
  input  logic        smp_valid,
  input  logic        smp_chip,
  output logic [24:0] psum_i,
  output logic [24:0] psum_q,
  output logic        psum_valid,
  output logic        corr_valid,
  output logic [1:0]  corr_lane,
  output logic [39:0] corr_i,
  output logic [39:0] corr_q,
  output logic [7:0]  corr_dwell,
  output logic [14:0] corr_periods,
  output logic [5:0]  corr_cell,
  output logic        corr_error,
  input  logic        dwell_run,
  input  logic        dwell_start,
  input  logic [7:0]  dwell_num,
  input  logic        dwell_swap,
  input  logic        dwell_blank,
  input  logic        dwell_fetch,
  input  logic [5:0]  dwell_cell,
  output logic        dwell_fetched,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_space,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata,
  input  logic        bist_req,
  output logic        bist_idle,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  output logic [15:0] bist_fail_addr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Accept two or four lanes only
  // Three lanes cannot form both squint pairs.
  if (N_LANES != 2 && N_LANES != 4) begin : g_lanes_illegal
    $fatal(1, "mbt_part: N_LANES is %0d, only 2 and 4 are legal", N_LANES);
  end

  logic                  test_enable;
  logic                  reset_stage;
  logic                  rst_sync_n;
  logic                  hold;
  logic                  bist_en;
  logic                  error_clear;
  logic [4:0]            hist_shift;

  logic [1:0]            sample_index;
  logic                  dwell_odd;
  logic                  dwell_end;
  logic                  swap_request;
  logic [7:0]            ending_dwell;
  logic [14:0]           ending_periods;
  logic signed [16:0]    despread_i;
  logic signed [16:0]    despread_q;
  logic                  product_valid;
  logic [1:0]            product_index;
  logic                  product_first;
  logic                  product_complete;
  logic                  product_accumulate;
  logic                  product_last;
  logic                  product_report;

  logic                  fetch_request;
  logic [7:0]            fetch_address;
  logic                  fetch_grant;
  logic [5:0]            active_cell;
  logic [11:0]           combine_weight;
  logic [N_LANES*12-1:0] lane_weight;

  logic                  drain_step;
  logic [1:0]            drain_index;
  logic                  drain_first;
  logic [3:0]            live;
  logic [N_LANES*16-1:0] lane_history;
  logic [N_LANES*40-1:0] lane_sum_i;
  logic [N_LANES*40-1:0] lane_sum_q;
  logic                  history_write;
  logic [7:0]            history_address;
  logic [63:0]           history_data;

  logic                  table_men;
  logic                  table_wen;
  logic                  table_ren;
  logic [7:0]            table_addr;
  logic [63:0]           table_din;
  logic [63:0]           table_dout;
  logic [63:0]           table_rdata;
  logic                  table_bist_men;
  logic                  table_bist_wen;
  logic                  table_bist_ren;
  logic [7:0]            table_bist_addr;
  logic [63:0]           table_bist_din;
  logic                  history_men;
  logic                  history_wen;
  logic                  history_ren;
  logic [7:0]            history_addr;
  logic [63:0]           history_din;
  logic [63:0]           history_dout;
  logic [63:0]           history_rdata;
  logic                  history_bist_men;
  logic                  history_bist_wen;
  logic                  history_bist_ren;
  logic [7:0]            history_bist_addr;
  logic [63:0]           history_bist_din;

  // Open the clock gates in scan test
  assign test_enable = test_mode || scan_en;

  // Chains are stitched in after placement
  assign scan_out = '0;

  // Copy the reset for the SRAM ports
  // The registers that drive the SRAM pins reset synchronously from this copy, so that no macro input changes
  // between clock edges when rst_n falls.
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
  end

  assign rst_sync_n = reset_stage;

  // Sample input and dwell control
  mbt_part_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_idx            (smp_idx),
    .smp_valid          (smp_valid),
    .smp_chip           (smp_chip),
    .dwell_run          (dwell_run),
    .dwell_start        (dwell_start),
    .dwell_num          (dwell_num),
    .dwell_swap         (dwell_swap),
    .dwell_blank        (dwell_blank),
    .hold               (hold),
    .error_clear        (error_clear),
    .sample_index       (sample_index),
    .dwell_odd          (dwell_odd),
    .dwell_end          (dwell_end),
    .swap_request       (swap_request),
    .ending_dwell       (ending_dwell),
    .ending_periods     (ending_periods),
    .despread_i         (despread_i),
    .despread_q         (despread_q),
    .product_valid      (product_valid),
    .product_index      (product_index),
    .product_first      (product_first),
    .product_complete   (product_complete),
    .product_accumulate (product_accumulate),
    .product_last       (product_last),
    .product_report     (product_report),
    .index_error        (corr_error)
  );

  // Weights
  mbt_part_weights #(
    .N_LANES (N_LANES)
  ) u_weights (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .hold           (hold),
    .dwell_fetch    (dwell_fetch),
    .dwell_cell     (dwell_cell),
    .dwell_fetched  (dwell_fetched),
    .fetch_request  (fetch_request),
    .fetch_address  (fetch_address),
    .fetch_grant    (fetch_grant),
    .table_rdata    (table_rdata),
    .swap_request   (swap_request),
    .active_cell    (active_cell),
    .sample_index   (sample_index),
    .dwell_odd      (dwell_odd),
    .combine_weight (combine_weight),
    .lane_weight    (lane_weight)
  );

  // Combined beam
  mbt_part_beam u_beam (
    .clk              (clk),
    .rst_n            (rst_n),
    .despread_i       (despread_i),
    .despread_q       (despread_q),
    .weight           (combine_weight),
    .product_valid    (product_valid),
    .product_first    (product_first),
    .product_complete (product_complete),
    .psum_i           (psum_i),
    .psum_q           (psum_q),
    .psum_valid       (psum_valid)
  );

  // Offset lanes
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    mbt_part_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .despread_i         (despread_i),
      .despread_q         (despread_q),
      .weight             (lane_weight[lane*12 +: 12]),
      .product_accumulate (product_accumulate),
      .product_index      (product_index),
      .drain_step         (drain_step),
      .drain_index        (drain_index),
      .drain_first        (drain_first),
      .live               (live),
      .hist_shift         (hist_shift),
      .history_i          (lane_history[lane*16 +: 8]),
      .history_q          (lane_history[lane*16+8 +: 8]),
      .sum_i              (lane_sum_i[lane*40 +: 40]),
      .sum_q              (lane_sum_q[lane*40 +: 40])
    );
  end

  // Dwell end and reports
  mbt_part_history #(
    .N_LANES (N_LANES)
  ) u_history (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .hold               (hold),
    .product_accumulate (product_accumulate),
    .product_index      (product_index),
    .product_last       (product_last),
    .product_report     (product_report),
    .dwell_end          (dwell_end),
    .ending_dwell       (ending_dwell),
    .ending_periods     (ending_periods),
    .active_cell        (active_cell),
    .lane_history       (lane_history),
    .lane_sum_i         (lane_sum_i),
    .lane_sum_q         (lane_sum_q),
    .drain_step         (drain_step),
    .drain_index        (drain_index),
    .drain_first        (drain_first),
    .live               (live),
    .history_write      (history_write),
    .history_address    (history_address),
    .history_data       (history_data),
    .corr_valid         (corr_valid),
    .corr_lane          (corr_lane),
    .corr_i             (corr_i),
    .corr_q             (corr_q),
    .corr_dwell         (corr_dwell),
    .corr_periods       (corr_periods),
    .corr_cell          (corr_cell)
  );

  // Configuration and SRAM ports
  mbt_part_cfg u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sync_n      (rst_sync_n),
    .test_enable     (test_enable),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_space       (cfg_space),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .hold            (hold),
    .bist_en         (bist_en),
    .fetch_request   (fetch_request),
    .fetch_address   (fetch_address),
    .fetch_grant     (fetch_grant),
    .history_write   (history_write),
    .history_address (history_address),
    .history_data    (history_data),
    .hist_shift      (hist_shift),
    .error_clear     (error_clear),
    .table_men       (table_men),
    .table_wen       (table_wen),
    .table_ren       (table_ren),
    .table_addr      (table_addr),
    .table_din       (table_din),
    .table_dout      (table_dout),
    .table_rdata     (table_rdata),
    .history_men     (history_men),
    .history_wen     (history_wen),
    .history_ren     (history_ren),
    .history_addr    (history_addr),
    .history_din     (history_din),
    .history_dout    (history_dout),
    .history_rdata   (history_rdata)
  );

  // Memory BIST
  mbt_part_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_sync_n        (rst_sync_n),
    .bist_req          (bist_req),
    .bist_start        (bist_start),
    .table_men         (table_men),
    .history_men       (history_men),
    .table_rdata       (table_rdata),
    .history_rdata     (history_rdata),
    .hold              (hold),
    .bist_en           (bist_en),
    .bist_idle         (bist_idle),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .table_bist_men    (table_bist_men),
    .table_bist_wen    (table_bist_wen),
    .table_bist_ren    (table_bist_ren),
    .table_bist_addr   (table_bist_addr),
    .table_bist_din    (table_bist_din),
    .history_bist_men  (history_bist_men),
    .history_bist_wen  (history_bist_wen),
    .history_bist_ren  (history_bist_ren),
    .history_bist_addr (history_bist_addr),
    .history_bist_din  (history_bist_din)
  );

  // Phase table
  mbt_sram_256x64 u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (table_men),
    .wen       (table_wen),
    .ren       (table_ren),
    .addr      (table_addr),
    .din       (table_din),
    .dout      (table_dout),
    .bist_en   (bist_en),
    .bist_men  (table_bist_men),
    .bist_wen  (table_bist_wen),
    .bist_ren  (table_bist_ren),
    .bist_addr (table_bist_addr),
    .bist_din  (table_bist_din)
  );

  // Correlation history
  mbt_sram_256x64 u_history_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (history_men),
    .wen       (history_wen),
    .ren       (history_ren),
    .addr      (history_addr),
    .din       (history_din),
    .dout      (history_dout),
    .bist_en   (bist_en),
    .bist_men  (history_bist_men),
    .bist_wen  (history_bist_wen),
    .bist_ren  (history_bist_ren),
    .bist_addr (history_bist_addr),
    .bist_din  (history_bist_din)
  );

endmodule
