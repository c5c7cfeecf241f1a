Sign-off of the releases from clean clones
==========================================

Each release is signed off from a clean clone of its commit: ``make
signoff`` (the layout from synthesis, every sign-off group with
``--record``, the project's own checks and the equivalence with release
1.0's netlist), then ``signoff run signoff/gabbro_trc.toml --release`` in the
same clone. Lines below are copied from the runs' output.

Release 1.1
-----------

Release 1.1 is commit acee2a0. It adds to 71eea60 only the
``runs/signoff.csv`` that ``make signoff`` wrote with ``--record`` in a
clean clone of 71eea60, so the RTL, constraints, flow and layout are those
of 71eea60, and the RTL, constraints and flow are those of 4b23c47, the
candidate of the release work below.

The layout was built by ``make signoff`` in a first clean clone of 71eea60
(10:14 to 10:28 UTC). That clone lay outside the project's parent folder,
where the sign-off command found no lock to compare and reported ``lock``
as not applicable, so its run was stopped and its build folder became the
build folder of a second clean clone of 71eea60 beside the project, where
``make signoff`` found every layout stage up to date by its content stamps
and ran the sign-off, the own checks and the equivalence (10:30 to 12:56
UTC, exit status 0). The final DEF and netlist are byte for byte those of the
candidate's work-tree build, and the GDS differs only in the date fields of
its header records. The sign-off command ended after 8,447 s, most of it in
the timing audits of both modes at SS behind the exceptions, constrained,
clocks and sdc checks (111 minutes for the functional mode). The pending
list was empty.

Whole run
~~~~~~~~~

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 105 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    6 of 6 items passed, 154 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  macros       7 of 7 items passed, 280 s
   PASS  crossings    6 of 6 items passed, 425 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/trace_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 445 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 536 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 758 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 1039 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  mutants      2 of 2 items passed, 1226 s
           note: survivor 19 (all): rtl/trc_sram_128x64.sv:19: g_source[9].u_fifo.u_sram.wen stuck at 1 in 'wen || ren', in the logic of g_source[9].u_fifo.u_sram.u_gate.enable
           note: survivor 25 (all): rtl/trc_pt_encoder.sv:226: '!rst_n' inverted, in the logic of g_core[0].u_pt_encoder.u_unit_gate.enable
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 93 (control): rtl/trc_fifo.sv:40: g_source[5].u_fifo.settled inverted in '!settled', in the logic of g_source[5].u_fifo.u_unit_gate.enable
           note: survivor 109 (control): rtl/trc_timebase.sv:43: u_timebase.high[10] inverted in 'high + 1'b1', in the logic of u_timebase.high (Yosys's $add, pin A, bit 10 of 14)
   PASS  parasitics   3 of 3 items passed, 1560 s
   PASS  electrical   13 of 13 items passed, 1560 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1580 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1584 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 2029 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 74422 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2076 s
   PASS  power        4 of 4 items passed, 2240 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1123.6 to 5123.6 ns of the run's 7073.2
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 2563 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 2619 s
           note: static, with ideal supplies: VDD at the 392 points of power.sources; VSS at the 352 points of power.sources
   PASS  exceptions   3 of 3 items passed, 8442 s
   PASS  constrained  19 of 19 items passed, 8443 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, trace_rst_n
   PASS  clocks       16 of 16 items passed, 8444 s
   PASS  sdc          23 of 23 items passed, 8447 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_sustain_start_ns=1123.6 bench_sustain_end_ns=5123.6 bench_throughput_gbps=40 bench_cycles=5000 bench_idle_start_ns=139.6 bench_idle_end_ns=4139.6 bench_single_core_start_ns=163.6 bench_single_core_end_ns=4163.6 synth_cells=80293 die_area_um2=33385 core_area_um2=32463 cell_area_um2=17368 wire_length_um=6.3303e+05 power_mw=39.205 period_ns=0.8 setup_slack_ns=0.02403 hold_slack_ns=0.004414 timed_endpoints=1.2079e+05 exceptions=18 excepted_endpoints=56288 max_delays_ns=0.8
   SIGNOFF PASS gabbro_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures of ``build/signoff/gabbro_trc/report.json``: setup slack
