diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=edges",
       "+test=arming",
       "+test=readout",
-      "+test=apb_reset_cut,status_slot,status_done,status_abort",
+      "+test=apb_reset_cut,status_slot,status_done,status_abort,crossing",
       "+test=reset_core",
       "+test=reset_corr",
       "+test=reset_apb",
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
diff -ruN a/tb/cir_tb_pkg.sv b/tb/cir_tb_pkg.sv
--- a/tb/cir_tb_pkg.sv
+++ b/tb/cir_tb_pkg.sv
@@ -62,6 +62,7 @@
   localparam int CW_FIRST_PATH     = 14;
   localparam int CW_TEMPLATE       = 16;
   localparam int CW_GAIN           = 80;
+  localparam int CW_REVISION       = 88;
   localparam int CW_RECORD         = 96;
   localparam int CW_SIGNAL         = 256;
   localparam int CW_CIR            = 1024;
diff -ruN a/tb/cir_top_tb.sv b/tb/cir_top_tb.sv
--- a/tb/cir_top_tb.sv
+++ b/tb/cir_top_tb.sv
@@ -500,15 +500,19 @@
   logic [31:0] previous_mem [CASE_WORDS];
   string case_name = "";
 
+  // Expectations under the two-tap crossing rule
+  localparam string CASE_FOLDER = "tests/cases/eco1/";
+  localparam int CASE_REVISION = 1;
+
   task automatic load_case(string name);
     for (int i = 0; i < CASE_WORDS; i++) begin
       previous_mem[i] = case_mem[i];
       case_mem[i] = '0;
     end
     case_name = name;
-    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
-    if (case_mem[0] !== CASE_TAG) begin
-      fail($sformatf("case file tests/cases/%s.hex missing or not in the case format", name));
+    $readmemh({CASE_FOLDER, name, ".hex"}, case_mem);
+    if (case_mem[0] !== CASE_TAG || case_mem[CW_REVISION] !== CASE_REVISION) begin
+      fail($sformatf("case file %s%s.hex missing or not an eco1 case", CASE_FOLDER, name));
       $finish;
     end
   endtask
@@ -517,9 +521,9 @@
   logic [31:0] next_mem [CASE_WORDS];
 
   task automatic read_next_case(string name);
-    $readmemh({"tests/cases/", name, ".hex"}, next_mem);
-    if (next_mem[0] !== CASE_TAG) begin
-      fail($sformatf("case file tests/cases/%s.hex missing or not in the case format", name));
+    $readmemh({CASE_FOLDER, name, ".hex"}, next_mem);
+    if (next_mem[0] !== CASE_TAG || next_mem[CW_REVISION] !== CASE_REVISION) begin
+      fail($sformatf("case file %s%s.hex missing or not an eco1 case", CASE_FOLDER, name));
       $finish;
     end
   endtask
