// Leading-edge scan
module cir_edge_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [5:0]   start_group,
  input  logic [6:0]   window_groups,
  input  logic [19:0]  threshold,
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [255:0] residual_data,
  output logic         done,
  output logic         found,
  output logic [8:0]   crossing_tap,
  output logic [8:0]   peak_tap
);

  function automatic logic [15:0] tap_magnitude(input logic [31:0] tap);
    logic [16:0] abs_i;
    logic [16:0] abs_q;
    logic [16:0] larger;
    logic [16:0] smaller;
    abs_i   = tap[15] ? 17'd0 - {tap[15], tap[15:0]} : {1'b0, tap[15:0]};
    abs_q   = tap[31] ? 17'd0 - {tap[31], tap[31:16]} : {1'b0, tap[31:16]};
    larger  = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    return 16'(larger + (smaller >> 1));
  endfunction

  // Issue the groups
  // Groups are issued from the start group to one past the window. The last
  // one is not read and gives the zero magnitudes that follow the window.
  // The residual store registers the read request, so a group reaches the
  // banks in the cycle after it is issued.
  logic       issuing;
  logic [6:0] issue_group;
  logic [2:0] token_valid;
  logic [2:0] token_in_window;
  logic [6:0] token_group [3];
  logic       stop;

  assign read_enable  = issuing && !start && !stop && (issue_group < window_groups);
  assign read_address = issue_group[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      issue_group <= '0;
    end else if (start) begin
      issuing     <= 1'b1;
      issue_group <= {1'b0, start_group};
    end else if (stop || !issuing) begin
      issuing     <= 1'b0;
    end else begin
      issuing     <= (issue_group != window_groups);
      issue_group <= issue_group + 7'd1;
    end
  end

  // Track each group until its data is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid     <= '0;
      token_in_window <= '0;
      token_group[0]  <= '0;
      token_group[1]  <= '0;
      token_group[2]  <= '0;
    end else if (start || stop) begin
      token_valid     <= '0;
      token_in_window <= '0;
    end else begin
      token_valid[0]     <= issuing;
      token_in_window[0] <= issuing && (issue_group < window_groups);
      token_group[0]     <= issue_group;
      token_valid[2:1]     <= token_valid[1:0];
      token_in_window[2:1] <= token_in_window[1:0];
      token_group[1]       <= token_group[0];
      token_group[2]       <= token_group[1];
    end
  end

  // Shift the magnitudes
  // Groups arrive in consecutive cycles, so the valid flags drop once the
  // last group has been tested.
  logic [7:0][15:0] next_magnitude;
  logic [7:0][15:0] current_magnitude;
  logic             next_valid;
  logic             next_in_window;
  logic [6:0]       next_group;
  logic             current_valid;
  logic             current_in_window;
  logic [6:0]       current_group;
  logic             shift;

  assign shift = token_valid[2] && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid        <= 1'b0;
      next_in_window    <= 1'b0;
      next_group        <= '0;
      current_valid     <= 1'b0;
      current_in_window <= 1'b0;
      current_group     <= '0;
    end else if (start || stop) begin
      next_valid        <= 1'b0;
      current_valid     <= 1'b0;
    end else if (shift) begin
      next_valid        <= 1'b1;
      next_in_window    <= token_in_window[2];
      next_group        <= token_group[2];
      current_valid     <= next_valid;
      current_in_window <= next_in_window;
      current_group     <= next_group;
    end else begin
      next_valid        <= 1'b0;
      current_valid     <= 1'b0;
    end
  end

  // Clock the magnitudes only while tokens arrive
  // The enable is a register, so it reaches the gate early. It is open in
  // reset for a two-state simulator, as the other gates are.
  logic shift_clk;

  cir_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (token_valid[2] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_magnitude    <= '0;
      current_magnitude <= '0;
    end else if (shift) begin
      for (int tap = 0; tap < 8; tap++) begin
        next_magnitude[tap] <= token_in_window[2] ? tap_magnitude(residual_data[32*tap +: 32]) : 16'd0;
      end
      current_magnitude <= next_magnitude;
    end
  end

  // Test the current group
  logic [8:0][15:0] test_magnitude;
  logic [7:0]       crossing;
  logic             evaluate;
  logic             last_group;

  assign test_magnitude = {next_magnitude[0], current_magnitude};
  assign evaluate       = current_valid && current_in_window && next_valid;
  assign last_group     = (current_group == window_groups - 7'd1);
  assign stop           = evaluate && (crossing != '0);

  cir_crossing_test u_crossing_test (
    .magnitude(test_magnitude),
    .threshold(threshold),
    .in_window({8{current_in_window}}),
    .crossing (crossing)
  );

  // Find the earliest crossing
  logic [2:0] first_index;

  always_comb begin
    first_index = 3'd0;
    for (int tap = 7; tap >= 0; tap--) begin
      if (crossing[tap]) begin
        first_index = 3'(tap);
      end
    end
  end

  // Compare pairs after the crossing
  // The magnitude registers hold while the peak is searched, since the
  // crossing stops the shift.
  logic              pair_valid;
  logic [5:0]        pair_group;
  logic [2:0]        pair_crossing;
  logic [15:0][15:0] span_magnitude;
  logic [7:0][15:0]  window_magnitude;
  logic [3:0][15:0]  pair_magnitude;
  logic [3:0][2:0]   pair_index;

  assign span_magnitude = {next_magnitude, current_magnitude};

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      window_magnitude[tap] = span_magnitude[4'(tap) + {1'b0, pair_crossing}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      pair_group    <= '0;
      pair_crossing <= '0;
    end else begin
      pair_valid <= stop;
      if (stop) begin
        pair_group    <= current_group[5:0];
        pair_crossing <= first_index;
      end
    end
  end

  logic [3:0][15:0] best_magnitude;
  logic [3:0][2:0]  best_index;

  // Clock the best pair only when a pair arrives
  logic best_clk;

  cir_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (pair_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_magnitude <= '0;
      best_index     <= '0;
    end else if (pair_valid) begin
      best_magnitude <= pair_magnitude;
      best_index     <= pair_index;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (window_magnitude[2*pair+1] > window_magnitude[2*pair]) begin
        pair_magnitude[pair] = window_magnitude[2*pair+1];
        pair_index[pair]     = 3'(2*pair+1);
      end else begin
        pair_magnitude[pair] = window_magnitude[2*pair];
        pair_index[pair]     = 3'(2*pair);
      end
    end
  end

  // Pick the peak, the earliest tap on a tie
  logic        final_valid;
  logic [15:0] low_magnitude;
  logic [15:0] high_magnitude;
  logic [2:0]  low_index;
  logic [2:0]  high_index;
  logic [2:0]  peak_index;
  logic [8:0]  crossing_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= pair_valid;
    end
  end

  always_comb begin
    if (best_magnitude[1] > best_magnitude[0]) begin
      low_magnitude = best_magnitude[1];
      low_index     = best_index[1];
    end else begin
      low_magnitude = best_magnitude[0];
      low_index     = best_index[0];
    end
    if (best_magnitude[3] > best_magnitude[2]) begin
      high_magnitude = best_magnitude[3];
      high_index     = best_index[3];
    end else begin
      high_magnitude = best_magnitude[2];
      high_index     = best_index[2];
    end
    peak_index = (high_magnitude > low_magnitude) ? high_index : low_index;
  end

  assign crossing_base = {pair_group, pair_crossing};

  // Hold the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      found        <= 1'b0;
      crossing_tap <= '0;
      peak_tap     <= '0;
    end else if (final_valid) begin
      done         <= 1'b1;
      found        <= 1'b1;
      crossing_tap <= crossing_base;
      peak_tap     <= crossing_base + {6'd0, peak_index};
    end else if (evaluate && !stop && last_group) begin
      done         <= 1'b1;
      found        <= 1'b0;
      crossing_tap <= '0;
      peak_tap     <= '0;
    end else begin
      done         <= 1'b0;
    end
  end

endmodule
