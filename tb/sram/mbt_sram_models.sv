// SRAM models with a stuck cell

// Single-port SRAM with bit mask and BIST port
// A write sets the bits whose mask bit is 1, and a read in the same cycle returns the new word (write-through). A
// read alone returns the stored word. The BIST port takes over every input while A_BIST_EN is 1. A_DLY has no
// effect. While the bench arms a stuck cell in this SRAM, that bit keeps its stuck value in the array whatever is
// written, so a later read returns it, while a write-through read still returns the written data.
module mbt_sram_model #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) (
  input  logic                     A_CLK,
  input  logic                     A_MEN,
  input  logic                     A_WEN,
  input  logic                     A_REN,
  input  logic [$clog2(DEPTH)-1:0] A_ADDR,
  input  logic [WIDTH-1:0]         A_DIN,
  input  logic                     A_DLY,
  output logic [WIDTH-1:0]         A_DOUT,
  input  logic [WIDTH-1:0]         A_BM,
  input  logic                     A_BIST_CLK,
  input  logic                     A_BIST_EN,
  input  logic                     A_BIST_MEN,
  input  logic                     A_BIST_WEN,
  input  logic                     A_BIST_REN,
  input  logic [$clog2(DEPTH)-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]         A_BIST_DIN,
  input  logic [WIDTH-1:0]         A_BIST_BM
);

  logic [WIDTH-1:0] array [DEPTH];
  logic [WIDTH-1:0] read_word;
  int number;

  // Find the SRAM's number from its instance path
  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int number_of(string path);
    if (path_has(path, "u_beam_state")) return 8;
    if (path_has(path, "u_inertial")) return 9;
    for (int k = 0; k < 4; k++) begin
      if (path_has(path, $sformatf("u_part%0d", k))) begin
        if (path_has(path, "u_table")) return 2 * k;
        if (path_has(path, "u_history_sram")) return 2 * k + 1;
      end
    end
    return -1;
  endfunction

  initial number = number_of($sformatf("%m"));

  // Select the port
  wire                     clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                     enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                     write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                     read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [$clog2(DEPTH)-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]         data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]         mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire stuck = number >= 0 && mbt_fault_pkg::sram == number;

  // Access the array
  always @(posedge clock) begin
    logic [WIDTH-1:0] written;
    written = (array[address] & ~mask) | (data & mask);
    if (enable && write) begin
      array[address] <= written;
      if (read) read_word <= written;
    end else if (enable && read) begin
      read_word <= array[address];
    end
  end

  // Hold the stuck cell
  always @(negedge clock) begin
    if (stuck) array[mbt_fault_pkg::address][mbt_fault_pkg::bit_index] <= mbt_fault_pkg::value;
  end

  assign A_DOUT = read_word;

endmodule

// Kit SRAM of 256 words of 64 bits
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  mbt_sram_model #(.WIDTH(64), .DEPTH(256)) u_model (.*);

endmodule

// Kit SRAM of 256 words of 48 bits
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  mbt_sram_model #(.WIDTH(48), .DEPTH(256)) u_model (.*);

endmodule
