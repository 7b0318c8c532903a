// Memory BIST sequencer
module mbt_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        bist_start_toggle,
  output logic [31:0] bist_status,
  output logic        status_toggle,
  input  logic        status_seen,
  output logic        bist_active,
  output logic        track_clear,
  output logic        bist_req,
  input  logic [3:0]  bist_idle,
  output logic        bist_start,
  input  logic [3:0]  bist_done,
  input  logic [7:0]  bist_fail,
  input  logic [63:0] bist_fail_addr,
  output logic        top_bist_req,
  input  logic        top_bist_idle,
  output logic        beam_bist_en,
  output logic        beam_bist_men,
  output logic        beam_bist_wen,
  output logic        beam_bist_ren,
  output logic [7:0]  beam_bist_addr,
  output logic [47:0] beam_bist_din,
  input  logic [47:0] beam_dout,
  output logic        inertial_bist_en,
  output logic        inertial_bist_men,
  output logic        inertial_bist_wen,
  output logic        inertial_bist_ren,
  output logic [7:0]  inertial_bist_addr,
  output logic [47:0] inertial_bist_din,
  input  logic [47:0] inertial_dout
);

  localparam int SRAMS = 10;
  localparam logic [4:0] PUBLISH_GAP = 5'd31;

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    ENTER,
    LAUNCH,
    RUN,
    LEAVE,
    RELEASE
  } state_t;

  state_t           state;
  logic             start_level;
  logic             start_level_seen;
  logic             start_pending;
  logic             start_taken;
  logic [4:0]       publish_wait;
  logic             publish_fresh;
  logic             publish;
  logic             seen_level;
  logic             status_owed;
  logic             status_flip;
  logic             top_sram_bist;
  logic             beam_busy;
  logic             beam_done;
  logic             beam_fail;
  logic [7:0]       beam_fail_addr;
  logic             inertial_busy;
  logic             inertial_done;
  logic             inertial_fail;
  logic [7:0]       inertial_fail_addr;
  logic             all_idle;
  logic             all_done;
  logic [SRAMS-1:0] fail_all;
  logic [7:0]       fail_address [SRAMS];
  logic [3:0]       first_number;
  logic [7:0]       first_address;
  logic             status_done;
  logic             status_running;
  logic [SRAMS-1:0] status_fail;
  logic [3:0]       status_first;
  logic [7:0]       status_address;

  // Catch the start request from the TAP
  // The request is a level that rises once per start. Resetting the synchronizer and the last-seen level to 1
  // keeps a level left high by a stopped tck from starting a run after a core reset.
  mbt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_toggle),
    .q     (start_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level_seen <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      start_level_seen <= start_level;
      if (start_taken) begin
        start_pending <= 1'b0;
      end else if (start_level && !start_level_seen && (state == IDLE)) begin
        start_pending <= 1'b1;
      end
    end
  end

  // Space the status updates
  // The TAP captures the word two to three tck cycles after it sees status_toggle change, so updates are kept
  // 32 cycles apart. The first update after a core reset republishes the cleared word.
  assign publish = (publish_fresh && (publish_wait == 5'd0)) || start_taken
                   || ((state == RELEASE) && (publish_wait == 5'd0));
  assign start_taken = (state == IDLE) && start_pending && !publish_fresh && (publish_wait == 5'd0);

  // Follow the TAP's last capture
  // status_seen is the toggle level at the TAP's last capture. Each update is owed until the toggle moves, and the
  // toggle moves only once the TAP has taken its last move, so no two moves can cancel while tck is stopped.
  mbt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_seen),
    .q     (seen_level)
  );

  assign status_flip = status_owed && (status_toggle == seen_level);

  // A flip restarts the gap too, so that the word stays put while the TAP takes it. A flip always follows a
  // publish, so publish_fresh is already clear by then, and the two share one strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_wait <= PUBLISH_GAP;
      publish_fresh <= 1'b1;
      status_toggle <= 1'b0;
      status_owed <= 1'b0;
    end else begin
      if (publish || status_flip) begin
        publish_wait <= PUBLISH_GAP;
        publish_fresh <= 1'b0;
      end else if (publish_wait != 5'd0) begin
        publish_wait <= publish_wait - 5'd1;
      end
      if (status_flip) begin
        status_toggle <= !status_toggle;
      end
      status_owed <= (publish || status_owed) && !status_flip;
    end
  end

  // Gather the results
  assign all_idle = (&bist_idle) && top_bist_idle;
  assign all_done = (&bist_done) && beam_done && !beam_busy && inertial_done && !inertial_busy;
  assign fail_all = {inertial_fail, beam_fail, bist_fail};

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      fail_address[n] = bist_fail_addr[8 * n +: 8];
    end
    fail_address[8] = beam_fail_addr;
    fail_address[9] = inertial_fail_addr;
  end

  // Find the first failure, lowest SRAM number first
  always_comb begin
    first_number = '0;
    first_address = '0;
    for (int n = SRAMS - 1; n >= 0; n--) begin
      if (fail_all[n]) begin
        first_number = 4'(n);
        first_address = fail_address[n];
      end
    end
  end

  // Step through a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_active <= 1'b0;
      track_clear <= 1'b0;
      bist_req <= 1'b0;
      top_bist_req <= 1'b0;
      bist_start <= 1'b0;
      status_done <= 1'b0;
      status_running <= 1'b0;
      status_fail <= '0;
      status_first <= '0;
      status_address <= '0;
    end else begin
      track_clear <= 1'b0;
      bist_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start_taken) begin
            state <= STOP;
            bist_active <= 1'b1;
            track_clear <= 1'b1;
            bist_req <= 1'b1;
            top_bist_req <= 1'b1;
            status_done <= 1'b0;
            status_running <= 1'b1;
            status_fail <= '0;
            status_first <= '0;
            status_address <= '0;
          end
        end

        // Wait until every SRAM owner has stopped
        STOP: begin
          if (all_idle) begin
            state <= ENTER;
          end
        end

        // Switch the top SRAMs after one more idle cycle
        ENTER: begin
          state <= LAUNCH;
        end

        // Start the engines the cycle after the switch
        LAUNCH: begin
          state <= RUN;
          bist_start <= 1'b1;
        end

        RUN: begin
          if (all_done) begin
            state <= LEAVE;
          end
        end

        // Hand the top SRAMs back after an idle cycle
        LEAVE: begin
          state <= RELEASE;
        end

        // Release the owners a cycle after the switch and publish the result
        RELEASE: begin
          if (publish_wait == 5'd0) begin
            state <= IDLE;
            bist_active <= 1'b0;
            bist_req <= 1'b0;
            top_bist_req <= 1'b0;
            status_done <= 1'b1;
            status_running <= 1'b0;
            status_fail <= fail_all;
            status_first <= first_number;
            status_address <= first_address;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_status = {8'd0, status_address, status_first, status_fail, status_running, status_done};

  // Switch the top SRAMs to BIST
  // The switch drives A_BIST_EN, so it resets only on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      top_sram_bist <= 1'b0;
    end else if (state == ENTER) begin
      top_sram_bist <= 1'b1;
    end else if (state == LEAVE) begin
      top_sram_bist <= 1'b0;
    end
  end

  // Test the top SRAMs
  assign beam_bist_en = top_sram_bist;
  assign inertial_bist_en = top_sram_bist;

  mbt_march #(
    .DATA_WIDTH (48),
    .ADDR_WIDTH (8)
  ) u_beam_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .start      (bist_start),
    .busy       (beam_busy),
    .done       (beam_done),
    .fail       (beam_fail),
    .fail_addr  (beam_fail_addr),
    .men        (beam_bist_men),
    .wen        (beam_bist_wen),
    .ren        (beam_bist_ren),
    .addr       (beam_bist_addr),
    .din        (beam_bist_din),
    .dout       (beam_dout)
  );

  mbt_march #(
    .DATA_WIDTH (48),
    .ADDR_WIDTH (8)
  ) u_inertial_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .start      (bist_start),
    .busy       (inertial_busy),
    .done       (inertial_done),
    .fail       (inertial_fail),
    .fail_addr  (inertial_fail_addr),
    .men        (inertial_bist_men),
    .wen        (inertial_bist_wen),
    .ren        (inertial_bist_ren),
    .addr       (inertial_bist_addr),
    .din        (inertial_bist_din),
    .dout       (inertial_dout)
  );

endmodule
