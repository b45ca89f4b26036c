// Accumulator lane
module cir_accumulator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  preshift,
  input  logic        issue,
  input  logic        issue_first,
  input  logic [7:0]  issue_addr,
  input  logic [19:0] sample,
  input  logic [31:0] read_data,
  output logic [31:0] captured,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        saturated
);

  logic               stage1_valid;
  logic               stage1_first;
  logic [2:0]         stage1_shift;
  logic [7:0]         stage1_addr;
  logic [19:0]        stage1_sample;
  logic               stage2_valid;
  logic               stage2_first;
  logic [7:0]         stage2_addr;
  logic signed [9:0]  stage2_i;
  logic signed [9:0]  stage2_q;
  logic               arith_clk;

  // Capture port A at the macro pins on the free-running clock, since the
  // search and register reads arrive in cycles without a beat.
  // The macro holds its read data between reads, so the register needs no
  // enable, which keeps the read path free of logic.
  always_ff @(posedge clk) begin
    captured <= read_data;
  end

  // gate the arithmetic when no beat is in the pipe
  cir_clock_gate u_gate (
    .clk        (clk),
    .enable     (issue || stage1_valid || stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (arith_clk)
  );

  // shift the valids along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      write_enable <= stage2_valid;
    end
  end

  // Beat stage

  // Take the shift with the beat, so that the long route from the
  // registers does not precede the rounding in one cycle.
  always_ff @(posedge arith_clk) begin
    stage1_first  <= issue_first;
    stage1_shift  <= preshift;
    stage1_addr   <= issue_addr;
    stage1_sample <= sample;
  end

  // Pre-shift stage

  function automatic logic signed [9:0] round_shift(
    input logic signed [9:0] value,
    input logic [2:0]        shift
  );
    logic signed [9:0] quotient;
    logic [9:0]        half_mask;
    logic [9:0]        sticky_mask;
    logic              round_bit;
    logic              sticky;
    quotient    = value >>> shift;
    half_mask   = (10'd1 << shift) >> 1;
    sticky_mask = ((10'd1 << shift) - 10'd1) >> 1;
    round_bit   = |(value & half_mask);
    sticky      = |(value & sticky_mask);
    // round half to even
    return quotient + 10'(round_bit && (sticky || quotient[0]));
  endfunction

  always_ff @(posedge arith_clk) begin
    stage2_first <= stage1_first;
    stage2_addr  <= stage1_addr;
    stage2_i     <= round_shift(stage1_sample[9:0], stage1_shift);
    stage2_q     <= round_shift(stage1_sample[19:10], stage1_shift);
  end

  // Add and saturate stage

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic               saturate_i;
  logic               saturate_q;

  assign sum_i = stage2_first ? 17'(stage2_i) : 17'(signed'(captured[15:0])) + 17'(stage2_i);
  assign sum_q = stage2_first ? 17'(stage2_q) : 17'(signed'(captured[31:16])) + 17'(stage2_q);

  assign saturate_i = sum_i[16] != sum_i[15];
  assign saturate_q = sum_q[16] != sum_q[15];

  assign result_i = saturate_i ? {sum_i[16], {15{!sum_i[16]}}} : sum_i[15:0];
  assign result_q = saturate_q ? {sum_q[16], {15{!sum_q[16]}}} : sum_q[15:0];

  always_ff @(posedge arith_clk) begin
    write_addr <= stage2_addr;
    write_data <= {result_q, result_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= stage2_valid && (saturate_i || saturate_q);
    end
  end

endmodule
