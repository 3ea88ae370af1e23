diff -ruN a/tb/abraxas_aq_tb.sv b/tb/abraxas_aq_tb.sv
--- a/tb/abraxas_aq_tb.sv
+++ b/tb/abraxas_aq_tb.sv
@@ -14,6 +14,7 @@
   localparam bit [11:0] STATUS = 12'h014;
   localparam bit [11:0] RESULTS = 12'h018;
   localparam bit [11:0] STRIPES = 12'h01C;
+  localparam bit [11:0] OFFSET_LIMIT = 12'h020;
 
   localparam bit [1:0] IDLE = 2'b00;
   localparam bit [1:0] BUSY = 2'b01;
@@ -67,6 +68,9 @@
   aq_random traffic_random = new(2);
   int expected_results = -1;
   bit background_stop = 0;
+  bit limits_moved = 0;
+  string next_test = "";
+  int unsigned next_seed;
 
   abraxas_aq dut (
     .clk       (clk),
@@ -196,13 +200,17 @@
     return {26'd0, set.strength};
   endfunction
 
+  function automatic bit [31:0] offset_limit_of(aq_thresholds_t set);
+    return {18'd0, set.offset_max, 2'd0, set.offset_min};
+  endfunction
+
   function automatic bit [31:0] noisy(bit [31:0] word, bit [31:0] unused);
     return word | (random.word() & unused);
   endfunction
 
   // A set whose every base and threshold differs from another set
   function automatic aq_thresholds_t random_set(aq_thresholds_t other);
-    aq_thresholds_t set;
+    aq_thresholds_t set = default_thresholds();
     set.coh_th = random.range(12'h600, 12'h900);
     set.acorr_th = random.range(12'h580, 12'h880);
     set.floor_lo = random.range(12'h380, 12'h6C0);
@@ -226,6 +234,12 @@
     void'(ahb.queue_write(FLOOR, noisy(floor_of(set), 32'hF000_F000)));
     void'(ahb.queue_write(STRENGTH, noisy(strength_of(set), 32'hFFFF_FFC0)));
     void'(ahb.queue_write(QP_BASE, noisy(qp_base_word(set), 32'hC0C0_C0C0)));
+
+    // Leave OFFSET_LIMIT alone until a run moves it, so that runs on the default limits keep their transfers
+    if (limits_moved || offset_limit_of(set) != OFFSET_LIMIT_RESET) begin
+      limits_moved = 1;
+      void'(ahb.queue_write(OFFSET_LIMIT, noisy(offset_limit_of(set), 32'hFFFF_C0C0)));
+    end
   endfunction
 
   task automatic read_status(output bit [31:0] status);
@@ -832,9 +846,14 @@
 
   // Register map, responses and bus corner cases
   task automatic test_ahb();
-    bit [11:0] registers_rw [4] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH};
-    bit [11:0] all_registers [8] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, COMMIT, STATUS, RESULTS, STRIPES};
-    bit [11:0] unused [6] = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
+    bit [11:0] registers_rw [5] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, OFFSET_LIMIT};
+    bit [11:0] all_registers [9] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, COMMIT, STATUS, RESULTS, STRIPES,
+                                     OFFSET_LIMIT};
+    bit [11:0] unused [6] = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
+    bit [11:0] limit_neighbours [9] = '{12'h024, 12'h028, 12'h030, 12'h060, 12'h0A0, 12'h120, 12'h220, 12'h420,
+                                        12'h820};
+    bit [31:0] limit_words [9] = '{32'h0000_1F20, 32'h0000_201F, 32'hFFFF_C0C0, 32'h0000_3F3F, 32'h0000_0000,
+                                   32'h0000_1515, 32'h0000_2A2A, 32'h0000_2121, 32'h0000_043E};
     bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
     aq_thresholds_t kept = random_set(default_thresholds());
     aq_thresholds_t other = random_set(kept);
@@ -843,10 +862,14 @@
     aq_stream_job job;
     bit [31:0] value;
     expected_results = BLOCKS_PER_ROW;
