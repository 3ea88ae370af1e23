diff -ruN a/model/aq_model_check.sv b/model/aq_model_check.sv
--- a/model/aq_model_check.sv
+++ b/model/aq_model_check.sv
@@ -84,6 +84,7 @@
   task automatic check_decision();
     aq_thresholds_t set = default_thresholds();
     aq_thresholds_t steep = set;
+    aq_thresholds_t crossed = set;
     $display("model check: classes and offsets");
     expect_equal("default COH_TH", set.coh_th, 12'h780);
     expect_equal("default ACORR_TH", set.acorr_th, 12'h700);
@@ -97,6 +98,13 @@
     expect_equal("texture at FLOOR_LO", decide(stats(12'h500, 12'h780, 12'h000), set), 32'h06500780);
     expect_equal("texture below FLOOR_HI", decide(stats(12'h8FF, 12'h780, 12'h000), set), 32'h428FF780);
     expect_equal("busy at FLOOR_HI", decide(stats(12'h900, 12'h780, 12'h000), set), 32'h4F900780);
+    expect_equal("grain below FLOOR_HI", decide(stats(12'h8FF, 12'h77F, 12'h6FF), set), 32'hFD8FF77F);
+    expect_equal("busy at FLOOR_HI with K and Q below", decide(stats(12'h900, 12'h77F, 12'h6FF), set), 32'h4F90077F);
+    expect_equal("texture with Q at ACORR_TH", decide(stats(12'h8FF, 12'h77F, 12'h700), set), 32'h428FF77F);
+    crossed.floor_lo = 12'h900;
+    crossed.floor_hi = 12'h500;
+    expect_equal("flat between crossed floors", decide(stats(12'h700, 12'h77F, 12'h6FF), crossed), 32'hF470077F);
+    expect_equal("busy above crossed floors", decide(stats(12'h900, 12'h77F, 12'h6FF), crossed), 32'h0F90077F);
     steep.strength = 6'd63;
     steep.qp_texture = -6'sd32;
     expect_equal("busy offset saturates high", decide(stats(12'hFFF, 12'hFFF, 12'hFFF), steep), 32'h7FFFFFFF);
@@ -226,7 +234,7 @@
     expect_equal("checkerboard AH1", block.sum[5], -66977792);
     expect_equal("checkerboard energy", block.energy[7], 8372240);
     expect_equal("checkerboard saturation", block.saturation, SAT_FULL_HIGH | SAT_FULL_LOW);
-    expect_equal("checkerboard result", decide(block, default_thresholds()), 32'hFDB7F000);
+    expect_equal("checkerboard result", decide(block, default_thresholds()), 32'h73B7F000);
   endtask
 
   initial begin
diff -ruN a/model/aq_model_pkg.sv b/model/aq_model_pkg.sv
--- a/model/aq_model_pkg.sv
+++ b/model/aq_model_pkg.sv
@@ -206,7 +206,7 @@
     int acorr_th = set.acorr_th;
     if (block.floor_code < floor_lo)
       return 0;
-    if (block.coherence < coh_th && block.autocorrelation < acorr_th)
+    if (block.floor_code < floor_hi && block.coherence < coh_th && block.autocorrelation < acorr_th)
       return 1;
     if (block.floor_code < floor_hi)
       return 2;
