`timescale 1ns/1ps
// Testbench of gabbro_trc that watches its clock gates and moves its time counter, for the RTL only

// The probes are bound by module name, not reached by path, so that the
// bench also builds on the flattened copy of the design that the mutant
// check simulates: the clock gate cells keep their instance names there,
// while the time counter is gone and its probe is simply never bound.
package trc_probe_pkg;
  string gate_names[$];
  int gate_edges[$];
  bit time_reachable;
  bit [45:0] time_deposit;
  event time_deposit_request;
endpackage

module trc_gate_probe (
  input logic GCLK
);
  int index = -1;

  initial begin
    index = trc_probe_pkg::gate_names.size();
    trc_probe_pkg::gate_names.push_back($sformatf("%m"));
    trc_probe_pkg::gate_edges.push_back(0);
  end

  always @(posedge GCLK) begin
    if (index >= 0) trc_probe_pkg::gate_edges[index]++;
  end
endmodule

// Loads the counter at a falling edge, with the carry flags as the count
// itself would have left them.
module trc_time_deposit (
  input logic clk
);
  initial begin
    trc_probe_pkg::time_reachable = 1;
    forever begin
      @(trc_probe_pkg::time_deposit_request);
      @(negedge clk);
      trc_timebase.low = trc_probe_pkg::time_deposit[15:0];
      trc_timebase.low_full = trc_probe_pkg::time_deposit[15:0] == 16'hFFFF;
      trc_timebase.middle = trc_probe_pkg::time_deposit[31:16];
      trc_timebase.middle_full = trc_probe_pkg::time_deposit[31:16] == 16'hFFFF;
      trc_timebase.high = trc_probe_pkg::time_deposit[45:32];
    end
  end
endmodule

module gabbro_trc_probe_tb;
  import trc_ref_model::*;
  import trc_tb_pkg::*;

  bind ICGx1_ASAP7_75t_R trc_gate_probe u_gate_probe (.GCLK(GCLK));
  bind trc_timebase trc_time_deposit u_time_deposit (.clk(clk));

  // clocks and resets
  logic trace_clk = 0;
  logic reg_clk = 0;
  logic trace_rst_n = 0;
  logic reg_rst_n = 0;

  // core ports
  logic [239:0] core0_bundle = '0;
  logic [239:0] core1_bundle = '0;
  logic [239:0] core2_bundle = '0;
  logic [239:0] core3_bundle = '0;
  logic core0_stall;
  logic core1_stall;
  logic core2_stall;
  logic core3_stall;

  // AXI4 snoop
  logic snoop_aresetn = 0;
  logic snoop_arvalid = 0;
  logic snoop_arready = 0;
  logic [5:0] snoop_arid = '0;
  logic [47:0] snoop_araddr = '0;
  logic [7:0] snoop_arlen = '0;
  logic [2:0] snoop_arsize = '0;
  logic [1:0] snoop_arburst = '0;
  logic snoop_rvalid = 0;
  logic snoop_rready = 0;
  logic [5:0] snoop_rid = '0;
  logic [63:0] snoop_rdata = '0;
  logic [1:0] snoop_rresp = '0;
  logic snoop_rlast = 0;
  logic snoop_awvalid = 0;
  logic snoop_awready = 0;
  logic [5:0] snoop_awid = '0;
  logic [47:0] snoop_awaddr = '0;
  logic [7:0] snoop_awlen = '0;
  logic [2:0] snoop_awsize = '0;
  logic [1:0] snoop_awburst = '0;
  logic snoop_wvalid = 0;
  logic snoop_wready = 0;
  logic [63:0] snoop_wdata = '0;
  logic [7:0] snoop_wstrb = '0;
  logic snoop_wlast = 0;
  logic snoop_bvalid = 0;
  logic snoop_bready = 0;
  logic [5:0] snoop_bid = '0;
  logic [1:0] snoop_bresp = '0;

  // trace PHY
  logic [31:0] tx_data;
  logic tx_valid;
  logic tx_ready = 0;

  // register port
  logic csr_req = 0;
  logic csr_we = 0;
  logic [9:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // scan, held off
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gabbro_trc dut (.*);

  localparam bit [9:0] REG_ENABLE = 10'h001;
  localparam bit [9:0] REG_TIME_LO = 10'h006;
  localparam bit [9:0] REG_TIME_HI = 10'h007;
  localparam bit [9:0] REG_THRESHOLD = 10'h010;
  localparam int UNIT_GATES = 41;
  localparam int SRAM_GATES = SOURCES;

  string test = "gates";
  bit [63:0] seed = 1;
  real trace_period = 0.8;

  // clocks, the register clock as in the main bench
  initial begin
    void'($value$plusargs("period_ns=%f", trace_period));
    forever #(trace_period / 2.0) trace_clk = ~trace_clk;
  end

  initial begin
    bit [63:0] phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.1 + 0.37 * real'(phase_seed % 13));
    forever begin
      #2.501 reg_clk = 1;
      #2.502 reg_clk = 0;
    end
  end

  // bench state
  longint cycle = 0;
  event tick;
  trc_random random;
  trc_scoreboard board;
  trc_decoder decoder;
  trc_core_stimulus stimulus[CORES];
  trc_snoop_stimulus snoop_stimulus;
  bit [239:0] presented[CORES] = '{default: '0};
  trc_snoop_cycle presented_snoop;
  bit stall_seen[CORES] = '{default: 0};
  bit stall_before[CORES] = '{default: 0};
  bit hold_traffic = 0;
  int tx_ready_percent = 100;
  int snoop_reset_cycles = 15;
  longint release_cycle = 0;
  longint last_word_cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    board = new(WP_SLOTS);
    decoder = new(board);
    decoder.verbose = $test$plusargs("verbose");
    for (int n = 0; n < CORES; n++) stimulus[n] = new(n, random);
    snoop_stimulus = new(random);
  end

  // every trace_clk edge: take the port's word, record the events that the
  // pins held, then choose the next cycle's inputs
  always @(posedge trace_clk) begin
    logic [CORES-1:0] stall_pins;
    cycle++;
    if (tx_valid === 1'b1 && tx_ready === 1'b1 && release_cycle > 0) begin
      last_word_cycle = cycle;
      decoder.push(tx_data, cycle);
    end
    stall_pins = {core3_stall, core2_stall, core1_stall, core0_stall};
    for (int n = 0; n < CORES; n++) begin
      stall_before[n] = stall_seen[n];
      stall_seen[n] = stall_pins[n] === 1'b1;
    end
    record_events();
    drive_inputs();
    -> tick;
  end

  function automatic void record_events();
    trc_bundle bundle;
    for (int n = 0; n < CORES; n++) begin
      if (presented[n][0] || presented[n][62] || presented[n][124]) begin
        bundle = new(presented[n]);
        board.core[n].observe(bundle, cycle);
      end
    end
    if (snoop_aresetn === 1'b0) board.snoop.clear_counters();
    else if (presented_snoop != null) board.snoop.observe(presented_snoop, cycle, 1);
  endfunction

  function automatic void drive_inputs();
    trc_snoop_cycle transfers;
    for (int n = 0; n < CORES; n++) begin
      if (hold_traffic || (stall_seen[n] && stall_before[n])) presented[n] = stimulus[n].idle_bundle();
      else presented[n] = stimulus[n].next_bundle();
    end
    core0_bundle <= presented[0];
    core1_bundle <= presented[1];
    core2_bundle <= presented[2];
    core3_bundle <= presented[3];

    if (snoop_reset_cycles > 0) begin
      snoop_reset_cycles--;
      snoop_aresetn <= snoop_reset_cycles == 0;
      transfers = new();
    end else begin
      transfers = snoop_stimulus.next_cycle(cycle + 1, hold_traffic);
    end
    presented_snoop = transfers;
    snoop_arvalid <= transfers.ar;
    snoop_arready <= transfers.ar;
    snoop_arid <= transfers.ar_id;
    snoop_araddr <= transfers.ar_addr;
    snoop_arlen <= transfers.ar_len;
    snoop_arsize <= transfers.ar_size;
    snoop_arburst <= transfers.ar_burst;
    snoop_rvalid <= transfers.r;
    snoop_rready <= transfers.r;
    snoop_rid <= transfers.r_id;
    snoop_rdata <= transfers.r_data;
    snoop_rresp <= transfers.r_resp;
    snoop_rlast <= transfers.r_last;
    snoop_awvalid <= transfers.aw;
    snoop_awready <= transfers.aw;
    snoop_awid <= transfers.aw_id;
    snoop_awaddr <= transfers.aw_addr;
    snoop_awlen <= transfers.aw_len;
    snoop_awsize <= transfers.aw_size;
    snoop_awburst <= transfers.aw_burst;
    snoop_wvalid <= transfers.w;
    snoop_wready <= transfers.w;
    snoop_wdata <= transfers.w_data;
    snoop_wstrb <= transfers.w_strb;
    snoop_wlast <= transfers.w_last;
    snoop_bvalid <= transfers.b;
    snoop_bready <= transfers.b;
    snoop_bid <= transfers.b_id;
    snoop_bresp <= transfers.b_resp;

    if (tx_ready_percent >= 100) tx_ready <= 1;
    else if (tx_ready_percent <= 0) tx_ready <= 0;
    else tx_ready <= random.chance(tx_ready_percent);
  endfunction

  // register master on the falling edge of reg_clk
  longint csr_req_cycle = 0;
  longint csr_ack_cycle = 0;

  task automatic csr_start(bit write, bit [9:0] address, bit [31:0] data);
    @(negedge reg_clk);
    csr_req <= 1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req_cycle = cycle;
  endtask

  task automatic csr_finish(output bit [31:0] value);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) trc_log::error($sformatf("no acknowledge for the access to 0x%03h", csr_addr));
    value = csr_rdata;
    csr_ack_cycle = cycle;
    @(negedge reg_clk);
    csr_req <= 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 2000);
  endtask

  // ENABLE goes to the model at the request, with traffic held around it;
  // an end of tracing gets the write's window of cycles
  localparam longint OPEN_WINDOW = 64'h3FFF_FFFF_FFFF_FFFF;

  task automatic write_enable(bit [9:0] bits);
    bit [31:0] unused;
    trc_item stops[$];
    hold_traffic = 1;
    repeat (3) @(tick);
    csr_start(1, REG_ENABLE, 32'(bits));
    for (int n = 0; n < CORES; n++) begin
      board.core[n].set_enable(bits[2*n], bits[2*n+1], csr_req_cycle - 1, OPEN_WINDOW);
      if (board.core[n].last_stop != null) stops.push_back(board.core[n].last_stop);
    end
    board.snoop.set_enable(bits[8], bits[9]);
    csr_finish(unused);
    foreach (stops[i]) stops[i].window_high = csr_ack_cycle + 1;
    @(tick);
    hold_traffic = 0;
  endtask

  task automatic reg_read(bit [9:0] address, output bit [31:0] value);
    csr_start(0, address, 0);
    csr_finish(value);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic stop_traffic();
    for (int n = 0; n < CORES; n++) stimulus[n].mode = trc_core_stimulus::GEN_NONE;
    snoop_stimulus.mode = trc_snoop_stimulus::SNOOP_NONE;
  endtask

  // until the plans and bursts are done and the port has been quiet
  task automatic drain(int quiet_cycles);
    longint limit;
    longint quiet_from;
    stop_traffic();
    limit = cycle + 20000;
    while (cycle < limit) begin
      bit busy;
      busy = snoop_stimulus.busy();
      for (int n = 0; n < CORES; n++) busy |= stimulus[n].plan.size() > 0;
      if (!busy) break;
      @(tick);
    end
    tx_ready_percent = 100;
    quiet_from = cycle;
    while (cycle < limit && cycle - (last_word_cycle > quiet_from ? last_word_cycle : quiet_from) < quiet_cycles) @(tick);
    if (cycle >= limit) trc_log::error("traffic did not drain");
    if (decoder.mid_message()) trc_log::error("the port stopped in the middle of a message");
  endtask

  // clock gates
  // Gates are named by their path below dut, which reads the same in the
  // RTL and in the flattened copy (g_source[9].u_fifo.u_sram.u_gate).
  string gate_paths[$];
  bit unit_gate[$];
  bit sram_gate[$];

  function automatic string below_dut(string name);
    for (int i = 0; i + 4 <= name.len(); i++) begin
      if (name.substr(i, i + 3) == "dut.") begin
        name = name.substr(i + 4, name.len() - 1);
        break;
      end
    end
    for (int i = name.len() - 6; i >= 0; i--) begin
      if (name.substr(i, i + 5) == ".u_icg") return name.substr(0, i - 1);
    end
    return name;
  endfunction

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic void find_gates();
    int units;
    int srams;
    foreach (trc_probe_pkg::gate_names[i]) begin
      gate_paths.push_back(below_dut(trc_probe_pkg::gate_names[i]));
      unit_gate.push_back(ends_with(gate_paths[i], "u_unit_gate"));
      sram_gate.push_back(ends_with(gate_paths[i], "u_sram.u_gate"));
      units += unit_gate[i];
      srams += sram_gate[i];
    end
    $display("%0d clock gates, %0d unit gates, %0d SRAM gates", gate_paths.size(), units, srams);
    if (units != UNIT_GATES || srams != SRAM_GATES)
      trc_log::error($sformatf("found %0d unit gates and %0d SRAM gates, expected %0d and %0d", units, srams, UNIT_GATES, SRAM_GATES));
  endfunction

  function automatic void take_counts(ref int counts[$]);
    counts = trc_probe_pkg::gate_edges;
  endfunction

  // With no event, no register write and the port drained, no clock gate
  // of the design may pass an edge. A gate that does changes nothing at
  // the ports, only the power.
  task automatic check_closed(string what, int cycles);
    int earlier[$];
    int passed;
    take_counts(earlier);
    wait_cycles(cycles);
    foreach (gate_paths[i]) begin
      passed = trc_probe_pkg::gate_edges[i] - earlier[i];
      if (passed != 0)
        trc_log::error($sformatf("%s: %s passed %0d of %0d edges with its unit idle", what, gate_paths[i], passed, cycles));
    end
  endtask

  // every unit and SRAM gate opened at least once since the earlier counts
  function automatic void check_used(string what, int earlier[$]);
    foreach (gate_paths[i]) begin
      if ((unit_gate[i] || sram_gate[i]) && trc_probe_pkg::gate_edges[i] == earlier[i])
        trc_log::error($sformatf("%s: %s passed no edge", what, gate_paths[i]));
    end
  endfunction

  // Trace reset of the given length in cycles, with the pin changed on the
  // falling edge. The synchronized reset is low after the second rising
  // edge, so every unit gate must pass the third and each edge after it
  // until the pin rises. The count starts after the third.
  task automatic trace_reset(int low_cycles);
    int earlier[$];
    int passed;
    @(negedge trace_clk);
    trace_rst_n <= 0;
    repeat (3) @(posedge trace_clk);
    @(negedge trace_clk);
    take_counts(earlier);
    repeat (low_cycles - 3) @(posedge trace_clk);
    @(negedge trace_clk);
    foreach (gate_paths[i]) begin
      if (!unit_gate[i]) continue;
      passed = trc_probe_pkg::gate_edges[i] - earlier[i];
      if (passed != low_cycles - 3)
        trc_log::error($sformatf("%s passed %0d of the %0d edges in reset, so its registers can miss the reset",
                                 gate_paths[i], passed, low_cycles - 3));
    end
    trace_rst_n <= 1;
    for (int n = 0; n < CORES; n++) board.core[n].reset();
    board.snoop.set_enable(0, 0);
    @(tick);
    release_cycle = cycle;
    decoder.trace_reset();
    board.trace_reset(release_cycle);
  endtask

  task automatic start_bench();
    repeat (2) @(tick);
    find_gates();
    fork
      trace_reset(12);
      begin
        repeat (6) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n <= 1;
      end
    join
    repeat (4) @(posedge reg_clk);
  endtask

  // watchdog
  initial begin
    #100000;
    trc_log::error("watchdog: run still going after 100 us");
    $display("BENCH FAIL");
    $error("gabbro_trc_probe_tb: watchdog");
    $finish;
  end

  initial begin
    @(tick);
    start_bench();
    case (test)
      "gates": run_gates();
      "time_carry": run_time_carry();
      default: trc_log::error($sformatf("no run named %s", test));
    endcase
    drain(100);
    board.check_drained(1);
    for (int s = 0; s < SOURCES; s++) begin
      if (board.port_messages[s] > 0)
        $display("source %0d: %0d messages, %0d matched, %0d overrun messages, %0d time messages", s,
                 board.port_messages[s], board.stream[s].matched, board.stream[s].overruns, board.time_messages[s]);
    end
    $display("port: %0d words, %0d messages, %0d cycles", decoder.words, decoder.messages, cycle);
    if (trc_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", trc_log::errors);
      $display("BENCH FAIL");
      $error("gabbro_trc_probe_tb: %0d errors in run %s", trc_log::errors, test);
    end
    $finish;
  end

  // Every unit gate passes each edge of a trace reset and closes once its
  // unit is idle; every SRAM gate closes with its FIFO. Core 0's program
  // trace is left with direct branches in its history across a reset, so
  // an encoder that misses the reset also shows at the port.
  task automatic run_gates();
    int earlier[$];

    // after the power-up reset, only the resynchronization words
    wait_cycles(40);
    check_closed("after reset", 300);

    // all sources at peak with the port held, so every FIFO uses its SRAM
    write_enable(10'h3FF);
    take_counts(earlier);
    tx_ready_percent = 0;
    for (int n = 0; n < CORES; n++) stimulus[n].mode = trc_core_stimulus::GEN_PEAK;
    snoop_stimulus.mode = trc_snoop_stimulus::SNOOP_PEAK;
    wait_cycles(80);
    drain(60);
    stimulus[0].plan.push_back({178'd0, stimulus[0].indirect_branch()});
    for (int i = 0; i < 3; i++) begin
      stimulus[0].plan.push_back('0);
      stimulus[0].plan.push_back({178'd0, stimulus[0].direct_branch()});
    end
    drain(60);
    check_used("traffic on every source", earlier);
    check_closed("every source enabled and drained", 400);

    // the history of core 0 across a reset, then ENABLE set and cleared
    // with no branch: the correlation message must be empty
    trace_reset(10);
    repeat (8) @(posedge reg_clk);
    wait_cycles(40);
    check_closed("after a reset with the sources idle", 200);
    write_enable(10'h001);
    write_enable(10'h000);
    drain(60);
    if (board.stream[0].disable_stops != 1) trc_log::error("no program correlation message after ENABLE was cleared");
    check_closed("source 0 disabled and drained", 200);
  endtask

  // The counter is set just below the carry into its upper part, and
  // every message across the carry must carry its exact time.
  localparam bit [45:0] CARRY_TIME = 46'h2000_0000_0000;
  localparam bit [45:0] BEFORE_CARRY = CARRY_TIME - 46'd2000;
  localparam int TRACED[4] = '{0, 1, 8, 9};

  task automatic run_time_carry();
    longint carry_cycle;
    bit [31:0] unused;
    if (!trc_probe_pkg::time_reachable) begin
      trc_log::note("time_carry: this view of the design has no time counter to set, so the carry is not checked");
      return;
    end
    trc_probe_pkg::time_deposit = BEFORE_CARRY;
    -> trc_probe_pkg::time_deposit_request;
    @(tick);
    carry_cycle = cycle + 2000;
    board.trace_reset(cycle - 1 - longint'(BEFORE_CARRY));
    board.late_mark = longint'(CARRY_TIME);

    foreach (TRACED[i]) begin
      csr_start(1, REG_THRESHOLD + 10'(TRACED[i]), 255);
      csr_finish(unused);
    end
    write_enable(10'h303);
    for (int n = 0; n < 2; n++) begin
      stimulus[n].mode = trc_core_stimulus::GEN_PROGRAM;
      stimulus[n].program_percent = 20;
      stimulus[n].indirect_percent = 30;
      stimulus[n].access_percent = 8;
    end
    snoop_stimulus.mode = trc_snoop_stimulus::SNOOP_BURSTS;
    snoop_stimulus.read_percent = 10;
    snoop_stimulus.write_percent = 10;
    tx_ready_percent = 80;
    wait_cycles(300);
    drain(30);
    check_time_registers(14'h1FFF, "before the carry");
    if (cycle > carry_cycle - 400) trc_log::error("bench: the traffic before the carry did not drain in time");

    // sparse events with the port held across the carry, so that every
    // source writes a time message with the new upper bits and waits
    while (cycle < carry_cycle - 400) @(tick);
    for (int n = 0; n < 2; n++) begin
      stimulus[n].mode = trc_core_stimulus::GEN_SPARSE;
      stimulus[n].sparse_gap = 20;
    end
    snoop_stimulus.mode = trc_snoop_stimulus::SNOOP_BURSTS;
    snoop_stimulus.read_percent = 4;
    snoop_stimulus.write_percent = 4;
    while (cycle < carry_cycle - 300) @(tick);
    tx_ready_percent = 0;
    while (cycle < carry_cycle + 300) @(tick);
    tx_ready_percent = 100;
    stop_traffic();
    drain(60);
    foreach (TRACED[i]) begin
      int s;
      s = TRACED[i];
      $display("source %0d: %0d messages past the carry", s, board.late_messages[s]);
      if (board.late_messages[s] == 0)
        trc_log::error($sformatf("source %0d sent no message with an event time past the carry", s));
    end
    check_time_registers(14'h2000, "after the carry");
  endtask

  // TIME_LO must hold the counter of a cycle of its access, and TIME_HI
  // the upper bits expected there
  task automatic check_time_registers(bit [13:0] high, string what);
    bit [31:0] low;
    bit [31:0] upper;
    longint first;
    longint last;
    reg_read(REG_TIME_LO, low);
    if (!board.calibrated) begin
      trc_log::error($sformatf("%s: no message yet to calibrate the event time", what));
      return;
    end
    first = csr_req_cycle - 1 + board.offset;
    last = csr_ack_cycle + 1 + board.offset;
    if (low < 32'(first) || low > 32'(last))
      trc_log::error($sformatf("%s: TIME_LO 0x%08h outside the event times 0x%0h to 0x%0h of its access", what, low, first, last));
    reg_read(REG_TIME_HI, upper);
    if (upper != 32'(high))
      trc_log::error($sformatf("%s: TIME_HI 0x%08h, expected 0x%04h", what, upper, high));
    $display("%s: TIME_HI 0x%04h TIME_LO 0x%08h", what, upper, low);
  endtask

endmodule
