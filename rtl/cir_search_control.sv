// Search control
module cir_search_control #(
  parameter int SUB_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   cfg_symbol_taps,
  input  logic [8:0]   cfg_window_start,
  input  logic [9:0]   cfg_window_taps,
  input  logic [8:0]   cfg_noise_taps,
  input  logic [7:0]   cfg_threshold_factor,
  input  logic [511:0] cfg_template,
  input  logic [127:0] cfg_gain,
  input  logic         acc_done,
  output logic         search_rd_req,
  output logic [6:0]   search_rd_addr,
  input  logic         search_rd_valid,
  input  logic [127:0] search_rd_data,
  output logic         searching,
  output logic         search_done,
  output logic [19:0]  result_threshold,
  output logic [4:0]   result_components,
  output logic         result_first_path_valid,
  output logic         report_pending,
  input  logic [4:0]   record_rd_index,
  output logic [63:0]  record_rd_data,
  output logic         report_valid,
  output logic [63:0]  report_data,
  input  logic         report_ready
);

  localparam int MAX_COMPONENTS = 16;
  localparam int LOOP_BOUND     = (SUB_TAPS == 2) ? 14 : 12;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    SCAN,
    LOOP,
    FINISH
  } state_t;

  state_t state;

  // Convert the settings to beats and groups
  logic [6:0] symbol_beats;
  logic [6:0] window_start_beat;
  logic [6:0] noise_beats;
  logic [7:0] window_beats;
  logic [7:0] fetch_beats;
  logic [6:0] window_groups;
  logic [7:0] noise_start_offset;
  logic [6:0] noise_start_beat;

  assign symbol_beats       = cfg_symbol_taps[8:2];
  assign window_start_beat  = cfg_window_start[8:2];
  assign noise_beats        = cfg_noise_taps[8:2];
  assign window_beats       = cfg_window_taps[9:2];
  assign fetch_beats        = {1'b0, noise_beats} + window_beats;
  assign window_groups      = cfg_window_taps[9:3];
  assign noise_start_offset = {1'b0, window_start_beat} - {1'b0, noise_beats};

  // Wrap the noise start past tap 0
  assign noise_start_beat = noise_start_offset[7] ? noise_start_offset[6:0] + symbol_beats
                                                  : noise_start_offset[6:0];

  logic         fetch_complete;
  logic         scan_start;
  logic [5:0]   scan_start_group;
  logic         scan_done;
  logic         scan_found;
  logic [8:0]   scan_crossing_tap;
  logic [8:0]   scan_peak_tap;
  logic         fit_begin;
  logic [10:0]  peak_start;
  logic         subtract_start;
  logic         subtract_last_write;
  logic         threshold_valid;
  logic [19:0]  threshold;
  logic         first_scan;
  logic [4:0]   component_count;
  logic         amplitude_ready;
  logic         loop_end;
  logic         last_component;

  assign fit_begin      = (state == SCAN) && scan_done && scan_found;
  assign peak_start     = {2'b0, scan_peak_tap} - 11'd3;
  assign loop_end       = (state == LOOP) && subtract_last_write;
  assign last_component = (component_count + {4'd0, amplitude_ready}) == 5'(MAX_COMPONENTS);

  // DONE is set at the edge that clears SEARCHING and loads the results
  assign search_done = state == FINISH;

  // Step through the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      searching   <= 1'b0;
      first_scan  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (acc_done) begin
            state     <= FETCH;
            searching <= 1'b1;
          end
        end
        FETCH: begin
          if (fetch_complete) begin
            state      <= SCAN;
            first_scan <= 1'b1;
          end
        end
        SCAN: begin
          if (scan_done) begin
            first_scan <= 1'b0;
            state      <= scan_found ? LOOP : FINISH;
          end
        end
        LOOP: begin
          if (loop_end) begin
            state <= last_component ? FINISH : SCAN;
          end
        end
        FINISH: begin
          state     <= IDLE;
          searching <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read the noise region, then the window
  logic [7:0] issued_beats;
  logic [6:0] read_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_beats   <= '0;
      read_beat      <= '0;
      search_rd_req  <= 1'b0;
      search_rd_addr <= '0;
    end else if (state == IDLE) begin
      issued_beats   <= '0;
      read_beat      <= noise_start_beat;
      search_rd_req  <= 1'b0;
    end else if (state == FETCH && issued_beats != fetch_beats) begin
      issued_beats   <= issued_beats + 8'd1;
      read_beat      <= (read_beat + 7'd1 == symbol_beats) ? 7'd0 : read_beat + 7'd1;
      search_rd_req  <= 1'b1;
      search_rd_addr <= read_beat;
    end else begin
      search_rd_req  <= 1'b0;
    end
  end

  // Take the returned beats
  // The noise region comes first, then the window. A window beat goes
  // straight to the residual store, which registers it.
  logic [7:0] returned_beats;
  logic [6:0] copy_beat;
  logic       beat_returned;
  logic       noise_beat;
  logic       noise_beat_last;
  logic [3:0] copy_write_enable;
  logic [5:0] copy_address;

  assign beat_returned   = search_rd_valid && (state == FETCH);
  assign noise_beat      = beat_returned && (returned_beats < {1'b0, noise_beats});
  assign noise_beat_last = (returned_beats + 8'd1 == {1'b0, noise_beats});
  assign copy_beat       = 7'(returned_beats - {1'b0, noise_beats});
  assign fetch_complete  = (returned_beats == fetch_beats) && threshold_valid;

  // Write window beat i as words 2i and 2i+1
  always_comb begin
    copy_write_enable = '0;
    if (beat_returned && !noise_beat) begin
      copy_write_enable = copy_beat[0] ? 4'b1100 : 4'b0011;
    end
    copy_address = copy_beat[6:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_beats <= '0;
    end else if (state == IDLE) begin
      returned_beats <= '0;
    end else if (beat_returned) begin
      returned_beats <= returned_beats + 8'd1;
    end
  end

  // Estimate the noise floor
  cir_noise_floor u_noise_floor (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (state == IDLE && acc_done),
    .beat_valid      (noise_beat),
    .beat_last       (noise_beat_last),
    .beat_data       (search_rd_data),
    .noise_taps      (cfg_noise_taps),
    .threshold_factor(cfg_threshold_factor),
    .threshold_valid (threshold_valid),
    .threshold       (threshold)
  );

  // Stop the fit and subtraction clock between searches
  // The gate is also open in reset, so that a two-state simulator that
  // starts with the reset already low still loads the reset values.
  logic fit_clk;
  logic fit_clock_enable;

  assign fit_clock_enable = searching || !rst_n;

  cir_clock_gate u_fit_clock_gate (
    .clk        (clk),
    .enable     (fit_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (fit_clk)
  );

  // Share the residual store
  // The scan, the fit, the copy and the subtraction make their requests
  // here, and the store registers them before the banks.
  logic             scan_read_enable;
  logic [5:0]       scan_read_address;
  logic             fit_read_enable;
  logic [5:0]       fit_read_address;
  logic [3:0]       subtract_write_enable;
  logic [3:0][5:0]  subtract_write_address;
  logic [3:0][63:0] subtract_write_data;
  logic [3:0][1:0]  subtract_write_tap_mask;
  logic             residual_read_enable;
  logic [5:0]       residual_read_address;
  logic [3:0]       residual_write_enable;
  logic [3:0][5:0]  residual_write_address;
  logic [3:0][63:0] residual_write_data;
  logic [3:0][1:0]  residual_write_tap_mask;
  logic [255:0]     residual_data;

  assign residual_read_enable  = scan_read_enable || fit_read_enable;
  assign residual_read_address = fit_read_enable ? fit_read_address : scan_read_address;
  assign residual_write_enable = copy_write_enable | subtract_write_enable;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (state == FETCH) begin
        residual_write_address[bank]  = copy_address;
        residual_write_data[bank]     = search_rd_data[64*(bank%2) +: 64];
        residual_write_tap_mask[bank] = 2'b11;
      end else begin
        residual_write_address[bank]  = subtract_write_address[bank];
        residual_write_data[bank]     = subtract_write_data[bank];
        residual_write_tap_mask[bank] = subtract_write_tap_mask[bank];
      end
    end
  end

  cir_residual_store u_residual_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (residual_read_enable),
    .read_address  (residual_read_address),
    .write_enable  (residual_write_enable),
    .write_address (residual_write_address),
    .write_data    (residual_write_data),
    .write_tap_mask(residual_write_tap_mask),
    .read_data     (residual_data)
  );

  // Scan for the leading edge
  // A rescan starts at the group of max(0, min(c, s) - 1), because no
  // earlier tap has changed and none crossed.
  logic [8:0]         crossing_tap;
  logic [8:0]         peak_tap;
  logic signed [10:0] fit_start_tap;
  logic signed [10:0] rescan_tap;
  logic [5:0]         rescan_group;

  assign scan_start       = (state == FETCH && fetch_complete) || (loop_end && !last_component);
  assign scan_start_group = (state == FETCH) ? 6'd0 : rescan_group;

  cir_edge_scan u_edge_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (scan_start),
    .start_group  (scan_start_group),
    .window_groups(window_groups),
    .threshold    (threshold),
    .read_enable  (scan_read_enable),
    .read_address (scan_read_address),
    .residual_data(residual_data),
    .done         (scan_done),
    .found        (scan_found),
    .crossing_tap (scan_crossing_tap),
    .peak_tap     (scan_peak_tap)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_tap  <= '0;
      peak_tap      <= '0;
      fit_start_tap <= '0;
    end else if (fit_begin) begin
      crossing_tap  <= scan_crossing_tap;
      peak_tap      <= scan_peak_tap;
      fit_start_tap <= signed'(peak_start);
    end
  end

  always_comb begin
    if (signed'({2'b0, crossing_tap}) < fit_start_tap) begin
      rescan_tap = signed'({2'b0, crossing_tap}) - 11'sd1;
    end else begin
      rescan_tap = fit_start_tap - 11'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rescan_group <= '0;
    end else if (state == LOOP) begin
      rescan_group <= rescan_tap[10] ? 6'd0 : rescan_tap[8:3];
    end
  end

  // Fit the template
  logic [2:0]   phase;
  logic         high_first;
  logic [255:0] early_frame;
  logic [15:0]  amplitude_i;
  logic [15:0]  amplitude_q;

  cir_template_fit u_template_fit (
    .clk           (fit_clk),
    .rst_n         (rst_n),
    .start         (fit_begin),
    .fit_start     (peak_start),
    .window_groups (window_groups),
    .template      (cfg_template),
    .gain          (cfg_gain),
    .read_enable   (fit_read_enable),
    .read_address  (fit_read_address),
    .residual_data (residual_data),
    .subtract_start(subtract_start),
    .phase         (phase),
    .high_first    (high_first),
    .early_frame   (early_frame),
    .amplitude_i   (amplitude_i),
    .amplitude_q   (amplitude_q)
  );

  // Subtract the template
  cir_subtract #(
    .SUB_TAPS(SUB_TAPS)
  ) u_subtract (
    .clk           (fit_clk),
    .rst_n         (rst_n),
    .start         (subtract_start),
    .fit_start     (fit_start_tap),
    .window_groups (window_groups),
    .template      (cfg_template),
    .phase         (phase),
    .high_first    (high_first),
    .early_frame   (early_frame),
    .residual_data (residual_data),
    .amplitude_i   (amplitude_i),
    .amplitude_q   (amplitude_q),
    .last_write    (subtract_last_write),
    .write_enable  (subtract_write_enable),
    .write_address (subtract_write_address),
    .write_data    (subtract_write_data),
    .write_tap_mask(subtract_write_tap_mask)
  );

  // Write the records
  // The first-path record is written when the first scan ends, and each
  // component record once its amplitude is known.
  logic        record_write;
  logic [63:0] record_data;
  logic [63:0] first_path_record;
  logic [63:0] component_record;
  logic [11:0] delay;

  assign delay = {peak_tap, phase};

  always_comb begin
    first_path_record        = '0;
    first_path_record[62]    = 1'b0;
    first_path_record[61]    = scan_found;
    first_path_record[46:27] = threshold;
    first_path_record[26:18] = cfg_window_start;
    first_path_record[17:9]  = scan_peak_tap;
    first_path_record[8:0]   = scan_crossing_tap;

    component_record         = '0;
    component_record[62]     = 1'b1;
    component_record[61]     = 1'b1;
    component_record[47:44]  = component_count[3:0];
    component_record[43:32]  = delay;
    component_record[31:16]  = amplitude_q;
    component_record[15:0]   = amplitude_i;
  end

  assign record_write = ((state == SCAN) && scan_done && first_scan) || amplitude_ready;
  assign record_data  = amplitude_ready ? component_record : first_path_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_ready <= 1'b0;
      component_count <= '0;
    end else begin
      amplitude_ready <= subtract_start && (state == LOOP);
      if (state == IDLE && acc_done) begin
        component_count <= '0;
      end else if (amplitude_ready) begin
        component_count <= component_count + 5'd1;
      end
    end
  end

  cir_report u_report (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (state == IDLE && acc_done),
    .record_write   (record_write),
    .record_data    (record_data),
    .search_end     (state == FINISH),
    .record_rd_index(record_rd_index),
    .record_rd_data (record_rd_data),
    .report_pending (report_pending),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready)
  );

  // Keep the results of the last search
  logic first_path_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_path_valid <= 1'b0;
    end else if (state == SCAN && scan_done && first_scan) begin
      first_path_valid <= scan_found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_threshold        <= '0;
      result_components       <= '0;
      result_first_path_valid <= 1'b0;
    end else if (state == FINISH) begin
      result_threshold        <= threshold;
      result_components       <= component_count;
      result_first_path_valid <= first_path_valid;
    end
  end

  // Count the loop cycles for the assertions
  // Cycle 0 is the first frame read. Nothing else reads the count, so
  // synthesis removes it.
  logic [3:0] loop_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycle <= '1;
    end else if (fit_begin) begin
      loop_cycle <= '0;
    end else if (loop_cycle != '1) begin
      loop_cycle <= loop_cycle + 4'd1;
    end
  end

  // Check the loop bound
  // A template write request made in loop cycle n reaches its bank in cycle
  // n+1, which makes the loop n+2 cycles long.
  assert property (@(posedge clk) disable iff (!rst_n)
    (subtract_write_enable == '0) || (int'(loop_cycle) + 2 <= LOOP_BOUND));

  // Check the residual port and the report port
  assert property (@(posedge clk) disable iff (!rst_n)
    !(residual_read_enable && (residual_write_enable != '0)));

  assert property (@(posedge clk) disable iff (!rst_n)
    report_valid || (report_data == '0));

endmodule
