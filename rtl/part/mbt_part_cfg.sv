// Configuration slave and SRAM ports
module mbt_part_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        test_enable,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_space,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata,
  input  logic        hold,
  input  logic        bist_en,
  input  logic        fetch_request,
  input  logic [7:0]  fetch_address,
  output logic        fetch_grant,
  input  logic        history_write,
  input  logic [7:0]  history_address,
  input  logic [63:0] history_data,
  output logic [4:0]  hist_shift,
  output logic        error_clear,
  output logic        table_men,
  output logic        table_wen,
  output logic        table_ren,
  output logic [7:0]  table_addr,
  output logic [63:0] table_din,
  input  logic [63:0] table_dout,
  output logic [63:0] table_rdata,
  output logic        history_men,
  output logic        history_wen,
  output logic        history_ren,
  output logic [7:0]  history_addr,
  output logic [63:0] history_din,
  input  logic [63:0] history_dout,
  output logic [63:0] history_rdata
);

  localparam logic [1:0] SPACE_REGISTERS = 2'd0;
  localparam logic [1:0] SPACE_TABLE = 2'd1;
  localparam logic [1:0] SPACE_HISTORY = 2'd2;

  logic        pending;
  logic        request_write;
  logic [1:0]  request_space;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        request_clk;
  logic        immediate;
  logic        table_issue;
  logic        history_issue;
  logic        history_store;
  logic        access_sent;
  logic        access_made;
  logic        access_returned;
  logic        table_reading;
  logic        history_reading;
  logic        table_read_clk;
  logic        history_read_clk;
  logic        history_din_clk;
  logic        answer;
  logic [63:0] answer_data;
  logic        answer_clk;

  // Take a request
  // The request data register drives the table's data-in pins directly, since only this port writes the table.
  mbt_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_space <= cfg_space;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  assign table_din = request_data;

  // Decide how the request is served
  // During BIST an access to an SRAM is answered at once with zero data and no effect.
  assign immediate = pending && (request_space == SPACE_REGISTERS || request_space == 2'd3 || hold
                     || (request_space == SPACE_HISTORY && request_write));
  assign fetch_grant = fetch_request && !hold;
  assign table_issue = pending && request_space == SPACE_TABLE && !hold && !fetch_request;
  assign history_store = history_write && !hold;
  assign history_issue = pending && request_space == SPACE_HISTORY && !request_write && !hold && !history_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      access_sent <= 1'b0;
      access_made <= 1'b0;
      access_returned <= 1'b0;
    end else begin
      if (cfg_req) begin
        pending <= 1'b1;
      end else if (immediate || table_issue || history_issue) begin
        pending <= 1'b0;
      end
      access_sent <= table_issue || history_issue;
      access_made <= access_sent;
      access_returned <= access_made;
    end
  end

  // Drive the table port, prefetch first
  // The registers at the SRAM pins reset only on a clock edge, so that the macro never sees its enables and address
  // change between edges and write a wrong word when rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_men <= 1'b0;
      table_wen <= 1'b0;
      table_ren <= 1'b0;
      table_addr <= '0;
    end else begin
      table_men <= fetch_grant || table_issue;
      table_wen <= table_issue && request_write;
      table_ren <= fetch_grant || (table_issue && !request_write);
      if (fetch_grant) begin
        table_addr <= fetch_address;
      end else if (table_issue) begin
        table_addr <= request_address;
      end
    end
  end

  // Drive the history port, dwell-end writes first
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      history_men <= 1'b0;
      history_wen <= 1'b0;
      history_ren <= 1'b0;
      history_addr <= '0;
    end else begin
      history_men <= history_store || history_issue;
      history_wen <= history_store;
      history_ren <= history_issue;
      if (history_store) begin
        history_addr <= history_address;
      end else if (history_issue) begin
        history_addr <= request_address;
      end
    end
  end

  mbt_clock_gate u_history_din_gate (
    .clk         (clk),
    .enable      (history_store),
    .test_enable (test_enable),
    .gated_clk   (history_din_clk)
  );

  always_ff @(posedge history_din_clk) begin
    history_din <= history_data;
  end

  // Register the read data at the SRAM pins
  // The read registers stay clocked during BIST, where the March engines compare their contents.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_reading <= 1'b0;
      history_reading <= 1'b0;
    end else begin
      table_reading <= table_men && table_ren;
      history_reading <= history_men && history_ren;
    end
  end

  mbt_clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (table_reading || bist_en),
    .test_enable (test_enable),
    .gated_clk   (table_read_clk)
  );

  mbt_clock_gate u_history_read_gate (
    .clk         (clk),
    .enable      (history_reading || bist_en),
    .test_enable (test_enable),
    .gated_clk   (history_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    table_rdata <= table_dout;
  end

  always_ff @(posedge history_read_clk) begin
    history_rdata <= history_dout;
  end

  // Write the partition registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_shift <= 5'd16;
    end else if (immediate && request_write && request_space == SPACE_REGISTERS && request_address == 8'd0) begin
      hist_shift <= request_data[4:0];
    end
  end

  assign error_clear = immediate && request_write && request_space == SPACE_REGISTERS && request_address == 8'd1;

  // Answer
  assign answer = immediate || access_returned;

  always_comb begin
    if (access_returned) begin
      answer_data = request_space == SPACE_TABLE ? table_rdata : history_rdata;
    end else if (request_space == SPACE_REGISTERS && !request_write && request_address == 8'd0) begin
      answer_data = 64'(hist_shift);
    end else begin
      answer_data = '0;
    end
  end

  mbt_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= answer_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= answer;
    end
  end

endmodule
