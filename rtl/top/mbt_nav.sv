// Inertial rate capture
module mbt_nav (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] nav_rate_az,
  input  logic [23:0] nav_rate_el,
  input  logic        nav_valid,
  output logic        nav_ready,
  input  logic        capture,
  output logic [23:0] rate_az,
  output logic [23:0] rate_el,
  output logic        rate_new,
  output logic [2:0]  rate_age
);

  logic        take;
  logic [23:0] latest_az;
  logic [23:0] latest_el;
  logic        arrived;
  logic [2:0]  age;

  // Ready from the first edge after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nav_ready <= 1'b0;
    end else begin
      nav_ready <= 1'b1;
    end
  end

  assign take = nav_valid && nav_ready;

  // Keep the latest sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_az <= '0;
      latest_el <= '0;
    end else if (take) begin
      latest_az <= nav_rate_az;
      latest_el <= nav_rate_el;
    end
  end

  // Count dwell starts since that sample
  // The age reads 7 until the first sample arrives, so no record claims a fresh rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      age <= 3'd7;
    end else if (take) begin
      arrived <= 1'b1;
      age <= '0;
    end else if (capture) begin
      arrived <= 1'b0;
      if (age != 3'd7) begin
        age <= age + 3'd1;
      end
    end
  end

  // Capture for the dwell that ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_az <= '0;
      rate_el <= '0;
      rate_new <= 1'b0;
      rate_age <= 3'd7;
    end else if (capture) begin
      rate_az <= latest_az;
      rate_el <= latest_el;
      rate_new <= arrived;
      rate_age <= age;
    end
  end

endmodule
