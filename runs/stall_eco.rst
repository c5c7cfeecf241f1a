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

Unless a row or paragraph says otherwise, every figure below is from the
clean clone of 0abb128 in which ``make signoff`` signed off both
configurations (runs/signoff.rst, Release 1.2), and from ``make
power-ir-eco``, ``make handoff-eco``, ``make handoff-check-eco``, ``make
lef-pins-eco``, ``make stall-eco-windows`` and ``make
stall-eco-bench-on-base`` in the same clone. Release 1.2 is aa0e109, which
adds only that run's ``runs/signoff.csv``.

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

Fill is taken out and each new cell starts at the mean place of the cells
on its nets. The nets whose pins changed lose their wires, and the global
route takes them in an incremental pass that keeps every other net's guides.
Fill goes back in after routing, the supplies are connected and the views
are written. No placed cell moves and the clock tree is not rebuilt.

The detailed router loads the wires that it finds but moves some of them to
make way for the new ones, and the first tries missed the goal of 88
rerouted nets:

.. list-table::
   :header-rows: 1

   * - try (stage script)
     - nets rerouted
     - neighbours moved
   * - rows legalized with every other cell locked, cells at the nearest
       free sites
     - 97
     - 9, a clock leaf net among them
   * - the same, every other net held as dont_touch
     - 97
     - the same 9
   * - the same, the changed nets routed first (``-first_nets``)
     - 97
     - the same 9
   * - two free sites beside each new cell (85efe8f)
     - 92
     - 4, no clock net
   * - four free sites beside each new cell
     - 97
     - 9 others
   * - every other net's wiring held, cells on sites that no other wiring
       crosses (a2792ec)
     - 88
     - none

Of the four neighbours of the 92-net try, two (``net10857``, ``net9371``)
ran on M2 over the OA211 cell of cores 3 and 2, whose pins the router could
reach only by moving them; the other two (``_032797_``, ``_044569_``) lay
one track or one line end from the new branches of two valid flop nets on
M3. The stage now holds every other routed net while the detailed router
runs: its wire is taken off the net and kept, and the net gets special
wiring of the same shapes, which the router keeps and routes around (100,198
nets). Afterwards the special wiring goes and each net gets its own wire
back. Held that way, the two M2 wires over the OA211 cells left 7 spacing
and end-of-line violations at core 2's cell, so the new cells also keep off
other nets' wiring: each takes a free site, within 6 um across and 3 um up
or down of its mean place, over which no other net has wiring or a via on
M1 or M2. Of those sites the stage takes the one that gives the cell's nets
the least half-perimeter wire length, in two passes over the 32 cells;
taking the site nearest the mean place instead left core 0's new path 1.3
ps short at the flow's extraction. The detailed router then found 7
violations in its first pass and none in the second, and the DEF's wiring differs
from 1.1's only on the 88 nets of the change (``make stall-eco-windows``).
The clean clone of 0abb128 built the same DEF and netlist, byte for byte,
as the working build.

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
   * - frozen against 1.1's final DEF: pins, pin order, outline,
       placement, clock tree
     -
     - 0 changes each (sign-off ``frozen``, 5 of 5 items)
     - no change
   * - cells added, removed, resized, moved
     -
     - 32, 0, 0, 0
     - 32, 0, 0, 0 at most (met)
   * - nets rerouted
     -
     - 88, the change's own; every other net's wiring is 1.1's
     - 88 at most (met)
   * - sign-off in ``make signoff`` (``--record``)
     - ``SIGNOFF PASS``, 28 passed, 6 not applicable; 3,281 s
     - ``SIGNOFF PASS``, 29 passed, 5 not applicable; 3,176 s
     - ``SIGNOFF PASS``
   * - ``--release`` on the ECO configuration
     - (release 1.1: ``SIGNOFF PASS``, 29 passed)
     - ``SIGNOFF PASS``, 30 passed, 4 not applicable; 3,209 s
     - ``SIGNOFF PASS``
   * - setup at SS, hold at FF, sign-off
     - +24.03 ps, +4.41 ps
     - +24.53 ps, +4.41 ps
     - at least +6.5 ps, not negative
   * - setup at SS into the stall flops, sign-off (cores 0 to 3)
     - +62.6, +61.5, +69.3, +59.4 ps
     - +26.6 (from ``u_regs.wp_ctrl[6]``), +61.4, +70.9, +59.3 ps
     -
   * - setup at SS, flow extraction, worst / ECO paths
     - +10.7 ps
     - +11.5 ps / +15.2 ps (core 0), +59.4, +72.6, +117.8 (cores 3, 2, 1)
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
     - 2.304, 5.214, 31.480 mW
     - 2.305, 5.216, 31.482 mW
     - 3.0, 5.5, 31.6 mW at most
   * - IR drop at 1.25 times full load, VDD / VSS
     - 1.36%, 1.59%
     - 1.36%, 1.59%
     - 3%
   * - pins and outline (``make lef-pins-eco``)
     - 1,414 pins
     - 0 differences
     - none
   * - clock arrival at SS, ``trace_clk`` / ``reg_clk`` (hand-off views)
     - 266.69 / 50.16 ps
     - 266.73 / 50.16 ps
     -
   * - own checks on the layout (``make -k own-checks`` with the ECO's views,
       in ``make signoff``)
     - all pass
     - all pass: 16 chains shift, no unknown control output after reset,
       SLVT 6.0% of 98,458 cells, port skew within its limit at SS, TT and
       FF, power ratios 7.3% and 16.6%, IR drop 1.36% and 1.59%
     -
   * - run time
     - ``make layout`` from synthesis about 10.5 minutes (an earlier build)
     - ``make stall-eco`` 43 s in the working build (edits, routing and
       fill 19 s), GDS included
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