+24.03 ps (func, SS; 1.0: +6.48), hold slack +4.41 ps (func and shift, FF;
1.0: +7.20), clock slew at the registers 39.8 ps at TT, port-register skew
23.9 ps, IR drop 0.88% (6.13 mV), power 39.20 mW in the sustained run (8.13
mW of it the SRAMs' own Liberty power), die 144.45 x 231.12 um (33,385.3
um2), 80,293 synthesized cells (29,522 registers), 98,426 placed cells,
router and DRC violations 0, 99.5% of lines and 99.0% of branches covered,
93.3% of mutants and 90.0% of control mutants caught (1.0: 95.0%; the
surviving control mutant 93 is a unit gate's enable, which the equivalence
below rejects).

Own checks and equivalence of the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   scan_shift: chains of 91 to 1963 flops
   FIGURE scan_chains_passed 16 of 16, 29522 flops
   scan_shift: PASS
   FIGURE xcheck_unknown_samples 0 in 4431 trace cycles
   FIGURE xcheck_accesses 7 of 7 acknowledged
   xcheck: PASS
   PASS slvt_share               5835 of 98426 standard cells (R 83.5%, L 10.5%, SL 5.9%), limit 25%
   PASS utilization_floorplan    52.2% of the 142.29 x 228.15 um core (cells 14122 um2, macros 2809 um2, taps and fill 140 um2 aside), target 52% +- 1
   PASS utilization_final        62.2% of the 142.29 x 228.15 um core (cells 17368 um2, macros 2809 um2, taps and fill 11381 um2 aside)
   port_skew: PASS at slow
   port_skew: PASS at typical
   port_skew: PASS at fast
   PASS idle            2.304 mW of 31.480 mW sustained, 7.3% (limit 15%)
   PASS single_core     5.214 mW of 31.480 mW sustained, 16.6% (limit 35%)
   PASS sustained    VDD: worst 1.09% of 0.7 V (1.09% at standard cells), 10 of 10 SRAMs active, 1.36% at 1.25 times power (limit 3%)
   PASS sustained    VSS: worst 1.27% of 0.7 V (1.27% at standard cells), 10 of 10 SRAMs active, 1.59% at 1.25 times power (limit 3%)
   ir_drop: PASS

Port registers lie within 23.5 ps of the mean clock arrival at SS, 18.6 ps
at TT and 16.9 ps at FF (limit 40 ps; 1.0: 33.7, 26.3 and 22.5), and the
worst clock pin slew at TT is 44.9 ps by the port skew check (1.0: 45.3).
``make equivalence-release`` then ended with the verdict equivalent (its
hook's line is among the log excerpts in tools/): the synthesized netlist of
this commit against the netlist synthesized from 13479f3's RTL (81,124
cells, that of release 1.0), register by register with the clock gates read
as enables. ``make port-slack`` on this run's timing gives the core-port
capture endpoints at FF a hold slack of 9.7 / 14.2 / 47.0 ps (min, mean,
max; 1.0: 9.2 / 23.3 / 39.0) and at SS a setup slack of at least 34.2 ps
(1.0: 6.5).

Release run
~~~~~~~~~~~

