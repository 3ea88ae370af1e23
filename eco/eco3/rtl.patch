--- a/rtl/aq_gray_counter.sv
+++ b/rtl/aq_gray_counter.sv
@@ -25,7 +25,8 @@
 
   // Register the Gray code
   // The hclk synchronizers sample this register with no logic in between,
-  // so a count changes exactly one bit of what they see.
+  // so a count changes exactly one bit of what they see. A reset clears
+  // many bits at once, and the receiver waits for a settled code.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       gray <= '0;
--- a/rtl/aq_gray_sync.sv
+++ b/rtl/aq_gray_sync.sv
@@ -9,6 +9,8 @@
 );
 
   logic [WIDTH-1:0] gray_sync;
+  logic [WIDTH-1:0] gray_last;
+  logic [WIDTH-1:0] gray_held;
 
   // Synchronize each bit
   for (genvar i = 0; i < WIDTH; i++) begin : g_bit
@@ -19,11 +21,26 @@
     );
   end
 
-  // Convert the sampled code
+  // Keep the previous sample
+  always_ff @(posedge clk) begin
+    gray_last <= gray_sync;
+  end
+
+  // Take a code only when two successive samples agree
+  // A core reset clears many bits of the source at once, so one sample can
+  // mix old and new bits. The sample after it is settled, and a mixed code
+  // never repeats, so it is never taken.
+  always_ff @(posedge clk) begin
+    if (gray_sync == gray_last) begin
+      gray_held <= gray_sync;
+    end
+  end
+
+  // Convert the held code
   aq_gray_to_binary #(
     .WIDTH (WIDTH)
   ) u_convert (
-    .gray   (gray_sync),
+    .gray   (gray_held),
     .binary (binary)
   );
 