The bench, with the tests for 1.1's surviving mutants, has not changed
since 09bddfa. In the whole runs of both configurations in the release
clone's ``make signoff`` it gave:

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

Before the release runs, the bench groups of both configurations gave the
same figures on the bench of 09bddfa (``--only
lock,design,bench,coverage,mutants,gatesim``), and release 1.1's
configuration ran whole on the working build with it (85efe8f:
``SIGNOFF PASS``, 28 passed, setup +24.03 ps and hold +4.41 ps, in 64
minutes).

Mutants 19 and 93 were caught by the clock gate bench's ``gates`` run and
25 by the main bench's ``watchpoints+arbitration`` entry. The ``--release``
run counts the main bench alone, and there 19, 93 and 109 survive (96.7% of
all and 90.0% of control mutants caught). 109 needs the
``time_carry`` run, whose counter the flattened copy of the mutant check
lacks (the verification plan, Mutant survivors).

DRC windows
-----------

The ECO's cells and its 88 rerouted nets lie in 46 of the die's 360 DRC
windows (``make stall-eco-windows``). The draw of each seed does not depend
on the layout (seeds 5 and 8 drew the same windows on 1.1 and on the first
ECO layout), so the seeds of the first ECO layout's runs served again: the
sign-off run's own draw with seeds 1, 5, 6, 8, 10, 13, 15 and 24 covers all
46, and each of the eight seeds draws at least one of them that no other
does. The eight seeded runs (``signoff run signoff/gabbro_trc_eco.toml
--only drc --seed N -j 3``) ran on the layout of a2792ec in the working
build, whose DEF and netlist the release clone rebuilt byte for byte; each
passed with no judged violation (71,584 to 76,254 markers in 13 to 15 rules
that stock blocks break too, which the deck does not judge), and so did the
draw of the release clone's ``make signoff`` (74,412 markers in 15 rules). ``make
drc-windows DRC_NEED=build/stall_eco/drc_windows_needed.txt`` over the
folder of that ``make signoff`` run and the eight:

