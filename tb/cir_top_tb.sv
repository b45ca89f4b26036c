// Top-level testbench of cir_top

`timescale 1ns/1ps

module cir_top_tb;

  import cir_tb_pkg::*;

  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int REPORT_TIMEOUT_CYCLES = 4000;
  localparam int LATENCY_LIMIT = 1100;
  localparam real CORE_RESET_NS = 80.0;
  localparam real CORR_RESET_NS = 40.0;
  localparam real APB_RESET_NS = 80.0;

  // Clocks
  logic core_clk = 1'b0;
  logic corr_clk = 1'b0;
  logic apb_pclk = 1'b0;
  int core_high_ps = 3649;
  int core_low_ps = 3650;
  int corr_high_ps = 4006;
  int corr_low_ps = 4006;
  int apb_high_ps = 10000;
  int apb_low_ps = 10000;
  realtime core_rise = 0.0;
  realtime corr_rise = 0.0;
  realtime apb_rise = 0.0;
  longint core_cycle = 0;

  // Ports
  logic        core_rst_n = 1'b1;
  logic        corr_rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        corr_valid = 1'b0;
  logic [79:0] corr_data = '0;
  logic [95:0] pass_in = '0;
  logic [95:0] pass_out;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cir_top dut (
    .core_clk     (core_clk),
    .corr_clk     (corr_clk),
    .apb_pclk     (apb_pclk),
    .core_rst_n   (core_rst_n),
    .corr_rst_n   (corr_rst_n),
    .apb_presetn  (apb_presetn),
    .corr_valid   (corr_valid),
    .corr_data    (corr_data),
    .pass_in      (pass_in),
    .pass_out     (pass_out),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Checkers
  logic checks_on = 1'b0;
  int pass_errors;
  int report_errors;
  int apb_errors;

  cir_pass_checker u_pass_checker (
    .corr_clk   (corr_clk),
    .corr_rst_n (corr_rst_n),
    .enable     (checks_on),
    .pass_in    (pass_in),
    .pass_out   (pass_out),
    .errors     (pass_errors)
  );

  cir_report_checker u_report_checker (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .enable       (checks_on),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .errors       (report_errors)
  );

  cir_apb_checker u_apb_checker (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .enable      (checks_on),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .errors      (apb_errors)
  );

  // Run state
  string test_name = "";
  int error_count = 0;
  int seed = 1;

  function automatic void fail(string message);
    error_count++;
    $display("%t %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s: %s", test_name, message);
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  // Clock generation

  initial begin : core_clock
    real period_ns;
    int period_ps;
    period_ns = 7.299;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin : corr_clock
    #2.1;
    forever begin
      corr_clk = 1'b1;
      #(corr_high_ps / 1000.0);
      corr_clk = 1'b0;
      #(corr_low_ps / 1000.0);
    end
  end

  initial begin : apb_clock
    #4.7;
    forever begin
      apb_pclk = 1'b1;
      #(apb_high_ps / 1000.0);
      apb_pclk = 1'b0;
      #(apb_low_ps / 1000.0);
    end
  end

  always @(posedge corr_clk)
    corr_rise = $realtime;

  always @(posedge apb_pclk)
    apb_rise = $realtime;

  function automatic realtime core_period();
    return (core_high_ps + core_low_ps) / 1000.0;
  endfunction

  function automatic realtime corr_period();
    return (corr_high_ps + corr_low_ps) / 1000.0;
  endfunction

  function automatic realtime apb_period();
    return (apb_high_ps + apb_low_ps) / 1000.0;
  endfunction

  // True when a rising edge of any clock is within 30 ps of now
  function automatic bit near_clock_edge();
    realtime now;
    now = $realtime;
    if (now - core_rise < 0.03 || core_rise + core_period() - now < 0.03)
      return 1'b1;
    if (now - corr_rise < 0.03 || corr_rise + corr_period() - now < 0.03)
      return 1'b1;
    if (now - apb_rise < 0.03 || apb_rise + apb_period() - now < 0.03)
      return 1'b1;
    return 1'b0;
  endfunction

  // Move a reset edge off the clock edges, so that its cycle is defined
  task automatic step_off_edges();
    while (near_clock_edge())
      #0.05;
  endtask

  // Free-running stimulus

  always @(negedge corr_clk)
    pass_in <= {$urandom, $urandom, $urandom};

  always @(negedge core_clk)
    scan_in <= 16'($urandom);

  // Report port

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode = READY_HIGH;

  logic [63:0] records_taken [$];
  longint records_taken_cycle [$];

  always @(negedge core_clk)
    case (ready_mode)
      READY_HIGH: report_ready <= 1'b1;
      READY_LOW: report_ready <= 1'b0;
      default: report_ready <= ($urandom_range(0, 3) != 0);
    endcase

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_rise = $realtime;
    if (checks_on && core_rst_n && report_valid === 1'b1 && report_ready === 1'b1) begin
      records_taken.push_back(report_data);
      records_taken_cycle.push_back(core_cycle);
    end
  end

  // APB master

  int apb_wait_cycles = 0;

  // Decoy write that the master drives while it is in reset
  bit          apb_decoy_on = 1'b0;
  logic [11:0] apb_decoy_addr = '0;
  logic [31:0] apb_decoy_data = '0;

  // An APB master in reset drops its request at once, and may drive anything else
  always @(negedge apb_presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_decoy_on) begin
      apb_pwrite = 1'b1;
      apb_paddr = apb_decoy_addr;
      apb_pwdata = apb_decoy_data;
    end
  end

  bit apb_busy = 1'b0;
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_response_rdata = '0;
  bit apb_response_error = 1'b0;
  bit apb_response_aborted = 1'b0;
  realtime apb_start_time = 0.0;

  // Callers queue for the one master process
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    while (apb_busy)
      @(posedge apb_pclk);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_rdata;
    error = apb_response_error;
    aborted = apb_response_aborted;
    apb_busy = 1'b0;
  endtask

  initial begin : apb_master
    logic [31:0] rdata;
    bit error;
    bit aborted;
    forever begin
      wait (apb_request);
      rdata = '0;
      error = 1'b0;
      aborted = 1'b0;
      apb_wait_cycles = 0;

      // Setup phase
      @(negedge apb_pclk);
      apb_psel = apb_presetn;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_write ? apb_request_wdata : $urandom;
      @(posedge apb_pclk);
      apb_start_time = $realtime;
      aborted = !apb_presetn || !apb_psel;

      // Access phase
      if (!aborted) begin
        @(negedge apb_pclk);
        aborted = !apb_presetn;
      end
      if (!aborted) begin
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_pclk);
          if (!apb_presetn || !apb_psel) begin
            aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            rdata = apb_prdata;
            error = apb_pslverr;
            break;
          end
          apb_wait_cycles++;
          if (apb_wait_cycles > APB_TIMEOUT_CYCLES) begin
            fail($sformatf("APB transfer at %h not answered", apb_request_addr));
            break;
          end
        end
      end

      // Idle, with the address and data moving
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      if (apb_decoy_on && !apb_presetn) begin
        apb_pwrite = 1'b1;
        apb_paddr = apb_decoy_addr;
        apb_pwdata = apb_decoy_data;
      end
      apb_response_rdata = rdata;
      apb_response_error = error;
      apb_response_aborted = aborted;
      apb_request = 1'b0;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1'b1, addr, data, rdata, error, aborted);
    if (aborted)
      fail($sformatf("write %h cut by APB reset", addr));
    else if (error !== expect_error)
      fail($sformatf("write %h = %h: pslverr %0d, expected %0d", addr, data, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_transfer(1'b0, addr, 32'd0, data, error, aborted);
    if (aborted)
      fail($sformatf("read %h cut by APB reset", addr));
    else if (error !== expect_error)
      fail($sformatf("read %h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, data & mask, expected & mask));
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // Register model

  logic [31:0] setting_model [SETTING_COUNT];
  logic [7:0]  template_model [64];
  logic [15:0] gain_model [8];
  logic [63:0] record_model [17];
  logic [31:0] irq_enable_model;
  logic [19:0] threshold_model;
  int          components_model;
  bit          first_path_model;
  int          readout_slot_model;

  function automatic void model_core_reset();
    for (int i = 0; i < SETTING_COUNT; i++)
      setting_model[i] = SETTING_RESET[i];
    for (int i = 0; i < 64; i++)
      template_model[i] = '0;
    for (int i = 0; i < 8; i++)
      gain_model[i] = '0;
    for (int i = 0; i < 17; i++)
      record_model[i] = '0;
    irq_enable_model = '0;
    threshold_model = '0;
    components_model = 0;
    first_path_model = 1'b0;
    readout_slot_model = 1;
  endfunction

  function automatic logic [31:0] status_expected(bit armed, bit searching, bit pending,
                                                  bit done, bit arm_error, bit aborted);
    logic [31:0] status;
    status = '0;
    status[ST_ARMED] = armed;
    status[ST_SEARCHING] = searching;
    status[ST_REPORT_PENDING] = pending;
    status[ST_BUSY] = armed || searching || pending;
    status[ST_DONE] = done;
    status[ST_ARM_ERROR] = arm_error;
    status[ST_ABORTED] = aborted;
    status[ST_READOUT_SLOT] = readout_slot_model[0];
    status[20:16] = 5'(components_model);
    status[ST_FIRST_PATH] = first_path_model;
    return status;
  endfunction

  task automatic write_setting(int index, logic [31:0] value, bit locked = 1'b0);
    reg_write(SETTING_ADDR[index], value, locked);
    if (!locked)
      setting_model[index] = value & SETTING_MASK[index];
  endtask

  task automatic check_settings(string what);
    for (int i = 0; i < SETTING_COUNT; i++)
      reg_expect(SETTING_ADDR[i], setting_model[i], $sformatf("%s setting %0d", what, i));
  endtask

  // Read back every register that a core reset returns to its reset value
  task automatic check_reset_values(string what);
    model_core_reset();
    reg_expect(ADDR_ID, ID_VALUE, {what, " ID"});
    reg_expect(ADDR_STATUS, STATUS_RESET, {what, " STATUS"});
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, {what, " IRQ_ENABLE"});
    reg_expect(ADDR_CONTROL, 32'd0, {what, " CONTROL"});
    check_settings(what);
    reg_expect(ADDR_THRESHOLD, 32'd0, {what, " THRESHOLD"});
    for (int i = 0; i < 64; i++)
      reg_expect(ADDR_TEMPLATE + 12'(4 * i), 32'd0, $sformatf("%s TEMPLATE %0d", what, i));
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_GAIN + 12'(4 * i), 32'd0, $sformatf("%s GAIN %0d", what, i));
    for (int i = 0; i < 34; i++)
      reg_expect(ADDR_RECORD + 12'(4 * i), 32'd0, $sformatf("%s RECORD word %0d", what, i));
  endtask

  task automatic check_records_registers(string what);
    for (int i = 0; i < 17; i++) begin
      reg_expect(ADDR_RECORD + 12'(8 * i), record_model[i][31:0], $sformatf("%s RECORD %0d low", what, i));
      reg_expect(ADDR_RECORD + 12'(8 * i + 4), record_model[i][63:32], $sformatf("%s RECORD %0d high", what, i));
    end
  endtask

  task automatic clear_flags();
    reg_write(ADDR_STATUS, STATUS_FLAGS);
  endtask

  // irq follows STATUS and IRQ_ENABLE within five APB cycles
  task automatic check_irq(string what);
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] enable;
    bit expected;
    reg_read(ADDR_IRQ_ENABLE, enable);
    reg_read(ADDR_STATUS, status);
    apb_idle(6);
    expected = irq_expected(status, enable);
    if (irq !== expected)
      fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", what, irq, status, enable));
    reg_read(ADDR_STATUS, status_after);
    if ((status_after & STATUS_FLAGS) !== (status & STATUS_FLAGS))
      note($sformatf("%s: STATUS flags moved during the irq check", what));
  endtask

  // Test cases

  logic [31:0] case_mem [CASE_WORDS];
  logic [31:0] previous_mem [CASE_WORDS];
  string case_name = "";

  task automatic load_case(string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      previous_mem[i] = case_mem[i];
      case_mem[i] = '0;
    end
    case_name = name;
    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
    if (case_mem[0] !== CASE_TAG) begin
      fail($sformatf("case file tests/cases/%s.hex missing or not in the case format", name));
      $finish;
    end
  endtask

  // A case read ahead, whose settings can be written while the current report is held
  logic [31:0] next_mem [CASE_WORDS];

  task automatic read_next_case(string name);
    $readmemh({"tests/cases/", name, ".hex"}, next_mem);
    if (next_mem[0] !== CASE_TAG) begin
      fail($sformatf("case file tests/cases/%s.hex missing or not in the case format", name));
      $finish;
    end
  endtask

  function automatic int case_word(int index);
    return int'(case_mem[index]);
  endfunction

  function automatic int symbol_taps();
    return case_word(CW_SYMBOL_TAPS);
  endfunction

  function automatic int beats_needed();
    return case_word(CW_SYMBOL_COUNT) * case_word(CW_SYMBOL_TAPS) / 4;
  endfunction

  function automatic logic [63:0] case_record(int index);
    return {case_mem[CW_RECORD + 2 * index + 1], case_mem[CW_RECORD + 2 * index]};
  endfunction

  function automatic logic [31:0] setup_word(bit ahead, int index);
    return ahead ? next_mem[index] : case_mem[index];
  endfunction

  // Write the settings, template and gains of the loaded case, or of the one read ahead
  task automatic configure_case(bit ahead = 1'b0);
    for (int i = 0; i < SETTING_COUNT; i++)
      write_setting(i, setup_word(ahead, 1 + i));
    for (int i = 0; i < 64; i++) begin
      reg_write(ADDR_TEMPLATE + 12'(4 * i), setup_word(ahead, CW_TEMPLATE + i));
      template_model[i] = setup_word(ahead, CW_TEMPLATE + i)[7:0];
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_GAIN + 12'(4 * i), setup_word(ahead, CW_GAIN + i));
      gain_model[i] = setup_word(ahead, CW_GAIN + i)[15:0];
    end
  endtask

  // Write CONTROL.ARM and check the outcome
  task automatic arm(bit expect_accept);
    reg_write(ADDR_CONTROL, 32'd1, !expect_accept);
  endtask

  // Correlator driver

  logic [31:0] noise_state = '0;
  int drive_index = -1;
  int drive_total = 0;
  bit burst_running = 1'b0;
  realtime first_beat_time = 0.0;
  realtime last_beat_time = 0.0;
  longint last_beat_core_cycle = 0;
  int beats_offered = 0;

  function automatic logic [79:0] case_beat(int beat);
    logic [79:0] data;
    int quarter;
    int tap;
    logic [31:0] signal;
    quarter = symbol_taps() / 4;
    for (int j = 0; j < 4; j++) begin
      tap = 4 * (beat % quarter) + j;
      signal = case_mem[CW_SIGNAL + tap];
      data[20 * j +: 10] = clamp10(signed10(signal[9:0]) + noise_next(noise_state, case_word(CW_AMPLITUDE)));
      data[20 * j + 10 +: 10] = clamp10(signed10(signal[25:16]) + noise_next(noise_state, case_word(CW_AMPLITUDE)));
    end
    return data;
  endfunction

  // Time stamps of the first and last beat of the accumulation at the port
  always @(posedge corr_clk)
    if (corr_valid && drive_index >= 0) begin
      beats_offered++;
      if (drive_index == 0)
        first_beat_time = $realtime;
      if (drive_index == drive_total - 1) begin
        last_beat_time = $realtime;
        last_beat_core_cycle = core_cycle;
      end
    end

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge corr_clk);
      corr_valid = 1'b0;
      corr_data = 80'({$urandom, $urandom, $urandom});
      drive_index = -1;
    end
  endtask

  task automatic drive_garbage(int beats);
    repeat (beats) begin
      @(negedge corr_clk);
      corr_valid = 1'b1;
      corr_data = 80'({$urandom, $urandom, $urandom});
      drive_index = -1;
    end
  endtask

  // Drive the beats of the loaded case, with gaps of corr_valid in gap_percent of the cycles
  task automatic drive_case_beats(int first, int count, int gap_percent = 0);
    for (int beat = first; beat < first + count; beat++) begin
      while (gap_percent > 0 && beat > first && $urandom_range(0, 99) < gap_percent) begin
        @(negedge corr_clk);
        corr_valid = 1'b0;
        corr_data = 80'({$urandom, $urandom, $urandom});
        drive_index = -1;
      end
      @(negedge corr_clk);
      corr_valid = 1'b1;
      corr_data = case_beat(beat);
      drive_index = beat;
    end
  endtask

  // The whole accumulation, after at least one idle cycle
  task automatic drive_case(int gap_percent = 0, int trailing = 0);
    burst_running = 1'b1;
    noise_state = case_mem[CW_SEED];
    drive_total = beats_needed();
    beats_offered = 0;
    drive_idle(1);
    drive_case_beats(0, drive_total, gap_percent);
    drive_garbage(trailing);
    drive_idle(1);
    burst_running = 1'b0;
  endtask

  // Wait until the correlator side has seen an arm that just completed
  task automatic wait_arm_seen();
    repeat (6) @(posedge corr_clk);
    repeat (4) @(posedge core_clk);
  endtask

  // Measurement

  int measured_cycles = 0;
  int extra_beats = 0;

  // Wait for the LAST record of a search and return the records taken since first_index
  task automatic collect_report(int first_index, output logic [63:0] records [$]);
    int waited;
    bit last_seen;
    records.delete();
    waited = 0;
    last_seen = 1'b0;
    while (!last_seen) begin
      @(posedge core_clk);
      #0.01;
      while (records_taken.size() > first_index + records.size()) begin
        records.push_back(records_taken[first_index + records.size()]);
        if (record_last(records[$]))
          last_seen = 1'b1;
      end
      waited++;
      if (waited > REPORT_TIMEOUT_CYCLES) begin
        fail($sformatf("case %s: no LAST record after %0d core cycles", case_name, waited));
        return;
      end
    end
    measured_cycles = int'(records_taken_cycle[first_index + records.size() - 1] - last_beat_core_cycle);
  endtask

  // ARMED must clear after the last beat; count beats that had to be added
  task automatic confirm_accumulation_end();
    logic [31:0] status;
    extra_beats = 0;
    repeat (30) @(posedge core_clk);
    reg_read(ADDR_STATUS, status);
    while (status[ST_ARMED] && extra_beats < 64) begin
      drive_garbage(1);
      drive_idle(1);
      extra_beats++;
      repeat (30) @(posedge core_clk);
      reg_read(ADDR_STATUS, status);
    end
    if (extra_beats != 0)
      fail($sformatf("case %s: the accumulation needed %0d beats more than offered", case_name, extra_beats));
  endtask

  function automatic void compare_records(logic [63:0] records [$], string what);
    int expected;
    expected = case_word(CW_RECORDS);
    if (records.size() != expected)
      fail($sformatf("%s: %0d records, expected %0d", what, records.size(), expected));
    for (int i = 0; i < records.size() && i < expected; i++)
      if (records[i] !== case_record(i))
        fail($sformatf("%s: record %0d is %s, expected %s", what, i, record_text(records[i]),
                       record_text(case_record(i))));
  endfunction

  // Update the model once a search has ended and its records are all taken
  function automatic void model_search_done();
    for (int i = 0; i < case_word(CW_RECORDS); i++)
      record_model[i] = case_record(i);
    threshold_model = case_mem[CW_THRESHOLD][19:0];
    components_model = case_word(CW_COMPONENTS);
    first_path_model = case_mem[CW_FIRST_PATH][0];
  endfunction

  // Compare taps of the readout slot with the expected CIR of the case or the one before
  task automatic check_cir(bit previous, int taps, int samples, string what);
    int tap;
    logic [31:0] data;
    logic [31:0] expected;
    for (int i = 0; i < samples && i < 512; i++) begin
      if (samples >= taps) begin
        if (i >= taps)
          break;
        tap = i;
      end else if (i == 0)
        tap = 0;
      else if (i == 1)
        tap = taps - 1;
      else
        tap = $urandom_range(0, taps - 1);
      reg_read(ADDR_CIR + 12'(4 * tap), data);
      expected = previous ? previous_mem[CW_CIR + tap] : case_mem[CW_CIR + tap];
      if (data !== expected)
        fail($sformatf("%s: CIR tap %0d reads %h, expected %h", what, tap, data, expected));
    end
  endtask

  // Results of a finished search in the registers
  task automatic check_search_registers(string what, int cir_samples, bit light = 1'b0);
    logic [31:0] drop_count;
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 1, 0, 0), {what, " STATUS"}, ~STATUS_FLAGS | (1 << ST_DONE));
    reg_expect(ADDR_THRESHOLD, {12'd0, threshold_model}, {what, " THRESHOLD"});
    if (!light)
      check_records_registers(what);
    check_cir(1'b0, symbol_taps(), cir_samples, what);
    reg_read(ADDR_DROP_COUNT, drop_count);
    if (drop_count !== 32'd0)
      fail($sformatf("%s: DROP_COUNT %0d", what, drop_count));
  endtask

  // DONE is set before the last record goes, so irq follows within five APB cycles
  task automatic check_irq_done();
    apb_idle(5);
    if (irq_enable_model[0] && irq !== 1'b1)
      fail("irq not raised five APB cycles after the last record");
  endtask

  // Load, configure and arm a case
  task automatic prepare_case(string name, bit configure = 1'b1);
    load_case(name);
    if (configure)
      configure_case();
    clear_flags();
    if (!case_mem[CW_ACCEPTED][0]) begin
      arm(1'b0);
      reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 1, 0), {name, " refused arm STATUS"});
      clear_flags();
      return;
    end
    arm(1'b1);
    reg_expect(ADDR_STATUS, status_expected(1, 0, 0, 0, 0, 0), {name, " armed STATUS"});
  endtask

  int case_first_record = 0;
  int case_trailing = 0;

  // Start the burst of an armed case in the background
  task automatic start_burst(int gap_percent = 0, int trailing = 0, int ready = READY_HIGH);
    case_first_record = records_taken.size();
    case_trailing = trailing;
    ready_mode = ready;
    wait_arm_seen();
    burst_running = 1'b1;
    fork
      drive_case(gap_percent, trailing);
    join_none
    wait (drive_index >= 0 || !burst_running);
  endtask

  task automatic wait_burst_end();
    wait (!burst_running);
  endtask

  task automatic wait_half_burst();
    int half;
    half = beats_needed() / 2;
    wait (beats_offered >= half);
  endtask

  // Collect the report of a started case and check every result
  task automatic finish_case(int cir_samples = 24, bit light = 1'b0);
    logic [63:0] records [$];
    wait_burst_end();
    readout_slot_model = 1 - readout_slot_model;
    if (case_trailing == 0)
      confirm_accumulation_end();
    collect_report(case_first_record, records);
    ready_mode = READY_HIGH;
    check_irq_done();
    compare_records(records, {"case ", case_name});
    model_search_done();
    check_search_registers({"case ", case_name}, cir_samples, light);
    note($sformatf("case %s ... %0d records ok, threshold %0d, latency %0d cycles", case_name,
                   records.size(), threshold_model, measured_cycles));
  endtask

  // One whole measurement
  task automatic run_case(string name, int gap_percent = 0, int trailing = 0, int ready = READY_HIGH,
                          int cir_samples = 24, bit configure = 1'b1, bit light = 1'b0);
    prepare_case(name, configure);
    if (!case_mem[CW_ACCEPTED][0]) begin
      note($sformatf("case %s ... arm refused as expected", name));
      return;
    end
    start_burst(gap_percent, trailing, ready);
    finish_case(cir_samples, light);
  endtask

  // Resets

  task automatic pulse_core_reset(real length_ns = CORE_RESET_NS);
    step_off_edges();
    core_rst_n = 1'b0;
    #(length_ns);
    step_off_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_corr_reset(real length_ns = CORR_RESET_NS);
    step_off_edges();
    corr_rst_n = 1'b0;
    #(length_ns);
    step_off_edges();
    corr_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns = APB_RESET_NS);
    step_off_edges();
    apb_presetn = 1'b0;
    #(length_ns);
    step_off_edges();
    apb_presetn = 1'b1;
  endtask

  // All three at their minimum lengths
  task automatic pulse_all_resets();
    step_off_edges();
    core_rst_n = 1'b0;
    corr_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(CORR_RESET_NS);
    step_off_edges();
    corr_rst_n = 1'b1;
    #(CORE_RESET_NS - CORR_RESET_NS);
    step_off_edges();
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  // Poll until the APB bridge carries transfers out after a core reset
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, aborted);
      tries++;
      if (tries > 20) begin
        fail("APB still answers with pslverr long after the core reset");
        return;
      end
    end while (error || aborted);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h after reset", data));
  endtask

  // Power-up: every reset at its minimum length from the random start state
  task automatic initial_reset();
    #0.5;
    checks_on = 1'b0;
    pulse_all_resets();
    checks_on = 1'b1;
    model_core_reset();
    wait_core_ready();
  endtask

  // Common test steps

  int records_at_reset = 0;
  bit garbage_on = 1'b0;
  bit garbage_running = 1'b0;

  // A burst of beats that runs until garbage_on is cleared
  task automatic start_garbage();
    garbage_on = 1'b1;
    garbage_running = 1'b1;
    fork
      begin
        while (garbage_on)
          drive_garbage(1);
        garbage_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_garbage();
    garbage_on = 1'b0;
    wait (!garbage_running);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Poll STATUS until the search has ended
  task automatic wait_search_end(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail({what, ": the search does not end"});
        return;
      end
    end while (status[ST_ARMED] || status[ST_SEARCHING]);
  endtask

  task automatic expect_no_records_since(int count, string what);
    if (records_taken.size() != count)
      fail($sformatf("%s: %0d records taken, none expected", what, records_taken.size() - count));
  endtask

  // Take the results of a search whose records are not known beforehand
  task automatic model_from_records(logic [63:0] records [$]);
    for (int i = 0; i < records.size() && i < 17; i++)
      record_model[i] = records[i];
    threshold_model = records[0][46:27];
    components_model = records.size() - 1;
    first_path_model = records[0][61];
  endtask

  // Protocol of a report whose contents are not known beforehand
  function automatic void check_record_sequence(logic [63:0] records [$], string what);
    if (records.size() < 1 || records.size() > 17) begin
      fail($sformatf("%s: %0d records", what, records.size()));
      return;
    end
    if (records[0][62] || records[0][26:18] !== 9'(setting_model[3]))
      fail({what, ": first record is not a first-path record of this window"});
    for (int i = 0; i < records.size(); i++) begin
      if (records[i][63] !== (i == records.size() - 1))
        fail($sformatf("%s: LAST wrong on record %0d", what, i));
      if (i > 0 && (!records[i][62] || !records[i][61] || records[i][47:44] !== 4'(i - 1)))
        fail($sformatf("%s: record %0d is %s", what, i, record_text(records[i])));
    end
  endfunction

  // Workload

  task automatic test_workload();
    logic [31:0] drop_count;
    real msps;
    int dropped;

    check_reset_values("after reset");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after reset");

    // Full rate, report_ready high
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    irq_enable_model = 1;
    prepare_case("workload");
    if (case_word(CW_WINDOW_TAPS) != 256 || case_word(CW_RECORDS) != 17)
      fail("the workload case must have a 256-tap window and 16 components");
    start_burst();
    finish_case(symbol_taps());

    // Figures
    reg_read(ADDR_DROP_COUNT, drop_count);
    dropped = extra_beats > int'(drop_count) ? extra_beats : int'(drop_count);
    msps = 4.0 * (beats_needed() - 1 - dropped) * 1000.0 / (last_beat_time - first_beat_time);
    note($sformatf("%0d beats from %t to %t", beats_needed(), first_beat_time, last_beat_time));
    $display("FIGURE input_msps %0.2f", msps);
    $display("FIGURE dropped_beats %0d", dropped);
    $display("FIGURE report_cycles %0d", measured_cycles);

    // Interrupt on DONE, then cleared
    check_irq("workload done");
    clear_flags();
    apb_idle(5);
    if (irq !== 1'b0)
      fail("irq still high five APB cycles after DONE was cleared");
    check_irq("workload flags cleared");
  endtask

  // Configurations

  task automatic test_configs();
    string names [12];
    int gap;
    int trailing;
    int ready;
    names = '{"sym496", "sym_min", "preshift7", "saturate", "window_wrap", "noise_wrap",
              "odd_even", "r6_early_crossing", "noise256", "ties", "subtract_low", "subtract_high"};
    foreach (names[i]) begin
      gap = (i % 2 == 1) ? 10 : 0;
      trailing = (i % 3 == 0) ? 6 : 0;
      ready = (i % 2 == 0) ? READY_RANDOM : READY_HIGH;
      irq_enable_model = $urandom_range(0, 3);
      reg_write(ADDR_IRQ_ENABLE, irq_enable_model);
      run_case(names[i], gap, trailing, ready, 24);
      check_irq(names[i]);
    end
  endtask

  task automatic test_long();
    run_case("long_rounding", 0, 0, READY_HIGH, 508);
  endtask

  // Window edges

  task automatic test_edges();
    logic [63:0] record;

    // The edge cases follow a longer window, whose residual stays in the store
    run_case("long_window", 0, 0, READY_HIGH, 16);
    run_case("edge_low", 0, 0, READY_RANDOM, 16);
    run_case("edge_high", 0, 0, READY_HIGH, 16);

    // One invalid record with LAST, then the next arm is accepted
    run_case("no_crossing", 0, 0, READY_HIGH, 8);
    record = records_taken[$];
    if (case_word(CW_RECORDS) != 1 || record[61] || !record[63] || record[17:0] !== '0)
      fail($sformatf("no_crossing: last record %s", record_text(record)));
    run_case("sym_min", 0, 0, READY_HIGH, 8);
  endtask

  // Arming

  task automatic write_arm_settings(int taps, int count, int start, int window, int noise);
    write_setting(0, taps);
    write_setting(1, count);
    write_setting(3, start);
    write_setting(4, window);
    write_setting(5, noise);
  endtask

  task automatic refuse_arm(string what, int taps, int count, int start, int window, int noise);
    write_arm_settings(taps, count, start, window, noise);
    clear_flags();
    arm(1'b0);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 1, 0), {what, ": STATUS"});
    check_settings(what);
    note($sformatf("arm refused: %s", what));
  endtask

  // An accepted arm, ended by a correlator reset before its burst
  task automatic accept_arm(string what, int taps, int count, int start, int window, int noise);
    write_arm_settings(taps, count, start, window, noise);
    clear_flags();
    arm(1'b1);
    reg_expect(ADDR_STATUS, status_expected(1, 0, 0, 0, 0, 0), {what, ": STATUS"});
    pulse_corr_reset();
    wait_core_cycles(10);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 0, 1), {what, ": STATUS after abort"});
    clear_flags();
    note($sformatf("arm accepted: %s", what));
  endtask

  // While a measurement runs: arm refused, locked writes refused and values kept
  task automatic locked_checks(string what);
    logic [31:0] status;
    reg_write(ADDR_CONTROL, 32'd1, 1'b1);
    reg_read(ADDR_STATUS, status);
    if (!status[ST_ARM_ERROR] || !status[ST_BUSY])
      fail($sformatf("%s: STATUS %h after a refused arm", what, status));
    write_setting(0, 32'd400, 1'b1);
    write_setting(6, 32'd17, 1'b1);
    reg_write(ADDR_TEMPLATE + 12'(4 * 9), {24'd0, ~template_model[9]}, 1'b1);
    reg_write(ADDR_GAIN + 12'(4 * 5), {16'd0, ~gain_model[5]}, 1'b1);
    reg_expect(ADDR_SYMBOL_TAPS, setting_model[0], {what, ": SYMBOL_TAPS"});
    reg_expect(ADDR_THRESHOLD_FACTOR, setting_model[6], {what, ": THRESHOLD_FACTOR"});
    reg_expect(ADDR_TEMPLATE + 12'(4 * 9), {24'd0, template_model[9]}, {what, ": TEMPLATE 9"});
    reg_expect(ADDR_GAIN + 12'(4 * 5), {16'd0, gain_model[5]}, {what, ": GAIN 5"});
    reg_write(ADDR_IRQ_ENABLE, 32'd2);
    reg_expect(ADDR_IRQ_ENABLE, 32'd2, {what, ": IRQ_ENABLE"});
    irq_enable_model = 2;
    reg_write(ADDR_STATUS, 32'd1 << ST_ARM_ERROR);
    note($sformatf("%s ... arm and locked writes refused", what));
  endtask

  task automatic test_arming();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] records [$];
    bit error;
    bit aborted;
    int tries;

    // Each rule alone
    load_case("workload");
    configure_case();
    refuse_arm("SYMBOL_TAPS not a multiple of 4", 402, 4, 0, 256, 64);
    refuse_arm("SYMBOL_TAPS above 508", 512, 4, 0, 256, 64);
    refuse_arm("SYMBOL_TAPS below 64", 60, 4, 0, 32, 16);
    refuse_arm("SYMBOL_COUNT 0", 508, 0, 0, 256, 64);
    refuse_arm("SYMBOL_COUNT 1025", 508, 1025, 0, 256, 64);
    refuse_arm("WINDOW_START not a multiple of 4", 508, 4, 6, 256, 64);
    refuse_arm("WINDOW_START at SYMBOL_TAPS", 400, 4, 400, 256, 64);
    refuse_arm("WINDOW_TAPS not a multiple of 8", 508, 4, 0, 252, 64);
    refuse_arm("WINDOW_TAPS below 64", 508, 4, 0, 56, 64);
    refuse_arm("WINDOW_TAPS above 512", 508, 4, 0, 520, 64);
    refuse_arm("NOISE_TAPS 48", 508, 4, 0, 256, 48);
    refuse_arm("NOISE_TAPS 8", 508, 4, 0, 256, 8);
    refuse_arm("NOISE_TAPS 0", 508, 4, 0, 256, 0);
    refuse_arm("NOISE_TAPS 384", 508, 4, 0, 64, 384);
    refuse_arm("WINDOW_TAPS + NOISE_TAPS above SYMBOL_TAPS", 320, 4, 0, 256, 128);
    run_case("refused_512");
    run_case("refused_sum");

    // Limits that are accepted
    accept_arm("largest count and window start", 508, 1024, 504, 256, 128);
    accept_arm("window and noise fill the symbol", 320, 1, 0, 256, 64);
    accept_arm("smallest sizes", 80, 1, 76, 64, 16);
    accept_arm("256-tap noise region", 508, 1, 0, 248, 256);

    // Armed and waiting for the burst
    prepare_case("workload");
    locked_checks("armed");

    // Accumulating
    start_burst();
    wait_half_burst();
    locked_checks("accumulating");

    // Searching, with report_ready low from here on
    ready_mode = READY_LOW;
    wait_burst_end();
    readout_slot_model = 1 - readout_slot_model;
    wait_core_cycles(30);
    reg_read(ADDR_STATUS, status);
    if (status[ST_ARMED] || !status[ST_SEARCHING])
      fail($sformatf("STATUS %h just after the last beat", status));
    locked_checks("searching");

    // Search ended, records held at the port
    wait_search_end("held report");
    model_search_done();
    reg_expect(ADDR_STATUS, status_expected(0, 0, 1, 1, 0, 0), "held report: STATUS");
    if (report_valid !== 1'b1)
      fail("no record offered while report_ready is low");
    reg_write(ADDR_CONTROL, 32'd1, 1'b1);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 1, 1, 1, 0), "held report: STATUS after arm");
    check_records_registers("held report");
    reg_expect(ADDR_THRESHOLD, {12'd0, threshold_model}, "held report: THRESHOLD");

    // Locked settings are writable again while only the report waits
    read_next_case("one_symbol");
    configure_case(1'b1);
    check_settings("held report");
    clear_flags();
    note("held report ... arm refused, settings of the next case written");

    // Take all records but the last
    ready_mode = READY_RANDOM;
    while (records_taken.size() < case_first_record + case_word(CW_RECORDS) - 1) begin
      @(posedge core_clk);
      #0.01;
    end
    ready_mode = READY_LOW;
    wait_core_cycles(20);
    if (records_taken.size() != case_first_record + case_word(CW_RECORDS) - 1)
      fail("the last record was taken with report_ready low");

    // Arm at the earliest accepted moment: the last record goes while the arm is under way
    fork
      begin
        apb_idle(1);
        ready_mode = READY_HIGH;
      end
    join_none
    tries = 0;
    do begin
      apb_transfer(1'b1, ADDR_CONTROL, 32'd1, data, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 20);
    collect_report(case_first_record, records);
    compare_records(records, "held report");
    if (error || aborted)
      fail("no arm accepted after the last record");
    note($sformatf("earliest arm accepted at try %0d", tries));

    // One symbol: its report must still come within the latency limit
    load_case("one_symbol");
    if (case_word(CW_SYMBOL_COUNT) != 1 || case_word(CW_WINDOW_TAPS) != 256 || case_word(CW_RECORDS) != 17)
      fail("the one_symbol case must have one symbol, a 256-tap window and 16 components");
    start_burst();
    finish_case(16);
    if (measured_cycles > LATENCY_LIMIT)
      fail($sformatf("one symbol armed at the earliest moment: report after %0d cycles", measured_cycles));
    note($sformatf("one symbol ... armed at the earliest moment, latency %0d of %0d cycles",
                   measured_cycles, LATENCY_LIMIT));
  endtask

  // Readout

  // Read taps of the previous CIR while the accumulation has beats to go
  task automatic read_previous_cir(int margin, output int reads);
    int tap;
    logic [31:0] data;
    reads = 0;
    while (burst_running && drive_index < drive_total - margin) begin
      tap = $urandom_range(0, previous_mem[CW_SYMBOL_TAPS] - 1);
      reg_read(ADDR_CIR + 12'(4 * tap), data);
      if (data !== previous_mem[CW_CIR + tap])
        fail($sformatf("previous CIR tap %0d reads %h during the accumulation, expected %h", tap,
                       data, previous_mem[CW_CIR + tap]));
      reads++;
    end
  endtask

  task automatic check_register_map();
    logic [11:0] unmapped [8];
    logic [31:0] data;
    logic [31:0] window_taps;

    // Addresses outside the map
    unmapped = '{12'h034, 12'h0FC, 12'h220, 12'h2FC, 12'h388, 12'h38C, 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Read-only registers ignore writes without an error
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_THRESHOLD, {12'd0, threshold_model}, "THRESHOLD after a write");
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    reg_write(ADDR_RECORD + 12'h8, 32'h1234_5678);
    reg_expect(ADDR_RECORD + 12'h8, record_model[1][31:0], "RECORD 1 after a write");
    reg_write(ADDR_CIR + 12'h10, 32'h1234_5678);
    check_cir(1'b0, symbol_taps(), 6, "CIR after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_F8FF);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 1, 0, 0), "STATUS after writing read-only bits");

    // Every bit of the settings, template and gains, then the case values again
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int i = 0; i < 64; i++) begin
        data = $urandom;
        if (pattern == 1)
          data = ~{24'd0, template_model[i]};
        reg_write(ADDR_TEMPLATE + 12'(4 * i), data);
        reg_expect(ADDR_TEMPLATE + 12'(4 * i), {24'd0, data[7:0]}, $sformatf("TEMPLATE %0d pattern", i));
        reg_write(ADDR_TEMPLATE + 12'(4 * i), {24'd0, template_model[i]});
      end
      for (int i = 0; i < 8; i++) begin
        data = (pattern == 0) ? $urandom : ~{16'd0, gain_model[i]};
        reg_write(ADDR_GAIN + 12'(4 * i), data);
        reg_expect(ADDR_GAIN + 12'(4 * i), {16'd0, data[15:0]}, $sformatf("GAIN %0d pattern", i));
        reg_write(ADDR_GAIN + 12'(4 * i), {16'd0, gain_model[i]});
      end
      for (int i = 0; i < SETTING_COUNT; i++) begin
        data = (pattern == 0) ? $urandom : ~setting_model[i];
        reg_write(SETTING_ADDR[i], data);
        reg_expect(SETTING_ADDR[i], data & SETTING_MASK[i], $sformatf("setting %0d pattern", i));
        write_setting(i, setting_model[i]);
      end
    end

    // Write-only and unused bits
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 1, 0, 0), "STATUS after CONTROL without ARM");
    for (int i = 0; i < SETTING_COUNT; i++) begin
      reg_write(SETTING_ADDR[i], 32'hFFFF_FFFF);
      reg_expect(SETTING_ADDR[i], SETTING_MASK[i], $sformatf("setting %0d unused bits", i));
      write_setting(i, setting_model[i]);
    end
    reg_write(ADDR_TEMPLATE + 12'h0FC, 32'hFFFF_FF80);
    reg_expect(ADDR_TEMPLATE + 12'h0FC, 32'h80, "TEMPLATE 63 unused bits");
    reg_write(ADDR_TEMPLATE + 12'h0FC, {24'd0, template_model[63]});
    reg_write(ADDR_GAIN + 12'h1C, 32'hFFFF_1234);
    reg_expect(ADDR_GAIN + 12'h1C, 32'h1234, "GAIN 7 unused bits");
    reg_write(ADDR_GAIN + 12'h1C, {16'd0, gain_model[7]});
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'd3, "IRQ_ENABLE unused bits");

    // Byte address bits 1:0 are ignored
    reg_expect(12'h003, ID_VALUE, "ID at byte offset 3");
    reg_write(ADDR_IRQ_ENABLE + 12'd2, 32'd2);
    reg_expect(ADDR_IRQ_ENABLE + 12'd1, 32'd2, "IRQ_ENABLE through byte offsets");
    irq_enable_model = 2;

    // Taps beyond the symbol read without an error
    for (int tap = symbol_taps(); tap < 512; tap += 1 + (512 - symbol_taps()) / 3)
      reg_read(ADDR_CIR + 12'(4 * tap), data);
    reg_read(ADDR_CIR + 12'h7FC, data);

    // STATUS flags clear one at a time
    window_taps = setting_model[4];
    write_setting(4, 32'd520);
    arm(1'b0);
    write_setting(4, window_taps);
    reg_write(ADDR_STATUS, 32'd1 << ST_DONE);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 1, 0), "STATUS after clearing DONE alone");
    reg_write(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 1, 0), "STATUS after writing zero");
    reg_write(ADDR_STATUS, 32'd1 << ST_ARM_ERROR);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 0, 0), "STATUS after clearing ARM_ERROR");
    note("register map ... ok");
  endtask

  task automatic test_readout();
    logic [31:0] data;
    int reads;
    int tap;

    // Before any accumulation the CIR reads without an error
    reg_read(ADDR_CIR + 12'(4 * $urandom_range(0, 511)), data);

    // The CIR that later reads come back to
    run_case("odd_even", 0, 0, READY_HIGH, 8);

    // Arm while a burst runs: ignored until corr_valid has been low for one cycle
    start_garbage();
    prepare_case("noise256");
    wait_arm_seen();
    stop_garbage();
    start_burst();

    // Previous CIR read in the spare cycles of the accumulation
    read_previous_cir(30, reads);
    note($sformatf("%0d reads of the previous CIR during the accumulation", reads));

    // corr_valid low after the last beat; the read waits for the copy and sees the new slot
    wait_burst_end();
    #150;
    tap = $urandom_range(0, symbol_taps() - 1);
    reg_read(ADDR_CIR + 12'(4 * tap), data);
    if (data !== case_mem[CW_CIR + tap])
      fail($sformatf("CIR tap %0d reads %h just after the last beat, expected %h", tap, data,
                     case_mem[CW_CIR + tap]));

    // A record read during the search returns the old or the new record
    reg_read(ADDR_RECORD, data);
    if (data !== previous_mem[CW_RECORD] && data !== case_mem[CW_RECORD])
      fail($sformatf("RECORD 0 reads %h during the search", data));
    finish_case(16);

    // Gaps, trailing beats and a slow report port, with reads of the CIR before
    prepare_case("r6_early_crossing");
    start_burst(20, 12, READY_RANDOM);
    read_previous_cir(30, reads);
    note($sformatf("%0d reads of the previous CIR during the accumulation", reads));
    finish_case(16);

    check_register_map();
  endtask

  // Core reset

  // A core reset with a transfer during it and transfers from the first cycle after it
  task automatic core_reset_with_transfers(string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime release_time;
    realtime after_ns;

    @(posedge apb_pclk);
    #2.0;
    fork
      pulse_core_reset();
    join_none
    wait (!core_rst_n);
    records_at_reset = records_taken.size();

    // A transfer that starts during the reset
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
    if (!error || aborted)
      fail({what, ": transfer during the core reset ended without pslverr"});
    if (apb_wait_cycles > 4)
      fail($sformatf("%s: transfer during the core reset took %0d wait cycles", what, apb_wait_cycles));

    // Transfers from the first cycle after it
    wait (core_rst_n);
    release_time = $realtime;
    do begin
      apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, aborted);
      after_ns = apb_start_time - release_time;
      if (after_ns < 2.0 * apb_period() && !error)
        fail($sformatf("%s: transfer %0.1f ns after the core reset was carried out", what, after_ns));
      if (after_ns >= 4.0 * apb_period() && error)
        fail($sformatf("%s: transfer %0.1f ns after the core reset ended with pslverr", what, after_ns));
      if (!error && data !== ID_VALUE)
        fail($sformatf("%s: ID reads %h after the core reset", what, data));
    end while (error && after_ns < 10.0 * apb_period());
    model_core_reset();
    note($sformatf("%s ... first transfer carried out %0.1f ns after the core reset", what, after_ns));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] threshold;
    bit error;
    bit aborted;

    // During an accumulation
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    prepare_case("noise_wrap");
    start_burst();
    wait_half_burst();
    core_reset_with_transfers("accumulation");

    // Arm as soon as the bridge answers, with the reset settings, while the old burst runs on
    arm(1'b1);
    reg_expect(ADDR_STATUS, status_expected(1, 0, 0, 0, 0, 0), "STATUS of the first arm after a core reset");
    wait_burst_end();
    expect_no_records_since(records_at_reset, "after a core reset in an accumulation");
    check_reset_settings_symbol("first arm after a core reset");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset");
    check_irq("after a core reset");
    run_case("sym_min", 0, 0, READY_HIGH, 8);

    // During a search
    prepare_case("odd_even");
    start_burst();
    wait_burst_end();
    wait_core_cycles(60);
    core_reset_with_transfers("search");
    check_reset_values("after a core reset in a search");
    wait_core_cycles(1500);
    expect_no_records_since(records_at_reset, "after a core reset in a search");

    // During a held report, with transfers under way
    run_case("sym_min", 0, 0, READY_HIGH, 4);
    prepare_case("r6_early_crossing");
    start_burst(0, 0, READY_LOW);
    wait_burst_end();
    wait_search_end("held report");
    threshold = {12'd0, case_mem[CW_THRESHOLD][19:0]};
    fork
      begin
        apb_idle($urandom_range(1, 10));
        records_at_reset = records_taken.size();
        pulse_core_reset();
      end
    join_none
    repeat (8) begin
      apb_transfer(1'b0, ADDR_THRESHOLD, 32'd0, data, error, aborted);
      if (!error && data !== threshold && data !== 32'd0)
        fail($sformatf("THRESHOLD reads %h around a core reset", data));
    end
    wait (core_rst_n);
    ready_mode = READY_HIGH;
    wait_core_ready();
    check_reset_values("after a core reset in a report");
    wait_core_cycles(300);
    expect_no_records_since(records_at_reset, "after a core reset in a report");
    note("report ... withdrawn by the core reset");

    // Normal operation afterwards
    run_case("sym496", 0, 0, READY_RANDOM, 16);
  endtask

  // Correlator reset

  task automatic test_drop_count();
    logic [31:0] drop_count;
    logic [31:0] status;
    logic [63:0] records [$];
    int taken;
    int remaining;

    // A correlator clock faster than the core clock fills the ingest FIFO
    prepare_case("noise_wrap");
    case_first_record = records_taken.size();
    corr_high_ps = 2500;
    corr_low_ps = 2500;
    wait_arm_seen();
    noise_state = case_mem[CW_SEED];
    drive_total = beats_needed();
    burst_running = 1'b1;
    drive_idle(1);
    drive_case_beats(0, 600);
    drive_idle(20);
    corr_high_ps = 4006;
    corr_low_ps = 4006;
    reg_read(ADDR_DROP_COUNT, drop_count);
    if (drop_count == 0 || drop_count >= 600) begin
      fail($sformatf("DROP_COUNT %0d after 600 beats at 200 MHz", drop_count));
      drop_count = 100;
    end
    taken = 600 - int'(drop_count);
    remaining = beats_needed() - taken;

    // The accumulation ends exactly when it has taken all its beats
    drive_case_beats(600, remaining - 1);
    drive_idle(4);
    wait_core_cycles(30);
    reg_read(ADDR_STATUS, status);
    if (!status[ST_ARMED])
      fail($sformatf("accumulation ended one beat early with DROP_COUNT %0d", drop_count));
    drive_case_beats(600 + remaining - 1, 1);
    drive_idle(4);
    wait_core_cycles(30);
    reg_read(ADDR_STATUS, status);
    if (status[ST_ARMED])
      fail($sformatf("accumulation still armed after its last beat with DROP_COUNT %0d", drop_count));
    readout_slot_model = 1 - readout_slot_model;

    // Beats after the last symbol are not counted
    drive_garbage(20);
    drive_idle(4);
    burst_running = 1'b0;
    reg_expect(ADDR_DROP_COUNT, drop_count, "DROP_COUNT after the last symbol");
    collect_report(case_first_record, records);
    check_record_sequence(records, "drop count");
    model_from_records(records);
    note($sformatf("drop count ... %0d beats dropped, accumulation took exactly the rest", drop_count));

    // The correlator reset clears it
    pulse_corr_reset();
    wait_core_cycles(10);
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a correlator reset");
  endtask

  task automatic test_reset_corr();
    // During an accumulation: aborted, no search
    irq_enable_model = 2;
    reg_write(ADDR_IRQ_ENABLE, irq_enable_model);
    prepare_case("noise_wrap");
    start_burst();
    wait_half_burst();
    records_at_reset = records_taken.size();
    pulse_corr_reset();
    wait_core_cycles(10);
    reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 0, 1), "STATUS after a correlator reset in an accumulation");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a correlator reset");
    check_irq("aborted");
    wait_burst_end();
    wait_core_cycles(300);
    expect_no_records_since(records_at_reset, "after an aborted accumulation");
    clear_flags();
    check_irq("aborted and cleared");
    note("accumulation ... aborted by the correlator reset");

    // A burst from the first cycle after the reset, armed while it runs
    start_garbage();
    pulse_corr_reset();
    wait_core_cycles(20);
    prepare_case("noise_wrap", 1'b0);
    wait_arm_seen();
    stop_garbage();
    start_burst();
    finish_case(8);

    // An arm in the first APB cycle after the reset
    load_case("sym_min");
    configure_case();
    clear_flags();
    @(posedge apb_pclk);
    #2.0;
    pulse_corr_reset();
    arm(1'b1);
    reg_expect(ADDR_STATUS, status_expected(1, 0, 0, 0, 0, 0), "STATUS after an arm just after a correlator reset");
    start_burst();
    finish_case(8);

    // During a search: not affected
    prepare_case("odd_even");
    start_burst();
    wait_burst_end();
    wait_core_cycles(100);
    pulse_corr_reset();
    finish_case(8);
    reg_expect(ADDR_STATUS, 32'd0, "ABORTED after a correlator reset in a search", 32'd1 << ST_ABORTED);

    // During a held report, with reads under way: not affected
    prepare_case("r6_early_crossing");
    start_burst(0, 0, READY_LOW);
    wait_burst_end();
    wait_search_end("held report");
    fork
      begin
        apb_idle($urandom_range(1, 6));
        pulse_corr_reset();
      end
    join_none
    check_cir(1'b0, symbol_taps(), 6, "CIR around a correlator reset");
    ready_mode = READY_HIGH;
    finish_case(8);
    reg_expect(ADDR_STATUS, 32'd0, "ABORTED after a correlator reset in a report", 32'd1 << ST_ABORTED);

    test_drop_count();
    run_case("sym496", 10, 4, READY_RANDOM, 8);
  endtask

  // APB reset

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    bit completed;

    // A write cut short: the register holds the old or the new value
    write_setting(6, 32'd40);
    fork
      begin
        apb_transfer(1'b1, ADDR_THRESHOLD_FACTOR, 32'd99, data, error, aborted);
        completed = !aborted && !error;
      end
      begin
        @(negedge apb_pclk);
        #(30.0 + $urandom_range(0, 400) / 10.0);
        pulse_apb_reset();
      end
    join
    reg_read(ADDR_THRESHOLD_FACTOR, data);
    if (data !== 32'd99 && (completed || data !== 32'd40))
      fail($sformatf("THRESHOLD_FACTOR %0d after a write cut by the APB reset", data));
    setting_model[6] = data;
    check_settings("after an APB reset");

    // Transfers from the first cycle after the reset wait and are carried out
    @(posedge apb_pclk);
    #2.0;
    pulse_apb_reset();
    reg_expect(ADDR_ID, ID_VALUE, "ID just after an APB reset");
    @(posedge apb_pclk);
    #2.0;
    pulse_apb_reset();
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    irq_enable_model = 1;
    reg_expect(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE written just after an APB reset");
    note("first transfers after the APB reset ... ok");

    // During an accumulation: not affected
    prepare_case("noise_wrap");
    start_burst();
    wait_half_burst();
    pulse_apb_reset();
    finish_case(8);

    // irq is low during the reset and for the two cycles in which the domain leaves it
    check_irq("done");
    @(posedge apb_pclk);
    #2.0;
    pulse_apb_reset();
    repeat (3) begin
      @(posedge apb_pclk);
      if (irq !== 1'b0)
        fail("irq high before the APB domain has left reset");
    end
    check_irq("done after an APB reset");

    // During a search and a held report, with a read cut short
    prepare_case("odd_even");
    start_burst(0, 0, READY_LOW);
    wait_burst_end();
    wait_core_cycles(50);
    pulse_apb_reset();
    wait_search_end("held report");
    fork
      begin
        apb_transfer(1'b0, ADDR_CIR + 12'h20, 32'd0, data, error, aborted);
        if (!aborted && (error || data !== case_mem[CW_CIR + 8]))
          fail($sformatf("CIR tap 8 reads %h (pslverr %0d) around an APB reset", data, error));
      end
      begin
        @(negedge apb_pclk);
        #($urandom_range(0, 600) / 10.0);
        pulse_apb_reset();
      end
    join
    ready_mode = READY_HIGH;
    finish_case(8);
    check_irq("after the APB resets");
  endtask

  // All resets

  // A transfer cut by an APB reset completes or has no effect, so the decoy never lands
  task automatic start_decoy();
    apb_decoy_addr = SETTING_ADDR[1];
    apb_decoy_data = ~setting_model[1] & SETTING_MASK[1];
    apb_decoy_on = 1'b1;
  endtask

  task automatic check_decoy(string what);
    reg_expect(SETTING_ADDR[1], setting_model[1], {what, ": SYMBOL_COUNT, written by no transfer"});
  endtask

  // Reset asserted at each nanosecond of a register write
  task automatic sweep_apb_write(bit core_side);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    bit completed;
    realtime offset;

    if (!core_side)
      start_decoy();
    for (int step = 0; step < 130; step++) begin
      offset = step * 1.0 + 0.37;
      old_value = 32'(8 + step % 50);
      new_value = 32'(200 - step % 50);
      write_setting(6, old_value);
      fork
        begin
          apb_transfer(1'b1, ADDR_THRESHOLD_FACTOR, new_value, data, error, aborted);
          completed = !aborted && !error;
        end
        begin
          @(negedge apb_pclk);
          #(offset);
          if (core_side)
            pulse_core_reset();
          else
            pulse_apb_reset();
        end
      join
      if (core_side) begin
        wait_core_ready();
        model_core_reset();
        reg_expect(ADDR_THRESHOLD_FACTOR, SETTING_RESET[6], $sformatf("core reset at %0.2f ns of a write", offset));
        reg_expect(ADDR_STATUS, STATUS_RESET, $sformatf("STATUS after a core reset at %0.2f ns of a write", offset));
      end else begin
        reg_read(ADDR_THRESHOLD_FACTOR, data);
        if (data !== new_value && (completed || data !== old_value))
          fail($sformatf("THRESHOLD_FACTOR %0d after an APB reset at %0.2f ns of a write of %0d over %0d",
                         data, offset, new_value, old_value));
        setting_model[6] = data;
        check_decoy($sformatf("APB reset at %0.2f ns of a write", offset));
        data = 32'($urandom_range(0, 3));
        reg_write(ADDR_IRQ_ENABLE, data);
        reg_expect(ADDR_IRQ_ENABLE, data, $sformatf("IRQ_ENABLE after an APB reset at %0.2f ns", offset));
        irq_enable_model = data;
      end
    end
    apb_decoy_on = 1'b0;
    if (core_side)
      note("core reset at each nanosecond of a register write ... ok");
    else
      note("APB reset at each nanosecond of a register write ... ok");
  endtask

  // Reset asserted at each nanosecond of a register read
  task automatic sweep_apb_read(bit core_side);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit aborted;
    realtime offset;

    if (!core_side)
      start_decoy();
    for (int step = 0; step < 130; step++) begin
      offset = step * 1.0 + 0.61;
      value = 32'(8 + step % 200);
      write_setting(6, value);
      fork
        begin
          apb_transfer(1'b0, ADDR_THRESHOLD_FACTOR, 32'd0, data, error, aborted);
          if (!aborted && !error && data !== value)
            fail($sformatf("THRESHOLD_FACTOR reads %0d, not %0d, with a reset at %0.2f ns", data, value, offset));
        end
        begin
          @(negedge apb_pclk);
          #(offset);
          if (core_side)
            pulse_core_reset();
          else
            pulse_apb_reset();
        end
      join

      // The next transfers get their own responses
      if (core_side) begin
        wait_core_ready();
        model_core_reset();
      end else
        check_decoy($sformatf("APB reset at %0.2f ns of a read", offset));
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID after a reset at %0.2f ns of a read", offset));
      data = 32'($urandom_range(0, 3));
      reg_write(ADDR_IRQ_ENABLE, data);
      irq_enable_model = data;
      reg_expect(ADDR_THRESHOLD_FACTOR, setting_model[6], $sformatf("THRESHOLD_FACTOR after a reset at %0.2f ns of a read", offset));
    end
    apb_decoy_on = 1'b0;
    if (core_side)
      note("core reset at each nanosecond of a register read ... ok");
    else
      note("APB reset at each nanosecond of a register read ... ok");
  endtask

  // One symbol of random beats, remembered as the CIR that a one-symbol accumulation must hold
  logic [31:0] symbol_cir [512];

  task automatic drive_random_symbol(int taps);
    logic [79:0] data;
    burst_running = 1'b1;
    drive_total = taps / 4;
    beats_offered = 0;
    drive_idle(1);
    for (int beat = 0; beat < taps / 4; beat++) begin
      @(negedge corr_clk);
      data = 80'({$urandom, $urandom, $urandom});
      corr_valid = 1'b1;
      corr_data = data;
      drive_index = beat;
      for (int j = 0; j < 4; j++)
        symbol_cir[4 * beat + j] = {{6{data[20 * j + 19]}}, data[20 * j + 10 +: 10],
                                    {6{data[20 * j + 9]}}, data[20 * j +: 10]};
    end
    drive_idle(1);
    burst_running = 1'b0;
  endtask

  // Drive one symbol of random beats after an arm with the settings at their reset values
  task automatic check_reset_settings_symbol(string what);
    logic [63:0] records [$];
    logic [31:0] data;
    int taps;
    int tap;
    taps = SETTING_RESET[0];
    case_first_record = records_taken.size();
    ready_mode = READY_HIGH;
    wait_arm_seen();
    drive_random_symbol(taps);
    readout_slot_model = 1 - readout_slot_model;
    collect_report(case_first_record, records);
    check_record_sequence(records, what);
    model_from_records(records);
    for (int i = 0; i < 12; i++) begin
      if (i < 4)
        tap = i;
      else if (i < 8)
        tap = taps - 8 + i;
      else
        tap = $urandom_range(0, taps - 1);
      reg_read(ADDR_CIR + 12'(4 * tap), data);
      if (data !== symbol_cir[tap])
        fail($sformatf("%s: CIR tap %0d reads %h, expected %h", what, tap, data, symbol_cir[tap]));
    end
  endtask

  task automatic run_reset_settings(string what);
    clear_flags();
    arm(1'b1);
    check_reset_settings_symbol(what);
  endtask

  // Correlator reset at each nanosecond around the crossing of the last beat
  task automatic sweep_corr_reset_beat();
    logic [31:0] status;
    logic [63:0] records [$];
    int completed;
    int ended;
    realtime offset;
    completed = 0;
    ended = 0;
    load_case("sym_min");
    configure_case();
    for (int step = 0; step < 50; step++) begin
      offset = step * 1.0 + 0.29;
      clear_flags();
      arm(1'b1);
      start_burst();
      wait (drive_index == drive_total - 1);
      #(offset);
      records_at_reset = records_taken.size();
      pulse_corr_reset();
      wait_burst_end();
      wait_core_cycles(20);
      reg_read(ADDR_STATUS, status);
      if (status[ST_ABORTED]) begin
        reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 0, 1),
                   $sformatf("STATUS after a correlator reset at %0.2f ns", offset));
        wait_core_cycles(300);
        expect_no_records_since(records_at_reset, $sformatf("correlator reset at %0.2f ns", offset));
        ended++;
      end else begin
        readout_slot_model = 1 - readout_slot_model;
        collect_report(case_first_record, records);
        compare_records(records, $sformatf("correlator reset at %0.2f ns", offset));
        model_search_done();
        reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 1, 0, 0),
                   $sformatf("STATUS after a late correlator reset at %0.2f ns", offset));
        completed++;
      end

      // A clean measurement shows that no beat was left behind or taken twice
      run_case("sym_min", 0, 0, READY_HIGH, 2, 1'b0, 1'b1);
    end
    note($sformatf("correlator reset around the last beat ... %0d ended, %0d completed", ended, completed));
  endtask

  // Core reset at each nanosecond around the crossing of the last beat
  task automatic sweep_core_reset_beat();
    realtime offset;
    pulse_core_reset();
    wait_core_ready();
    model_core_reset();
    for (int step = 0; step < 50; step++) begin
      offset = step * 1.0 + 0.29;
      clear_flags();
      arm(1'b1);
      wait_arm_seen();
      fork
        drive_random_symbol(SETTING_RESET[0]);
      join_none
      wait (drive_index == drive_total - 1);
      #(offset);
      records_at_reset = records_taken.size();
      pulse_core_reset();
      wait_burst_end();
      wait_core_ready();
      model_core_reset();
      reg_expect(ADDR_STATUS, STATUS_RESET, $sformatf("STATUS after a core reset at %0.2f ns", offset));
      wait_core_cycles(200);
      expect_no_records_since(records_at_reset, $sformatf("core reset at %0.2f ns", offset));

      // The next accumulation holds exactly its own beats
      run_reset_settings($sformatf("after a core reset at %0.2f ns", offset));
    end
    note("core reset around the last beat ... ok");
  endtask

  // A transfer that starts while the APB side is still leaving reset waits and is carried out
  task automatic transfer_after_all_resets(string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime release_time;
    realtime after_ns;
    release_time = $realtime;
    apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, aborted);
    after_ns = apb_start_time - release_time;
    if (after_ns > 2.0 * apb_period())
      fail($sformatf("%s: transfer started %0.1f ns after the resets, not while the APB side leaves reset",
                     what, after_ns));
    else if (aborted || error || data !== ID_VALUE)
      fail($sformatf("%s: transfer %0.1f ns after the resets ended with pslverr %0d, ID %h",
                     what, after_ns, error, data));
    else
      note($sformatf("%s ... transfer %0.1f ns after the resets carried out after %0d wait cycles",
                     what, after_ns, apb_wait_cycles));
  endtask

  task automatic test_reset_all();
    int beats;

    // This run's power-up reset brought all three together from a random state
    check_reset_values("after the power-up reset");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after the power-up reset");
    run_case("sym_min", 0, 0, READY_HIGH, 8);

    // All three during an accumulation, then normal operation
    prepare_case("noise_wrap");
    start_burst();
    beats = $urandom_range(50, beats_needed() - 50);
    wait (beats_offered >= beats);
    records_at_reset = records_taken.size();
    pulse_all_resets();
    transfer_after_all_resets("all resets in an accumulation");
    check_reset_values("after all resets in an accumulation");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after all resets");
    wait_burst_end();
    wait_core_cycles(300);
    expect_no_records_since(records_at_reset, "after all resets in an accumulation");
    run_case("sym_min", 0, 0, READY_RANDOM, 8);

    // All three during a search
    prepare_case("odd_even");
    start_burst();
    wait_burst_end();
    wait_core_cycles($urandom_range(20, 400));
    records_at_reset = records_taken.size();
    pulse_all_resets();
    transfer_after_all_resets("all resets in a search");
    check_reset_values("after all resets in a search");
    wait_core_cycles(1500);
    expect_no_records_since(records_at_reset, "after all resets in a search");
    run_case("sym_min", 0, 0, READY_HIGH, 8);

    // All three ending just after an APB edge, with the transfer set up on the next edge
    @(posedge apb_pclk);
    #2.0;
    pulse_all_resets();
    transfer_after_all_resets("all resets while idle");
    model_core_reset();
    run_case("sym_min", 0, 0, READY_HIGH, 8);

    // Each reset at each nanosecond of the transfers between clocks
    sweep_apb_write(1'b0);
    sweep_apb_write(1'b1);
    sweep_corr_reset_beat();
    sweep_core_reset_beat();
    sweep_apb_read(1'b0);
    sweep_apb_read(1'b1);
  endtask

  // Random APB traffic during measurements

  bit stress_on = 1'b0;
  bit stress_running = 1'b0;
  int stress_transfers = 0;

  // Accesses whose outcome is known in every phase of the measurement
  task automatic stress_traffic();
    logic [31:0] data;
    logic [63:0] old_record;
    int index;
    bit armed_for_sure;
    stress_running = 1'b1;
    while (stress_on) begin
      armed_for_sure = burst_running && drive_index >= 0 && drive_index < drive_total - 60;
      index = $urandom_range(0, 16);
      case ($urandom_range(0, 11))
        0: reg_expect(ADDR_ID, ID_VALUE, "stress ID");
        1: reg_expect(SETTING_ADDR[index % SETTING_COUNT], setting_model[index % SETTING_COUNT], "stress setting");
        2: reg_expect(ADDR_TEMPLATE + 12'(4 * (4 * index % 64)), {24'd0, template_model[4 * index % 64]}, "stress TEMPLATE");
        3: reg_expect(ADDR_GAIN + 12'(4 * (index % 8)), {16'd0, gain_model[index % 8]}, "stress GAIN");
        4: if (armed_for_sure) begin
             index = $urandom_range(0, previous_mem[CW_SYMBOL_TAPS] - 1);
             reg_read(ADDR_CIR + 12'(4 * index), data);
             if (armed_for_sure && data !== previous_mem[CW_CIR + index])
               fail($sformatf("stress: previous CIR tap %0d reads %h", index, data));
           end
        5: reg_read(12'h040 + 12'(4 * index), data, 1'b1);
        6: begin
             data = 32'($urandom_range(0, 3));
             reg_write(ADDR_IRQ_ENABLE, data);
             irq_enable_model = data;
           end
        7: reg_expect(ADDR_IRQ_ENABLE, irq_enable_model, "stress IRQ_ENABLE");
        8: begin
             reg_read(ADDR_STATUS, data);
             if (data[ST_BUSY] !== |data[2:0] || (armed_for_sure && !data[ST_ARMED]))
               fail($sformatf("stress: STATUS %h", data));
           end
        9: if (armed_for_sure)
             write_setting(index % SETTING_COUNT, 32'd0, 1'b1);
        10: reg_expect(ADDR_DROP_COUNT, 32'd0, "stress DROP_COUNT");
        default: begin
          old_record = record_model[index];
          reg_read(ADDR_RECORD + 12'(8 * index), data);
          if (data !== old_record[31:0] && data !== case_record(index)[31:0])
            fail($sformatf("stress: RECORD %0d reads %h", index, data));
        end
      endcase
      stress_transfers++;
    end
    stress_running = 1'b0;
  endtask

  task automatic test_stress();
    run_case("sym496", 0, 0, READY_HIGH, 4);
    for (int round = 0; round < 2; round++) begin
      prepare_case(round == 0 ? "workload" : "noise_wrap");
      stress_on = 1'b1;
      fork
        stress_traffic();
      join_none
      start_burst(5, 0, READY_RANDOM);
      wait_burst_end();
      wait_core_cycles($urandom_range(100, 1500));
      stress_on = 1'b0;
      wait (!stress_running);
      finish_case(8);
      check_irq("stress");
    end
    note($sformatf("%0d random transfers ... ok", stress_transfers));
  endtask

  // Order of events at the ports

  localparam int CUT_ROUNDS = 24;
  localparam int SLOT_ROUNDS = 90;
  localparam int DONE_ROUNDS = 92;
  localparam int ABORT_ROUNDS = 60;
  localparam real SLOT_FROM_NS = -40.0;
  localparam real DONE_FROM_NS = -100.0;
  localparam real ORDER_STEP_NS = 2.0;

  int apb_low_saved = 10000;
  logic [31:0] status_words [$];
  realtime status_times [$];

  function automatic bit busy_consistent(logic [31:0] status);
    return status[ST_BUSY] === |status[2:0];
  endfunction

  // Start STATUS reads one after another, the first taken at the given time
  // The APB clock stays low longer before that edge, so that a read can be
  // placed at any fine offset from an event in another clock domain.
  task automatic read_status_from(realtime target, int count);
    logic [31:0] data;
    status_words.delete();
    status_times.delete();
    @(posedge apb_pclk);
    while (target - $realtime > 2.0 * apb_period())
      @(posedge apb_pclk);
    if (target - $realtime < apb_period()) begin
      fail($sformatf("STATUS reads cannot be taken at %t, %0.2f ns after an APB edge", target, target - $realtime));
      return;
    end
    apb_low_saved = apb_low_ps;
    apb_low_ps = int'((target - $realtime) * 1000.0) - apb_high_ps;
    fork
      begin
        @(negedge apb_pclk);
        apb_low_ps = apb_low_saved;
      end
    join_none
    repeat (count) begin
      reg_read(ADDR_STATUS, data);
      status_words.push_back(data);
      status_times.push_back(apb_start_time);
    end
    if (status_times[0] < target - 0.002 || status_times[0] > target + 0.002)
      fail($sformatf("the first STATUS read was taken at %t, not at %t", status_times[0], target));
  endtask

  // Time at which the last beat of a burst without gaps is sampled, called as its first beat is driven
  function automatic realtime last_beat_due();
    return $realtime + corr_low_ps / 1000.0 + (drive_total - 1) * corr_period();
  endfunction

  task automatic check_last_beat(realtime due, string what);
    if (last_beat_time < due - 0.002 || last_beat_time > due + 0.002)
      fail($sformatf("%s: the last beat was sampled at %t, not at %t", what, last_beat_time, due));
  endtask

  // An APB reset cuts a CIR read that waits in the core, and the next transfer must get its own outcome
  task automatic test_apb_reset_cut();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] records [$];
    bit error;
    bit aborted;
    int kind;
    int tap;
    int waited;
    int errors_before;
    int missed;
    realtime offset;
    string what;
    string follow [3];
    follow = '{"read of ID", "write of IRQ_ENABLE", "locked write of THRESHOLD_FACTOR"};

    // A 128-tap noise region keeps the read waiting for about 100 core cycles
    load_case("sym496");
    configure_case();
    write_setting(5, 32'd128);
    missed = 0;
    for (int round = 0; round < CUT_ROUNDS; round++) begin
      errors_before = error_count;
      kind = round % 3;
      offset = 10.23 + 3.1 * round;
      what = $sformatf("round %0d, APB reset %0.2f ns into the access phase of a CIR read, then a %s", round,
                       offset - 10.0, follow[kind]);
      prepare_case("sym496", 1'b0);
      start_burst();
      wait (drive_index == drive_total - 1);

      // Read a tap 12 APB cycles after the last beat, and reset the APB side in its access phase
      apb_idle(12);
      tap = $urandom_range(0, symbol_taps() - 1);
      fork
        begin
          apb_transfer(1'b0, ADDR_CIR + 12'(4 * tap), 32'd0, data, error, aborted);
          if (!aborted && (error || data !== case_mem[CW_CIR + tap]))
            fail($sformatf("%s: the CIR read of tap %0d ended with pslverr %0d and %h", what, tap, error, data));
        end
        begin
          @(negedge apb_pclk);
          #(offset);
          pulse_apb_reset();
        end
      join

      // The first transfer after the reset
      case (kind)
        0: begin
          apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, aborted);
          if (aborted || error || data !== ID_VALUE)
            fail($sformatf("%s: ID reads %h with pslverr %0d after %0d wait cycles, expected %h", what, data,
                           error, apb_wait_cycles, ID_VALUE));
        end
        1: begin
          value = (irq_enable_model + 32'd1) % 32'd4;
          apb_transfer(1'b1, ADDR_IRQ_ENABLE, value, data, error, aborted);
          waited = apb_wait_cycles;
          if (aborted || error)
            fail($sformatf("%s: the write of %0d ended with pslverr %0d", what, value, error));
          reg_read(ADDR_IRQ_ENABLE, data);
          if (data !== value)
            fail($sformatf("%s: the write of %0d ended without pslverr after %0d wait cycles, but IRQ_ENABLE reads %0d",
                           what, value, waited, data));
          irq_enable_model = data;
        end
        default: begin
          value = setting_model[6] ^ 32'h55;
          apb_transfer(1'b1, ADDR_THRESHOLD_FACTOR, value, data, error, aborted);
          waited = apb_wait_cycles;
          reg_read(ADDR_STATUS, status);
          if (!status[ST_SEARCHING])
            fail($sformatf("%s: STATUS %h, the search ended before the write could be judged", what, status));
          else if (aborted || !error)
            fail($sformatf("%s: the write of %0d during the search ended with pslverr %0d after %0d wait cycles, expected 1",
                           what, value, error, waited));
          reg_read(ADDR_THRESHOLD_FACTOR, data);
          if (data !== setting_model[6]) begin
            fail($sformatf("%s: THRESHOLD_FACTOR reads %0d, expected %0d", what, data, setting_model[6]));
            setting_model[6] = data;
          end
        end
      endcase

      // The measurement ends normally
      wait_burst_end();
      readout_slot_model = 1 - readout_slot_model;
      collect_report(case_first_record, records);
      check_record_sequence(records, what);
      model_from_records(records);
      check_irq_done();
      reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 1, 0, 0), {what, ": STATUS"}, ~STATUS_FLAGS | (1 << ST_DONE));
      check_cir(1'b0, symbol_taps(), 2, what);
      if (error_count != errors_before)
        missed++;
      note($sformatf("%s ... %s", what, error_count == errors_before ? "ok" : "FAILED"));
    end
    note($sformatf("APB reset across a waiting CIR read ... %0d of %0d rounds failed", missed, CUT_ROUNDS));
  endtask

  // The end of an accumulation is one event in STATUS
  task automatic test_status_slot();
    logic [31:0] status;
    realtime due;
    int old_slot;
    int errors_before;
    int missed;
    int first_armed;
    int first_ended;
    string what;

    load_case("sym_min");
    configure_case();
    missed = 0;
    first_armed = 0;
    first_ended = 0;
    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      errors_before = error_count;
      prepare_case("sym_min", 1'b0);
      old_slot = readout_slot_model;
      start_burst();
      due = last_beat_due();

      // Two reads, the first stepped across the end of the accumulation
      read_status_from(due + SLOT_FROM_NS + ORDER_STEP_NS * round, 2);
      wait_burst_end();
      check_last_beat(due, $sformatf("round %0d", round));
      foreach (status_words[i]) begin
        status = status_words[i];
        what = $sformatf("round %0d, STATUS read taken %0.2f ns after the last beat", round, status_times[i] - due);
        if (!busy_consistent(status))
          fail($sformatf("%s: STATUS %h, BUSY is not the OR of bits 0 to 2", what, status));
        if (status[ST_ARMED]) begin
          if (status[ST_READOUT_SLOT] !== old_slot[0])
            fail($sformatf("%s: STATUS %h shows READOUT_SLOT %0d, the slot being accumulated, while ARMED is set",
                           what, status, status[ST_READOUT_SLOT]));
          if (status[ST_SEARCHING])
            fail($sformatf("%s: STATUS %h shows ARMED and SEARCHING together", what, status));
        end else begin
          if (status[ST_READOUT_SLOT] === old_slot[0])
            fail($sformatf("%s: STATUS %h shows ARMED clear with the old READOUT_SLOT %0d", what, status,
                           old_slot));
          if (!status[ST_SEARCHING] && !status[ST_DONE])
            fail($sformatf("%s: STATUS %h shows ARMED clear before SEARCHING is set", what, status));
        end
      end
      if (status_words[0][ST_ARMED])
        first_armed++;
      else
        first_ended++;
      if (status_words[1][ST_ARMED])
        fail($sformatf("round %0d: STATUS %h, still ARMED %0.2f ns after the last beat", round, status_words[1],
                       status_times[1] - due));

      finish_case(2, 1'b1);
      if (error_count != errors_before)
        missed++;
      note($sformatf("round %0d, STATUS %h at %0.2f ns and %h at %0.2f ns after the last beat ... %s", round,
                     status_words[0], status_times[0] - due, status_words[1], status_times[1] - due,
                     error_count == errors_before ? "ok" : "FAILED"));
    end

    // The sweep is of use only if the first read falls on both sides of the event
    if (first_armed == 0 || first_ended == 0)
      fail($sformatf("the first read showed ARMED in %0d rounds and the end in %0d, so it never crossed the event",
                     first_armed, first_ended));
    note($sformatf("end of accumulation ... %0d of %0d rounds failed", missed, SLOT_ROUNDS));
  endtask

  // The end of a search is one event in STATUS
  task automatic test_status_done();
    logic [31:0] status;
    logic [63:0] records [$];
    realtime due;
    realtime search_ns [2];
    logic [7:0] factor [2];
    int old_components;
    bit old_first_path;
    int choice;
    int errors_before;
    int missed;
    int first_searching;
    int first_ended;
    string what;

    // Two threshold factors, so that each search changes COMPONENTS and FIRST_PATH_VALID
    load_case("sym_min");
    configure_case();
    factor = '{setting_model[6][7:0], 8'd255};
    missed = 0;
    first_searching = 0;
    first_ended = 0;
    for (int round = 0; round < DONE_ROUNDS; round++) begin
      errors_before = error_count;
      status_words.delete();
      choice = round % 2;
      write_setting(6, {24'd0, factor[choice]});
      prepare_case("sym_min", 1'b0);
      old_components = components_model;
      old_first_path = first_path_model;
      start_burst();
      due = last_beat_due();

      // The first round of each factor measures the search, later ones read STATUS across its end
      if (round >= 2)
        read_status_from(due + search_ns[choice] + DONE_FROM_NS + ORDER_STEP_NS * round, 2);
      wait_burst_end();
      check_last_beat(due, $sformatf("round %0d", round));
      readout_slot_model = 1 - readout_slot_model;
      collect_report(case_first_record, records);
      what = $sformatf("round %0d, threshold factor %0d", round, factor[choice]);
      check_record_sequence(records, what);
      if (choice == 0)
        compare_records(records, what);
      model_from_records(records);
      if (round < 2)
        search_ns[choice] = measured_cycles * core_period();
      if (round == 1 && components_model == old_components && first_path_model == old_first_path)
        fail($sformatf("both threshold factors find %0d components, so new results cannot be told from old",
                       components_model));

      foreach (status_words[i]) begin
        status = status_words[i];
        what = $sformatf("round %0d, STATUS read taken %0.2f ns before the last record", round,
                         due + search_ns[choice] - status_times[i]);
        if (!busy_consistent(status))
          fail($sformatf("%s: STATUS %h, BUSY is not the OR of bits 0 to 2", what, status));
        if (status[ST_ARMED])
          fail($sformatf("%s: STATUS %h shows ARMED after the last beat", what, status));
        else if (status[ST_SEARCHING]) begin
          if (status[ST_DONE])
            fail($sformatf("%s: STATUS %h shows DONE while SEARCHING is set", what, status));
          if (status[20:16] !== 5'(old_components) || status[ST_FIRST_PATH] !== old_first_path)
            fail($sformatf("%s: STATUS %h shows the new COMPONENTS %0d or FIRST_PATH_VALID %0d while SEARCHING is set",
                           what, status, status[20:16], status[ST_FIRST_PATH]));
        end else begin
          if (!status[ST_DONE])
            fail($sformatf("%s: STATUS %h shows the search ended (SEARCHING clear) with DONE clear", what, status));
          if (status[20:16] !== 5'(components_model) || status[ST_FIRST_PATH] !== first_path_model)
            fail($sformatf("%s: STATUS %h shows SEARCHING clear with COMPONENTS %0d and FIRST_PATH_VALID %0d, expected %0d and %0d",
                           what, status, status[20:16], status[ST_FIRST_PATH], components_model, first_path_model));
        end
      end
      if (round >= 2) begin
        if (status_words[0][ST_SEARCHING])
          first_searching++;
        else
          first_ended++;
        if (status_words[1][ST_SEARCHING])
          fail($sformatf("round %0d: STATUS %h, still SEARCHING at the last read", round, status_words[1]));
      end
      reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 1, 0, 0), $sformatf("round %0d: STATUS", round),
                 ~STATUS_FLAGS | (1 << ST_DONE));

      if (error_count != errors_before)
        missed++;
      if (round < 2)
        note($sformatf("round %0d, factor %0d ... %0d components, last record %0.1f ns after the last beat", round,
                       factor[choice], components_model, search_ns[choice]));
      else
        note($sformatf("round %0d, factor %0d, STATUS %h and %h from %0.2f ns before the last record ... %s", round,
                       factor[choice], status_words[0], status_words[1], due + search_ns[choice] - status_times[0],
                       error_count == errors_before ? "ok" : "FAILED"));
    end
    write_setting(6, {24'd0, factor[0]});

    if (first_searching == 0 || first_ended == 0)
      fail($sformatf("the first read showed SEARCHING in %0d rounds and the end in %0d, so it never crossed the event",
                     first_searching, first_ended));
    note($sformatf("end of search ... %0d of %0d rounds failed", missed, DONE_ROUNDS));
  endtask

  // An abort by the correlator reset is one event in STATUS
  task automatic test_status_abort();
    logic [31:0] status;
    realtime offset;
    int errors_before;
    int missed;
    int seen_armed;
    int seen_aborted;
    string what;

    load_case("sym_min");
    configure_case();
    missed = 0;
    seen_armed = 0;
    seen_aborted = 0;
    for (int round = 0; round < ABORT_ROUNDS; round++) begin
      errors_before = error_count;
      offset = 0.43 + 1.0 * round - apb_period();
      prepare_case("sym_min", 1'b0);
      start_burst();
      wait (beats_offered >= 10 + round % 21);

      // A STATUS read with the correlator reset stepped across its core sample
      // The read is set up one APB cycle after the reference edge, so that the
      // reset can also come before it.
      records_at_reset = records_taken.size();
      fork
        begin
          @(negedge apb_pclk);
          reg_read(ADDR_STATUS, status);
        end
        begin
          @(negedge apb_pclk);
          #(offset + apb_period());
          pulse_corr_reset();
        end
      join
      what = $sformatf("round %0d, correlator reset at %0.2f ns from the setup of a STATUS read, %0d beats in", round,
                       offset, 10 + round % 21);
      if (!busy_consistent(status))
        fail($sformatf("%s: STATUS %h, BUSY is not the OR of bits 0 to 2", what, status));
      if (status[ST_SEARCHING] || status[ST_DONE])
        fail($sformatf("%s: STATUS %h shows a search", what, status));
      if (!status[ST_ARMED] && !status[ST_ABORTED])
        fail($sformatf("%s: STATUS %h shows neither ARMED nor ABORTED", what, status));
      else if (status[ST_ARMED] && status[ST_ABORTED])
        fail($sformatf("%s: STATUS %h shows ARMED and ABORTED together", what, status));
      else if (status[ST_ARMED])
        seen_armed++;
      else
        seen_aborted++;

      // Aborted, with no search and the readout slot kept
      wait_burst_end();
      wait_core_cycles(10);
      reg_expect(ADDR_STATUS, status_expected(0, 0, 0, 0, 0, 1), {what, ": STATUS after the abort"});
      wait_core_cycles(200);
      expect_no_records_since(records_at_reset, what);
      clear_flags();
      if (error_count != errors_before)
        missed++;
      note($sformatf("%s: STATUS %h ... %s", what, status, error_count == errors_before ? "ok" : "FAILED"));
    end

    if (seen_armed == 0 || seen_aborted == 0)
      fail($sformatf("the racing read showed ARMED in %0d rounds and ABORTED in %0d, so it never crossed the abort",
                     seen_armed, seen_aborted));
    note($sformatf("abort by the correlator reset ... %0d of %0d rounds failed", missed, ABORT_ROUNDS));
  endtask

  // Order tests that one entry of the run list can take in turn
  string order_test_names [4] = '{"apb_reset_cut", "status_slot", "status_done", "status_abort"};
  string order_tests [$];

  // Split a comma-separated list of order tests, false if a name is unknown
  function automatic bit take_order_tests(string list);
    string name;
    bit found;
    order_tests.delete();
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        found = 1'b0;
        foreach (order_test_names[j])
          if (order_test_names[j] == name)
            found = 1'b1;
        if (!found) begin
          order_tests.delete();
          return 1'b0;
        end
        order_tests.push_back(name);
        name = "";
      end else
        name = {name, list.substr(i, i)};
    end
    return 1'b1;
  endfunction

  // Main

  bit reset_done = 1'b0;
  string test_names [11] = '{"workload", "configs", "long", "edges", "arming", "readout",
                             "reset_core", "reset_corr", "reset_apb", "reset_all", "stress"};

  initial begin : main
    bit known;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_core_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    known = 1'b0;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        known = 1'b1;
    if (!known)
      known = take_order_tests(test_name);
    $display("%s: start, seed %0d, core clock %0d ps", test_name, seed, core_high_ps + core_low_ps);
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    initial_reset();
    reset_done = 1'b1;
  end

  // Each test is its own process
  initial begin : run_workload
    wait (reset_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_configs
    wait (reset_done);
    if (test_name == "configs") begin
      test_configs();
      finish_run();
    end
  end

  initial begin : run_long
    wait (reset_done);
    if (test_name == "long") begin
      test_long();
      finish_run();
    end
  end

  initial begin : run_edges
    wait (reset_done);
    if (test_name == "edges") begin
      test_edges();
      finish_run();
    end
  end

  initial begin : run_arming
    wait (reset_done);
    if (test_name == "arming") begin
      test_arming();
      finish_run();
    end
  end

  initial begin : run_readout
    wait (reset_done);
    if (test_name == "readout") begin
      test_readout();
      finish_run();
    end
  end

  initial begin : run_reset_core
    wait (reset_done);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin : run_reset_corr
    wait (reset_done);
    if (test_name == "reset_corr") begin
      test_reset_corr();
      finish_run();
    end
  end

  initial begin : run_reset_apb
    wait (reset_done);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin : run_reset_all
    wait (reset_done);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin : run_stress
    wait (reset_done);
    if (test_name == "stress") begin
      test_stress();
      finish_run();
    end
  end

  task automatic finish_run();
    apb_idle(4);
    if (error_count + pass_errors + report_errors + apb_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%s: %0d errors", test_name, error_count + pass_errors + report_errors + apb_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Order tests of a list run in turn, each under its own name
  initial begin : run_order_tests
    string list;
    wait (reset_done);
    if (order_tests.size() > 0) begin
      list = test_name;
      foreach (order_tests[i]) begin
        test_name = order_tests[i];
        case (test_name)
          "apb_reset_cut": test_apb_reset_cut();
          "status_slot": test_status_slot();
          "status_done": test_status_done();
          default: test_status_abort();
        endcase
      end
      test_name = list;
      finish_run();
    end
  end

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
