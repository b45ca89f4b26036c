// APB slave and core handshake
module cir_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        core_ready_sync;
  logic        irq_sync;
  logic        awake;
  logic        accepting;
  logic        take;
  logic        hold_write;
  logic [11:2] hold_address;
  logic [31:0] hold_write_data;
  logic        response_error;
  logic [31:0] response_data;

  // APB side

  cir_sync #(.WIDTH(1), .STAGES(2)) u_sync_acknowledge (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  cir_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_ready (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  cir_sync #(.WIDTH(1), .STAGES(2)) u_sync_irq (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (core_irq),
    .q    (irq_sync)
  );

  // Take a transfer in IDLE from two cycles after the reset, since the
  // synchronized core state is not valid before then. accepting is a flop
  // that the reset clears, so that take only falls at an APB reset and the
  // held transfer, which the core may still read, is never reloaded then.
  assign take = accepting && psel;

  // hold the transfer for the core
  always_ff @(posedge apb_clk) begin
    if (take) begin
      hold_write      <= pwrite;
      hold_address    <= paddr[11:2];
      hold_write_data <= pwdata;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state     <= IDLE;
      awake     <= 1'b0;
      accepting <= 1'b0;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
      irq       <= 1'b0;
    end else begin
      awake     <= 1'b1;
      accepting <= 1'b0;
      irq       <= irq_sync;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
      case (state)
        IDLE: begin
          accepting <= awake;
          if (take) begin
            accepting <= 1'b0;
            if (!core_ready_sync) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
              state   <= RESPOND;
            end else if (!acknowledge_sync) begin
              request <= 1'b1;
              state   <= REQUEST;
            end else begin
              state <= START;
            end
          end
        end

        // wait for the previous handshake to close
        START: begin
          if (!core_ready_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RESPOND;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end

        // end at once if the core enters reset
        REQUEST: begin
          if (!core_ready_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RESPOND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= response_error;
            if (!hold_write && !response_error) begin
              prdata <= response_data;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          state     <= IDLE;
          accepting <= awake;
        end

        default: begin
          state     <= IDLE;
          accepting <= awake;
        end
      endcase
    end
  end

  // Core side

  cir_sync #(.WIDTH(1), .STAGES(2)) u_sync_request (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_sync)
  );

  logic busy;
  logic request_lost;
  logic ready_delay;

  assign access            = request_sync && !acknowledge && !busy;
  assign access_write      = hold_write;
  assign access_address    = hold_address;
  assign access_write_data = hold_write_data;

  // four-phase handshake with held response
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_delay    <= 1'b0;
      core_ready     <= 1'b0;
      busy           <= 1'b0;
      request_lost   <= 1'b0;
      acknowledge    <= 1'b0;
    end else begin
      // Raise core_ready three core cycles after the reset ends, so that a
      // transfer that starts less than two APB cycles later is refused.
      ready_delay  <= 1'b1;
      core_ready   <= ready_delay;
      busy         <= (busy || access) && !access_done;
      request_lost <= (busy || access) && !access_done && (request_lost || !request_sync);

      // Acknowledge only an access whose request stayed up. An APB reset
      // drops the request of a CIR read that waits in the core, and the
      // next transfer's request may already be up when that read ends.
      if (access_done && request_sync && !request_lost) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response
  // A core reset must not clear it: the APB side may still see the
  // acknowledge through its synchronizer and take the response.
  always_ff @(posedge core_clk) begin
    if (access_done) begin
      response_error <= access_error;
      response_data  <= access_read_data;
    end
  end

endmodule
