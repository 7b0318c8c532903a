--- a/rtl/top/mbt_mbist_ctrl.sv
+++ b/rtl/top/mbt_mbist_ctrl.sv
@@ -5,6 +5,7 @@
   input  logic        bist_start_toggle,
   output logic [31:0] bist_status,
   output logic        status_toggle,
+  input  logic        status_seen,
   output logic        bist_active,
   output logic        track_clear,
   output logic        bist_req,
@@ -52,6 +53,9 @@
   logic [4:0]       publish_wait;
   logic             publish_fresh;
   logic             publish;
+  logic             seen_level;
+  logic             status_owed;
+  logic             status_flip;
   logic             top_sram_bist;
   logic             beam_busy;
   logic             beam_done;
@@ -107,19 +111,40 @@
                    || ((state == RELEASE) && (publish_wait == 5'd0));
   assign start_taken = (state == IDLE) && start_pending && !publish_fresh && (publish_wait == 5'd0);
 
+  // Follow the TAP's last capture
+  // status_seen is the toggle level at the TAP's last capture. Each update is owed until the toggle moves, and the
+  // toggle moves only once the TAP has taken its last move, so no two moves can cancel while tck is stopped.
+  mbt_sync #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_seen_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (status_seen),
+    .q     (seen_level)
+  );
+
+  assign status_flip = status_owed && (status_toggle == seen_level);
+
+  // A flip restarts the gap too, so that the word stays put while the TAP takes it. A flip always follows a
+  // publish, so publish_fresh is already clear by then, and the two share one strobe.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       publish_wait <= PUBLISH_GAP;
       publish_fresh <= 1'b1;
       status_toggle <= 1'b0;
+      status_owed <= 1'b0;
     end else begin
-      if (publish) begin
+      if (publish || status_flip) begin
         publish_wait <= PUBLISH_GAP;
         publish_fresh <= 1'b0;
-        status_toggle <= !status_toggle;
       end else if (publish_wait != 5'd0) begin
         publish_wait <= publish_wait - 5'd1;
       end
+      if (status_flip) begin
+        status_toggle <= !status_toggle;
+      end
+      status_owed <= (publish || status_owed) && !status_flip;
     end
   end
 
--- a/rtl/top/mbt_tap.sv
+++ b/rtl/top/mbt_tap.sv
@@ -10,7 +10,8 @@
   // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0] bist_status,
   // verilator lint_on UNUSEDSIGNAL
-  input  logic        status_toggle
+  input  logic        status_toggle,
+  output logic        status_seen
 );
 
   localparam logic [3:0] IDCODE = 4'b0001;
@@ -44,7 +45,6 @@
   logic [31:0] dr_shift;
   logic        dr_wide;
   logic        status_level;
-  logic        status_seen;
   logic [1:0]  warmup;
   logic        status_capture;
   logic [23:0] status_word;
@@ -136,7 +136,8 @@
 
   // Capture the BIST status
   // The core holds the word while status_toggle changes, so the word is taken once the synchronized toggle
-  // moves. After a TAP reset the word is taken once the synchronizer has filled, which recovers a finished run.
+  // moves. status_seen returns the level taken to the core, which moves the toggle again only after that. After
+  // a TAP reset the word is taken once the synchronizer has filled, which recovers a finished run.
   mbt_sync #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
--- a/rtl/top/mbt_top.sv
+++ b/rtl/top/mbt_top.sv
@@ -174,6 +174,7 @@
   logic          bist_start_toggle;
   logic [31:0]   bist_status;
   logic          status_toggle;
+  logic          status_seen;
   logic          bist_active;
   logic          track_clear;
   logic          bist_req;
@@ -714,7 +715,8 @@
     .tdo_en            (tdo_en),
     .bist_start_toggle (bist_start_toggle),
     .bist_status       (bist_status),
-    .status_toggle     (status_toggle)
+    .status_toggle     (status_toggle),
+    .status_seen       (status_seen)
   );
 
   mbt_mbist_ctrl u_mbist_ctrl (
@@ -723,6 +725,7 @@
     .bist_start_toggle  (bist_start_toggle),
     .bist_status        (bist_status),
     .status_toggle      (status_toggle),
+    .status_seen        (status_seen),
     .bist_active        (bist_active),
     .track_clear        (track_clear),
     .bist_req           (bist_req),
