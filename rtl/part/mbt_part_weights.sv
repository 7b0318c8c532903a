// Weight flops and prefetch
module mbt_part_weights #(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  hold,
  input  logic                  dwell_fetch,
  input  logic [5:0]            dwell_cell,
  output logic                  dwell_fetched,
  output logic                  fetch_request,
  output logic [7:0]            fetch_address,
  input  logic                  fetch_grant,
  input  logic [63:0]           table_rdata,
  input  logic                  swap_request,
  output logic [5:0]            active_cell,
  input  logic [1:0]            sample_index,
  input  logic                  dwell_odd,
  output logic [11:0]           combine_weight,
  output logic [N_LANES*12-1:0] lane_weight
);

  logic            fetch_start;
  logic [5:0]      fetch_cell;
  logic [1:0]      fetch_word;
  logic            fetching;
  logic            issued;
  logic [1:0]      issued_word;
  logic            returning;
  logic [1:0]      returning_word;
  logic            landing;
  logic [1:0]      landing_word;
  logic            swap;
  logic            active_clk;
  wire  [3:0][59:0] shadow;
  logic [3:0][59:0] active;
  logic [59:0]     word;

  // Issue the four reads of a cell
  // A new fetch drops the reads of the old one still on their way back.
  assign fetch_start = dwell_fetch && !hold;
  assign fetch_request = fetching;
  assign fetch_address = {fetch_cell, fetch_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_word <= '0;
      fetch_cell <= '0;
    end else if (hold) begin
      fetching <= 1'b0;
    end else if (fetch_start) begin
      fetching <= 1'b1;
      fetch_word <= '0;
      fetch_cell <= dwell_cell;
    end else if (fetch_grant) begin
      fetch_word <= fetch_word + 2'd1;
      fetching <= fetch_word != 2'd3;
    end
  end

  // Follow each read to the table read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_word <= '0;
      returning <= 1'b0;
      returning_word <= '0;
      landing <= 1'b0;
      landing_word <= '0;
    end else begin
      issued <= fetch_grant && !fetch_start && !hold;
      issued_word <= fetch_word;
      returning <= issued && !fetch_start && !hold;
      returning_word <= issued_word;
      landing <= returning && !fetch_start && !hold;
      landing_word <= returning_word;
    end
  end

  // Load the shadow words
  for (genvar j = 0; j < 4; j++) begin : g_shadow
    logic        shadow_clk;
    logic [59:0] stored;

    mbt_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing && landing_word == j),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      stored <= table_rdata[59:0];
    end

    assign shadow[j] = stored;
  end

  // Mark a complete set
  // A complete set outlasts a BIST hold, since a swap owed from before the hold is made during it.
  assign swap = swap_request && dwell_fetched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_fetched <= 1'b0;
    end else if (fetch_start || swap) begin
      dwell_fetched <= 1'b0;
    end else if (landing && landing_word == 2'd3) begin
      dwell_fetched <= 1'b1;
    end
  end

  // Swap shadow into active
  mbt_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      active_cell <= '0;
    end else begin
      active <= shadow;
      active_cell <= fetch_cell;
    end
  end

  // Select the weights of the sample's subarray
  assign word = active[sample_index];

  always_ff @(posedge clk) begin
    combine_weight <= word[11:0];
  end

  if (N_LANES == 4) begin : g_four_lanes
    always_ff @(posedge clk) begin
      lane_weight <= word[59:12];
    end
  end else begin : g_two_lanes
    // Odd dwells measure elevation
    always_ff @(posedge clk) begin
      lane_weight[11:0] <= dwell_odd ? word[47:36] : word[23:12];
      lane_weight[23:12] <= dwell_odd ? word[59:48] : word[35:24];
    end
  end

endmodule
