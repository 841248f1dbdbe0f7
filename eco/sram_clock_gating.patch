--- a/rtl/tr_average.sv
+++ b/rtl/tr_average.sv
@@ -61,6 +61,7 @@
   for (genvar b = 0; b < 4; b++) begin : g_bank
     tr_history_ram u_bank (
       .clk           (clk),
+      .scan_en       (scan_en),
       .write_enable  (write_select[b]),
       .write_address (write_pointer[6:0]),
       .write_data    ({12'd0, tone_im, 12'd0, tone_re}),
--- a/rtl/tr_history_ram.sv
+++ b/rtl/tr_history_ram.sv
@@ -1,5 +1,6 @@
 module tr_history_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -8,9 +9,27 @@
   output logic [63:0] read_data
 );
 
+  // bank clocks
+  logic write_clk;
+  logic read_clk;
+
+  tr_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
+  tr_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),
@@ -20,4 +39,45 @@
     .rdata_out (read_data)
   );
 
+  // bank clock check
+  // An open gate changes no output, because the macro ignores an edge whose enable is low, so each
+  // clock pin is held to pulse in exactly the cycles whose enable is high. Pulses are counted by a
+  // toggle and compared in the low phase, from the second falling edge on. The toggles and their
+  // copies are two-state, so that they start known in a four-state simulation too, and a cycle whose
+  // enable is still unknown is not judged.
+  logic       write_due;
+  logic       read_due;
+  bit         write_toggle;
+  bit         read_toggle;
+  bit         write_toggle_seen;
+  bit         read_toggle_seen;
+  bit   [1:0] armed;
+
+  always @(posedge clk) begin
+    write_due <= write_enable | scan_en;
+    read_due  <= read_enable | scan_en;
+  end
+
+  always @(posedge write_clk) begin
+    write_toggle <= ~write_toggle;
+  end
+
+  always @(posedge read_clk) begin
+    read_toggle <= ~read_toggle;
+  end
+
+  always @(negedge clk) begin
+    if (armed[1]) begin
+      assert ($isunknown(write_due)
+              || (write_toggle != write_toggle_seen) == write_due)
+        else $error("bank wclk pulses %0s its write enable", write_due ? "missing for" : "without");
+      assert ($isunknown(read_due)
+              || (read_toggle != read_toggle_seen) == read_due)
+        else $error("bank rclk pulses %0s its read enable", read_due ? "missing for" : "without");
+    end
+    write_toggle_seen <= write_toggle;
+    read_toggle_seen  <= read_toggle;
+    armed             <= {armed[0], 1'b1};
+  end
+
 endmodule
