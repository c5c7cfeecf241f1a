Stall count ECO (release 1.2)
=============================

Release 1.1 counted every bundle that held only a load or store toward its
core's program trace stall, where the interface document counts only
bundles with events for the source. A core in stall mode that issued loads
and stores while the port was held could be stalled again and again by a
source with nothing to write (the design review, Review of release 1.1,
row 1). Release 1.2 counts such a bundle only while a watchpoint of that core
is enabled, on data, and sends a message or stops the program trace. We made
the change as an ECO on release 1.1's routed database, with the 1.1 RTL and
flow left as they are, so that ``make layout`` still builds 1.1's database.

Every figure below is from the build of commit 6e70a6e and its successors
on this branch, in one build folder: ``make layout`` (release 1.1, rebuilt
from its sources), ``make stall-eco``, and sign-off of the ECO configuration
(``signoff run signoff/gabbro_trc_eco.toml --record``) unless a row says
otherwise.

Change
------

The patch in eco/ adds one output to each watchpoint,
``pt_on_data = enabled && on_data && (message || pt_action == 2)``, and
gates the access term of ``pt_c1_bundle`` in trace control with the OR of a
core's two. A start alone writes nothing for a load or store, so it is left
out. The term is not registered: the watchpoints compare a bundle in C1 with
the same WP_CTRL values that count it, so a WP_CTRL write never makes a
bundle write an entry that was not counted (review of the change, row 2).

Synthesis of the patched copy gives the netlist that sign-off proves the
ECO against. It differs from 1.1's by 247 cells overall, most of them from
synthesis choosing other structures away from the change. In the fan-in of
the four stall flops it has 33 cells and 10 starting registers more (1,138
against 1,105), the ten being each core's WP_CTRL bits 0, 1, 5, 6 and 7 of
its two watchpoints. The goals of the ECO configuration were set from that
before the first ECO run: 32 cells added, none removed, resized or moved,
and 88 nets rerouted (8 new nets a core, 13 with a new load, 1 with one load
less).

In 1.1's netlist each core forms "no valid slot and no valid access" in one
AND3 of the complements of its three C1 valid flops, and the stall logic
takes it through a gate with ENABLE. ``flow/stall_eco.tcl`` finds that AND3
and its loads inside the stall flop's fan-in by query, and gives those loads
a new term. For each watchpoint W of core N:

::

  on_data(W) = NOR2(ctrl_n[0], ctrl_n[1])                 enabled and on data
  entry(W)   = OAI21(ctrl_n[7], INV(ctrl_n[6]), ctrl_n[5]) message or stop
  no_term    = AOI22(on_data(0), entry(0), on_data(1), entry(1))
  no_bundle  = OA211(access_n, no_term, slot0_n, slot1_n)

The flops have QN alone, so every control and valid net carries the
complement. That is eight cells a core, in SLVT, since the WP_CTRL flops are
clocked about 50 ps after the stall flops. Core 2's term reaches the stall
logic at two pins, the others' at one:

::

  stall eco: core 0, _096519_ -> _115791_/A
  stall eco: core 1, _097762_ -> _097770_/A
  stall eco: core 2, _084006_ -> _121826_/B
  stall eco: core 2, _084006_ -> remap15134/A1
  stall eco: core 3, _087501_ -> _103348_/A

A first version with AND and AO cells (INV, NAND2, AO211 and AO21 per
watchpoint, AND3) missed setup at SS by 39.1 ps on core 0's path from
``u_regs.wp_ctrl[6]`` (the four cells took 173 ps). The single-stage
inverting cells above take 119 ps on the same path.

Placement and routing
---------------------

Fill is taken out, each new cell starts at the mean place of the cells on
its nets, and the rows are legalized with every other cell locked, so no
placed cell moves (largest move of a new cell 1.6 um). The nets whose pins
changed lose their wires, the global route takes them in an incremental
pass that keeps every other net's guides, and the detailed router routes
them (8, 1 and 1 violations in its first passes, then none). Fill goes back
in, the supplies are connected and the views are written.

The detailed router loads the wires that it finds but moves some of them to
make way. The goal of 88 rerouted nets was missed:

.. list-table::
   :header-rows: 1

   * - try
     - nets rerouted
     - neighbours moved
   * - cells at the nearest free sites
     - 97
     - 9, a clock leaf net among them
   * - every other net held as dont_touch
     - 97
     - the same 9
   * - the changed nets routed first (``-first_nets``)
     - 97
     - the same 9
   * - two free sites beside each new cell
     - 92
     - 4, no clock net
   * - four free sites beside each new cell
     - 97
     - 9 others

The ECO keeps two free sites, and the miss stands in signoff/pending. The
four neighbours (``_032797_``, ``_044569_``, ``net10857``, ``net9371``) keep
their pins and took small detours of their wires on M2 and M3.