The machine that ran ``make signoff`` was replaced before the release run
had ended, and its build folder was lost with it; the clean clone of
acee2a0 stayed (``git status`` empty before and after). In it
``make layout`` rebuilt the layout from synthesis (13:10 to 13:18 UTC,
exit status 0), and ``signoff run signoff/gabbro_trc.toml --release`` ran on
it from 13:18 to 14:50 UTC (5,484 s, exit status 0; the timing audits of
both modes at SS took most of it). Its ``record`` group compares the run's
figures with the ``runs/signoff.csv`` that ``make signoff`` wrote, within
2%: all 23 items passed, and every figure on the line below equals that of
``make signoff`` above, so the rebuilt layout gives the same sign-off
figures (setup +24.03 ps, hold +4.41 ps, 80,293 cells, 633,030 um of wire,
39.205 mW). The same surviving mutants, DRC markers and notes came out. The
pending list was empty. Lines, copied from its output:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 208 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 418 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       7 of 7 items passed, 532 s
   PASS  rtl          6 of 6 items passed, 617 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 827 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    6 of 6 items passed, 1194 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/trace_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 1308 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1310 s
   PASS  slack        36 of 36 items passed, 1328 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1330 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 1619 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 74422 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 1709 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1123.6 to 5123.6 ns of the run's 7073.2
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 1772 s
           note: survivor 19 (all): rtl/trc_sram_128x64.sv:19: g_source[9].u_fifo.u_sram.wen stuck at 1 in 'wen || ren', in the logic of g_source[9].u_fifo.u_sram.u_gate.enable
           note: survivor 25 (all): rtl/trc_pt_encoder.sv:226: '!rst_n' inverted, in the logic of g_core[0].u_pt_encoder.u_unit_gate.enable
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 93 (control): rtl/trc_fifo.sv:40: g_source[5].u_fifo.settled inverted in '!settled', in the logic of g_source[5].u_fifo.u_unit_gate.enable
           note: survivor 109 (control): rtl/trc_timebase.sv:43: u_timebase.high[10] inverted in 'high + 1'b1', in the logic of u_timebase.high (Yosys's $add, pin A, bit 10 of 14)
   PASS  routing      6 of 6 items passed, 1843 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1955 s
           note: static, with ideal supplies: VDD at the 392 points of power.sources; VSS at the 352 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1988 s
   PASS  exceptions   3 of 3 items passed, 5479 s
   PASS  clocks       16 of 16 items passed, 5482 s
   PASS  constrained  19 of 19 items passed, 5482 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, trace_rst_n
   PASS  sdc          23 of 23 items passed, 5484 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_sustain_start_ns=1123.6 bench_sustain_end_ns=5123.6 bench_throughput_gbps=40 bench_cycles=5000 bench_idle_start_ns=139.6 bench_idle_end_ns=4139.6 bench_single_core_start_ns=163.6 bench_single_core_end_ns=4163.6 synth_cells=80293 die_area_um2=33385 core_area_um2=32463 cell_area_um2=17368 wire_length_um=6.3303e+05 power_mw=39.205 period_ns=0.8 setup_slack_ns=0.02403 hold_slack_ns=0.004414 timed_endpoints=1.2079e+05 exceptions=18 excepted_endpoints=56288 max_delays_ns=0.8
   SIGNOFF PASS gabbro_trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1's own targets on the same build, judged after the release
