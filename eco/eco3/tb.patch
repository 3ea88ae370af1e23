diff -ruN a/tb/abraxas_aq_tb.sv b/tb/abraxas_aq_tb.sv
--- a/tb/abraxas_aq_tb.sv
+++ b/tb/abraxas_aq_tb.sv
@@ -1161,6 +1161,8 @@
     wait_results();
   endtask
 
+  `include "aq_count_reset.svh"
+
   // Pick thresholds from the model so that every class and both offset ends occur
   function automatic aq_thresholds_t classes_set(aq_content content, int rows);
     aq_stripe picture = new();
@@ -1337,6 +1339,7 @@
       "saturation": test_saturation();
       "ahb": test_ahb();
       "core_reset": test_core_reset();
+      "count_reset": test_count_reset();
       "fabric_reset": test_fabric_reset();
       "both_resets": test_both_resets();
       "texture": test_texture();
diff -ruN a/tb/aq_ahb_checker.sv b/tb/aq_ahb_checker.sv
--- a/tb/aq_ahb_checker.sv
+++ b/tb/aq_ahb_checker.sv
@@ -156,7 +156,7 @@
       if (hrdata[31:16] !== 16'd0 || $isunknown(hrdata))
         bench_fail($sformatf("%s reads %08h, upper half not zero", name_of(phase_address), hrdata));
       else if (!tracker.counter_acceptable(stripes, phase_time, now, value))
-        bench_fail($sformatf("%s reads %0d, a count the core did not hold in the 15 ns before the read (now %0d)",
+        bench_fail($sformatf("%s reads %0d, a count the core did not hold in the 20 ns before the read (now %0d)",
                              name_of(phase_address), value, stripes ? tracker.stripe_count : tracker.result_count));
       return;
     end
diff -ruN a/tb/aq_count_reset.svh b/tb/aq_count_reset.svh
--- a/tb/aq_count_reset.svh
+++ b/tb/aq_count_reset.svh
@@ -0,0 +1,139 @@
+// Counter reads across a core reset
+
+  // Counter reads, and those that show neither the count before the reset nor 0
+  int count_reads = 0;
+  int count_strays = 0;
+  int first_stray = -1;
+
+  function automatic int unsigned gray_of(int unsigned count);
+    return count ^ (count >> 1);
+  endfunction
+
+  // Send a stripe of 16 rows for every 64 results, the last one cut behind the block that completes the count,
+  // then a stripe of a single beat for each stripe still to count. The core counts every in_sos, also in mid-row
+  // where it sets FRAME_ERROR as well, so single beats reach a high count in the fewest cycles.
+  task automatic count_up(int stripes, int results);
+    aq_content content = picture(aq_content::FLAT, 1, 1000);
+    int beats_per_block = BEATS_PER_ROW / BLOCKS_PER_ROW;
+    int tall = (results + BLOCKS_PER_ROW - 1) / BLOCKS_PER_ROW;
+    aq_stream_job job;
+
+    for (int i = 0; i < tall; i++) begin
+      job = new(content, 16);
+      if (results - i * BLOCKS_PER_ROW < BLOCKS_PER_ROW)
+        job.stop_at(15, (results - i * BLOCKS_PER_ROW) * beats_per_block);
+      stream.push(job);
+    end
+    for (int i = tall; i < stripes; i++) begin
+      job = new(content, 1);
+      job.stop_at(0, 1);
+      stream.push(job);
+    end
+    wait_results();
+
+    if (tracker.stripe_count != stripes || tracker.result_count != results)
+      bench_fail($sformatf("count reset: the bench counted %0d stripes and %0d results, the round needs %0d and %0d",
+                           tracker.stripe_count, tracker.result_count, stripes, results));
+  endtask
+
+  // Read STRIPES and RESULTS in turn, one transfer in every hclk cycle, across a core reset and until the reset
+  // has ended and each register has read 0 four times in a row
+  task automatic count_reset_round(int round, int stripes, int results);
+    bit [11:0] addresses [2] = '{STRIPES, RESULTS};
+    string names [2] = '{"STRIPES", "RESULTS"};
+    int counts [2] = '{stripes, results};
+    int held [2] = '{0, 0};
+    int zeros [2] = '{0, 0};
+    int strays [2] = '{0, 0};
+    int zero_run [2] = '{0, 0};
+    int turn = 0;
+    int cycles = 0;
+    bit released = 0;
+    bit reading = 1;
+    aq_ahb_transfer reads [$];
+    aq_ahb_transfer transfer;
+
+    $display("count reset: round %0d, %0d stripes (Gray %04h) and %0d results (Gray %04h)",
+             round, stripes, gray_of(stripes), results, gray_of(results));
+    count_up(stripes, results);
+    $display("count reset: counts reached at %0.3f ns", $realtime);
+
+    fork
+      begin
+        repeat (24 + random.range(0, 7))
+          @(posedge clk);
+        $display("count reset: rst_n low at %0.3f ns for %0d clk cycles", $realtime, CORE_RESET_CYCLES);
+        stream.core_reset(CORE_RESET_CYCLES);
+        released = 1;
+      end
+      begin
+        while (reading || reads.size() != 0) begin
+
+          // Keep a read waiting, so that the master starts one at every edge
+          while (reading && ahb.queue.size() < 2) begin
+            reads.push_back(ahb.queue_read(addresses[turn]));
+            turn = 1 - turn;
+          end
+          @(posedge hclk);
+          cycles++;
+
+          // Sort the values read
+          while (reads.size() != 0 && reads[0].done) begin
+            int index;
+            int value;
+            transfer = reads.pop_front();
+            index = transfer.address == STRIPES ? 0 : 1;
+            value = transfer.read_data[15:0];
+            count_reads++;
+            if (value == 0) begin
+              zeros[index]++;
+              zero_run[index]++;
+            end else begin
+              zero_run[index] = 0;
+              if (value == counts[index]) begin
+                held[index]++;
+              end else begin
+                strays[index]++;
+                count_strays++;
+                if (first_stray < 0)
+                  first_stray = value;
+                $display("count reset: %s reads %0d at %0.3f ns, neither %0d nor 0",
+                         names[index], value, $realtime, counts[index]);
+              end
+            end
+          end
+
+          // Stop when both read 0 after the reset
+          if (released && zero_run[0] >= 4 && zero_run[1] >= 4)
+            reading = 0;
+          if (reading && cycles >= 400) begin
+            bench_fail($sformatf("count reset: round %0d, no four reads of 0 in a row in %0d hclk cycles",
+                                 round, cycles));
+            reading = 0;
+          end
+        end
+      end
+    join
+
+    foreach (names[i]) begin
+      $display("count reset: round %0d, %s read %0d times as %0d, %0d times as 0, %0d times otherwise",
+               round, names[i], held[i], counts[i], zeros[i], strays[i]);
+      if (held[i] == 0)
+        bench_fail($sformatf("count reset: round %0d, no %s read showed %0d before the reset",
+                             round, names[i], counts[i]));
+    end
+  endtask
+
+  // Count to many set Gray bits, then reset the core under reads of both counters
+  task automatic test_count_reset();
+    int stripe_counts [4] = '{16'h5555, 16'h2AAA, 16'h0AAA, 16'h0555};
+    int result_counts [4] = '{85, 341, 170, 42};
+
+    expected_results = 0;
+    foreach (result_counts[i])
+      expected_results += result_counts[i];
+    foreach (stripe_counts[i])
+      count_reset_round(i + 1, stripe_counts[i], result_counts[i]);
+    $display("count reset: %0d counter reads, %0d of them neither the count before the reset nor 0%s",
+             count_reads, count_strays, first_stray < 0 ? "" : $sformatf(", the first %0d", first_stray));
+  endtask
diff -ruN a/tb/aq_tracker.svh b/tb/aq_tracker.svh
--- a/tb/aq_tracker.svh
+++ b/tb/aq_tracker.svh
@@ -315,8 +315,9 @@
   endfunction
 
   // A synchronized counter shows a value the core held shortly before the read
+  // Allow 20 ns, since a receiver that waits for two equal samples lags up to 17.5 ns behind a result every 3.2 ns.
   function bit counter_acceptable(bit stripes, realtime read_time, realtime check_time, int value);
-    realtime window_start = read_time - 15.0;
+    realtime window_start = read_time - 20.0;
     int earlier = 0;
     if (read_time < fabric_release + SYNC_SETTLE && value == 0)
       return 1;
