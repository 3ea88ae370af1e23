diff -ruN a/tb/abraxas_aq_tb.sv b/tb/abraxas_aq_tb.sv
--- a/tb/abraxas_aq_tb.sv
+++ b/tb/abraxas_aq_tb.sv
@@ -1333,6 +1333,7 @@
     aq_thresholds_t set = default_thresholds();
     aq_block_t blocks [$];
     int texture_floor = 4096;
+    int grain_floor = 4096;
     int classes_seen [4] = '{0, 0, 0, 0};
     bit low_end = 0;
     bit high_end = 0;
@@ -1350,7 +1351,13 @@
           && blocks[i].floor_code >= 12'h400 && blocks[i].floor_code < texture_floor)
         texture_floor = blocks[i].floor_code;
     set.floor_lo = texture_floor;
-    set.floor_hi = texture_floor + 1;
+
+    // Put FLOOR_HI just above the lowest floor of a grain block from FLOOR_LO on, because grain needs F < FLOOR_HI
+    foreach (blocks[i])
+      if (blocks[i].coherence < set.coh_th && blocks[i].autocorrelation < set.acorr_th
+          && blocks[i].floor_code >= texture_floor && blocks[i].floor_code < grain_floor)
+        grain_floor = blocks[i].floor_code;
+    set.floor_hi = (grain_floor < 4095 ? grain_floor : texture_floor) + 1;
     set.qp_flat = -6'sd20;
     set.qp_grain = 6'sd5;
     set.qp_texture = -6'sd32;
@@ -1451,10 +1458,111 @@
     end
   endtask
 
-  // Offset limits
-
   typedef aq_block_t block_list_t [$];
 
