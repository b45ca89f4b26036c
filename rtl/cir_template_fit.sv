// Template fit
module cir_template_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [10:0]  fit_start,
  input  logic [6:0]   window_groups,
  input  logic [511:0] template,
  input  logic [127:0] gain,
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [255:0] residual_data,
  output logic         subtract_start,
  output logic [2:0]   phase,
  output logic         high_first,
  output logic [255:0] early_frame,
  output logic [15:0]  amplitude_i,
  output logic [15:0]  amplitude_q
);

  // Count the loop cycles
  // Bit n is set in cycle n of the loop, counted from the first frame read.
  // The start pulse comes in the cycle before.
  logic [8:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:0], start};
    end
  end

  assign subtract_start = stage[8];

  // Locate the frame
  // The frame is the low group s div 8 and the high group after it. The
  // group that holds more of taps s to s+7 is read first, so that at least
  // four of them are in hand one cycle before the other group arrives.
  logic signed [7:0] start_group;
  logic              low_in_window;
  logic              high_in_window;
  logic [5:0]        low_group;
  logic [2:0]        offset;
  logic              low_valid;
  logic              high_valid;

  assign start_group    = 8'(signed'(fit_start[10:3]));
  assign low_in_window  = !start_group[7];
  assign high_in_window = (start_group + 8'sd1) < signed'({1'b0, window_groups});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_group  <= '0;
      offset     <= '0;
      high_first <= 1'b0;
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else if (start) begin
      low_group  <= start_group[5:0];
      offset     <= fit_start[2:0];
      high_first <= fit_start[2];
      low_valid  <= low_in_window;
      high_valid <= high_in_window;
    end
  end

  // Request the two groups
  // The residual store registers the request, so the first read reaches the
  // banks in cycle 0. A group outside the window is not read.
  always_comb begin
    if (start) begin
      read_enable  = fit_start[2] ? high_in_window : low_in_window;
      read_address = start_group[5:0] + {5'd0, fit_start[2]};
    end else if (stage[0]) begin
      read_enable  = high_first ? low_valid : high_valid;
      read_address = low_group + {5'd0, !high_first};
    end else begin
      read_enable  = 1'b0;
      read_address = low_group;
    end
  end

  // Hold the early group
  // The late group stays in the capture registers until the next read,
  // since the banks keep their read data and nothing reads during the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_frame <= '0;
    end else if (stage[2]) begin
      early_frame <= residual_data;
    end
  end

  // Step through the span two taps a cycle
  // Pair p holds taps s+2p and s+2p+1. Pairs go forward from p = 0 when the
  // low group comes first, and backward from p = 3 otherwise, so each pair
  // is in hand when its turn comes. Lane l takes tap s+2p+l of the frame.
  logic [1:0]      pair;
  logic [1:0][3:0] frame_tap;
  logic [1:0][3:0] next_frame_tap;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (stage[1]) begin
        next_frame_tap[lane] = {1'b0, offset} + 4'(lane) + (high_first ? 4'd6 : 4'd0);
      end else if (high_first) begin
        next_frame_tap[lane] = frame_tap[lane] - 4'd2;
      end else begin
        next_frame_tap[lane] = frame_tap[lane] + 4'd2;
      end
    end
  end

  // Select the lane taps a cycle ahead
  // The selects are one-hot over the capture registers, which hold the late
  // group after cycle 2, and the held early group. They are zero outside the
  // four product cycles and for groups outside the window, so the
  // correlations hold their value once complete.
  logic [1:0][7:0] late_select;
  logic [1:0][7:0] early_select;
  logic [1:0][7:0] next_late_select;
  logic [1:0][7:0] next_early_select;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic in_high;
      logic in_window;
      logic from_early;
      in_high    = next_frame_tap[lane][3];
      in_window  = (|stage[4:1]) && (in_high ? high_valid : low_valid);
      from_early = !stage[1] && (in_high == high_first);
      for (int tap = 0; tap < 8; tap++) begin
        next_late_select[lane][tap]  = in_window && !from_early && (next_frame_tap[lane][2:0] == 3'(tap));
        next_early_select[lane][tap] = in_window && from_early && (next_frame_tap[lane][2:0] == 3'(tap));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair         <= '0;
      frame_tap    <= '0;
      late_select  <= '0;
      early_select <= '0;
    end else begin
      if (stage[1]) begin
        pair <= high_first ? 2'd3 : 2'd0;
      end else begin
        pair <= high_first ? pair - 2'd1 : pair + 2'd1;
      end
      frame_tap    <= next_frame_tap;
      late_select  <= next_late_select;
      early_select <= next_early_select;
    end
  end

  // Gather the lane taps
  logic [7:0][31:0] late_taps;
  logic [7:0][31:0] early_taps;
  logic [1:0][31:0] lane_tap;

  assign late_taps  = residual_data;
  assign early_taps = early_frame;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_tap[lane] = '0;
      for (int tap = 0; tap < 8; tap++) begin
        lane_tap[lane] = lane_tap[lane] | (late_taps[tap] & {32{late_select[lane][tap]}})
                                        | (early_taps[tap] & {32{early_select[lane][tap]}});
      end
    end
  end

  // Accumulate the correlations
  // Sums of up to eight products of 16 and 8 bits fit 27 bits. The sum
  // restarts in cycle 2.
  logic signed [26:0] correlation_i [8];
  logic signed [26:0] correlation_q [8];
  logic signed [26:0] next_correlation_i [8];
  logic signed [26:0] next_correlation_q [8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic signed [7:0]  coefficient_0;
      logic signed [7:0]  coefficient_1;
      logic signed [23:0] product_i_0;
      logic signed [23:0] product_i_1;
      logic signed [23:0] product_q_0;
      logic signed [23:0] product_q_1;
      logic signed [26:0] previous_i;
      logic signed [26:0] previous_q;
      coefficient_0 = template[64*q+16*pair +: 8];
      coefficient_1 = template[64*q+16*pair+8 +: 8];
      product_i_0   = signed'(lane_tap[0][15:0]) * coefficient_0;
      product_i_1   = signed'(lane_tap[1][15:0]) * coefficient_1;
      product_q_0   = signed'(lane_tap[0][31:16]) * coefficient_0;
      product_q_1   = signed'(lane_tap[1][31:16]) * coefficient_1;
      previous_i    = stage[2] ? 27'sd0 : correlation_i[q];
      previous_q    = stage[2] ? 27'sd0 : correlation_q[q];
      next_correlation_i[q] = previous_i + 27'(product_i_0) + 27'(product_i_1);
      next_correlation_q[q] = previous_q + 27'(product_q_0) + 27'(product_q_1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        correlation_i[q] <= '0;
        correlation_q[q] <= '0;
      end
    end else begin
      correlation_i <= next_correlation_i;
      correlation_q <= next_correlation_q;
    end
  end

  // Take the magnitudes
  // A correlation lies within +-2**25, so its magnitude fits 26 bits.
  function automatic logic [25:0] correlation_magnitude(input logic signed [26:0] value_i,
                                                        input logic signed [26:0] value_q);
    logic [25:0] abs_i;
    logic [25:0] abs_q;
    logic [25:0] larger;
    logic [25:0] smaller;
    abs_i   = value_i[26] ? 26'(-value_i) : 26'(value_i);
    abs_q   = value_q[26] ? 26'(-value_q) : 26'(value_q);
    larger  = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    return larger + (smaller >> 1);
  endfunction

  logic [7:0][25:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        magnitude[q] <= correlation_magnitude(correlation_i[q], correlation_q[q]);
      end
    end
  end

  // Choose the phase
  // A tree of pairwise comparisons, in which the later phase wins only when
  // strictly larger, gives the earliest phase of the largest magnitude.
  logic [3:0][25:0] first_magnitude;
  logic [3:0][2:0]  first_index;
  logic [1:0][25:0] second_magnitude;
  logic [1:0][2:0]  second_index;
  logic [2:0]       winner;

  always_comb begin
    for (int pair_index = 0; pair_index < 4; pair_index++) begin
      if (magnitude[2*pair_index+1] > magnitude[2*pair_index]) begin
        first_magnitude[pair_index] = magnitude[2*pair_index+1];
        first_index[pair_index]     = 3'(2*pair_index+1);
      end else begin
        first_magnitude[pair_index] = magnitude[2*pair_index];
        first_index[pair_index]     = 3'(2*pair_index);
      end
    end
    for (int pair_index = 0; pair_index < 2; pair_index++) begin
      if (first_magnitude[2*pair_index+1] > first_magnitude[2*pair_index]) begin
        second_magnitude[pair_index] = first_magnitude[2*pair_index+1];
        second_index[pair_index]     = first_index[2*pair_index+1];
      end else begin
        second_magnitude[pair_index] = first_magnitude[2*pair_index];
        second_index[pair_index]     = first_index[2*pair_index];
      end
    end
    winner = (second_magnitude[1] > second_magnitude[0]) ? second_index[1] : second_index[0];
  end

  logic signed [26:0] chosen_i;
  logic signed [26:0] chosen_q;
  logic [15:0]        chosen_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= '0;
      chosen_i    <= '0;
      chosen_q    <= '0;
      chosen_gain <= '0;
    end else begin
      phase       <= winner;
      chosen_i    <= correlation_i[winner];
      chosen_q    <= correlation_q[winner];
      chosen_gain <= gain[16*winner +: 16];
    end
  end

  // Scale, round and saturate
  // The product of a 27-bit correlation and a 16-bit gain lies within
  // +-2**41, so 42 bits hold it with the rounding constant.
  function automatic logic [15:0] scale_amplitude(input logic signed [26:0] correlation,
                                                  input logic [15:0]        gain_value);
    logic signed [41:0] scaled;
    logic signed [24:0] rounded;
    scaled  = 42'(correlation * signed'({1'b0, gain_value})) + 42'sd65536;
    rounded = scaled[41:17];
    if (rounded > 25'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -25'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
    end else begin
      amplitude_i <= scale_amplitude(chosen_i, chosen_gain);
      amplitude_q <= scale_amplitude(chosen_q, chosen_gain);
    end
  end

endmodule
