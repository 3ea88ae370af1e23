diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,7 +93,7 @@
       "+test=commit +seed=5",
       "+test=idle +seed=6",
       "+test=saturation +seed=7",
-      "+test=ahb +seed=8",
+      "+test=ahb +seed=8 +next=offset_limit +next_seed=13",
       "+test=core_reset +seed=9",
       "+test=fabric_reset +seed=10",
       "+test=both_resets +seed=11",
