// Gabbro-TRC trace unit: four pairs of core sources, two snoop sources, ten
// SRAM FIFOs and one arbiter onto the trace PHY port.
module gabbro_trc
  import trc_pkg::*;
#(
  parameter int WATCHPOINTS = 2
) (
  // clocks and resets
  input  logic trace_clk,
  input  logic trace_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // core ports
  input  logic [239:0] core0_bundle,
  input  logic [239:0] core1_bundle,
  input  logic [239:0] core2_bundle,
  input  logic [239:0] core3_bundle,
  output logic core0_stall,
  output logic core1_stall,
  output logic core2_stall,
  output logic core3_stall,

  // AXI4 snoop
  input  logic snoop_aresetn,
  input  logic snoop_arvalid,
  input  logic snoop_arready,
  input  logic [5:0] snoop_arid,
  input  logic [47:0] snoop_araddr,
  input  logic [7:0] snoop_arlen,
  input  logic [2:0] snoop_arsize,
  input  logic [1:0] snoop_arburst,
  input  logic snoop_rvalid,
  input  logic snoop_rready,
  input  logic [5:0] snoop_rid,
  input  logic [63:0] snoop_rdata,
  input  logic [1:0] snoop_rresp,
  input  logic snoop_rlast,
  input  logic snoop_awvalid,
  input  logic snoop_awready,
  input  logic [5:0] snoop_awid,
  input  logic [47:0] snoop_awaddr,
  input  logic [7:0] snoop_awlen,
  input  logic [2:0] snoop_awsize,
  input  logic [1:0] snoop_awburst,
  input  logic snoop_wvalid,
  input  logic snoop_wready,
  input  logic [63:0] snoop_wdata,
  input  logic [7:0] snoop_wstrb,
  input  logic snoop_wlast,
  input  logic snoop_bvalid,
  input  logic snoop_bready,
  input  logic [5:0] snoop_bid,
  input  logic [1:0] snoop_bresp,

  // trace PHY
  output logic [31:0] tx_data,
  output logic tx_valid,
  input  logic tx_ready,

  // register port
  input  logic csr_req,
  input  logic csr_we,
  input  logic [9:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic trace_rst_sync_n;
  logic reg_rst_sync_n;

  trc_reset_sync u_trace_reset (
    .clk(trace_clk),
    .rst_pin_n(trace_rst_n),
    .scan_mode(scan_mode),
    .rst_n(trace_rst_sync_n)
  );

  trc_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n(reg_rst_sync_n)
  );

  // time base
  logic [TIME_WIDTH-1:0] time_now;

  trc_timebase u_timebase (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .time_now(time_now)
  );

  // register port and registers
  logic bus_req;
  logic bus_we;
  logic [9:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ack;
  logic [31:0] bus_rdata;

  trc_csr_port u_csr_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .trace_clk(trace_clk),
    .trace_rst_n(trace_rst_sync_n),
    .trace_rst_pin_n(trace_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata)
  );

  logic [SOURCES-1:0] src_enable;
  logic [7:0] stall_mode;
  logic [7:0] start_mode;
  logic [7:0] arb_limit;
  logic [SOURCES-1:0][7:0] threshold;
  logic [SOURCES-1:0] overrun_set;
  logic [SOURCES-1:0][7:0] level;
  logic [CORES-1:0][WATCHPOINTS-1:0][9:0] wp_ctrl;
  logic [CORES-1:0][WATCHPOINTS-1:0][47:0] wp_lo;
  logic [CORES-1:0][WATCHPOINTS-1:0][47:0] wp_hi;
  logic [CORES-1:0][WATCHPOINTS-1:0][63:0] wp_data;
  logic [CORES-1:0][WATCHPOINTS-1:0][63:0] wp_mask;

  trc_regs #(
    .WATCHPOINTS(WATCHPOINTS)
  ) u_regs (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .time_now(time_now),
    .overrun_set(overrun_set),
    .level(level),
    .src_enable(src_enable),
    .stall_mode(stall_mode),
    .start_mode(start_mode),
    .arb_limit(arb_limit),
    .threshold(threshold),
    .wp_ctrl(wp_ctrl),
    .wp_lo(wp_lo),
    .wp_hi(wp_hi),
    .wp_data(wp_data),
    .wp_mask(wp_mask)
  );

  // per-source paths from encoder to FIFO
  field_t [SOURCES-1:0] field;
  logic [SOURCES-1:0] field_valid;
  logic [SOURCES-1:0] field_ready;
  logic [SOURCES-1:0] reserve;
  logic [SOURCES-1:0][2:0] reserve_words;
  logic [SOURCES-1:0] msg_avail;
  logic [SOURCES-1:0][63:0] head_data;
  logic [SOURCES-1:0] pop;
  logic [SOURCES-1:0] pop_last;

  // core sources
  logic [CORES-1:0][239:0] bundle_pins;
  logic [CORES-1:0] stall_pins;

  assign bundle_pins[0] = core0_bundle;
  assign bundle_pins[1] = core1_bundle;
  assign bundle_pins[2] = core2_bundle;
  assign bundle_pins[3] = core3_bundle;
  assign core0_stall = stall_pins[0];
  assign core1_stall = stall_pins[1];
  assign core2_stall = stall_pins[2];
  assign core3_stall = stall_pins[3];

  for (genvar core = 0; core < CORES; core++) begin : g_core
    branch_t slot0;
    branch_t slot1;
    access_t access;
    logic stall_req;
    logic [WATCHPOINTS-1:0] wp_hit;
    logic [WATCHPOINTS-1:0] wp_message;
    logic [WATCHPOINTS-1:0] wp_pt_start;
    logic [WATCHPOINTS-1:0] wp_pt_stop;
    logic [WATCHPOINTS-1:0] wp_dt_start;
    logic [WATCHPOINTS-1:0] wp_dt_stop;

    trc_core_capture u_capture (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .bundle(bundle_pins[core]),
      .stall_req(stall_req),
      .slot0(slot0),
      .slot1(slot1),
      .access(access),
      .stall(stall_pins[core])
    );

    for (genvar wp = 0; wp < WATCHPOINTS; wp++) begin : g_wp
      trc_watchpoint u_watchpoint (
        .clk(trace_clk),
        .rst_n(trace_rst_sync_n),
        .scan_en(scan_en),
        .slot0(slot0),
        .slot1(slot1),
        .access(access),
        .ctrl(wp_ctrl[core][wp]),
        .lo(wp_lo[core][wp]),
        .hi(wp_hi[core][wp]),
        .value(wp_data[core][wp]),
        .mask(wp_mask[core][wp]),
        .hit(wp_hit[wp]),
        .message(wp_message[wp]),
        .pt_start(wp_pt_start[wp]),
        .pt_stop(wp_pt_stop[wp]),
        .dt_start(wp_dt_start[wp]),
        .dt_stop(wp_dt_stop[wp])
      );
    end

    logic pt_push;
    pt_entry_t pt_push_entry;
    logic dt_push;
    dt_entry_t dt_push_entry;
    logic [3:0] pt_count;
    logic [3:0] dt_count;
    logic pt_holding;
    logic dt_holding;

    trc_trace_control #(
      .WATCHPOINTS(WATCHPOINTS)
    ) u_control (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .time_now(time_now),
      .slot0(slot0),
      .slot1(slot1),
      .access(access),
      .wp_message(wp_message),
      .wp_pt_start(wp_pt_start),
      .wp_pt_stop(wp_pt_stop),
      .wp_dt_start(wp_dt_start),
      .wp_dt_stop(wp_dt_stop),
      .pt_enable(src_enable[2*core]),
      .dt_enable(src_enable[2*core+1]),
      .pt_start_mode(start_mode[2*core]),
      .dt_start_mode(start_mode[2*core+1]),
      .pt_stall_mode(stall_mode[2*core]),
      .dt_stall_mode(stall_mode[2*core+1]),
      .pt_level(level[2*core]),
      .dt_level(level[2*core+1]),
      .pt_threshold(threshold[2*core]),
      .dt_threshold(threshold[2*core+1]),
      .pt_count(pt_count),
      .dt_count(dt_count),
      .pt_holding(pt_holding),
      .dt_holding(dt_holding),
      .pt_push(pt_push),
      .pt_entry(pt_push_entry),
      .dt_push(dt_push),
      .dt_entry(dt_push_entry),
      .stall_req(stall_req)
    );

    logic pt_head_valid;
    logic pt_head_lost;
    pt_entry_t pt_head;
    logic pt_pop;
    logic pt_lost_pending;
    logic pt_lost_ack;

    trc_msg_queue #(
      .WIDTH($bits(pt_entry_t))
    ) u_pt_queue (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .push(pt_push),
      .push_data(pt_push_entry),
      .count(pt_count),
      .head_valid(pt_head_valid),
      .head_data(pt_head),
      .head_lost(pt_head_lost),
      .pop(pt_pop),
      .lost_pending(pt_lost_pending),
      .lost_ack(pt_lost_ack)
    );

    trc_pt_encoder #(
      .SRC(2*core)
    ) u_pt_encoder (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .time_now(time_now),
      .stall_mode(stall_mode[2*core]),
      .threshold(threshold[2*core]),
      .head_valid(pt_head_valid),
      .head(pt_head),
      .head_lost(pt_head_lost),
      .pop(pt_pop),
      .lost_pending(pt_lost_pending),
      .lost_ack(pt_lost_ack),
      .level(level[2*core]),
      .reserve(reserve[2*core]),
      .reserve_words(reserve_words[2*core]),
      .field_valid(field_valid[2*core]),
      .field(field[2*core]),
      .field_ready(field_ready[2*core]),
      .overrun(overrun_set[2*core]),
      .holding(pt_holding)
    );

    logic dt_head_valid;
    logic dt_head_lost;
    dt_entry_t dt_head;
    logic dt_pop;
    logic dt_lost_pending;
    logic dt_lost_ack;

    trc_msg_queue #(
      .WIDTH($bits(dt_entry_t))
    ) u_dt_queue (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .push(dt_push),
      .push_data(dt_push_entry),
      .count(dt_count),
      .head_valid(dt_head_valid),
      .head_data(dt_head),
      .head_lost(dt_head_lost),
      .pop(dt_pop),
      .lost_pending(dt_lost_pending),
      .lost_ack(dt_lost_ack)
    );

    trc_dt_encoder #(
      .SRC(2*core+1)
    ) u_dt_encoder (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .time_now(time_now),
      .stall_mode(stall_mode[2*core+1]),
      .threshold(threshold[2*core+1]),
      .head_valid(dt_head_valid),
      .head(dt_head),
      .head_lost(dt_head_lost),
      .pop(dt_pop),
      .lost_pending(dt_lost_pending),
      .lost_ack(dt_lost_ack),
      .level(level[2*core+1]),
      .reserve(reserve[2*core+1]),
      .reserve_words(reserve_words[2*core+1]),
      .field_valid(field_valid[2*core+1]),
      .field(field[2*core+1]),
      .field_ready(field_ready[2*core+1]),
      .overrun(overrun_set[2*core+1]),
      .holding(dt_holding)
    );
  end

  // snoop sources
  logic rd_push;
  snoop_rd_entry_t rd_push_entry;
  logic wr_push;
  snoop_wr_entry_t wr_push_entry;

  trc_snoop_capture u_snoop_capture (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .rd_enable(src_enable[8]),
    .wr_enable(src_enable[9]),
    .aresetn(snoop_aresetn),
    .arvalid(snoop_arvalid),
    .arready(snoop_arready),
    .arid(snoop_arid),
    .araddr(snoop_araddr),
    .arlen(snoop_arlen),
    .arsize(snoop_arsize),
    .arburst(snoop_arburst),
    .rvalid(snoop_rvalid),
    .rready(snoop_rready),
    .rid(snoop_rid),
    .rdata(snoop_rdata),
    .rresp(snoop_rresp),
    .rlast(snoop_rlast),
    .awvalid(snoop_awvalid),
    .awready(snoop_awready),
    .awid(snoop_awid),
    .awaddr(snoop_awaddr),
    .awlen(snoop_awlen),
    .awsize(snoop_awsize),
    .awburst(snoop_awburst),
    .wvalid(snoop_wvalid),
    .wready(snoop_wready),
    .wdata(snoop_wdata),
    .wstrb(snoop_wstrb),
    .wlast(snoop_wlast),
    .bvalid(snoop_bvalid),
    .bready(snoop_bready),
    .bid(snoop_bid),
    .bresp(snoop_bresp),
    .rd_push(rd_push),
    .rd_entry(rd_push_entry),
    .wr_push(wr_push),
    .wr_entry(wr_push_entry)
  );

  logic rd_head_valid;
  logic rd_head_lost;
  snoop_rd_entry_t rd_head;
  logic rd_pop;
  logic rd_lost_pending;
  logic rd_lost_ack;
  logic [3:0] rd_count;

  trc_msg_queue #(
    .WIDTH($bits(snoop_rd_entry_t))
  ) u_rd_queue (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .push(rd_push),
    .push_data(rd_push_entry),
    .count(rd_count),
    .head_valid(rd_head_valid),
    .head_data(rd_head),
    .head_lost(rd_head_lost),
    .pop(rd_pop),
    .lost_pending(rd_lost_pending),
    .lost_ack(rd_lost_ack)
  );

  trc_snoop_rd_encoder #(
    .SRC(8)
  ) u_rd_encoder (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .threshold(threshold[8]),
    .head_valid(rd_head_valid),
    .head(rd_head),
    .head_lost(rd_head_lost),
    .pop(rd_pop),
    .lost_pending(rd_lost_pending),
    .lost_ack(rd_lost_ack),
    .level(level[8]),
    .reserve(reserve[8]),
    .reserve_words(reserve_words[8]),
    .field_valid(field_valid[8]),
    .field(field[8]),
    .field_ready(field_ready[8]),
    .overrun(overrun_set[8])
  );

  logic wr_head_valid;
  logic wr_head_lost;
  snoop_wr_entry_t wr_head;
  logic wr_pop;
  logic wr_lost_pending;
  logic wr_lost_ack;
  logic [3:0] wr_count;

  trc_msg_queue #(
    .WIDTH($bits(snoop_wr_entry_t))
  ) u_wr_queue (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .push(wr_push),
    .push_data(wr_push_entry),
    .count(wr_count),
    .head_valid(wr_head_valid),
    .head_data(wr_head),
    .head_lost(wr_head_lost),
    .pop(wr_pop),
    .lost_pending(wr_lost_pending),
    .lost_ack(wr_lost_ack)
  );

  trc_snoop_wr_encoder #(
    .SRC(9)
  ) u_wr_encoder (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .threshold(threshold[9]),
    .head_valid(wr_head_valid),
    .head(wr_head),
    .head_lost(wr_head_lost),
    .pop(wr_pop),
    .lost_pending(wr_lost_pending),
    .lost_ack(wr_lost_ack),
    .level(level[9]),
    .reserve(reserve[9]),
    .reserve_words(reserve_words[9]),
    .field_valid(field_valid[9]),
    .field(field[9]),
    .field_ready(field_ready[9]),
    .overrun(overrun_set[9])
  );

  // packers and FIFOs
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic wr_valid;
    logic [63:0] wr_data;
    logic wr_eom;

    trc_packer u_packer (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .field_valid(field_valid[source]),
      .field(field[source]),
      .field_ready(field_ready[source]),
      .wr_valid(wr_valid),
      .wr_data(wr_data),
      .wr_eom(wr_eom)
    );

    trc_fifo u_fifo (
      .clk(trace_clk),
      .rst_n(trace_rst_sync_n),
      .scan_en(scan_en),
      .wr_valid(wr_valid),
      .wr_data(wr_data),
      .wr_eom(wr_eom),
      .reserve(reserve[source]),
      .reserve_words(reserve_words[source]),
      .level(level[source]),
      .msg_avail(msg_avail[source]),
      .head_data(head_data[source]),
      .pop(pop[source]),
      .pop_last(pop_last[source])
    );
  end

  // output arbiter
  trc_arbiter u_arbiter (
    .clk(trace_clk),
    .rst_n(trace_rst_sync_n),
    .scan_en(scan_en),
    .arb_limit(arb_limit),
    .msg_avail(msg_avail),
    .head_data(head_data),
    .pop(pop),
    .pop_last(pop_last),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
