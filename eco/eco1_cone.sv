// Two-tap crossing logic of change order 1
module eco1_cone (
  input  logic [7:0]  crossing_base,
  input  logic [15:0] next_magnitude,
  input  logic [19:0] threshold,
  output logic [7:0]  crossing
);

  // Compare the first tap of the next group
  logic next_above;

  assign next_above = {4'd0, next_magnitude} > threshold;

  // Pair each base crossing with the one after it
  // The base outputs share one in-window term, so the AND of two neighbours
  // is the two-tap rule of the patched crossing test.
  for (genvar tap = 0; tap < 7; tap++) begin : g_pair
    assign crossing[tap] = crossing_base[tap] && crossing_base[tap + 1];
  end

  assign crossing[7] = crossing_base[7] && next_above;

endmodule
