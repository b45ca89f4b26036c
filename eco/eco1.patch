diff -ruN a/rtl/cir_crossing_test.sv b/rtl/cir_crossing_test.sv
--- a/rtl/cir_crossing_test.sv
+++ b/rtl/cir_crossing_test.sv
@@ -6,11 +6,16 @@
   output logic [7:0]       crossing
 );
 
-  // Compare each tap of the group with the threshold
-  // The first tap of the following group (index 8) is wired in for the
-  // two-tap rule of the first late change and is not used by the base rule.
+  // Compare each tap of the group and the first of the next
+  logic [8:0] above;
+
+  for (genvar tap = 0; tap < 9; tap++) begin : g_above
+    assign above[tap] = {4'd0, magnitude[tap]} > threshold;
+  end
+
+  // Accept a tap only where its neighbour also crosses
   for (genvar tap = 0; tap < 8; tap++) begin : g_tap
-    assign crossing[tap] = in_window[tap] && ({4'd0, magnitude[tap]} > threshold);
+    assign crossing[tap] = in_window[tap] && above[tap] && above[tap + 1];
   end
 
 endmodule