+    limits_moved = 1;
 
     $display("reset values");
     foreach (all_registers[i])
       ahb.read(all_registers[i], value);
+    ahb.read(OFFSET_LIMIT, value);
+    if (value != 32'h0000_1F20)
+      bench_fail($sformatf("OFFSET_LIMIT reads %08h after power-up, expected 00001F20", value));
     foreach (unused[i])
       ahb.read(unused[i], value);
 
@@ -872,7 +895,7 @@
     foreach (registers_rw[i]) begin
       void'(ahb.queue_write(registers_rw[i], random.word()));
       void'(ahb.queue_read(registers_rw[i]));
-      void'(ahb.queue_write(registers_rw[(i + 1) % 4], random.word()));
+      void'(ahb.queue_write(registers_rw[(i + 1) % $size(registers_rw)], random.word()));
       last = ahb.queue_read(registers_rw[i]);
     end
     ahb.wait_done(last);
@@ -958,6 +981,67 @@
       @(posedge hclk);
     foreach (all_registers[i])
       ahb.read(all_registers[i], value);
+
+    $display("OFFSET_LIMIT fields, with and without the bits around them");
+    foreach (limit_words[i]) begin
+      ahb.write(OFFSET_LIMIT, limit_words[i]);
+      ahb.read(OFFSET_LIMIT, value);
+    end
+    for (int b = 0; b < 32; b++) begin
+      ahb.write(OFFSET_LIMIT, 32'd1 << b);
+      ahb.read(OFFSET_LIMIT, value);
+    end
+    for (int i = 0; i < 8; i++) begin
+      ahb.write(OFFSET_LIMIT, random.word());
+      ahb.read(OFFSET_LIMIT, value);
+    end
+
+    $display("OFFSET_LIMIT kept through writes to the other registers and the offsets next to it");
+    ahb.write(OFFSET_LIMIT, 32'h0000_2A15);
+    foreach (limit_neighbours[i]) begin
+      ahb.write(limit_neighbours[i], 32'hFFFF_FFFF);
+      ahb.read(limit_neighbours[i], value);
+    end
+    foreach (registers_rw[i])
+      if (registers_rw[i] != OFFSET_LIMIT)
+        ahb.write(registers_rw[i], 32'hFFFF_FFFF);
+    ahb.write(STATUS, 32'hFFFF_FFF7);
+    ahb.read(OFFSET_LIMIT, value);
+    if (value != 32'h0000_2A15)
+      bench_fail($sformatf("OFFSET_LIMIT reads %08h after writes elsewhere, expected 00002A15", value));
+
+    $display("OFFSET_LIMIT refuses sizes other than word and misaligned addresses");
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      transfer = new(NONSEQ, 1'b1, OFFSET_LIMIT, 1'b1, 32'h0000_0101, size[2:0]);
+      ahb.push(transfer);
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      transfer = new(NONSEQ, 1'b1, OFFSET_LIMIT + offset, 1'b1, 32'h0000_0101);
+      ahb.push(transfer);
+    end
+    last = ahb.queue_read(OFFSET_LIMIT);
+    ahb.wait_done(last);
+
+    $display("OFFSET_LIMIT write then read back to back");
+    for (int i = 0; i < 4; i++) begin
+      void'(ahb.queue_write(OFFSET_LIMIT, random.word()));
+      void'(ahb.queue_read(OFFSET_LIMIT));
+      void'(ahb.queue_write(registers_rw[i], random.word()));
+      void'(ahb.queue_read(OFFSET_LIMIT));
+      void'(ahb.queue_write(OFFSET_LIMIT, random.word()));
+      last = ahb.queue_read(registers_rw[i]);
+    end
+    ahb.wait_done(last);
+
+    $display("OFFSET_LIMIT after hresetn with no write since");
+    ahb.fabric_reset(FABRIC_RESET_CYCLES);
+    ahb.read(OFFSET_LIMIT, value);
+    if (value != 32'h0000_1F20)
+      bench_fail($sformatf("OFFSET_LIMIT reads %08h after hresetn, expected 00001F20", value));
+    foreach (all_registers[i])
+      ahb.read(all_registers[i], value);
   endtask
 
   // Core reset alone: in mid-traffic, then at each cycle of a commit handshake
@@ -1285,6 +1369,262 @@
     end
   endtask
 
+  // Offset limits
+
+  typedef aq_block_t block_list_t [$];
+
+  function automatic aq_thresholds_t with_limits(aq_thresholds_t set, int offset_min, int offset_max);
+    set.offset_min = offset_min;
+    set.offset_max = offset_max;
+    return set;
+  endfunction
+
+  // Spread the offsets of grain and busy blocks, keeping flat blocks at -32 and the steepest busy ones at 31
+  function automatic aq_thresholds_t spread_offsets(aq_thresholds_t set);
+    set.qp_grain = random.range(-31, 30);
+    set.qp_busy = random.range(0, 24);
+    return set;
+  endfunction
+
+  function automatic block_list_t picture_blocks(aq_content content, int rows);
+    aq_stripe model_picture = new();
+    block_list_t blocks;
+    for (int n = 0; n < rows; n++)
+      for (int j = 0; j < STRIPE_WIDTH; j++)
+        model_picture.put_sample(n, j, content.value(n, j));
+    for (int b = 0; b < rows / 16; b++)
+      for (int c = 0; c < BLOCKS_PER_ROW; c++)
+        blocks.push_back(model_picture.block(b, c));
+    return blocks;
+  endfunction
+
+  // Count the blocks from `first` on whose results tell two sets apart
+  function automatic int differing_blocks(block_list_t blocks, aq_thresholds_t one, aq_thresholds_t other,
+                                          int first = 0);
+    int count = 0;
+    for (int i = first; i < blocks.size(); i++)
+      if (decide(blocks[i], one) != decide(blocks[i], other))
+        count++;
+    return count;
+  endfunction
+
+  // Show where a set's limits hold the offsets of a picture, and fail where no offset reaches -32 or 31 ahead of them
+  function automatic void limit_reach(block_list_t blocks, aq_thresholds_t set);
+    int offset_min = set.offset_min;
+    int offset_max = set.offset_max;
+    int below = 0;
+    int above = 0;
+    int unchanged = 0;
+    int low_end = 0;
+    int high_end = 0;
+    int values [int];
+    foreach (blocks[i]) begin
+      int offset = raw_offset(blocks[i], set);
+      values[offset] = 1;
+      if (offset == -32)
+        low_end++;
+      if (offset == 31)
+        high_end++;
+      if (offset > offset_max)
+        above++;
+      else if (offset < offset_min)
+        below++;
+      else
+        unchanged++;
+    end
+    $display("limits %0d..%0d in the model: %0d offsets below OFFSET_MIN, %0d above OFFSET_MAX, %0d inside, %0d at -32, %0d at 31, %0d values",
+             offset_min, offset_max, below, above, unchanged, low_end, high_end, values.num());
+    if (low_end == 0 || high_end == 0)
+      bench_fail($sformatf("limits %0d..%0d: no offset at -32 or 31 ahead of the limits", offset_min, offset_max));
+  endfunction
+
+  function automatic string set_name(aq_stripe_record record, aq_thresholds_t one, aq_thresholds_t other,
+                                     string one_name, string other_name);
+    if (record.candidates.size() != 1)
+      return $sformatf("one of %0d sets", record.candidates.size());
+    if (record.candidates[0] == one)
+      return one_name;
+    if (record.candidates[0] == other)
+      return other_name;
+    return "another set";
+  endfunction
+
+  // OFFSET_LIMIT per stripe, at stripe boundaries, after rst_n and across hresetn in mid-commit
+  task automatic test_offset_limit();
+    aq_content content = picture(aq_content::CLASSES, seed + 170);
+    block_list_t blocks;
+    aq_thresholds_t base;
+    aq_thresholds_t current;
+    aq_thresholds_t next;
+    aq_thresholds_t limited;
+    aq_thresholds_t limit_sets [$];
+    aq_stream_job job = null;
+    aq_stream_job old_job;
+    aq_stream_job opener;
+    aq_stripe_record record;
+    aq_ahb_transfer commit_write;
+    bit [31:0] value;
+    int equal_limit;
+    int boundary_total = 0;
+    int kept_previous = 0;
+    int took_new = 0;
+    int sweep = 8;
+    int planned;
+    int matched_before = results.matched;
+    void'($value$plusargs("sweep=%d", sweep));
+    planned = (17 + sweep) * BLOCKS_PER_ROW;
+    limits_moved = 1;
+
+    // Send every flat block to -32 ahead of the limits
+    base = classes_set(content, 16);
+    base.qp_flat = -6'sd32;
+    blocks = picture_blocks(content, 16);
+
+    // Choose the limits of each stripe
+    equal_limit = random.range(-31, 30);
+    limit_sets.push_back(spread_offsets(base));
+    limit_sets.push_back(with_limits(spread_offsets(base), -31, 30));
+    for (int i = 0; i < 4; i++)
+      limit_sets.push_back(with_limits(spread_offsets(base), random.range(-31, -1), random.range(0, 30)));
+    limit_sets.push_back(with_limits(spread_offsets(base), equal_limit, equal_limit));
+    limit_sets.push_back(with_limits(spread_offsets(base), random.range(1, 31), random.range(-32, -1)));
+    limit_sets.push_back(with_limits(spread_offsets(base), 31, -32));
+    limit_sets.push_back(with_limits(spread_offsets(base), -32, -32));
+    limit_sets.push_back(with_limits(spread_offsets(base), 31, 31));
+
+    $display("limits for each stripe, written just ahead of COMMIT in the stripe before");
+    current = default_thresholds();
+    foreach (limit_sets[i]) begin
+      next = limit_sets[i];
+      limit_reach(blocks, next);
+      if (job != null) begin
+        int differing = differing_blocks(blocks, current, next, BLOCKS_PER_ROW - 4);
+        boundary_total += differing;
+        $display("blocks (0,60) to (0,63) of the stripe in progress tell its limits from the next in %0d cases",
+                 differing);
+        wait_position(job, 8, 0);
+      end
+      if (tracker.pending != aq_tracker::KNOWN0)
+        wait_handshake_idle();
+      queue_set(next);
+      commit_write = ahb.queue_write(COMMIT, random.word());
+      void'(ahb.queue_write(OFFSET_LIMIT, random.word()));
+      void'(ahb.queue_read(OFFSET_LIMIT));
+      ahb.wait_done(commit_write);
+      if (commit_write.error || commit_write.dropped)
+        bench_fail("COMMIT was refused with no commit pending");
+      wait_copied();
+      require_set(next);
+      job = stripe(content, 16);
+      current = next;
+    end
+    if (boundary_total == 0)
+      bench_fail("the last blocks of no stripe tell its limits from those of the next");
+
+    $display("commit racing the in_sos of the next stripe");
+    next = with_limits(base, random.range(-20, -1), random.range(0, 20));
+    wait_position(job, 15, 236);
+    queue_set(next);
+    commit_write = ahb.queue_write(COMMIT, random.word());
+    job = stripe(content, 16);
+    ahb.wait_done(commit_write);
+    wait_job(job);
+    wait_copied();
+    record = results.last_stripe();
+    wait_results();
+    $display("stripe %0d after the racing commit graded with %s", record.id,
+             set_name(record, next, current, "the new limits", "the old limits"));
+
+    $display("rst_n in a stripe, in_sos in the first cycle after it, then the re-requested limits");
+    do limited = with_limits(default_thresholds(), random.range(-4, 2), random.range(-2, 4));
+    while (differing_blocks(blocks, limited, default_thresholds()) == 0);
+    commit(limited);
+    require_set(limited);
+    old_job = stripe(content, 32);
+    wait_position(old_job, 20, 100);
+    job = stripe(content, 16);
+    stream.core_reset(CORE_RESET_CYCLES);
+    wait_job(job);
+    record = results.last_stripe();
+    wait_results();
+    $display("stripe %0d after rst_n graded with %s", record.id,
+             set_name(record, default_thresholds(), limited, "the default limits", "the re-requested limits"));
+    wait_configured();
+    require_set(limited);
+    job = stripe(content, 16);
+    wait_job(job);
+    wait_results();
+
+    $display("hresetn, then rst_n alone: the default limits until a commit");
+    ahb.fabric_reset(FABRIC_RESET_CYCLES);
+    ahb.read(OFFSET_LIMIT, value);
+    if (value != 32'h0000_1F20)
+      bench_fail($sformatf("OFFSET_LIMIT reads %08h after hresetn, expected 00001F20", value));
+    #(30.0);
+    stream.core_reset(CORE_RESET_CYCLES);
+    for (int i = 0; i < 40; i++)
+      read_status(value);
+    require_set(default_thresholds());
+    job = stripe(content, 16);
+    wait_job(job);
+    wait_results();
+    do limited = with_limits(default_thresholds(), random.range(-6, 0), random.range(0, 6));
+    while (differing_blocks(blocks, limited, default_thresholds()) == 0);
+    commit(limited);
+    require_set(limited);
+    job = stripe(content, 16);
+    wait_job(job);
+    wait_results();
+
+    // Put the start mark of a short stripe across the handshake, so that hresetn can drop the request ahead of the copy
+    for (int offset = 0; offset < sweep; offset++) begin
+      int sos_delay = (offset * 5) % 16;
+      current = with_limits(base, random.range(-32, 0), random.range(0, 31));
+      do next = with_limits(base, random.range(-32, 31), random.range(-32, 31));
+      while (differing_blocks(blocks, current, next) == 0);
+      commit(current);
+      void'(ahb.queue_write(OFFSET_LIMIT, noisy(offset_limit_of(next), 32'hFFFF_C0C0)));
+      ahb.wait_all();
+      commit_write = ahb.queue_write(COMMIT, random.word());
+      fork
+        begin
+          ahb.wait_done(commit_write);
+          repeat (offset)
+            @(posedge hclk);
+          ahb.fabric_reset(FABRIC_RESET_CYCLES);
+          ahb.read(OFFSET_LIMIT, value);
+        end
+        begin
+          repeat (sos_delay)
+            @(posedge clk);
+          opener = stripe(content, 2);
+          job = stripe(content, 16);
+        end
+      join
+      wait_job(job);
+      record = results.last_stripe();
+      wait_results();
+      if (record.candidates.size() == 1 && record.candidates[0] == next)
+        took_new++;
+      else if (record.candidates.size() == 1 && record.candidates[0] == current)
+        kept_previous++;
+      else
+        bench_fail($sformatf("stripe %0d after hresetn in mid-commit fits%s", record.id, record.candidates_text()));
+      $display("hresetn %0d hclk cycles after the commit of limits %0d..%0d lands: stripe %0d graded with %s",
+               offset, next.offset_min, next.offset_max, record.id,
+               set_name(record, next, current, "the new limits", "the previous limits"));
+    end
+    $display("hresetn in mid-commit: %0d stripes with the new limits, %0d with the previous ones", took_new, kept_previous);
+    read_status(value);
+
+    // Count this test's results, also after another test in the same run
+    if (results.matched - matched_before != planned)
+      bench_fail($sformatf("%0d results matched in the offset limit test, %0d expected",
+                           results.matched - matched_before, planned));
+    if (expected_results >= 0)
+      expected_results += planned;
+  endtask
+
   task automatic finish_run();
     background_stop = 1;
     stream.wait_done();
@@ -1318,16 +1658,33 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("next=%s", next_test));
+    next_seed = seed + 1;
+    void'($value$plusargs("next_seed=%d", next_seed));
     random = new(seed);
     traffic_random = new(seed + 1000);
     stream.set_seed(seed);
     ahb.set_seed(seed);
-    if (test == "core_reset" || test == "fabric_reset")
+    if (test == "core_reset" || test == "fabric_reset" || test == "offset_limit" || next_test == "offset_limit")
       watchdog_us = 400.0;
     $display("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test, seed, period_ns, hclk_period_ns);
     power_up();
     ahb.idle_noise = test != "workload" && test != "idle";
-    case (test)
+    run_test(test);
+
+    // Go on with a second test from its own seed, because the bench list holds twelve runs at most
+    if (next_test != "") begin
+      seed = next_seed;
+      random = new(seed);
+      traffic_random = new(seed + 1000);
+      $display("run %s goes on with %s, seed %0d", test, next_test, seed);
+      run_test(next_test);
+    end
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "gaps": test_gaps();
       "edges": test_edges();
@@ -1340,9 +1697,9 @@
       "fabric_reset": test_fabric_reset();
       "both_resets": test_both_resets();
       "texture": test_texture();
-      default: bench_fail($sformatf("no run named %s", test));
+      "offset_limit": test_offset_limit();
+      default: bench_fail($sformatf("no run named %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
diff -ruN a/tb/aq_ahb_checker.sv b/tb/aq_ahb_checker.sv
--- a/tb/aq_ahb_checker.sv
+++ b/tb/aq_ahb_checker.sv
@@ -31,6 +31,7 @@
   localparam bit [11:0] STATUS = 12'h014;
   localparam bit [11:0] RESULTS = 12'h018;
   localparam bit [11:0] STRIPES = 12'h01C;
+  localparam bit [11:0] OFFSET_LIMIT = 12'h020;
 
   // This slave's transfer in its data phase
   bit phase_active = 0;
@@ -66,6 +67,7 @@
       STATUS: return "STATUS";
       RESULTS: return "RESULTS";
       STRIPES: return "STRIPES";
+      OFFSET_LIMIT: return "OFFSET_LIMIT";
       default: return $sformatf("offset %03h", address);
     endcase
   endfunction
@@ -122,6 +124,7 @@
       FLOOR: phase_value = tracker.floor_word;
       QP_BASE: phase_value = tracker.qp_base;
       STRENGTH: phase_value = tracker.strength;
+      OFFSET_LIMIT: phase_value = tracker.offset_limit;
       STATUS: expect_status(now);
       default: phase_value = 32'd0;
     endcase
@@ -134,6 +137,7 @@
       FLOOR: tracker.floor_word = data & 32'h0FFF_0FFF;
       QP_BASE: tracker.qp_base = data & 32'h3F3F_3F3F;
       STRENGTH: tracker.strength = data & 32'h0000_003F;
+      OFFSET_LIMIT: tracker.offset_limit = data & 32'h0000_3F3F;
       COMMIT: begin
         tracker.commit(now);
         $display("commit lands at %0.3f ns: %s", now, thresholds_text(tracker.commit_set));
diff -ruN a/tb/aq_tracker.svh b/tb/aq_tracker.svh
--- a/tb/aq_tracker.svh
+++ b/tb/aq_tracker.svh
@@ -19,6 +19,7 @@
   bit [31:0] floor_word;
   bit [31:0] qp_base;
   bit [31:0] strength;
+  bit [31:0] offset_limit;
 
   // Commit set and its state
   aq_model_pkg::aq_thresholds_t commit_set;
@@ -97,10 +98,11 @@
     floor_word = aq_model_pkg::FLOOR_RESET;
     qp_base = aq_model_pkg::QP_BASE_RESET;
     strength = aq_model_pkg::STRENGTH_RESET;
+    offset_limit = aq_model_pkg::OFFSET_LIMIT_RESET;
   endfunction
 
   function aq_model_pkg::aq_thresholds_t working_set();
-    return aq_model_pkg::thresholds_from_registers(coh_acorr, floor_word, qp_base, strength);
+    return aq_model_pkg::thresholds_from_registers(coh_acorr, floor_word, qp_base, strength, offset_limit);
   endfunction
 
   function void add_waiting(aq_model_pkg::aq_thresholds_t set);
