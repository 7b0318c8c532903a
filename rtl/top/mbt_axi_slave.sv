// AXI4-Lite slave
module mbt_axi_slave (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        arst_sync_n,
  input  logic        core_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready,
  output logic        slave_ready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   open;
  logic   offering;
  logic   offer_write;
  logic   offer_read;
  logic   write_taken;
  logic   read_taken;
  logic   answered;
  logic   response_taken;

  // Offer one transfer at a time, the write first
  // core_rst_n asserts with rst_n, ahead of core_ready, which follows the core reset only through the core's
  // synchronizer, so no offer is made at an aclk edge at which rst_n is already low. rst_n is asynchronous to aclk,
  // so a fall inside a ready register's setup and hold window can leave it metastable; its output then has the rest
  // of the aclk cycle to settle before the slave's registers or the master's take it.
  assign open = (state == IDLE) && slave_ready && core_ready && core_rst_n;
  assign offering = s_axi_awready || s_axi_arready;
  assign offer_write = open && !offering && s_axi_awvalid && s_axi_wvalid;
  assign offer_read = open && !offering && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);

  // Raise and drop the ready outputs on aclk edges alone
  // The registers behind write_taken and read_taken and a master that sees the pins up to the output delay before
  // an edge then agree on every transfer: one offered before a core reset completes at the next edge and is
  // answered with SLVERR. aresetn resets the master as well, so it clears these registers at once.
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= offer_write;
      s_axi_wready <= offer_write;
      s_axi_arready <= offer_read;
    end
  end

  assign write_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
  assign read_taken = s_axi_arvalid && s_axi_arready;

  // Send the request to the register file
  // These registers feed clk registers directly, so they take only the synchronous reset and change on aclk
  // edges alone. While the slave is held, the register file copies req_toggle without acting on it.
  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      slave_ready <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      slave_ready <= 1'b1;
      if (write_taken) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b1;
        req_addr <= s_axi_awaddr;
        req_wdata <= s_axi_wdata;
      end else if (read_taken) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b0;
        req_addr <= s_axi_araddr;
      end
    end
  end

  // Follow the acknowledge
  // ack_seen copies ack_toggle on every edge, so an answer counts only while a transfer waits for it. An answer
  // to a transfer lost in an aresetn arrives while core_ready is low and is dropped that way.
  assign answered = (state == WAIT) && core_ready && (ack_toggle != ack_seen);
  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_toggle;
    end
  end

  // Step through a transfer
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      state <= IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (write_taken || read_taken) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_ready) begin
            // The core went into reset with this transfer accepted, so answer it here
            state <= RESPOND;
            s_axi_bvalid <= req_write;
            s_axi_bresp <= SLVERR;
            s_axi_rvalid <= !req_write;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end else if (answered) begin
            state <= RESPOND;
            s_axi_bvalid <= req_write;
            s_axi_bresp <= ack_error ? SLVERR : OKAY;
            s_axi_rvalid <= !req_write;
            s_axi_rresp <= ack_error ? SLVERR : OKAY;
            s_axi_rdata <= ack_rdata;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
