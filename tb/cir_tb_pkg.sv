// Testbench constants and functions

`timescale 1ns/1ps

package cir_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS           = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h00C;
  localparam logic [11:0] ADDR_SYMBOL_TAPS      = 12'h010;
  localparam logic [11:0] ADDR_SYMBOL_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_PRESHIFT         = 12'h018;
  localparam logic [11:0] ADDR_WINDOW_START     = 12'h01C;
  localparam logic [11:0] ADDR_WINDOW_TAPS      = 12'h020;
  localparam logic [11:0] ADDR_NOISE_TAPS       = 12'h024;
  localparam logic [11:0] ADDR_THRESHOLD_FACTOR = 12'h028;
  localparam logic [11:0] ADDR_THRESHOLD        = 12'h02C;
  localparam logic [11:0] ADDR_DROP_COUNT       = 12'h030;
  localparam logic [11:0] ADDR_TEMPLATE         = 12'h100;
  localparam logic [11:0] ADDR_GAIN             = 12'h200;
  localparam logic [11:0] ADDR_RECORD           = 12'h300;
  localparam logic [11:0] ADDR_CIR              = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4349_5201;
  localparam logic [31:0] CASE_TAG = 32'h4349_5231;

  // Settings in register order, with their widths and reset values
  localparam int SETTING_COUNT = 7;
  localparam logic [11:0] SETTING_ADDR [SETTING_COUNT] = '{
    ADDR_SYMBOL_TAPS, ADDR_SYMBOL_COUNT, ADDR_PRESHIFT, ADDR_WINDOW_START,
    ADDR_WINDOW_TAPS, ADDR_NOISE_TAPS, ADDR_THRESHOLD_FACTOR};
  localparam logic [31:0] SETTING_MASK [SETTING_COUNT] = '{
    32'h1FF, 32'h7FF, 32'h7, 32'h1FF, 32'h3FF, 32'h1FF, 32'hFF};
  localparam logic [31:0] SETTING_RESET [SETTING_COUNT] = '{
    32'd508, 32'd1, 32'd0, 32'd0, 32'd256, 32'd64, 32'd64};

  // STATUS fields
  localparam int ST_ARMED          = 0;
  localparam int ST_SEARCHING      = 1;
  localparam int ST_REPORT_PENDING = 2;
  localparam int ST_BUSY           = 3;
  localparam int ST_DONE           = 8;
  localparam int ST_ARM_ERROR      = 9;
  localparam int ST_ABORTED        = 10;
  localparam int ST_READOUT_SLOT   = 12;
  localparam int ST_FIRST_PATH     = 24;
  localparam logic [31:0] STATUS_RESET = 32'h0000_1000;
  localparam logic [31:0] STATUS_FLAGS = 32'h0000_0700;

  // Case file words
  localparam int CW_SYMBOL_TAPS    = 1;
  localparam int CW_SYMBOL_COUNT   = 2;
  localparam int CW_WINDOW_TAPS    = 5;
  localparam int CW_SEED           = 8;
  localparam int CW_AMPLITUDE      = 9;
  localparam int CW_ACCEPTED       = 10;
  localparam int CW_RECORDS        = 11;
  localparam int CW_THRESHOLD      = 12;
  localparam int CW_COMPONENTS     = 13;
  localparam int CW_FIRST_PATH     = 14;
  localparam int CW_TEMPLATE       = 16;
  localparam int CW_GAIN           = 80;
  localparam int CW_RECORD         = 96;
  localparam int CW_SIGNAL         = 256;
  localparam int CW_CIR            = 1024;
  localparam int CASE_WORDS        = 2048;

  function automatic bit irq_expected(logic [31:0] status, logic [31:0] irq_enable);
    return (status[ST_DONE] && irq_enable[0]) ||
           ((status[ST_ARM_ERROR] || status[ST_ABORTED]) && irq_enable[1]);
  endfunction

  // Noise generator of the case format
  function automatic int noise_next(inout logic [31:0] state, input int amplitude);
    logic [31:0] v;
    if (amplitude == 0)
      return 0;
    state = state * 32'd1664525 + 32'd1013904223;
    v = {16'd0, state[31:16]};
    return int'(v % (2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic logic [9:0] clamp10(int value);
    if (value > 511)
      return 10'd511;
    if (value < -512)
      return 10'h200;
    return value[9:0];
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'(signed'(value));
  endfunction

  // Record fields
  function automatic bit record_last(logic [63:0] rec);
    return rec[63];
  endfunction

  function automatic string record_text(logic [63:0] rec);
    if (!rec[62])
      return $sformatf("first path last=%0d valid=%0d threshold=%0d start=%0d peak=%0d crossing=%0d",
                       rec[63], rec[61], rec[46:27], rec[26:18], rec[17:9], rec[8:0]);
    return $sformatf("component last=%0d index=%0d delay=%0d q=%0d i=%0d",
                     rec[63], rec[47:44], rec[43:32], $signed(rec[31:16]), $signed(rec[15:0]));
  endfunction

endpackage
