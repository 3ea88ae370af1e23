--- a/design.json
+++ b/design.json
@@ -97,7 +97,7 @@
       "+test=core_reset +seed=9",
       "+test=fabric_reset +seed=10",
       "+test=both_resets +seed=11",
-      "+test=texture +seed=12"
+      "+test=texture +seed=12 +next=grain_floor +next_seed=14"
     ],
     "timescale": "1ns/1ps"
   },
