// Four-state reset check of the netlist
`timescale 1ns / 1ps

module cir_xcheck_tb;

  localparam realtime CoreHalf = 7.299ns / 2;
  localparam realtime CorrHalf = 8.012ns / 2;
  localparam realtime ApbHalf  = 20ns / 2;

  // Minimum reset lengths from the interface description, section Resets
  localparam realtime CoreResetLength = 80ns;
  localparam realtime CorrResetLength = 40ns;
  localparam realtime ApbResetLength  = 80ns;

  logic        core_clk = 1'b0;
  logic        corr_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        corr_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        corr_valid = 1'b0;
  logic [79:0] corr_data = '0;
  logic [95:0] pass_in = '0;
  logic [95:0] pass_out;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready = 1'b1;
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

  cir_top u_dut (
    .core_clk    (core_clk),
    .corr_clk    (corr_clk),
    .apb_pclk    (apb_pclk),
    .core_rst_n  (core_rst_n),
    .corr_rst_n  (corr_rst_n),
    .apb_presetn (apb_presetn),
    .corr_valid  (corr_valid),
    .corr_data   (corr_data),
    .pass_in     (pass_in),
    .pass_out    (pass_out),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(report_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, started at different phases
  initial begin
    #1.3ns;
    forever #CoreHalf core_clk = ~core_clk;
  end

  initial begin
    #2.1ns;
    forever #CorrHalf corr_clk = ~corr_clk;
  end

  initial begin
    #0.7ns;
    forever #ApbHalf apb_pclk = ~apb_pclk;
  end

  // Release each reset after its minimum length
  initial begin
    #CoreResetLength core_rst_n = 1'b1;
  end

  initial begin
    #CorrResetLength corr_rst_n = 1'b1;
  end

  initial begin
    #ApbResetLength apb_presetn = 1'b1;
  end

  // Count unknown values on every output at each edge of its clock
  // The outputs are checked through reset as well, since the interface
  // description gives their values while each reset is asserted.
  int core_cycles;
  int corr_cycles;
  int apb_cycles;
  int x_count[string];
  realtime first_x[string];

  function automatic void note(string name, bit unknown);
    if (!x_count.exists(name)) begin
      x_count[name] = 0;
    end
    if (unknown) begin
      if (x_count[name] == 0) begin
        first_x[name] = $realtime;
      end
      x_count[name]++;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycles += int'(core_rst_n);
    note("report_valid", $isunknown(report_valid));
    note("report_data", $isunknown(report_data));
  end

  always @(posedge corr_clk) begin
    corr_cycles += int'(corr_rst_n);
    note("pass_out", $isunknown(pass_out));
  end

  always @(posedge apb_pclk) begin
    apb_cycles += int'(apb_presetn);
    note("apb_pready", $isunknown(apb_pready));
    note("apb_pslverr", $isunknown(apb_pslverr));
    note("irq", $isunknown(irq));
    note("apb_prdata", $isunknown(apb_prdata));
  end

  // Run, then report each output
  int apb_run_cycles = 300;
  string controls[$] = '{"report_valid", "apb_pready", "apb_pslverr", "irq"};
  string data_outputs[$] = '{"report_data", "pass_out", "apb_prdata"};

  initial begin
    int failures;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("apb_cycles=%d", apb_run_cycles));
    $display("xcheck: resets low for %0t (core), %0t (corr), %0t (APB), scan_en and test_mode low",
             CoreResetLength, CorrResetLength, ApbResetLength);

    wait (apb_presetn && core_rst_n && corr_rst_n);
    $display("xcheck: resets released at %0t, running %0d APB cycles with idle inputs",
             $realtime, apb_run_cycles);
    repeat (apb_run_cycles) @(posedge apb_pclk);
    $display("xcheck: ran %0d core, %0d correlator and %0d APB cycles after release",
             core_cycles, corr_cycles, apb_cycles);

    failures = 0;
    foreach (controls[index]) begin
      automatic string name = controls[index];
      if (!x_count.exists(name)) begin
        $display("xcheck: %s never checked", name);
        failures++;
      end else if (x_count[name] > 0) begin
        $display("xcheck: %s X in %0d cycles, first at %0t, FAIL", name, x_count[name], first_x[name]);
        failures++;
      end else begin
        $display("xcheck: %s known, pass", name);
      end
    end
    foreach (data_outputs[index]) begin
      automatic string name = data_outputs[index];
      if (!x_count.exists(name)) begin
        $display("xcheck: %s never checked (not required)", name);
      end else if (x_count[name] > 0) begin
        $display("xcheck: %s X in %0d cycles, first at %0t (not required)", name, x_count[name], first_x[name]);
      end else begin
        $display("xcheck: %s known", name);
      end
    end

    if (failures > 0) begin
      $error("xcheck: FAIL, %0d control outputs unknown during or after reset", failures);
    end else begin
      $display("xcheck: PASS, no control output unknown during or after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $fatal(1, "xcheck: FAIL, time limit reached");
  end

endmodule
