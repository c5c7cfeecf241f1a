Unit clock gates
================

Release 1.1 puts a clock gate at the root of each event queue, encoder,
packer, FIFO and the arbiter (41 gates), open only while the unit can
change, as the plan describes (Clock gating, Unit gates). This record has
the proof that the function did not change, the trials that were judged at
the clock tree stage, and the figures that decided the layout.

Function
--------

The bench runs all 13 runs of the design's list on the unit gate RTL in the
simulator, every one passing (``make sim TEST=...``). ``make
equivalence-release`` synthesizes the RTL of 13479f3 (release 1.0) with the
same script, which gives 1.0's synthesized netlist byte for byte, and proves
the new synthesized netlist equal to it register by register, with every
clock gate read as a register enable. Release 1.0's sign-off proved that
netlist equal to its RTL, so the new netlist is equal to the 1.0 RTL. The
proof took about a minute. With ``lost_pending`` left out of the program
trace encoder's enable (the loss of review row 3) the same target failed and
named the encoder's history registers. Proofs of the new netlist straight
against the 1.0 RTL gave no verdict in any of three modes, because the
reference read from that RTL names its registers apart from the new netlist.
The equivalence checker's lines are among the log excerpts in tools/. CI and ``make
signoff`` run the target.

The proof holds ``scan_en`` and ``scan_mode`` low, reads the gate's latch as
an enable and looks for no glitch on an enable. Gate-level simulation and
timing in sign-off cover those, and nothing but the power check shows that a
gate ever closes.

Trials
------

Each trial took the design through placement and the clock tree stage, and
its power was measured there, unless its note names the routed layout (``make power-idle power-single_core
power-sustained CHECK_DB=build/cts/gabbro_trc.odb``, TT, wires estimated from
placement, propagated clocks). Setup and hold are the flow's at the end of
the clock tree stage. The port skew is the worst port register's distance
from the mean arrival at SS (own check, limit 40 ps). The rows are in
``runs.csv`` under the same names.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - idle mW
     - single core mW
     - sustained mW
     - setup ps
     - hold ps
     - port skew ps
     - note

   * - ``release_1_0_cts``
     - release 1.0's clock tree database (13479f3)
     - 4.448
     - 7.035
     - 31.476
     - +0.7
     - +6.2
     - 32.6
     -

   * - ``unit_gates``
     - 41 unit gates, sized by repair
     - 2.206
     - 5.246
     - 32.005
     - -0.0
     - +4.4
     - 43.1
     - ``coreN_stall`` flop of core 0 early; fails the 40 ps

   * - ``unit_gates_port_leaves``
     - a clock buffer in front of each free leaf with an early port register (10)
     - 2.229
     - 5.268
     - 32.019
     - +1.0
     - +4.5
     - 39.0
     - routed and ECO: setup -0.4, hold +5.5 (capture to watchpoint compares)

   * - ``unit_gates_icgx4``
     - unit gates held at ICGx4 (LVT)
     - 2.135
     - 5.195
     - 32.187
     - +0.2
     - +4.5
     -
     - gates 0.23 mW less at full load, the trees behind them 0.48 mW more

   * - ``unit_gates_direct``
     - unit gates drive their sinks directly, 291 buffers out
     - 2.268
     - 5.259
     - 31.626
     - -28.9
     - +4.5
     -
     - watchpoint compares 29 ps short

   * - ``unit_gates_free_leaves``
     - a clock buffer in front of each free leaf whose registers are early on average (22)
     - 2.261
     - 5.305
     - 32.066
     - +1.0
     - +4.5
     - 39
     - routed and ECO: setup +2.0, hold +6.0 (core 3 watchpoint compares)

   * - ``unit_gates_direct_leaves``
     - the two above together
     -
     -
     -
     - -35.3
     - +4.5
     -
     -

   * - ``unit_gates_late10``
     - free leaves, capture gates moved up above 10 ps late
     -
     -
     -
     - +5.9
     - +4.5
     -
     - routed and ECO: setup +1.9 (configuration registers to watchpoints)

   * - ``unit_gates_limits10``
     - also free leaves delayed above 10 ps early (144 buffers)
     -
     -
     -
     - -45.3
     - +4.0
     -
     -

   * - ``unit_gates_limits10_wp``
     - also one buffer in front of each watchpoint gate
     -
     -
     -
     - -27.5
     - +4.5
     -
     -

   * - ``unit_gates_wp1``
     - late limit 10 and one buffer in front of each watchpoint gate
     - 2.275
     - 5.309
     - 32.055
     - +5.6
     - +4.5
     -
     - routed and ECO: setup -0.1 (configuration registers to watchpoints)

   * - ``unit_gates_wp1_margin12``
     - as unit_gates_wp1, the tree stage repairing setup to 12 ps
     -
     -
     -
     - +6.4
     - +4.5
     -
     - routed and ECO: setup +12.0, hold +5.2; the own checks on that layout below
   * - ``unit_gates_wp2``
     - as unit_gates_wp1 with two buffers
     -
     -
     -
     - +2.9
     - +4.5
     -
     -
   * - ``pins_1_0``
     - every pin at release 1.0's place
     - 2.255
     - 5.154
     - 31.267
     - +1.3
     - +4.5
     - 42.9
     - figures of the routed layout: setup +7.3, hold +6.0; power and skew from the own checks on it
   * - ``pins_cones``
     - constant cones' cells at x2 at least
     - 2.319
     - 5.240
     - 31.483
     - +0.6
     - +4.3
     - 45.7
     - routed: setup +8.1, hold +5.9; power and skew from the own checks on it
   * - ``pins_late20``
     - capture gate late limit 20 again
     -
     -
     -
     - +0.3
     - +4.5
     -
     - routed: setup +2.2
   * - ``pins_one_move``
     - a late capture gate moves up once at most
     - 2.304
     - 5.214
     - 31.480
     - +8.2
     - +4.5
     - 23.5
     - routed: setup +10.7, hold +5.1; power and skew from the own checks on it; the candidate (4b23c47)

