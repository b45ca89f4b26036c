// Phalaborwa-CIR top level
module cir_top #(
  parameter int SUB_TAPS = 2
) (
  input  logic        core_clk,
  input  logic        corr_clk,
  input  logic        apb_pclk,
  input  logic        core_rst_n,
  input  logic        corr_rst_n,
  input  logic        apb_presetn,
  input  logic        corr_valid,
  input  logic [79:0] corr_data,
  input  logic [95:0] pass_in,
  output logic [95:0] pass_out,
  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets

  logic core_rst_sync_n;
  logic corr_rst_sync_n;
  logic apb_rst_sync_n;
  logic fifo_write_rst_n;

  cir_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  cir_reset_sync u_corr_reset_sync (
    .clk      (corr_clk),
    .rst_n    (corr_rst_n),
    .test_mode(test_mode),
    .rst_n_out(corr_rst_sync_n)
  );

  cir_reset_sync u_apb_reset_sync (
    .clk      (apb_pclk),
    .rst_n    (apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_sync_n)
  );

  // Either reset holds the FIFO write side, so that a core reset alone
  // cannot leave stale beats behind for the next measurement.
  cir_reset_sync u_fifo_reset_sync (
    .clk      (corr_clk),
    .rst_n    (corr_rst_n && core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fifo_write_rst_n)
  );

  // Pass-through

  cir_pass_through u_pass_through (
    .clk     (corr_clk),
    .rst_n   (corr_rst_sync_n),
    .pass_in (pass_in),
    .pass_out(pass_out)
  );

  // Ingest

  logic        armed;
  logic        beat_valid;
  logic [79:0] beat_data;
  logic        beat_first;
  logic        writer_reset;
  logic [15:0] drop_count;

  cir_ingest_fifo u_ingest_fifo (
    .corr_clk    (corr_clk),
    .write_rst_n (fifo_write_rst_n),
    .drop_rst_n  (corr_rst_sync_n),
    .scan_en     (scan_en),
    .corr_valid  (corr_valid),
    .corr_data   (corr_data),
    .core_clk    (core_clk),
    .read_rst_n  (core_rst_sync_n),
    .armed       (armed),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .writer_reset(writer_reset),
    .drop_count  (drop_count)
  );

  // Accumulator

  logic [8:0]   cfg_symbol_taps;
  logic [10:0]  cfg_symbol_count;
  logic [2:0]   cfg_preshift;
  logic         arm;
  logic         readout_slot;
  logic         aborted;
  logic         acc_done;
  logic         acc_saturated;
  logic         search_rd_req;
  logic [6:0]   search_rd_addr;
  logic         search_rd_valid;
  logic [127:0] search_rd_data;
  logic         cir_rd_req;
  logic [8:0]   cir_rd_tap;
  logic         cir_rd_done;
  logic [31:0]  cir_rd_data;

  cir_accumulator u_accumulator (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg_symbol_taps (cfg_symbol_taps),
    .cfg_symbol_count(cfg_symbol_count),
    .cfg_preshift    (cfg_preshift),
    .arm             (arm),
    .armed           (armed),
    .readout_slot    (readout_slot),
    .aborted         (aborted),
    .acc_done        (acc_done),
    .acc_saturated   (acc_saturated),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .writer_reset    (writer_reset),
    .search_rd_req   (search_rd_req),
    .search_rd_addr  (search_rd_addr),
    .search_rd_valid (search_rd_valid),
    .search_rd_data  (search_rd_data),
    .cir_rd_req      (cir_rd_req),
    .cir_rd_tap      (cir_rd_tap),
    .cir_rd_done     (cir_rd_done),
    .cir_rd_data     (cir_rd_data)
  );

  // Search

  logic [8:0]   cfg_window_start;
  logic [9:0]   cfg_window_taps;
  logic [8:0]   cfg_noise_taps;
  logic [7:0]   cfg_threshold_factor;
  logic [511:0] cfg_template;
  logic [127:0] cfg_gain;
  logic         searching;
  logic         search_done;
  logic [19:0]  result_threshold;
  logic [4:0]   result_components;
  logic         result_first_path_valid;
  logic         report_pending;
  logic [4:0]   record_rd_index;
  logic [63:0]  record_rd_data;

  cir_search_control #(
    .SUB_TAPS(SUB_TAPS)
  ) u_search (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .cfg_symbol_taps        (cfg_symbol_taps),
    .cfg_window_start       (cfg_window_start),
    .cfg_window_taps        (cfg_window_taps),
    .cfg_noise_taps         (cfg_noise_taps),
    .cfg_threshold_factor   (cfg_threshold_factor),
    .cfg_template           (cfg_template),
    .cfg_gain               (cfg_gain),
    .acc_done               (acc_done),
    .search_rd_req          (search_rd_req),
    .search_rd_addr         (search_rd_addr),
    .search_rd_valid        (search_rd_valid),
    .search_rd_data         (search_rd_data),
    .searching              (searching),
    .search_done            (search_done),
    .result_threshold       (result_threshold),
    .result_components      (result_components),
    .result_first_path_valid(result_first_path_valid),
    .report_pending         (report_pending),
    .record_rd_index        (record_rd_index),
    .record_rd_data         (record_rd_data),
    .report_valid           (report_valid),
    .report_data            (report_data),
    .report_ready           (report_ready)
  );

  // Register access

  logic        access;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        core_irq;

  cir_apb_bridge u_apb_bridge (
    .apb_clk          (apb_pclk),
    .apb_rst_n        (apb_rst_sync_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .irq              (irq),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .core_irq         (core_irq)
  );

  cir_registers u_registers (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .access                 (access),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_done            (access_done),
    .access_read_data       (access_read_data),
    .access_error           (access_error),
    .cfg_symbol_taps        (cfg_symbol_taps),
    .cfg_symbol_count       (cfg_symbol_count),
    .cfg_preshift           (cfg_preshift),
    .cfg_window_start       (cfg_window_start),
    .cfg_window_taps        (cfg_window_taps),
    .cfg_noise_taps         (cfg_noise_taps),
    .cfg_threshold_factor   (cfg_threshold_factor),
    .cfg_template           (cfg_template),
    .cfg_gain               (cfg_gain),
    .arm                    (arm),
    .armed                  (armed),
    .readout_slot           (readout_slot),
    .aborted                (aborted),
    .cir_rd_req             (cir_rd_req),
    .cir_rd_tap             (cir_rd_tap),
    .cir_rd_done            (cir_rd_done),
    .cir_rd_data            (cir_rd_data),
    .drop_count             (drop_count),
    .searching              (searching),
    .search_done            (search_done),
    .result_threshold       (result_threshold),
    .result_components      (result_components),
    .result_first_path_valid(result_first_path_valid),
    .report_pending         (report_pending),
    .record_rd_index        (record_rd_index),
    .record_rd_data         (record_rd_data),
    .irq                    (core_irq)
  );

  // tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
