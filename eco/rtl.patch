diff -ruN a/rtl/aq_ahb_regs.sv b/rtl/aq_ahb_regs.sv
--- a/rtl/aq_ahb_regs.sv
+++ b/rtl/aq_ahb_regs.sv
@@ -35,17 +35,22 @@
   localparam logic [2:0] RESULTS_WORD = 3'd6;
   localparam logic [2:0] STRIPES_WORD = 3'd7;
 
+  // OFFSET_LIMIT at 0x020, haddr[11:2]
+  localparam logic [9:0] LIMIT_ADDRESS = 10'h008;
+
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
   localparam logic [2:0] SIZE_WORD = 3'b010;
   localparam int QP_W = 6;
   localparam int STRENGTH_W = 6;
+  localparam int LIMIT_W = 6;
   localparam int STATUS_FRAME_ERROR = 3;
   localparam int READ_W = 30;
 
   logic                address_phase;
   logic                address_mapped;
   logic [2:0]          address_word;
+  logic                limit_address;
   logic                commit_address;
   logic                commit_busy;
   logic                word_access;
@@ -55,6 +60,7 @@
   logic                write_accept;
 
   logic                data_write;
+  logic                limit_write;
   logic [2:0]          data_word;
   logic                error_first;
   logic                error_second;
@@ -77,6 +83,7 @@
   assign address_mapped = haddr[11:5] == '0;
   assign address_word = haddr[4:2];
   assign commit_address = address_phase & hwrite & address_mapped & (address_word == COMMIT_WORD);
+  assign limit_address = haddr[11:2] == LIMIT_ADDRESS;
 
   // Decide ERROR from the address phase and registered state
   // A read never meets the COMMIT check, so its accept stays off that path
@@ -102,6 +109,15 @@
     end
   end
 
+  // Hold a write to OFFSET_LIMIT for its data phase
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      limit_write <= 1'b0;
+    end else begin
+      limit_write <= write_accept & limit_address;
+    end
+  end
+
   // Sequence the two-cycle ERROR
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -142,6 +158,10 @@
         end
       endcase
     end
+    if (limit_write) begin
+      working_next[OFFSET_MIN_LSB +: LIMIT_W] = hwdata[5:0];
+      working_next[OFFSET_MAX_LSB +: LIMIT_W] = hwdata[13:8];
+    end
   end
 
   always_ff @(posedge hclk) begin
@@ -217,6 +237,8 @@
         RESULTS_WORD: read_value = {14'b0, results_count};
         STRIPES_WORD: read_value = {14'b0, stripes_count};
       endcase
+    end else if (limit_address) begin
+      read_value = {16'b0, 2'b0, working_next[OFFSET_MAX_LSB +: LIMIT_W], 2'b0, working_next[OFFSET_MIN_LSB +: LIMIT_W]};
     end
   end
 
diff -ruN a/rtl/aq_decision.sv b/rtl/aq_decision.sv
--- a/rtl/aq_decision.sv
+++ b/rtl/aq_decision.sv
@@ -54,8 +54,14 @@
   logic [8:0]          slope_held;
   logic [11:0]         floor_held;
   logic [11:0]         coherence_held;
+  logic signed [5:0]   offset_min;
+  logic signed [5:0]   offset_max;
+  logic signed [5:0]   min_effective;
+  logic signed [5:0]   min_held;
+  logic signed [5:0]   max_held;
   logic signed [10:0]  raised_offset;
-  logic [5:0]          offset;
+  logic signed [5:0]   offset;
+  logic [5:0]          offset_limited;
 
   // Form the decision operands
   always_comb begin
@@ -164,6 +170,12 @@
   assign base_offset[2] = active_set[QP_TEXTURE_LSB +: 6];
   assign base_offset[3] = active_set[QP_BUSY_LSB +: 6];
   assign strength = active_set[STRENGTH_LSB +: 6];
+  assign offset_min = signed'(active_set[OFFSET_MIN_LSB +: 6]);
+  assign offset_max = signed'(active_set[OFFSET_MAX_LSB +: 6]);
+
+  // Hold the lower limit as min(OFFSET_MIN, OFFSET_MAX), which gives the upper limit the win where the
+  // two cross and lets the clamp make both compares side by side.
+  assign min_effective = (offset_min < offset_max) ? offset_min : offset_max;
 
   // Classify the block
   always_comb begin
@@ -191,6 +203,8 @@
       slope_held <= slope;
       floor_held <= floor_code;
       coherence_held <= coherence_aligned;
+      min_held <= min_effective;
+      max_held <= offset_max;
     end
   end
 
@@ -208,6 +222,17 @@
     end
   end
 
-  assign result = {offset, class_held, floor_held, coherence_held};
+  // Limit the offset to OFFSET_LIMIT: min(max(offset, OFFSET_MIN), OFFSET_MAX)
+  always_comb begin
+    if (offset > max_held) begin
+      offset_limited = max_held;
+    end else if (offset < min_held) begin
+      offset_limited = min_held;
+    end else begin
+      offset_limited = offset;
+    end
+  end
+
+  assign result = {offset_limited, class_held, floor_held, coherence_held};
 
 endmodule
diff -ruN a/rtl/aq_pkg.sv b/rtl/aq_pkg.sv
--- a/rtl/aq_pkg.sv
+++ b/rtl/aq_pkg.sv
@@ -24,10 +24,14 @@
   localparam int QP_TEXTURE_LSB = 60;
   localparam int QP_BUSY_LSB = 66;
   localparam int STRENGTH_LSB = 72;
-  localparam int THRESH_W = 78;
+  localparam int OFFSET_MIN_LSB = 78;
+  localparam int OFFSET_MAX_LSB = 84;
+  localparam int THRESH_W = 90;
 
   // Reset defaults of every threshold set
   localparam logic [THRESH_W-1:0] THRESH_DEFAULT = {
+    6'sd31,
+    -6'sd32,
     6'd8,
     6'sd3,
     6'sd1,