Decision
--------

Every variant meets the idle and single-core targets at the clock tree
stage with room to spare (2.1 to 2.3 mW against 3.0, 5.2 to 5.3 mW against
5.5). Timing was the hard part. The unit gates move the mean clock arrival
about 24 ps later, so the flops on the free tree come out early against it:
first the port registers (``unit_gates``), then the watchpoint flops, whose
compares from the capture flops and the configuration registers are the
longest paths of the design. Delaying early free leaves to the mean, holding
the capture gates within 10 ps of it, one clock buffer in front of each
watchpoint gate and a setup margin of 12 ps at the tree stage together gave
+12.0 ps at SS after routing and the ECO (``unit_gates_wp1_margin12``, merge
f70ae4a).

That layout had moved 1,306 of the 1,412 signal pins, because the io placer
places them for the netlist it is given. From 8c17aff every pin takes the box
that release 1.0's floorplan gave it (``flow/pins.tcl``, written by
``make pin-boxes`` from 1.0's floorplan DEF), and the LEF pins and outline
of the hand-off must equal 1.0's (``make lef-pins``). With the pins back,
the second move up of late capture gates hung the gates of cores 2 and 3 on
a net near the root and put their flops 43 to 46 ps after the mean at SS
(``pins_1_0``, ``pins_cones``), and a late limit of 20 ps lost the watchpoint
compares again (``pins_late20``). One move at most gave the candidate of
4b23c47 (``pins_one_move``), whose own checks all pass:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 (``release_13479f3``)
     - 1.1 candidate (``pins_one_move``, 4b23c47)
   * - idle, standard cells
     - 4.365 mW (13.8%)
     - 2.304 mW (7.3%)
   * - single core, standard cells
     - 6.954 mW (22.0%)
     - 5.214 mW (16.6%)
   * - sustained, standard cells
     - 31.595 mW
     - 31.480 mW
   * - flow setup at SS, hold at FF
     - +10.3, +6.0 ps
     - +10.7, +5.1 ps
   * - port registers off the mean at SS (core, snoop, tx)
     - 33.7 ps worst
     - 23.5, 23.0, 5.8 ps
   * - clock slew at TT, worst pin
     - 45.3 ps
     - 44.9 ps
   * - SLVT share
     - 3.7%
     - 5.9%
   * - utilization, floorplan and final
     - 52.4%, 62.9%
     - 52.2%, 62.2%
   * - scan shift, four-state reset, IR drop
     - pass
     - pass

Sustained power depends on the layout more than on the unit gates alone:
the unit gates and their subtrees toggle in every cycle of full load and
cost about what the smaller free tree saves. With the moved pins it came to
32.042 mW, 0.45 mW over 1.0. Three attempts at that layout missed: unit
gates held at ICGx4 saved 0.23 mW in the gates and lost 0.48 mW in the
larger trees behind them (``unit_gates_icgx4``); unit gates that drive
their sinks directly came to 31.626 mW but left the watchpoint compares 29
ps short (``unit_gates_direct``), and 35 ps with the free leaves delayed as
well (``unit_gates_direct_leaves``). With the pins at 1.0's places the
placement is shorter where the ports are, and the candidate reads 31.480
mW, under the target of 31.6 mW by 0.12 mW. That margin is small, so the
release's own power run decided it: ``make power-ir`` on the release layout,
which is byte for byte this candidate's, read 31.479 mW (the power and IR
record).
