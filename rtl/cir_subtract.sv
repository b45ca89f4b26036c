// Template subtraction
module cir_subtract #(
  parameter int SUB_TAPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [10:0]      fit_start,
  input  logic [6:0]       window_groups,
  input  logic [511:0]     template,
  input  logic [2:0]       phase,
  input  logic             high_first,
  input  logic [255:0]     early_frame,
  input  logic [255:0]     residual_data,
  input  logic [15:0]      amplitude_i,
  input  logic [15:0]      amplitude_q,
  output logic             last_write,
  output logic [3:0]       write_enable,
  output logic [3:0][5:0]  write_address,
  output logic [3:0][63:0] write_data,
  output logic [3:0][1:0]  write_tap_mask
);

  localparam int LANE_BITS = (SUB_TAPS == 8) ? 3 : (SUB_TAPS == 4) ? 2 : 1;

  // Map the span onto the bank halves
  // Tap s+k goes to bank half (s+k) mod 8, so each of the eight bank halves
  // takes one template tap, and lane j serves the halves whose number is j
  // modulo SUB_TAPS.
  logic signed [7:0] start_group;
  logic signed [7:0] next_group;
  logic [2:0]        offset;
  logic              low_in_window;
  logic              high_in_window;
  logic [7:0][2:0]   half_tap;
  logic [7:0][6:0]   half_group;
  logic [7:0]        half_in_window;

  assign start_group    = 8'(signed'(fit_start[10:3]));
  assign offset         = fit_start[2:0];
  assign next_group     = start_group + 8'sd1;
  assign low_in_window  = !start_group[7];
  assign high_in_window = next_group < signed'({1'b0, window_groups});

  always_comb begin
    for (int half = 0; half < 8; half++) begin
      half_tap[half] = 3'(half) - offset;
      if (3'(half) < offset) begin
        half_group[half]     = next_group[6:0];
        half_in_window[half] = high_in_window;
      end else begin
        half_group[half]     = start_group[6:0];
        half_in_window[half] = low_in_window;
      end
    end
  end

  // Count the write cycles
  // With eight lanes an odd start puts taps s and s+7 in one bank at two
  // addresses, so tap s+7 is written one cycle later.
  logic [2:0] cycle_count;
  logic [2:0] next_cycle;
  logic [2:0] load_cycle;
  logic       busy;
  logic       load;

  always_comb begin
    if (SUB_TAPS == 8) begin
      cycle_count = offset[0] ? 3'd2 : 3'd1;
    end else begin
      cycle_count = 3'(8 / SUB_TAPS);
    end
    load       = start || (busy && next_cycle < cycle_count);
    load_cycle = start ? 3'd0 : next_cycle;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      next_cycle <= '0;
      last_write <= 1'b0;
    end else begin
      busy       <= load && (load_cycle + 3'd1 < cycle_count);
      next_cycle <= load_cycle + 3'd1;
      last_write <= load && (load_cycle + 3'd1 == cycle_count);
    end
  end

  // Enable the halves written in each cycle
  logic [7:0] half_in_cycle;
  logic [7:0] half_written;

  always_comb begin
    for (int half = 0; half < 8; half++) begin
      if (SUB_TAPS == 8) begin
        half_in_cycle[half] = (half_tap[half] == 3'd7 && offset[0]) == (load_cycle != 3'd0);
      end else begin
        half_in_cycle[half] = (half_tap[half] >> LANE_BITS) == load_cycle;
      end
    end
    half_written = half_in_cycle & half_in_window & {8{load}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable   <= '0;
      write_address  <= '0;
      write_tap_mask <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[bank]   <= half_written[2*bank] || half_written[2*bank+1];
        write_tap_mask[bank] <= {half_written[2*bank+1], half_written[2*bank]};
        if (half_written[2*bank]) begin
          write_address[bank] <= half_group[2*bank][5:0];
        end else begin
          write_address[bank] <= half_group[2*bank+1][5:0];
        end
      end
    end
  end

  // Load the lane operands
  // Tap s+k is tap offset+k of the two-group frame. The group that the fit
  // read first is held in its early copy, and the other stays in the
  // capture registers.
  logic [SUB_TAPS-1:0][31:0] lane_tap;
  logic [SUB_TAPS-1:0][7:0]  lane_coefficient;
  logic [SUB_TAPS-1:0][2:0]  lane_index;
  logic [7:0][31:0]          early_taps;
  logic [7:0][31:0]          late_taps;
  logic [7:0][7:0]           coefficients;

  assign early_taps   = early_frame;
  assign late_taps    = residual_data;
  assign coefficients = template[64*phase +: 64];

  // Pick tap k of the span for each lane
  // Tap s+k sits in bank half (s+k) mod 8, whose low bits are the lane
  // number, so only the upper bits of the half select.
  logic [SUB_TAPS-1:0][31:0] next_lane_tap;

  always_comb begin
    for (int lane = 0; lane < SUB_TAPS; lane++) begin
      logic [3:0] frame_tap;
      logic [2:0] half;
      if (SUB_TAPS == 8) begin
        lane_index[lane] = 3'(lane) - offset;
      end else begin
        lane_index[lane] = 3'(load_cycle * SUB_TAPS) + ((3'(lane) - offset) & 3'(SUB_TAPS - 1));
      end
      frame_tap = {1'b0, offset} + {1'b0, lane_index[lane]};
      half      = (frame_tap[2:0] & ~3'(SUB_TAPS - 1)) | 3'(lane);
      if (frame_tap[3] == high_first) begin
        next_lane_tap[lane] = early_taps[half];
      end else begin
        next_lane_tap[lane] = late_taps[half];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tap         <= '0;
      lane_coefficient <= '0;
    end else if (load) begin
      lane_tap <= next_lane_tap;
      for (int lane = 0; lane < SUB_TAPS; lane++) begin
        lane_coefficient[lane] <= coefficients[lane_index[lane]];
      end
    end
  end

  // Subtract the scaled template
  // The residual store registers the results before the banks. The term
  // r - ((A*h + 64) >>> 7) is written as (128*r + 63 - A*h) >>> 7, one sum
  // that synthesis can build as a single tree, and it fits 24 bits.
  function automatic logic [15:0] subtract_tap(input logic [15:0] residual,
                                               input logic [15:0] amplitude,
                                               input logic [7:0]  coefficient);
    logic signed [23:0] difference;
    logic signed [16:0] shifted;
    difference = (24'(signed'(residual)) <<< 7) + 24'sd63
               - 24'(signed'(amplitude) * signed'(coefficient));
    shifted    = 17'(difference >>> 7);
    if (shifted > 17'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [SUB_TAPS-1:0][31:0] lane_result;

  always_comb begin
    for (int lane = 0; lane < SUB_TAPS; lane++) begin
      lane_result[lane][15:0]  = subtract_tap(lane_tap[lane][15:0], amplitude_i, lane_coefficient[lane]);
      lane_result[lane][31:16] = subtract_tap(lane_tap[lane][31:16], amplitude_q, lane_coefficient[lane]);
    end
  end

  // Wire the lanes to the bank halves
  for (genvar half = 0; half < 8; half++) begin : g_half
    assign write_data[half/2][32*(half%2) +: 32] = lane_result[half % SUB_TAPS];
  end

endmodule
