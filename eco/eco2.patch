diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=edges",
       "+test=arming",
       "+test=readout",
-      "+test=apb_reset_cut,status_slot,status_done,status_abort",
+      "+test=apb_reset_cut,status_slot,status_done,status_abort,saturation",
       "+test=reset_core",
       "+test=reset_corr",
       "+test=reset_apb",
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
@@ -255,6 +255,7 @@
     .armed                  (armed),
     .readout_slot           (readout_slot),
     .aborted                (aborted),
+    .acc_saturated          (acc_saturated),
     .cir_rd_req             (cir_rd_req),
     .cir_rd_tap             (cir_rd_tap),
     .cir_rd_done            (cir_rd_done),
diff -ruN a/tb/cir_tb_pkg.sv b/tb/cir_tb_pkg.sv
--- a/tb/cir_tb_pkg.sv
+++ b/tb/cir_tb_pkg.sv
@@ -44,6 +44,7 @@
   localparam int ST_DONE           = 8;
   localparam int ST_ARM_ERROR      = 9;
   localparam int ST_ABORTED        = 10;
+  localparam int ST_SATURATED      = 11;
   localparam int ST_READOUT_SLOT   = 12;
   localparam int ST_FIRST_PATH     = 24;
   localparam logic [31:0] STATUS_RESET = 32'h0000_1000;
@@ -60,8 +61,10 @@
   localparam int CW_THRESHOLD      = 12;
   localparam int CW_COMPONENTS     = 13;
   localparam int CW_FIRST_PATH     = 14;
+  localparam int CW_SATURATED      = 15;
   localparam int CW_TEMPLATE       = 16;
   localparam int CW_GAIN           = 80;
+  localparam int CW_REVISION       = 88;
   localparam int CW_RECORD         = 96;
   localparam int CW_SIGNAL         = 256;
   localparam int CW_CIR            = 1024;
diff -ruN a/tb/cir_top_tb.sv b/tb/cir_top_tb.sv
--- a/tb/cir_top_tb.sv
+++ b/tb/cir_top_tb.sv
@@ -360,6 +360,14 @@
     end
   end
 
+  // Sticky SATURATED flag, unknown while an accumulation that saturates runs
+  bit saturated_model = 1'b0;
+  bit saturated_open = 1'b0;
+
+  function automatic bit is_status(logic [11:0] addr);
+    return addr[11:2] == ADDR_STATUS[11:2];
+  endfunction
+
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
     logic [31:0] rdata;
     bit error;
@@ -369,8 +377,11 @@
       fail($sformatf("write %h cut by APB reset", addr));
     else if (error !== expect_error)
       fail($sformatf("write %h = %h: pslverr %0d, expected %0d", addr, data, error, expect_error));
+    else if (!error && is_status(addr) && data[ST_SATURATED])
+      saturated_model = 1'b0;
   endtask
 
+  // Every STATUS read checks SATURATED against the model
   task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
     bit error;
     bit aborted;
@@ -379,6 +390,9 @@
       fail($sformatf("read %h cut by APB reset", addr));
     else if (error !== expect_error)
       fail($sformatf("read %h: pslverr %0d, expected %0d", addr, error, expect_error));
+    else if (!error && is_status(addr) && !saturated_open && data[ST_SATURATED] !== saturated_model)
+      fail($sformatf("STATUS %h: SATURATED reads %b, expected %0d", data, data[ST_SATURATED],
+                     saturated_model));
   endtask
 
   task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what,
@@ -419,6 +433,8 @@
     components_model = 0;
     first_path_model = 1'b0;
     readout_slot_model = 1;
