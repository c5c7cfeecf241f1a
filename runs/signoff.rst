Sign-off of release 1.0 from a clean clone
==========================================

Release 1.0 is commit 13479f3. A clean clone of that commit
ran ``make signoff`` once and then ``signoff run signoff/gabbro_trc.toml
--release``. ``make signoff`` builds the layout from synthesis (``make
layout``), runs every sign-off group with ``--record``, which wrote
``runs/signoff.csv`` (equal to the committed file, so the checkout stayed
clean), and then runs the project's own checks on the final netlist,
database and DEF. The run started at 21:09 UTC; the layout took 12 minutes,
the sign-off command ended after 6,779 s, most of it in the timing audit of
the shift mode behind the clocks, constraints and exceptions checks, and
``make signoff`` ended at 23:18. The pending list was empty. Lines below are
copied from the run's output.

13479f3 changes only documents, run records and the listing of the hand-off
views after 6df078f, whose clean clone was signed off first. The rebuilt
final netlist and DEF are byte for byte those of that earlier build (equal
MD5 sums). Every sign-off item's verdict and text and every figure of the
two reports are equal, the bench's simulation time aside (13.2 s against
14.7 s), and so are the own checks' lines below.

Whole run
---------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    6 of 6 items passed, 131 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  macros       7 of 7 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 376 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    6 of 6 items passed, 384 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/trace_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 443 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 616 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 855 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 1220 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1227 s
   PASS  slack        36 of 36 items passed, 1242 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1246 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      24 of 24 items passed, 1504 s
   PASS  drc          3 of 3 items passed, 1546 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 73637 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1594 s
           note: survivor 19 (all): rtl/trc_sram_128x64.sv:19: g_source[9].u_fifo.u_sram.wen stuck at 1 in 'wen || ren', in the logic of g_source[9].u_fifo.u_sram.u_gate.enable
           note: survivor 29 (all): rtl/trc_arbiter.sv:150: u_arbiter.seen_class[17] stuck at 1 in 'candidate[source] && seen_class[source][class_index]', in the logic of u_arbiter.class_request
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 109 (control): rtl/trc_timebase.sv:43: u_timebase.high[10] inverted in 'high + 1'b1', in the logic of u_timebase.high (Yosys's $add, pin A, bit 10 of 14)
   PASS  power        4 of 4 items passed, 1672 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1123.6 to 5123.6 ns of the run's 7073.2
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1985 s
           note: static, with ideal supplies: VDD at the 392 points of power.sources; VSS at the 352 points of power.sources
   PASS  routing      6 of 6 items passed, 2141 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 6775 s
   PASS  clocks       16 of 16 items passed, 6777 s
   PASS  constrained  19 of 19 items passed, 6778 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, trace_rst_n
   PASS  sdc          23 of 23 items passed, 6779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_sustain_start_ns=1123.6 bench_sustain_end_ns=5123.6 bench_throughput_gbps=40 bench_cycles=5000 bench_idle_start_ns=139.6 bench_idle_end_ns=4139.6 bench_single_core_start_ns=163.6 bench_single_core_end_ns=4163.6 synth_cells=81124 die_area_um2=33385 core_area_um2=32463 cell_area_um2=17620 wire_length_um=6.5727e+05 power_mw=39.311 period_ns=0.8 setup_slack_ns=0.006476 hold_slack_ns=0.007197 timed_endpoints=1.2071e+05 exceptions=18 excepted_endpoints=56206 max_delays_ns=0.8
   SIGNOFF PASS gabbro_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures of ``build/signoff/gabbro_trc/report.json``: setup slack
+6.48 ps (func, SS), hold slack +7.20 ps (func and shift, FF), clock slew at
the registers 39.2 ps at TT, port-register skew 32.8 ps, IR drop 0.74%
(5.16 mV), power 39.31 mW in the sustained run (8.13 mW of it the SRAMs' own
Liberty power), die 144.45 x 231.12 um (33,385.3 um2), 81,124 synthesized
cells, 102,477 placed cells, router and DRC violations 0, 99.5% of lines and
99.0% of branches covered, 93.3% of mutants and 95.0% of control mutants
caught.

Own checks of the same run
--------------------------

::

   scan_shift: chains of 91 to 1963 flops
   scan_shift: PASS
   FIGURE xcheck_unknown_samples 0 in 4431 trace cycles
   FIGURE xcheck_accesses 7 of 7 acknowledged
   xcheck: PASS
   PASS slvt_share               3832 of 102477 standard cells (R 86.6%, L 9.7%, SL 3.7%), limit 25%
   PASS utilization_floorplan    52.4% of the 142.29 x 228.15 um core (cells 14203 um2, macros 2809 um2, taps and fill 140 um2 aside), target 52% +- 1
   PASS utilization_final        62.9% of the 142.29 x 228.15 um core (cells 17620 um2, macros 2809 um2, taps and fill 11129 um2 aside)
   port_skew: PASS at slow
   port_skew: PASS at typical
   port_skew: PASS at fast
   PASS idle            4.365 mW of 31.595 mW sustained, 13.8% (limit 15%)
   PASS single_core     6.954 mW of 31.595 mW sustained, 22.0% (limit 35%)
   PASS sustained    VDD: worst 1.01% of 0.7 V (0.91% at standard cells), 10 of 10 SRAMs active, 1.26% at 1.25 times power (limit 3%)
   PASS sustained    VSS: worst 1.27% of 0.7 V (1.27% at standard cells), 10 of 10 SRAMs active, 1.59% at 1.25 times power (limit 3%)
   ir_drop: PASS

