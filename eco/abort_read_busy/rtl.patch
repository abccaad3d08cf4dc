--- a/rtl/top/aclr_collector.sv
+++ b/rtl/top/aclr_collector.sv
@@ -77,8 +77,10 @@
     end
   end
 
-  // one trace read at a time, and only while the buffer can take its word
-  assign issue       = reading && !outstanding && !(m_axis_tvalid && skid_valid) && slice_clock_on[read_slice];
+  // one trace read at a time, only while the buffer can take its word, and
+  // none in the cycle of an abort, whose branch below records no read
+  assign issue       = reading && !outstanding && !(m_axis_tvalid && skid_valid) && slice_clock_on[read_slice]
+                       && !abort_command;
   assign returned    = outstanding && trc_valid[pending_slice];
   assign return_data = trc_data[64*pending_slice +: 64];
   assign push        = returned && !discard && !abort_command;
--- a/rtl/top/aclr_mbist_ctrl.sv
+++ b/rtl/top/aclr_mbist_ctrl.sv
@@ -112,16 +112,18 @@
       fail_flags <= 16'd0;
     end else begin
       case (bist_state)
+        // BUSY clears here, a cycle after the last flags are written
         BIST_IDLE: begin
+          bist_busy <= new_request && !refuse;
           if (new_request && !refuse) begin
-            done_flags <= 16'd0;
-            fail_flags <= 16'd0;
-            bist_busy  <= 1'b1;
             bist_state <= BIST_OPEN;
           end
         end
-        // the start waits for a coefficient access in progress
+        // The start waits for a coefficient access in progress. The flags
+        // clear once BUSY is set, so that they never change with it.
         BIST_OPEN: begin
+          done_flags <= 16'd0;
+          fail_flags <= 16'd0;
           if ((slice_clock_on == 4'hF) && !coef_access_busy) begin
             bist_start <= 1'b1;
             guard      <= 3'd7;
@@ -140,7 +142,6 @@
           done_flags <= slice_bist_done;
           fail_flags <= slice_bist_fail;
           if (slice_bist_done == 16'hFFFF) begin
-            bist_busy  <= 1'b0;
             bist_state <= BIST_IDLE;
           end
         end
--- a/rtl/top/aclr_reg_port.sv
+++ b/rtl/top/aclr_reg_port.sv
@@ -161,11 +161,10 @@
   end
 
   // hold the answer
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      core_rdata_q <= '0;
-      core_err_q   <= 1'b0;
-    end else if ((core_state == CORE_BUSY) && access_done) begin
+  // Left without reset: an acknowledge that the reg_clk side has taken
+  // before rst_n falls still completes there with this answer.
+  always_ff @(posedge clk) begin
+    if ((core_state == CORE_BUSY) && access_done) begin
       core_rdata_q <= access_rdata;
       core_err_q   <= access_err;
     end
