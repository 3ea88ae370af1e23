--- a/rtl/aq_decision.sv
+++ b/rtl/aq_decision.sv
@@ -178,10 +178,12 @@
   assign min_effective = (offset_min < offset_max) ? offset_min : offset_max;
 
   // Classify the block
+  // A floor at or above FLOOR_HI is busy whatever the coherence and autocorrelation, while flat still wins
+  // where FLOOR_HI is at or below FLOOR_LO.
   always_comb begin
     if (floor_code < floor_low) begin
       block_class = 2'd0;
-    end else if (coherence_aligned < coherence_threshold && correlation_aligned < correlation_threshold) begin
+    end else if (floor_code < floor_high && coherence_aligned < coherence_threshold && correlation_aligned < correlation_threshold) begin
       block_class = 2'd1;
     end else if (floor_code < floor_high) begin
       block_class = 2'd2;
