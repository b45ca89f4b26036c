// Saturation flag logic of change order 2
module eco2_cone (
  input  logic [3:0][3:0] lane_overflow,
  input  logic [3:0]      stage2_valid,
  input  logic [3:0]      lane_saturated,
  input  logic            request_sync,
  input  logic            acknowledge,
  input  logic            busy,
  input  logic            hold_write,
  input  logic [11:2]     hold_address,
  input  logic            hold_write_data,
  input  logic            cir_rd_done,
  input  logic            saturated_flag,
  input  logic            response_base,
  output logic [3:0]      lane_saturated_next,
  output logic            saturated_flag_next,
  output logic            response_next
);

  // Register each lane's saturation
  // Each lane gives up to four adder nets that flag an overflow of I or Q;
  // the ECO ties the unused ones low.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_saturated_next[lane] = stage2_valid[lane] && (lane_overflow[lane] != 4'd0);
  end

  // Decode a STATUS access
  logic access;
  logic hit_status;
  logic status_clear;
  logic status_read;

  assign access       = request_sync && !acknowledge && !busy;
  assign hit_status   = hold_address == 10'h002;
  assign status_clear = access && hold_write && hit_status && hold_write_data;
  assign status_read  = access && !hold_write && hit_status && !cir_rd_done;

  // Set wins over a clear in the same cycle
  assign saturated_flag_next = (lane_saturated != 4'd0) || (saturated_flag && !status_clear);

  // Add bit 11 to the held response
  // The base response register loads on every finished access and reads 0
  // in bit 11 of STATUS, so the flag is ORed into its next value.
  assign response_next = response_base || (status_read && saturated_flag);

endmodule
