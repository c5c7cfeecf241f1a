Stall count ECO of release 1.2, applied by make to a copy of rtl/, model/,
tb/ and design.json (make stall-eco-source).

The program trace source of a core counts a bundle that holds only a load or
store toward its stall decision only while a watchpoint of that core is
enabled, on data, and sends a message or stops the program trace (the
interface document, Overrun and stall). The bench gains the stall_count run,
which release 1.1 fails, and the stall_no_event run, which shows the
bundles without events that the rule still counts and is not in the
sign-off list.

The stall_count run also sets ENABLE while core 0 presents branch bundles
back to back. The bundle in the second stage is then traced without having
been counted, and the stall must come three cycles after it. Only the port
shows which bundle that was, so the scoreboard matches the first message
after such a write against every bundle from the write's request on. The
bench for RTL only, gabbro_trc_stall_probe_tb, checks the rule inside the
design cycle by cycle under random WP_CTRL and ENABLE writes. It names the
design's signals by path, so make stall-eco-probe runs it rather than the
sign-off's mutant check, which flattens the design.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=sustained", "+test=idle", "+test=single_core", "+test=trace_reset+reset_history", "+test=reg_reset",
-                 "+test=stall", "+test=overrun", "+test=snoop", "+test=watchpoints+arbitration", "+test=event_time",
+                 "+test=stall+stall_count", "+test=overrun", "+test=snoop", "+test=watchpoints+arbitration", "+test=event_time",
                  "+test=odd_length", "+test=pt_loop+trace_reset_pair"]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/gabbro_trc.sv b/rtl/gabbro_trc.sv
--- a/rtl/gabbro_trc.sv
+++ b/rtl/gabbro_trc.sv
@@ -203,6 +203,7 @@ module gabbro_trc
     logic [WATCHPOINTS-1:0] wp_pt_stop;
     logic [WATCHPOINTS-1:0] wp_dt_start;
     logic [WATCHPOINTS-1:0] wp_dt_stop;
+    logic [WATCHPOINTS-1:0] wp_pt_on_data;
 
     trc_core_capture u_capture (
       .clk(trace_clk),
@@ -234,7 +235,8 @@ module gabbro_trc
         .pt_start(wp_pt_start[wp]),
         .pt_stop(wp_pt_stop[wp]),
         .dt_start(wp_dt_start[wp]),
-        .dt_stop(wp_dt_stop[wp])
+        .dt_stop(wp_dt_stop[wp]),
+        .pt_on_data(wp_pt_on_data[wp])
       );
     end
 
@@ -262,6 +264,7 @@ module gabbro_trc
       .wp_pt_stop(wp_pt_stop),
       .wp_dt_start(wp_dt_start),
       .wp_dt_stop(wp_dt_stop),
+      .wp_pt_on_data(wp_pt_on_data),
       .pt_enable(src_enable[2*core]),
       .dt_enable(src_enable[2*core+1]),
       .pt_start_mode(start_mode[2*core]),
diff --git a/rtl/trc_trace_control.sv b/rtl/trc_trace_control.sv
--- a/rtl/trc_trace_control.sv
+++ b/rtl/trc_trace_control.sv
@@ -23,6 +23,7 @@ module trc_trace_control
   input  logic [WATCHPOINTS-1:0] wp_pt_stop,
   input  logic [WATCHPOINTS-1:0] wp_dt_start,
   input  logic [WATCHPOINTS-1:0] wp_dt_stop,
+  input  logic [WATCHPOINTS-1:0] wp_pt_on_data,
   input  logic pt_enable,
   input  logic dt_enable,
   input  logic pt_start_mode,
@@ -244,14 +245,16 @@ module trc_trace_control
     end
   endfunction
 
-  // The PT source counts a C1 bundle with any valid slot, because a load or
-  // store can still bring a watchpoint message or a stop.
+  // The PT source counts a C1 bundle with a valid slot, and a load/store-only
+  // bundle while a watchpoint on data can give it a message or a stop. The
+  // watchpoints read the same control registers in the same cycle, so a
+  // bundle that was not counted here never pushes an entry in C2.
   logic pt_c1_bundle;
   logic dt_c1_bundle;
   logic pt_stall;
   logic dt_stall;
 
-  assign pt_c1_bundle = pt_enable && (slot0.valid || slot1.valid || access.valid);
+  assign pt_c1_bundle = pt_enable && (slot0.valid || slot1.valid || (access.valid && (|wp_pt_on_data)));
   assign dt_c1_bundle = dt_enable && access.valid;
   assign pt_stall = pt_stall_mode && stall_of(pt_level, pt_threshold, PT_BUNDLE_WORDS, pt_count, pt_push, pt_c1_bundle, pt_holding);
   assign dt_stall = dt_stall_mode && stall_of(dt_level, dt_threshold, DT_BUNDLE_WORDS, dt_count, dt_push, dt_c1_bundle, dt_holding);
diff --git a/rtl/trc_watchpoint.sv b/rtl/trc_watchpoint.sv
--- a/rtl/trc_watchpoint.sv
+++ b/rtl/trc_watchpoint.sv
@@ -27,7 +27,8 @@ module trc_watchpoint
   output logic pt_start,
   output logic pt_stop,
   output logic dt_start,