The incremental global route stored no congestion marker of its own; the one
marker in its report is 1.1's overflowed M3 gcell edge, which the frozen base
keeps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO (release 1.2)
     - target
   * - cells added, removed, resized, moved
     -
     - 32, 0, 0, 0
     - 32, 0, 0, 0 at most
   * - nets rerouted
     -
     - 92
     - 88 at most (missed)
   * - setup at SS, flow extraction, worst / ECO paths
     - +10.7 ps
     - +11.1 ps / +16.4 ps (core 0), +48.0, +74.6, +115.8 (cores 3, 2, 1)
     -
   * - hold at FF, flow extraction
     - +5.1 ps
     - +5.1 ps
     -
   * - routing violations, antenna
     - 0, 0
     - 0, 0
     -
   * - idle, single core, sustained (``make power-ir-eco``)
     - 2.304, 5.214, 31.479 mW
     - 2.305, 5.216, 31.481 mW
     - 3.0, 5.5, 31.6 mW at most
   * - IR drop at 1.25 times full load, VDD / VSS
     - 1.36%, 1.59%
     - 1.36%, 1.59%
     - 3%
   * - pins and outline (``make lef-pins-eco``)
     - 1,414 pins
     - 0 differences
     - none
   * - clock arrival at SS, ``trace_clk`` / ``reg_clk``
     - 266.69 / 50.16 ps
     - 266.71 / 50.16 ps
     -
   * - own checks on the layout (``make -k own-checks`` with the ECO's views)
     - all pass
     - all pass: 16 chains shift, no unknown control output after reset,
       SLVT 6.0% of 98,458 cells, port registers within 23.6, 18.6 and
       16.9 ps at SS, TT and FF, power ratios 7.3% and 16.6%, IR drop 1.36%
       and 1.59%
     -
   * - run time
     - ``make layout`` from synthesis about 10.5 minutes
     - ``make stall-eco`` 51 s (17:18:15 to 17:19:06, GDS included)
     -

Equivalence
-----------

Sign-off proves the ECO's final netlist equal to the patched copy's
synthesized netlist (``equiv``) and to the patched RTL (``rtl``). Release
1.1's synthesized netlist against the change (``make stall-eco-against-base``,
excerpts in tools/logs/) fails, and only at the stall flops of the four
cores: against the patched copy's netlist, register by register, it is not
equivalent, with a difference found at the data input of
``g_core[0..3].u_capture.stall`` and nowhere else; against the patched RTL
the search ended without a verdict, with those four flops as the only
points not proved.

Bench
-----

The patched bench's ``stall+stall_count`` run fails on release 1.1's RTL
with 15 errors (``make stall-eco-bench-on-base``), the first:

::

  ERROR 3880000: no watchpoint: core 0 stall high in cycle 4786, two cycles
  after the bundle of cycle 4784, which has no event for source 0 (LEVEL 86,
  threshold 96)

and passes on the ECO. ``make stall-eco-probe`` passes its three seeds on
the patched RTL. It cannot be an extra bench of the sign-off: the mutant
check flattens the design, and a bench that names the design's own signals
does not build there (seen in the first sign-off run of the ECO, which was
stopped).

The bench of 09bddfa, with the tests for 1.1's surviving mutants, ran in
sign-off's bench groups on both configurations (``--only
lock,design,bench,coverage,mutants,gatesim``), after the whole sign-off run
of the ECO below had used the bench before it:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - lines, branches
     - mutants caught, all / control
     - survivor
     - gate simulation
   * - ``gabbro_trc`` (1.1)
     - 16 of 16
     - 99.65%, 99.15%
     - 100.0% / 95.0% (96.7% / 85.0% by the main bench alone)
     - 109
     - 24 of 24
   * - ``gabbro_trc_eco``
     - 16 of 16
     - 99.65%, 99.15%
     - 100.0% / 95.0% (96.7% / 85.0%)
     - 109
     - 24 of 24

Mutants 19 and 93 were caught by the clock gate bench's ``gates`` run and
25 by the main bench's ``watchpoints+arbitration`` entry. 109 needs the
``time_carry`` run, whose counter the flattened copy of the mutant check
lacks (the verification plan, Mutant survivors).

DRC windows
-----------

The ECO's cells and its 92 rerouted nets lie in 45 of the die's 360 DRC
windows (``make stall-eco-windows``). The draw of each seed does not depend
on the layout (seeds 5 and 8 drew the same windows on 1.1 and on the ECO),
so the seeds were picked from 1.1's runs: 1, 5, 6, 8, 10, 13 and 15 with the
sign-off run's own draw cover 44 of them. Window (3, 11), which holds part of
``_026408_`` and ``eco_stall1_no_bundle``, was never drawn in 1.1's 16
draws; seeds 17 to 23 missed it and seed 24 drew it. All eight seeded runs
found no judged violation.
