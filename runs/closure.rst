Layout closure after the RTL freeze
===================================

These runs took the design from the sign-off of 060a90d, which left clock
slew, IR drop and the global-routing overflow open, to the release layout.
Each row of the run table (``runs.csv``) named here is a complete layout from
synthesis or from detailed placement, timed by the flow at SS and FF with
extracted wires. Paths that touch the SRAMs rest on its typical-only view
and are estimates.

Clock slew at the capture gates
-------------------------------

Sign-off read 74.1 ps of clock slew at TT (limit 60) at the flops of one
core-port capture gate, where the flow's own trial had read 31.8 ps at the
same pins. Reading the same layout and libraries with three kinds of wires
settled the difference:

.. list-table::
   :header-rows: 1

   * - wires in the timer
     - slew at ``g_core[1].u_capture.slot1_part0[0]`` (ps)
     - gate output (ps)
   * - none (the own checks' extraction, never read back)
     - 31.8
     - 31.8
   * - extracted, vias at the platform's values
     - 67.6
     - 54.9
   * - extracted, vias at 17.2 ohm a cut (V1 to V3) and less above
     - 74.1
     - 55.2

Two faults stood behind it. The port skew, power and IR checks called the
extractor but never read its SPEF back, so they timed without wires; the
flow's stages did read it back. And the platform's RC script gives via
resistance in kilohms, which the technology took as ohms, so every cut was
extracted at about zero. The extraction now sets each cut layer's
resistance in ohms and every check reads the SPEF back. With the cuts at
their resistance the flow's figure equals sign-off's (74.1 ps).

The slew itself came from the gate, an ICGx4 held beside its valid pin,
driving its 31 flops alone across up to 39 um of rows. A stronger gate
(ICGx8DC) would have cut it to 55.9 ps at the worst gate, but its 6.2 fF
clock pin toggles in every idle cycle. Each capture gate now drives two leaf
buffers (BUFx6f), one at the centre of each half of its flops, split by
height. The buffers sit behind the gate, so idle power does not see them,
and the gate hangs one level higher in the tree. The enables of the gates
had at least 49 ps of setup slack at SS, which that level costs.

Global-routing overflow
-----------------------

Global routing reported 87 overflowed tracks on 82 gcell edges, all
horizontal on M6, all in two gcell columns over the east SRAM column at
x = 118 and 122.6 um. There the grid's via stacks from M5 to M8 leave M6
pads 1.5 um high every 2.5 um, and M6 is the only layer that crosses the
SRAMs east-west. Every overflowed edge had free tracks; only the layer
adjustment of 0.25 made them short. M6 carries no cell pins, so it is now
taken at its full capacity. A global route of the clock tree of 060a90d read
40 overflowed edges at 0.15, 6 at 0.05 and none at 0. A region adjustment
over the SRAMs can only cut capacity further, and made it worse (1,312).

Idle power
----------

Once the power check timed extracted wires, idle power read 15.2% of full
load on ``closure_n1`` (4.826 of 31.788 mW), against 15%. Its largest part
is the tree ahead of the clock gates. Two changes brought it down:

* Each SRAM's clock now runs behind a gate that its enables open (RTL). The
  ten SRAM clock buffers had driven about 50 fF each in every idle cycle,
  0.385 mW.
* The tree builder may use BUFx2 and BUFx3. Ahead of the gates its buffers
  often drive one or two gates. On one placement idle power fell from 5.02
  to 4.11 mW (``trial_cts_small`` against ``trial_cts_stock``).

The small buffers also came in chains that delay ungated flops, which put
snoop port registers 50 ps after the mean at SS, beyond the 40 ps the port
budgets allow. Small buffers on the clock path of a trace-clock port
register are therefore sized up after the tree is built.

Data slew
---------

The electrical check of sign-off on ``closure_b3`` read 328 ps at SS on 13
pins behind one inverter, against the cells' limit of 320 ps, where the
flow's repair had left them just under it. The flow's repairs now aim at
290 ps.

Outline
-------

The core had been sized from each netlist's area, so the RTL changes after
the freeze widened it to 143.10 um on ``closure_b3``. The outline is now
fixed at that of the freeze: core 142.29 x 228.15 um, die 144.45 x
231.12 um (33,385 um2).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup SS (ps)
     - hold FF (ps)
     - overflow
     - idle / full load
     - clock slew TT (ps)
   * - ``closure_n1``
     - RTL with the encoder and register-port fixes, capture leaf buffers,
       M6 at full capacity, vias in ohms
     - +11.5
     - +6.3
     - 0
     - 15.2%
     - 41.5
   * - ``closure_b3``
     - SRAM clock gates, register-port wait after a trace reset
     - +25.4
     - +4.3
     - 0
     - 15.1%
     -
   * - ``trial_cts_stock``
     - outline frozen, data slew aim 290 ps; from the placement of
       ``closure_b4``
     -
     -
     - 0
     - 15.6%
     -
   * - ``trial_cts_small``
     - as ``trial_cts_stock`` with BUFx2 and BUFx3 in the tree
     - +6.3
     - +7.2
     - 0
     - 13.3%
     - 45.2
