// Pass-through checker

`timescale 1ns/1ps

module cir_pass_checker (
  input  logic        corr_clk,
  input  logic        corr_rst_n,
  input  logic        enable,
  input  logic [95:0] pass_in,
  input  logic [95:0] pass_out,
  output int          errors
);

  logic [1:0]  release_sync;
  logic [95:0] stage_first;
  logic [95:0] stage_second;

  initial errors = 0;

  // Track the synchronized release of the correlator domain
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n)
      release_sync <= 2'b00;
    else
      release_sync <= {release_sync[0], 1'b1};

  // Expected two-stage delay, zero until two cycles after the release
  always_ff @(posedge corr_clk or negedge release_sync[1])
    if (!release_sync[1]) begin
      stage_first <= '0;
      stage_second <= '0;
    end else begin
      stage_first <= pass_in;
      stage_second <= stage_first;
    end

  // Compare in every cycle
  always @(posedge corr_clk)
    if (enable && pass_out !== stage_second) begin
      errors++;
      $display("%t pass_out %h, expected %h", $realtime, pass_out, stage_second);
      $display("BENCH FAIL");
      $error("pass_out differs from pass_in two cycles earlier");
    end

  // Check the asynchronous clear shortly after the reset is asserted
  always @(negedge corr_rst_n)
    if (enable) begin
      #0.2;
      if (!corr_rst_n && pass_out !== '0) begin
        errors++;
        $display("%t pass_out %h during correlator reset", $realtime, pass_out);
        $display("BENCH FAIL");
        $error("pass_out not zero during correlator reset");
      end
    end

endmodule
