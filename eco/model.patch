diff -ruN a/model/aq_model_check.sv b/model/aq_model_check.sv
--- a/model/aq_model_check.sv
+++ b/model/aq_model_check.sv
@@ -103,6 +103,39 @@
     expect_equal("texture offset at the low end", decide(stats(12'h500, 12'hFFF, 12'hFFF), steep), 32'h82500FFF);
   endtask
 
+  task automatic check_offset_limit();
+    aq_thresholds_t set = default_thresholds();
+    aq_thresholds_t limited = set;
+    aq_thresholds_t steep = set;
+    aq_thresholds_t register_set;
+    $display("model check: offset limits");
+    expect_equal("default OFFSET_MIN", set.offset_min, -32);
+    expect_equal("default OFFSET_MAX", set.offset_max, 31);
+    register_set = thresholds_from_registers(COH_ACORR_RESET, FLOOR_RESET, QP_BASE_RESET, STRENGTH_RESET,
+                                             32'hFFFF_C0E5);
+    expect_equal("OFFSET_MIN from the register", register_set.offset_min, -27);
+    expect_equal("OFFSET_MAX from the register", register_set.offset_max, 0);
+    limited.offset_min = -6'sd4;
+    limited.offset_max = 6'sd6;
+    expect_equal("texture offset held at OFFSET_MAX", decide(stats(12'h8FF, 12'h780, 12'h000), limited), 32'h1A8FF780);
+    expect_equal("grain offset inside the limits", decide(stats(12'h500, 12'h77F, 12'h6FF), limited), 32'hFD50077F);
+    limited.offset_min = 6'sd0;
+    expect_equal("flat offset held at OFFSET_MIN", decide(stats(12'h4FF, 12'h800, 12'h800), limited), 32'h004FF800);
+    limited.offset_min = 6'sd10;
+    limited.offset_max = -6'sd10;
+    expect_equal("crossed limits give OFFSET_MAX below", decide(stats(12'h4FF, 12'h800, 12'h800), limited), 32'hD84FF800);
+    expect_equal("crossed limits give OFFSET_MAX above", decide(stats(12'h900, 12'h780, 12'h000), limited), 32'hDB900780);
+    limited.offset_min = 6'sd5;
+    limited.offset_max = 6'sd5;
+    expect_equal("equal limits", decide(stats(12'h900, 12'h780, 12'h000), limited), 32'h17900780);
+    steep.strength = 6'd63;
+    steep.qp_texture = -6'sd32;
+    steep.offset_max = 6'sd30;
+    expect_equal("saturated offset under OFFSET_MAX", decide(stats(12'hFFF, 12'hFFF, 12'hFFF), steep), 32'h7BFFFFFF);
+    steep.offset_min = -6'sd31;
+    expect_equal("lowest offset over OFFSET_MIN", decide(stats(12'h500, 12'hFFF, 12'hFFF), steep), 32'h86500FFF);
+  endtask
+
   task automatic check_flat();
     aq_stripe stripe = flat_stripe(16, 30000);
     $display("model check: flat stripe");
@@ -201,6 +234,7 @@
     check_operand();
     check_rank_and_saturation();
     check_decision();
+    check_offset_limit();
     check_flat();
     check_bright_sample();
     check_top_edge();
diff -ruN a/model/aq_model_pkg.sv b/model/aq_model_pkg.sv
--- a/model/aq_model_pkg.sv
+++ b/model/aq_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam bit [31:0] FLOOR_RESET = 32'h0900_0500;
   localparam bit [31:0] QP_BASE_RESET = 32'h0301_3F3D;
   localparam bit [31:0] STRENGTH_RESET = 32'h0000_0008;
+  localparam bit [31:0] OFFSET_LIMIT_RESET = 32'h0000_1F20;
 
   // Directions and block sums
   localparam int DIR_H = 0;
@@ -37,6 +38,8 @@
   localparam int SAT_HALF_LOW = 8;
 
   typedef struct packed {
+    logic signed [5:0] offset_max;
+    logic signed [5:0] offset_min;
     logic [5:0] strength;
     logic signed [5:0] qp_busy;
     logic signed [5:0] qp_texture;
@@ -62,7 +65,8 @@
   function automatic aq_thresholds_t thresholds_from_registers(bit [31:0] coh_acorr,
                                                                bit [31:0] floor_word,
                                                                bit [31:0] qp_base,
-                                                               bit [31:0] strength);
+                                                               bit [31:0] strength,
+                                                               bit [31:0] offset_limit = OFFSET_LIMIT_RESET);
     aq_thresholds_t set;
     set.coh_th = coh_acorr[11:0];
     set.acorr_th = coh_acorr[27:16];
@@ -73,6 +77,8 @@
     set.qp_texture = qp_base[21:16];
     set.qp_busy = qp_base[29:24];
     set.strength = strength[5:0];
+    set.offset_min = offset_limit[5:0];
+    set.offset_max = offset_limit[13:8];
     return set;
   endfunction
 
@@ -85,9 +91,11 @@
     int grain = set.qp_grain;
     int texture = set.qp_texture;
     int busy = set.qp_busy;
-    return $sformatf("coh %03h acorr %03h floor %03h..%03h qp %0d/%0d/%0d/%0d strength %0d",
+    int offset_min = set.offset_min;
+    int offset_max = set.offset_max;
+    return $sformatf("coh %03h acorr %03h floor %03h..%03h qp %0d/%0d/%0d/%0d strength %0d limit %0d..%0d",
                      set.coh_th, set.acorr_th, set.floor_lo, set.floor_hi,
-                     flat, grain, texture, busy, set.strength);
+                     flat, grain, texture, busy, set.strength, offset_min, offset_max);
   endfunction
 
   function automatic string result_text(bit [31:0] result);
@@ -206,17 +214,35 @@
     return 3;
   endfunction
 
-  function automatic bit [31:0] decide(aq_block_t block, aq_thresholds_t set);
+  // Offset of a class before OFFSET_LIMIT
+  function automatic int raw_offset(aq_block_t block, aq_thresholds_t set);
     int class_index = class_of(block, set);
     int offset = qp_base_of(set, class_index);
     int floor_lo = set.floor_lo;
     int strength = set.strength;
+    if (class_index >= 2)
+      offset = clamp(offset + (((block.floor_code - floor_lo) * strength) >>> 9), -32, 31);
+    return offset;
+  endfunction
+
+  // Apply OFFSET_LIMIT, so that OFFSET_MAX wins where the limits cross
+  function automatic int limited_offset(int offset, aq_thresholds_t set);
+    int offset_min = set.offset_min;
+    int offset_max = set.offset_max;
+    if (offset < offset_min)
+      offset = offset_min;
+    if (offset > offset_max)
+      offset = offset_max;
+    return offset;
+  endfunction
+
+  function automatic bit [31:0] decide(aq_block_t block, aq_thresholds_t set);
+    int class_index = class_of(block, set);
+    int offset = limited_offset(raw_offset(block, set), set);
     bit [5:0] offset_bits;
     bit [1:0] class_bits;
     bit [11:0] floor_bits;
     bit [11:0] coherence_bits;
-    if (class_index >= 2)
-      offset = clamp(offset + (((block.floor_code - floor_lo) * strength) >>> 9), -32, 31);
     offset_bits = offset[5:0];
     class_bits = class_index[1:0];
     floor_bits = block.floor_code[11:0];
