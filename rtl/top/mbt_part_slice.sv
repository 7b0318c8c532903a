// Partition register slice
module mbt_part_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        top_dwell_run,
  input  logic        top_dwell_start,
  input  logic [7:0]  top_dwell_num,
  input  logic        top_dwell_swap,
  input  logic        top_dwell_blank,
  input  logic        top_dwell_fetch,
  input  logic [5:0]  top_dwell_cell,
  output logic        top_dwell_fetched,
  input  logic        top_cfg_req,
  input  logic        top_cfg_write,
  input  logic [1:0]  top_cfg_space,
  input  logic [7:0]  top_cfg_addr,
  input  logic [63:0] top_cfg_wdata,
  output logic        top_cfg_ack,
  output logic [63:0] top_cfg_rdata,
  input  logic        top_bist_req,
  input  logic        top_bist_start,
  output logic        top_bist_idle,
  output logic        top_bist_done,
  output logic [1:0]  top_bist_fail,
  output logic [15:0] top_bist_fail_addr,
  output logic        top_corr_valid,
  output logic [1:0]  top_corr_lane,
  output logic [39:0] top_corr_i,
  output logic [39:0] top_corr_q,
  output logic [7:0]  top_corr_dwell,
  output logic [14:0] top_corr_periods,
  output logic [5:0]  top_corr_cell,
  output logic        top_corr_error,

  output logic        part_dwell_run,
  output logic        part_dwell_start,
  output logic [7:0]  part_dwell_num,
  output logic        part_dwell_swap,
  output logic        part_dwell_blank,
  output logic        part_dwell_fetch,
  output logic [5:0]  part_dwell_cell,
  input  logic        part_dwell_fetched,
  output logic        part_cfg_req,
  output logic        part_cfg_write,
  output logic [1:0]  part_cfg_space,
  output logic [7:0]  part_cfg_addr,
  output logic [63:0] part_cfg_wdata,
  input  logic        part_cfg_ack,
  input  logic [63:0] part_cfg_rdata,
  output logic        part_bist_req,
  output logic        part_bist_start,
  input  logic        part_bist_idle,
  input  logic        part_bist_done,
  input  logic [1:0]  part_bist_fail,
  input  logic [15:0] part_bist_fail_addr,
  input  logic        part_corr_valid,
  input  logic [1:0]  part_corr_lane,
  input  logic [39:0] part_corr_i,
  input  logic [39:0] part_corr_q,
  input  logic [7:0]  part_corr_dwell,
  input  logic [14:0] part_corr_periods,
  input  logic [5:0]  part_corr_cell,
  input  logic        part_corr_error
);

  // Control toward the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_dwell_run <= 1'b0;
      part_dwell_start <= 1'b0;
      part_dwell_swap <= 1'b0;
      part_dwell_blank <= 1'b0;
      part_dwell_fetch <= 1'b0;
      part_cfg_req <= 1'b0;
      part_bist_req <= 1'b0;
      part_bist_start <= 1'b0;
    end else begin
      part_dwell_run <= top_dwell_run;
      part_dwell_start <= top_dwell_start;
      part_dwell_swap <= top_dwell_swap;
      part_dwell_blank <= top_dwell_blank;
      part_dwell_fetch <= top_dwell_fetch;
      part_cfg_req <= top_cfg_req;
      part_bist_req <= top_bist_req;
      part_bist_start <= top_bist_start;
    end
  end

  // Data toward the partition
  always_ff @(posedge clk) begin
    part_dwell_num <= top_dwell_num;
    part_dwell_cell <= top_dwell_cell;
    part_cfg_write <= top_cfg_write;
    part_cfg_space <= top_cfg_space;
    part_cfg_addr <= top_cfg_addr;
    part_cfg_wdata <= top_cfg_wdata;
  end

  // Control from the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_dwell_fetched <= 1'b0;
      top_cfg_ack <= 1'b0;
      top_bist_idle <= 1'b0;
      top_bist_done <= 1'b0;
      top_corr_valid <= 1'b0;
      top_corr_error <= 1'b0;
    end else begin
      top_dwell_fetched <= part_dwell_fetched;
      top_cfg_ack <= part_cfg_ack;
      top_bist_idle <= part_bist_idle;
      top_bist_done <= part_bist_done;
      top_corr_valid <= part_corr_valid;
      top_corr_error <= part_corr_error;
    end
  end

  // Data from the partition
  always_ff @(posedge clk) begin
    top_cfg_rdata <= part_cfg_rdata;
    top_bist_fail <= part_bist_fail;
    top_bist_fail_addr <= part_bist_fail_addr;
    top_corr_lane <= part_corr_lane;
    top_corr_i <= part_corr_i;
    top_corr_q <= part_corr_q;
    top_corr_dwell <= part_corr_dwell;
    top_corr_periods <= part_corr_periods;
    top_corr_cell <= part_corr_cell;
  end

endmodule
