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
* The tree builder may use BUFx3, the next cell below its smallest one
  before. Ahead of the gates its buffers often drive one or two gates. On
  one placement idle power fell from 5.02 to 4.37 mW, 13.8% of full load
  (``trial_cts_x3_ports`` against ``trial_cts_stock``).

BUFx2 as well saved a little more (13.3%, ``trial_cts_small``), but the tree
builder delays ungated flops with chains of its smallest cells, and BUFx2
chains put port registers 50 to 68 ps after the mean at SS, beyond the 40 ps
that the port budgets allow. Sizing up the small cells on the clock paths of
port registers did not cure that with BUFx2 (``trial_cts_small_ports``), and
did with BUFx3 (within 34 ps at SS), so the tree takes BUFx3 as its smallest
cell and the flow sizes small cells up on port-register paths.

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

Setup is the worst functional slack at SS and hold the worst at FF, both by
the flow's extraction after the ECO stage. TNS was 0 in every run, and the
router left no violation. The trial runs start from one placement and use 4
threads for routing, so they differ a little from a ``make layout``.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup (ps)
     - hold (ps)
     - idle / full load
     - note
   * - ``closure_n1``
     - encoder and register-port fixes, capture leaf buffers, M6 at full
       capacity, vias in ohms
     - +11.5
     - +6.3
     - 15.2%
     - worst TT clock pin slew 41.5 ps
   * - ``closure_b2``
     - register-port wait after a trace reset
     - +9.3
     - +5.9
     -
     -
   * - ``closure_b3``
     - SRAM clock gates
     - +25.4
     - +4.3
     - 15.1%
     - core 143.10 um wide; sign-off data slew 328 ps on 13 pins
   * - ``closure_b4``
     - outline frozen
     - +16.3
     - +5.8
     -
     - sign-off IR 0.72% (limit 2.4%)
   * - ``trial_cts_stock``
     - data slew aim 290 ps
     - +19.6
     - +6.6
     - 15.6%
     -
   * - ``trial_cts_small``
     - BUFx2 and BUFx3 in the tree
     - +6.3
     - +7.2
     - 13.3%
     - port registers 52 ps off the mean at SS
   * - ``trial_cts_small_ports``
     - as above, small cells sized up on port-register paths
     - +5.3
     - +7.1
     - 13.4%
     - port registers 68 ps off the mean at SS
   * - ``trial_cts_x3_ports``
     - BUFx3 as the smallest cell, sized up on port-register paths
     - +10.3
     - +6.0
     - 13.8%
     - port registers within 34 ps; worst TT clock pin slew 45.3 ps
   * - ``release_6df078f``
     - ``make signoff`` in a clean clone of 6df078f
     - +10.3
     - +6.0
     - 13.8%
     - the netlist and DEF of ``trial_cts_x3_ports``, bit for bit;
       ``SIGNOFF PASS``
   * - ``release_13479f3``
     - ``make signoff`` and ``--release`` in a clean clone of release 1.0
     - +10.3
     - +6.0
     - 13.8%
     - the netlist and DEF of ``release_6df078f``, bit for bit;
       ``SIGNOFF PASS`` in both runs

Worst clock pin slews at TT
---------------------------

Before, by sign-off on the layout of 060a90d, func and shift alike (the
shift mode reads the same pins); after, by the port skew check at TT on
``trial_cts_x3_ports``, with the cuts at their resistance as sign-off
extracts them. The release run, on the same layout, read 39.2 ps at TT by
sign-off's own measure (its ``clock_slew_ps``).

.. list-table::
   :header-rows: 1

   * - rank
     - before (ps)
     - clock pin
     - after (ps)
     - clock pin
   * - 1
     - 74.1
     - ``g_core[1].u_capture.slot1_part0[0]/CLK``
     - 45.3
     - ``g_source[0].u_fifo.u_sram.u_macro/rclk``
   * - 2
     - 74.1
     - ``g_core[1].u_capture.slot1_part0[5]/CLK``
     - 44.8
     - ``g_source[7].u_fifo.u_sram.u_macro/rclk``
   * - 3
     - 74.0
     - ``g_core[1].u_capture.slot1_part0[4]/CLK``
     - 44.8
     - ``g_source[3].u_fifo.u_sram.u_macro/rclk``
   * - 4
     - 73.9
     - ``g_core[1].u_capture.slot1_part0[12]/CLK``
     - 44.7
     - ``g_source[1].u_fifo.u_sram.u_macro/rclk``
   * - 5
     - 73.9
     - ``g_core[1].u_capture.slot1_part0[7]/CLK``
     - 44.7
     - ``g_source[9].u_fifo.u_sram.u_macro/rclk``
   * - 6
     - 73.8
     - ``g_core[1].u_capture.slot1_part0[10]/CLK``
     - 44.5
     - ``g_source[5].u_fifo.u_sram.u_macro/rclk``
   * - 7
     - 73.8
     - ``g_core[1].u_capture.slot1_part0[3]/CLK``
     - 43.1
     - ``g_source[2].u_fifo.u_sram.u_macro/rclk``
   * - 8
     - 73.8
     - ``g_core[1].u_capture.slot1_part0[11]/CLK``
     - 42.4
     - ``g_source[8].u_fifo.u_sram.u_macro/rclk``
   * - 9
     - 73.2
     - ``g_core[1].u_capture.slot1_part0[8]/CLK``
     - 41.6
     - ``g_source[6].u_fifo.u_sram.u_macro/rclk``
   * - 10
     - 71.4
     - ``g_core[1].u_capture.slot1_part0[2]/CLK``
     - 41.4
     - ``g_source[4].u_fifo.u_sram.u_macro/rclk``
   * - 11
     - 69.1
     - ``g_core[1].u_capture.slot1_part0[6]/CLK``
     - 40.4
     - ``u_regs.wp_lo[142]/CLK``
   * - 12
     - 68.8
     - ``g_core[1].u_capture.slot1_part0[9]/CLK``
     - 40.4
     - ``u_regs.wp_lo[141]/CLK``
   * - 13
     - 67.8
     - ``g_core[1].u_capture.slot1_part0[1]/CLK``
     - 40.4
     - ``u_csr_port.read_hold[17]/CLK``
   * - 14
     - 64.9
     - ``g_core[1].u_capture.slot1_part0[29]/CLK``
     - 40.4
     - ``u_csr_port.read_hold[18]/CLK``
   * - 15
     - 64.5
     - ``g_core[1].u_capture.slot1_part0[27]/CLK``
     - 40.4
     - ``u_csr_port.read_hold[6]/CLK``
   * - 16
     - 63.6
     - ``g_core[1].u_capture.slot1_part0[25]/CLK``
     - 40.4
     - ``u_regs.wp_lo[139]/CLK``
   * - 17
     - 63.6
     - ``g_core[1].u_capture.slot1_part0[26]/CLK``
     - 40.4
     - ``u_regs.wp_lo[143]/CLK``
   * - 18
     - 63.5
     - ``g_core[1].u_capture.slot1_part0[28]/CLK``
     - 40.4
     - ``u_csr_port.read_hold[21]/CLK``
   * - 19
     - 63.5
     - ``g_core[1].u_capture.slot1_part0[30]/CLK``
     - 40.3
     - ``u_csr_port.read_hold[14]/CLK``
   * - 20
     - 63.3
     - ``g_core[1].u_capture.slot1_part0[22]/CLK``
     - 40.3
     - ``u_csr_port.read_hold[19]/CLK``