Port registers lie within 33.7 ps of the mean clock arrival at SS, 26.3 ps
at TT and 22.5 ps at FF (limit 40 ps), and the worst clock pin slew at TT is
45.3 ps by the port skew check, which takes the worst of rise and fall.

Release run
-----------

``signoff run signoff/gabbro_trc.toml --release`` ran in the same clone
right after ``make signoff``, from 23:25 to 01:32 UTC (exit status 0). Its
lines, copied from its output:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 93 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  structure    6 of 6 items passed, 151 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 300 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    6 of 6 items passed, 462 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/trace_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 521 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 693 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  mutants      2 of 2 items passed, 722 s
           note: survivor 19 (all): rtl/trc_sram_128x64.sv:19: g_source[9].u_fifo.u_sram.wen stuck at 1 in 'wen || ren', in the logic of g_source[9].u_fifo.u_sram.u_gate.enable
           note: survivor 29 (all): rtl/trc_arbiter.sv:150: u_arbiter.seen_class[17] stuck at 1 in 'candidate[source] && seen_class[source][class_index]', in the logic of u_arbiter.class_request
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 109 (control): rtl/trc_timebase.sv:43: u_timebase.high[10] inverted in 'high + 1'b1', in the logic of u_timebase.high (Yosys's $add, pin A, bit 10 of 14)
   PASS  lvs          7 of 7 items passed, 923 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 1184 s
   PASS  electrical   13 of 13 items passed, 1347 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1347 s
   PASS  slack        36 of 36 items passed, 1364 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1366 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 1742 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 73637 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1790 s
   PASS  power        4 of 4 items passed, 1989 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1123.6 to 5123.6 ns of the run's 7073.2
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 2202 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 2316 s
           note: static, with ideal supplies: VDD at the 392 points of power.sources; VSS at the 352 points of power.sources
   PASS  exceptions   3 of 3 items passed, 7628 s
   PASS  clocks       16 of 16 items passed, 7629 s
   PASS  constrained  19 of 19 items passed, 7629 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, trace_rst_n
   PASS  sdc          23 of 23 items passed, 7632 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_sustain_start_ns=1123.6 bench_sustain_end_ns=5123.6 bench_throughput_gbps=40 bench_cycles=5000 bench_idle_start_ns=139.6 bench_idle_end_ns=4139.6 bench_single_core_start_ns=163.6 bench_single_core_end_ns=4163.6 synth_cells=81124 die_area_um2=33385 core_area_um2=32463 cell_area_um2=17620 wire_length_um=6.5727e+05 power_mw=39.311 period_ns=0.8 setup_slack_ns=0.006476 hold_slack_ns=0.007197 timed_endpoints=1.2071e+05 exceptions=18 excepted_endpoints=56206 max_delays_ns=0.8
   SIGNOFF PASS gabbro_trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` in another clean clone of 13479f3, with an empty HOME and an
empty environment apart from ``PATH``, passed in 18 min 39 s (00:03 to
00:22 UTC), while the release run went on.

Release 1.1 work
----------------

Release 1.1 is not signed off yet. Two runs bear on it.

The whole sign-off ran once with ``make signoff`` on a clean clone of the
unit gate merge f70ae4a, whose io placer had moved 1,306 of the 1,412 signal
pins (so that layout cannot be the release). The layout came out byte for
byte that of the trial ``unit_gates_wp1_margin12``. By the time the session's work was landed, the run had given these
verdicts: lock, size, design, placement, structure, bench, grid, macros,
coverage, crossings, equiv, rtl, lvs, parasitics, slack (36 of 36), corners,
drc, mutants, power, gatesim (24 of 24), routing and ir passed; rebuilt,
frozen and antenna were not applicable; electrical failed on three pins of
the scan_mode cone, where an INVxp33 that placement repair had put there
drove two buffers (0.64 ns of slew at SS against 0.32), fixed since 2288d4e.
The timing audits behind clocks, sdc, constrained and exceptions were still
running after more than 100 minutes, so this run gave no verdict, and its own
checks did not run. The own checks had passed on the identical layout of the
trial.

On the candidate layout of 4b23c47 (pins at 1.0's places, built in a work
tree with that commit's flow), ``signoff run signoff/gabbro_trc.toml --only
slack,electrical`` passed both groups:

::

  PASS  electrical   13 of 13 items passed, 779 s
  PASS  slack        36 of 36 items passed, 787 s
  SIGNOFF PARTIAL gabbro_trc (not signed off): 2 passed

Setup slack at SS is +24.0 ps and hold slack at FF +4.4 ps. The scan_mode
cone that failed electrical in the run above holds no cell below x2 since
2288d4e.
