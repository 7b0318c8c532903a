--- a/tb/mbt_tb.sv
+++ b/tb/mbt_tb.sv
@@ -201,11 +201,17 @@
   end
 
   // TAP clock, asynchronous to clk
+  // tck_stopped parks tck low from its next half period on, and it resumes on the same grid.
+  bit     tck_stopped = 1'b0;
+  longint tck_rises = 0;
+
   initial begin
     #3.1;
-    forever #20.0 tck = !tck;
+    forever #20.0 tck = !tck && !tck_stopped;
   end
 
+  always @(posedge tck) tck_rises <= tck_rises + 1;
+
   always @(posedge clk) cycle <= cycle + 1;
 
   // Failure reporting
@@ -2303,6 +2309,91 @@
     expect_errors(4'b0000);
   endtask
 
+  // BIST with tck parked in Run-Test/Idle from the Update-DR that starts it until well after its end
+  task automatic run_bist_tck_stopped();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint      rises;
+    int          polls;
+
+    bring_up();
+    tap_logic_reset();
+    tap_check_idcode();
+
+    // Pass one run with tck running
+    tap_bist_start();
+    tap_bist_status(status);
+    expect_equal("BIST_STATUS while the first run starts", status[1:0], 2'b10);
+    wait_bist(status);
+    expect_equal("BIST_STATUS after the run with tck running", status, 32'h1);
+
+    // Start a run with a stuck cell and stop tck right after its Update-DR
+    mbt_fault_pkg::address = 8'h9E;
+    mbt_fault_pkg::bit_index = 30;
+    mbt_fault_pkg::value = 1'b1;
+    mbt_fault_pkg::sram = 5;
+    tap_bist_start();
+    tck_stopped = 1'b1;
+    wait (tck === 1'b0);
+    rises = tck_rises;
+    $display("[%0t] tck stopped after the Update-DR of a run with bit 30 of SRAM 5 word 158 stuck at 1", $time);
+
+    // Follow the run over AXI
+    polls = 0;
+    do begin
+      repeat (20) @(posedge clk);
+      axi_read(A_STATUS, value);
+      if (++polls > 100) fail("BIST did not start with tck stopped");
+    end while (!value[2]);
+    $display("[%0t] STATUS.BIST_ACTIVE reads 1 with tck stopped", $time);
+    polls = 0;
+    do begin
+      repeat (50) @(posedge clk);
+      axi_read(A_STATUS, value);
+      if (++polls > 400) fail("BIST did not finish with tck stopped");
+    end while (value[2]);
+    $display("[%0t] STATUS.BIST_ACTIVE reads 0 with tck stopped", $time);
+    repeat (2000) @(posedge clk);
+    if (tck_rises != rises || tck !== 1'b0) fail("tck moved while it was to be stopped");
+
+    // Restart tck and read the finished run
+    tck_stopped = 1'b0;
+    $display("[%0t] tck restarted", $time);
+    mbt_fault_pkg::sram = -1;
+    expected = {8'd0, 8'h9E, 4'd5, 10'(1 << 5), 1'b0, 1'b1};
+    tap_bist_status(status);
+    $display("[%0t] BIST status %08h after tck restarts", $time, status);
+    expect_equal("BIST_STATUS after tck restarts", status, expected);
+    tap_idle(20);
+    tap_bist_status(status);
+    expect_equal("BIST_STATUS read again", status, expected);
+
+    // Park tck with BIST_STATUS selected during a passing run
+    // The data scan that follows the restart takes its Capture-DR on the fourth rising edge, the earliest at
+    // which the finished run's word is promised.
+    tap_bist_start();
+    tap_instruction(IR_BIST_STATUS);
+    tck_stopped = 1'b1;
+    $display("[%0t] tck stopped in Run-Test/Idle with BIST_STATUS selected", $time);
+    polls = 0;
+    do begin
+      repeat (50) @(posedge clk);
+      axi_read(A_STATUS, value);
+      if (++polls > 400) fail("second BIST run did not finish with tck stopped");
+    end while (value[2]);
+    repeat (500) @(posedge clk);
+    rises = tck_rises;
+    tck_stopped = 1'b0;
+    tap_shift_dr(32, 32'h0, status);
+
+    // Count back from the scan's last edge, which is the 35th after its Capture-DR edge
+    #1.0;
+    $display("[%0t] BIST status %08h from a Capture-DR on rising edge %0d after the restart", $time, status,
+             tck_rises - rises - 34);
+    expect_equal("BIST_STATUS on the fourth tck edge after a restart", status, 32'h1);
+  endtask
+
   // Steering backpressure and inertial bursts
   task automatic run_steer();
     logic [31:0] value;
@@ -2597,7 +2688,12 @@
       "reset_tap": run_reset_tap();
       "axi": run_axi();
       "bist_tracking": run_bist_tracking();
-      "bist_stopped": run_bist_stopped();
+      "bist_stopped": begin
+        // The parked-tck check follows this run, so that the sign-off bench keeps its twelve runs
+        run_bist_stopped();
+        run_bist_tck_stopped();
+      end
+      "bist_tck_stopped": run_bist_tck_stopped();
       "steer": run_steer();
       "errors": run_errors();
       "long_dwell": begin
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -25,6 +25,7 @@
   test=axi,aclk_phase=1 \
   test=bist_tracking \
   test=bist_stopped \
+  test=bist_tck_stopped \
   test=steer \
   test=errors \
   test=long_dwell \
