diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -30,13 +30,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.176,
-      "target_ns": 1.176
+      "period_ns": 1.052,
+      "target_ns": 1.052
     },
     {
       "port": "axi_aclk",
-      "period_ns": 2.352,
-      "target_ns": 2.352
+      "period_ns": 2.104,
+      "target_ns": 2.104
     }
   ],
   "reset": {