+  // Grain only below FLOOR_HI
+
+  // Give the four classes distinct bases, so that every change of class shows in the offset
+  function automatic aq_thresholds_t rule_set(int floor_lo, int floor_hi, int coh_th, int acorr_th);
+    aq_thresholds_t set = default_thresholds();
+    set.floor_lo = floor_lo;
+    set.floor_hi = floor_hi;
+    set.coh_th = coh_th;
+    set.acorr_th = acorr_th;
+    set.qp_flat = random.range(-32, -23);
+    set.qp_grain = random.range(-20, -11);
+    set.qp_texture = random.range(-8, 1);
+    set.qp_busy = random.range(4, 14);
+    set.strength = random.range(1, 63);
+    return set;
+  endfunction
+
+  // Stripes whose sets put one block on each side of FLOOR_HI, COH_TH and ACORR_TH, between crossed floors,
+  // and under an OFFSET_LIMIT below its busy offset
+  task automatic test_grain_floor();
+    aq_content content = picture(aq_content::CLASSES, seed + 180);
+    block_list_t blocks = picture_blocks(content, 16);
+    aq_thresholds_t sets [$];
+    aq_thresholds_t set;
+    aq_stream_job job;
+    aq_block_t block;
+    int choices [$];
+    int earlier [RULE_CASES];
+    int floor_code;
+    int coherence;
+    int autocorrelation;
+    int busy_offset;
+    int planned;
+    int matched_before = results.matched;
+    aq_thresholds_t defaults = default_thresholds();
+
+    // Take a block that is grain at the default thresholds and has room around its codes
+    foreach (blocks[i])
+      if (blocks[i].floor_code >= 12'h100 && blocks[i].floor_code < 12'hF00
+          && blocks[i].coherence < defaults.coh_th && blocks[i].autocorrelation < defaults.acorr_th)
+        choices.push_back(i);
+    if (choices.size() == 0) begin
+      bench_fail("no grain block in the picture for the grain rule");
+      return;
+    end
+    block = blocks[choices[random.range(0, choices.size() - 1)]];
+    floor_code = block.floor_code;
+    coherence = block.coherence;
+    autocorrelation = block.autocorrelation;
+    $display("grain rule on a block with F %03h K %03h Q %03h, one of %0d grain blocks",
+             floor_code, coherence, autocorrelation, choices.size());
+
+    // Grain at FLOOR_HI - 1 and FLOOR_LO, with K and Q one below their thresholds
+    sets.push_back(rule_set(floor_code, floor_code + 1, coherence + 1, autocorrelation + 1));
+
+    // Busy at FLOOR_HI, with K and Q below
+    sets.push_back(rule_set(floor_code - random.range(1, 12'h100), floor_code, coherence + 1,
+                            autocorrelation + 1));
+
+    // Texture with K at COH_TH, then with Q at ACORR_TH
+    sets.push_back(rule_set(floor_code - random.range(0, 12'h80), floor_code + 1, coherence,
+                            autocorrelation + 1));
+    sets.push_back(rule_set(floor_code - random.range(0, 12'h80), floor_code + 1, coherence + 1,
+                            autocorrelation));
+
+    // Flat between FLOOR_HI and a higher FLOOR_LO
+    sets.push_back(rule_set(floor_code + random.range(1, 12'h40), floor_code - random.range(0, 12'h40),
+                            coherence + 1, autocorrelation + 1));
+
+    // Busy at FLOOR_HI, held by OFFSET_MAX below its raised offset and clear of the grain base
+    set = rule_set(floor_code - random.range(1, 12'h100), floor_code, coherence + 1, autocorrelation + 1);
+    busy_offset = raw_offset(block, set);
+    set.offset_max = random.range(busy_offset - 4, busy_offset - 1);
+    set.offset_min = random.range(-32, set.qp_grain);
+    sets.push_back(set);
+
+    earlier = results.rule_cases;
+    planned = sets.size() * BLOCKS_PER_ROW;
+    foreach (sets[i]) begin
+      $display("grain rule stripe %0d: %s, block graded %s", i + 1, thresholds_text(sets[i]),
+               result_text(decide(block, sets[i])));
+      commit(sets[i]);
+      require_set(sets[i]);
+      job = stripe(content, 16);
+      wait_job(job);
+    end
+    wait_results();
+
+    // Check that each case was reached in this test's own stripes
+    for (int i = 0; i < RULE_CASES; i++) begin
+      $display("grain rule: %s in %0d results", rule_case_name(i), results.rule_cases[i] - earlier[i]);
+      if (results.rule_cases[i] == earlier[i])
+        bench_fail($sformatf("grain rule: no result %s", rule_case_name(i)));
+    end
+    if (results.matched - matched_before != planned)
+      bench_fail($sformatf("%0d results matched in the grain rule test, %0d expected",
+                           results.matched - matched_before, planned));
+    if (expected_results >= 0)
+      expected_results += planned;
+  endtask
+
+  // Offset limits
+
   function automatic aq_thresholds_t with_limits(aq_thresholds_t set, int offset_min, int offset_max);
     set.offset_min = offset_min;
     set.offset_max = offset_max;
@@ -1731,6 +1839,8 @@
     if ((across_needed & ACROSS_MIDROW_SOS) != 0 && results.midrow_starts == results.odd_midrow_starts)
       bench_fail("no in_sos in mid-row right behind an even number of beats");
 
+    $display("grain rule: %s", results.rule_cases_text());
+
     if (results.latency_max < 0) begin
       bench_fail("no result in this run");
     end else begin
@@ -1798,6 +1908,7 @@
       "both_resets": test_both_resets();
       "texture": test_texture();
       "offset_limit": test_offset_limit();
+      "grain_floor": test_grain_floor();
       default: bench_fail($sformatf("no run named %s", name));
     endcase
   endtask
diff -ruN a/tb/aq_bench_pkg.sv b/tb/aq_bench_pkg.sv
--- a/tb/aq_bench_pkg.sv
+++ b/tb/aq_bench_pkg.sv
@@ -17,6 +17,34 @@
   localparam int LATENCY = 18;
   localparam int GATE_HOLD = 32;
 
+  // Blocks on either side of each bound of the grain rule, as the result checker counts them
+  typedef enum int {
+    MOVED_TO_BUSY,
+    MOVED_AND_LIMITED,
+    GRAIN_BELOW_FLOOR_HI,
+    BUSY_AT_FLOOR_HI,
+    COHERENCE_AT_THRESHOLD,
+    COHERENCE_BELOW_THRESHOLD,
+    AUTOCORRELATION_AT_THRESHOLD,
+    AUTOCORRELATION_BELOW_THRESHOLD,
+    FLAT_BETWEEN_FLOORS
+  } rule_case_e;
+  localparam int RULE_CASES = 9;
+
+  function automatic string rule_case_name(int index);
+    case (index)
+      MOVED_TO_BUSY: return "moved from grain to busy";
+      MOVED_AND_LIMITED: return "moved and held by OFFSET_LIMIT";
+      GRAIN_BELOW_FLOOR_HI: return "grain at FLOOR_HI - 1";
+      BUSY_AT_FLOOR_HI: return "busy at FLOOR_HI with K and Q below";
+      COHERENCE_AT_THRESHOLD: return "K at COH_TH";
+      COHERENCE_BELOW_THRESHOLD: return "K at COH_TH - 1";
+      AUTOCORRELATION_AT_THRESHOLD: return "Q at ACORR_TH";
+      AUTOCORRELATION_BELOW_THRESHOLD: return "Q at ACORR_TH - 1";
+      default: return "flat between crossed floors";
+    endcase
+  endfunction
+
   int failures = 0;
 
   function automatic void bench_fail(string message);
diff -ruN a/tb/aq_result_checker.sv b/tb/aq_result_checker.sv
--- a/tb/aq_result_checker.sv
+++ b/tb/aq_result_checker.sv
@@ -44,6 +44,7 @@
   int saturation_seen = 0;
   int energy_exponents = 0;
   int coherence_clamped = 0;
+  int rule_cases [RULE_CASES] = '{default: 0};
   bit measuring = 0;
   longint measure_first = -1;
   longint measure_last = -1;
@@ -63,6 +64,63 @@
                      block.floor_code, block.coherence, block.autocorrelation);
   endfunction
 
+  // Class under the release's rule, which grades a block grain whatever its floor
+  function automatic int release_class(aq_block_t block, aq_thresholds_t set);
+    int floor_lo = set.floor_lo;
+    int floor_hi = set.floor_hi;
+    int coh_th = set.coh_th;
+    int acorr_th = set.acorr_th;
+    if (block.floor_code < floor_lo)
+      return 0;
+    if (block.coherence < coh_th && block.autocorrelation < acorr_th)
+      return 1;
+    if (block.floor_code < floor_hi)
+      return 2;
+    return 3;
+  endfunction
+
+  // Count the block against each bound of the grain rule, under the one set that its stripe was graded with
+  function automatic void count_rule_cases(aq_block_t block, aq_thresholds_t set);
+    int floor_code = block.floor_code;
+    int floor_lo = set.floor_lo;
+    int floor_hi = set.floor_hi;
+    int coh_th = set.coh_th;
+    int acorr_th = set.acorr_th;
+    bit coherence_low = block.coherence < coh_th;
+    bit autocorrelation_low = block.autocorrelation < acorr_th;
+
+    if (release_class(block, set) == 1 && class_of(block, set) == 3) begin
+      rule_cases[MOVED_TO_BUSY]++;
+      if (limited_offset(raw_offset(block, set), set) != raw_offset(block, set))
+        rule_cases[MOVED_AND_LIMITED]++;
+    end
+    if (floor_hi < floor_lo && floor_code >= floor_hi && floor_code < floor_lo)
+      rule_cases[FLAT_BETWEEN_FLOORS]++;
+    if (floor_code < floor_lo)
+      return;
+    if (floor_code == floor_hi && coherence_low && autocorrelation_low)
+      rule_cases[BUSY_AT_FLOOR_HI]++;
+    if (floor_code != floor_hi - 1)
+      return;
+    if (coherence_low && autocorrelation_low)
+      rule_cases[GRAIN_BELOW_FLOOR_HI]++;
+    if (autocorrelation_low && block.coherence == coh_th)
+      rule_cases[COHERENCE_AT_THRESHOLD]++;
+    if (autocorrelation_low && block.coherence == coh_th - 1)
+      rule_cases[COHERENCE_BELOW_THRESHOLD]++;
+    if (coherence_low && block.autocorrelation == acorr_th)
+      rule_cases[AUTOCORRELATION_AT_THRESHOLD]++;
+    if (coherence_low && block.autocorrelation == acorr_th - 1)
+      rule_cases[AUTOCORRELATION_BELOW_THRESHOLD]++;
+  endfunction
+
+  function automatic string rule_cases_text();
+    string text = "";
+    for (int i = 0; i < RULE_CASES; i++)
+      text = {text, i == 0 ? "" : ", ", $sformatf("%s %0d", rule_case_name(i), rule_cases[i])};
+    return text;
+  endfunction
+
   // Keep the sets of the stripe that give this result, and fail when none does
   function automatic void check_result(aq_expected_result entry, bit [31:0] actual);
     int latency = int'(cycle - entry.in_cycle);
@@ -82,6 +140,8 @@
                            entry.name(), wanted, result_text(actual), block_detail(entry.block)));
     end else begin
       entry.stripe.candidates = matching;
+      if (matching.size() == 1)
+        count_rule_cases(entry.block, matching[0]);
     end
 
     // Check the latency
