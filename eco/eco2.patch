diff -ruN a/rtl/cir_registers.sv b/rtl/cir_registers.sv
--- a/rtl/cir_registers.sv
+++ b/rtl/cir_registers.sv
@@ -23,6 +23,7 @@
   input  logic         armed,
   input  logic         readout_slot,
   input  logic         aborted,
+  input  logic         acc_saturated,
   output logic         cir_rd_req,
   output logic [8:0]   cir_rd_tap,
   input  logic         cir_rd_done,
@@ -271,6 +272,7 @@
   logic       done_flag;
   logic       arm_error_flag;
   logic       aborted_flag;
+  logic       saturated_flag;
   logic [1:0] irq_enable;
   logic       status_clear;
   logic [31:0] status;
@@ -283,10 +285,12 @@
       done_flag      <= 1'b0;
       arm_error_flag <= 1'b0;
       aborted_flag   <= 1'b0;
+      saturated_flag <= 1'b0;
     end else begin
       done_flag      <= search_done || (done_flag && !(status_clear && access_write_data[8]));
       arm_error_flag <= arm_refused || (arm_error_flag && !(status_clear && access_write_data[9]));
       aborted_flag   <= aborted || (aborted_flag && !(status_clear && access_write_data[10]));
+      saturated_flag <= acc_saturated || (saturated_flag && !(status_clear && access_write_data[11]));
     end
   end
 
@@ -313,7 +317,7 @@
     result_components,
     3'd0,
     readout_slot,
-    1'b0,
+    saturated_flag,
     aborted_flag,
     arm_error_flag,
     done_flag,
diff -ruN a/rtl/cir_top.sv b/rtl/cir_top.sv
--- a/rtl/cir_top.sv
+++ b/rtl/cir_top.sv
@@ -254,6 +254,7 @@
     .armed                  (armed),
     .readout_slot           (readout_slot),
     .aborted                (aborted),
+    .acc_saturated          (acc_saturated),
     .cir_rd_req             (cir_rd_req),
     .cir_rd_tap             (cir_rd_tap),
     .cir_rd_done            (cir_rd_done),