+    saturated_model = 1'b0;
+    saturated_open = 1'b0;
   endfunction
 
   function automatic logic [31:0] status_expected(bit armed, bit searching, bit pending,
@@ -432,6 +448,7 @@
     status[ST_DONE] = done;
     status[ST_ARM_ERROR] = arm_error;
     status[ST_ABORTED] = aborted;
+    status[ST_SATURATED] = saturated_model;
     status[ST_READOUT_SLOT] = readout_slot_model[0];
     status[20:16] = 5'(components_model);
     status[ST_FIRST_PATH] = first_path_model;
@@ -507,12 +524,17 @@
     end
     case_name = name;
     $readmemh({"tests/cases/", name, ".hex"}, case_mem);
-    if (case_mem[0] !== CASE_TAG) begin
-      fail($sformatf("case file tests/cases/%s.hex missing or not in the case format", name));
+    if (case_mem[0] !== CASE_TAG || case_mem[CW_REVISION] !== case_revision(name)) begin
+      fail($sformatf("case file tests/cases/%s.hex missing or not of its revision", name));
       $finish;
     end
   endtask
 
+  // Cases of the saturation flag are in eco2/, all others are the base's
+  function automatic logic [31:0] case_revision(string name);
+    return (name.len() > 5 && name.substr(0, 4) == "eco2/") ? 32'd2 : 32'd0;
+  endfunction
+
   // A case read ahead, whose settings can be written while the current report is held
   logic [31:0] next_mem [CASE_WORDS];
 
@@ -787,6 +809,7 @@
     case_first_record = records_taken.size();
     case_trailing = trailing;
     ready_mode = ready;
+    saturated_open = case_mem[CW_SATURATED][0];
     wait_arm_seen();
     burst_running = 1'b1;
     fork
@@ -805,11 +828,19 @@
     wait (beats_offered >= half);
   endtask
 
+  // The flag is set a few cycles after the last addition, well before the next STATUS read
+  function automatic void model_saturation_end();
+    if (case_mem[CW_SATURATED][0])
+      saturated_model = 1'b1;
+    saturated_open = 1'b0;
+  endfunction
+
   // Collect the report of a started case and check every result
   task automatic finish_case(int cir_samples = 24, bit light = 1'b0);
     logic [63:0] records [$];
     wait_burst_end();
     readout_slot_model = 1 - readout_slot_model;
+    model_saturation_end();
     if (case_trailing == 0)
       confirm_accumulation_end();
     collect_report(case_first_record, records);
@@ -2027,6 +2058,219 @@
     sweep_apb_read(1'b1);
   endtask
 
+  // Saturation flag
+
+  task automatic expect_saturated(bit expected, string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[ST_SATURATED] !== expected)
+      fail($sformatf("%s: SATURATED reads %b, expected %0d", what, status[ST_SATURATED], expected));
+  endtask
+
+  task automatic clear_saturated();
+    reg_write(ADDR_STATUS, 32'd1 << ST_SATURATED);
+  endtask
+
+  // With IRQ_ENABLE at 3 and no other flag set, irq stays low
+  task automatic expect_no_irq_from_saturated(string what);
+    logic [31:0] status;
+    reg_write(ADDR_IRQ_ENABLE, 32'd3);
+    irq_enable_model = 3;
+    clear_flags();
+    reg_read(ADDR_STATUS, status);
+    if ((status & (STATUS_FLAGS | (32'd1 << ST_SATURATED))) !== (32'd1 << ST_SATURATED))
+      fail($sformatf("%s: STATUS %h, expected SATURATED as the only flag", what, status));
+    repeat (20) begin
+      @(posedge apb_pclk);
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq %b with only SATURATED set", what, irq));
+    end
+  endtask
+
+  // Taps of the readout slot at the limits, read back without any addition
+  task automatic read_saturated_taps(int lane, string what);
+    logic [31:0] data;
+    int tap;
+    for (int i = 0; i < 8; i++) begin
+      tap = (i < 4) ? 44 + lane : 4 * $urandom_range(0, symbol_taps() / 4 - 1) + lane;
+      reg_read(ADDR_CIR + 12'(4 * tap), data);
+      if (data !== case_mem[CW_CIR + tap])
+        fail($sformatf("%s: CIR tap %0d reads %h, expected %h", what, tap, data, case_mem[CW_CIR + tap]));
+    end
+  endtask
+
+  task automatic test_saturation_lanes();
+    string name;
+    bit kept;
+    kept = 1'b0;
+    for (int lane = 0; lane < 4; lane++)
+      for (int part = 0; part < 2; part++) begin
+        name = $sformatf("eco2/saturate_lane%0d_%s", lane, part == 0 ? "i" : "q");
+
+        // An accepted arm leaves a flag that the case before set
+        prepare_case(name);
+        if (kept)
+          expect_saturated(1'b1, {name, " after an arm with SATURATED set"});
+
+        // Set by its own lane and part, at the last symbol
+        start_burst((lane + part) % 2 == 0 ? 0 : 10, 0, part == 0 ? READY_HIGH : READY_RANDOM);
+        finish_case(16);
+        if (!saturated_model)
+          fail($sformatf("case %s does not saturate", name));
+        expect_saturated(1'b1, {name, " after the accumulation"});
+        expect_no_irq_from_saturated(name);
+
+        // A write of 0 to bit 11 leaves it, alone or with the other flags
+        if (part == 0)
+          reg_write(ADDR_STATUS, 32'd0);
+        else
+          reg_write(ADDR_STATUS, ~(32'd1 << ST_SATURATED));
+        expect_saturated(1'b1, {name, " after writing 0 to bit 11"});
+        read_saturated_taps(lane, name);
+
+        // So does a refused arm
+        if (lane == 2 && part == 1) begin
+          write_setting(4, 32'd520);
+          arm(1'b0);
+          write_setting(4, case_mem[CW_WINDOW_TAPS]);
+          expect_saturated(1'b1, {name, " after a refused arm"});
+          clear_flags();
+        end
+
+        // A write of 1 clears it, and readout of the saturated taps adds nothing
+        kept = lane == 1 && part == 0;
+        if (!kept) begin
+          clear_saturated();
+          expect_saturated(1'b0, {name, " after writing 1 to bit 11"});
+          read_saturated_taps(lane, name);
+          expect_saturated(1'b0, {name, " after reading the saturated taps"});
+        end
+        if (kept)
+          note($sformatf("case %s ... SATURATED set, kept by writes of 0, left for the next arm", name));
+        else
+          note($sformatf("case %s ... SATURATED set, kept by writes of 0, cleared by a write of 1", name));
+      end
+  endtask
+
+  // Writes that clear the flag while every core cycle saturates
+  task automatic saturation_clear_race();
+    logic [31:0] status;
+    logic [31:0] drop_count;
+    logic [63:0] records [$];
+    longint first_cycle;
+    int total;
+    int clears;
+    int reads;
+    bit driving;
+
+    prepare_case("eco2/saturate_held");
+    case_first_record = records_taken.size();
+    ready_mode = READY_HIGH;
+
+    // A correlator clock faster than the core clock keeps the ingest FIFO
+    // full, so the core adds a beat in every cycle. Every tap of the case is
+    // at both limits, so from the 65th symbol on every addition of every lane
+    // saturates in I and Q, and each clear written then meets a saturation in
+    // its own core cycle. The clears stop 600 cycles before the last beat.
+    corr_high_ps = 2500;
+    corr_low_ps = 2500;
+    wait_arm_seen();
+    noise_state = case_mem[CW_SEED];
+    total = beats_needed();
+    drive_total = 2 * total;
+    burst_running = 1'b1;
+    saturated_open = 1'b1;
+    driving = 1'b1;
+    fork
+      begin
+        drive_idle(1);
+        for (int beat = 0; driving; beat++)
+          drive_case_beats(beat, 1);
+        drive_idle(4);
+      end
+    join_none
+    wait (drive_index >= 0);
+    first_cycle = core_cycle;
+
+    while (core_cycle < first_cycle + 64 * symbol_taps() / 4 + 200)
+      @(posedge core_clk);
+    clears = 0;
+    while (core_cycle < first_cycle + total - 600) begin
+      clear_saturated();
+      clears++;
+      reg_read(ADDR_STATUS, status);
+      if (!status[ST_SATURATED] || !status[ST_ARMED])
+        fail($sformatf("STATUS %h after a clear during saturation", status));
+    end
+
+    // Read until the accumulation ends; the flag must hold
+    reads = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      reads++;
+      if (!status[ST_SATURATED])
+        fail($sformatf("STATUS %h at the end of a saturating accumulation", status));
+    end while (status[ST_ARMED] && reads < 200);
+    driving = 1'b0;
+    wait (drive_index < 0);
+    corr_high_ps = 4006;
+    corr_low_ps = 4006;
+    burst_running = 1'b0;
+    readout_slot_model = 1 - readout_slot_model;
+    model_saturation_end();
+    expect_saturated(1'b1, "after clears that met saturations");
+
+    // The report, then DROP_COUNT shows that the FIFO stayed full
+    collect_report(case_first_record, records);
+    compare_records(records, "case saturate_held");
+    model_search_done();
+    reg_read(ADDR_DROP_COUNT, drop_count);
+    if (drop_count == 0)
+      fail("no beat dropped, so the core did not take a beat in every cycle");
+    pulse_corr_reset();
+    wait_core_cycles(10);
+    check_search_registers("case saturate_held", 16);
+    note($sformatf("clear race ... %0d clears during saturation, %0d beats dropped, SATURATED held",
+                   clears, drop_count));
+    clear_saturated();
+    expect_saturated(1'b0, "after the clear race");
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] status;
+    int reads;
+
+    check_reset_values("after reset");
+    test_saturation_lanes();
+
+    // Exactly -32768 is no saturation
+    run_case("eco2/limit_no_saturation", 0, 0, READY_HIGH, 16);
+    expect_saturated(1'b0, "limit_no_saturation");
+
+    // A measurement without saturation leaves it, and a core reset clears it
+    run_case("eco2/saturate_lane3_q", 0, 0, READY_HIGH, 4);
+    run_case("eco2/limit_no_saturation", 0, 0, READY_HIGH, 4);
+    expect_saturated(1'b1, "after a measurement without saturation");
+    pulse_core_reset();
+    wait_core_ready();
+    check_reset_values("after a core reset with SATURATED set");
+    note("core reset ... SATURATED cleared");
+
+    saturation_clear_race();
+
+    // A sustained workload at the full rate never sets it
+    prepare_case("eco2/quiet_workload");
+    start_burst();
+    reads = 0;
+    while (burst_running) begin
+      reg_read(ADDR_STATUS, status);
+      reads++;
+    end
+    finish_case(64);
+    expect_saturated(1'b0, "after a sustained workload");
+    note($sformatf("quiet workload ... %0d STATUS reads during the accumulation, SATURATED clear", reads));
+  endtask
+
   // Random APB traffic during measurements
 
   bit stress_on = 1'b0;
@@ -2505,7 +2749,8 @@
   endtask
 
   // Order tests that one entry of the run list can take in turn
-  string order_test_names [4] = '{"apb_reset_cut", "status_slot", "status_done", "status_abort"};
+  string order_test_names [5] = '{"apb_reset_cut", "status_slot", "status_done", "status_abort",
+                                  "saturation"};
   string order_tests [$];
 
   // Split a comma-separated list of order tests, false if a name is unknown
@@ -2535,8 +2780,9 @@
   // Main
 
   bit reset_done = 1'b0;
-  string test_names [11] = '{"workload", "configs", "long", "edges", "arming", "readout",
-                             "reset_core", "reset_corr", "reset_apb", "reset_all", "stress"};
+  string test_names [12] = '{"workload", "configs", "long", "edges", "arming", "readout",
+                             "reset_core", "reset_corr", "reset_apb", "reset_all", "stress",
+                             "saturation"};
 
   initial begin : main
     bit known;
@@ -2650,6 +2896,14 @@
     end
   end
 
+  initial begin : run_saturation
+    wait (reset_done);
+    if (test_name == "saturation") begin
+      test_saturation();
+      finish_run();
+    end
+  end
+
   task automatic finish_run();
     apb_idle(4);
     if (error_count + pass_errors + report_errors + apb_errors == 0)
@@ -2673,6 +2927,11 @@
           "apb_reset_cut": test_apb_reset_cut();
           "status_slot": test_status_slot();
           "status_done": test_status_done();
+          "saturation": begin
+            pulse_core_reset();
+            wait_core_ready();
+            test_saturation();
+          end
           default: test_status_abort();
         endcase
       end
