// Drop counter across a core reset

`timescale 1ns/1ps

module cir_drop_reset_tb;

  localparam real CORR_HALF_NS = 4.006;
  localparam real CORE_HALF_NS = 3.6495;
  localparam real CORE_RESET_NS = 80.0;
  localparam real SKEW_NS = 0.1;
  localparam logic [3:0] WRITE_GRAY_AT_8 = 4'b1100;

  logic        corr_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        write_rst_n = 1'b0;
  logic        drop_rst_n = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        corr_valid = 1'b0;
  logic [79:0] corr_data = '0;
  logic        armed = 1'b0;
  logic        beat_valid;
  logic [79:0] beat_data;
  logic        beat_first;
  logic        writer_reset;
  logic [15:0] drop_count;

  int errors = 0;

  cir_ingest_fifo dut (
    .corr_clk    (corr_clk),
    .write_rst_n (write_rst_n),
    .drop_rst_n  (drop_rst_n),
    .scan_en     (1'b0),
    .corr_valid  (corr_valid),
    .corr_data   (corr_data),
    .core_clk    (core_clk),
    .read_rst_n  (read_rst_n),
    .armed       (armed),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .writer_reset(writer_reset),
    .drop_count  (drop_count)
  );

  initial begin : corr_clock
    #2.1;
    forever begin
      corr_clk = 1'b1;
      #(CORR_HALF_NS);
      corr_clk = 1'b0;
      #(CORR_HALF_NS);
    end
  end

  initial begin : core_clock
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
      #(CORE_HALF_NS);
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("%t drop_reset: %s", $realtime, message);
    $error("drop_reset: %s", message);
  endfunction

  // Hold the drop count at the value it had before the reset
  task automatic expect_drop_gray(logic [15:0] gray, string what);
    if (dut.drop_gray !== gray)
      fail($sformatf("%s: the Gray drop counter is %b, was %b, but no beat was dropped", what, dut.drop_gray, gray));
  endtask

  task automatic expect_drop_count(logic [15:0] count, string what);
    if (drop_count !== count)
      fail($sformatf("%s: DROP_COUNT reads %0d, was %0d, but no beat was dropped", what, drop_count, count));
  endtask

  initial begin : main
    logic [15:0] gray_before;
    logic [15:0] count_before;
    int beats;
    $timeformat(-9, 3, " ns", 14);
    $display("drop_reset: start");

    // Leave every reset, then arm
    #100.0;
    @(negedge corr_clk);
    drop_rst_n = 1'b1;
    write_rst_n = 1'b1;
    @(negedge core_clk);
    read_rst_n = 1'b1;
    armed = 1'b1;
    repeat (6) @(negedge corr_clk);
    if (dut.armed_seen !== 1'b1)
      fail("the write side does not see the arm");

    // Start a burst after one idle cycle
    @(negedge corr_clk);
    corr_valid = 1'b0;
    beats = 0;
    while (dut.write_gray !== WRITE_GRAY_AT_8 && beats < 20) begin
      @(negedge corr_clk);
      corr_valid = 1'b1;
      corr_data = {$urandom, $urandom, $urandom};
      beats++;
    end
    if (dut.write_gray !== WRITE_GRAY_AT_8) begin
      fail($sformatf("the write pointer is %b, not %b, after %0d beats", dut.write_gray, WRITE_GRAY_AT_8, beats));
      $finish;
    end
    gray_before = dut.drop_gray;
    count_before = drop_count;
    $display("drop_reset: write pointer at 8 (Gray %b) after %0d beats, the next one offered, Gray drop counter %b, DROP_COUNT %0d",
             dut.write_gray, beats - 1, gray_before, count_before);

    // Clear the read pointer synchronizer just before a corr_clk edge
    // The core reset clears the write side asynchronously, and here its clear
    // reaches the synchronizer before the write pointer, the arm and the gap.
    #(CORR_HALF_NS - SKEW_NS);
    force dut.read_gray_sync = 4'b0000;
    #0.001;
    if (!(dut.armed_seen === 1'b1 && dut.gap_seen === 1'b1 && corr_valid === 1'b1 &&
          dut.write_gray === WRITE_GRAY_AT_8)) begin
      fail("the burst is not under way with the write pointer at 8 before the edge, so the check cannot run");
      $finish;
    end
    $display("drop_reset: read pointer synchronizer cleared %0.3f ns before the corr_clk edge, write pointer still %b",
             SKEW_NS, dut.write_gray);

    // Assert the core reset on both sides just after the edge
    @(posedge corr_clk);
    #(SKEW_NS);
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    armed = 1'b0;
    #0.001;
    release dut.read_gray_sync;
    $display("drop_reset: core reset asserted %0.3f ns after the edge, Gray drop counter %b", SKEW_NS, dut.drop_gray);
    expect_drop_gray(gray_before, "just after the edge");

    // Release the core reset through its synchronizers and let the count cross
    #(CORE_RESET_NS);
    @(negedge corr_clk);
    write_rst_n = 1'b1;
    @(negedge core_clk);
    read_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    corr_valid = 1'b0;
    $display("drop_reset: after the core reset, Gray drop counter %b, DROP_COUNT %0d", dut.drop_gray, drop_count);
    expect_drop_gray(gray_before, "after the core reset");
    expect_drop_count(count_before, "after the core reset");

    if (errors == 0)
      $display("drop_reset: PASS, no beat counted as dropped across the core reset");
    else
      $display("drop_reset: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #20000.0;
    fail("watchdog after 20 us");
    $finish;
  end

endmodule
