// Residual store
module cir_residual_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  input  logic [3:0]       write_enable,
  input  logic [3:0][5:0]  write_address,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0][1:0]  write_tap_mask,
  output logic [255:0]     read_data
);

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][5:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [3:0][1:0]  bank_tap_mask;
  logic [3:0][63:0] bank_mask;
  logic [3:0][63:0] bank_dout;
  logic [3:0]       bank_accessed;

  // Register each bank's access
  // Every macro input comes straight from a register, so a request reaches
  // the banks one cycle after it is made.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable   <= '0;
      bank_write    <= '0;
      bank_address  <= '0;
      bank_tap_mask <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank]   <= read_enable || write_enable[bank];
        bank_write[bank]    <= write_enable[bank];
        bank_address[bank]  <= write_enable[bank] ? write_address[bank] : read_address;
        bank_tap_mask[bank] <= write_tap_mask[bank];
      end
    end
  end

  // Clock each bank's write data only for a write to it
  // The gates are also open in reset, so that a two-state simulator that
  // starts with the reset already low still loads the reset values.
  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    logic        data_clk;
    logic [63:0] data;

    cir_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable[bank] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= write_data[bank];
      end
    end

    assign bank_data[bank] = data;
  end

  // Spread each tap's mask over its 32 bits
  for (genvar bank = 0; bank < 4; bank++) begin : g_mask
    assign bank_mask[bank] = {{32{bank_tap_mask[bank][1]}}, {32{bank_tap_mask[bank][0]}}};
  end

  // Connect the banks
  cir_sram_1p_64x64 u_res_bank0 (
    .clk (clk),
    .en  (bank_enable[0]),
    .we  (bank_write[0]),
    .addr(bank_address[0]),
    .din (bank_data[0]),
    .mask(bank_mask[0]),
    .dout(bank_dout[0])
  );

  cir_sram_1p_64x64 u_res_bank1 (
    .clk (clk),
    .en  (bank_enable[1]),
    .we  (bank_write[1]),
    .addr(bank_address[1]),
    .din (bank_data[1]),
    .mask(bank_mask[1]),
    .dout(bank_dout[1])
  );

  cir_sram_1p_64x64 u_res_bank2 (
    .clk (clk),
    .en  (bank_enable[2]),
    .we  (bank_write[2]),
    .addr(bank_address[2]),
    .din (bank_data[2]),
    .mask(bank_mask[2]),
    .dout(bank_dout[2])
  );

  cir_sram_1p_64x64 u_res_bank3 (
    .clk (clk),
    .en  (bank_enable[3]),
    .we  (bank_write[3]),
    .addr(bank_address[3]),
    .din (bank_data[3]),
    .mask(bank_mask[3]),
    .dout(bank_dout[3])
  );

  // Note the banks that the last edge enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_accessed <= '0;
    end else begin
      bank_accessed <= bank_enable;
    end
  end

  // Capture a bank's output in the cycle after its access
  // The register takes the pins with no logic before it, because the read
  // data arrives late in the cycle. A bank holds its output between
  // accesses, so the register holds the value that a capture in every
  // cycle would give.
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic        capture_clk;
    logic [63:0] data;

    cir_clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_accessed[bank] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= bank_dout[bank];
      end
    end

    assign read_data[64*bank +: 64] = data;
  end

endmodule
