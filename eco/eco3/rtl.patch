diff -ruN a/rtl/cps_registers.v b/rtl/cps_registers.v
--- a/rtl/cps_registers.v
+++ b/rtl/cps_registers.v
@@ -72,6 +72,7 @@
 
     reg        start_pending;
     reg        run_taken;
+    reg        run_started;
     reg        result_done;
     reg        result_failed;
     reg        result_refused;
@@ -237,6 +238,17 @@
         end
     end
 
+    // note that the run has started
+    // Only the core's idle test starts a run, so a core reset between the acknowledge and
+    // bist_running is counted as a refusal.
+    always @(posedge axi_aclk) begin
+        if (axi_reset | core_reset | bist_report) begin
+            run_started <= 1'b0;
+        end else if (bist_running) begin
+            run_started <= 1'b1;
+        end
+    end
+
     // record the result
     // The core holds its result flops from the report until the next accepted start, so
     // they are copied without a sampling stage.
@@ -257,7 +269,7 @@
             result_fail_bank <= bist_fail_bank;
             result_fail_address <= bist_fail_address;
             result_fail_banks <= bist_fail_banks;
-        end else if (core_reset & (run_taken | bist_acknowledge)) begin
+        end else if (core_reset & (run_started | bist_running)) begin
             result_done <= 1'b0;
             result_failed <= 1'b0;
             result_refused <= 1'b0;
@@ -265,7 +277,7 @@
             result_fail_bank <= 4'd0;
             result_fail_address <= 8'd0;
             result_fail_banks <= 16'd0;
-        end else if (core_reset & (start_pending | bist_request | start_write)) begin
+        end else if (core_reset & (start_pending | bist_request | start_write | run_taken | bist_acknowledge)) begin
             result_refused <= 1'b1;
         end else if (bist_running) begin
             result_done <= 1'b0;