-  output logic dt_stop
+  output logic dt_stop,
+  output logic pt_on_data
 );
 
   // control fields
@@ -47,6 +48,11 @@ module trc_watchpoint
   assign pt_action = ctrl[7:6];
   assign dt_action = ctrl[9:8];
 
+  // A hit on a load or store gives the program trace an entry only through a
+  // message or a stop, so trace control counts a load/store-only bundle
+  // toward the program trace stall while this is set.
+  assign pt_on_data = enabled && on_data && (send_message || pt_action == 2'd2);
+
   // address ranges
   logic [47:0] first_address;
   logic first_in_range;
diff --git a/tb/gabbro_trc_stall_probe_tb.sv b/tb/gabbro_trc_stall_probe_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/gabbro_trc_stall_probe_tb.sv
@@ -0,0 +1,419 @@
+`timescale 1ns/1ps
+// Program trace stall count of core 0, checked inside the design under random WP_CTRL and ENABLE writes
+module gabbro_trc_stall_probe_tb;
+  import trc_ref_model::trc_log;
+  import trc_tb_pkg::trc_random;
+  import trc_tb_pkg::branch_slot;
+  import trc_tb_pkg::access_slot;
+
+  // clocks and resets
+  logic trace_clk = 0;
+  logic reg_clk = 0;
+  logic trace_rst_n = 0;
+  logic reg_rst_n = 0;
+
+  // core ports
+  logic [239:0] core0_bundle = '0;
+  logic [239:0] core1_bundle = '0;
+  logic [239:0] core2_bundle = '0;
+  logic [239:0] core3_bundle = '0;
+  logic core0_stall;
+  logic core1_stall;
+  logic core2_stall;
+  logic core3_stall;
+
+  // AXI4 snoop, idle
+  logic snoop_aresetn = 0;
+  logic snoop_arvalid = 0;
+  logic snoop_arready = 0;
+  logic [5:0] snoop_arid = '0;
+  logic [47:0] snoop_araddr = '0;
+  logic [7:0] snoop_arlen = '0;
+  logic [2:0] snoop_arsize = '0;
+  logic [1:0] snoop_arburst = '0;
+  logic snoop_rvalid = 0;
+  logic snoop_rready = 0;
+  logic [5:0] snoop_rid = '0;
+  logic [63:0] snoop_rdata = '0;
+  logic [1:0] snoop_rresp = '0;
+  logic snoop_rlast = 0;
+  logic snoop_awvalid = 0;
+  logic snoop_awready = 0;
+  logic [5:0] snoop_awid = '0;
+  logic [47:0] snoop_awaddr = '0;
+  logic [7:0] snoop_awlen = '0;
+  logic [2:0] snoop_awsize = '0;
+  logic [1:0] snoop_awburst = '0;
+  logic snoop_wvalid = 0;
+  logic snoop_wready = 0;
+  logic [63:0] snoop_wdata = '0;
+  logic [7:0] snoop_wstrb = '0;
+  logic snoop_wlast = 0;
+  logic snoop_bvalid = 0;
+  logic snoop_bready = 0;
+  logic [5:0] snoop_bid = '0;
+  logic [1:0] snoop_bresp = '0;
+
+  // trace PHY
+  logic [31:0] tx_data;
+  logic tx_valid;
+  logic tx_ready = 0;
+
+  // register port
+  logic csr_req = 0;
+  logic csr_we = 0;
+  logic [9:0] csr_addr = '0;
+  logic [31:0] csr_wdata = '0;
+  logic csr_ack;
+  logic [31:0] csr_rdata;
+
+  // scan, held off
+  logic scan_en = 0;
+  logic scan_mode = 0;
+  logic [15:0] scan_in = '0;
+  logic [15:0] scan_out;
+
+  gabbro_trc dut (.*);
+
+  localparam bit [9:0] REG_ENABLE = 10'h001;
+  localparam bit [9:0] REG_STALL_MODE = 10'h002;
+  localparam bit [9:0] REG_START_MODE = 10'h003;
+  localparam bit [9:0] REG_THRESHOLD = 10'h010;
+  localparam bit [9:0] REG_WP = 10'h100;
+  localparam bit [47:0] DATA_LOW = 48'h0000_2000_0000;
+  localparam bit [47:0] DATA_HIGH = 48'h0000_2000_FFFF;
+  localparam int WRITES = 600;
+
+  bit [63:0] seed = 1;
+  real trace_period = 0.8;
+  trc_random random;
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    random = new(seed);
+  end
+
+  // clocks
+  initial begin
+    void'($value$plusargs("period_ns=%f", trace_period));
+    forever #(trace_period / 2.0) trace_clk = ~trace_clk;
+  end
+
+  // The register clock runs at 5.003 ns from a seed-dependent phase, so
+  // the writes land at every phase of trace_clk.
+  initial begin
+    bit [63:0] phase_seed;
+    phase_seed = 1;
+    void'($value$plusargs("seed=%d", phase_seed));
+    #(0.1 + 0.37 * real'(phase_seed % 13));
+    forever begin
+      #2.501 reg_clk = 1;
+      #2.502 reg_clk = 0;
+    end
+  end
+
+  // bench state
+  longint cycle = 0;
+  event tick;
+  bit running = 0;
+  bit traffic = 0;
+  int ready_percent = 70;
+  int load_percent = 45;
+  int branch_percent = 25;
+  bit stall_seen = 0;
+  bit stall_before = 0;
+
+  // probe history and tallies
+  bit checking = 0;
+  bit counted_before = 0;
+  bit load_only_before = 0;
+  bit enable_before = 0;
+  bit ctrl_known = 0;
+  bit [9:0] ctrl_before[8];
+  int load_only;
+  int load_counted;
+  int load_pushes;
+  bit term_before = 0;
+  int ctrl_changes;
+  int term_changes_on_load;
+  int enable_sets;
+  int enable_set_pushes;
+  int disable_pushes;
+  int deepest;
+  int stall_cycles;
+
+  // Core 0 drives on the trace_clk edge and holds its events from the
+  // second cycle that it sees the stall (K = 2).
+  always @(posedge trace_clk) begin
+    bit [239:0] bits;
+    cycle++;
+    probe();
+    stall_before = stall_seen;
+    stall_seen = core0_stall === 1'b1;
+    if (stall_seen && checking) stall_cycles++;
+    bits = '0;
+    if (running && traffic && !(stall_seen && stall_before)) bits = next_bundle();
+    core0_bundle <= bits;
+    tx_ready <= random.chance(ready_percent);
+    -> tick;
+  end
+
+  function automatic bit [239:0] next_bundle();
+    bit [239:0] bits;
+    int roll;
+    bits = {random.next(), random.next(), random.next(), random.next()};
+    bits[0] = 0;
+    bits[62] = 0;
+    bits[124] = 0;
+    roll = random.range(0, 99);
+    if (roll < load_percent) begin
+      bits[239:124] = random_access();
+    end else if (roll < load_percent + branch_percent) begin
+      bits[61:0] = branch_slot(2'(random.range(0, 3)), random.range(1, 30), random_target());
+      if (random.chance(30)) bits[123:62] = branch_slot(2'(random.range(0, 1)), random.range(1, 30), random_target());
+      if (random.chance(40)) bits[239:124] = random_access();
+    end
+    return bits;
+  endfunction
+
+  // mostly inside the watchpoints' range
+  function automatic bit [115:0] random_access();
+    bit [47:0] address;
+    address = DATA_LOW + 48'(random.range(0, 'hFFFF));
+    if (random.chance(15)) address = DATA_HIGH + 48'(random.range(1, 'hFFFF));
+    return access_slot(random.chance(50), 2'd0, address, random.next());
+  endfunction
+
+  function automatic bit [47:0] random_target();
+    if (random.chance(50)) return DATA_LOW + 48'(random.range(0, 'hFFFF));
+    return 48'h0000_8000_0000 ^ (48'(random.next()) & 48'h0000_0FFF_FFFC);
+  endfunction
+
+  // the on-data term that the interface document gives for counting
+  function automatic bit data_term();
+    logic [9:0] ctrl;
+    data_term = 0;
+    for (int w = 0; w < $size(dut.wp_ctrl, 2); w++) begin
+      ctrl = dut.wp_ctrl[0][w];
+      if (ctrl[0] && ctrl[1] && (ctrl[5] || ctrl[7:6] == 2'd2)) data_term = 1;
+    end
+  endfunction
+
+  function automatic string ctrl_text();
+    ctrl_text = "";
+    for (int w = 0; w < $size(dut.wp_ctrl, 2); w++) ctrl_text = {ctrl_text, $sformatf(" 0x%03h", dut.wp_ctrl[0][w])};
+  endfunction
+
+  // Sampled before the edge, so every value is the one of the cycle that
+  // ends. C1 is the capture's output, C2 is trace control's push.
+  function automatic void probe();
+    bit enable;
+    bit slot_valid;
+    bit access_valid;
+    bit counted;
+    bit expected;
+    bit push;
+    bit [3:0] evcode;
+    int count;
+    bit ctrl_changed;
+
+    if (trace_rst_n !== 1'b1 || !checking) begin
+      counted_before = 0;
+      load_only_before = 0;
+      enable_before = 0;
+      ctrl_known = 0;
+      return;
+    end
+    enable = dut.g_core[0].u_control.pt_enable;
+    slot_valid = dut.g_core[0].slot0.valid || dut.g_core[0].slot1.valid;
+    access_valid = dut.g_core[0].access.valid;
+    counted = dut.g_core[0].u_control.pt_c1_bundle;
+    push = dut.g_core[0].u_control.pt_push;
+    evcode = dut.g_core[0].u_control.pt_entry.evcode;
+    count = int'(dut.g_core[0].pt_count);
+
+    // a push in C2 needs its bundle counted in C1
+    if (push === 1'b1 && !counted_before) begin
+      if (evcode == 4'd1 && !enable) begin
+        disable_pushes++;
+      end else if (enable && !enable_before) begin
+        enable_set_pushes++;
+      end else begin
+        trc_log::error($sformatf("cycle %0d: program trace of core 0 pushes an entry (slots %b%b, hits %h, stop %b, evcode %0d) for a bundle that C1 did not count",
+                                 cycle, dut.g_core[0].u_control.pt_entry.slot1.valid, dut.g_core[0].u_control.pt_entry.slot0.valid,
+                                 dut.g_core[0].u_control.pt_entry.wp_hits, dut.g_core[0].u_control.pt_entry.stop, evcode));
+      end
+    end
+
+    // what C1 counts
+    expected = enable && (slot_valid || (access_valid && data_term()));
+    if (counted !== expected) begin
+      trc_log::error($sformatf("cycle %0d: C1 bundle of core 0 (branch %b, load/store %b) counted %b, expected %b with ENABLE[0] %b and WP_CTRL%s",
+                               cycle, slot_valid, access_valid, counted, expected, enable, ctrl_text()));
+    end
+
+    // the queue never refuses an entry in stall mode
+    if (count > deepest) deepest = count;
+    if (push === 1'b1 && count >= 8)
+      trc_log::error($sformatf("cycle %0d: program trace queue of core 0 full at a push", cycle));
+    if (dut.g_core[0].u_pt_queue.lost_pending === 1'b1)
+      trc_log::error($sformatf("cycle %0d: program trace queue of core 0 lost an entry in stall mode", cycle));
+
+    // tallies
+    if (access_valid && !slot_valid) begin
+      load_only++;
+      if (counted) load_counted++;
+    end
+    if (push === 1'b1 && load_only_before) load_pushes++;
+    ctrl_changed = 0;
+    for (int w = 0; w < $size(dut.wp_ctrl, 2); w++) begin
+      if (ctrl_known && ctrl_before[w] != dut.wp_ctrl[0][w]) ctrl_changed = 1;
+      ctrl_before[w] = dut.wp_ctrl[0][w];
+    end
+    ctrl_known = 1;
+    if (ctrl_changed) begin
+      ctrl_changes++;
+      if (access_valid && !slot_valid && data_term() != term_before) term_changes_on_load++;
+    end
+    term_before = data_term();
+    if (enable && !enable_before) enable_sets++;
+    counted_before = counted;
+    load_only_before = access_valid && !slot_valid;
+    enable_before = enable;
+  endfunction
+
+  // register master, driving on the falling edge of reg_clk
+  task automatic reg_write(bit [9:0] address, bit [31:0] value);
+    int waited;
+    @(negedge reg_clk);
+    csr_req <= 1;
+    csr_we <= 1;
+    csr_addr <= address;
+    csr_wdata <= value;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (csr_ack !== 1'b1 && waited < 2000);
+    if (waited >= 2000) trc_log::error($sformatf("no acknowledge for the write to 0x%03h", address));
+    @(negedge reg_clk);
+    csr_req <= 0;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+    end while (csr_ack !== 1'b0 && waited < 2000);
+  endtask
+
+  function automatic bit [9:0] wp_register(int wp, int offset);
+    return REG_WP + 10'(wp * 'h10 + offset);
+  endfunction
+
+  // Random control of one watchpoint, most often enabled and on data.
+  // The data mask stays 0, so a data compare always matches.
+  function automatic bit [9:0] random_ctrl();
+    bit [9:0] ctrl;
+    ctrl = 10'(random.next());
+    ctrl[0] = random.chance(75);
+    ctrl[1] = random.chance(70);
+    ctrl[5] = random.chance(50);
+    if (random.chance(30)) ctrl[7:6] = 2'd2;
+    if (random.chance(50)) ctrl[4:3] = 2'd0;
+    return ctrl;
+  endfunction
+
+  task automatic setup();
+    repeat (12) @(tick);
+    @(negedge trace_clk);
+    trace_rst_n <= 1;
+    snoop_aresetn <= 1;
+    repeat (6) @(posedge reg_clk);
+    @(negedge reg_clk);
+    reg_rst_n <= 1;
+    repeat (4) @(posedge reg_clk);
+
+    for (int wp = 0; wp < $size(dut.wp_ctrl, 2); wp++) begin
+      reg_write(wp_register(wp, 1), DATA_LOW[31:0]);
+      reg_write(wp_register(wp, 2), 32'(DATA_LOW[47:32]));
+      reg_write(wp_register(wp, 3), DATA_HIGH[31:0]);
+      reg_write(wp_register(wp, 4), 32'(DATA_HIGH[47:32]));
+    end
+    reg_write(REG_THRESHOLD + 0, 32'(random.range(24, 64)));
+    reg_write(REG_STALL_MODE, 32'h01);
+    if (random.chance(30)) reg_write(REG_START_MODE, 32'h01);
+    reg_write(REG_ENABLE, 32'h001);
+  endtask
+
+  // Writes spaced by up to six register cycles, so they land on every
+  // kind of bundle in C1 and C2. One write in five goes to ENABLE.
+  task automatic write_stream();
+    bit enable;
+    enable = 1;
+    for (int i = 0; i < WRITES; i++) begin
+      repeat (random.range(0, 6)) @(posedge reg_clk);
+      if (random.chance(20)) begin
+        if (random.chance(80)) enable = !enable;
+        reg_write(REG_ENABLE, 32'(enable));
+      end else reg_write(wp_register(random.range(0, $size(dut.wp_ctrl, 2) - 1), 0), 32'(random_ctrl()));
+
+      // phases of the stream: dense loads, the usual mix, and a slow port
+      if (i % 40 == 0) begin
+        case (random.range(0, 2))
+          0: begin load_percent = 80; branch_percent = 15; ready_percent = 70; end
+          1: begin load_percent = 45; branch_percent = 25; ready_percent = 70; end
+          default: begin load_percent = 50; branch_percent = 40; ready_percent = 20; end
+        endcase
+      end
+    end
+  endtask
+
+  task automatic finish();
+    int waited;
+    traffic = 0;
+    ready_percent = 100;
+    waited = 0;
+    while ((core0_stall === 1'b1 || dut.g_core[0].pt_count != 0) && waited < 3000) begin
+      @(tick);
+      waited++;
+    end
+    if (waited >= 3000) trc_log::error("core 0 stall or program trace queue never cleared with the port draining");
+    repeat (20) @(tick);
+    checking = 0;
+
+    $display("probe: %0d load/store-only bundles in C1, %0d counted, %0d gave an entry", load_only, load_counted, load_pushes);
+    $display("probe: %0d WP_CTRL changes, %0d turned the count of a load/store-only bundle in C1", ctrl_changes, term_changes_on_load);
+    $display("probe: %0d ENABLE sets, %0d pushed the uncounted bundle in C2; %0d ENABLE clears pushed EVCODE 1",
+             enable_sets, enable_set_pushes, disable_pushes);
+    $display("probe: deepest program trace queue %0d, core 0 stall high in %0d of %0d cycles", deepest, stall_cycles, cycle);
+    if (term_changes_on_load == 0 || load_pushes == 0 || enable_set_pushes == 0)
+      trc_log::error("bench: the writes never met the case that the run is for");
+    if (trc_log::errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", trc_log::errors);
+      $display("BENCH FAIL");
+      $error("gabbro_trc_stall_probe_tb: %0d errors", trc_log::errors);
+    end
+    $finish;
+  endtask
+
+  // watchdog
+  initial begin
+    #(150000.0);
+    trc_log::error("watchdog: run still going after 150000 ns");
+    $display("BENCH FAIL");
+    $error("gabbro_trc_stall_probe_tb: watchdog");
+    $finish;
+  end
+
+  initial begin
+    @(tick);
+    setup();
+    running = 1;
+    traffic = 1;
+    checking = 1;
+    write_stream();
+    finish();
+  end
+
+endmodule
diff --git a/tb/gabbro_trc_tb.sv b/tb/gabbro_trc_tb.sv
--- a/tb/gabbro_trc_tb.sv
+++ b/tb/gabbro_trc_tb.sv
@@ -660,6 +660,8 @@ module gabbro_trc_tb;
         "trace_reset": run_trace_reset();
         "reg_reset": run_reg_reset();
         "stall": run_stall();
+        "stall_count": run_stall_count();
+        "stall_no_event": run_stall_no_event();
         "overrun": run_overrun();
         "snoop": run_snoop();
         "watchpoints": run_watchpoints();
@@ -1320,6 +1322,315 @@ module gabbro_trc_tb;
     if (waited >= 2000) trc_log::error($sformatf("core %0d stall stays high with the port draining", core));
   endtask
 
+  // Which bundles the program trace source counts toward its stall. Core 0's
+  // program trace is in stall mode at THRESHOLD 96 with its data trace off
+  // and tx_ready low. Branch bundles write 88 to 90 words, a level of 85
+  // to 90, so that one more counted bundle crosses (level + 15 >= 96) but
+  // the level alone does not. Bundles that hold only a load or store then count only
+  // where a data watchpoint gives the program trace an event, a message or
+  // a stop. Each case drains the port before the next.
+  localparam bit [47:0] COUNT_LOW = 48'h0000_2000_0000;
+  localparam bit [47:0] COUNT_HIGH = 48'h0000_2000_FFFF;
+  localparam int COUNT_THRESHOLD = 96;
+  localparam int COUNT_FILL = 88;
+
+  task automatic run_stall_count();
+    trc_level_probe probe;
+    setup_stall_count(probe);
+
+    // no event for source 0
+    load_case(probe, 0, 10'h000, 0, COUNT_LOW, "no watchpoint");
+    load_case(probe, 0, 10'h043, 0, COUNT_LOW, "a data watchpoint that starts the program trace");
+    load_case(probe, 0, 10'h103, 0, COUNT_LOW, "a data watchpoint without message that starts the data trace");
+    load_case(probe, 0, 10'h0A2, 0, COUNT_LOW, "a disabled data watchpoint with message and stop");
+    load_case(probe, 1, 10'h021, 0, COUNT_LOW, "a branch watchpoint with message over the access addresses");
+
+    // a watchpoint message or a stop for source 0
+    load_case(probe, 0, 10'h023, 1, COUNT_LOW, "a data watchpoint with message");
+    load_case(probe, 0, 10'h083, 1, COUNT_LOW, "a data watchpoint that stops the program trace");
+
+    // the bundle in C2 as ENABLE is set
+    enable_case(probe);
+    end_stall_count();
+  endtask
+
+  // Bundles that give source 0 no event although a data watchpoint with
+  // message or stop is on: accesses just above its range, stop hits once
+  // the program trace has stopped, and branches while it is stopped. The
+  // RTL counts all three toward the stall, so this run fails and is kept
+  // out of the sign-off list until that is settled.
+  task automatic run_stall_no_event();
+    trc_level_probe probe;
+    bit [31:0] value;
+    int level;
+    longint cycles[$];
+    bit [239:0] bundles[$];
+    setup_stall_count(probe);
+
+    load_case(probe, 0, 10'h023, 0, COUNT_HIGH + 1, "accesses above the range of a data watchpoint with message");
+
+    // the stop, then more stop hits and branches with the trace stopped
+    reg_write(wp_register(0, 0, 0), 32'h083);
+    fill_for_count(probe, "stop", level);
+    bundles.push_back(access_bundle(COUNT_LOW));
+    present_core0(bundles, 0, cycles);
+    expect_counted(cycles, cycles[0] - 4, level, "the bundle that stops the program trace");
+    quiet_stall("after the stop");
+    reg_read(REG_LEVEL + 0, value);
+    level = int'(value);
+    cycles.delete();
+    bundles.delete();
+    repeat (4) bundles.push_back(access_bundle(COUNT_LOW));
+    present_core0(bundles, 9, cycles);
+    expect_uncounted(cycles, level, "stop hits with the program trace stopped");
+    cycles.delete();
+    bundles.delete();
+    repeat (4) bundles.push_back(bundle_of(branch_slot(2, 7, stimulus[0].random_address(48'h0000_9000_0000)), 0, 0));
+    present_core0(bundles, 9, cycles);
+    expect_uncounted(cycles, level, "branches with the program trace stopped");
+    end_stall_count();
+  endtask
+
+  task automatic setup_stall_count(output trc_level_probe probe);
+    trc_pt_model eager;
+    reg_write(REG_THRESHOLD + 0, COUNT_THRESHOLD);
+    reg_write(REG_STALL_MODE, 32'h01);
+    write_wp(0, 0, 10'h000, COUNT_LOW, COUNT_HIGH, 0, 0);
+    write_wp(0, 1, 10'h000, COUNT_LOW, COUNT_HIGH, 0, 0);
+    board.stream[0].no_loss = 1;
+
+    // a probe of an earlier run may have left events in the log
+    board.pt[0].log.delete();
+    eager = new(0);
+    probe = new(board.pt[0], eager, decoder, COUNT_THRESHOLD, 0);
+    probe.verbose = decoder.verbose;
+    reg_write(REG_ENABLE, 32'h001);
+    stall_logging = 1;
+  endtask
+
+  // leaves the log empty for a later run's probe
+  function automatic void end_stall_count();
+    stall_logging = 0;
+    board.pt[0].logging = 0;
+    board.pt[0].log.delete();
+  endfunction
+
+  // One case: the watchpoint's control, the fill, loads and stores at
+  // base, then the drain. Uncounted bundles come 9 cycles apart and then
+  // four in a row, which would also cross by the three-bundle rule. A stop
+  // gets one bundle, because later hits find the program trace stopped.
+  task automatic load_case(trc_level_probe probe, int wp, bit [9:0] ctrl, bit counted, bit [47:0] base, string what);
+    int level;
+    longint cycles[$];
+    bit [239:0] bundles[$];
+    reg_write(wp_register(0, wp, 0), 32'(ctrl));
+    fill_for_count(probe, what, level);
+
+    if (counted) begin
+      repeat (ctrl[7:6] == 2 ? 1 : 4) bundles.push_back(access_bundle(base));
+      present_core0(bundles, 11, cycles);
+      expect_counted(cycles, cycles[0] - 4, level, what);
+    end else begin
+      repeat (6) bundles.push_back(access_bundle(base));
+      present_core0(bundles, 9, cycles);
+      bundles.delete();
+      repeat (4) bundles.push_back(access_bundle(base));
+      present_core0(bundles, 0, cycles);
+      wait_cycles(4);
+      expect_uncounted(cycles, level, what);
+    end
+
+    if (ctrl[7:6] != 2) reg_write(wp_register(0, wp, 0), 0);
+    tx_ready_percent = 100;
+    wait_stall_low(0);
+    drain(60);
+    board.check_drained(0);
+    probe.drained();
+  endtask
+
+  // ENABLE of source 0 set while core 0 presents branch bundles back to
+  // back, with the level in the band. The bundle in C2 as the write lands
+  // is traced although C1 did not count it, and it is the crossing bundle,
+  // so the stall is high three cycles after it and never before two. Only
+  // the port tells which bundle that was: the scoreboard matches the first
+  // message against each bundle from the write's request on.
+  task automatic enable_case(trc_level_probe probe);
+    string what;
+    int level;
+    bit [31:0] value;
+    longint request;
+    longint from;
+    longint first;
+    longint rise;
+    what = "ENABLE set among branch bundles";
+
+    // the stop case left the program trace stopped
+    reg_write(wp_register(0, 0, 0), 0);
+    reg_write(REG_ENABLE, 32'h000);
+    reg_write(REG_ENABLE, 32'h001);
+    fill_for_count(probe, what, level);
+    reg_write(REG_ENABLE, 32'h000);
+    reg_read(REG_LEVEL + 0, value);
+    level = int'(value);
+    if (level < COUNT_THRESHOLD - 15 || level >= COUNT_THRESHOLD)
+      trc_log::error($sformatf("bench: %s: LEVEL[0] reads %0d with ENABLE clear, outside %0d to %0d", what, level,
+                               COUNT_THRESHOLD - 15, COUNT_THRESHOLD - 1));
+
+    // the write lands a few cycles into the bundles
+    from = cycle;
+    repeat (48) plan(0, bundle_of(branch_slot(2, random.range(1, 30), stimulus[0].random_address(48'h0000_8000_0000)), 0, 0), 0);
+    wait_cycles(random.range(1, 8));
+    csr_start(1, REG_ENABLE, 32'h001);
+    request = csr_req_cycle;
+    apply_write(REG_ENABLE, 32'h001, request - 1);
+    board.stream[0].open_cycle = request;
+    fork
+      csr_finish(value);
+      begin
+        while (!stall_seen[0] && cycle < request + 100) @(tick);
+        stimulus[0].plan.delete();
+      end
+    join
+
+    tx_ready_percent = 100;
+    wait_stall_low(0);
+    drain(60);
+    board.check_drained(0);
+    probe.drained();
+
+    first = board.stream[0].started_cycle;
+    rise = -1;
+    for (longint c = from; c <= (first < 0 ? request + 100 : first + 3) && rise < 0; c++) begin
+      if (stall_log.exists(c) && stall_log[c][0]) rise = c;
+    end
+    if (first < 0) begin
+      trc_log::error($sformatf("%s: no program trace message for the bundles after the write of cycle %0d, stall high from cycle %0d",
+                               what, request, rise));
+      return;
+    end
+    $display("stall_count: %s: write requested in cycle %0d, first traced bundle in cycle %0d, stall high from cycle %0d, LEVEL[0] %0d",
+             what, request, first, rise, level);
+    if (rise >= 0 && rise < first + 2)
+      trc_log::error($sformatf("%s: core 0 stall high in cycle %0d, before two cycles after the first traced bundle of cycle %0d",
+                               what, rise, first));
+    if (!stall_log.exists(first + 3) || !stall_log[first + 3][0])
+      trc_log::error($sformatf("%s: core 0 stall low in cycle %0d, three cycles after the first traced bundle of cycle %0d, which crosses with LEVEL %0d and threshold %0d",
+                               what, first + 3, first, level, COUNT_THRESHOLD));
+  endtask
+
+  // A load or store at base with random values in the invalid branch slots
+  function automatic bit [239:0] access_bundle(bit [47:0] base);
+    bit [239:0] bits;
+    bit [1:0] size;
+    bit [47:0] address;
+    size = 2'(random.range(0, 3));
+    address = (base + 48'(random.range(0, 'hFFF) * 8)) & ~((48'd1 << size) - 1);
+    bits = {random.next(), random.next(), random.next(), random.next()};
+    bits[0] = 0;
+    bits[62] = 0;
+    bits[239:124] = access_slot(random.chance(50), size, address, random.next());
+    return bits;
+  endfunction
+
+  // Indirect branches alone, one every 8 cycles, until the model's words
+  // reach COUNT_FILL. Each adds at most 3 words, so the last one arrives
+  // with 85 or more written, a level of at least 82, and must cross.
+  task automatic fill_for_count(trc_level_probe probe, string what, output int level);
+    bit [31:0] value;
+    bit raised;
+    int written;
+    longint limit;
+    tx_ready_percent = 0;
+    raised = 0;
+    limit = cycle + 3000;
+    probe.update();
+    while (probe.level - probe.sent() < COUNT_FILL && cycle < limit) begin
+      plan(0, bundle_of(branch_slot(2, random.range(1, 30), stimulus[0].random_address(48'h0000_8000_0000)), 0, 0), 7);
+      while (stimulus[0].plan.size() > 0) begin
+        @(tick);
+        raised |= stall_seen[0];
+      end
+      probe.update();
+    end
+    quiet_stall(what);
+    written = probe.level - probe.sent();
+    reg_read(REG_LEVEL + 0, value);
+    level = int'(value);
+    $display("stall_count: %s: %0d words written, LEVEL[0] reads %0d", what, written, level);
+    if (level > written || level < written - 3)
+      trc_log::error($sformatf("%s: LEVEL[0] reads %0d, %0d words written and up to 3 held at the port", what, level, written));
+    if (level < COUNT_THRESHOLD - 15 || level >= COUNT_THRESHOLD)
+      trc_log::error($sformatf("bench: %s: LEVEL[0] reads %0d, outside %0d to %0d", what, level, COUNT_THRESHOLD - 15, COUNT_THRESHOLD - 1));
+    if (!raised) trc_log::error($sformatf("%s: core 0 stall never rose while branch bundles filled the FIFO to %0d words", what, written));
+  endtask
+
+  // With nothing in flight and the level under the threshold the stall
+  // must fall and stay low.
+  task automatic quiet_stall(string what);
+    int quiet;
+    int waited;
+    quiet = 0;
+    waited = 0;
+    while (quiet < 8 && waited < 300) begin
+      @(tick);
+      waited++;
+      quiet = stall_seen[0] ? 0 : quiet + 1;
+    end
+    if (quiet < 8)
+      trc_log::error($sformatf("%s: core 0 stall still high %0d cycles after the last bundle, with the level under the threshold", what, waited));
+  endtask
+
+  // cycles in which the planned bundles are at the pins
+  task automatic present_core0(bit [239:0] bundles[$], int gap, ref longint cycles[$]);
+    foreach (bundles[i]) plan(0, bundles[i], gap);
+    while (stimulus[0].plan.size() > 0) begin
+      @(tick);
+      if (presented[0][0] || presented[0][62] || presented[0][124]) cycles.push_back(cycle + 1);
+    end
+  endtask
+
+  // every bundle crosses: the stall is low until two cycles after the first
+  task automatic expect_counted(longint cycles[$], longint from, int level, string what);
+    int misses;
+    wait_until_cycle(cycles[$] + 3);
+    for (longint c = from; c <= cycles[0] + 1; c++) begin
+      if (stall_log[c][0]) begin
+        trc_log::error($sformatf("%s: core 0 stall high in cycle %0d, before two cycles after the crossing bundle of cycle %0d",
+                                 what, c, cycles[0]));
+        break;
+      end
+    end
+    misses = 0;
+    foreach (cycles[i]) begin
+      if (stall_log[cycles[i] + 2][0]) continue;
+      misses++;
+      trc_log::error($sformatf("%s: core 0 stall low in cycle %0d after the access bundle of cycle %0d, LEVEL %0d and threshold %0d",
+                               what, cycles[i] + 2, cycles[i], level, COUNT_THRESHOLD));
+    end
+    $display("stall_count: %s: %0d bundles from cycle %0d, %0d left the stall low", what, cycles.size(), cycles[0], misses);
+  endtask
+
+  // no bundle counts, so the stall stays low throughout
+  task automatic expect_uncounted(longint cycles[$], int level, string what);
+    int raised;
+    wait_until_cycle(cycles[$] + 3);
+    raised = 0;
+    foreach (cycles[i]) begin
+      if (!stall_log[cycles[i] + 2][0]) continue;
+      raised++;
+      if (raised <= 3)
+        trc_log::error($sformatf("%s: core 0 stall high in cycle %0d, two cycles after the bundle of cycle %0d, which has no event for source 0 (LEVEL %0d, threshold %0d)",
+                                 what, cycles[i] + 2, cycles[i], level, COUNT_THRESHOLD));
+    end
+    for (longint c = cycles[0]; c <= cycles[$] + 2; c++) begin
+      if (stall_log[c][0] && raised == 0) begin
+        trc_log::error($sformatf("%s: core 0 stall high in cycle %0d among bundles with no event for source 0", what, c));
+        break;
+      end
+    end
+    $display("stall_count: %s: %0d bundles from cycle %0d, %0d raised the stall", what, cycles.size(), cycles[0], raised);
+  endtask
+
   // Small thresholds in drop mode with tx_ready low. Which messages fit is
   // known up to the words that the output stage takes, so the overrun
   // message must stand after as many as fit in one of the two outcomes.
diff --git a/tb/trc_tb_pkg.sv b/tb/trc_tb_pkg.sv
--- a/tb/trc_tb_pkg.sv
+++ b/tb/trc_tb_pkg.sv
@@ -240,6 +240,8 @@ package trc_tb_pkg;
     int tcodes[64];
     int longest_history;
     int disable_stops;
+    longint open_cycle;
+    longint started_cycle;
 
     function new(int src, trc_source_model model, trc_scoreboard board);
       this.src = src;
@@ -256,6 +258,8 @@ package trc_tb_pkg;
       last_cycle = -1;
       before_first_overrun = -1;
       first_overrun_time = -1;
+      open_cycle = -1;
+      started_cycle = -1;
     endfunction
 
     local function void count(trc_msg seen);
@@ -276,6 +280,10 @@ package trc_tb_pkg;
         resync(seen);
         return;
       end
+      if (open_cycle >= 0 && model.pending.size() == 0 && model.items.size() > 0 && model.items[0].cycle >= open_cycle) begin
+        late_start(seen);
+        return;
+      end
       expected = model.next_message();
       if (expected == null) begin
         fail($sformatf("message with no event behind it: %s", seen.describe()));
@@ -364,6 +372,34 @@ package trc_tb_pkg;
       fail($sformatf("after an overrun message, %s matches no later event (port cycle %0d)", seen.describe(), seen.port_cycle));
     endfunction
 
+    // An ENABLE write that lands while bundles arrive starts the source at
+    // a bundle that only the port shows. The model traces from the write's
+    // request on, so the first message may stand for any of its events from
+    // open_cycle on, and the events ahead of it are dropped.
+    local function void late_start(trc_msg seen);
+      trc_msg candidates[$];
+      trc_msg match;
+      open_cycle = -1;
+      for (int j = 0; j < model.items.size(); j++) begin
+        candidates.delete();
+        model.fresh_state();
+        model.apply(model.items[j], candidates);
+        if (candidates.size() > 0 && candidates[0].same_content(seen) && time_fits(candidates[0], seen)) begin
+          started_cycle = model.items[j].cycle;
+          for (int k = 0; k <= j; k++) void'(model.items.pop_front());
+          match = candidates.pop_front();
+          model.pending = candidates;
+          board.check_time(this, match, seen);
+          last_cycle = match.window_low;
+          matched++;
+          count(seen);
+          return;
+        end
+      end
+      model.fresh_state();
+      fail($sformatf("%s matches none of the events after ENABLE was set (port cycle %0d)", seen.describe(), seen.port_cycle));
+    endfunction
+
     // Called once the port has drained: what the model still owes.
     function void check_drained(bit final_check);
       trc_msg rest[$];