@@ -1176,7 +1180,7 @@
     reg_expect(ADDR_THRESHOLD, {12'd0, threshold_model}, "held report: THRESHOLD");
 
     // Locked settings are writable again while only the report waits
-    read_next_case("one_symbol");
+    read_next_case("one_symbol_full");
     configure_case(1'b1);
     check_settings("held report");
     clear_flags();
@@ -1212,9 +1216,9 @@
     note($sformatf("earliest arm accepted at try %0d", tries));
 
     // One symbol: its report must still come within the latency limit
-    load_case("one_symbol");
+    load_case("one_symbol_full");
     if (case_word(CW_SYMBOL_COUNT) != 1 || case_word(CW_WINDOW_TAPS) != 256 || case_word(CW_RECORDS) != 17)
-      fail("the one_symbol case must have one symbol, a 256-tap window and 16 components");
+      fail("the one_symbol_full case must have one symbol, a 256-tap window and 16 components");
     start_burst();
     finish_case(16);
     if (measured_cycles > LATENCY_LIMIT)
@@ -2027,6 +2031,50 @@
     sweep_apb_read(1'b1);
   endtask
 
+  // Two-tap crossing
+
+  task automatic expect_first_path(int crossing, string what);
+    logic [63:0] record;
+    record = records_taken[case_first_record];
+    if (crossing < 0 && (record[61] || !record[63] || record[17:0] !== '0))
+      fail($sformatf("%s: first record %s, expected no crossing", what, record_text(record)));
+    else if (crossing >= 0 && (!record[61] || record[8:0] !== 9'(crossing)))
+      fail($sformatf("%s: first record %s, expected crossing %0d", what, record_text(record), crossing));
+  endtask
+
+  task automatic test_crossing();
+    // Isolated taps at odd and even taps and at both ends of a group are
+    // passed over, and so is a tap beside one that only equals the threshold
+    run_case("isolated_taps", 0, 0, READY_HIGH, 16);
+    expect_first_path(44, "isolated taps");
+
+    // The first pair in one word, across two words and across two groups
+    run_case("pair_in_word", 0, 0, READY_RANDOM, 16);
+    expect_first_path(20, "pair in a word");
+    run_case("pair_across_word", 10, 0, READY_HIGH, 16);
+    expect_first_path(21, "pair across words");
+    run_case("pair_across_group", 0, 6, READY_HIGH, 16);
+    expect_first_path(31, "pair across groups");
+
+    // The last window tap has high taps after it, in the CIR and in the
+    // residual store that stale_window leaves behind
+    run_case("stale_window", 0, 0, READY_HIGH, 8);
+    expect_first_path(-1, "stale window");
+    run_case("pair_outside_window", 0, 0, READY_HIGH, 8);
+    expect_first_path(10, "pair before the last tap");
+
+    // Pairs that only rescans find
+    run_case("pair_rescan", 0, 0, READY_HIGH, 8);
+    run_case("pair_rescan_early", 0, 0, READY_RANDOM, 8);
+
+    // Crossings everywhere and no pair among them
+    run_case("no_pair", 0, 0, READY_HIGH, 8);
+    expect_first_path(-1, "no pair");
+
+    // The base case that no other run takes under this rule
+    run_case("one_symbol", 0, 0, READY_HIGH, 8);
+  endtask
+
   // Random APB traffic during measurements
 
   bit stress_on = 1'b0;
@@ -2505,7 +2553,8 @@
   endtask
 
   // Order tests that one entry of the run list can take in turn
-  string order_test_names [4] = '{"apb_reset_cut", "status_slot", "status_done", "status_abort"};
+  string order_test_names [5] = '{"apb_reset_cut", "status_slot", "status_done", "status_abort",
+                                  "crossing"};
   string order_tests [$];
 
   // Split a comma-separated list of order tests, false if a name is unknown
@@ -2535,8 +2584,9 @@
   // Main
 
   bit reset_done = 1'b0;
-  string test_names [11] = '{"workload", "configs", "long", "edges", "arming", "readout",
-                             "reset_core", "reset_corr", "reset_apb", "reset_all", "stress"};
+  string test_names [12] = '{"workload", "configs", "long", "edges", "arming", "readout",
+                             "reset_core", "reset_corr", "reset_apb", "reset_all", "stress",
+                             "crossing"};
 
   initial begin : main
     bit known;
@@ -2650,6 +2700,14 @@
     end
   end
 
+  initial begin : run_crossing
+    wait (reset_done);
+    if (test_name == "crossing") begin
+      test_crossing();
+      finish_run();
+    end
+  end
+
   task automatic finish_run();
     apb_idle(4);
     if (error_count + pass_errors + report_errors + apb_errors == 0)
@@ -2673,6 +2731,7 @@
           "apb_reset_cut": test_apb_reset_cut();
           "status_slot": test_status_slot();
           "status_done": test_status_done();
+          "crossing": test_crossing();
           default: test_status_abort();
         endcase
       end
