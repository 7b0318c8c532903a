// Memory BIST of the partition SRAMs
module mbt_part_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        bist_req,
  input  logic        bist_start,
  input  logic        table_men,
  input  logic        history_men,
  input  logic [63:0] table_rdata,
  input  logic [63:0] history_rdata,
  output logic        hold,
  output logic        bist_en,
  output logic        bist_idle,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  output logic [15:0] bist_fail_addr,
  output logic        table_bist_men,
  output logic        table_bist_wen,
  output logic        table_bist_ren,
  output logic [7:0]  table_bist_addr,
  output logic [63:0] table_bist_din,
  output logic        history_bist_men,
  output logic        history_bist_wen,
  output logic        history_bist_ren,
  output logic [7:0]  history_bist_addr,
  output logic [63:0] history_bist_din
);

  logic requested;
  logic start;
  logic ran;
  logic table_busy;
  logic table_done;
  logic history_busy;
  logic history_done;

  // Stop the partition while BIST is requested
  // Hold stays up for one cycle after A_BIST_EN falls, so that no functional access follows the change directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 1'b0;
      hold <= 1'b0;
    end else begin
      requested <= bist_req;
      hold <= bist_req || bist_en;
    end
  end

  // Hand the SRAMs over after a cycle with no access
  // bist_en drives A_BIST_EN, so it resets only on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_en <= 1'b0;
    end else if (!bist_en && requested && hold && !table_men && !history_men) begin
      bist_en <= 1'b1;
    end else if (bist_en && !requested && !table_busy && !history_busy) begin
      bist_en <= 1'b0;
    end
  end

  assign bist_idle = bist_en;

  // Run March C- on both SRAMs together
  assign start = bist_start && bist_en && requested && !table_busy && !history_busy;

  mbt_march #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (8)
  ) u_table_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .start      (start),
    .busy       (table_busy),
    .done       (table_done),
    .fail       (bist_fail[0]),
    .fail_addr  (bist_fail_addr[7:0]),
    .men        (table_bist_men),
    .wen        (table_bist_wen),
    .ren        (table_bist_ren),
    .addr       (table_bist_addr),
    .din        (table_bist_din),
    .dout       (table_rdata)
  );

  mbt_march #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (8)
  ) u_history_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .start      (start),
    .busy       (history_busy),
    .done       (history_done),
    .fail       (bist_fail[1]),
    .fail_addr  (bist_fail_addr[15:8]),
    .men        (history_bist_men),
    .wen        (history_bist_wen),
    .ren        (history_bist_ren),
    .addr       (history_bist_addr),
    .din        (history_bist_din),
    .dout       (history_rdata)
  );

  // Report the run until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ran <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      if (!requested) begin
        ran <= 1'b0;
      end else if (start) begin
        ran <= 1'b1;
      end
      bist_done <= requested && ran && !start && table_done && history_done;
    end
  end

endmodule
