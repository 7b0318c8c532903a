// IEEE 1149.1 test access port
module mbt_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start_toggle,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] bist_status,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        status_toggle,
  output logic        status_seen
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] DEVICE_ID = 32'h1000_A001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        dr_wide;
  logic        status_level;
  logic [1:0]  warmup;
  logic        status_capture;
  logic [23:0] status_word;

  // Follow the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // Capture and shift the data registers
  assign dr_wide = (instruction == IDCODE) || (instruction == BIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IDCODE: dr_shift <= DEVICE_ID;
            BIST_STATUS: dr_shift <= {8'd0, status_word};
            default: dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          if (dr_wide) begin
            dr_shift <= {tdi, dr_shift[31:1]};
          end else begin
            dr_shift[0] <= tdi;
          end
        end
        default: ;
      endcase
    end
  end

  // Request a BIST run
  // The request is a level held for one tck cycle after Update-DR, and the core acts on its rising edge. A level
  // rather than a toggle keeps a TAP reset from looking like a new request.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else begin
      bist_start_toggle <= (state == UPDATE_DR) && (instruction == BIST_CTRL) && dr_shift[0];
    end
  end

  // Capture the BIST status
  // The core holds the word while status_toggle changes, so the word is taken once the synchronized toggle
  // moves. status_seen returns the level taken to the core, which moves the toggle again only after that. After
  // a TAP reset the word is taken once the synchronizer has filled, which recovers a finished run.
  mbt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_toggle),
    .q     (status_level)
  );

  assign status_capture = (warmup == 2'd2) || ((warmup == 2'd3) && (status_level != status_seen));

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      warmup <= 2'd0;
      status_seen <= 1'b0;
      status_word <= '0;
    end else begin
      if (warmup != 2'd3) begin
        warmup <= warmup + 2'd1;
      end
      if (status_capture) begin
        status_seen <= status_level;
        status_word <= bist_status[23:0];
      end
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
