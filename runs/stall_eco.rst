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

Every figure below is from one build folder of this branch: ``make
layout`` (release 1.1, rebuilt from its sources), ``make stall-eco`` with the
stage script of ebc46e1, which has not changed since, and the whole sign-off
of the ECO configuration (``signoff run signoff/gabbro_trc_eco.toml
--record``) on f8b2b03, unless a row says otherwise. The bench changed after
that run (09bddfa); its groups ran again on both configurations (Bench).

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
   * - frozen against 1.1's final DEF: pins, pin order, outline,
       placement, clock tree
     -
     - 0 changes each (sign-off ``frozen``, 5 of 5 items)
     - no change
   * - cells added, removed, resized, moved
     -
     - 32, 0, 0, 0
     - 32, 0, 0, 0 at most
   * - nets rerouted
     -
     - 92
     - 88 at most (missed)
   * - sign-off (``signoff run signoff/gabbro_trc_eco.toml --record``)
     - ``SIGNOFF PASS``, 29 passed (``--release``)
     - ``SIGNOFF OPEN``, 28 passed, 5 not applicable, open: ``goals``
       (``nets_rerouted``); 83 minutes
     - ``SIGNOFF PASS``
   * - setup at SS, hold at FF, sign-off
     - +24.03 ps, +4.41 ps
     - +24.23 ps, +4.41 ps
     - at least +6.5 ps, not negative
   * - setup at SS into the stall flops, sign-off (cores 0 to 3)
     - +62.6, +61.5, +69.3, +59.4 ps
     - +32.0 (from ``u_regs.wp_ctrl[6]``), +61.6, +69.9, +59.4 ps
     -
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

The whole sign-off of release 1.1's configuration then ran on the same
build with this bench (``signoff run signoff/gabbro_trc.toml --record`` on
85efe8f): ``SIGNOFF PASS``, 28 passed, 6 not applicable, setup +24.03 ps at
SS and hold +4.41 ps at FF as in the release run, in 64 minutes.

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

Hand-off views
--------------

``make handoff-eco`` wrote the views of the ECO layout and ``make
handoff-check-eco`` read every one back (``handoff_check: PASS``). Their sizes and
checksums, written by ``make handoff-list BUILD=build/stall_eco``:

.. Generated by scripts/handoff_list.py from handoff/ of commit c5bdff7.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``gabbro_trc.gds``
     - 156,689,330
     - ``69c0eb04cc73657304e99d65fdb93011f8ad20f7f96f53feb5ae8ff1d26614c3``
   * - ``gabbro_trc.lef``
     - 231,280
     - ``8d5548ad7193870d5fadd1baadc2e06b5def46c419d073ae5d87e99d9fc446b0``
   * - ``gabbro_trc.v``
     - 14,236,923
     - ``782822f79e2eeec599dec4f33486febccf8634b0661ec462f5b1d41ce553c4e6``
   * - ``gabbro_trc_fast.spef``
     - 110,988,222
     - ``a72f185b3f7616a7c5a4c5fb7f42b4287a76c3de973b708833641b4108b58303``
   * - ``gabbro_trc_func.sdc``
     - 4,725
     - ``8e981bd2fb92696b4a5ef944f1aa848c15a50055312ced5d924830ccdc85eac3``
   * - ``gabbro_trc_func_fast.arrival``
     - 134
     - ``a7092e926daa67b8eaaabd822003123cac723c70a64ead472dc21787c0d546bb``
   * - ``gabbro_trc_func_fast.lib``
     - 3,686,655
     - ``eb412ab2c6d77f94cc8289a016d8bcd85d33975d33eba01cf51f49481b2b07ea``
   * - ``gabbro_trc_func_resolved.sdc``
     - 735,539
     - ``4e3db6d0c89e3e18ae18aea9e96c0d68ee1b92f3dc90e002c4bf6dc75b11fb8c``
   * - ``gabbro_trc_func_slow.arrival``
     - 134
     - ``35867944ebc0993f5ef80128327af877d4c1554a40e2590d620bb6608d322adb``
   * - ``gabbro_trc_func_slow.lib``
     - 3,776,045
     - ``f6d392cd649ea8912337eda1f4318f4a5f22bf710b7591f3cf749be46e477675``
   * - ``gabbro_trc_func_typical.arrival``
     - 137
     - ``75693b369a01c3d6191e7dc42758ed97e1ca71275184b2f063a815d18a22d8de``
   * - ``gabbro_trc_func_typical.lib``
     - 3,708,409
     - ``0d77a32b69a8ce438003c30dcf3944b1c0bf9e854b251ec0fa9b922110472a65``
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
     - ``81dd0015f0fcac19e53bbbf44e7fb0cf1a0029f1545dfeb751f690123aa3be41``
   * - ``gabbro_trc_shift_fast.lib``
     - 3,725,140
     - ``bf3efba0d96e3000bee28174a7ea8ff65aa02f26bfb0e22e618de304fe19ab0e``
   * - ``gabbro_trc_shift_resolved.sdc``
     - 741,821
     - ``1431fecc28cb8804bd78524e74448f84da459293c33ecdd5a90f6eeacd679c61``
   * - ``gabbro_trc_shift_slow.arrival``
     - 135
     - ``7ba9c30bc409bc82878c9fb2cbfd8daf042046ad3b8d07cfd22b9687d466da35``
   * - ``gabbro_trc_shift_slow.lib``
     - 3,814,756
     - ``f4d00318db8cedc777b52638c4016837be1ad0206f9ef35a6c4f2248a1a41948``
   * - ``gabbro_trc_shift_typical.arrival``
     - 138
     - ``899d32e49295ef5851b5278473c98ad7317f9e044ce6039bbd2697371e0ba924``
   * - ``gabbro_trc_shift_typical.lib``
     - 3,747,182
     - ``a6a327692e8ffc7026d3fe0920af2d6831f76be7624e834b5ec1b98fe4910eb7``
   * - ``gabbro_trc_slow.spef``
     - 110,988,039
     - ``99386f142c1881c600291f4cbafc5d2554228c1619ecc46de28c1d9b62d83837``
   * - ``gabbro_trc_typical.spef``
     - 110,988,085
     - ``31b2783ced00c44f11bf64f79841b5d0c79f41c57c9eca226dfa233951587207``

Continuous integration
----------------------

CI now also applies the patch, runs the ECO configuration's lock, design
and bench groups on the patched copy (``make stall-eco-ci``) and the stall
probe bench (``make stall-eco-probe``). ``.ci/run`` on a clean clone with an
empty HOME and only the system's PATH (``env -i PATH=/usr/local/bin:/usr/bin:/bin
HOME=<empty folder> bash .ci/run``) passed on 5cefe92 in 1,108 s, beside the
ECO's sign-off run and its bench groups, and on 85efe8f in 1,250 s, beside
the whole sign-off of release 1.1's configuration. The commits after 85efe8f
change only documents and records.
