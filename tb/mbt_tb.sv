// Tracker top-level testbench
`timescale 1ns/1ps

module mbt_tb;
  import mbt_model_pkg::*;

  localparam int LANES = 4;
  localparam int SLOTS = 32768;
  localparam int MAX_DWELLS = 256;
  localparam int CHECK_DELAY = 280;
  localparam int SPARSE_FIRST = 100;
  localparam int SPARSE_PERIODS = 4;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_ERRORS = 16'h000C;
  localparam logic [15:0] A_DWELL_LEN = 16'h0010;
  localparam logic [15:0] A_SETTLE = 16'h0014;
  localparam logic [15:0] A_HIST_SHIFT = 16'h0018;
  localparam logic [15:0] A_SIGMA_FLOOR = 16'h001C;
  localparam logic [15:0] A_DT = 16'h0020;
  localparam logic [15:0] A_Q_THETA = 16'h0024;
  localparam logic [15:0] A_Q_OMEGA = 16'h0028;
  localparam logic [15:0] A_Q_BIAS = 16'h002C;
  localparam logic [15:0] A_R_ANGLE = 16'h0030;
  localparam logic [15:0] A_R_RATE = 16'h0034;
  localparam logic [15:0] A_SLOPE_AZ = 16'h0038;
  localparam logic [15:0] A_SLOPE_EL = 16'h003C;
  localparam logic [15:0] A_CELL_SHIFT = 16'h0040;
  localparam logic [15:0] A_INIT_CELL = 16'h0044;
  localparam logic [15:0] A_P0_THETA = 16'h0048;
  localparam logic [15:0] A_P0_OMEGA = 16'h004C;
  localparam logic [15:0] A_P0_BIAS = 16'h0050;
  localparam logic [15:0] A_THETA_AZ = 16'h0060;
  localparam logic [15:0] A_DWELL_NUM = 16'h0078;
  localparam logic [15:0] A_SKIP_COUNT = 16'h007C;
  localparam logic [15:0] A_CELL = 16'h0080;
  localparam logic [15:0] A_UPDATE_CYCLES = 16'h0084;
  localparam logic [15:0] A_TABLE = 16'h1000;
  localparam logic [15:0] A_HISTORY = 16'h4000;
  localparam logic [15:0] A_BEAM_STATE = 16'h6000;
  localparam logic [15:0] A_INERTIAL = 16'h6800;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;

  logic [15:0] smp_i [4] = '{default: '0};
  logic [15:0] smp_q [4] = '{default: '0};
  logic [1:0]  smp_idx [4] = '{default: '0};
  logic        smp_valid [4] = '{default: 1'b0};
  logic        smp_chip [4] = '{default: 1'b0};

  logic [15:0] beam_i;
  logic [15:0] beam_q;
  logic        beam_valid;
  logic [31:0] steer_cmd;
  logic        steer_valid;
  logic        steer_ready = 1'b1;
  bit          steer_ready_want = 1'b1;
  bit          steer_ready_random = 1'b0;

  logic [23:0] nav_rate_az = '0;
  logic [23:0] nav_rate_el = '0;
  logic        nav_valid = 1'b0;
  logic        nav_ready;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  mbt_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .smp0_i        (smp_i[0]),
    .smp0_q        (smp_q[0]),
    .smp0_idx      (smp_idx[0]),
    .smp0_valid    (smp_valid[0]),
    .smp0_chip     (smp_chip[0]),
    .smp1_i        (smp_i[1]),
    .smp1_q        (smp_q[1]),
    .smp1_idx      (smp_idx[1]),
    .smp1_valid    (smp_valid[1]),
    .smp1_chip     (smp_chip[1]),
    .smp2_i        (smp_i[2]),
    .smp2_q        (smp_q[2]),
    .smp2_idx      (smp_idx[2]),
    .smp2_valid    (smp_valid[2]),
    .smp2_chip     (smp_chip[2]),
    .smp3_i        (smp_i[3]),
    .smp3_q        (smp_q[3]),
    .smp3_idx      (smp_idx[3]),
    .smp3_valid    (smp_valid[3]),
    .smp3_chip     (smp_chip[3]),
    .beam_i        (beam_i),
    .beam_q        (beam_q),
    .beam_valid    (beam_valid),
    .steer_cmd     (steer_cmd),
    .steer_valid   (steer_valid),
    .steer_ready   (steer_ready),
    .nav_rate_az   (nav_rate_az),
    .nav_rate_el   (nav_rate_el),
    .nav_valid     (nav_valid),
    .nav_ready     (nav_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en)
  );

  // Run selection

  string  test_name = "workload";
  real    period_ns = 7.518;
  int     aclk_phase = 0;
  longint cycle = 0;
  bit     resets_acted = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("aclk_phase=%d", aclk_phase));
    void'($value$plusargs("period_ns=%f", period_ns));
    axi_trace = $test$plusargs("axi_trace");
  end

  // Clocks
  // aclk toggles on every clk rising edge, so it rises on every second one. Its start level picks the phase.
  initial begin
    #0.001;
    aclk = (aclk_phase != 0);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // TAP clock, asynchronous to clk
  // tck_stopped parks tck low from its next half period on, and it resumes on the same grid.
  bit     tck_stopped = 1'b0;
  longint tck_rises = 0;

  initial begin
    #3.1;
    forever #20.0 tck = !tck && !tck_stopped;
  end

  always @(posedge tck) tck_rises <= tck_rises + 1;

  always @(posedge clk) cycle <= cycle + 1;

  // Failure reporting

  task automatic fail(string message);
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen !== expected) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endtask

  // Watchdog
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run %s did not finish", test_name));
  end

  // Bench copy of the registers

  filter_cfg_t cfg = '{default: '0};
  axis_t       shown_az = '{default: 0};
  axis_t       shown_el = '{default: 0};
  int          dwell_len_reg = 1024;
  int          settle_reg = 16;
  int          hist_shift_reg = 16;
  int          init_cell_reg = 36;

  task automatic reset_register_copy();
    cfg.dt = 32'h0000_0100;
    cfg.q_theta = 32'h0000_0010;
    cfg.q_omega = 32'h0000_0010;
    cfg.q_bias = 32'h0000_0001;
    cfg.r_angle = 32'h0001_0000;
    cfg.r_rate = 32'h0001_0000;
    cfg.slope_az = 32'h0001_0000;
    cfg.slope_el = 32'h0001_0000;
    cfg.sigma_floor = 1;
    cfg.cell_shift = 16;
    cfg.p0_theta = 32'h0001_0000;
    cfg.p0_omega = 32'h0001_0000;
    cfg.p0_bias = 32'h0001_0000;
    dwell_len_reg = 1024;
    settle_reg = 16;
    hist_shift_reg = 16;
    init_cell_reg = 36;
    shown_az = '{default: 0};
    shown_el = '{default: 0};
  endtask

  function automatic void note_register_write(logic [15:0] address, logic [31:0] data);
    case ({address[15:2], 2'b00})
      A_DWELL_LEN: begin
        dwell_len_reg = data[14:0];
        if (dwell_len_reg < 1024) dwell_len_reg = 1024;
        if (dwell_len_reg > 16384) dwell_len_reg = 16384;
      end
      A_SETTLE: settle_reg = data[15:0];
      A_HIST_SHIFT: hist_shift_reg = data[4:0];
      A_SIGMA_FLOOR: cfg.sigma_floor = data;
      A_DT: cfg.dt = data;
      A_Q_THETA: cfg.q_theta = data;
      A_Q_OMEGA: cfg.q_omega = data;
      A_Q_BIAS: cfg.q_bias = data;
      A_R_ANGLE: cfg.r_angle = data;
      A_R_RATE: cfg.r_rate = data;
      A_SLOPE_AZ: cfg.slope_az = data;
      A_SLOPE_EL: cfg.slope_el = data;
      A_CELL_SHIFT: cfg.cell_shift = (data[4:0] == 0) ? 1 : data[4:0];
      A_INIT_CELL: init_cell_reg = data[5:0];
      A_P0_THETA: cfg.p0_theta = data;
      A_P0_OMEGA: cfg.p0_omega = data;
      A_P0_BIAS: cfg.p0_bias = data;
      default: ;
    endcase
  endfunction

  // AXI master

  bit axi_busy = 1'b0;
  int axi_reads_open = 0;
  int axi_writes_open = 0;
  int axi_timeout = 400;

  task automatic axi_lock();
    while (axi_busy) @(posedge aclk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  // Bench processes act 1 ns after an aclk edge, where every output already shows the state after the edge, and
  // a handshake is judged on the values seen before the edge that follows.
  task automatic aclk_tick();
    @(posedge aclk);
    #1.0;
  endtask

  task automatic axi_wait_write_response(output logic [1:0] resp);
    int   waited;
    logic valid;
    logic ready;
    waited = 0;
    forever begin
      valid = s_axi_bvalid;
      ready = s_axi_bready;
      resp = s_axi_bresp;
      aclk_tick();
      if (valid && ready) break;
      if (++waited > axi_timeout) fail("AXI write response never came");
    end
  endtask

  task automatic axi_wait_read_response(output logic [31:0] data, output logic [1:0] resp);
    int   waited;
    logic valid;
    logic ready;
    waited = 0;
    forever begin
      valid = s_axi_rvalid;
      ready = s_axi_rready;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      aclk_tick();
      if (valid && ready) break;
      if (++waited > axi_timeout) fail("AXI read response never came");
    end
  endtask

  task automatic axi_wait_write_accept(input logic [15:0] address);
    int   waited;
    logic address_ready;
    logic data_ready;
    waited = 0;
    forever begin
      address_ready = s_axi_awready;
      data_ready = s_axi_wready;
      aclk_tick();
      if (address_ready !== data_ready) fail("awready and wready differ");
      if (address_ready) break;
      if (++waited > axi_timeout) fail($sformatf("AXI write to 0x%04h never accepted", address));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // Scramble the bus once taken, so the slave must work from its own copy
    s_axi_awaddr = ~s_axi_awaddr;
    s_axi_wdata = ~s_axi_wdata;
  endtask

  task automatic axi_wait_read_accept(input logic [15:0] address);
    int   waited;
    logic ready;
    waited = 0;
    forever begin
      ready = s_axi_arready;
      aclk_tick();
      if (ready) break;
      if (++waited > axi_timeout) fail($sformatf("AXI read of 0x%04h never accepted", address));
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = ~s_axi_araddr;
  endtask

  task automatic axi_issue_write(input logic [15:0] address, input logic [31:0] data);
    aclk_tick();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_wait_write_accept(address);
  endtask

  task automatic axi_issue_read(input logic [15:0] address);
    aclk_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    axi_wait_read_accept(address);
  endtask

  // Transfers from any process go through one server, so that every caller stays small
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_tickets = 0;
  int           axi_served = 0;
  logic [31:0]  axi_result_data = '0;
  logic [1:0]   axi_result_resp = '0;
  bit           axi_trace = 1'b0;
  event         axi_answered;

  initial begin
    axi_request_t request;
    forever begin
      wait (axi_requests.size() > 0);
      axi_lock();
      request = axi_requests.pop_front();
      if (request.write) begin
        axi_issue_write(request.address, request.data);
        axi_wait_write_response(axi_result_resp);
        axi_result_data = '0;
        if (axi_result_resp == OKAY) note_register_write(request.address, request.data);
      end else begin
        axi_issue_read(request.address);
        axi_wait_read_response(axi_result_data, axi_result_resp);
      end
      if (axi_trace) $display("[%0t] AXI %s 0x%04h: %08h resp %0d", $time, request.write ? "write" : "read",
                              request.address, request.write ? request.data : axi_result_data, axi_result_resp);
      axi_served++;
      -> axi_answered;
      axi_unlock();
      #0.001;
    end
  end

  task automatic axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] result, output logic [1:0] resp);
    int ticket;
    ticket = axi_tickets++;
    axi_requests.push_back('{write: write, address: address, data: data});

    // Wait on one shared event, because a wait on the ticket would give every call site a trigger of its own
    while (axi_served <= ticket) @(axi_answered);
    result = axi_result_data;
    resp = axi_result_resp;
  endtask

  task automatic axi_write_resp(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, unused, resp);
  endtask

  task automatic axi_read_resp(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_transfer(1'b0, address, 32'h0, data, resp);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write_resp(address, data, resp);
    if (resp !== OKAY) fail($sformatf("AXI write to 0x%04h answered %0d", address, resp));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_resp(address, data, resp);
    if (resp !== OKAY) fail($sformatf("AXI read of 0x%04h answered %0d", address, resp));
  endtask

  task automatic axi_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    expect_equal($sformatf("%s (0x%04h)", what, address), data, expected);
  endtask

  task automatic axi_expect_slverr_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write_resp(address, data, resp);
    expect_equal($sformatf("write response at 0x%04h", address), resp, SLVERR);
  endtask

  task automatic axi_expect_slverr_read(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read_resp(address, data, resp);
    expect_equal($sformatf("read response at 0x%04h", address), resp, SLVERR);
    expect_equal($sformatf("read data of an SLVERR at 0x%04h", address), data, 0);
  endtask

  task automatic axi_read64(input logic [15:0] address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(address, low);
    axi_read(address + 16'd4, high);
    word = {high, low};
  endtask

  // Count every response against its request, so a stale or repeated answer is caught
  // The count starts once the resets have acted, because the bus outputs hold no defined value before that, and
  // it restarts from zero while aresetn is low, since a reset ends every open transfer.
  always @(posedge aclk) begin
    if (axi_trace && (s_axi_arvalid || s_axi_rvalid || s_axi_awvalid || s_axi_bvalid))
      $display("[%0t] aclk: ar %b/%b r %b/%b aw %b/%b w %b/%b b %b/%b", $time, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready);
    if (!resets_acted || !aresetn) begin
      axi_reads_open = 0;
      axi_writes_open = 0;
    end else begin
      if (s_axi_rvalid && s_axi_rready && axi_reads_open == 0) fail("read response with no read outstanding");
      if (s_axi_bvalid && s_axi_bready && axi_writes_open == 0) fail("write response with no write outstanding");
      if (s_axi_arvalid && s_axi_arready) axi_reads_open++;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) axi_writes_open++;
      if (s_axi_rvalid && s_axi_rready) axi_reads_open--;
      if (s_axi_bvalid && s_axi_bready) axi_writes_open--;
    end
  end

  // Keep every ready low in aresetn
  always @(posedge aclk) begin
    if (resets_acted && !aresetn && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high during aresetn");
  end

  // Ready outputs around a core reset
  string   ready_case = "";
  realtime ready_fall_time = 0.0;
  longint  ready_fall_rises = 0;
  realtime ready_rise_time = 0.0;
  realtime aclk_rise_time = 0.0;
  longint  aclk_rises = 0;
  bit      ready_edge_watch = 1'b0;
  string   ready_edge_fault = "";

  always @(posedge aclk) begin
    aclk_rise_time = $realtime;
    aclk_rises++;
  end

  always @(posedge s_axi_awready or posedge s_axi_arready) ready_rise_time = $realtime;

  // Offer no transfer at an aclk edge with rst_n low
  // A ready that rose at the edge before rst_n fell may stay 1 until the next edge, so only a rise is judged. The
  // levels after the edge are read 0.5 ns later, ahead of any bench process.
  always @(posedge aclk) begin
    logic [2:0] earlier;
    logic [2:0] risen;
    logic       reset_low;
    earlier = {s_axi_awready, s_axi_wready, s_axi_arready};
    reset_low = (rst_n === 1'b0);
    #0.5;
    risen = {s_axi_awready, s_axi_wready, s_axi_arready} & ~earlier;
    if (resets_acted && reset_low && |risen === 1'b1)
      fail($sformatf("%sready rose at an aclk edge with rst_n low (awready %b, wready %b, arready %b after the edge)",
                     ready_case == "" ? "" : {ready_case, ": "}, s_axi_awready, s_axi_wready, s_axi_arready));
  end

  // Change the readys at aclk rising edges alone
  // The bench runs the RTL with zero delays, so 0.5 ns after the edge is ample. The first change elsewhere is
  // printed at once but fails the case only once its transfer is answered, so that a missing answer is still
  // reported as such.
  localparam realtime READY_EDGE_SLACK = 0.5;

  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (ready_edge_watch && resets_acted && aresetn === 1'b1 && ready_edge_fault == ""
        && $realtime - aclk_rise_time > READY_EDGE_SLACK) begin
      ready_edge_fault = {$sformatf("%s: awready %b, wready %b, arready %b", ready_case, s_axi_awready, s_axi_wready,
                                    s_axi_arready),
                          $sformatf(" changed %0.2f ns after an aclk edge and %0.2f ns after the rst_n fall",
                                    $realtime - aclk_rise_time, $realtime - ready_fall_time)};
      $display("[%0t] %s", $time, ready_edge_fault);
    end
  end

  task automatic judge_ready_edges();
    if (ready_edge_fault != "") fail({ready_edge_fault, ", expected changes only at aclk rising edges"});
  endtask

  // Check outputs held at 0 in reset
  always @(posedge clk) begin
    if (resets_acted) begin
      if (!aresetn && {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid} !== '0)
        fail($sformatf("AXI write outputs %b %b %0d %b during aresetn", s_axi_awready, s_axi_wready, s_axi_bresp,
                       s_axi_bvalid));
      if (!aresetn && {s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid} !== '0)
        fail($sformatf("AXI read outputs %b %h %0d %b during aresetn", s_axi_arready, s_axi_rdata, s_axi_rresp,
                       s_axi_rvalid));
      if (!rst_n && {beam_i, beam_q, beam_valid, steer_valid, nav_ready, scan_out} !== '0)
        fail($sformatf("beam %h %h %b, steer_valid %b, nav_ready %b, scan_out %h during rst_n", beam_i, beam_q,
                       beam_valid, steer_valid, nav_ready, scan_out));
      if (!trst_n && {tdo, tdo_en} !== '0) fail($sformatf("tdo %b, tdo_en %b during trst_n", tdo, tdo_en));
    end
  end

  always @(posedge clk) begin
    if (resets_acted) begin
      if (!rst_n && nav_ready) fail("nav_ready high during rst_n");
      if (!rst_n && beam_valid) fail("beam_valid high during rst_n");
      if (!rst_n && steer_valid) fail("steer_valid high during rst_n");
      if (rst_n && !test_mode && scan_out !== '0) fail("scan_out not low in functional use");
    end
  end

  // TAP master

  bit tap_check_enable = 1'b1;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    for (int i = 0; i < count; i++) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
      if (tap_check_enable && tdo_en !== 1'b1) fail("tdo_en low in Shift-IR");
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (tdo_en !== 1'b0) fail("tdo_en high in Run-Test/Idle");
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
      if (tap_check_enable && tdo_en !== 1'b1) fail("tdo_en low in Shift-DR");
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    expect_equal("Capture-IR value", captured, 4'b0001);
  endtask

  task automatic tap_check_idcode();
    logic [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_shift_dr(32, 32'h0, value);
    expect_equal("IDCODE", value, 32'h1000_A001);
  endtask

  task automatic tap_bist_status(output logic [31:0] status);
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(32, 32'h0, status);
  endtask

  task automatic tap_bist_start();
    logic [31:0] unused;
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr(1, 32'h1, unused);
  endtask

  // Phase table contents
  // Offset weights change little between cells and have no Q part, so the monopulse ratio stays within
  // 7/16 and the loop keeps to the nine cells around the centre.

  logic [63:0] table_copy [4][256] = '{default: '{default: '0}};
  bit          table_known [4][256] = '{default: '{default: 0}};

  function automatic logic [5:0] field6(int value);
    return 6'(value);
  endfunction

  bit flat_elevation = 1'b0;

  function automatic logic [63:0] table_word(int part, int cell_id, int subarray, int version);
    logic [63:0] word;
    int combine_i;
    int combine_q;
    int az_offset;
    int el_offset;
    int cell_term;
    combine_i = ((cell_id * 7 + part * 5 + subarray * 3 + version * 11) % 41) - 20;
    combine_q = ((cell_id * 3 + part * 13 + subarray * 9 + version * 5) % 37) - 18;
    az_offset = (subarray == 0) ? 6 : (subarray == 1) ? -6 : (subarray == 2) ? 3 : -3;
    el_offset = (subarray < 2) ? 4 : -4;
    cell_term = (cell_id % 3) - 1;
    word = {4'(part + subarray + version),
            6'd0, field6(16 - el_offset), 6'd0, field6(16 + el_offset + cell_term),
            6'd0, field6(16 - az_offset), 6'd0, field6(16 + az_offset + cell_term),
            field6(combine_q), field6(combine_i)};

    // Zero elevation weights give no elevation sum, so only the azimuth angle update runs
    if (flat_elevation) word[59:36] = '0;
    return word;
  endfunction

  function automatic logic [15:0] table_address(int part, int word);
    return A_TABLE + 16'(part * 16'h0800) + 16'(word * 8);
  endfunction

  task automatic write_table_word(int part, int word, logic [63:0] value);
    axi_write(table_address(part, word), value[31:0]);
    axi_write(table_address(part, word) + 16'd4, value[63:32]);
    table_copy[part][word] = value;
    table_known[part][word] = 1'b1;
  endtask

  task automatic write_cell(int cell_id, int version);
    for (int part = 0; part < 4; part++) begin
      for (int j = 0; j < 4; j++) write_table_word(part, 4 * cell_id + j, table_word(part, cell_id, j, version));
    end
  endtask

  function automatic int cell_of(int ia, int ie);
    return 8 * (ie + 4) + (ia + 4);
  endfunction

  int table_version = 0;

  task automatic load_tables();
    $display("[%0t] loading the phase tables, version %0d", $time, table_version);
    for (int ie = -1; ie <= 1; ie++) begin
      for (int ia = -1; ia <= 1; ia++) write_cell(cell_of(ia, ie), table_version);
    end
  endtask

  // Sample source
  // Slots are four clk cycles from the bench's start, and a port sends index n of a slot in its cycle n. Every
  // slot's samples are logged so that the model can rebuild the lane sums once the dwell grid is known.

  typedef enum int {SLOT_NORMAL, SLOT_BLANKED} slot_kind_t;

  logic [15:0] log_i [SLOTS][16] = '{default: '{default: '0}};
  logic [15:0] log_q [SLOTS][16] = '{default: '{default: '0}};
  logic        log_chip [SLOTS][16] = '{default: '{default: '0}};
  logic [3:0]  log_valid [SLOTS][4] = '{default: '{default: '0}};
  slot_kind_t  log_kind [SLOTS] = '{default: SLOT_NORMAL};
  bit          log_in_reset [SLOTS] = '{default: 0};
  bit          log_burst [SLOTS][4] = '{default: '{default: 0}};

  bit     source_on = 1'b0;
  longint slot = 0;
  int     phase_in_slot = 0;
  bit     port_silent [4] = '{default: 1'b0};
  longint drop_slot = -1;
  longint resume_slot = -1;
  longint burst_first [4] = '{default: -1};
  longint burst_last [4] = '{default: -1};
  int     drop_port = 0;
  int     drop_index = 1;
  bit     zero_dwell [MAX_DWELLS] = '{default: 0};
  bit     full_scale_dwell [MAX_DWELLS] = '{default: 0};
  bit     quiet_dwell [MAX_DWELLS] = '{default: 0};
  bit     sparse_dwell [MAX_DWELLS] = '{default: 0};
  bit     force_zero = 1'b0;
  int     seed = 1;

  function automatic int hash(int a, int b, int c);
    int unsigned h;
    h = 32'h9E37_79B9 ^ (a * 32'h85EB_CA6B) ^ (b * 32'hC2B2_AE35) ^ (c * 32'h27D4_EB2F) ^ (seed * 32'h1656_67B1);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return int'(h & 32'h7FFF_FFFF);
  endfunction

  // Tracking state of the bench
  typedef enum int {TRACK_IDLE, TRACK_WAIT, TRACK_RUN} track_state_t;

  track_state_t track_state = TRACK_IDLE;
  int           track_epoch = 0;
  longint       dwell_start [MAX_DWELLS + 1] = '{default: 0};
  int           dwell_length [MAX_DWELLS] = '{default: 0};
  int           dwells_known = 0;

  // Length of a dwell, the next one taking the register as it stands
  function automatic int length_of(int d);
    return (d < dwells_known) ? dwell_length[d] : dwell_len_reg;
  endfunction

  // Dwell of a slot once the grid is known, else -1
  function automatic int dwell_of(longint s);
    if (track_state != TRACK_RUN) return -1;
    if (s < dwell_start[0]) return -1;
    for (int d = 0; d <= dwells_known && d < MAX_DWELLS; d++) begin
      if (s >= dwell_start[d] && s < dwell_start[d] + length_of(d)) return d;
    end
    return -1;
  endfunction

  // Steering batch state seen at the port
  bit     batch_open = 1'b0;
  longint release_slot = -1000;
  longint accept_slot = -1000;
  int     batch_count = 0;

  // Pattern of a dwell: one amplitude per subarray, one phase for the dwell
  // The amplitudes lean towards one side in each axis for two dwells at a time, so the loop walks across cells.
  function automatic void base_sample(int d, int part, int subarray, output int s_i, output int s_q);
    int amplitude;
    int c;
    int s;
    int phase;
    int lean_az;
    int lean_el;
    lean_az = hash(d / 2, 1, 2) % 3 - 1;
    lean_el = hash(d / 2, 3, 4) % 3 - 1;
    amplitude = 3000 + 100 * part + hash(d, part, subarray) % 300;
    amplitude += 2400 * lean_az * ((subarray % 2 == 0) ? 1 : -1);
    amplitude += 2400 * lean_el * ((subarray < 2) ? 1 : -1);
    phase = hash(d, 7, 7) % 8;

    // Sparse dwells take a phase in which both parts carry signal
    if (d < MAX_DWELLS && sparse_dwell[d]) phase = 1;
    case (phase)
      0: begin c = 5; s = 0; end
      1: begin c = 4; s = 3; end
      2: begin c = 3; s = 4; end
      3: begin c = 0; s = 5; end
      4: begin c = -3; s = 4; end
      5: begin c = -4; s = -3; end
      6: begin c = -5; s = 0; end
      default: begin c = 3; s = -4; end
    endcase
    s_i = amplitude * c / 5;
    s_q = amplitude * s / 5;
  endfunction

  function automatic logic slot_is_zero(longint s, int d);
    longint r;
    if (force_zero) return 1'b1;
    if (d < 0) return 1'b0;
    if (zero_dwell[d]) return 1'b1;
    r = s - dwell_start[d];
    if (sparse_dwell[d] && (r < SPARSE_FIRST || r >= SPARSE_FIRST + SPARSE_PERIODS)) return 1'b1;
    if (r >= length_of(d) - 2) return 1'b1;
    if (d > 0 && r < 4) return 1'b1;
    if (drop_slot >= 0 && s >= drop_slot - 3 && s <= drop_slot + 3) return 1'b1;
    if (resume_slot >= 0 && s >= resume_slot && s <= resume_slot + 3) return 1'b1;
    return 1'b0;
  endfunction

  // Blanking class of a slot: 0 counted, 1 blanked, 2 zero
  // The edges of the blanking window carry zeros because their exact cycle is free.
  function automatic int blank_class(longint s);
    if (batch_open) return (s < release_slot + 3) ? 2 : 1;
    if (accept_slot >= release_slot && s < accept_slot + settle_reg + 3) begin
      if (s >= release_slot + 3 && s < accept_slot + settle_reg - 3) return 1;
      return 2;
    end
    return 0;
  endfunction

  task automatic plan_slot(longint s);
    int index;
    int d;
    int pattern_dwell;
    int blank;
    int s_i;
    int s_q;
    int noise_i;
    int noise_q;
    logic chip;
    logic zero;

    index = int'(s % SLOTS);
    d = dwell_of(s);
    pattern_dwell = (d < 0) ? ((track_state == TRACK_RUN) ? dwells_known : 0) : d;
    blank = blank_class(s);
    zero = slot_is_zero(s, d) || blank == 2;
    log_kind[index] = (blank == 1) ? SLOT_BLANKED : SLOT_NORMAL;
    log_in_reset[index] = !rst_n;

    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        base_sample(pattern_dwell, k, j, s_i, s_q);
        noise_i = hash(int'(s), k, j) % 128 - 64;
        noise_q = hash(int'(s), j, k + 9) % 128 - 64;
        chip = hash(int'(s), k * 4 + j, 99) % 2;
        s_i += noise_i;
        s_q += noise_q;
        // Scale quiet dwells down
        if (pattern_dwell < MAX_DWELLS && quiet_dwell[pattern_dwell]) begin
          s_i = s_i / 128;
          s_q = s_q / 128;
        end
        if (pattern_dwell < MAX_DWELLS && full_scale_dwell[pattern_dwell]) begin
          s_i = 32768;
          s_q = (j % 2 == 0) ? 32768 : -32767;
          chip = 1'b1;
        end
        if (s >= burst_first[k] && s <= burst_last[k]) begin
          s_i = 32768;
          s_q = 32768;
          chip = 1'b1;
        end
        if (zero) begin
          s_i = 0;
          s_q = 0;
        end
        log_chip[index][4 * k + j] = chip;
        log_i[index][4 * k + j] = 16'(chip ? -s_i : s_i);
        log_q[index][4 * k + j] = 16'(chip ? -s_q : s_q);
      end
      log_valid[index][k] = port_silent[k] ? 4'b0000 : 4'b1111;
      if (s == drop_slot && k == drop_port) log_valid[index][k][drop_index] = 1'b0;
      log_burst[index][k] = (s >= burst_first[k] && s <= burst_last[k]);
    end
  endtask

  // Periods that the combiner must add, oldest first
  typedef struct {
    longint slot;
    longint index3_cycle;
    bit     optional;
  } period_t;

  period_t beam_queue [$];
  longint  reset_release_cycle = 0;
  int      latency_worst = 0;
  int      interval_worst = 0;
  longint  last_beam_cycle = -1;
  longint  last_beam_slot = -1;
  int      beams_checked = 0;

  // The source works on the falling edge, so every monitor of the rising edge has settled before it plans a slot
  longint index3_cycle = 0;

  int pause_cycles = 0;

  always @(negedge clk) begin
    int index;
    logic complete;

    // Pause every port together between two slots
    if (phase_in_slot == 0 && pause_cycles > 0) begin
      for (int k = 0; k < 4; k++) smp_valid[k] <= 1'b0;
      pause_cycles--;
    end else begin

      // Log the finished slot
      if (phase_in_slot == 0) begin
        if (slot > 0) begin
          index = int'((slot - 1) % SLOTS);
          complete = 1'b1;
          for (int k = 0; k < 4; k++) complete &= (log_valid[index][k] == 4'hF) && !log_burst[index][k];
          // Periods that start within a few cycles of the core reset release may be ignored
          if (complete && rst_n && !log_in_reset[index]) begin
            beam_queue.push_back('{slot: slot - 1, index3_cycle: index3_cycle,
                                   optional: index3_cycle < reset_release_cycle + 40});
          end
        end
        if (source_on) plan_slot(slot);
        else begin
          index = int'(slot % SLOTS);
          for (int k = 0; k < 4; k++) begin
            log_valid[index][k] = 4'b0000;
            log_burst[index][k] = 1'b0;
          end
          log_kind[index] = SLOT_NORMAL;
          log_in_reset[index] = !rst_n;
        end
      end

      // Drive the ports
      index = int'(slot % SLOTS);
      for (int k = 0; k < 4; k++) begin
        smp_i[k] <= log_i[index][4 * k + phase_in_slot];
        smp_q[k] <= log_q[index][4 * k + phase_in_slot];
        smp_chip[k] <= log_chip[index][4 * k + phase_in_slot];
        smp_idx[k] <= log_burst[index][k] ? 2'd3 : 2'(phase_in_slot);
        smp_valid[k] <= log_valid[index][k][phase_in_slot];
      end

      if (phase_in_slot == 3) begin
        index3_cycle = cycle;
        slot <= slot + 1;
      end
      phase_in_slot <= (phase_in_slot + 1) % 4;
    end
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      smp_i[k] = '0;
      smp_q[k] = '0;
      smp_idx[k] = '0;
      smp_valid[k] = 1'b0;
      smp_chip[k] = 1'b0;
    end
  end

  // Active weights
  // A switch is entered for the dwell whose start released a batch (or dwell 0); every beam sample after it must
  // use its words, and every one before it the previous words.

  typedef struct {
    longint      slot;
    int          cell_id;
    logic [63:0] words [16];
  } switch_t;

  switch_t switches [$];
  bit      weights_known = 1'b0;
  bit      anchor_armed = 1'b0;
  switch_t anchor_candidate = '{slot: 0, cell_id: 0, words: '{default: '0}};

  function automatic switch_t switch_for_cell(longint s, int cell_id);
    switch_t entry;
    entry.slot = s;
    entry.cell_id = cell_id;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) entry.words[4 * k + j] = table_copy[k][4 * cell_id + j];
    end
    return entry;
  endfunction

  function automatic int switch_index(longint s);
    int found;
    found = -1;
    foreach (switches[n]) if (switches[n].slot <= s) found = n;
    return found;
  endfunction

  function automatic void expected_beam(longint s, logic [63:0] words [16], output logic [15:0] out_i,
                                        output logic [15:0] out_q);
    int index;
    int psum_i [4];
    int psum_q [4];
    int p_i;
    int p_q;
    index = int'(s % SLOTS);
    for (int k = 0; k < 4; k++) begin
      psum_i[k] = 0;
      psum_q[k] = 0;
      for (int j = 0; j < 4; j++) begin
        product(despread(log_i[index][4 * k + j], log_chip[index][4 * k + j]),
                despread(log_q[index][4 * k + j], log_chip[index][4 * k + j]),
                words[4 * k + j], 0, p_i, p_q);
        psum_i[k] += p_i;
        psum_q[k] += p_q;
      end
    end
    combine(psum_i, psum_q, out_i, out_q);
  endfunction

  // Beam checks
  always @(posedge clk) begin
    period_t     period;
    logic [15:0] want_i;
    logic [15:0] want_q;
    logic [15:0] new_i;
    logic [15:0] new_q;
    int          n;
    int          latency;

    if (!rst_n || !resets_acted) beam_queue.delete();
    while (beam_queue.size() > 0 && beam_queue[0].optional && cycle - beam_queue[0].index3_cycle > 10)
      void'(beam_queue.pop_front());
    if (rst_n && resets_acted && beam_valid) begin
      if (beam_queue.size() == 0) fail("beam_valid with no complete period behind it");
      period = beam_queue.pop_front();
      latency = int'(cycle - period.index3_cycle);
      if (latency > latency_worst) latency_worst = latency;
      if (last_beam_slot == period.slot - 1) begin
        if (cycle - last_beam_cycle > interval_worst) interval_worst = int'(cycle - last_beam_cycle);
      end
      last_beam_cycle = cycle;
      last_beam_slot = period.slot;

      if (track_state == TRACK_WAIT) begin
        expected_beam(period.slot, anchor_candidate.words, new_i, new_q);
        n = switch_index(period.slot);
        // Dwell 0 is the first period that changes to the new weights
        if ({beam_i, beam_q} === {new_i, new_q} && (new_i != 0 || new_q != 0)) begin
          if (weights_known && n >= 0) expected_beam(period.slot, switches[n].words, want_i, want_q);
          if (anchor_armed && (!weights_known || n < 0 || {want_i, want_q} !== {new_i, new_q})) anchor_dwell(period.slot);
        end else if ({beam_i, beam_q} !== {new_i, new_q}) begin
          anchor_armed = 1'b1;
        end
        if (track_state != TRACK_RUN && weights_known && n >= 0) begin
          expected_beam(period.slot, switches[n].words, want_i, want_q);
          if ({beam_i, beam_q} !== {want_i, want_q}) begin
            fail($sformatf("beam of slot %0d before dwell 0: expected %04h %04h, seen %04h %04h",
                           period.slot, want_i, want_q, beam_i, beam_q));
          end
        end
      end else if (weights_known) begin
        n = switch_index(period.slot);
        if (n >= 0) begin
          expected_beam(period.slot, switches[n].words, want_i, want_q);
          if ({beam_i, beam_q} !== {want_i, want_q}) begin
            fail($sformatf("beam of slot %0d (cell %0d): expected %04h %04h, seen %04h %04h",
                           period.slot, switches[n].cell_id, want_i, want_q, beam_i, beam_q));
          end
          beams_checked++;
        end
      end
    end

    // A complete period must come out within the latency limit
    if (beam_queue.size() > 0 && cycle - beam_queue[0].index3_cycle > 12) begin
      fail($sformatf("no combined sample for slot %0d", beam_queue[0].slot));
    end
  end

  // Dwell grid, model and scoreboard

  axis_t       model_az = '{default: 0};
  axis_t       model_el = '{default: 0};
  int          model_skips = 0;
  logic [3:0]  errors_dont_care = '0;

  axis_t       exp_az [MAX_DWELLS] = '{default: '{default: 0}};
  axis_t       exp_el [MAX_DWELLS] = '{default: '{default: 0}};
  int          exp_skips [MAX_DWELLS] = '{default: 0};
  logic [47:0] exp_beam_record [MAX_DWELLS] = '{default: '0};
  logic [47:0] exp_nav_record [MAX_DWELLS] = '{default: '0};
  logic [63:0] exp_history [MAX_DWELLS][16] = '{default: '{default: '0}};
  bit          history_care [MAX_DWELLS][4] = '{default: '{default: 0}};
  bit          exp_complete [MAX_DWELLS] = '{default: 0};
  bit          exp_pointing [MAX_DWELLS] = '{default: 0};
  logic [31:0] exp_command [MAX_DWELLS] = '{default: '0};
  int          exp_cell [MAX_DWELLS] = '{default: 0};
  int          exp_age_base [MAX_DWELLS] = '{default: 0};
  bit          exp_age_known [MAX_DWELLS] = '{default: 0};
  bit          dwell_done [MAX_DWELLS] = '{default: 0};
  int          released_dwell = -1;
  int          age_offset = -1;
  int          update_cycles_worst = 0;
  int          update_cycles_of [MAX_DWELLS] = '{default: 0};
  longint      dwell_end_time [MAX_DWELLS] = '{default: 0};

  // Inertial samples in slots
  typedef struct {
    longint      slot;
    logic [23:0] rate_az;
    logic [23:0] rate_el;
  } nav_t;

  nav_t nav_log [$];

  task automatic anchor_dwell(longint s);
    $display("[%0t] dwell 0 starts at slot %0d (cell %0d)", $time, s, anchor_candidate.cell_id);
    anchor_candidate.slot = s;
    switches.push_back(anchor_candidate);
    weights_known = 1'b1;
    dwell_start[0] = s;
    dwell_length[0] = dwell_len_reg;
    dwell_start[1] = s + dwell_len_reg;
    dwells_known = 1;
    track_state = TRACK_RUN;
  endtask

  // Extend the grid as dwells start; the length is sampled at the start
  always @(posedge clk) begin
    if (track_state == TRACK_RUN && phase_in_slot == 0 && dwells_known < MAX_DWELLS) begin
      if (slot == dwell_start[dwells_known]) begin
        dwell_length[dwells_known] = dwell_len_reg;
        dwell_start[dwells_known + 1] = dwell_start[dwells_known] + dwell_len_reg;
        model_dwell(dwells_known - 1);
        dwells_known++;
      end
    end
  end

  function automatic int nav_age_base(int d, output bit arrived, output nav_t latest);
    int age;
    arrived = 1'b0;
    latest = '{slot: -1, rate_az: '0, rate_el: '0};
    age = 0;
    foreach (nav_log[n]) begin
      if (nav_log[n].slot < dwell_start[d + 1]) latest = nav_log[n];
    end
    if (latest.slot < 0) return -1;
    if (latest.slot >= dwell_start[d]) arrived = 1'b1;
    for (int e = 0; e <= d; e++) begin
      if (dwell_start[e + 1] > latest.slot && dwell_start[e] > latest.slot) age++;
    end
    return age;
  endfunction

  task automatic model_dwell(int d);
    longint      acc_i [4][4][5];
    longint      acc_q [4][4][5];
    longint      lane_i [5];
    longint      lane_q [5];
    longint      hist_i [4];
    longint      hist_q [4];
    int          periods [4];
    bit          silent [4];
    int          index;
    int          target;
    int          n;
    int          s_i;
    int          s_q;
    int          p_i;
    int          p_q;
    logic [63:0] words [16];
    update_t     result;
    bit          complete;
    bit          nav_new;
    nav_t        latest;
    int          age;
    logic [2:0]  age_bits;

    n = switch_index(dwell_start[d]);
    words = switches[n].words;
    for (int k = 0; k < 4; k++) begin
      periods[k] = 0;
      silent[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        for (int set = 0; set < 5; set++) begin
          acc_i[k][j][set] = 0;
          acc_q[k][j][set] = 0;
        end
      end
    end

    // Accumulate the logged samples
    // A burst sends every sample with index 3, so subarray 3 takes all four and no period completes
    for (longint s = dwell_start[d]; s < dwell_start[d + 1]; s++) begin
      index = int'(s % SLOTS);
      for (int k = 0; k < 4; k++) begin
        if (log_valid[index][k] == 4'hF && !log_burst[index][k]) periods[k]++;
        if (log_valid[index][k] == 4'h0) silent[k] = 1'b1;
        if (log_kind[index] == SLOT_BLANKED) continue;
        for (int j = 0; j < 4; j++) begin
          if (!log_valid[index][k][j]) continue;
          target = log_burst[index][k] ? 3 : j;
          s_i = despread(log_i[index][4 * k + j], log_chip[index][4 * k + j]);
          s_q = despread(log_q[index][4 * k + j], log_chip[index][4 * k + j]);
          for (int set = 1; set < 5; set++) begin
            product(s_i, s_q, words[4 * k + target], set, p_i, p_q);
            acc_i[k][target][set] += p_i;
            acc_q[k][target][set] += p_q;
          end
        end
      end
    end

    // History words and lane sums
    complete = 1'b1;
    for (int set = 0; set < 5; set++) begin
      lane_i[set] = 0;
      lane_q[set] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (periods[k] != dwell_length[d]) complete = 1'b0;
      history_care[d][k] = !silent[k];
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < 4; l++) begin
          hist_i[l] = acc_i[k][j][lane_set(l, LANES, d)];
          hist_q[l] = acc_q[k][j][lane_set(l, LANES, d)];
        end
        exp_history[d][4 * k + j] = history_word(hist_i, hist_q, LANES, hist_shift_reg);
        for (int set = 1; set < 5; set++) begin
          lane_i[set] += acc_i[k][j][set];
          lane_q[set] += acc_q[k][j][set];
        end
      end
    end

    // Inertial capture
    age = nav_age_base(d, nav_new, latest);
    exp_age_known[d] = (age >= 0);
    exp_age_base[d] = age;
    exp_nav_record[d] = nav_record(latest.rate_az, latest.rate_el);

    // Filter
    exp_complete[d] = complete;
    exp_pointing[d] = 1'b0;
    if (complete) begin
      result = filter_update(model_az, model_el, lane_i, lane_q, LANES, d, nav_new, latest.rate_az,
                             latest.rate_el, cfg);
      model_az = result.az;
      model_el = result.el;
      model_skips += result.skips;
      if (model_skips > 65535) model_skips = 65535;
      exp_pointing[d] = 1'b1;
      exp_cell[d] = result.cell_id;
      exp_command[d] = steer_command(0, result.cell_id, result.az_code, result.el_code);
      if (!table_known[0][4 * result.cell_id]) fail($sformatf("model pointing left the loaded cells: cell %0d", result.cell_id));
      age_bits = 3'(age < 0 ? 0 : age);
      exp_beam_record[d] = beam_record(model_az.theta, model_el.theta, result.az_updated, result.el_updated,
                                       result.skipped, 1'b0, result.rate_applied, age_bits);
    end else begin
      age_bits = 3'(age < 0 ? 0 : age);
      exp_beam_record[d] = beam_record(model_az.theta, model_el.theta, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, age_bits);
    end

    // The state registers show the last finished update, which a restart does not clear
    if (complete) begin
      shown_az = model_az;
      shown_el = model_el;
    end
    exp_az[d] = shown_az;
    exp_el[d] = shown_el;
    exp_skips[d] = model_skips;
    dwell_done[d] = 1'b1;
    $display("[%0t] dwell %0d modelled: %s, periods %0d %0d %0d %0d, theta %0d %0d, cell %0d", $time, d,
             complete ? "complete" : "incomplete", periods[0], periods[1], periods[2], periods[3],
             model_az.theta, model_el.theta, complete ? exp_cell[d] : -1);
  endtask

  // Steering batches
  // Words of a fetched cell that was rewritten without the hold, which the swap must still use
  int          fetched_cell = -1;
  logic [63:0] fetched_words [16] = '{default: '0};

  logic [31:0] held_cmd = '0;
  bit          held_valid = 1'b0;
  int          batch_source = -1;
  int          batches_seen = 0;

  always @(posedge clk) begin
    int d;
    int n;
    if (!rst_n || !resets_acted) begin
      held_valid = 1'b0;
      batch_open = 1'b0;
      batch_count = 0;
    end else begin
      if (held_valid && (steer_valid !== 1'b1 || steer_cmd !== held_cmd)) fail("steering command changed before acceptance");
      held_valid = steer_valid && !steer_ready;
      held_cmd = steer_cmd;

      if (steer_valid && !batch_open) begin
        // Release: the batch must belong to a dwell start and carry the newest pointing
        batch_open = 1'b1;
        batch_count = 0;
        release_slot = slot;
        d = -1;
        for (int e = 1; e < dwells_known + 1; e++) begin
          if (slot >= dwell_start[e] - 3 && slot <= dwell_start[e] + 2) d = e;
        end
        if (track_state != TRACK_RUN || d < 0) fail($sformatf("steering batch released away from a dwell start (slot %0d)", slot));
        batch_source = -1;
        for (int e = 0; e <= d - 2; e++) if (exp_pointing[e] && e > released_dwell) batch_source = e;
        if (batch_source < 0) fail($sformatf("steering batch at dwell %0d with no new pointing", d));
        released_dwell = batch_source;
        switches.push_back(switch_for_cell(dwell_start[d], exp_cell[batch_source]));
        if (exp_cell[batch_source] == fetched_cell) begin
          switches[switches.size() - 1].words = fetched_words;
          fetched_cell = -1;
        end
        batches_seen++;
        $display("[%0t] batch released at dwell %0d with the pointing of dwell %0d (cell %0d)", $time, d,
                 batch_source, exp_cell[batch_source]);
      end

      if (steer_valid && steer_ready) begin
        if (axi_trace) $display("[%0t] steering command %08h accepted at slot %0d", $time, steer_cmd, slot);
        if (!batch_open) fail("steering command outside a batch");
        expect_equal($sformatf("steering command %0d of the batch from dwell %0d", batch_count, batch_source),
                     steer_cmd, exp_command[batch_source] | (32'(batch_count) << 28));
        batch_count++;
        if (batch_count == 16) begin
          batch_open = 1'b0;
          accept_slot = slot;
        end
      end
    end
  end

  // A batch must go out at every dwell start where one is due
  bit hold_on = 1'b0;
  longint hold_changed_slot = -100000;
  longint bist_update_slot = -100000;

  always @(posedge clk) begin
    int d;
    if (track_state == TRACK_RUN && !hold_on && phase_in_slot == 0) begin
      // A dwell start within 10 periods of the BIST Update-DR may already be cut by BIST, which crosses from tck
      for (int e = 2; e < dwells_known; e++) begin
        if (slot == dwell_start[e] + 4 && dwell_start[e] > hold_changed_slot + 600
            && (dwell_start[e] < bist_update_slot - 10 || dwell_start[e] > bist_update_slot + 10)) begin
          d = -1;
          for (int f = 0; f <= e - 2; f++) if (exp_pointing[f] && f > released_dwell) d = f;
          if (d >= 0 && !batch_open && accept_slot < dwell_start[e] - 8 && release_slot < dwell_start[e] - 8)
            fail($sformatf("no steering batch at the start of dwell %0d for the pointing of dwell %0d", e, d));
        end
      end
    end
  end

  // Serializer acceptance, driven on the clock edge like the sample ports
  always @(posedge clk) begin
    steer_ready <= steer_ready_random ? (hash(int'(cycle), 3, 5) % 3 != 0) : steer_ready_want;
  end

  // Inertial source
  task automatic nav_send(logic [23:0] rate_az, logic [23:0] rate_el);
    int waited;
    logic ready;
    int d;
    longint r;
    // Keep samples away from dwell starts, where the capture cycle is free
    forever begin
      d = dwell_of(slot);
      if (d < 0) break;
      r = slot - dwell_start[d];
      if (r > 8 && r < dwell_length[d] - 8) break;
      @(posedge clk);
    end
    @(posedge clk);
    #1.0;
    nav_rate_az = rate_az;
    nav_rate_el = rate_el;
    nav_valid = 1'b1;
    waited = 0;
    forever begin
      ready = nav_ready;
      @(posedge clk);
      #1.0;
      if (ready) break;
      if (++waited > 1000) fail("nav_ready never rose");
    end
    nav_valid = 1'b0;
    nav_log.push_back('{slot: slot, rate_az: rate_az, rate_el: rate_el});
  endtask

  // Tracking control

  task automatic configure_filter();
    axi_write(A_CELL_SHIFT, 14);
    axi_write(A_SLOPE_AZ, 32'h0001_0000);
    axi_write(A_SLOPE_EL, 32'h0000_C000);
    axi_write(A_DT, 32'h0000_0400);
    axi_write(A_R_ANGLE, 32'h0000_8000);
    axi_write(A_HIST_SHIFT, 20);
    axi_write(A_SIGMA_FLOOR, 32'd64);
  endtask

  task automatic start_tracking();
    model_az = start_axis(cfg);
    model_el = start_axis(cfg);
    for (int d = 0; d < MAX_DWELLS; d++) begin
      dwell_done[d] = 1'b0;
      exp_pointing[d] = 1'b0;
    end
    released_dwell = -1;
    batch_open = 1'b0;
    dwells_known = 0;
    anchor_candidate = switch_for_cell(0, init_cell_reg);
    anchor_armed = 1'b0;
    track_state = TRACK_WAIT;
    track_epoch++;
    axi_write(A_CTRL, 32'h1);
    $display("[%0t] tracking enabled", $time);
  endtask

  task automatic stop_tracking_view();
    track_state = TRACK_IDLE;
    track_epoch++;
  endtask

  task automatic wait_slots(longint count);
    longint target;
    target = slot + count;
    while (slot < target) @(posedge clk);
  endtask

  task automatic wait_slot(longint target);
    while (slot < target) @(posedge clk);
  endtask

  task automatic wait_dwell_slot(int d, longint offset);
    int waited;
    waited = 0;
    while (track_state != TRACK_RUN || dwells_known < (d > 0 ? d : 1) || slot < dwell_start[d] + offset) begin
      @(posedge clk);
      if (++waited > 300000) fail($sformatf("slot %0d of dwell %0d never came", offset, d));
    end
  endtask

  task automatic wait_dwell_start(int d);
    int waited;
    waited = 0;
    while (track_state != TRACK_RUN || dwells_known <= d || slot < dwell_start[d]) begin
      @(posedge clk);
      if (++waited > 300000) fail($sformatf("dwell %0d never started", d));
    end
  endtask

  // Per-dwell checks over AXI

  task automatic check_dwell(int d);
    logic [31:0] value;
    logic [63:0] word;
    int          epoch;
    logic [2:0]  age_seen;
    int          age_want;

    epoch = track_epoch;
    while (epoch == track_epoch &&
           !(track_state == TRACK_RUN && dwells_known > d && slot >= dwell_start[d + 1] + CHECK_DELAY))
      @(posedge clk);
    if (epoch != track_epoch || !dwell_done[d]) return;

    // Registers first, before the next update can change them
    axi_read(A_DWELL_NUM, value);
    if (exp_complete[d] || value[7:0] == 8'(d)) expect_equal($sformatf("DWELL_NUM after dwell %0d", d), value[7:0], 8'(d));
    axi_check(A_THETA_AZ, exp_az[d].theta, $sformatf("THETA_AZ after dwell %0d", d));
    axi_check(A_THETA_AZ + 4, exp_az[d].omega, $sformatf("OMEGA_AZ after dwell %0d", d));
    axi_check(A_THETA_AZ + 8, exp_az[d].bias, $sformatf("BIAS_AZ after dwell %0d", d));
    axi_check(A_THETA_AZ + 12, exp_el[d].theta, $sformatf("THETA_EL after dwell %0d", d));
    axi_check(A_THETA_AZ + 16, exp_el[d].omega, $sformatf("OMEGA_EL after dwell %0d", d));
    axi_check(A_THETA_AZ + 20, exp_el[d].bias, $sformatf("BIAS_EL after dwell %0d", d));
    axi_check(A_SKIP_COUNT, exp_skips[d], $sformatf("SKIP_COUNT after dwell %0d", d));
    axi_read(A_CELL, value);
    expect_equal($sformatf("CELL during dwell %0d", d + 1), value[5:0], switches[switch_index(slot)].cell_id);
    if (exp_complete[d]) begin
      axi_read(A_UPDATE_CYCLES, value);
      if (value[15:0] == 0 || value[15:0] > 1000) fail($sformatf("UPDATE_CYCLES of dwell %0d is %0d", d, value[15:0]));
      if (value[15:0] > update_cycles_worst) update_cycles_worst = value[15:0];
      update_cycles_of[d] = value[15:0];
    end
    if (slot >= dwell_start[d + 2] && epoch == track_epoch) fail($sformatf("bench read dwell %0d too late", d));
    if (epoch != track_epoch) return;

    // Records
    axi_read64(A_BEAM_STATE + 16'(8 * (d % 256)), word);
    if (exp_age_known[d]) begin
      age_seen = word[47:45];
      age_want = exp_age_base[d];
      if (age_offset < 0 && (age_seen == 3'(age_want) || age_seen == 3'(age_want + 1))) age_offset = age_seen - age_want;
      age_want = age_want + (age_offset < 0 ? 0 : age_offset);
      if (age_want > 7) age_want = 7;
      expect_equal($sformatf("inertial age of dwell %0d", d), age_seen, age_want);
    end else begin
      expect_equal($sformatf("inertial age of dwell %0d before any sample", d), word[47:45], 7);
    end
    word[47:45] = exp_beam_record[d][47:45];
    expect_equal($sformatf("beam state record of dwell %0d", d), word[47:0], exp_beam_record[d]);
    if (word[63:48] !== 16'h0) fail($sformatf("beam state record of dwell %0d has high bits set", d));
    axi_read64(A_INERTIAL + 16'(8 * (d % 256)), word);
    expect_equal($sformatf("inertial record of dwell %0d", d), word, {16'h0, exp_nav_record[d]});

    // History
    for (int k = 0; k < 4; k++) begin
      if (!history_care[d][k]) continue;
      for (int j = 0; j < 4; j++) begin
        axi_read64(A_HISTORY + 16'(k * 16'h0800) + 16'(8 * (4 * (d % 64) + j)), word);
        expect_equal($sformatf("history of dwell %0d, partition %0d, subarray %0d", d, k, j), word,
                     exp_history[d][4 * k + j]);
      end
    end
    $display("[%0t] dwell %0d checked", $time, d);
  endtask

  // Dwell checks run in one background process
  int check_next = 0;
  int check_last = -1;

  initial begin
    forever begin
      wait (check_last >= check_next);
      check_dwell(check_next);
      check_next++;
    end
  end

  task automatic check_dwells(int first, int last);
    check_next = first;
    check_last = last;
  endtask

  task automatic wait_checks();
    wait (check_next > check_last);
  endtask

  // Core bring-up

  task automatic release_resets();
    // Pulse the resets once before the one that counts
    // A random start can leave a reset synchronizer's output low already. The first fall of the pin then makes no
    // edge on the synchronized reset, so registers behind a closed clock gate keep their start values in
    // simulation, while the second fall always makes one.
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1.0;
    trst_n = 1'b1;
    aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge tck);
    repeat (6) @(posedge clk);
    #1.0;

    // Apply the resets that the checks start from
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1.0;
    resets_acted = 1'b1;
    repeat (2) @(posedge clk);
    #1.0;
    trst_n = 1'b1;
    aresetn = 1'b1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    repeat (8) @(posedge clk);
  endtask

  task automatic check_reset_values();
    axi_check(A_ID, 32'h4D42_5401, "ID");
    axi_check(A_CTRL, 0, "CTRL");
    axi_check(A_DWELL_LEN, 1024, "DWELL_LEN");
    axi_check(A_SETTLE, 16, "SETTLE");
    axi_check(A_HIST_SHIFT, 16, "HIST_SHIFT");
    axi_check(A_SIGMA_FLOOR, 1, "SIGMA_FLOOR");
    axi_check(A_DT, 32'h100, "DT");
    axi_check(A_R_ANGLE, 32'h1_0000, "R_ANGLE");
    axi_check(A_CELL_SHIFT, 16, "CELL_SHIFT");
    axi_check(A_INIT_CELL, 36, "INIT_CELL");
    axi_check(A_P0_BIAS, 32'h1_0000, "P0_BIAS");
    axi_check(A_THETA_AZ, 0, "THETA_AZ");
    axi_check(A_SKIP_COUNT, 0, "SKIP_COUNT");
  endtask

  task automatic bring_up();
    reset_register_copy();
    release_resets();
    repeat (40) @(posedge clk);
    source_on = 1'b1;
    $display("[%0t] resets released, run %s, clk period %0.3f ns, aclk phase %0d", $time, test_name, period_ns,
             aclk_phase);
  endtask

  task automatic expect_errors(logic [3:0] expected);
    logic [31:0] value;
    axi_read(A_ERRORS, value);
    for (int b = 0; b < 4; b++) begin
      if (!errors_dont_care[b] && value[b] !== expected[b]) fail($sformatf("ERRORS bit %0d: expected %0d, seen %0d", b, expected[b], value[b]));
    end
    if (value[31:4] !== 0) fail("ERRORS reserved bits set");
  endtask

  // Close the checks of a run that another run follows in the same simulation
  // The next run starts with its own resets, so the beam and reset checks stop here until those resets have acted,
  // and the sticky-error allowances of the first run do not carry into the second.
  task automatic close_run();
    source_on = 1'b0;
    stop_tracking_view();
    weights_known = 1'b0;
    repeat (20) @(posedge clk);
    resets_acted = 1'b0;
    errors_dont_care = '0;
    nav_log.delete();
    $display("[%0t] run %s closed, the next run follows", $time, test_name);
  endtask

  task automatic finish_run();
    if (age_offset >= 0) $display("[%0t] inertial age of a sample from the ending dwell reads %0d", $time, age_offset);
    $display("[%0t] run %s: %0d beam samples checked, %0d batches", $time, test_name, beams_checked, batches_seen);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  always @(posedge clk) begin
    if (track_state == TRACK_RUN && phase_in_slot == 0) begin
      for (int d = 0; d < dwells_known; d++) begin
        if (slot == dwell_start[d + 1]) dwell_end_time[d] = longint'($realtime);
      end
    end
  end

  task automatic set_hold(bit value);
    logic [31:0] status;
    int polls;
    axi_write(A_CTRL, {30'd0, value, 1'b1});
    hold_on = value;
    hold_changed_slot = slot;
    if (value) begin
      polls = 0;
      do begin
        axi_read(A_STATUS, status);
        if (++polls > 100) fail("STATUS.HOLD_ACTIVE never rose");
      end while (!status[1]);
    end
  endtask

  // Rewrite the cell that the next swap will use, under the table hold
  task automatic reload_pending_cell(int d, int version, output longint first_write, output longint last_write);
    int cell_id;
    cell_id = exp_cell[d];
    set_hold(1'b1);
    first_write = longint'($realtime);
    $display("[%0t] rewriting cell %0d under the hold", $time, cell_id);
    write_cell(cell_id, version);
    last_write = longint'($realtime);
    set_hold(1'b0);
  endtask

  // Rewrite the pending cell without the hold after its prefetch has finished
  task automatic rewrite_fetched_cell(int d, int version);
    switch_t fetched;
    if (!exp_pointing[d]) fail($sformatf("dwell %0d gave no pointing to rewrite", d));
    fetched = switch_for_cell(0, exp_cell[d]);
    fetched_words = fetched.words;
    fetched_cell = exp_cell[d];
    $display("[%0t] rewriting the fetched cell %0d without the hold", $time, fetched_cell);
    write_cell(fetched_cell, version);
  endtask

  task automatic run_workload();
    longint reload_start;
    longint reload_end;
    longint update_end;
    longint peak_start;
    longint peak_end;

    bring_up();
    check_reset_values();
    configure_filter();
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 5);

    // Inertial samples, two in dwell 0 and one during the update of dwell 2
    wait_dwell_slot(0, 300);
    nav_send(24'h00_0800, 24'hFF_F000);
    wait_slots(200);
    nav_send(24'h00_1000, 24'hFF_F800);
    wait_dwell_start(3);
    wait_slots(10);
    nav_send(24'hFF_E000, 24'h00_0400);

    // Reload a cell while dwell 3 correlates and the update of dwell 2 runs
    wait_slots(4);
    reload_pending_cell(2, 1, reload_start, reload_end);

    // Rewrite the pointing of dwell 3 once its prefetch is over
    wait_dwell_slot(4, 400);
    rewrite_fetched_cell(3, 2);

    wait_dwell_start(5);
    wait_slots(200);
    nav_send(24'h00_0100, 24'h00_0200);
    wait_checks();
    wait_dwell_slot(6, CHECK_DELAY + 200);
    wait (!axi_busy);
    repeat (200) @(posedge clk);

    if (fetched_cell >= 0) fail($sformatf("cell %0d, rewritten without the hold, was never swapped in", fetched_cell));
    expect_errors(4'b0000);
    update_end = dwell_end_time[2] + longint'(update_cycles_of[2] * period_ns);
    peak_start = (reload_start > dwell_end_time[2]) ? reload_start : dwell_end_time[2];
    peak_end = (reload_end < update_end) ? reload_end : update_end;
    if (peak_end <= peak_start) fail("the reload did not overlap the update of dwell 2");
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE beam_interval_cycles %0d", interval_worst);
    $display("FIGURE update_cycles %0d", update_cycles_worst);
    $display("FIGURE peak_start_ns %0d", peak_start);
    $display("FIGURE peak_end_ns %0d", peak_end);
    if (latency_worst > 10) fail($sformatf("latency %0d cycles over the limit of 10", latency_worst));
    if (interval_worst != 4) fail($sformatf("steady beam interval %0d cycles, not 4", interval_worst));
    if (batches_seen < 4) fail($sformatf("only %0d steering batches", batches_seen));
  endtask

  // Core reset with a transfer accepted in the last aclk cycle before it
  task automatic core_reset_with_transfer(bit write, logic [15:0] address);
    logic [31:0] data;
    logic [1:0]  resp;
    int          waited;

    axi_lock();
    aclk_tick();
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = 32'd77;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      axi_wait_write_accept(address);
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      axi_wait_read_accept(address);
    end

    // Assert the core reset inside the aclk cycle that follows the acceptance
    rst_n = 1'b0;
    stop_tracking_view();
    weights_known = 1'b0;
    $display("[%0t] rst_n asserted after an accepted %s of 0x%04h", $time, write ? "write" : "read", address);
    waited = 0;
    while (!(write ? s_axi_bvalid : s_axi_rvalid)) begin
      aclk_tick();
      if (++waited > 8) fail("accepted transfer not answered within 8 aclk cycles of the core reset");
    end
    resp = write ? s_axi_bresp : s_axi_rresp;
    data = s_axi_rdata;
    aclk_tick();
    expect_equal("response of the transfer cut by the core reset", resp, SLVERR);
    if (!write) expect_equal("read data of the transfer cut by the core reset", data, 0);
    repeat (20) @(posedge clk);

    // Release and access in the first cycle after
    aclk_tick();
    s_axi_araddr = A_DWELL_LEN;
    s_axi_arvalid = 1'b1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    reset_register_copy();
    nav_log.delete();
    errors_dont_care[2] = 1'b1;
    axi_wait_read_accept(A_DWELL_LEN);
    axi_wait_read_response(data, resp);
    expect_equal("response of the first read after the core reset", resp, OKAY);
    expect_equal("DWELL_LEN read first after the core reset", data, 1024);
    axi_unlock();
  endtask

  task automatic run_reset_core();
    bring_up();
    configure_filter();
    load_tables();
    axi_write(A_SETTLE, 12);
    start_tracking();
    wait_dwell_start(1);
    check_dwells(0, 0);
    wait_checks();

    // Odd count of requests, then a history read cut by the reset
    axi_write(A_DWELL_LEN, 2000);
    axi_write(A_DWELL_LEN, 1024);
    axi_write(A_DWELL_LEN, 2000);
    wait_slots(50);
    core_reset_with_transfer(1'b0, A_HISTORY + 16'h0008);
    axi_check(A_SETTLE, 16, "SETTLE after the core reset");
    axi_check(A_CTRL, 0, "CTRL after the core reset");
    axi_check(A_HIST_SHIFT, 16, "HIST_SHIFT after the core reset");

    // Even count, then a register write cut by the reset
    axi_write(A_HIST_SHIFT, 18);
    axi_write(A_SETTLE, 9);
    wait_slots(50);
    core_reset_with_transfer(1'b1, A_SETTLE);
    axi_check(A_SETTLE, 16, "SETTLE after a write cut by the core reset");
    axi_check(A_HIST_SHIFT, 16, "HIST_SHIFT after the second core reset");

    // Tables are kept, so tracking restarts from the registers alone, from another cell
    // R_ANGLE of 0x7F97 makes the product k0 * p01 of the first angle update from the start state end in exactly
    // 0x8000, where a multiply-subtract must round the other way from a multiply-add.
    configure_filter();
    axi_write(A_R_ANGLE, 32'h0000_7F97);
    axi_write(A_INIT_CELL, cell_of(1, 1));
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 2);
    wait_checks();

    // Restart during the update of dwell 3
    wait_dwell_start(4);
    wait_slots(20);
    axi_write(A_INIT_CELL, (switches[switch_index(slot)].cell_id == cell_of(-1, -1)) ? cell_of(1, -1) : cell_of(-1, -1));
    axi_write(A_CTRL, 0);
    stop_tracking_view();
    weights_known = 1'b0;
    start_tracking();
    $display("[%0t] tracking restarted during an update", $time);
    wait_dwell_start(0);
    check_dwells(0, 1);

    // Send a large rate in the first dwell, whose rate update turns a one-LSB error of p01 into THETA
    wait_slots(300);
    nav_send(24'h04_0000, 24'hFC_0000);
    wait_checks();
    expect_errors(4'b0000);
  endtask

  // AXI reset in the middle of a read, whose late answer must not surface
  task automatic axi_reset_mid_read(logic [15:0] address);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_lock();
    axi_issue_read(address);
    aclk_tick();
    aresetn = 1'b0;
    repeat (3) aclk_tick();
    s_axi_araddr = A_HIST_SHIFT;
    s_axi_arvalid = 1'b1;
    aresetn = 1'b1;
    axi_reads_open = 0;
    axi_writes_open = 0;
    $display("[%0t] aresetn pulsed during a read of 0x%04h", $time, address);
    axi_wait_read_accept(A_HIST_SHIFT);
    axi_wait_read_response(data, resp);
    expect_equal("response of the first read after aresetn", resp, OKAY);
    expect_equal("HIST_SHIFT read first after aresetn", data, hist_shift_reg);
    axi_unlock();
  endtask

  task automatic axi_reset_idle();
    logic [31:0] data;
    logic [1:0]  resp;
    axi_lock();
    aclk_tick();
    aresetn = 1'b0;
    repeat (2) aclk_tick();
    s_axi_awaddr = A_SETTLE;
    s_axi_wdata = 32'd21;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    aresetn = 1'b1;
    axi_wait_write_accept(A_SETTLE);
    axi_wait_write_response(resp);
    expect_equal("response of the first write after aresetn", resp, OKAY);
    note_register_write(A_SETTLE, 21);
    axi_unlock();
  endtask

  task automatic run_reset_axi();
    bring_up();
    configure_filter();
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 3);
    wait_dwell_slot(0, 600);

    // Odd count, read of a history word cut by aresetn
    axi_write(A_SETTLE, 11);
    axi_reset_mid_read(A_HISTORY + 16'h0010);
    axi_check(A_SETTLE, 11, "SETTLE after an aresetn pulse with an odd count");

    // Even count, idle reset, write in the first cycle after
    axi_write(A_SETTLE, 13);
    axi_write(A_SETTLE, 15);

    // Leave responses for the reset to clear
    axi_check(A_ID, 32'h4D42_5401, "ID before an idle aresetn pulse");
    axi_expect_slverr_write(16'h0100, 32'h5A5A_5A5A);
    axi_reset_idle();
    axi_check(A_SETTLE, 21, "SETTLE written first after aresetn");

    // Register read cut by aresetn with an even count
    axi_write(A_SETTLE, 16);
    axi_expect_slverr_write(16'h0088, 32'h5A5A_5A5A);
    axi_expect_slverr_read(16'h0088);
    axi_reset_mid_read(A_DWELL_LEN);
    axi_check(A_SETTLE, 16, "SETTLE after the last aresetn pulse");
    wait_checks();
    wait_dwell_slot(4, CHECK_DELAY + 200);
    wait (!axi_busy);
    expect_errors(4'b0000);
  endtask

  task automatic run_reset_tap();
    logic [31:0] value;
    logic [31:0] status;
    int          polls;

    bring_up();
    tap_logic_reset();
    tap_check_idcode();
    configure_filter();
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 2);

    // Reset the TAP in the middle of a data shift
    wait_dwell_slot(0, 300);
    tap_instruction(IR_BYPASS);
    tap_check_enable = 1'b0;
    fork
      tap_shift_dr(32, 32'hFFFF_FFFF, value);
      begin
        repeat (10) @(posedge tck);
        #7.0;
        trst_n = 1'b0;
        #95.0;
        trst_n = 1'b1;
        $display("[%0t] trst_n pulsed during a shift", $time);
      end
    join
    tap_check_enable = 1'b1;
    tap_step(1'b1, 1'b0, value[0]);
    tap_logic_reset();
    tap_shift_dr(32, 32'h0, value);
    expect_equal("IDCODE selected after trst_n", value, 32'h1000_A001);
    wait_checks();
    wait_dwell_slot(3, CHECK_DELAY + 200);
    wait (!axi_busy);

    // Reset the TAP during BIST, which must finish
    axi_write(A_CTRL, 0);
    stop_tracking_view();
    weights_known = 1'b0;
    tap_bist_start();
    tap_idle(4);
    #3.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    tap_logic_reset();
    polls = 0;
    do begin
      tap_bist_status(status);
      if (++polls > 200) fail("BIST never finished after trst_n");
    end while (!status[0]);
    expect_equal("BIST_STATUS after trst_n during BIST", status, 32'h1);
    expect_errors(4'b0000);
  endtask

  // Register map, collisions and windows
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [63:0] word;
    logic [63:0] previous_word;
    logic [15:0] history_address;
    int          d;
    logic [15:0] unmapped [8] = '{16'h0058, 16'h0088, 16'h0100, 16'h0FFC, 16'h3000, 16'h3FFC, 16'h7000, 16'hF000};

    bring_up();
    check_reset_values();
    $display("[%0t] register map", $time);
    axi_write(A_DWELL_LEN, 5);
    axi_check(A_DWELL_LEN, 1024, "DWELL_LEN below the range");
    axi_write(A_DWELL_LEN, 32'hFFFF_FFFF);
    axi_check(A_DWELL_LEN, 16384, "DWELL_LEN above the range");
    axi_write(A_DWELL_LEN, 1500);
    axi_check(A_DWELL_LEN, 1500, "DWELL_LEN in range");
    axi_write(A_DWELL_LEN, 1024);
    axi_write(A_CELL_SHIFT, 0);
    axi_check(A_CELL_SHIFT, 1, "CELL_SHIFT of 0");
    axi_write(A_SETTLE, 32'hABCD_1234);
    axi_check(A_SETTLE, 32'h1234, "SETTLE reserved bits");
    axi_write(A_INIT_CELL, 32'hFFFF_FFC5);
    axi_check(A_INIT_CELL, 5, "INIT_CELL reserved bits");
    axi_write(A_INIT_CELL, 36);
    for (int a = 'h20; a <= 'h50; a += 4) begin
      value = 32'h1357_0000 + a;
      axi_write(16'(a), value);
      if (a == 'h40) value = value[4:0] == 0 ? 1 : value[4:0];
      if (a == 'h44) value = value[5:0];
      axi_check(16'(a), value, "read back");
    end
    axi_write(A_ID, 0);
    axi_check(A_ID, 32'h4D42_5401, "ID after a write");
    axi_write(A_THETA_AZ, 32'h1234);
    axi_check(A_THETA_AZ, 0, "THETA_AZ after a write");
    axi_write(A_CTRL, 32'hFFFF_FFFC);
    axi_check(A_CTRL, 0, "CTRL reserved bits");
    reset_register_copy();
    for (int a = 'h20; a <= 'h50; a += 4) axi_write(16'(a), 0);
    axi_write(A_DT, 32'h100);
    axi_write(A_Q_THETA, 32'h10);
    axi_write(A_Q_OMEGA, 32'h10);
    axi_write(A_Q_BIAS, 32'h1);
    axi_write(A_R_ANGLE, 32'h1_0000);
    axi_write(A_R_RATE, 32'h1_0000);
    axi_write(A_SLOPE_AZ, 32'h1_0000);
    axi_write(A_SLOPE_EL, 32'h1_0000);
    axi_write(A_CELL_SHIFT, 16);
    axi_write(A_INIT_CELL, 36);
    axi_write(A_P0_THETA, 32'h1_0000);
    axi_write(A_P0_OMEGA, 32'h1_0000);
    axi_write(A_P0_BIAS, 32'h1_0000);
    axi_write(A_SETTLE, 16);

    // Unmapped addresses and read-only windows
    $display("[%0t] unmapped addresses and read-only windows", $time);
    foreach (unmapped[n]) begin
      axi_expect_slverr_read(unmapped[n]);
      axi_expect_slverr_write(unmapped[n], 32'h5A5A_5A5A);
    end
    axi_read64(A_HISTORY + 16'h1808, previous_word);
    axi_expect_slverr_write(A_HISTORY + 16'h1808, 32'hDEAD_BEEF);
    axi_read64(A_HISTORY + 16'h1808, word);
    expect_equal("history word after a refused write", word, previous_word);
    axi_expect_slverr_write(A_BEAM_STATE + 16'h0010, 32'hDEAD_BEEF);
    axi_expect_slverr_write(A_INERTIAL + 16'h0014, 32'hDEAD_BEEF);

    // Stage phase-table words
    $display("[%0t] phase-table staging", $time);
    write_table_word(2, 200, 64'h0123_4567_89AB_CDEF);
    axi_read64(table_address(2, 200), word);
    expect_equal("phase-table word", word, 64'h0123_4567_89AB_CDEF);
    axi_write(table_address(3, 201), 32'h1111_2222);
    axi_read64(table_address(2, 200), word);
    expect_equal("phase-table word after a lone low half", word, 64'h0123_4567_89AB_CDEF);
    axi_write(table_address(3, 201) + 4, 32'h3333_4444);
    axi_read64(table_address(3, 201), word);
    expect_equal("phase-table word written from the staging register", word, 64'h3333_4444_1111_2222);
    axi_write(table_address(1, 7), 32'hAAAA_0001);
    axi_write(table_address(0, 9) + 4, 32'hBBBB_0002);
    axi_read64(table_address(0, 9), word);
    expect_equal("staging shared by the tables", word, 64'hBBBB_0002_AAAA_0001);
    axi_write(16'h1000 + 16'h0003 + 16'h0010, 32'hCCCC_0003);
    axi_write(16'h1000 + 16'h0016, 32'hDDDD_0004);
    axi_read64(16'h1010, word);
    expect_equal("low address bits ignored", word, 64'hDDDD_0004_CCCC_0003);

    // Read and write one address in the same cycle
    $display("[%0t] read and write at once", $time);
    for (int n = 0; n < 4; n++) begin
      if (n >= 2) axi_write(table_address(1, 50), 32'h7700 + n);
      axi_lock();
      aclk_tick();
      s_axi_awaddr = (n < 2) ? A_SETTLE : table_address(1, 50) + 4;
      s_axi_wdata = 32'h40 + n;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = (n < 2) ? A_SETTLE : table_address(1, 50) + 4;
      s_axi_arvalid = 1'b1;
      fork
        begin
          axi_wait_write_accept(16'h0);
          axi_wait_write_response(resp);
        end
        begin
          axi_wait_read_accept(16'h0);
          axi_wait_read_response(read_value, read_resp);
        end
      join
      axi_unlock();
      expect_equal("write response of the collision", resp, OKAY);
      expect_equal("read response of the collision", read_resp, OKAY);
      expect_equal("read of the collision returns the new value", read_value, 32'h40 + n);
    end
    axi_write(A_SETTLE, 16);

    // Slow response acceptance
    for (int n = 0; n < 3; n++) begin
      aclk_tick();
      s_axi_rready = 1'b0;
      s_axi_bready = 1'b0;
      fork
        axi_check(A_INIT_CELL, 36, "read with rready held low");
        begin
          repeat (30 + 7 * n) aclk_tick();
          s_axi_rready = 1'b1;
        end
      join
      fork
        axi_write(A_HIST_SHIFT, 20 + n);
        begin
          repeat (25 + 5 * n) aclk_tick();
          s_axi_bready = 1'b1;
        end
      join
    end
    axi_check(A_HIST_SHIFT, 22, "HIST_SHIFT after slow write responses");

    // History reads at dwell ends
    $display("[%0t] history reads at dwell ends", $time);
    configure_filter();
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 0);
    wait_checks();
    for (int n = 0; n < 3; n++) begin
      d = n + 1;
      history_address = A_HISTORY + 16'(n * 16'h0800) + 16'(8 * (4 * d + n));
      wait_dwell_slot(d + 1, -40);
      axi_read64(history_address, previous_word);
      wait_dwell_slot(d + 1, -1 + 2 * n);
      axi_read64(history_address, word);
      if (word !== previous_word && word !== exp_history[d][4 * n + n])
        fail($sformatf("history read at the end of dwell %0d returned %h", d, word));
      wait_slots(6);
      axi_read64(history_address, word);
      expect_equal($sformatf("history read after the end of dwell %0d", d), word, exp_history[d][4 * n + n]);
      check_dwells(d, d);
      wait_checks();
    end
    expect_errors(4'b0000);
  endtask

  // BIST through the TAP
  task automatic wait_bist(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      tap_bist_status(status);
      if (++polls > 300) fail("BIST never finished");
    end while (!status[0]);
    $display("[%0t] BIST status %08h", $time, status);
  endtask

  task automatic check_srams_cleared();
    logic [63:0] word;
    int addresses [6] = '{0, 1, 4 * 36, 4 * 36 + 3, 200, 255};
    for (int k = 0; k < 4; k++) begin
      foreach (addresses[n]) begin
        axi_read64(table_address(k, addresses[n]), word);
        expect_equal($sformatf("phase table %0d word %0d after BIST", k, addresses[n]), word, 0);
        axi_read64(A_HISTORY + 16'(k * 16'h0800) + 16'(8 * addresses[n]), word);
        expect_equal($sformatf("history %0d word %0d after BIST", k, addresses[n]), word, 0);
        table_copy[k][addresses[n]] = '0;
      end
      for (int w = 0; w < 256; w++) table_known[k][w] = 1'b0;
    end
    foreach (addresses[n]) begin
      axi_read64(A_BEAM_STATE + 16'(8 * addresses[n]), word);
      expect_equal($sformatf("beam state word %0d after BIST", addresses[n]), word, 0);
      axi_read64(A_INERTIAL + 16'(8 * addresses[n]), word);
      expect_equal($sformatf("inertial word %0d after BIST", addresses[n]), word, 0);
    end
  endtask

  task automatic check_windows_refused();
    logic [31:0] value;
    axi_expect_slverr_read(table_address(0, 4));
    axi_expect_slverr_read(A_HISTORY + 16'h0800);
    axi_expect_slverr_read(A_BEAM_STATE);
    axi_expect_slverr_read(A_INERTIAL + 16'h0004);
    axi_expect_slverr_write(table_address(3, 9), 32'h1234_5678);
    axi_expect_slverr_write(table_address(3, 9) + 4, 32'h1234_5678);
    axi_check(A_ID, 32'h4D42_5401, "ID during BIST");
    axi_read(A_STATUS, value);
    if (!value[2]) fail("STATUS.BIST_ACTIVE low while BIST runs");
  endtask

  task automatic run_bist_tracking();
    logic [31:0] status;
    logic [31:0] value;
    longint      target;
    real         lead_ns;

    bring_up();
    tap_logic_reset();
    tap_check_idcode();
    tap_bist_status(status);
    expect_equal("BIST_STATUS before any run", status, 0);
    configure_filter();
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 0);

      // Start BIST about one cycle before dwell 1 ends
    // Update-DR comes about six tck cycles after the scan starts, so the scan starts that much earlier.
    tap_instruction(IR_BIST_CTRL);
    wait_dwell_slot(2, -200);
    lead_ns = 6.5 * 40.0 + 3.0 * period_ns;
    target = dwell_start[2];
    while ((target - slot) * 4.0 * period_ns > lead_ns + 40.0) @(posedge clk);
    begin
      logic [31:0] unused;
      tap_shift_dr(1, 32'h1, unused);
    end
    bist_update_slot = slot;
    $display("[%0t] BIST started near the end of dwell 1 (slot %0d, dwell ends at %0d)", $time, slot, dwell_start[2]);

    // The start crosses from tck, so a dwell start that falls within a few cycles of it may still be issued
    wait_slots(10);
    stop_tracking_view();
    weights_known = 1'b0;
    source_on = 1'b1;
    repeat (40) @(posedge clk);
    check_windows_refused();
    wait_bist(status);
    expect_equal("BIST_STATUS after the run", status, 32'h1);
    axi_read(A_STATUS, value);
    expect_equal("STATUS after BIST", value[2:0], 3'b000);
    axi_read(A_CTRL, value);
    expect_equal("CTRL.TRACK after BIST", value[0], 1'b0);
    check_srams_cleared();

    // First dwells after BIST, with new combine weights so that dwell 0 shows at the beam port
    // Dwell 1 carries only a few quiet periods, which keeps the monopulse shift small, so the low bits of the
    // lane sums reach the filter.
    configure_filter();
    table_version = 3;
    load_tables();
    quiet_dwell[1] = 1'b1;
    sparse_dwell[1] = 1'b1;
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 1);
    wait_checks();
    errors_dont_care[1] = 1'b1;
    expect_errors(4'b0000);
  endtask

  // BIST run with one stuck cell, whose result the status must name
  task automatic bist_with_fault(int sram, int address, int bit_index, bit value);
    logic [31:0] status;
    logic [31:0] expected;

    mbt_fault_pkg::address = address;
    mbt_fault_pkg::bit_index = bit_index;
    mbt_fault_pkg::value = value;
    mbt_fault_pkg::sram = sram;
    $display("[%0t] BIST with bit %0d of SRAM %0d word %0d stuck at %0d", $time, bit_index, sram, address, value);
    tap_bist_start();
    tap_bist_status(status);
    expect_equal("BIST_STATUS while the run with a fault starts", status[1:0], 2'b10);
    wait_bist(status);
    mbt_fault_pkg::sram = -1;
    expected = {8'd0, 8'(address), 4'(sram), 10'(1 << sram), 1'b0, 1'b1};
    expect_equal($sformatf("BIST_STATUS with a stuck cell in SRAM %0d", sram), status, expected);
  endtask

  task automatic run_bist_stopped();
    logic [31:0] status;
    logic [31:0] value;

    bring_up();
    tap_logic_reset();
    configure_filter();
    load_tables();

    // Give word 0 of each table a value that the march must clear
    for (int k = 0; k < 4; k++) write_table_word(k, 0, 64'hA5C3_0F96_5AA5_C33C ^ 64'(k));
    start_tracking();
    wait_dwell_start(0);
    wait_slots(300);

    // Samples stop while tracking, then BIST starts
    source_on = 1'b0;
    stop_tracking_view();
    weights_known = 1'b0;
    repeat (400) @(posedge clk);
    tap_bist_start();
    repeat (40) @(posedge clk);
    check_windows_refused();
    tap_bist_status(status);
    if (!status[0]) begin
      if (!status[1]) fail("BIST_STATUS shows no run after the start");
      tap_bist_start();
    end
    wait_bist(status);
    expect_equal("BIST_STATUS with the sample source stopped", status, 32'h1);
    tap_bist_status(status);
    expect_equal("BIST_STATUS read again", status, 32'h1);
    axi_read(A_CTRL, value);
    expect_equal("CTRL.TRACK after BIST", value[0], 1'b0);
    check_srams_cleared();

    // One stuck cell per run, so that the first failure is never in doubt
    bist_with_fault(1, 8'h5A, 13, 1'b1);
    bist_with_fault(0, 8'hC3, 40, 1'b0);
    bist_with_fault(8, 8'h6B, 21, 1'b1);
    bist_with_fault(7, 8'h47, 2, 1'b0);
    errors_dont_care = 4'b1111;
    expect_errors(4'b0000);
  endtask

  // BIST with tck parked in Run-Test/Idle from the Update-DR that starts it until well after its end
  task automatic run_bist_tck_stopped();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    longint      rises;
    int          polls;

    bring_up();
    tap_logic_reset();
    tap_check_idcode();

    // Pass one run with tck running
    tap_bist_start();
    tap_bist_status(status);
    expect_equal("BIST_STATUS while the first run starts", status[1:0], 2'b10);
    wait_bist(status);
    expect_equal("BIST_STATUS after the run with tck running", status, 32'h1);

    // Start a run with a stuck cell and stop tck right after its Update-DR
    mbt_fault_pkg::address = 8'h9E;
    mbt_fault_pkg::bit_index = 30;
    mbt_fault_pkg::value = 1'b1;
    mbt_fault_pkg::sram = 5;
    tap_bist_start();
    tck_stopped = 1'b1;
    wait (tck === 1'b0);
    rises = tck_rises;
    $display("[%0t] tck stopped after the Update-DR of a run with bit 30 of SRAM 5 word 158 stuck at 1", $time);

    // Follow the run over AXI
    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      axi_read(A_STATUS, value);
      if (++polls > 100) fail("BIST did not start with tck stopped");
    end while (!value[2]);
    $display("[%0t] STATUS.BIST_ACTIVE reads 1 with tck stopped", $time);
    polls = 0;
    do begin
      repeat (50) @(posedge clk);
      axi_read(A_STATUS, value);
      if (++polls > 400) fail("BIST did not finish with tck stopped");
    end while (value[2]);
    $display("[%0t] STATUS.BIST_ACTIVE reads 0 with tck stopped", $time);
    repeat (2000) @(posedge clk);
    if (tck_rises != rises || tck !== 1'b0) fail("tck moved while it was to be stopped");

    // Restart tck and read the finished run
    tck_stopped = 1'b0;
    $display("[%0t] tck restarted", $time);
    mbt_fault_pkg::sram = -1;
    expected = {8'd0, 8'h9E, 4'd5, 10'(1 << 5), 1'b0, 1'b1};
    tap_bist_status(status);
    $display("[%0t] BIST status %08h after tck restarts", $time, status);
    expect_equal("BIST_STATUS after tck restarts", status, expected);
    tap_idle(20);
    tap_bist_status(status);
    expect_equal("BIST_STATUS read again", status, expected);

    // Park tck with BIST_STATUS selected during a passing run
    // The data scan that follows the restart takes its Capture-DR on the fourth rising edge, the earliest at
    // which the finished run's word is promised.
    tap_bist_start();
    tap_instruction(IR_BIST_STATUS);
    tck_stopped = 1'b1;
    $display("[%0t] tck stopped in Run-Test/Idle with BIST_STATUS selected", $time);
    polls = 0;
    do begin
      repeat (50) @(posedge clk);
      axi_read(A_STATUS, value);
      if (++polls > 400) fail("second BIST run did not finish with tck stopped");
    end while (value[2]);
    repeat (500) @(posedge clk);
    rises = tck_rises;
    tck_stopped = 1'b0;
    tap_shift_dr(32, 32'h0, status);

    // Count back from the scan's last edge, which is the 35th after its Capture-DR edge
    #1.0;
    $display("[%0t] BIST status %08h from a Capture-DR on rising edge %0d after the restart", $time, status,
             tck_rises - rises - 34);
    expect_equal("BIST_STATUS on the fourth tck edge after a restart", status, 32'h1);
  endtask

  // Steering backpressure and inertial bursts
  task automatic run_steer();
    logic [31:0] value;

    bring_up();
    configure_filter();
    axi_write(A_SETTLE, 24);
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 8);

    // Send three inertial samples in dwell 1 and none in dwells 2 to 4
    wait_dwell_start(1);
    wait_slots(100);
    nav_send(24'h00_0400, 24'h00_0200);
    wait_slots(100);
    nav_send(24'h00_0800, 24'hFF_FE00);
    wait_slots(100);
    nav_send(24'hFF_F000, 24'h00_0100);

    // Serializer stalls from before dwell 3 to the middle of dwell 5
    wait_dwell_slot(3, -100);
    steer_ready_want = 1'b0;
    wait_dwell_slot(4, 400);
    axi_read(A_STATUS, value);
    if (!value[3]) fail("STATUS.PENDING low while a pointing waits");
    wait_dwell_slot(5, 500);
    steer_ready_want = 1'b1;
    wait_slots(50);
    nav_send(24'h00_0300, 24'h00_0300);

    // Random acceptance for the batch of dwell 7
    wait_dwell_slot(7, -20);
    steer_ready_random = 1'b1;
    repeat (400) @(posedge clk);
    steer_ready_random = 1'b0;
    wait_checks();
    wait_dwell_slot(9, CHECK_DELAY + 200);
    wait (!axi_busy);
    expect_errors(4'b1000);
  endtask

  // Sweep the history shift
  task automatic sweep_history_shift();
    int dwells [8] = '{1, 2, 3, 4, 5, 8, 9, 10};
    int shifts [8] = '{3, 25, 14, 10, 31, 20, 12, 27};
    foreach (dwells[n]) begin
      wait_dwell_slot(dwells[n], 400);
      axi_write(A_HIST_SHIFT, shifts[n]);
      $display("[%0t] HIST_SHIFT %0d for dwell %0d", $time, shifts[n], dwells[n]);
    end
  endtask

  // Zero signal, dropped valid, dwell length change and a long gap
  task automatic run_errors();
    bring_up();
    configure_filter();
    load_tables();
    zero_dwell[1] = 1'b1;
    quiet_dwell[3] = 1'b1;
    quiet_dwell[4] = 1'b1;
    quiet_dwell[9] = 1'b1;
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 5);
    fork
      sweep_history_shift();
    join_none

    // One missing sample on port 2 in dwell 2
    wait_dwell_start(2);
    drop_port = 2;
    drop_index = 1;
    drop_slot = dwell_start[2] + 500;

    // New dwell length written in the middle of dwell 4, used from dwell 5
    wait_dwell_slot(4, 300);
    axi_write(A_DWELL_LEN, 1200);

    // Port 1 silent for more than a dwell, from the middle of dwell 6
    wait_dwell_slot(6, 500);
    port_silent[1] = 1'b1;
    wait_slots(1400);
    resume_slot = slot + 1;
    port_silent[1] = 1'b0;
    wait_checks();
    check_dwells(8, 10);
    wait_checks();
    wait_checks();
    wait_dwell_slot(11, CHECK_DELAY + 200);
    wait (!axi_busy);
    expect_errors(4'b0111);
  endtask

  // Restart tracking several times, each CTRL write one clk later in the slot than the last
  // A partition must not report the samples between the first dwell start and its first period end, which the
  // history of the abandoned dwell shows. A start on the last sample of a period leaves no such samples, so the
  // phase is stepped.
  task automatic restart_series();
    logic [63:0] kept [4][12];
    logic [63:0] word;

    axi_write(A_HIST_SHIFT, 3);
    axi_write(A_CTRL, 0);
    stop_tracking_view();
    weights_known = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 12; w++) axi_read64(A_HISTORY + 16'(k * 16'h0800) + 16'(8 * w), kept[k][w]);
    end
    for (int n = 0; n < 4; n++) begin
      wait_slots(20);
      while (phase_in_slot != 0) @(posedge clk);
      repeat (n) @(posedge clk);
      axi_write(A_CTRL, 32'h1);
      wait_slots(60);
      axi_write(A_CTRL, 0);
      $display("[%0t] restart %0d of the series", $time, n);
    end
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 12; w++) begin
        axi_read64(A_HISTORY + 16'(k * 16'h0800) + 16'(8 * w), word);
        expect_equal($sformatf("history word %0d of partition %0d after the restarts", w, k), word, kept[k][w]);
      end
    end
  endtask

  task automatic run_long_dwell();
    logic [63:0] heavy_word;
    logic [63:0] abandoned [4][4];
    logic [63:0] word;

    bring_up();
    configure_filter();
    axi_write(A_DWELL_LEN, 16384);
    load_tables();
    full_scale_dwell[0] = 1'b1;
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 0);
    wait_checks();
    wait_dwell_slot(1, CHECK_DELAY + 200);
    wait (!axi_busy);
    expect_errors(4'b0000);

    // Keep the abandoned dwell's history
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) axi_read64(A_HISTORY + 16'(k * 16'h0800) + 16'(8 * (4 + j)), abandoned[k][j]);
    end

    // Load heavy weights in the restart cell, minus elevation in partition 2 and minus azimuth in partition 1
    heavy_word = table_copy[2][4 * cell_of(-1, -1) + 3];
    heavy_word[53:48] = 6'sd31;
    heavy_word[59:54] = -6'sd32;
    write_table_word(2, 4 * cell_of(-1, -1) + 3, heavy_word);
    heavy_word = table_copy[1][4 * cell_of(-1, -1) + 3];
    heavy_word[29:24] = 6'sd31;
    heavy_word[35:30] = -6'sd32;
    write_table_word(1, 4 * cell_of(-1, -1) + 3, heavy_word);

    // Restart with an index burst on port 2, which drives the heavy word's lane sum past 2^35
    axi_write(A_DWELL_LEN, 4400);
    axi_write(A_INIT_CELL, cell_of(-1, -1));

    // Restart at a small shift, so that any report of the few samples before the first dwell start shows
    axi_write(A_HIST_SHIFT, 3);
    axi_write(A_CTRL, 0);
    stop_tracking_view();
    weights_known = 1'b0;
    full_scale_dwell[0] = 1'b0;
    start_tracking();
    wait_dwell_start(0);
    burst_first[2] = dwell_start[0] + 8;
    burst_last[2] = dwell_start[1] - 9;
    axi_write(A_HIST_SHIFT, 29);
    $display("[%0t] index burst on port 2 from slot %0d to %0d, HIST_SHIFT 29", $time, burst_first[2],
             burst_last[2]);

    // Burst on port 1 through dwell 1, which drives the other heavy word's lane sum past 2^36
    // Each burst period adds 4 * 32768 * 63 to the lane sum, so 8,600 periods end about 3% above 2^36.
    axi_write(A_DWELL_LEN, 8600);
    burst_first[1] = dwell_start[1] + 8;
    burst_last[1] = dwell_start[1] + dwell_len_reg - 9;
    $display("[%0t] index burst on port 1 from slot %0d to %0d", $time, burst_first[1], burst_last[1]);
    check_dwells(0, 0);
    wait_checks();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        axi_read64(A_HISTORY + 16'(k * 16'h0800) + 16'(8 * (4 + j)), word);
        expect_equal($sformatf("history of the abandoned dwell, partition %0d, subarray %0d", k, j), word,
                     abandoned[k][j]);
      end
    end

    // Raise the shift once the history of dwell 0 is written
    wait_dwell_slot(1, 400);
    axi_write(A_DWELL_LEN, 1024);
    axi_write(A_HIST_SHIFT, 30);
    $display("[%0t] HIST_SHIFT 30 for dwell 1", $time);
    check_dwells(1, 1);
    wait_checks();
    wait_dwell_slot(2, CHECK_DELAY + 200);
    wait (!axi_busy);
    expect_errors(4'b0111);
    restart_series();
  endtask

  // Table hold set around the prefetch that follows each update
  task automatic run_hold();
    longint first_write;
    longint last_write;
    longint target_cycle;
    int     offset;

    bring_up();
    configure_filter();
    flat_elevation = 1'b1;
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    check_dwells(0, 0);

    // Send samples for two rate updates
    fork
      begin
        wait_dwell_slot(1, 500);
        nav_send(24'h00_0600, 24'hFF_FC00);
        wait_dwell_slot(3, 500);
        nav_send(24'hFF_F400, 24'h00_0A00);
      end
    join_none
    wait_checks();
    for (int d = 1; d <= 4; d++) begin
      wait_dwell_start(d + 1);
      offset = (d - 2) * 6;
      target_cycle = cycle + (update_cycles_of[d - 1] > 0 ? update_cycles_of[d - 1] : 600) + offset - 20;
      while (cycle < target_cycle) @(posedge clk);
      reload_pending_cell(d, 1 + d, first_write, last_write);
      check_dwells(d, d);
      wait_checks();
    end
    check_dwells(5, 5);
    wait_checks();
    expect_errors(4'b0000);
    pause_in_two_dwells();
  endtask

  // Pause the ports for one cycle in each of two dwells, under the hold so that no batch or swap follows
  // The dwell timer counts cycles, so a one-cycle pause moves every later period end one cycle against it, and a
  // dwell can then end one period early. That takes one phase of the dwell start within the period, and the second
  // pause moves the phase on, so at most one of the two dwells is incomplete.
  task automatic pause_in_two_dwells();
    logic [63:0] word;
    int          first;
    int          length;
    int          complete;
    longint      boundary;

    set_hold(1'b1);
    first = dwells_known;
    boundary = dwell_start[first];
    length = dwell_len_reg;
    stop_tracking_view();
    for (int n = 0; n < 2; n++) begin
      wait_slot(boundary + n * length + length / 2);
      pause_cycles = 1;
      $display("[%0t] ports paused for one cycle in dwell %0d", $time, first + n);
    end
    wait_slot(boundary + 2 * length + CHECK_DELAY);
    complete = 0;
    for (int n = 0; n < 2; n++) begin
      axi_read64(A_BEAM_STATE + 16'(8 * ((first + n) % 256)), word);
      $display("[%0t] dwell %0d with a pause reads %s", $time, first + n, word[43] ? "incomplete" : "complete");
      if (!word[43]) complete++;
    end
    if (complete == 0) fail($sformatf("both dwells with a one-cycle pause, %0d and %0d, read incomplete", first, first + 1));
  endtask

  // Angle updates skipped for a negative s
  // R_ANGLE of 0x9000_0000 keeps s = p00 + R_ANGLE negative on both axes, while the strong signal keeps every ratio
  // above the floor, so each dwell must record both angle updates as skipped and none as made.
  task automatic run_angle_skip();
    logic [63:0] word;
    logic [31:0] value;

    bring_up();
    configure_filter();
    axi_write(A_R_ANGLE, 32'h9000_0000);
    load_tables();
    start_tracking();
    wait_dwell_start(0);
    for (int d = 0; d < 4; d++) begin
      wait_dwell_slot(d + 1, CHECK_DELAY);
      if (!exp_complete[d] || exp_beam_record[d][44:40] !== 5'b00100 || exp_skips[d] != 2 * (d + 1))
        fail($sformatf("dwell %0d does not skip both angle updates in the model, so the run tests nothing", d));

      // Read the flags and the count before the full comparison, so that a fault names its field
      axi_read64(A_BEAM_STATE + 16'(8 * d), word);
      axi_read(A_SKIP_COUNT, value);
      $display("[%0t] dwell %0d: record flags [42:40] %03b, SKIP_COUNT %0d", $time, d, word[42:40], value[15:0]);
      if (word[42:40] !== exp_beam_record[d][42:40])
        fail({$sformatf("beam state record of dwell %0d: flags [42:40] expected %03b ", d, exp_beam_record[d][42:40]),
              $sformatf("(both angle updates skipped for s <= 0, none made), seen %03b", word[42:40])});
      expect_equal($sformatf("SKIP_COUNT after dwell %0d with both angle updates skipped", d), value, exp_skips[d]);
      check_dwell(d);
    end
    expect_errors(4'b0000);
  endtask

  // Take the raised transfer at the first aclk edge whose readys the master sees lookback ns before the edge
  task automatic axi_wait_accept_before_edge(bit write, realtime lookback);
    int      waited;
    logic    ready;
    realtime edge_time;
    waited = 0;
    forever begin
      edge_time = aclk_rise_time + 2.0 * period_ns;
      if (edge_time - lookback <= $realtime) edge_time += 2.0 * period_ns;
      #(edge_time - lookback - $realtime);
      if (write && s_axi_awready !== s_axi_wready) fail("awready and wready differ");
      ready = write ? s_axi_awready : s_axi_arready;
      aclk_tick();
      if (ready) break;
      if (++waited > axi_timeout) fail($sformatf("AXI %s of SIGMA_FLOOR never accepted", write ? "write" : "read"));
    end
    if (write) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = ~s_axi_awaddr;
      s_axi_wdata = ~s_axi_wdata;
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = ~s_axi_araddr;
    end
  endtask

  // Wait for the answer to a transfer accepted before the fall, at most until the eighth aclk edge after it
  task automatic axi_wait_reset_answer(bit write, realtime taken_time, output logic [1:0] resp,
                                       output logic [31:0] data);
    forever begin
      resp = write ? s_axi_bresp : s_axi_rresp;
      data = write ? 32'h0 : s_axi_rdata;
      if (write ? s_axi_bvalid : s_axi_rvalid) break;
      if (aclk_rises - ready_fall_rises >= 8)
        fail($sformatf("%s: %s taken at the aclk edge %0.1f ns after the rst_n fall, no answer within 8 aclk cycles",
                       ready_case, write ? "write" : "read", taken_time - ready_fall_time));
      aclk_tick();
    end
    aclk_tick();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    reset_register_copy();
    nav_log.delete();
    errors_dont_care[2] = 1'b1;
  endtask

  // Raise the valids of one transfer and pull rst_n down lead clk cycles later (a negative lead raises them after)
  task automatic core_reset_at_valids(bit write, int lead, int low_cycles, logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     offer_time;
    realtime     taken_time;
    bit          fell;
    bit          offered_first;
    string       kind;
    string       order;

    axi_write(A_SIGMA_FLOOR, 32'h0000_0040 + 32'(lead + 8));
    kind = write ? "write" : "read";
    order = (lead < 0) ? "before" : "after";
    ready_case = $sformatf("%s of SIGMA_FLOOR, rst_n falling %0d clk cycles %s the valids rise and low for %0d", kind,
                           lead < 0 ? -lead : lead, order, low_cycles);
    $display("[%0t] %s", $time, ready_case);
    fell = 1'b0;
    offered_first = 1'b0;
    axi_lock();
    aclk_tick();
    fork
      begin
        repeat (lead > 0 ? lead : 0) begin
          @(posedge clk);
          #1.0;
        end
        rst_n = 1'b0;
        ready_fall_time = $realtime;
        ready_fall_rises = aclk_rises;
        fell = 1'b1;
        repeat (low_cycles) @(posedge clk);
        #1.0;
        release_core_reset();
      end
      begin
        repeat (lead < 0 ? -lead : 0) begin
          @(posedge clk);
          #1.0;
        end
        if (write) begin
          s_axi_awaddr = A_SIGMA_FLOOR;
          s_axi_wdata = value;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = A_SIGMA_FLOOR;
          s_axi_arvalid = 1'b1;
        end
        axi_wait_accept_before_edge(write, period_ns / 2.0);
        taken_time = $realtime - 1.0;
        offer_time = ready_rise_time;

        // A transfer whose readys rose before the fall was accepted before the reset, any other is handled normally
        offered_first = fell && offer_time < ready_fall_time;
        if (offered_first) begin
          axi_wait_reset_answer(write, taken_time, resp, data);
        end else if (write) begin
          axi_wait_write_response(resp);
          data = 0;
        end else begin
          axi_wait_read_response(data, resp);
        end
      end
    join
    axi_unlock();
    $display("[%0t] %s offered %0.1f ns and taken %0.1f ns after the fall, answered %0d with %08h", $time, kind,
             offer_time - ready_fall_time, taken_time - ready_fall_time, resp, data);
    judge_ready_edges();
    if (offered_first) begin
      expect_equal($sformatf("%s: response of a transfer offered before rst_n fell", ready_case), resp, SLVERR);
      if (write) begin
        axi_check(A_SIGMA_FLOOR, 1, $sformatf("%s: SIGMA_FLOOR after a write cut by the reset", ready_case));
      end else begin
        expect_equal($sformatf("%s: read data of a transfer offered before rst_n fell", ready_case), data, 0);
      end
    end else begin
      expect_equal($sformatf("%s: response of the transfer offered after the reset", ready_case), resp, OKAY);
      if (write) begin
        note_register_write(A_SIGMA_FLOOR, value);
        axi_check(A_SIGMA_FLOOR, value, $sformatf("%s: SIGMA_FLOOR read back", ready_case));
      end else begin
        expect_equal($sformatf("%s: data read after the reset (SIGMA_FLOOR reset value)", ready_case), data, 1);
      end
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic run_reset_axi_ready();
    int leads [6] = '{0, 1, 2, 3, -1, -2};
    int lengths [6] = '{4, 7, 10, 12, 5, 9};

    bring_up();
    check_reset_values();
    ready_edge_watch = 1'b1;
    foreach (leads[n]) begin
      core_reset_at_valids(1'b1, leads[n], lengths[n], 32'h0001_2300 + 32'(n));
      core_reset_at_valids(1'b0, leads[n], lengths[5 - n], 32'h0);
    end
    ready_edge_watch = 1'b0;
    ready_case = "";
    expect_errors(4'b0000);
  endtask

  // Core reset late in the aclk cycle of an offer
  // The master's flops see the slave's pins through 5 ns outside the block, so they take an offer that rst_n ends
  // less than 5 ns before the edge, and the slave must have taken it too.
  localparam realtime MASTER_INPUT_DELAY = 5.0;

  task automatic core_reset_in_offer(bit write, realtime lead_ns, int low_cycles, logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     offer_time;
    realtime     taken_time;
    longint      answer_cycles;
    string       kind;
    int          waited;

    axi_write(A_SIGMA_FLOOR, ~value);
    kind = write ? "write" : "read";
    ready_case = $sformatf("%s of SIGMA_FLOOR, rst_n falling %0.1f ns before the completing edge and low for %0d",
                           kind, lead_ns, low_cycles);
    $display("[%0t] %s", $time, ready_case);
    axi_lock();
    aclk_tick();
    if (write) begin
      s_axi_awaddr = A_SIGMA_FLOOR;
      s_axi_wdata = value;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = A_SIGMA_FLOOR;
      s_axi_arvalid = 1'b1;
    end
    fork
      begin
        // Pull rst_n down lead_ns before the edge that follows the offer
        waited = 0;
        do begin
          aclk_tick();
          if (++waited > axi_timeout) fail($sformatf("%s: never offered", ready_case));
        end while ((write ? s_axi_awready : s_axi_arready) !== 1'b1);
        offer_time = aclk_rise_time;
        #(2.0 * period_ns - 1.0 - lead_ns);
        rst_n = 1'b0;
        ready_fall_time = $realtime;
        ready_fall_rises = aclk_rises;
        #(low_cycles * period_ns);
        release_core_reset();
      end
      begin
        axi_wait_accept_before_edge(write, MASTER_INPUT_DELAY);
        taken_time = $realtime - 1.0;
        if (taken_time > offer_time + 2.0 * period_ns + 0.01)
          fail($sformatf("%s: taken %0.1f ns after the offer, expected at the next aclk edge", ready_case,
                         taken_time - offer_time));
        axi_wait_reset_answer(write, taken_time, resp, data);
        answer_cycles = aclk_rises - ready_fall_rises - 1;
      end
    join
    axi_unlock();
    $display("[%0t] %s taken %0.1f ns after the fall, answered %0d with %08h at aclk edge %0d after the fall", $time,
             kind, taken_time - ready_fall_time, resp, data, answer_cycles);
    judge_ready_edges();
    expect_equal($sformatf("%s: response of a transfer offered before rst_n fell", ready_case), resp, SLVERR);
    if (!write) expect_equal($sformatf("%s: read data of a transfer offered before rst_n fell", ready_case), data, 0);
    repeat (10) @(posedge clk);

    // Use the bus normally once the core is back
    axi_check(A_SIGMA_FLOOR, 1, $sformatf("%s: SIGMA_FLOOR after the reset", ready_case));
    axi_write(A_SIGMA_FLOOR, value);
    axi_check(A_SIGMA_FLOOR, value, $sformatf("%s: SIGMA_FLOOR read back", ready_case));
  endtask

  task automatic run_reset_axi_taken();
    realtime leads [5] = '{3.8, 4.1, 4.4, 4.7, 4.9};
    int      lengths [5] = '{4, 5, 8, 11, 12};

    bring_up();
    ready_edge_watch = 1'b1;
    foreach (leads[n]) begin
      core_reset_in_offer(1'b1, leads[n], lengths[n], 32'h0003_4500 + 32'(n));
      core_reset_in_offer(1'b0, leads[n], lengths[4 - n], 32'h0006_7800 + 32'(n));
    end
    ready_edge_watch = 1'b0;
    ready_case = "";
    expect_errors(4'b0000);
  endtask

  // First command of each steering batch
  // The bench takes the timer expiry T that releases a batch as two cycles before its first command, as the block
  // does, and later expiries of the same tracking run follow in steps of 4 * DWELL_LEN cycles.
  longint batch_first_cycle = -1;
  logic   steer_valid_before = 1'b0;

  // Cycle in which the valids of the latest CTRL write that sets TRACK rose, and the latest tck fall
  longint  track_write_cycle = -1;
  logic    awvalid_before = 1'b0;
  realtime tck_fall_time = 0.0;

  always @(posedge clk) begin
    if (steer_valid === 1'b1 && steer_valid_before !== 1'b1) batch_first_cycle = cycle;
    steer_valid_before = steer_valid;
    if (s_axi_awvalid === 1'b1 && awvalid_before !== 1'b1 && s_axi_awaddr == A_CTRL && s_axi_wdata[0] === 1'b1)
      track_write_cycle = cycle;
    awvalid_before = s_axi_awvalid;
  end

  always @(negedge tck) tck_fall_time = $realtime;

  // Write with the valids raised in the first aclk cycle that begins at or after a given clk cycle
  // Returns the cycle of the raise and the first cycle after the edge that took the write.
  task automatic axi_write_from_cycle(input logic [15:0] address, input logic [31:0] data, input longint target,
                                      output longint raised, output longint taken);
    logic [1:0] resp;
    axi_lock();
    @(posedge clk);
    #1.0;
    while (cycle < target || aclk !== 1'b1) begin
      @(posedge clk);
      #1.0;
    end
    raised = cycle;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_wait_write_accept(address);
    taken = cycle;
    axi_wait_write_response(resp);
    axi_unlock();
    if (resp !== OKAY) fail($sformatf("AXI write to 0x%04h answered %0d", address, resp));
    note_register_write(address, data);
  endtask

  // Stop at a swapping dwell start
  bit          swap_watch = 1'b0;
  int          swap_beams = 0;
  int          swap_wrong = 0;
  int          swap_like_before = 0;
  string       swap_first_wrong = "";
  int          swap_before_cell = -1;
  logic [63:0] swap_before_words [16] = '{default: '0};
  int          swap_batch_cell = -1;
  int          swap_batches_before = 0;
  longint      swap_stop_slot = 0;
  int          swap_cases = 0;
  int          swap_failures = 0;
  string       swap_failed = "";
  int          write_taken_lag = 2;
  longint      start_lag = -1;

  // Check each beam against the last released batch, half a cycle before the beam check pops its period
  always @(negedge clk) begin
    logic [15:0] want_i;
    logic [15:0] want_q;
    logic [15:0] old_i;
    logic [15:0] old_q;
    int          n;
    if (swap_watch && rst_n && beam_valid === 1'b1 && beam_queue.size() > 0) begin
      n = switch_index(beam_queue[0].slot);
      if (n >= 0) begin
        expected_beam(beam_queue[0].slot, switches[n].words, want_i, want_q);
        swap_beams++;
        if ({beam_i, beam_q} !== {want_i, want_q}) begin
          expected_beam(beam_queue[0].slot, swap_before_words, old_i, old_q);
          swap_wrong++;
          if ({beam_i, beam_q} === {old_i, old_q}) swap_like_before++;
          if (swap_wrong == 1)
            swap_first_wrong = $sformatf("slot %0d expected %04h %04h, seen %04h %04h", beam_queue[0].slot, want_i,
                                         want_q, beam_i, beam_q);
        end
      end
    end
  end

  // Wait for a dwell start that will release a batch for a cell other than the active one, and return its dwell
  // and expiry cycle T
  // The previous dwell start must have released a batch, which fixes the timer's phase.
  task automatic wait_swap_dwell(int phase, output int e, output longint expiry);
    int now_phase;
    e = (dwells_known > 3) ? dwells_known : 3;
    forever begin
      wait_dwell_slot(e - 1, 8);
      if (exp_pointing[e - 2] && released_dwell == e - 3 && !batch_open
          && exp_cell[e - 2] != switches[switches.size() - 1].cell_id) break;
      e++;
    end
    expiry = batch_first_cycle - 2 + 4 * dwell_len_reg;

    // Keep the lag from the CTRL write that set TRACK to the expiry that started dwell 0
    start_lag = expiry - 4 * dwell_len_reg * e - track_write_cycle;

    // Delay the ports to bring the last sample of a period the given number of cycles after T + 2
    // A delay never moves that sample past the next dwell start, so no dwell loses a period.
    wait_dwell_slot(e - 1, 400);
    now_phase = int'(((index3_cycle - expiry - 2) % 4 + 4) % 4);
    if (phase > now_phase) begin
      pause_cycles = phase - now_phase;
      wait (pause_cycles == 0);
    end
  endtask

  task automatic begin_swap_case(int e);
    swap_before_cell = switches[switches.size() - 1].cell_id;
    swap_before_words = switches[switches.size() - 1].words;
    swap_batch_cell = exp_cell[e - 2];
    swap_batches_before = batches_seen;
    swap_beams = 0;
    swap_wrong = 0;
    swap_like_before = 0;
    swap_first_wrong = "";
    swap_cases++;
  endtask

  // Leave the bench's tracking view once a batch released at T would have shown, and watch the beam from there
  task automatic stop_view_after(longint expiry);
    while (cycle < expiry + 8) @(posedge clk);
    stop_tracking_view();
    weights_known = 1'b0;
    swap_stop_slot = slot;
    swap_watch = 1'b1;
  endtask

  // Judge one case: the beam and CELL must show the cell of the last accepted batch
  task automatic judge_swap_case(string label, longint expiry, bit batch_due);
    logic [31:0] value;
    int          expected_cell;
    int          phase;
    bit          released;
    string       outcome;
    string       seen;

    wait_slot(swap_stop_slot + 60);
    axi_read(A_CELL, value);
    swap_watch = 1'b0;
    phase = int'(((index3_cycle - expiry - 2) % 4 + 4) % 4);
    released = batches_seen > swap_batches_before;
    expected_cell = switches[switches.size() - 1].cell_id;
    outcome = $sformatf("last sample of the period at T + %0d; batch for cell %0d (active cell %0d) %s", 2 + phase,
                        swap_batch_cell, swap_before_cell, !released ? "not sent" : batch_open ?
                        $sformatf("cut after %0d commands", batch_count) :
                        $sformatf("accepted, first command at T + %0d", batch_first_cycle - expiry));
    if (batch_due && !released)
      fail($sformatf("%s: %s, though TRACK cleared after its first command was due", label, outcome));
    if (!batch_open && swap_wrong == 0 && swap_beams >= 20 && value[5:0] == 6'(expected_cell)) begin
      $display("[%0t] %s: %s; beam (%0d samples) and CELL show cell %0d: pass", $time, label, outcome, swap_beams,
               expected_cell);
    end else begin
      swap_failures++;
      if (swap_failed != "") swap_failed = {swap_failed, "; "};
      swap_failed = {swap_failed, label};
      seen = $sformatf("the beam off it in %0d of %0d samples (%0d of them formed with cell %0d, first at %s), CELL %0d",
                       swap_wrong, swap_beams, swap_like_before, swap_before_cell,
                       swap_first_wrong == "" ? "none" : swap_first_wrong, value[5:0]);
      $display("[%0t] %s: %s; FAIL: expected the beam and CELL of cell %0d, the cell of the last accepted batch; seen %s",
               $time, label, outcome, expected_cell, seen);
    end
  endtask

  // Restart with a start cell that differs from every cell the partitions may hold
  // For a BIST case, the CTRL write is placed so that a tck fall comes lead cycles before the expiry that starts
  // dwell 3, because tck edges are 5.3 clk cycles apart and drift little from one case to the next.
  task automatic restart_for_swap(real lead);
    int      az [8] = '{-1, 1, 1, -1, 0, -1, 1, 0};
    int      el [8] = '{-1, 1, -1, 1, -1, 0, 0, 1};
    int      candidate;
    int      init_cell;
    longint  first;
    longint  best;
    realtime now_time;
    real     offset;
    real     best_offset;

    init_cell = -1;
    foreach (az[n]) begin
      candidate = cell_of(az[n], el[n]);
      if (init_cell < 0 && candidate != swap_before_cell && candidate != swap_batch_cell
          && candidate != init_cell_reg) init_cell = candidate;
    end
    axi_write(A_INIT_CELL, init_cell);

    if (lead > 0.0 && start_lag > 0) begin
      @(posedge clk);
      #1.0;
      now_time = $realtime - 1.0;
      first = cycle + ((aclk === 1'b1) ? 6 : 7);
      best = first;
      best_offset = 1.0e9;
      for (int j = 0; j < 8; j++) begin
        offset = now_time + real'(first + 2 * j + start_lag + 12 * dwell_len_reg - cycle) * period_ns
                 - lead * period_ns - tck_fall_time;
        offset = offset - 40.0 * $floor(offset / 40.0 + 0.5);
        if ((offset < 0.0 ? -offset : offset) < (best_offset < 0.0 ? -best_offset : best_offset)) begin
          best = first + 2 * j;
          best_offset = offset;
        end
      end

      // The write server raises the valids at the first aclk edge after the request
      while (cycle < best - 2) begin
        @(posedge clk);
        #1.0;
      end
    end
    start_tracking();
    wait_dwell_start(0);
  endtask

  // CTRL write of 0, taken by the slave offset cycles after the timer expiry T (or one cycle later)
  task automatic swap_case_ctrl(int offset, int phase);
    int     e;
    longint expiry;
    longint raised;
    longint taken;
    string  label;

    wait_swap_dwell(phase, e, expiry);
    begin_swap_case(e);
    fork
      axi_write_from_cycle(A_CTRL, 32'h0, expiry + offset - write_taken_lag, raised, taken);
      stop_view_after(expiry);
    join
    label = $sformatf("stop_swap case %0d (CTRL write taken at T %s %0d, dwell %0d)", swap_cases,
                      taken < expiry ? "-" : "+", taken < expiry ? expiry - taken : taken - expiry, e);
    judge_swap_case(label, expiry, taken - expiry > 4);
  endtask

  // BIST start whose Update-DR lands lead clk cycles before T
  // The data register is updated on the falling tck edge in Update-DR, the sixth after the scan begins.
  task automatic swap_case_bist(int lead, int phase);
    int          e;
    longint      expiry;
    realtime     expiry_time;
    realtime     update_time;
    logic [31:0] status;
    logic [31:0] unused;
    string       label;

    wait_swap_dwell(phase, e, expiry);
    tap_instruction(IR_BIST_CTRL);
    @(posedge clk);
    #1.0;
    expiry_time = $realtime - 1.0 + real'(expiry - cycle) * period_ns;
    begin_swap_case(e);
    @(posedge tck);
    while ($realtime + 260.0 <= expiry_time - lead * period_ns + 20.0) @(posedge tck);
    fork
      tap_shift_dr(1, 32'h1, unused);
      begin
        repeat (6) @(negedge tck);
        update_time = $realtime;
        bist_update_slot = slot;
      end
      stop_view_after(expiry);
    join
    wait_bist(status);
    expect_equal("BIST_STATUS after a run started at a dwell start", status, 32'h1);
    label = $sformatf("stop_swap case %0d (BIST, tck fall in Update-DR at T - %0.1f, dwell %0d)", swap_cases,
                      (expiry_time - update_time) / period_ns, e);
    judge_swap_case(label, expiry, 1'b0);
    load_tables();
  endtask

  task automatic run_stop_swap();
    int     offsets [7] = '{-3, -1, -1, -1, 1, 1, 5};
    int     phases [7] = '{3, 1, 2, 3, 2, 3, 3};
    int     leads [7] = '{7, 6, 5, 4, 3, 2, 5};
    int     bist_phases [7] = '{3, 3, 3, 3, 3, 3, 1};
    longint raised;
    longint taken;

    watchdog_cycles = cycle + 1000000;
    bring_up();
    tap_logic_reset();
    configure_filter();
    load_tables();

    // Measure the cycles from the valids to the edge that takes a write
    axi_write_from_cycle(A_INIT_CELL, cell_of(-1, -1), cycle, raised, taken);
    write_taken_lag = int'(taken - raised);
    $display("[%0t] the slave takes a write %0d cycles after its valids rise", $time, write_taken_lag);
    start_tracking();
    wait_dwell_start(0);

    // TRACK cleared over AXI just after a swapping dwell start
    foreach (offsets[n]) begin
      swap_case_ctrl(offsets[n], phases[n]);
      restart_for_swap(n < $size(offsets) - 1 ? 0.0 : real'(leads[0]));
    end

    // BIST started just before a swapping dwell start
    foreach (leads[n]) begin
      swap_case_bist(leads[n], bist_phases[n]);
      if (n < $size(leads) - 1) restart_for_swap(real'(leads[n + 1]));
    end
    if (swap_failures > 0)
      fail($sformatf("stop_swap: %0d of %0d cases left the beam or CELL off the cell of the last accepted batch: %s",
                     swap_failures, swap_cases, swap_failed));
  endtask

  initial begin
    for (int d = 0; d < MAX_DWELLS; d++) begin
      zero_dwell[d] = 1'b0;
      full_scale_dwell[d] = 1'b0;
      quiet_dwell[d] = 1'b0;
      sparse_dwell[d] = 1'b0;
      update_cycles_of[d] = 0;
    end
    #0.01;
    case (test_name)
      "workload": run_workload();
      "reset_core": begin
        // The ready checks of a core reset follow this run, so that the sign-off bench keeps its twelve runs
        run_reset_core();
        close_run();
        run_reset_axi_ready();
        close_run();
        run_reset_axi_taken();
      end
      "reset_axi": run_reset_axi();
      "reset_tap": begin
        // The angle skip check follows this run, for the same reason
        run_reset_tap();
        close_run();
        run_angle_skip();
      end
      "axi": run_axi();
      "bist_tracking": begin
        // The swap checks at a stop follow this run, for the same reason
        run_bist_tracking();
        close_run();
        run_stop_swap();
      end
      "bist_stopped": begin
        // The parked-tck check follows this run, so that the sign-off bench keeps its twelve runs
        run_bist_stopped();
        run_bist_tck_stopped();
      end
      "bist_tck_stopped": run_bist_tck_stopped();
      "steer": run_steer();
      "errors": run_errors();
      "long_dwell": begin
        watchdog_cycles = 600000;
        run_long_dwell();
      end
      "hold": run_hold();
      "stop_swap": run_stop_swap();
      "angle_skip": run_angle_skip();
      "reset_axi_ready": run_reset_axi_ready();
      "reset_axi_taken": run_reset_axi_taken();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
