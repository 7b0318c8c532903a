// Reset synchronizer
module mbt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Registers that drive a clock-domain crossing take this fully synchronous copy,
  // so their outputs never change between clock edges when the reset asserts
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Hand the reset to the pin in scan test
  assign rst_n = test_mode ? rst_in_n : stage2;
  assign rst_sync_n = test_mode ? rst_in_n : stage3;

endmodule
