// Coherent accumulator
module cir_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   cfg_symbol_taps,
  input  logic [10:0]  cfg_symbol_count,
  input  logic [2:0]   cfg_preshift,
  input  logic         arm,
  output logic         armed,
  output logic         readout_slot,
  output logic         aborted,
  output logic         acc_done,
  output logic         acc_saturated,
  input  logic         beat_valid,
  input  logic [79:0]  beat_data,
  input  logic         beat_first,
  input  logic         writer_reset,
  input  logic         search_rd_req,
  input  logic [6:0]   search_rd_addr,
  output logic         search_rd_valid,
  output logic [127:0] search_rd_data,
  input  logic         cir_rd_req,
  input  logic [8:0]   cir_rd_tap,
  output logic         cir_rd_done,
  output logic [31:0]  cir_rd_data
);

  // Measurement state

  logic        started;
  logic        finishing;
  logic        later_symbol;
  logic [6:0]  beat_index;
  logic [9:0]  symbol_index;
  logic [2:0]  finish_pipe;
  logic        take;
  logic        last_beat;
  logic        last_symbol;
  logic        last_take;

  // A beat that meets the correlator reset is dropped, so that an abort and
  // the last beat never both act.
  assign take        = beat_valid && armed && !finishing && !writer_reset && (started || beat_first);
  assign last_beat   = beat_index == cfg_symbol_taps[8:2] - 7'd1;
  assign last_symbol = {1'b0, symbol_index} == cfg_symbol_count - 11'd1;
  assign last_take   = take && last_beat && last_symbol;

  // Abort on a correlator reset, unless every beat is in. The flag is set
  // at the edge that clears ARMED, so no STATUS read sees neither.
  assign aborted = writer_reset && armed && !finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      started      <= 1'b0;
      finishing    <= 1'b0;
      later_symbol <= 1'b0;
      beat_index   <= '0;
      symbol_index <= '0;
      finish_pipe  <= '0;
      readout_slot <= 1'b1;
      acc_done     <= 1'b0;
    end else begin
      acc_done    <= 1'b0;
      finish_pipe <= {finish_pipe[1:0], last_take};

      // start a measurement
      if (arm && !armed) begin
        armed        <= 1'b1;
        started      <= 1'b0;
        finishing    <= 1'b0;
        later_symbol <= 1'b0;
        beat_index   <= '0;
        symbol_index <= '0;
      end

      // count beats and symbols
      if (take) begin
        started <= 1'b1;
        if (last_beat) begin
          beat_index   <= '0;
          symbol_index <= symbol_index + 10'd1;
          later_symbol <= 1'b1;
        end else begin
          beat_index <= beat_index + 7'd1;
        end
      end

      if (last_take) begin
        finishing <= 1'b1;
      end

      // end once the last write is on port B
      if (finish_pipe[2]) begin
        acc_done <= 1'b1;
      end

      // Switch the slot as ARMED clears, in the acc_done cycle, since
      // SEARCHING rises at the same edge and BUSY must not drop in between.
      if (acc_done) begin
        armed        <= 1'b0;
        started      <= 1'b0;
        finishing    <= 1'b0;
        readout_slot <= !readout_slot;
      end

      if (aborted) begin
        armed   <= 1'b0;
        started <= 1'b0;
      end
    end
  end

  // Port A arbiter

  logic       cir_pending;
  logic [8:0] cir_tap;
  logic       acc_read;
  logic       search_grant;
  logic       cir_grant;
  logic [7:0] read_addr;
  logic [3:0] bank_read;
  logic       search_read;
  logic       cir_read;
  logic [1:0] cir_bank;
  logic [1:0] cir_bank_captured;

  assign acc_read     = take && later_symbol;
  assign search_grant = search_rd_req && !acc_read;
  assign cir_grant    = cir_pending && !acc_read && !search_rd_req;

  always_comb begin
    if (acc_read) begin
      read_addr = {!readout_slot, beat_index};
    end else if (search_grant) begin
      read_addr = {readout_slot, search_rd_addr};
    end else begin
      read_addr = {readout_slot, cir_tap[8:2]};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_read[j] = acc_read || search_grant || (cir_grant && cir_tap[1:0] == 2'(j));
    end
  end

  // hold a register read until a free cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_pending <= 1'b0;
    end else if (cir_rd_req) begin
      cir_pending <= 1'b1;
    end else if (cir_grant) begin
      cir_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cir_rd_req) begin
      cir_tap <= cir_rd_tap;
    end
  end

  // tag each captured word with its owner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_read       <= 1'b0;
      cir_read          <= 1'b0;
      cir_bank          <= '0;
      search_rd_valid   <= 1'b0;
      cir_rd_done       <= 1'b0;
      cir_bank_captured <= '0;
    end else begin
      search_read       <= search_grant;
      cir_read          <= cir_grant;
      cir_bank          <= cir_tap[1:0];
      search_rd_valid   <= search_read;
      cir_rd_done       <= cir_read;
      cir_bank_captured <= cir_bank;
    end
  end

  // Lanes and banks

  logic [31:0] captured [4];
  logic [31:0] read_data [4];
  logic [3:0]  write_enable;
  logic [7:0]  write_addr [4];
  logic [31:0] write_data [4];
  logic [3:0]  saturated;
  logic [7:0]  issue_addr;

  assign issue_addr = {!readout_slot, beat_index};

  cir_accumulator_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .preshift    (cfg_preshift),
    .issue       (take),
    .issue_first (!later_symbol),
    .issue_addr  (issue_addr),
    .sample      (beat_data[19:0]),
    .read_data   (read_data[0]),
    .captured    (captured[0]),
    .write_enable(write_enable[0]),
    .write_addr  (write_addr[0]),
    .write_data  (write_data[0]),
    .saturated   (saturated[0])
  );

  cir_accumulator_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .preshift    (cfg_preshift),
    .issue       (take),
    .issue_first (!later_symbol),
    .issue_addr  (issue_addr),
    .sample      (beat_data[39:20]),
    .read_data   (read_data[1]),
    .captured    (captured[1]),
    .write_enable(write_enable[1]),
    .write_addr  (write_addr[1]),
    .write_data  (write_data[1]),
    .saturated   (saturated[1])
  );

  cir_accumulator_lane u_lane2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .preshift    (cfg_preshift),
    .issue       (take),
    .issue_first (!later_symbol),
    .issue_addr  (issue_addr),
    .sample      (beat_data[59:40]),
    .read_data   (read_data[2]),
    .captured    (captured[2]),
    .write_enable(write_enable[2]),
    .write_addr  (write_addr[2]),
    .write_data  (write_data[2]),
    .saturated   (saturated[2])
  );

  cir_accumulator_lane u_lane3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .preshift    (cfg_preshift),
    .issue       (take),
    .issue_first (!later_symbol),
    .issue_addr  (issue_addr),
    .sample      (beat_data[79:60]),
    .read_data   (read_data[3]),
    .captured    (captured[3]),
    .write_enable(write_enable[3]),
    .write_addr  (write_addr[3]),
    .write_data  (write_data[3]),
    .saturated   (saturated[3])
  );

  cir_sram_2p_256x32 u_acc_bank0 (
    .clk   (clk),
    .a_ren (bank_read[0]),
    .a_addr(read_addr),
    .a_dout(read_data[0]),
    .b_wen (write_enable[0]),
    .b_addr(write_addr[0]),
    .b_din (write_data[0])
  );

  cir_sram_2p_256x32 u_acc_bank1 (
    .clk   (clk),
    .a_ren (bank_read[1]),
    .a_addr(read_addr),
    .a_dout(read_data[1]),
    .b_wen (write_enable[1]),
    .b_addr(write_addr[1]),
    .b_din (write_data[1])
  );

  cir_sram_2p_256x32 u_acc_bank2 (
    .clk   (clk),
    .a_ren (bank_read[2]),
    .a_addr(read_addr),
    .a_dout(read_data[2]),
    .b_wen (write_enable[2]),
    .b_addr(write_addr[2]),
    .b_din (write_data[2])
  );

  cir_sram_2p_256x32 u_acc_bank3 (
    .clk   (clk),
    .a_ren (bank_read[3]),
    .a_addr(read_addr),
    .a_dout(read_data[3]),
    .b_wen (write_enable[3]),
    .b_addr(write_addr[3]),
    .b_din (write_data[3])
  );

  assign search_rd_data = {captured[3], captured[2], captured[1], captured[0]};
  assign cir_rd_data    = captured[cir_bank_captured];
  assign acc_saturated  = |saturated;

endmodule
