Power and IR drop of three workloads
====================================

This is a draft record of ``make power-ir`` on the layout in our build
folder, which was built from commit 060a90d. The scripts are those of this
branch. The figures will be replaced once the final layout is built.

The target runs each bench workload (``sustained``, ``idle``,
``single_core``) on the RTL to find its power window, then on the final
netlist from random register values to record that window's activity. One
router session a workload reads the final database at TT with its own
extraction, the functional constraints at 800 ps and the activity (418,029
of 420,089 pins annotated in each run), and reports power by kind of cell
and by unit. It then solves the static drop of VDD and VSS from the bump
feed points of ``build/pdn/sources.toml``, with M8 and M9 at 0.01 a unit
length (the extraction rules give 8.4e-3 and 8.9e-3). The outputs are in
``build/power_ir/``: ``summary.txt``, a ``WORKLOAD.report.txt`` each, the
voltage files and the maps.

Power
-----

Standard-cell power at TT, in mW:

.. list-table::
   :header-rows: 1

   * - workload
     - registers
     - logic
     - clock tree
     - standard cells
     - of full load
     - limit
   * - sustained
     - 15.925
     - 6.955
     - 8.490
     - 31.369
     - 100%
     -
   * - idle
     - 0.777
     - 0.186
     - 3.713
     - 4.677
     - 14.9%
     - 15%
   * - single core
     - 2.080
     - 1.011
     - 4.154
     - 7.245
     - 23.1%
     - 35%

In the sustained run 20.096 mW of that is internal, 11.180 mW switching and
0.093 mW leakage. Nearly half of it (14.4 mW) is in cells at the top of the
hierarchy, which are the clock tree, the port buffers and the hold buffers.
Each core's capture takes about 3.1 mW and the snoop capture 2.1 mW. The
SRAMs' own Liberty gives 6.86 mW each in every run, whatever the enables do,
so their power is taken from the budget below instead.

In the idle run the clock tree is 79% of standard-cell power, and idle stays
within its limit by 0.1 point. The own check of the same layout read 14.7%
(3.995 of 27.156 mW). Its script extracts the layout but never reads the
result back into the timer, so its power counted no wire capacitance, and
this target's figures are the ones with wires.

IR drop
-------

Every cell is taken at 1.25 times its power in the run, and every SRAM at
1.25 times its budget. An SRAM whose write or read enable is high at any time
in the window counts 2.5 mW, and one whose enables stay low counts 0.1 mW.
We chose that reading over a budget linear in the enable duty because it is
the conservative one. The enables are high for only 3.6% to 5.9% of the
sustained window, so a linear budget would have given each SRAM about
0.2 mW.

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
     - 70.50
     - 8.87 mV, 1.27%
     - 10.98 mV, 1.57%
     - 3%
   * - idle
     - 0 of 10
     - 7.10
     - 4.06 mV, 0.58%
     - 3.71 mV, 0.53%
     - 3%
   * - single core
     - 1 of 10
     - 13.30
     - 6.67 mV, 0.95%
     - 6.10 mV, 0.87%
     - 3%

The worst places in the sustained run are the SRAM clock buffers
(``BUFx12f_ASAP7_75t_L``) beside the SRAM column, about 40 um from the
nearest bump of their net::

    VDD: worst 8.87 mV (1.27%) at (114.86, 178.74) um on M1, clkbuf_sram_1 (BUFx12f_ASAP7_75t_L, unit (top level)), 40.0 um from the nearest VDD bump
    VSS: worst 10.98 mV (1.57%) at (114.86, 224.37) um on M1, clkbuf_sram_9 (BUFx12f_ASAP7_75t_L, unit (top level)), 39.9 um from the nearest VSS bump

In the single-core run the worst node is a pin of the one active SRAM
(``g_source[0]``, at (110.88, 161.18) um on VDD), and in the idle run the
clock buffer ``clkbuf_sram_6`` at (102.44, 38.34) um.

The maps below show the worst drop in each 1 um square of the sustained run,
from 0 (blue) to the rail's worst (red), with that net's bumps as white
squares and the SRAMs, which have few nodes, in grey.

.. image:: ir_sustained_VDD.png
   :alt: VDD drop of the sustained run, 0 to 8.87 mV

.. image:: ir_sustained_VSS.png
   :alt: VSS drop of the sustained run, 0 to 10.98 mV

The summary that the target writes::

    workload      cells mW  of full  limit  VDD drop  VSS drop  limit  verdict
    sustained       31.369   100.0%      -     1.27%     1.57%     3%     PASS
    idle             4.677    14.9%    15%     0.58%     0.53%     3%     PASS
    single_core      7.245    23.1%    35%     0.95%     0.87%     3%     PASS

What is not covered
-------------------

Power and drop are at TT only, from one seed of each workload. The drop is
static: no dynamic drop and no current density were computed. The SRAM
budgets are assumed, not taken from a model of the macro. A bin of the maps
shows the worst cell pin in it, so the grid's own shapes between pins are not
drawn. The sign-off command's own power and IR checks were not run here.
