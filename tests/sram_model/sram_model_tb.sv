// SRAM model against the kit's model
`timescale 1ns/1ps

module sram_model_tb;

  localparam int WIDTH = 64;
  localparam int CYCLES = 20000;

  logic             clock = 1'b0;
  logic             bist_en = 1'b0;
  logic             men, wen, ren, bist_men, bist_wen, bist_ren;
  logic [7:0]       addr, bist_addr;
  logic [WIDTH-1:0] din, bm, bist_din, bist_bm;
  logic [WIDTH-1:0] kit_dout, own_dout;
  int               errors = 0;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(WIDTH), .P_ADDR_WIDTH(8)) u_kit (
    .A_CLK(clock), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(kit_dout), .A_BM(bm), .A_BIST_CLK(clock), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // The instance name gives the model SRAM number 0 of the BIST status
  mbt_sram_model #(.WIDTH(WIDTH), .DEPTH(256)) u_part0_u_table (
    .A_CLK(clock), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(own_dout), .A_BM(bm), .A_BIST_CLK(clock), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  always #5 clock = ~clock;

  // Drive one access on the port that bist_en selects
  task automatic access(bit bist, bit enable, bit write, bit read, logic [7:0] address, logic [WIDTH-1:0] data,
                        logic [WIDTH-1:0] mask);
    @(negedge clock);
    bist_en = bist;
    {men, wen, ren, addr, din, bm} = {$urandom, $urandom, $urandom, 8'($urandom), {2{$urandom}}, {2{$urandom}}};
    {bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = {$urandom, $urandom, $urandom, 8'($urandom),
                                                                     {2{$urandom}}, {2{$urandom}}};
    if (bist) {bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = {enable, write, read, address, data, mask};
    else {men, wen, ren, addr, din, bm} = {enable, write, read, address, data, mask};
    @(posedge clock);
    #1;
  endtask

  task automatic expect_word(string what, logic [WIDTH-1:0] actual, logic [WIDTH-1:0] expected);
    if (actual !== expected) begin
      $display("sram_model: %s read %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  initial begin
    logic [WIDTH-1:0] word;

    // Fill every word through both ports
    $display("sram_model: filling");
    for (int a = 0; a < 256; a++) access(a[0], 1'b1, 1'b1, 1'b0, 8'(a), {2{$urandom}}, '1);

    // Compare random accesses
    $display("sram_model: %0d random accesses", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      access($urandom_range(0, 3) == 0, $urandom_range(0, 7) != 0, $urandom_range(0, 2) == 0, $urandom_range(0, 1),
             8'($urandom_range(0, 15)), {2{$urandom}}, {2{$urandom}} & {2{$urandom}});
      expect_word($sformatf("access %0d", cycle), own_dout, kit_dout);
    end

    // Stick bit 17 of word 5 at 1 and write zeros over it
    $display("sram_model: stuck cell");
    mbt_fault_pkg::address = 5;
    mbt_fault_pkg::bit_index = 17;
    mbt_fault_pkg::value = 1'b1;
    mbt_fault_pkg::sram = 0;
    access(1'b0, 1'b1, 1'b1, 1'b1, 8'd5, '0, '1);
    expect_word("write-through over the stuck cell", own_dout, '0);
    access(1'b0, 1'b1, 1'b0, 1'b1, 8'd5, '0, '0);
    word = '0;
    word[17] = 1'b1;
    expect_word("stuck cell", own_dout, word);
    access(1'b1, 1'b1, 1'b0, 1'b1, 8'd5, '0, '0);
    expect_word("stuck cell through the BIST port", own_dout, word);

    // Release it and write again
    mbt_fault_pkg::sram = -1;
    access(1'b0, 1'b1, 1'b1, 1'b0, 8'd5, '0, '1);
    access(1'b0, 1'b1, 1'b0, 1'b1, 8'd5, '0, '0);
    expect_word("released cell", own_dout, '0);

    if (errors == 0) $display("SRAM MODEL PASS");
    else $display("SRAM MODEL FAIL with %0d errors", errors);
    $finish;
  end

endmodule