::

   build/signoff/gabbro_trc_eco (release clone): 72 windows, 72 not drawn before, 72 of 360 drawn so far
   build/drc_eco12b/s1: 72 windows, 58 not drawn before, 130 of 360 drawn so far
   build/drc_eco12b/s5: 72 windows, 40 not drawn before, 170 of 360 drawn so far
   build/drc_eco12b/s6: 72 windows, 31 not drawn before, 201 of 360 drawn so far
   build/drc_eco12b/s8: 72 windows, 30 not drawn before, 231 of 360 drawn so far
   build/drc_eco12b/s10: 72 windows, 21 not drawn before, 252 of 360 drawn so far
   build/drc_eco12b/s13: 72 windows, 14 not drawn before, 266 of 360 drawn so far
   build/drc_eco12b/s15: 72 windows, 14 not drawn before, 280 of 360 drawn so far
   build/drc_eco12b/s24: 72 windows, 8 not drawn before, 288 of 360 drawn so far
   windows drawn: 288 of 360
   needed windows drawn: 46 of 46

Hand-off views
--------------

``make handoff-eco`` wrote the views of the ECO layout and ``make
handoff-check-eco`` read every one back (``handoff_check: PASS``). Their sizes and
checksums, written by ``make handoff-list BUILD=build/stall_eco``:

