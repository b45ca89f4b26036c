// Ingest FIFO, correlator to core
module cir_ingest_fifo (
  input  logic        corr_clk,
  input  logic        write_rst_n,
  input  logic        drop_rst_n,
  input  logic        scan_en,
  input  logic        corr_valid,
  input  logic [79:0] corr_data,
  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        armed,
  output logic        beat_valid,
  output logic [79:0] beat_data,
  output logic        beat_first,
  output logic        writer_reset,
  output logic [15:0] drop_count
);

  logic [80:0] entry [8];
  logic [3:0]  read_gray;

  // Write side

  logic       armed_seen;
  logic [3:0] read_gray_sync;
  logic       gap_seen;
  logic       taking;
  logic       write_ready;
  logic [3:0] write_ptr;
  logic [3:0] write_gray;
  logic [3:0] write_ptr_next;
  logic       full;
  logic       accept;
  logic       push;
  logic       drop;

  cir_sync #(.WIDTH(1), .STAGES(2)) u_sync_armed (
    .clk  (corr_clk),
    .rst_n(write_rst_n),
    .d    (armed),
    .q    (armed_seen)
  );

  cir_sync #(.WIDTH(4), .STAGES(2)) u_sync_read_ptr (
    .clk  (corr_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  assign full           = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign accept         = armed_seen && corr_valid && gap_seen;
  assign push           = accept && !full;
  assign drop           = accept && full;
  assign write_ptr_next = write_ptr + 4'd1;

  // start on the first valid beat after a gap
  always_ff @(posedge corr_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      gap_seen <= 1'b0;
      taking   <= 1'b0;
    end else if (!armed_seen) begin
      gap_seen <= 1'b0;
      taking   <= 1'b0;
    end else begin
      if (!corr_valid) begin
        gap_seen <= 1'b1;
      end
      if (accept) begin
        taking <= 1'b1;
      end
    end
  end

  // advance the write pointer
  always_ff @(posedge corr_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ready <= 1'b0;
      write_ptr   <= '0;
      write_gray  <= '0;
    end else begin
      write_ready <= 1'b1;
      if (push) begin
        write_ptr  <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
    end
  end

  // store the beat with its start flag
  // Each entry has its own gate, which opens only for a write to that
  // entry, so the entries need no load enable.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [80:0] word;

    cir_clock_gate u_gate (
      .clk        (corr_clk),
      .enable     (push && write_ptr[2:0] == 3'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {!taking, corr_data};
    end

    assign entry[index] = word;
  end

  // Drop counter

  logic        dropped;
  logic [15:0] drop_gray;
  logic [15:0] drop_binary;
  logic [15:0] drop_binary_next;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  assign drop_binary      = gray_to_binary(drop_gray);
  assign drop_binary_next = drop_binary + 16'd1;

  // Register the drop under the write side's reset
  // The full test reads flops that write_rst_n clears at slightly different
  // instants, so at a core reset alone it can flag a drop for a moment. This
  // flop only falls to 0 under that clear, and the counter, which only the
  // correlator reset clears, counts from it.
  always_ff @(posedge corr_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= drop;
    end
  end

  // count in Gray code so that the core can sample it
  always_ff @(posedge corr_clk or negedge drop_rst_n) begin
    if (!drop_rst_n) begin
      drop_gray <= '0;
    end else if (dropped) begin
      drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
    end
  end

  // Read side

  logic [3:0]  write_gray_sync;
  logic        write_ready_sync;
  logic [15:0] drop_gray_sync;
  logic [3:0]  read_ptr;
  logic [3:0]  read_ptr_next;
  logic        empty;

  // Three stages on the pointer, one more than on write_ready, so that a
  // correlator reset is seen before the pointer's jump to zero.
  cir_sync #(.WIDTH(4), .STAGES(3)) u_sync_write_ptr (
    .clk  (core_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  cir_sync #(.WIDTH(1), .STAGES(2)) u_sync_write_ready (
    .clk  (core_clk),
    .rst_n(read_rst_n),
    .d    (write_ready),
    .q    (write_ready_sync)
  );

  cir_sync #(.WIDTH(16), .STAGES(2)) u_sync_drop (
    .clk  (core_clk),
    .rst_n(read_rst_n),
    .d    (drop_gray),
    .q    (drop_gray_sync)
  );

  assign writer_reset  = !write_ready_sync;
  assign empty         = read_gray == write_gray_sync;
  assign read_ptr_next = read_ptr + 4'd1;

  // empty the read side while the writer is in reset
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      beat_valid <= 1'b0;
    end else if (writer_reset) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= !empty;
      if (!empty) begin
        read_ptr  <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

  // read one entry every cycle
  always_ff @(posedge core_clk) begin
    if (!empty) begin
      {beat_first, beat_data} <= entry[read_ptr[2:0]];
    end
  end

  assign drop_count = gray_to_binary(drop_gray_sync);

endmodule
