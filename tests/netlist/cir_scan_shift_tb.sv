// Scan shift through every chain
`timescale 1ns / 1ps

module cir_scan_shift_tb;

  localparam int Chains = 16;
  localparam realtime ShiftHalf = 20ns;
  localparam int MaxCycles = 8192;

  logic        shift_clk = 1'b0;
  logic [79:0] corr_data = '0;
  logic [95:0] pass_in = '0;
  logic [95:0] pass_out;
  logic        report_valid;
  logic [63:0] report_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Shift mode with the resets released
  cir_top u_dut (
    .core_clk    (shift_clk),
    .corr_clk    (shift_clk),
    .apb_pclk    (shift_clk),
    .core_rst_n  (1'b1),
    .corr_rst_n  (1'b1),
    .apb_presetn (1'b1),
    .corr_valid  (1'b0),
    .corr_data   (corr_data),
    .pass_in     (pass_in),
    .pass_out    (pass_out),
    .report_valid(report_valid),
    .report_data (report_data),
    .report_ready(1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    forever #ShiftHalf shift_clk = ~shift_clk;
  end

  int length[Chains];
  bit inverted[Chains];
  bit stimulus[Chains][MaxCycles];
  bit observed[Chains][MaxCycles];

  initial begin
    int longest;
    int marker_cycle;
    int cycles;
    int seed;
    int failures;

    // Read the chain lengths traced from the netlist
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +chain_length_%0d", chain);
      end
      flag = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Lay out the pattern: zeros, one marker, then random bits
    marker_cycle = longest + 8;
    cycles = marker_cycle + 2 * longest + 64;
    if (cycles > MaxCycles) begin
      $fatal(1, "scan_shift: %0d cycles exceed the bench limit of %0d", cycles, MaxCycles);
    end
    void'($urandom(seed));
    for (int chain = 0; chain < Chains; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus[chain][cycle] = cycle == marker_cycle ? 1'b1 : cycle > marker_cycle ? 1'($urandom) : 1'b0;
      end
    end
    $display("scan_shift: shifting %0d cycles at 25 MHz through %0d chains, longest %0d flops, seed %0d",
             cycles, Chains, longest, seed);

    // Shift, driving and sampling away from the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each output with its input delayed by the chain length
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int marker_delay;
      int mismatches;
      int first_mismatch;

      marker_delay = -1;
      for (int cycle = marker_cycle; cycle < cycles; cycle++) begin
        if ((observed[chain][cycle] ^ inverted[chain]) == 1'b1) begin
          marker_delay = cycle - marker_cycle;
          break;
        end
      end

      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != (stimulus[chain][cycle - length[chain]] ^ inverted[chain])) begin
          if (mismatches == 0) begin
            first_mismatch = cycle;
          end
          mismatches++;
        end
      end

      if (mismatches == 0 && marker_delay == length[chain]) begin
        $display("scan_shift: chain %2d  %4d flops  marker after %4d cycles  %4d bits compared  pass",
                 chain, length[chain], marker_delay, cycles - length[chain]);
      end else begin
        $display("scan_shift: chain %2d  %4d flops  marker after %4d cycles  %4d of %4d bits wrong, first at cycle %0d  FAIL",
                 chain, length[chain], marker_delay, mismatches, cycles - length[chain], first_mismatch);
        failures++;
      end
    end

    if (failures > 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, Chains);
      $fatal(1, "scan_shift: %0d chains failed", failures);
    end
    $display("scan_shift: PASS, %0d chains", Chains);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * ShiftHalf * (MaxCycles + 100));
    $fatal(1, "scan_shift: FAIL, time limit reached");
  end

endmodule