.. Generated by scripts/handoff_list.py from handoff/ of commit 0abb128.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``gabbro_trc.gds``
     - 156,660,136
     - ``7d6af3fe0e98da7b997df86a9943e0ff4199cbc408fba264b4e3cdb025ff044e``
   * - ``gabbro_trc.lef``
     - 231,280
     - ``8d5548ad7193870d5fadd1baadc2e06b5def46c419d073ae5d87e99d9fc446b0``
   * - ``gabbro_trc.v``
     - 14,236,923
     - ``782822f79e2eeec599dec4f33486febccf8634b0661ec462f5b1d41ce553c4e6``
   * - ``gabbro_trc_fast.spef``
     - 111,020,060
     - ``54fb903c53da910973b945477562f27a4e4a6d3c43d70c992b8c12ae39430ab6``
   * - ``gabbro_trc_func.sdc``
     - 4,725
     - ``8e981bd2fb92696b4a5ef944f1aa848c15a50055312ced5d924830ccdc85eac3``
   * - ``gabbro_trc_func_fast.arrival``
     - 134
     - ``e1c8a56321d9146d3b00c7526ba87a87aef91666bd4b2ea25f32d4dc2314590f``
   * - ``gabbro_trc_func_fast.lib``
     - 3,686,594
     - ``4d97c9c99a3245010119aee574e3eb7f3f14de634b0754b8dcb9060a5d6983e3``
   * - ``gabbro_trc_func_resolved.sdc``
     - 693,555
     - ``1f56d59742f3389adfbd76c2f6428f9f95b7bc021f40a5827158812fff80cc8b``
   * - ``gabbro_trc_func_slow.arrival``
     - 134
     - ``b510af361b070fece982e5abef3628f789b8a1c95652982b2b51358fc0a1efe6``
   * - ``gabbro_trc_func_slow.lib``
     - 3,776,237
     - ``220c55721dc93915e124505acc5a8650f937c69346bffbef01b40312b5f22dc8``
   * - ``gabbro_trc_func_typical.arrival``
     - 137
     - ``ea28d7bfefd53eb75f9ee455c0dbf2cdd7e055b9333ebfb2e564e7d9d4bf17ba``
   * - ``gabbro_trc_func_typical.lib``
     - 3,707,979
     - ``5c82fd44122258787ed165e17dcc06e42fd4dfca5ac056a23cd548cc4d290447``
   * - ``gabbro_trc_model_func_fast.sdc``
     - 4,744
     - ``d8cef755fcad838b22c4a5470c4d2e4d7e238967930de1a906f4cec5095c3ddb``
   * - ``gabbro_trc_model_func_slow.sdc``
     - 4,744
     - ``d8cef755fcad838b22c4a5470c4d2e4d7e238967930de1a906f4cec5095c3ddb``
   * - ``gabbro_trc_model_func_typical.sdc``
     - 4,744
     - ``d8cef755fcad838b22c4a5470c4d2e4d7e238967930de1a906f4cec5095c3ddb``
   * - ``gabbro_trc_model_shift_fast.sdc``
     - 3,634
     - ``1ea7f57218f9f294675c537e7f32c82b943714db749e8c2cf37d307e8eeb9d81``
   * - ``gabbro_trc_model_shift_slow.sdc``
     - 3,634
     - ``1ea7f57218f9f294675c537e7f32c82b943714db749e8c2cf37d307e8eeb9d81``
   * - ``gabbro_trc_model_shift_typical.sdc``
     - 3,634
     - ``1ea7f57218f9f294675c537e7f32c82b943714db749e8c2cf37d307e8eeb9d81``
   * - ``gabbro_trc_pg.v``
     - 17,191,005
     - ``0b2ec720057e9865008d88e2dd7ffb5653cba969b7ba4f2d3c78783651d7082b``
   * - ``gabbro_trc_shift.sdc``
     - 3,614
     - ``f75bb0156a4825422b7cc0d2341839167237392e9dffe665429e7d58deddacee``
   * - ``gabbro_trc_shift_fast.arrival``
     - 135
     - ``e4fa70d858a9a2657964dfd27a7a35012d4ea122852383314e20e2a3c0676d55``
   * - ``gabbro_trc_shift_fast.lib``
     - 3,725,043
     - ``73a087de143f1c9f14835dcc41065a3baebe4784648a5eb749032f0409f8f46b``
   * - ``gabbro_trc_shift_resolved.sdc``
     - 699,357
     - ``2b8a890810dd63561a74197c0937d07dd83e4be3257a017b2b7e367083201541``
   * - ``gabbro_trc_shift_slow.arrival``
     - 135
     - ``db1a464d8afb6014f91c0b70c09de8bfdb6b77738bee2936e8c71dfeb87724a2``
   * - ``gabbro_trc_shift_slow.lib``
     - 3,814,993
     - ``03fdfaee90e3ea3d141666b85a23595f7acb3258d32ca6fdfd13593f971c7b0f``
   * - ``gabbro_trc_shift_typical.arrival``
     - 138
     - ``d7bbc99092cc6887f37d6a5dd8789acc667dd643c4d1236cb3229f7bcf893d2e``
   * - ``gabbro_trc_shift_typical.lib``
     - 3,746,760
     - ``3d7ba5913b2b94c658165b86588988437e6a8c69dcfd5d8979fa09b2edc24a84``
   * - ``gabbro_trc_slow.spef``
     - 111,019,877
     - ``8b251564441fa6a124efb204d779adf21b1bd8cd1065cf63c60ede657a0ebc4f``
   * - ``gabbro_trc_typical.spef``
     - 111,019,923
     - ``0feacf7998724bad8201e587c3492c6b1e83731d92d7781cd542c38e1b531486``

Continuous integration
----------------------

CI now also applies the patch, runs the ECO configuration's lock, design
and bench groups on the patched copy (``make stall-eco-ci``) and the stall
probe bench (``make stall-eco-probe``). ``.ci/run`` on a clean clone with an
empty HOME and only the system's PATH (``env -i PATH=/usr/local/bin:/usr/bin:/bin
HOME=<empty folder> bash .ci/run``) passed on 5cefe92 in 1,108 s and on
85efe8f in 1,250 s, and on 0abb128, the code of release 1.2, in 667 s
(00:01:34 to 00:12:41 UTC, exit status 0), beside the whole sign-off of
release 1.1's configuration in the release clone, and on e54887a, the
records of the release, in 754 s (02:16:23 to 02:28:57 UTC, exit status 0).
The commits between 0abb128 and e54887a, and the one after it, change only
records and documents.
