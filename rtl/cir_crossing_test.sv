// Leading-edge crossing test
module cir_crossing_test (
  input  logic [8:0][15:0] magnitude,
  input  logic [19:0]      threshold,
  input  logic [7:0]       in_window,
  output logic [7:0]       crossing
);

  // Compare each tap of the group with the threshold
  // The first tap of the following group (index 8) is wired in for the
  // two-tap rule of the first late change and is not used by the base rule.
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    assign crossing[tap] = in_window[tap] && ({4'd0, magnitude[tap]} > threshold);
  end

endmodule
