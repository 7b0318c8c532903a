// Register file and configuration bus master
module mbt_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         req_toggle,
  input  logic         req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,
  output logic         core_ready,
  input  logic         slave_ready,
  output logic         track,
  output logic         hold,
  output logic [14:0]  dwell_len,
  output logic [15:0]  settle,
  output logic [4:0]   hist_shift,
  output logic [31:0]  sigma_floor,
  output logic [31:0]  dt,
  output logic [31:0]  q_theta,
  output logic [31:0]  q_omega,
  output logic [31:0]  q_bias,
  output logic [31:0]  r_angle,
  output logic [31:0]  r_rate,
  output logic [31:0]  slope_az,
  output logic [31:0]  slope_el,
  output logic [4:0]   cell_shift,
  output logic [5:0]   init_cell,
  output logic [31:0]  p0_theta,
  output logic [31:0]  p0_omega,
  output logic [31:0]  p0_bias,
  input  logic         track_clear,
  input  logic         sts_tracking,
  input  logic         sts_hold_active,
  input  logic         sts_bist_active,
  input  logic         sts_pending,
  input  logic [3:0]   err_set,
  input  logic [31:0]  theta_az,
  input  logic [31:0]  omega_az,
  input  logic [31:0]  bias_az,
  input  logic [31:0]  theta_el,
  input  logic [31:0]  omega_el,
  input  logic [31:0]  bias_el,
  input  logic [7:0]   dwell_num,
  input  logic [15:0]  skip_count,
  input  logic [5:0]   active_cell,
  input  logic [15:0]  update_cycles,
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [1:0]   cfg_space,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [255:0] cfg_rdata,
  output logic         mem_req,
  output logic         mem_sel,
  output logic [7:0]   mem_addr,
  input  logic         mem_ack,
  input  logic [47:0]  mem_rdata
);

  // Register word addresses
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CTRL_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] ERRORS_WORD = 6'h03;
  localparam logic [5:0] DWELL_LEN_WORD = 6'h04;
  localparam logic [5:0] SETTLE_WORD = 6'h05;
  localparam logic [5:0] HIST_SHIFT_WORD = 6'h06;
  localparam logic [5:0] SIGMA_FLOOR_WORD = 6'h07;
  localparam logic [5:0] DT_WORD = 6'h08;
  localparam logic [5:0] Q_THETA_WORD = 6'h09;
  localparam logic [5:0] Q_OMEGA_WORD = 6'h0A;
  localparam logic [5:0] Q_BIAS_WORD = 6'h0B;
  localparam logic [5:0] R_ANGLE_WORD = 6'h0C;
  localparam logic [5:0] R_RATE_WORD = 6'h0D;
  localparam logic [5:0] SLOPE_AZ_WORD = 6'h0E;
  localparam logic [5:0] SLOPE_EL_WORD = 6'h0F;
  localparam logic [5:0] CELL_SHIFT_WORD = 6'h10;
  localparam logic [5:0] INIT_CELL_WORD = 6'h11;
  localparam logic [5:0] P0_THETA_WORD = 6'h12;
  localparam logic [5:0] P0_OMEGA_WORD = 6'h13;
  localparam logic [5:0] P0_BIAS_WORD = 6'h14;
  localparam logic [5:0] THETA_AZ_WORD = 6'h18;
  localparam logic [5:0] OMEGA_AZ_WORD = 6'h19;
  localparam logic [5:0] BIAS_AZ_WORD = 6'h1A;
  localparam logic [5:0] THETA_EL_WORD = 6'h1B;
  localparam logic [5:0] OMEGA_EL_WORD = 6'h1C;
  localparam logic [5:0] BIAS_EL_WORD = 6'h1D;
  localparam logic [5:0] DWELL_NUM_WORD = 6'h1E;
  localparam logic [5:0] SKIP_COUNT_WORD = 6'h1F;
  localparam logic [5:0] CELL_WORD = 6'h20;
  localparam logic [5:0] UPDATE_CYCLES_WORD = 6'h21;

  localparam logic [31:0] BLOCK_ID = 32'h4D42_5401;
  localparam logic [14:0] DWELL_LEN_MIN = 15'd1024;
  localparam logic [14:0] DWELL_LEN_MAX = 15'd16384;

  // Configuration spaces
  localparam logic [1:0] REGISTER_SPACE = 2'd0;
  localparam logic [1:0] TABLE_SPACE = 2'd1;
  localparam logic [1:0] HISTORY_SPACE = 2'd2;
  localparam logic [7:0] HIST_SHIFT_ADDR = 8'd0;
  localparam logic [7:0] INDEX_CLEAR_ADDR = 8'd1;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ,
    CONFIG,
    MEMORY
  } state_t;

  state_t      state;
  logic        linked;
  logic        req_seen;
  logic        accept;
  logic        op_write;
  logic [15:2] op_addr;
  logic [31:0] op_wdata;
  logic        in_registers;
  logic        in_table;
  logic        in_history;
  logic        in_records;
  logic        in_sram;
  logic [1:0]  sram_part;
  logic        high_half;
  logic [5:0]  word;
  logic        mapped;
  logic        broadcast;
  logic [31:0] register_data;
  logic [31:0] read_data;
  logic        register_read;
  logic [14:0] dwell_len_written;
  logic [3:0]  errors;
  logic [3:0]  errors_clear;
  logic        index_cleared;
  logic [31:0] staging;
  logic [3:0]  pending;
  logic        bist_seen;
  logic        config_done;
  logic [63:0] config_word;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  // Watch for a request from the AXI slave
  // Both sides must be out of reset for a request to count. Until then req_seen follows req_toggle, so a
  // reset of either side alone neither creates nor repeats a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linked <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      linked <= core_ready && slave_ready;
      req_seen <= req_toggle;
    end
  end

  assign accept = (state == IDLE) && linked && slave_ready && (req_toggle != req_seen);

  // Take the request
  // The slave clears its request registers in its own reset, so the access works from this copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_addr <= '0;
      op_wdata <= '0;
    end else if (accept) begin
      op_write <= req_write;
      op_addr <= req_addr[15:2];
      op_wdata <= req_wdata;
    end
  end

  // Decode the address
  assign in_registers = (op_addr[15:8] == 8'h00);
  assign in_table = (op_addr[15:12] == 4'h1) || (op_addr[15:12] == 4'h2);
  assign in_history = (op_addr[15:13] == 3'b010);
  assign in_records = (op_addr[15:12] == 4'h6);
  assign in_sram = in_table || in_history || in_records;
  assign sram_part = in_table ? op_addr[12:11] + 2'd2 : op_addr[12:11];
  assign high_half = op_addr[2];
  assign word = op_addr[7:2];

  // Send partition settings to all four at once
  assign broadcast = in_registers && op_write && ((word == HIST_SHIFT_WORD) || ((word == ERRORS_WORD) && op_wdata[2]));

  // Read the registers
  always_comb begin
    mapped = 1'b1;
    register_data = '0;
    case (word)
      ID_WORD: register_data = BLOCK_ID;
      CTRL_WORD: register_data = {30'd0, hold, track};
      STATUS_WORD: register_data = {28'd0, sts_pending, sts_bist_active, sts_hold_active, sts_tracking};
      ERRORS_WORD: register_data = {28'd0, errors};
      DWELL_LEN_WORD: register_data = {17'd0, dwell_len};
      SETTLE_WORD: register_data = {16'd0, settle};
      HIST_SHIFT_WORD: register_data = {27'd0, hist_shift};
      SIGMA_FLOOR_WORD: register_data = sigma_floor;
      DT_WORD: register_data = dt;
      Q_THETA_WORD: register_data = q_theta;
      Q_OMEGA_WORD: register_data = q_omega;
      Q_BIAS_WORD: register_data = q_bias;
      R_ANGLE_WORD: register_data = r_angle;
      R_RATE_WORD: register_data = r_rate;
      SLOPE_AZ_WORD: register_data = slope_az;
      SLOPE_EL_WORD: register_data = slope_el;
      CELL_SHIFT_WORD: register_data = {27'd0, cell_shift};
      INIT_CELL_WORD: register_data = {26'd0, init_cell};
      P0_THETA_WORD: register_data = p0_theta;
      P0_OMEGA_WORD: register_data = p0_omega;
      P0_BIAS_WORD: register_data = p0_bias;
      THETA_AZ_WORD: register_data = theta_az;
      OMEGA_AZ_WORD: register_data = omega_az;
      BIAS_AZ_WORD: register_data = bias_az;
      THETA_EL_WORD: register_data = theta_el;
      OMEGA_EL_WORD: register_data = omega_el;
      BIAS_EL_WORD: register_data = bias_el;
      DWELL_NUM_WORD: register_data = {24'd0, dwell_num};
      SKIP_COUNT_WORD: register_data = {16'd0, skip_count};
      CELL_WORD: register_data = {26'd0, active_cell};
      UPDATE_CYCLES_WORD: register_data = {16'd0, update_cycles};
      default: mapped = 1'b0;
    endcase
  end

  // Clamp the dwell length
  // The whole written word is compared, so a large value stores the upper limit.
  always_comb begin
    if (op_wdata < 32'(DWELL_LEN_MIN)) begin
      dwell_len_written = DWELL_LEN_MIN;
    end else if (op_wdata > 32'(DWELL_LEN_MAX)) begin
      dwell_len_written = DWELL_LEN_MAX;
    end else begin
      dwell_len_written = op_wdata[14:0];
    end
  end

  // Write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= 1'b0;
      hold <= 1'b0;
      dwell_len <= 15'd1024;
      settle <= 16'd16;
      hist_shift <= 5'd16;
      sigma_floor <= 32'h0000_0001;
      dt <= 32'h0000_0100;
      q_theta <= 32'h0000_0010;
      q_omega <= 32'h0000_0010;
      q_bias <= 32'h0000_0001;
      r_angle <= 32'h0001_0000;
      r_rate <= 32'h0001_0000;
      slope_az <= 32'h0001_0000;
      slope_el <= 32'h0001_0000;
      cell_shift <= 5'd16;
      init_cell <= 6'd36;
      p0_theta <= 32'h0001_0000;
      p0_omega <= 32'h0001_0000;
      p0_bias <= 32'h0001_0000;
    end else begin
      if ((state == EXECUTE) && op_write && in_registers) begin
        case (word)
          CTRL_WORD: begin
            track <= op_wdata[0];
            hold <= op_wdata[1];
          end
          DWELL_LEN_WORD: dwell_len <= dwell_len_written;
          SETTLE_WORD: settle <= op_wdata[15:0];
          HIST_SHIFT_WORD: hist_shift <= op_wdata[4:0];
          SIGMA_FLOOR_WORD: sigma_floor <= op_wdata;
          DT_WORD: dt <= op_wdata;
          Q_THETA_WORD: q_theta <= op_wdata;
          Q_OMEGA_WORD: q_omega <= op_wdata;
          Q_BIAS_WORD: q_bias <= op_wdata;
          R_ANGLE_WORD: r_angle <= op_wdata;
          R_RATE_WORD: r_rate <= op_wdata;
          SLOPE_AZ_WORD: slope_az <= op_wdata;
          SLOPE_EL_WORD: slope_el <= op_wdata;
          CELL_SHIFT_WORD: cell_shift <= (op_wdata[4:0] == 5'd0) ? 5'd1 : op_wdata[4:0];
          INIT_CELL_WORD: init_cell <= op_wdata[5:0];
          P0_THETA_WORD: p0_theta <= op_wdata;
          P0_OMEGA_WORD: p0_omega <= op_wdata;
          P0_BIAS_WORD: p0_bias <= op_wdata;
          default: ;
        endcase
      end

      // BIST entry clears tracking, also against a CTRL write in the same cycle
      if (track_clear) begin
        track <= 1'b0;
      end
    end
  end

  // Keep the sticky errors
  // The partitions hold their index errors until this write clears them, so bit 2 is cleared once all four have
  // answered. In that cycle the clear also wins over err_set[2], whose partition flags may still be on their way.
  assign index_cleared = (state == CONFIG) && config_done && in_registers && (word == ERRORS_WORD);

  always_comb begin
    errors_clear = {1'b0, index_cleared, 2'b00};
    if ((state == EXECUTE) && op_write && in_registers && (word == ERRORS_WORD)) begin
      errors_clear = op_wdata[3:0] & 4'b1011;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | (err_set & ~{1'b0, index_cleared, 2'b00});
    end
  end

  // Collect the configuration answers
  assign config_done = ((pending & ~cfg_ack) == 4'd0);
  assign config_word = cfg_rdata[64 * sram_part +: 64];

  // Drive the access fields
  // Only the request pulses are registered. The fields come from the held request and the staging register,
  // which stay put until the access is answered.
  assign cfg_write = op_write;
  assign cfg_space = in_registers ? REGISTER_SPACE : (in_table ? TABLE_SPACE : HISTORY_SPACE);
  assign cfg_addr = in_registers ? ((word == ERRORS_WORD) ? INDEX_CLEAR_ADDR : HIST_SHIFT_ADDR) : op_addr[10:3];
  assign cfg_wdata = in_registers ? {59'd0, op_wdata[4:0]} : {op_wdata, staging};
  assign mem_sel = op_addr[11];
  assign mem_addr = op_addr[10:3];

  // Step through an access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req <= '0;
      mem_req <= 1'b0;
      pending <= '0;
      bist_seen <= 1'b0;
      staging <= '0;
    end else begin
      cfg_req <= '0;
      mem_req <= 1'b0;
      pending <= pending & ~cfg_ack;
      bist_seen <= bist_seen || sts_bist_active;

      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          state <= IDLE;
          bist_seen <= 1'b0;
          if (register_read) begin
            state <= READ;
          end else if (broadcast) begin
            state <= CONFIG;
            cfg_req <= 4'b1111;
            pending <= 4'b1111;
          end else if (in_table && !sts_bist_active && op_write && !high_half) begin
            staging <= op_wdata;
          end else if (in_table && !sts_bist_active) begin
            state <= CONFIG;
            cfg_req <= 4'b0001 << sram_part;
            pending <= 4'b0001 << sram_part;
          end else if (in_history && !sts_bist_active && !op_write) begin
            state <= CONFIG;
            cfg_req <= 4'b0001 << sram_part;
            pending <= 4'b0001 << sram_part;
          end else if (in_records && !sts_bist_active && !op_write) begin
            state <= MEMORY;
            mem_req <= 1'b1;
          end
        end

        READ: begin
          state <= IDLE;
        end

        CONFIG: begin
          if (config_done) begin
            state <= IDLE;
          end
        end

        MEMORY: begin
          if (mem_ack) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold a register read for one cycle
  // The read multiplexer gathers registers from the whole strip, so its result is registered beside it and
  // answered from the READ state.
  assign register_read = in_registers && !op_write && mapped;

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_data <= register_data;
    end
  end

  // Form the answer
  // An SRAM access that met a BIST run is answered with SLVERR, since the partition acknowledges it without effect.
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    case (state)
      EXECUTE: begin
        if (in_registers) begin
          finish = !broadcast && !register_read;
          finish_error = !mapped;
        end else if (in_table) begin
          finish = sts_bist_active || (op_write && !high_half);
          finish_error = sts_bist_active;
        end else begin
          finish = sts_bist_active || op_write || !in_sram;
          finish_error = 1'b1;
        end
      end

      READ: begin
        finish = 1'b1;
        finish_data = read_data;
      end

      CONFIG: begin
        finish = config_done;
        finish_error = in_sram && (bist_seen || sts_bist_active);
        if (in_sram && !op_write && !finish_error) begin
          finish_data = high_half ? config_word[63:32] : config_word[31:0];
        end
      end

      MEMORY: begin
        finish = mem_ack;
        finish_error = bist_seen || sts_bist_active;
        if (!finish_error) begin
          finish_data = high_half ? {16'd0, mem_rdata[47:32]} : mem_rdata[31:0];
        end
      end

      default: ;
    endcase
  end

  // Answer the AXI slave
  // These registers feed aclk registers directly, so they take only the synchronous reset. core_ready stays low
  // after the slave left mid-access until that access is done, which keeps the slave's ready outputs low meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_ready <= 1'b0;
      ack_toggle <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else begin
      core_ready <= (state == IDLE) || (core_ready && slave_ready);
      if (finish) begin
        ack_toggle <= !ack_toggle;
        ack_error <= finish_error;
        ack_rdata <= finish_data;
      end
    end
  end

endmodule
