diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/cps_registers.v",
     "rtl/cps_shadow_sets.v",
     "rtl/cps_bist_controller.v",
+    "rtl/cps_eligible_count.v",
     "rtl/carluke_cps.v"
   ],
   "inc": [],
diff -ruN a/rtl/carluke_cps.v b/rtl/carluke_cps.v
--- a/rtl/carluke_cps.v
+++ b/rtl/carluke_cps.v
@@ -292,6 +292,7 @@
 
     // key lanes
     wire [LANES*24-1:0] keyed_entries;
+    wire [LANES-1:0]    lane_passed;
 
     genvar lane;
     generate
@@ -318,11 +319,27 @@
                 .lane_weights    (lane_weights),
                 .lane_boost      (lane_boost),
                 .keyed_user_base (keyed_user_base),
-                .entry           (keyed_entries[24*lane +: 24])
+                .entry           (keyed_entries[24*lane +: 24]),
+                .gating_passed   (lane_passed[lane])
             );
         end
     endgenerate
 
+    // eligible-user count
+    wire [12:0] eligible_count;
+
+    cps_eligible_count #(
+        .LANES (LANES)
+    ) u_eligible_count (
+        .clk            (clk),
+        .core_reset     (core_reset),
+        .lane_passed    (lane_passed),
+        .keyed_valid    (keyed_valid),
+        .keyed_first    (keyed_first),
+        .keyed_last     (keyed_last),
+        .eligible_count (eligible_count)
+    );
+
     // transport to the sorter
     wire                 batch_valid;
     wire                 batch_first;
@@ -553,6 +570,7 @@
         .core_reset           (core_reset),
         .scan_active          (scan_active),
         .place_taken          (place_taken),
+        .eligible_count       (eligible_count),
         .bist_request         (bist_request),
         .bist_acknowledge     (bist_acknowledge),
         .bist_running         (bist_running),
diff -ruN a/rtl/cps_eligible_count.v b/rtl/cps_eligible_count.v
--- a/rtl/cps_eligible_count.v
+++ b/rtl/cps_eligible_count.v
@@ -0,0 +1,58 @@
+// Eligible-user count
+
+module cps_eligible_count #(
+    parameter LANES = 16,
+    parameter STEP_BITS = $clog2(LANES + 1)
+) (
+    input  wire             clk,
+    input  wire             core_reset,
+
+    input  wire [LANES-1:0] lane_passed,
+    input  wire             keyed_valid,
+    input  wire             keyed_first,
+    input  wire             keyed_last,
+
+    output reg  [12:0]      eligible_count
+);
+
+    reg  [LANES-1:0]     lane_passed_q;
+    reg  [STEP_BITS-1:0] step_count;
+    reg  [12:0]          sum_q;
+
+    integer lane;
+
+    // Register the lane bits beside the keyed step
+    always @(posedge clk) begin
+        lane_passed_q <= lane_passed;
+    end
+
+    // Count the users of the step
+    always @(*) begin
+        step_count = {STEP_BITS{1'b0}};
+        for (lane = 0; lane < LANES; lane = lane + 1) begin
+            step_count = step_count + {{(STEP_BITS-1){1'b0}}, lane_passed_q[lane]};
+        end
+    end
+
+    // Add the step to the running sum
+    wire [12:0] sum_base = keyed_first ? 13'd0 : sum_q;
+    wire [12:0] sum_next = sum_base + {{(13-STEP_BITS){1'b0}}, step_count};
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            sum_q <= 13'd0;
+        end else if (keyed_valid) begin
+            sum_q <= sum_next;
+        end
+    end
+
+    // Take the total with the last step
+    always @(posedge clk) begin
+        if (core_reset) begin
+            eligible_count <= 13'd0;
+        end else if (keyed_valid & keyed_last) begin
+            eligible_count <= sum_next;
+        end
+    end
+
+endmodule
diff -ruN a/rtl/cps_key_lane.v b/rtl/cps_key_lane.v
--- a/rtl/cps_key_lane.v
+++ b/rtl/cps_key_lane.v
@@ -18,7 +18,8 @@
     input  wire [9:0]              lane_boost,
 
     input  wire [11:0]             keyed_user_base,
-    output wire [23:0]             entry
+    output wire [23:0]             entry,
+    output wire                    gating_passed
 );
 
     wire [63:0] record;
@@ -90,5 +91,6 @@
     // Form the entry
     wire [11:0] lane_index = LANE;
     assign entry = {keyed_user_base | lane_index, key_q};
+    assign gating_passed = eligible_q;
 
 endmodule
diff -ruN a/rtl/cps_registers.v b/rtl/cps_registers.v
--- a/rtl/cps_registers.v
+++ b/rtl/cps_registers.v
@@ -27,6 +27,7 @@
     input  wire         core_reset,
     input  wire         scan_active,
     input  wire [1:0]   place_taken,
+    input  wire [12:0]  eligible_count,
 
     // BIST handshake and result
     output reg          bist_request,
@@ -43,6 +44,7 @@
     // word addresses
     localparam [9:0] CONFIG = 10'd0;
     localparam [9:0] STATUS = 10'd1;
+    localparam [9:0] ELIGIBLE = 10'd2;
     localparam [9:0] COMMIT = 10'd4;
     localparam [9:0] BOOST = 10'd5;
     localparam [9:0] DRX_LENGTH = 10'd6;
@@ -65,6 +67,8 @@
     reg        status_scan_active;
     reg [1:0]  status_place_taken;
     reg        status_core_reset;
+    reg [12:0] eligible_sample;
+    reg [12:0] eligible_copy;
 
     reg        start_pending;
     reg        run_taken;
@@ -85,7 +89,7 @@
     function mapped;
         input [9:0] address;
         begin
-            mapped = (address <= BIST_FAIL_BANKS) & (address != 10'd2) & (address != 10'd3);
+            mapped = (address <= BIST_FAIL_BANKS) & (address != 10'd3);
         end
     endfunction
 
@@ -182,6 +186,18 @@
         status_scan_active <= scan_active;
         status_place_taken <= place_taken;
         status_core_reset <= core_reset;
+        eligible_sample <= eligible_count;
+    end
+
+    // copy the eligible count
+    // The copy trails the sample by one edge because the read data register loads an edge
+    // after the read address. A read then returns the count from before its address handshake.
+    always @(posedge axi_aclk) begin
+        if (axi_reset) begin
+            eligible_copy <= 13'd0;
+        end else begin
+            eligible_copy <= eligible_sample;
+        end
     end
 
     // request a run from the core
@@ -272,6 +288,9 @@
             STATUS: begin
                 read_data = {27'd0, bist_busy, status_core_reset, status_place_taken, status_scan_active};
             end
+            ELIGIBLE: begin
+                read_data = {19'd0, eligible_copy};
+            end
             BOOST: begin
                 read_data = {22'd0, boost_staging};
             end
