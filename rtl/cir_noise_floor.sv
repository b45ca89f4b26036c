// Noise floor and threshold
module cir_noise_floor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [8:0]   noise_taps,
  input  logic [7:0]   threshold_factor,
  output logic         threshold_valid,
  output logic [19:0]  threshold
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

  // Take the magnitudes of the beat
  logic             magnitude_valid;
  logic             magnitude_last;
  logic [3:0][15:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_last  <= 1'b0;
      magnitude       <= '0;
    end else begin
      magnitude_valid <= beat_valid && !start;
      magnitude_last  <= beat_valid && beat_last && !start;
      for (int tap = 0; tap < 4; tap++) begin
        magnitude[tap] <= tap_magnitude(beat_data[32*tap +: 32]);
      end
    end
  end

  // Add over the region
  // At most 256 taps of 49,152 fit in 24 bits.
  logic [23:0] sum;
  logic        sum_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum      <= '0;
      sum_last <= 1'b0;
    end else if (start) begin
      sum      <= '0;
      sum_last <= 1'b0;
    end else begin
      sum_last <= magnitude_last;
      if (magnitude_valid) begin
        sum <= sum + 24'(magnitude[0]) + 24'(magnitude[1]) + 24'(magnitude[2]) + 24'(magnitude[3]);
      end
    end
  end

  // Divide by the region length
  logic [15:0] mean;
  logic        mean_valid;
  logic [15:0] shifted_sum;

  always_comb begin
    if (noise_taps[8]) begin
      shifted_sum = sum[23:8];
    end else if (noise_taps[7]) begin
      shifted_sum = sum[22:7];
    end else if (noise_taps[6]) begin
      shifted_sum = sum[21:6];
    end else if (noise_taps[5]) begin
      shifted_sum = sum[20:5];
    end else begin
      shifted_sum = sum[19:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean       <= '0;
      mean_valid <= 1'b0;
    end else if (start) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= sum_last;
      if (sum_last) begin
        mean <= shifted_sum;
      end
    end
  end

  // Scale by the factor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold       <= '0;
      threshold_valid <= 1'b0;
    end else if (start) begin
      threshold_valid <= 1'b0;
    end else if (mean_valid) begin
      threshold       <= 20'((24'(mean) * 24'(threshold_factor)) >> 4);
      threshold_valid <= 1'b1;
    end
  end

endmodule