commit by the check that 27deb05 added (``make power-ratio`` with the power
targets and ``make setup-target``, in a clean clone of 27deb05 given a copy
of the release clone's layout stages, the setup slack read from the
``--release`` run's report):

::

   PASS idle            2.304 mW of 31.480 mW sustained, 7.3% (limit 15%)
   PASS single_core     5.214 mW of 31.480 mW sustained, 16.6% (limit 35%)
   PASS target idle            2.304 mW, at most 3 mW
   PASS target single_core     5.214 mW, at most 5.5 mW
   PASS target sustained      31.480 mW, at most 31.6 mW
   power_ratio: PASS
   PASS target setup slack +24.03 ps at sign-off, at least +6.5 ps

The power figures of that check equal those of the own checks of ``make
signoff`` above, on the layout rebuilt on the new machine.

DRC on further windows
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's DRC cuts the die into 360 windows and runs the deck on 72 of
them a run. On the release layout, ``signoff run signoff/gabbro_trc.toml
--only drc --seed N -j 4 --out <folder of its own>`` ran for seeds 1 to 15,
in a second clean clone of acee2a0 given a copy of the release clone's
layout stages (GDS of the same SHA-256), beside the release run. Each ended
in ``PASS  drc  3 of 3 items passed`` (0 violations judged), with the
markers in the rules that stock blocks break too, which sign-off does not
judge:

::

   seed  markers  rules
      1   74,269     14
      2   73,567     13
      3   75,238     14
      4   74,854     14
      5   73,905     15
      6   74,575     14
      7   74,342     14
      8   71,587     14
      9   73,040     14
     10   73,794     14
     11   75,496     14
     12   73,759     14
     13   76,261     13
     14   77,024     14
     15   73,834     15

``make drc-windows`` (cb686da) read which cells of the die's 15 x 24 grid
each run drew, from each window's shapes; every run drew 72 distinct cells,
and windows of the same shapes always fell in the same cell:

::

   .../signoff/gabbro_trc: 72 windows, 72 not drawn before, 72 of 360 drawn so far
   drcs1: 72 windows, 58 not drawn before, 130 of 360 drawn so far
   drcs2: 72 windows, 35 not drawn before, 165 of 360 drawn so far
   drcs3: 72 windows, 37 not drawn before, 202 of 360 drawn so far
   drcs4: 72 windows, 27 not drawn before, 229 of 360 drawn so far
   drcs5: 72 windows, 23 not drawn before, 252 of 360 drawn so far
   drcs6: 72 windows, 16 not drawn before, 268 of 360 drawn so far
   drcs7: 72 windows, 10 not drawn before, 278 of 360 drawn so far
   drcs8: 72 windows, 15 not drawn before, 293 of 360 drawn so far
   drcs9: 72 windows, 13 not drawn before, 306 of 360 drawn so far
   drcs10: 72 windows, 5 not drawn before, 311 of 360 drawn so far
   drcs11: 72 windows, 5 not drawn before, 316 of 360 drawn so far
   drcs12: 72 windows, 6 not drawn before, 322 of 360 drawn so far
   drcs13: 72 windows, 1 not drawn before, 323 of 360 drawn so far
   drcs14: 72 windows, 4 not drawn before, 327 of 360 drawn so far
   drcs15: 72 windows, 2 not drawn before, 329 of 360 drawn so far
   windows drawn: 329 of 360

The first line is the release run's own draw (74,422 markers in 15 rules).
Together the runs checked 329 of the 360 windows with no judged violation;
31 windows have not been drawn, and the last seeds added few, so the draw
is not uniform. The first version of the count (35addf1) refused seed 9: it
placed a window by the median of its layers' middles weighted by their
shapes, and put a window at an SRAM's edge, where the standard cells' many
shapes fill a strip at one side, into its neighbour. The count now takes the
grid cell that holds most of the layers' extents, has a CI case for that
edge, and refuses equal windows in two cells or different windows in one
cell, so the 1,152 windows of the 16 runs fell into 329 sets of equal shapes,
one to one with the 329 cells.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI's script ``.ci/run`` ran on a clean clone of 27deb05 (the release
commit with the DRC window count, the power and IR and hand-off records and
the target check after it) with an empty HOME and only the system's PATH
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> bash
.ci/run``), beside the release run and the DRC seeds below: exit status 0
after 1,162 s (19.4 minutes), with the equivalence of the synthesized netlist
and release 1.0's last (verdict equivalent). The sign-off command found
no lock beside that clone and reported ``lock`` as not applicable there.
The same command on a clean clone of d8c19fc (the new DRC window count, with
its cases, and these records), on an otherwise idle machine, ended with exit
status 0 after 872 s (14.5 minutes); the commit after it changes only the
README and this record.

Work before the release
~~~~~~~~~~~~~~~~~~~~~~~

Two runs came before the release's.

The whole sign-off ran once with ``make signoff`` on a clean clone of the
unit gate merge f70ae4a, whose io placer had moved 1,306 of the 1,412 signal
pins (so that layout cannot be the release). The layout came out byte for
byte that of the trial ``unit_gates_wp1_margin12``. When that run was stopped, it had given these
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

Release 1.0
-----------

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in another clean clone of 13479f3, with an empty HOME and an
empty environment apart from ``PATH``, passed in 18 min 39 s (00:03 to
00:22 UTC), while the release run went on.

