// Template fit comparison bench
`timescale 1ns / 1ps

module fit_compare_tb;

  localparam realtime Half = 5ns;
  localparam int MaxReports = 20;

  // Shared inputs
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [10:0]  fit_start = '0;
  logic [6:0]   window_groups = 7'd1;
  logic [511:0] template = '0;
  logic [127:0] gain = '0;
  logic [255:0] residual_data;

  // Outputs of the frozen fit
  logic         frozen_read_enable;
  logic [5:0]   frozen_read_address;
  logic         frozen_subtract_start;
  logic [2:0]   frozen_phase;
  logic         frozen_high_first;
  logic [255:0] frozen_early_frame;
  logic [15:0]  frozen_amplitude_i;
  logic [15:0]  frozen_amplitude_q;

  // Outputs of the revised fit
  logic         revised_read_enable;
  logic [5:0]   revised_read_address;
  logic         revised_subtract_start;
  logic [2:0]   revised_phase;
  logic         revised_high_first;
  logic [255:0] revised_early_frame;
  logic [15:0]  revised_amplitude_i;
  logic [15:0]  revised_amplitude_q;

  cir_template_fit_frozen u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .fit_start     (fit_start),
    .window_groups (window_groups),
    .template      (template),
    .gain          (gain),
    .read_enable   (frozen_read_enable),
    .read_address  (frozen_read_address),
    .residual_data (residual_data),
    .subtract_start(frozen_subtract_start),
    .phase         (frozen_phase),
    .high_first    (frozen_high_first),
    .early_frame   (frozen_early_frame),
    .amplitude_i   (frozen_amplitude_i),
    .amplitude_q   (frozen_amplitude_q)
  );

  cir_template_fit u_revised (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .fit_start     (fit_start),
    .window_groups (window_groups),
    .template      (template),
    .gain          (gain),
    .read_enable   (revised_read_enable),
    .read_address  (revised_read_address),
    .residual_data (residual_data),
    .subtract_start(revised_subtract_start),
    .phase         (revised_phase),
    .high_first    (revised_high_first),
    .early_frame   (revised_early_frame),
    .amplitude_i   (revised_amplitude_i),
    .amplitude_q   (revised_amplitude_q)
  );

  always #Half clk = ~clk;

  // Residual store model
  // A read requested in cycle t reaches the banks in cycle t+1, and the
  // capture registers hold its words from cycle t+3 until the next read,
  // as in the residual store. The bench adds reads of its own between fits
  // to stand for the scan.
  logic [255:0] memory [64];
  logic         scan_read = 1'b0;
  logic [5:0]   scan_address = '0;
  logic         store_request;
  logic [5:0]   store_address;
  logic         store_accessed;
  logic [255:0] store_dout = '0;
  logic [255:0] store_capture;
  logic         drive_random = 1'b0;
  logic [255:0] random_residual = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_request  <= 1'b0;
      store_address  <= '0;
      store_accessed <= 1'b0;
      store_capture  <= '0;
    end else begin
      store_request  <= frozen_read_enable || scan_read;
      store_address  <= frozen_read_enable ? frozen_read_address : scan_address;
      store_accessed <= store_request;
      if (store_accessed) begin
        store_capture <= store_dout;
      end
    end
  end

  // Read the macro, which has no reset
  always @(posedge clk) begin
    if (rst_n && store_request) begin
      store_dout <= memory[store_address];
    end
  end

  assign residual_data = drive_random ? random_residual : store_capture;

  // Compare every output in every cycle
  int unsigned cycles = 0;
  int unsigned differences = 0;
  bit          checking = 1'b0;

  task automatic report_difference(input string name, input logic [255:0] frozen_value,
                                   input logic [255:0] revised_value);
    differences++;
    if (differences <= MaxReports) begin
      $error("fit_compare: cycle %0d, %s differs: frozen %0h, revised %0h", cycles, name, frozen_value,
             revised_value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if (revised_read_enable !== frozen_read_enable) begin
        report_difference("read_enable", 256'(frozen_read_enable), 256'(revised_read_enable));
      end
      if (revised_read_address !== frozen_read_address) begin
        report_difference("read_address", 256'(frozen_read_address), 256'(revised_read_address));
      end
      if (revised_subtract_start !== frozen_subtract_start) begin
        report_difference("subtract_start", 256'(frozen_subtract_start), 256'(revised_subtract_start));
      end
      if (revised_phase !== frozen_phase) begin
        report_difference("phase", 256'(frozen_phase), 256'(revised_phase));
      end
      if (revised_high_first !== frozen_high_first) begin
        report_difference("high_first", 256'(frozen_high_first), 256'(revised_high_first));
      end
      if (revised_early_frame !== frozen_early_frame) begin
        report_difference("early_frame", frozen_early_frame, revised_early_frame);
      end
      if (revised_amplitude_i !== frozen_amplitude_i) begin
        report_difference("amplitude_i", 256'(frozen_amplitude_i), 256'(revised_amplitude_i));
      end
      if (revised_amplitude_q !== frozen_amplitude_q) begin
        report_difference("amplitude_q", 256'(frozen_amplitude_q), 256'(revised_amplitude_q));
      end
    end
  end

  // Operand kinds
  typedef enum int {
    TapsRandom,
    TapsExtreme,
    TapsAllMinimum,
    TapsAllMaximum,
    TapsSmall,
    TapsZero,
    TapsMixed,
    TapsKinds
  } taps_kind_t;

  typedef enum int {
    CodesRandom,
    CodesExtreme,
    CodesAllMinimum,
    CodesSmall,
    CodesCopiedPhases,
    CodesNegatedPhases,
    CodesKinds
  } codes_kind_t;

  function automatic logic [15:0] draw_component(input taps_kind_t kind);
    case (kind)
      TapsRandom:     return 16'($urandom);
      TapsExtreme:    return ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
      TapsAllMinimum: return 16'h8000;
      TapsAllMaximum: return 16'h7fff;
      TapsSmall:      return 16'($signed($urandom_range(0, 4)) - 2);
      TapsZero:       return 16'h0000;
      default: begin
        case ($urandom_range(0, 5))
          0:       return 16'h8000;
          1:       return 16'h7fff;
          2:       return 16'h0000;
          3:       return 16'($signed($urandom_range(0, 2)) - 1);
          default: return 16'($urandom);
        endcase
      end
    endcase
  endfunction

  function automatic logic [255:0] draw_group(input taps_kind_t kind);
    logic [255:0] group;
    for (int bit_index = 0; bit_index < 256; bit_index += 16) begin
      group[bit_index +: 16] = draw_component(kind);
    end
    return group;
  endfunction

  function automatic logic [7:0] draw_code(input codes_kind_t kind);
    case (kind)
      CodesExtreme:    return ($urandom_range(0, 1) == 1) ? 8'h80 : 8'h7f;
      CodesAllMinimum: return 8'h80;
      CodesSmall:      return 8'($signed($urandom_range(0, 4)) - 2);
      default:         return 8'($urandom);
    endcase
  endfunction

  // Fill the template, copying or negating whole phases for ties
  function automatic logic [511:0] draw_template(input codes_kind_t kind);
    logic [511:0] codes;
    int           source;
    for (int index = 0; index < 64; index++) begin
      codes[8*index +: 8] = draw_code(kind);
    end
    if (kind == CodesCopiedPhases || kind == CodesNegatedPhases) begin
      for (int phase_index = 1; phase_index < 8; phase_index++) begin
        if ($urandom_range(0, 1) == 1) begin
          source = $urandom_range(0, phase_index - 1);
          for (int k = 0; k < 8; k++) begin
            logic signed [7:0] code;
            code = codes[64*source+8*k +: 8];
            if (kind == CodesNegatedPhases && code != -8'sd128) begin
              code = -code;
            end
            codes[64*phase_index+8*k +: 8] = code;
          end
        end
      end
    end
    return codes;
  endfunction

  function automatic logic [127:0] draw_gain();
    logic [127:0] gains;
    for (int phase_index = 0; phase_index < 8; phase_index++) begin
      case ($urandom_range(0, 5))
        0:       gains[16*phase_index +: 16] = 16'h0000;
        1:       gains[16*phase_index +: 16] = 16'h0001;
        2:       gains[16*phase_index +: 16] = 16'hffff;
        default: gains[16*phase_index +: 16] = 16'($urandom);
      endcase
    end
    return gains;
  endfunction

  // Expected result of a fit from the operands
  longint correlation_i [8];
  longint correlation_q [8];
  longint metric [8];

  function automatic longint magnitude_of(input longint value_i, input longint value_q);
    longint abs_i;
    longint abs_q;
    abs_i = (value_i < 0) ? -value_i : value_i;
    abs_q = (value_q < 0) ? -value_q : value_q;
    return (abs_i > abs_q) ? abs_i + (abs_q >>> 1) : abs_q + (abs_i >>> 1);
  endfunction

  function automatic logic [15:0] amplitude_of(input longint correlation, input longint gain_value);
    longint scaled;
    scaled = (correlation * gain_value + 65536) >>> 17;
    if (scaled > 32767) begin
      return 16'h7fff;
    end else if (scaled < -32768) begin
      return 16'h8000;
    end
    return 16'(scaled);
  endfunction

  // Count the operands and outcomes that the fits reached
  int unsigned fits = 0;
  int unsigned expectation_errors = 0;
  int unsigned tie_fits = 0;
  int unsigned resets = 0;
  int unsigned offset_fits [8];
  int unsigned edge_fits [4];
  bit          tie_pairs [8][8];

  // Run one fit as the search control starts it and check its result
  task automatic protocol_fit(input int peak, input int groups, input taps_kind_t taps_kind,
                              input codes_kind_t codes_kind, input bit stir_inputs);
    int          first_tap;
    int          window_taps;
    int          best;
    int          tied;
    logic [2:0]  expected_phase;
    logic [15:0] expected_i;
    logic [15:0] expected_q;
    logic [10:0] start_value;
    logic [6:0]  groups_value;

    // Load the operands
    for (int group = 0; group < 64; group++) begin
      memory[group] = draw_group(taps_kind);
    end
    template = draw_template(codes_kind);
    gain     = draw_gain();

    // Work out the expected choice and amplitude
    first_tap   = peak - 3;
    window_taps = 8 * groups;
    for (int q = 0; q < 8; q++) begin
      correlation_i[q] = 0;
      correlation_q[q] = 0;
      for (int k = 0; k < 8; k++) begin
        int tap;
        longint code;
        tap  = first_tap + k;
        code = longint'($signed(template[64*q+8*k +: 8]));
        if (tap >= 0 && tap < window_taps) begin
          correlation_i[q] += code * longint'($signed(memory[tap / 8][32*(tap % 8) +: 16]));
          correlation_q[q] += code * longint'($signed(memory[tap / 8][32*(tap % 8) + 16 +: 16]));
        end
      end
      metric[q] = magnitude_of(correlation_i[q], correlation_q[q]);
    end
    best = 0;
    for (int q = 1; q < 8; q++) begin
      if (metric[q] > metric[best]) begin
        best = q;
      end
    end
    tied = 0;
    for (int q = 0; q < 8; q++) begin
      if (q != best && metric[q] == metric[best]) begin
        tied++;
        tie_pairs[best][q] = 1'b1;
      end
    end
    expected_phase = 3'(best);
    expected_i     = amplitude_of(correlation_i[best], longint'(gain[16*best +: 16]));
    expected_q     = amplitude_of(correlation_q[best], longint'(gain[16*best +: 16]));

    // Start the fit
    start_value  = 11'(first_tap);
    groups_value = 7'(groups);
    @(posedge clk);
    #1;
    scan_read     = 1'b0;
    start         = 1'b1;
    fit_start     = start_value;
    window_groups = groups_value;

    // Step through the loop, checking the choice and the amplitude
    for (int cycle = 0; cycle <= 9; cycle++) begin
      @(posedge clk);
      #1;
      start = 1'b0;
      if (stir_inputs) begin
        fit_start     = 11'($urandom);
        window_groups = 7'($urandom);
      end
      @(negedge clk);
      if (cycle == 8 && (frozen_subtract_start !== 1'b1 || frozen_phase !== expected_phase)) begin
        expectation_errors++;
        $error("fit_compare: fit %0d, peak %0d, %0d groups: phase %0d in cycle 8, expected %0d (subtract_start %b)",
               fits, peak, groups, frozen_phase, expected_phase, frozen_subtract_start);
      end
      if (cycle == 9 && (frozen_amplitude_i !== expected_i || frozen_amplitude_q !== expected_q)) begin
        expectation_errors++;
        $error("fit_compare: fit %0d, peak %0d, %0d groups: amplitude %h %h, expected %h %h",
               fits, peak, groups, frozen_amplitude_i, frozen_amplitude_q, expected_i, expected_q);
      end
    end

    // Note what the fit reached
    fits++;
    offset_fits[first_tap & 7]++;
    edge_fits[{first_tap >= 0, first_tap + 8 < window_taps}]++;
    if (tied > 0) begin
      tie_fits++;
    end
  endtask

  // Idle between fits, with reads that stand for the scan
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      scan_read     = ($urandom_range(0, 2) == 0);
      scan_address  = 6'($urandom);
      fit_start     = 11'($urandom);
      window_groups = 7'($urandom);
      memory[$urandom_range(0, 63)] = draw_group(TapsMixed);
    end
    @(posedge clk);
    #1;
    scan_read = 1'b0;
  endtask

  // Draw a peak near either edge of the window or anywhere in it
  function automatic int draw_peak(input int groups);
    int window_taps;
    window_taps = 8 * groups;
    case ($urandom_range(0, 2))
      0:       return $urandom_range(0, (window_taps < 12 ? window_taps : 12) - 1);
      1:       return window_taps - 1 - $urandom_range(0, (window_taps < 12 ? window_taps : 12) - 1);
      default: return $urandom_range(0, window_taps - 1);
    endcase
  endfunction

  function automatic int draw_groups();
    case ($urandom_range(0, 5))
      0:       return 1;
      1:       return 2;
      2:       return 63;
      3:       return 64;
      default: return $urandom_range(1, 64);
    endcase
  endfunction

  // Drive every input at random, with starts at any time and short resets
  task automatic random_cycles(input int count);
    int reset_left;
    reset_left   = 0;
    drive_random = 1'b1;
    for (int cycle = 0; cycle < count; cycle++) begin
      @(posedge clk);
      #1;
      start = ($urandom_range(0, 5) == 0);
      case ($urandom_range(0, 3))
        0:       fit_start = 11'($urandom_range(0, 15)) - 11'd8;
        1:       fit_start = {2'b00, 9'($urandom_range(480, 511))} - 11'd3;
        default: fit_start = 11'($urandom);
      endcase
      window_groups = ($urandom_range(0, 1) == 0) ? 7'(draw_groups()) : 7'($urandom);
      if ($urandom_range(0, 7) == 0) begin
        template = draw_template(codes_kind_t'($urandom_range(0, CodesKinds - 1)));
      end
      if ($urandom_range(0, 7) == 0) begin
        gain = draw_gain();
      end
      if ($urandom_range(0, 1) == 0) begin
        random_residual = draw_group(taps_kind_t'($urandom_range(0, TapsKinds - 1)));
      end
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          #1;
          rst_n = 1'b1;
        end
      end else if ($urandom_range(0, 1999) == 0) begin
        #2;
        rst_n      = 1'b0;
        reset_left = $urandom_range(1, 3);
        resets++;
      end
      if (cycle % 250000 == 249999) begin
        $display("fit_compare: %0d random cycles, %0d differences", cycle + 1, differences);
      end
    end
    if (reset_left > 0) begin
      @(posedge clk);
      #2;
      rst_n = 1'b1;
    end
    drive_random = 1'b0;
    start        = 1'b0;
  endtask

  int unsigned seed = 1;
  int unsigned random_fits = 20000;
  int unsigned random_cycle_count = 1000000;
  int unsigned tie_pair_count;
  int unsigned missing_offsets;
  int unsigned missing_edges;
  int          sweep_groups [6] = '{1, 2, 3, 9, 63, 64};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fits=%d", random_fits));
    void'($value$plusargs("cycles=%d", random_cycle_count));
    void'($urandom(seed));
    for (int group = 0; group < 64; group++) begin
      memory[group] = '0;
    end
    $display("fit_compare: seed %0d, %0d random fits, %0d random cycles", seed, random_fits, random_cycle_count);

    // Leave reset
    checking = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // Sweep the starts near both window edges over every operand kind
    foreach (sweep_groups[index]) begin
      int groups;
      int window_taps;
      groups      = sweep_groups[index];
      window_taps = 8 * groups;
      for (int peak = 0; peak < window_taps; peak++) begin
        if (peak < 20 || peak >= window_taps - 20) begin
          protocol_fit(peak, groups, taps_kind_t'(peak % TapsKinds), codes_kind_t'((peak / TapsKinds) % CodesKinds),
                       1'b0);
          idle_cycles($urandom_range(0, 3));
        end
      end
    end
    $display("fit_compare: sweep done, %0d fits, %0d differences", fits, differences);

    // Fit random operands at random places
    for (int fit = 0; fit < random_fits; fit++) begin
      int groups;
      groups = draw_groups();
      protocol_fit(draw_peak(groups), groups, taps_kind_t'($urandom_range(0, TapsKinds - 1)),
                   codes_kind_t'($urandom_range(0, CodesKinds - 1)), $urandom_range(0, 1) == 1);
      idle_cycles($urandom_range(0, 4));
    end
    $display("fit_compare: random fits done, %0d fits, %0d ties for the best, %0d differences", fits, tie_fits,
             differences);

    // Drive the ports at random
    random_cycles(random_cycle_count);

    // Judge the run
    tie_pair_count = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        tie_pair_count += tie_pairs[first][second];
      end
    end
    missing_offsets = 0;
    foreach (offset_fits[offset]) begin
      missing_offsets += (offset_fits[offset] == 0);
    end
    // A start before the window always has group 0 as its high group, so
    // a fit with both groups outside cannot occur.
    missing_edges = 0;
    for (int index = 1; index < 4; index++) begin
      missing_edges += (edge_fits[index] == 0);
    end
    $display("fit_compare: %0d cycles compared, %0d fits, %0d ties for the best over %0d phase pairs, %0d resets",
             cycles, fits, tie_fits, tie_pair_count, resets);
    $display("fit_compare: fits by start offset 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", offset_fits[0], offset_fits[1],
             offset_fits[2], offset_fits[3], offset_fits[4], offset_fits[5], offset_fits[6], offset_fits[7]);
    $display("fit_compare: fits with the high group only, the low group only and both groups in the window: %0d %0d %0d",
             edge_fits[1], edge_fits[2], edge_fits[3]);
    if (differences == 0 && expectation_errors == 0 && fits > 0 && tie_pair_count == 28 && missing_offsets == 0
        && missing_edges == 0) begin
      $display("fit_compare: PASS, every output equal in every cycle");
    end else begin
      $display("fit_compare: FAIL, %0d differences, %0d wrong results, %0d tied phase pairs of 28, %0d offsets and %0d edge cases not reached",
               differences, expectation_errors, tie_pair_count, missing_offsets, missing_edges);
      $fatal(1, "fit_compare: FAIL");
    end
    $finish;
  end

endmodule
