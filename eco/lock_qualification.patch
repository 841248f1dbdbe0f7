diff --git a/model/cowslip_tr.py b/model/cowslip_tr.py
index 9176048..9374591 100644
--- a/model/cowslip_tr.py
+++ b/model/cowslip_tr.py
@@ -155,6 +155,7 @@ class Core:
         self.last_phase = 0
         self.inside_count = 0
         self.outside_count = 0
+        self.extension_count = 0
         self.lock = 0
 
         # slip counters
@@ -294,15 +295,18 @@ class Core:
 
         self.last_phase = phase
         if inside:
+            if self.inside_count == 255:
+                if self.extension_count == 4095:
+                    self.lock = 1
+                self.extension_count = min(self.extension_count + 1, 4095)
             self.inside_count = min(self.inside_count + 1, 255)
             self.outside_count = 0
         else:
             self.outside_count = min(self.outside_count + 1, 15)
             self.inside_count = 0
-        if self.inside_count == 255:
-            self.lock = 1
-        elif self.outside_count == 15:
-            self.lock = 0
+            self.extension_count = 0
+            if self.outside_count == 15:
+                self.lock = 0
 
     def clock(self, reset, valid, buses):
         """One rising edge of clk, with the synchronized core reset that it sees.
diff --git a/rtl/tr_loop_filter.sv b/rtl/tr_loop_filter.sv
index 2999753..599e4ef 100644
--- a/rtl/tr_loop_filter.sv
+++ b/rtl/tr_loop_filter.sv
@@ -88,14 +88,19 @@ module tr_loop_filter (
   end
 
   // l2: lock detector and status phase
-  logic       lock_clk;
-  logic [7:0] inside_count;
-  logic [3:0] outside_count;
-  logic       acquire;
-  logic       release_lock;
-
-  assign acquire      = l1_valid & phase_inside & (inside_count >= 8'd254) & ~lock;
-  assign release_lock = l1_valid & ~phase_inside & (outside_count >= 4'd14) & lock;
+  logic        lock_clk;
+  logic [7:0]  inside_count;
+  logic [3:0]  outside_count;
+  logic [11:0] extension_count;
+  logic        extension_done;
+  logic        acquire;
+  logic        release_lock;
+
+  // lock takes 4,351 consecutive phases inside, 255 on the inside count and 4,096 more on the
+  // extension count, which outlasts the inside runs of a pull-in between two slips
+  assign extension_done = &extension_count;
+  assign acquire        = l1_valid & phase_inside & (inside_count >= 8'd254) & extension_done & ~lock;
+  assign release_lock   = l1_valid & ~phase_inside & (outside_count >= 4'd14) & lock;
 
   tr_clock_gate u_lock_gate (
     .clk       (clk),
@@ -106,10 +111,11 @@ module tr_loop_filter (
 
   always_ff @(posedge lock_clk) begin
     if (!reset_n) begin
-      inside_count  <= '0;
-      outside_count <= '0;
-      lock          <= 1'b0;
-      last_phase    <= '0;
+      inside_count    <= '0;
+      outside_count   <= '0;
+      extension_count <= '0;
+      lock            <= 1'b0;
+      last_phase      <= '0;
     end else begin
       last_phase <= l1_phase;
       if (phase_inside) begin
@@ -117,11 +123,15 @@ module tr_loop_filter (
         if (inside_count != 8'd255) begin
           inside_count <= inside_count + 8'd1;
         end
-        if (inside_count >= 8'd254) begin
+        if (inside_count == 8'd255 && !extension_done) begin
+          extension_count <= extension_count + 12'd1;
+        end
+        if (inside_count >= 8'd254 && extension_done) begin
           lock <= 1'b1;
         end
       end else begin
-        inside_count <= '0;
+        inside_count    <= '0;
+        extension_count <= '0;
         if (outside_count != 4'd15) begin
           outside_count <= outside_count + 4'd1;
         end
