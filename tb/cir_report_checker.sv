// Report port protocol checker

`timescale 1ns/1ps

module cir_report_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        report_valid,
  input  logic [63:0] report_data,
  input  logic        report_ready,
  output int          errors
);

  logic        held_valid;
  logic [63:0] held_data;

  initial begin
    errors = 0;
    held_valid = 1'b0;
    held_data = '0;
  end

  function automatic void report_error(string message);
    errors++;
    $display("%t report port: %s (valid %b ready %b data %h)", $realtime, message,
             report_valid, report_ready, report_data);
    $display("BENCH FAIL");
    $error("report port: %s", message);
  endfunction

  // Check the port in every cycle
  always @(posedge core_clk) begin
    if (enable) begin
      if ($isunknown(report_valid))
        report_error("report_valid unknown");
      else if (!core_rst_n && report_valid)
        report_error("report_valid high during core reset");
      else if (!report_valid && report_data !== '0)
        report_error("report_data not zero while report_valid is low");
      else if (held_valid && core_rst_n && (!report_valid || report_data !== held_data))
        report_error($sformatf("record withdrawn or changed while not taken, was %h", held_data));
    end

    // Remember a record offered and not taken
    held_valid = enable && core_rst_n && report_valid === 1'b1 && report_ready !== 1'b1;
    held_data = report_data;
  end

  // A core reset withdraws the record at once
  always @(negedge core_rst_n)
    held_valid = 1'b0;

endmodule
