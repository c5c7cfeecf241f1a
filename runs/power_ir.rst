Power and IR drop of three workloads
====================================

This is the record of ``make power-ir`` for release 1.1, run in a clean clone
of commit 71eea60 on the final layout that ``make signoff`` built there and
signed off (the sign-off record gives that run). Release 1.1's commit adds
only that run's ``runs/signoff.csv`` to 71eea60, so the layout is the
release's. The power scripts and workloads are those of release 1.0
(unchanged since 13479f3), so the 1.0 figures beside them, from
``make power-ir`` in a clean clone of 13479f3, need no new measurement.

The machine of that run was replaced before release 1.1's ``--release`` run
ended. On the new machine ``make power-ir`` ran again in the clean clone of
the release commit acee2a0, on the layout that ``make layout`` rebuilt there
for the release run (its netlists and extracted parasitics equal the first
build's, by the hand-off record), and its summary table, with every figure
of it, is the one below.

The target runs each bench workload (``sustained``, ``idle``,
``single_core``) on the RTL to find its power window, then on the final
netlist from random register values to record that window's activity. One
router session a workload reads the final database at TT with its own
extraction (the cuts at their resistance, read back into the timer), the
functional constraints at 800 ps and the activity (419,305 of 421,365 pins
annotated in 1.1; 425,889 of 427,949 in 1.0), and reports power by kind and
by unit. It then solves the static drop of VDD and VSS from the bump feed
points of ``build/pdn/sources.toml``, with M8 and M9 at 0.01 a unit length
(the extraction rules give 8.4e-3 and 8.9e-3). The outputs are in
``build/power_ir/``.

Power
-----

Power at TT, in mW, for release 1.1 and, in brackets, release 1.0. The SRAM
column is the macros' Liberty power, which is not part of the
standard-cell figure that the ratios use.

.. list-table::
   :header-rows: 1

   * - workload
     - registers
     - logic
     - clock tree
     - standard cells
     - of full load
     - limit
     - 1.1 target
     - SRAMs (Liberty)
   * - sustained
     - 15.950 (15.954)
     - 7.130 (7.026)
     - 8.399 (8.615)
     - **31.479** (31.595)
     - 100%
     -
     - at most 31.6
     - 8.120 (8.120)
   * - idle
     - 0.357 (0.779)
     - 0.213 (0.174)
     - 1.734 (3.411)
     - **2.304** (4.365)
     - 7.3% (13.8%)
     - 15%
     - at most 3.0
     - 1.289 (1.289)
   * - single core
     - 1.735 (2.074)
     - 1.054 (1.008)
     - 2.425 (3.872)
     - **5.214** (6.954)
     - 16.6% (22.0%)
     - 35%
     - at most 5.5
     - 1.589 (1.589)

All three of the release's power targets are met: idle by 0.70 mW, single
core by 0.29 mW and sustained by 0.12 mW. The idle power fell by 47% and the
single-core power by 25%, nearly all of it in the clock tree ahead of the
gates and in the registers that the unit gates now hold still; the
sustained power fell by 0.12 mW, the clock tree's 0.22 mW less against
0.10 mW more logic (the unit gates' enables and the clock tree's extra
leaves). The power group record splits the same cells by clock group.

In the sustained run 20.357 mW of the standard-cell power is internal,
11.010 mW switching and 0.112 mW leakage (1.0: 20.306, 11.205 and 0.084).
14.33 mW of it (1.0: 14.87) is in cells at the top of the hierarchy, which
are the clock tree, the port buffers and the hold buffers. In the idle run
the top level is 1.85 mW, 80% of standard-cell power. The SRAMs' Liberty
power follows their enables as in 1.0 (1.29 mW of leakage alone when idle).

IR drop
-------

Every cell is taken at 1.25 times its power in the run, and every SRAM at
1.25 times its budget. An SRAM whose write or read enable is high at any time
in the window counts 2.5 mW, and one whose enables stay low counts 0.1 mW.
We chose that reading over a budget linear in the enable duty because it is
the conservative one.

.. list-table::
   :header-rows: 1

   * - workload
     - active SRAMs
     - power solved (mW)
     - VDD drop
     - VSS drop
     - limit
   * - sustained
     - 10 of 10
     - 70.60 (70.70)
     - 9.54 mV, 1.36% (1.26%)
     - 11.10 mV, 1.59% (1.59%)
     - 3%
   * - idle
     - 0 of 10
     - 4.13 (6.71)
     - 3.14 mV, 0.45% (0.52%)
     - 3.17 mV, 0.45% (0.54%)
     - 3%
   * - single core
     - 1 of 10
     - 10.80 (12.90)
     - 6.56 mV, 0.94% (0.95%)
     - 5.99 mV, 0.86% (0.87%)
     - 3%

The worst places of the sustained run are clock tree buffers: on VDD a root
buffer of a gated branch near the SRAM column, on VSS a leaf buffer at the
north edge about 46 um from the nearest bump of its net::

    VDD: worst 9.54 mV (1.36%) at (104.60, 115.56) um on M1, clkbuf_0__030171_ (BUFx16f_ASAP7_75t_L, unit (top level)), 22.5 um from the nearest VDD bump
    VSS: worst 11.10 mV (1.59%) at (120.74, 224.91) um on M1, clkbuf_leaf_77_trace_clk (BUFx6f_ASAP7_75t_L, unit (top level)), 45.7 um from the nearest VSS bump

In the single-core run the worst node is a pin of the one active SRAM
(``g_source[0]``, at (110.88, 161.18) um), and in the idle run the root
buffer of the trace clock at the east edge (142.67, 136.08) um.

The maps below show the worst drop in each 1 um square of the sustained run,
from 0 (blue) to the rail's worst (red), with that net's bumps as white
squares and the SRAMs, which have few nodes, in grey. They are generated by
``scripts/power_ir.py`` into ``build/power_ir/maps/`` and copied here from
the release's run.

.. image:: ir_sustained_VDD.png
   :alt: VDD drop of the sustained run, 0 to 9.54 mV

.. image:: ir_sustained_VSS.png
   :alt: VSS drop of the sustained run, 0 to 11.10 mV

The summary that the target wrote for release 1.1::

    workload      cells mW  of full  limit  VDD drop  VSS drop  limit  verdict
    sustained       31.479   100.0%      -     1.36%     1.59%     3%     PASS
    idle             2.304     7.3%    15%     0.45%     0.45%     3%     PASS
    single_core      5.214    16.6%    35%     0.94%     0.86%     3%     PASS

and for release 1.0::

    workload      cells mW  of full  limit  VDD drop  VSS drop  limit  verdict
    sustained       31.595   100.0%      -     1.26%     1.59%     3%     PASS
    idle             4.365    13.8%    15%     0.52%     0.54%     3%     PASS
    single_core      6.954    22.0%    35%     0.95%     0.87%     3%     PASS

The sign-off command's own IR check, with each SRAM at its Liberty power in
the sustained run, read 0.88% (6.13 mV) on the same layout in ``make
signoff`` (1.0: 0.74%, 5.16 mV).

What is not covered
-------------------

Power and drop are at TT only, from one seed of each workload. The drop is
static: no dynamic drop and no current density were computed. The SRAM
budgets are assumed, not taken from a model of the macro, and the SRAM
timing view is typical only, so both the SRAM power and the paths through
the SRAMs are estimates. A bin of the maps shows the worst cell pin in it,
so the grid's own shapes between pins are not drawn.
