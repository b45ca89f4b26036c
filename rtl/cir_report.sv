// Record store and report port
module cir_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        record_write,
  input  logic [63:0] record_data,
  input  logic        search_end,
  input  logic [4:0]  record_rd_index,
  output logic [63:0] record_rd_data,
  output logic        report_pending,
  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready
);

  localparam int RECORDS = 17;

  // Expand a stored record
  // The store keeps LAST, KIND, VALID and bits 47:0, since the other bits
  // are reserved.
  function automatic logic [63:0] unpack_record(input logic [50:0] record);
    return {record[50:48], 13'd0, record[47:0]};
  endfunction

  // Hold the newest record
  // It is written to the store once the next record arrives or the search
  // ends, so that every record is stored once, with its final LAST bit.
  logic        held_valid;
  logic [49:0] held_record;
  logic        commit;
  logic        commit_last;

  assign commit      = held_valid && (record_write || search_end);
  assign commit_last = search_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_record <= '0;
    end else if (clear) begin
      held_valid  <= 1'b0;
    end else if (record_write) begin
      held_valid  <= 1'b1;
      held_record <= {record_data[62:61], record_data[47:0]};
    end else if (search_end) begin
      held_valid  <= 1'b0;
    end
  end

  // Store the records
  logic [50:0] store [RECORDS];
  logic [4:0]  stored_count;
  logic        store_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (clear) begin
      stored_count <= '0;
    end else if (commit) begin
      stored_count <= stored_count + 5'd1;
    end
  end

  // Clock the store only for a commit
  // The gate is also open in reset, so that a two-state simulator that
  // starts with the reset already low still loads the reset values.
  cir_clock_gate u_store_gate (
    .clk        (clk),
    .enable     (commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < RECORDS; index++) begin
        store[index] <= '0;
      end
    end else if (commit) begin
      for (int index = 0; index < RECORDS; index++) begin
        if (stored_count == 5'(index)) begin
          store[index] <= {commit_last, held_record};
        end
      end
    end
  end

  // Read a record by number
  always_comb begin
    record_rd_data = '0;
    for (int index = 0; index < RECORDS; index++) begin
      if (record_rd_index == 5'(index)) begin
        record_rd_data = unpack_record(store[index]);
      end
    end
  end

  // Offer the records in order
  logic [4:0]  send_index;
  logic [50:0] send_record;
  logic        advance;

  always_comb begin
    send_record = '0;
    for (int index = 0; index < RECORDS; index++) begin
      if (send_index == 5'(index)) begin
        send_record = store[index];
      end
    end
  end

  assign advance = !report_valid || report_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index   <= '0;
      report_valid <= 1'b0;
      report_data  <= '0;
    end else if (clear) begin
      send_index   <= '0;
    end else if (advance) begin
      if (send_index < stored_count) begin
        send_index   <= send_index + 5'd1;
        report_valid <= 1'b1;
        report_data  <= unpack_record(send_record);
      end else begin
        report_valid <= 1'b0;
        report_data  <= '0;
      end
    end
  end

  // Flag the records that wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
    end else if (record_write) begin
      report_pending <= 1'b1;
    end else if (report_valid && report_ready && report_data[63]) begin
      report_pending <= 1'b0;
    end
  end

endmodule
