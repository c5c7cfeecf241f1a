// Register port on reg_clk and its crossing into the trace domain. The
// register side takes a request into holding flops and raises an internal
// request level, which the trace side synchronizes, copies the access from
// the holding flops and hands it to the register map as one bus_req pulse.
// The read data waits in a trace-side register while the acknowledge level
// crosses back, and both levels return to zero before the next access. After
// a trace reset, trace_up and reset_seen go through a four-phase handshake of
// their own before the trace side takes an access, so an acknowledge that was
// already on its way is never followed by a second run of the same access,
// and the register side sees every trace reset, however short.
module trc_csr_port (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic trace_clk,
  input  logic trace_rst_n,
  input  logic trace_rst_pin_n,

  input  logic csr_req,
  input  logic csr_we,
  input  logic [9:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  output logic bus_req,
  output logic bus_we,
  output logic [9:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic bus_ack,
  input  logic [31:0] bus_rdata
);

  // levels between the domains
  logic request;
  logic acknowledge;
  logic request_synced;
  logic acknowledge_synced;
  logic trace_up;
  logic trace_up_synced;
  logic trace_pin_synced;
  logic reset_seen;
  logic reset_seen_synced;

  trc_sync u_request_sync (
    .clk(trace_clk),
    .d(request),
    .q(request_synced)
  );

  trc_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  trc_sync u_trace_up_sync (
    .clk(reg_clk),
    .d(trace_up),
    .q(trace_up_synced)
  );

  trc_sync u_reset_seen_sync (
    .clk(trace_clk),
    .d(reset_seen),
    .q(reset_seen_synced)
  );

  // The pin is watched as well as the trace side, so the register side stops
  // acknowledging a few trace cycles sooner than through trace_up alone.
  trc_sync u_trace_pin_sync (
    .clk(reg_clk),
    .d(trace_rst_pin_n),
    .q(trace_pin_synced)
  );

  // trace reset as the register side sees it
  // reset_seen follows trace_up alone, one flop behind the acknowledge
  // decision, so it rises only once acknowledging has stopped. The pin is
  // kept out of it, because a short pulse on the pin could otherwise raise
  // and drop reset_seen while trace_up_synced still shows the state from
  // before the reset.
  logic trace_running;

  assign trace_running = trace_up_synced && trace_pin_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= !trace_up_synced;
    end
  end

  // registered pin request
  logic request_pin;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= csr_req;
    end
  end

  // clearing after a register reset
  // An access launched just before a register reset can still be finished
  // by the trace side and acknowledged a few cycles after the reset. We
  // wait for eight clean cycles of a low acknowledge so that such a late
  // acknowledge is never taken for the next request, even with reg_clk up
  // to twice as fast as trace_clk.
  logic [3:0] clear_count;
  logic clearing;

  assign clearing = !clear_count[3];

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= acknowledge_synced ? 4'd0 : clear_count + 4'd1;
    end
  end

  // register side handshake
  logic take;
  logic finish;

  assign take = request_pin && !request && !csr_ack && !acknowledge_synced && !clearing;
  assign finish = request && acknowledge_synced && trace_running;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // The pins are stable while csr_req is high, so they are loaded straight
  // into the holding flops. These carry no reset, like the synchronizers,
  // because a register reset must not change them while the trace side may
  // be sampling them.
  logic hold_we;
  logic [9:0] hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we <= csr_we;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  // acknowledge and read data
  logic [31:0] read_hold;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_ack <= 1'b0;
    end else if (finish) begin
      csr_ack <= 1'b1;
    end else if (!request_pin) begin
      csr_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else if (finish) begin
      csr_rdata <= read_hold;
    end else if (csr_ack && !request_pin) begin
      csr_rdata <= '0;
    end
  end

  // reset handshake on the trace side
  // We wait SETTLE_CYCLES after a reset before reading reset_seen_synced,
  // because for two reg_clk periods and the synchronizer it can still carry
  // the reply to the reset before, and trace_up would rise again before the
  // register side had seen it low. A high after the wait is this reset's
  // reply, or one left from a reset after which no access was taken. The 24
  // cycles (19.2 ns) cover a reg_clk period of up to 8.8 ns.
  localparam int SETTLE_CYCLES = 24;
  logic [4:0] settle_count;
  logic settled;
  logic trace_ready;

  assign settled = settle_count == 5'(SETTLE_CYCLES);

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      trace_up <= 1'b0;
    end else if (settled && reset_seen_synced) begin
      trace_up <= 1'b1;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      trace_ready <= 1'b0;
    end else if (trace_up && !reset_seen_synced) begin
      trace_ready <= 1'b1;
    end
  end

  // trace side handshake
  logic busy;
  logic start;

  assign start = trace_ready && request_synced && !busy && !acknowledge;

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (bus_ack) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      acknowledge <= 1'b0;
    end else if (busy && bus_ack) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= start;
    end
  end

  // The holding flops have been stable for at least one trace cycle when
  // the synchronized request is first seen, so they are sampled here.
  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else if (start) begin
      bus_we <= hold_we;
      bus_addr <= hold_addr;
      bus_wdata <= hold_wdata;
    end
  end

  // No reset here either, since the register side may be loading csr_rdata
  // from it in the cycles before it sees a trace reset.
  always_ff @(posedge trace_clk) begin
    if (busy && bus_ack) begin
      read_hold <= bus_rdata;
    end
  end

endmodule
