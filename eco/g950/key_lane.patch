diff -ruN a/rtl/cps_key_lane.v b/rtl/cps_key_lane.v
--- a/rtl/cps_key_lane.v
+++ b/rtl/cps_key_lane.v
@@ -25,7 +25,8 @@
     wire [63:0] record;
     reg         eligible_q;
     reg         retx_q;
-    reg  [11:0] partial_q;
+    reg  [10:0] difference_q;
+    reg  [9:0]  weight_q;
     reg  [11:0] key_q;
 
     // Pick the bank of this step
@@ -69,20 +70,25 @@
     wire drx_open = ~drx_enable | (drx_offset < lane_drx_length);
     wire gap_clear = ~gap_enable | (gap_offset >= lane_gap_length);
 
-    // Look up the weight and add it to the rate difference
-    // The sum log_rate + ~log_avg + 1 equals log_rate - log_avg + 1024.
+    // Form the rate difference and look up the weight
+    // The sum log_rate + ~log_avg + 1 equals log_rate - log_avg + 1024, at most 2,047.
+    // The weight is registered beside the difference and added in the next stage with the
+    // boost, so that the record's bank select, its multiplexer and one two-operand adder are
+    // all that this stage holds. The key is the same sum in the same cycle.
     wire [9:0]  weight = lane_weights[10*qos_class +: 10];
-    wire [11:0] partial_key = {2'b00, log_rate} + {2'b00, ~log_avg} + {2'b00, weight} + 12'd1;
+    wire [10:0] difference = {1'b0, log_rate} + {1'b0, ~log_avg} + 11'd1;
 
     always @(posedge clk) begin
         eligible_q <= mask_hit & drx_open & gap_clear;
         retx_q <= retx;
-        partial_q <= partial_key;
+        difference_q <= difference;
+        weight_q <= weight;
     end
 
-    // Add the retransmission boost
+    // Add the weight and the retransmission boost
+    // At most 2,047 + 1,023 + 1,023 = 4,093, so the 12-bit key does not wrap.
     wire [9:0]  boost_added = retx_q ? lane_boost : 10'd0;
-    wire [11:0] key = partial_q + {2'b00, boost_added};
+    wire [11:0] key = {1'b0, difference_q} + {2'b00, weight_q} + {2'b00, boost_added};
 
     always @(posedge clk) begin
         key_q <= eligible_q ? key : 12'd0;
