// Register map
module cir_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         access_write,
  input  logic [11:2]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  output logic         access_error,
  output logic [8:0]   cfg_symbol_taps,
  output logic [10:0]  cfg_symbol_count,
  output logic [2:0]   cfg_preshift,
  output logic [8:0]   cfg_window_start,
  output logic [9:0]   cfg_window_taps,
  output logic [8:0]   cfg_noise_taps,
  output logic [7:0]   cfg_threshold_factor,
  output logic [511:0] cfg_template,
  output logic [127:0] cfg_gain,
  output logic         arm,
  input  logic         armed,
  input  logic         readout_slot,
  input  logic         aborted,
  output logic         cir_rd_req,
  output logic [8:0]   cir_rd_tap,
  input  logic         cir_rd_done,
  input  logic [31:0]  cir_rd_data,
  input  logic [15:0]  drop_count,
  input  logic         searching,
  input  logic         search_done,
  input  logic [19:0]  result_threshold,
  input  logic [4:0]   result_components,
  input  logic         result_first_path_valid,
  input  logic         report_pending,
  output logic [4:0]   record_rd_index,
  input  logic [63:0]  record_rd_data,
  output logic         irq
);

  localparam logic [31:0] ID_VALUE = 32'h4349_5201;

  // Address decode

  logic [5:0] word;
  logic       page_main;
  logic       page_template;
  logic       page_gain;
  logic       page_record;
  logic       page_cir;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_irq_enable;
  logic       hit_threshold;
  logic       hit_drop_count;
  logic [6:0] hit_setting;
  logic       hit_gain;
  logic       hit_record;
  logic       mapped;
  logic       lockable;

  assign word          = access_address[7:2];
  assign page_main     = access_address[11:8] == 4'h0;
  assign page_template = access_address[11:8] == 4'h1;
  assign page_gain     = access_address[11:8] == 4'h2;
  assign page_record   = access_address[11:8] == 4'h3;
  assign page_cir      = access_address[11];

  assign hit_id         = page_main && word == 6'd0;
  assign hit_control    = page_main && word == 6'd1;
  assign hit_status     = page_main && word == 6'd2;
  assign hit_irq_enable = page_main && word == 6'd3;
  assign hit_threshold  = page_main && word == 6'd11;
  assign hit_drop_count = page_main && word == 6'd12;
  assign hit_gain       = page_gain && word[5:3] == 3'd0;
  assign hit_record     = page_record && word[5:1] <= 5'd16;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      hit_setting[i] = page_main && word == 6'(4 + i);
    end
  end

  assign lockable = |hit_setting || page_template || hit_gain;
  assign mapped   = hit_id || hit_control || hit_status || hit_irq_enable || hit_threshold
                 || hit_drop_count || lockable || hit_record || page_cir;

  // Arm check

  logic [10:0] window_end;
  logic        symbol_taps_ok;
  logic        symbol_count_ok;
  logic        window_start_ok;
  logic        window_taps_ok;
  logic        noise_taps_ok;
  logic        window_fits;
  logic        settings_ok;
  logic        busy;
  logic        locked;
  logic        arm_request;
  logic        arm_refused;

  assign window_end      = {1'b0, cfg_window_taps} + {2'b0, cfg_noise_taps};
  assign symbol_taps_ok  = cfg_symbol_taps[1:0] == 2'b00 && cfg_symbol_taps >= 9'd64;
  assign symbol_count_ok = cfg_symbol_count != 11'd0 && cfg_symbol_count <= 11'd1024;
  assign window_start_ok = cfg_window_start[1:0] == 2'b00 && cfg_window_start < cfg_symbol_taps;
  assign window_taps_ok  = cfg_window_taps[2:0] == 3'b000 && cfg_window_taps >= 10'd64
                        && cfg_window_taps <= 10'd512;
  assign noise_taps_ok   = cfg_noise_taps == 9'd16 || cfg_noise_taps == 9'd32 || cfg_noise_taps == 9'd64
                        || cfg_noise_taps == 9'd128 || cfg_noise_taps == 9'd256;
  assign window_fits     = window_end <= {2'b0, cfg_symbol_taps};
  assign settings_ok     = symbol_taps_ok && symbol_count_ok && window_start_ok && window_taps_ok
                        && noise_taps_ok && window_fits;

  assign busy        = armed || searching || report_pending;
  assign locked      = armed || searching;
  assign arm_request = access && access_write && hit_control && access_write_data[0];
  assign arm         = arm_request && !busy && settings_ok;
  assign arm_refused = arm_request && !(!busy && settings_ok);

  // Response

  logic write_refused;
  logic cir_read;
  logic [31:0] register_data;

  assign write_refused = access_write && lockable && locked;
  assign cir_read      = access && !access_write && page_cir;
  assign cir_rd_req    = cir_read;
  assign cir_rd_tap    = access_address[10:2];

  assign access_done      = (access && !cir_read) || cir_rd_done;
  assign access_error     = !cir_rd_done && (!mapped || write_refused || arm_refused);
  assign access_read_data = cir_rd_done ? cir_rd_data : (access_write || !mapped) ? 32'd0 : register_data;

  // Settings

  logic write;
  logic open_gates;
  logic [6:0] setting_write;

  assign write = access && access_write && !locked;

  // Open the gates while in reset, so that a two-state simulator that
  // starts with the reset already low still loads the reset values.
  assign open_gates = !rst_n;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      setting_write[i] = (write && hit_setting[i]) || open_gates;
    end
  end

  logic [6:0] setting_clk;

  for (genvar i = 0; i < 7; i++) begin : g_setting_gate
    cir_clock_gate u_gate (
      .clk        (clk),
      .enable     (setting_write[i]),
      .test_enable(scan_en),
      .gated_clk  (setting_clk[i])
    );
  end

  always_ff @(posedge setting_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_symbol_taps <= 9'd508;
    end else begin
      cfg_symbol_taps <= access_write_data[8:0];
    end
  end

  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_symbol_count <= 11'd1;
    end else begin
      cfg_symbol_count <= access_write_data[10:0];
    end
  end

  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_preshift <= 3'd0;
    end else begin
      cfg_preshift <= access_write_data[2:0];
    end
  end

  always_ff @(posedge setting_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_window_start <= 9'd0;
    end else begin
      cfg_window_start <= access_write_data[8:0];
    end
  end

  always_ff @(posedge setting_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_window_taps <= 10'd256;
    end else begin
      cfg_window_taps <= access_write_data[9:0];
    end
  end

  always_ff @(posedge setting_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_noise_taps <= 9'd64;
    end else begin
      cfg_noise_taps <= access_write_data[8:0];
    end
  end

  always_ff @(posedge setting_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold_factor <= 8'd64;
    end else begin
      cfg_threshold_factor <= access_write_data[7:0];
    end
  end

  // Template and gains

  for (genvar i = 0; i < 64; i++) begin : g_template
    logic       coefficient_clk;
    logic [7:0] coefficient;

    cir_clock_gate u_gate (
      .clk        (clk),
      .enable     ((write && page_template && word == 6'(i)) || open_gates),
      .test_enable(scan_en),
      .gated_clk  (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= access_write_data[7:0];
      end
    end

    assign cfg_template[8*i +: 8] = coefficient;
  end

  for (genvar i = 0; i < 8; i++) begin : g_gain
    logic        gain_clk;
    logic [15:0] gain;

    cir_clock_gate u_gate (
      .clk        (clk),
      .enable     ((write && hit_gain && word[2:0] == 3'(i)) || open_gates),
      .test_enable(scan_en),
      .gated_clk  (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= '0;
      end else begin
        gain <= access_write_data[15:0];
      end
    end

    assign cfg_gain[16*i +: 16] = gain;
  end

  // Status and interrupt

  logic       done_flag;
  logic       arm_error_flag;
  logic       aborted_flag;
  logic [1:0] irq_enable;
  logic       status_clear;
  logic [31:0] status;

  assign status_clear = access && access_write && hit_status;

  // set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag      <= 1'b0;
      arm_error_flag <= 1'b0;
      aborted_flag   <= 1'b0;
    end else begin
      done_flag      <= search_done || (done_flag && !(status_clear && access_write_data[8]));
      arm_error_flag <= arm_refused || (arm_error_flag && !(status_clear && access_write_data[9]));
      aborted_flag   <= aborted || (aborted_flag && !(status_clear && access_write_data[10]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (access && access_write && hit_irq_enable) begin
      irq_enable <= access_write_data[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (done_flag && irq_enable[0]) || ((arm_error_flag || aborted_flag) && irq_enable[1]);
    end
  end

  assign status = {
    7'd0,
    result_first_path_valid,
    3'd0,
    result_components,
    3'd0,
    readout_slot,
    1'b0,
    aborted_flag,
    arm_error_flag,
    done_flag,
    4'd0,
    busy,
    report_pending,
    searching,
    armed
  };

  // Read mux

  assign record_rd_index = word[5:1];

  always_comb begin
    register_data = '0;
    if (hit_id) begin
      register_data = ID_VALUE;
    end
    if (hit_status) begin
      register_data = status;
    end
    if (hit_irq_enable) begin
      register_data = {30'd0, irq_enable};
    end
    if (hit_setting[0]) begin
      register_data = {23'd0, cfg_symbol_taps};
    end
    if (hit_setting[1]) begin
      register_data = {21'd0, cfg_symbol_count};
    end
    if (hit_setting[2]) begin
      register_data = {29'd0, cfg_preshift};
    end
    if (hit_setting[3]) begin
      register_data = {23'd0, cfg_window_start};
    end
    if (hit_setting[4]) begin
      register_data = {22'd0, cfg_window_taps};
    end
    if (hit_setting[5]) begin
      register_data = {23'd0, cfg_noise_taps};
    end
    if (hit_setting[6]) begin
      register_data = {24'd0, cfg_threshold_factor};
    end
    if (hit_threshold) begin
      register_data = {12'd0, result_threshold};
    end
    if (hit_drop_count) begin
      register_data = {16'd0, drop_count};
    end
    if (page_template) begin
      register_data = {24'd0, cfg_template[8*word +: 8]};
    end
    if (hit_gain) begin
      register_data = {16'd0, cfg_gain[16*word[2:0] +: 16]};
    end
    if (hit_record) begin
      register_data = word[0] ? record_rd_data[63:32] : record_rd_data[31:0];
    end
  end

endmodule
