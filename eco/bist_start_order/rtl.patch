--- a/rtl/top/aclr_engine.sv
+++ b/rtl/top/aclr_engine.sv
@@ -102,6 +102,7 @@
   logic         mbist_update;
   logic [33:0]  mbist_capture;
   logic         bist_busy;
+  logic         coef_access_busy;
   logic         bist_start;
   logic [15:0]  bist_done_flags;
   logic [15:0]  bist_fail_flags;
@@ -257,7 +258,8 @@
     .cfg_wdata             (cfg_wdata),
     .cfg_ack               (cfg_ack),
     .cfg_rdata             (cfg_rdata),
-    .cfg_err               (cfg_err)
+    .cfg_err               (cfg_err),
+    .coef_access_busy      (coef_access_busy)
   );
 
   // result collector
@@ -307,6 +309,7 @@
     .ctx_run         (ctx_run),
     .measure_state   (measure_state),
     .slice_clock_on  (slice_clock_on),
+    .coef_access_busy (coef_access_busy),
     .bist_busy       (bist_busy),
     .bist_start      (bist_start),
     .done_flags      (bist_done_flags),
--- a/rtl/top/aclr_global_regs.sv
+++ b/rtl/top/aclr_global_regs.sv
@@ -36,7 +36,9 @@
   output logic [31:0]  cfg_wdata,
   input  logic [3:0]   cfg_ack,
   input  logic [127:0] cfg_rdata,
-  input  logic [3:0]   cfg_err
+  input  logic [3:0]   cfg_err,
+
+  output logic         coef_access_busy
 );
 
   localparam logic [1:0]  STATE_IDLE = 2'd0;
@@ -311,6 +313,12 @@
     end
   end
 
+  // A memory BIST start taken with a coefficient access, or while one is in
+  // progress, waits until the slice answers, so that the access's macro read
+  // or write is made before the collar takes the port. The bus holds the
+  // access's address until SLICE_IDLE, and a settled poll reads 0x103.
+  assign coef_access_busy = ((slice_state == SLICE_CLOCK) || (slice_state == SLICE_WAIT)) && !cfg_addr[8];
+
   always_comb begin
     cfg_clock_request = 4'd0;
     if ((slice_state == SLICE_CLOCK) || (slice_state == SLICE_WAIT)) begin
--- a/rtl/top/aclr_mbist_ctrl.sv
+++ b/rtl/top/aclr_mbist_ctrl.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]  ctx_run,
   input  logic [1:0]  measure_state,
   input  logic [3:0]  slice_clock_on,
+  input  logic        coef_access_busy,
 
   output logic        bist_busy,
   output logic        bist_start,
@@ -119,8 +120,9 @@
             bist_state <= BIST_OPEN;
           end
         end
+        // the start waits for a coefficient access in progress
         BIST_OPEN: begin
-          if (slice_clock_on == 4'hF) begin
+          if ((slice_clock_on == 4'hF) && !coef_access_busy) begin
             bist_start <= 1'b1;
             guard      <= 3'd7;
             bist_state <= BIST_GUARD;
