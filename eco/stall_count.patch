Stall count ECO of release 1.2, applied by make to a copy of rtl/, model/,
tb/ and design.json (make stall-eco-source).

The program trace source of a core counts a bundle that holds only a load or
store toward its stall decision only while a watchpoint of that core is
enabled, on data, and sends a message or stops the program trace (the
interface document, Overrun and stall). The bench gains the stall_count run,
which release 1.1 fails, and the stall_no_event run, which shows the
bundles without events that the rule still counts and is not in the
sign-off list.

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
diff --git a/design.json b/design.json
index 36f2ae4..c80f736 100644
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=sustained", "+test=idle", "+test=single_core", "+test=trace_reset", "+test=reg_reset",
-                 "+test=stall", "+test=overrun", "+test=snoop", "+test=watchpoints", "+test=event_time",
+                 "+test=stall+stall_count", "+test=overrun", "+test=snoop", "+test=watchpoints", "+test=event_time",
                  "+test=odd_length", "+test=pt_loop+trace_reset_pair"]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/gabbro_trc_tb.sv b/tb/gabbro_trc_tb.sv
index 6f5e1bb..ececc5a 100644
--- a/tb/gabbro_trc_tb.sv
+++ b/tb/gabbro_trc_tb.sv
@@ -653,6 +653,8 @@ module gabbro_trc_tb;
         "trace_reset": run_trace_reset();
         "reg_reset": run_reg_reset();
         "stall": run_stall();
+        "stall_count": run_stall_count();
+        "stall_no_event": run_stall_no_event();
         "overrun": run_overrun();
         "snoop": run_snoop();
         "watchpoints": run_watchpoints();
@@ -1311,6 +1313,242 @@ module gabbro_trc_tb;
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
