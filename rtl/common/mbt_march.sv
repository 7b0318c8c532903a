// March C- engine
module mbt_march #(
  parameter int DATA_WIDTH = 64,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [ADDR_WIDTH-1:0] fail_addr,
  output logic                  men,
  output logic                  wen,
  output logic                  ren,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [DATA_WIDTH-1:0] din,
  input  logic [DATA_WIDTH-1:0] dout
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]            element;
  logic                  second;
  logic                  data;
  logic                  check_early;
  logic                  expect_early;
  logic [ADDR_WIDTH-1:0] addr_early;
  logic                  check_late;
  logic                  expect_late;
  logic [ADDR_WIDTH-1:0] addr_late;
  logic                  two_ops;
  logic                  descending;
  logic                  last_address;
  logic [2:0]            next_element;
  logic                  next_descending;
  logic                  mismatch;

  // Decode the elements
  // Elements 1 to 4 read then write each word, 3 and 4 run from the top address down.
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? addr == '0 : addr == '1;
  assign next_element = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;

  // Step through the operations, one a cycle
  // The data register drives every data-in pin, and during a read it holds the value expected back. These registers
  // drive the SRAM's BIST pins, so they reset only on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      element <= '0;
      second <= 1'b0;
      addr <= '0;
      data <= 1'b0;
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else if (start && !busy) begin
      element <= '0;
      second <= 1'b0;
      addr <= '0;
      data <= 1'b0;
      men <= 1'b1;
      wen <= 1'b1;
      ren <= 1'b0;
    end else if (men) begin
      if (two_ops && !second) begin
        second <= 1'b1;
        data <= element == 3'd1 || element == 3'd3;
        wen <= 1'b1;
        ren <= 1'b0;
      end else if (last_address && element == LAST_ELEMENT) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else if (last_address) begin
        element <= next_element;
        second <= 1'b0;
        addr <= next_descending ? '1 : '0;
        data <= next_element == 3'd2 || next_element == 3'd4;
        wen <= 1'b0;
        ren <= 1'b1;
      end else begin
        second <= 1'b0;
        addr <= descending ? addr - 1'b1 : addr + 1'b1;
        data <= element == 3'd2 || element == 3'd4;
        wen <= element == 3'd0;
        ren <= element != 3'd0;
      end
    end
  end

  assign din = {DATA_WIDTH{data}};

  // Follow each read to its registered data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_early <= 1'b0;
      expect_early <= 1'b0;
      addr_early <= '0;
      check_late <= 1'b0;
      expect_late <= 1'b0;
      addr_late <= '0;
    end else begin
      check_early <= men && ren;
      expect_early <= data;
      addr_early <= addr;
      check_late <= check_early;
      expect_late <= expect_early;
      addr_late <= addr_early;
    end
  end

  // Compare and keep the first failure
  assign mismatch = check_late && dout != {DATA_WIDTH{expect_late}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= '0;
      done <= 1'b0;
    end else if (start && !busy) begin
      fail <= 1'b0;
      fail_addr <= '0;
      done <= 1'b0;
    end else begin
      if (mismatch && !fail) begin
        fail <= 1'b1;
        fail_addr <= addr_late;
      end
      if (check_late && !check_early && !men) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = men || check_early || check_late;

endmodule
