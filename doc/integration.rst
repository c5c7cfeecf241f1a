Gabbro-TRC integration notes
============================

Gabbro-TRC is a flat hard block for the zonal controller, 144.45 um wide and
231.12 um high, routed on M1 to M7 with its supply mesh on M8 and M9. These
notes list what the chip around it must provide and what it can rely on. The
ports, registers and message formats are specified in the interface document
(Gabbro-TRC interface).

Connections
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - connect to
     - note
   * - ``coreN_bundle``, ``coreN_stall``
     - retire stage of the lead core of lockstep pair N
     - west edge, core 0 at the north end; the core must honour the stall
       rule below
   * - ``snoop_*``
     - the DMA masters' AXI4 channels at the memory crossbar
     - north edge; inputs only, the snoop never drives the channels
   * - ``snoop_aresetn``
     - the crossbar's own reset
     - not the trace reset: the burst counters must follow the crossbar
   * - ``tx_*``
     - trace PHY payload interface
     - east edge, middle
   * - ``csr_*``
     - debug register master on ``reg_clk``
     - east edge, south end
   * - ``trace_clk``, ``reg_clk``, ``trace_rst_n``, ``reg_rst_n``
     - clock and reset controller
     - east edge
   * - ``scan_*``
     - chip scan controller
     - south edge, 16 chains

Requirements on the cores
-------------------------

The cores' retire stages must present every event exactly once, with its
valid bit high for one cycle, and must present no valid slot from the second
cycle after ``coreN_stall`` is seen high (K = 2 in the interface document's
core port section). The block's queue reserve is sized for exactly that. A
core that needs a larger K needs a deeper queue, which is a change to the
block.

Pin map
-------

Every signal pin is a small rectangle on the die edge, on M4 or M6 on the
west and east edges and on M5 or M7 on the north and south edges. Positions
are along the edge from the die's lower left corner.

The pins are fixed from release 1.0 on. The floorplan gives every signal
pin the box that 1.0's floorplan gave it (``flow/pins.tcl``), so a later
release keeps the outline and the pin map below, and ``make lef-pins``
compares each release's abstract with 1.0's.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span (um)
   * - west
     - ``core3_bundle``, ``core3_stall`` (at 41.0)
     - M4, M6
     - y 4.9 to 46.0
   * - west
     - ``core2_bundle``, ``core2_stall`` (at 63.8)
     - M4, M6
     - y 48.0 to 87.2
   * - west
     - ``core1_bundle``, ``core1_stall`` (at 94.9)
     - M4, M6
     - y 93.6 to 131.1
   * - west
     - ``core0_bundle``, ``core0_stall`` (at 143.0)
     - M4, M6
     - y 139.3 to 175.4
   * - north
     - ``snoop_r*``, ``snoop_ar*``, ``snoop_aresetn`` (at 27.8)
     - M5, M7
     - x 24.2 to 62.4
   * - north
     - ``snoop_aw*``, ``snoop_w*``, ``snoop_b*``
     - M5, M7
     - x 69.9 to 135.8
   * - east
     - ``csr_*``
     - M4, M6
     - y 21.1 to 25.3
   * - east
     - ``reg_clk`` (M4, at 29.8), ``reg_rst_n`` (M6, at 30.0)
     - M4, M6
     - y 29.8 to 30.0
   * - east
     - ``tx_data``, ``tx_valid``, ``tx_ready``
     - M4, M6
     - y 116.7 to 123.5
   * - east
     - ``trace_clk`` (M6), ``trace_rst_n`` (M4)
     - M4, M6
     - y 125.6
   * - south
     - ``scan_in``
     - M5, M7
     - x 2.0 to 2.8
   * - south
     - ``scan_en`` (at 57.4), ``scan_out`` (76.8 to 82.4), ``scan_mode``
       (at 132.1)
     - M5, M7
     - x 57.4 to 132.1

The exact rectangle of each pin is in the LEF abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset
     - what the chip must provide
   * - trace
     - ``trace_clk``, 800 ps (1.25 GHz)
     - ``trace_rst_n``, active low
     - the PHY payload clock; the cores, the crossbar and the PHY synchronous
       to it
   * - register port
     - ``reg_clk``, 5 ns (200 MHz)
     - ``reg_rst_n``, active low
     - any phase against ``trace_clk``, and a period of at most 8.8 ns,
       which the register port's wait after a trace reset assumes
   * - snoop burst counters
     - ``trace_clk``
     - ``snoop_aresetn``, active low, synchronous
     - the crossbar's own reset, timed like the other snoop inputs

Each reset pin may be asserted at any time and for any length of at least two
cycles of its clock, and may be released asynchronously, since two flops in
its own domain synchronize it. The block leaves reset on the second rising
edge after the pin is seen high. After ``trace_rst_n`` the registers are
cleared and all sources are disabled, so the debugger must program the block
again, and the PHY sees five words of 0xFFFF_FFFF before the first message.
The timing of each reset pin is bounded to 800 ps to the first flop of its
synchronizer, and hold is not checked.

Setup uncertainty is 24 ps and hold uncertainty 8 ps on both clocks, and the
block's own derates are 5% early and late. The clock tree inside the block
puts the mean arrival at the registers this far after the clock pin (the
``.arrival`` files of the hand-off views of release 1.1, with release 1.0's
in brackets):

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``trace_clk``
     - 266.69 (258.59)
     - 199.16 (194.88)
     - 161.48 (159.17)
   * - ``reg_clk``
     - 50.16 (123.37)
     - 38.38 (91.65)
     - 31.84 (73.23)

The pins and the port budgets of release 1.1 are those of 1.0, but the
insertion delays moved: ``trace_clk`` by 8.1 ps later at SS, where the unit
clock gates add a level to most branches and the tree builder delays the
free leaves to their mean, and ``reg_clk`` by 73.2 ps earlier at SS, where the
tree builder now drives the 91 register flops and one clock gate through 7
buffers instead of 1.0's 19 (why it built the shallower tree was not
traced). A chip whose clock tree
balanced to 1.0's arrivals takes these instead; the budgets below count from
them, as before.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers
(table above), not from the clock pin. An input budget is the time that the
chip may use after that edge, and an output budget the time that the chip
needs before the next one. Every core, snoop and tx port has its register at
the pin. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a 5 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget, max (ps)
     - budget, min (ps)
   * - ``coreN_bundle``
     - in
     - ``trace_clk``
     - 520
     - 0
   * - ``coreN_stall``
     - out
     - ``trace_clk``
     - 520
     - 0
   * - ``snoop_*``
     - in
     - ``trace_clk``
     - 360
     - 0
   * - ``tx_ready``
     - in
     - ``trace_clk``
     - 320
     - 0
   * - ``tx_data``, ``tx_valid``
     - out
     - ``trace_clk``
     - 320
     - 0
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - ``reg_clk``
     - 2500
     - 0
   * - ``csr_ack``, ``csr_rdata``
     - out
     - ``reg_clk``
     - 2500
     - 0

So with an input budget of 520 ps at SS, a bundle bit must arrive at the pin
no later than 267 + 520 = 787 ps after the rising edge at ``trace_clk``. The
Liberty models state the same as setup and hold arcs against the clock pin,
together with the clock tree delay inside the block. A top with ideal clocks
can put the budgets straight on its clocks, because OpenSTA then takes that
tree delay off each capture edge. With propagated clocks the chip's own
latency to the clock pin comes on top, and the chip's tree must be balanced
to the arrival above.

Scan
----

In functional use ``scan_en`` and ``scan_mode`` are held low. To shift, the
tester holds both high and runs both clocks at 100 MHz (10 ns). In that mode
every port has a budget of 4000 ps max and 0 min against its domain's
clock, the reset pins stay inactive, and ``scan_mode`` hands both resets to
their pins. The chains are stitched by placement, and every stage shifts the
flop's QN, so a chain inverts its data at each flop.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops a chain
   * - 0, 3, 7, 11
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``trace_clk``
     - 1,960
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``trace_clk``
     - 1,961
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``reg_clk``
     - 91

The chains hold 29,502 flops in all, and no chain mixes the two clocks.

Power connection
----------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS) and VSS. It is
fed from above by bumps on a 50 um pitch, at (25 + 50i, 25 + 50j) um from
the die's lower left corner, VDD where i + j is even. Over this die that is
three columns and five rows, eight VDD bumps and seven VSS bumps, each on a
20 um pad.

Each pad lands on the M9 straps of its own net that lie wholly under it, four
of them. The straps are the block's supply pins in the LEF abstract:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD centres (um)
     - VSS centres (um)
     - count
   * - M9
     - vertical, y 1.341 to 229.509
     - 1.5
     - x = 3.75 + 5k
     - x = 6.25 + 5k
     - 28 of each
   * - M8
     - horizontal
     - 1.5
     - 5 um pitch, one VDD and one VSS a pitch
     - 2.5 um below each VDD strap
     - 46 VDD, 45 VSS

The chip's grid must meet the block on M9, at these straps: bump pads or the
chip's own M9 straps must lie on them with the same 5 um pitch and offset,
because nothing else of the block's grid is reachable from above. Below M8
the block's grid is its own (M1 and M2 rails, M5, M6 and M7 straps, and a
via stack from each SRAM's M4 pins to M8), and the chip must not expect to
join it at the edges, because no strap below M8 is a pin. The abstract blocks
M1 to M7 over the whole die and leaves the 1 um gaps between straps on M8
and M9 open, so that the chip's own supply vias can land on the straps.

The static drop inside the block must stay within 3% a rail at 1.25 times
full-load power, with each SRAM at 2.5 mW. That is the block's whole share,
and the chip's drop to the bumps comes on top and must be budgeted by the
chip. The drop of each workload is recorded in the power and IR run record
(Gabbro-TRC power and IR drop of three workloads).

Release 1.2
-----------

Release 1.2 changes one rule of the stall request, made as an ECO on the
routed layout of release 1.1. A core's program trace source now counts a
bundle that holds only a load or store only while a watchpoint of that core
is enabled, on data, and sends a message or stops the program trace (the
interface document, Overrun and stall). In release 1.1 every such bundle
counted, so a core in stall mode that issued loads and stores while the
port was held could be stalled by a source that had nothing to write. A
chip's debugger and cores need no change: ``coreN_stall`` rises in fewer
cases than before and never later than the interface document allows.

For chip integration:

- Pins, pin order, outline and abstract are those of release 1.1 and 1.0
  (``make lef-pins-eco``: 1,414 pins, 0 differences).
- No register was added or removed and the clock tree is 1.1's, so the
  scan chains, the reset behaviour and the clock arrivals stay. The
  arrivals of the 1.2 views differ from 1.1's by 0.04 ps at most
  (``trace_clk`` at SS, 266.73 against 266.69 ps). The tree's cells and
  wires are 1.1's, so the difference comes from the extracted parasitics
  of the new wiring near them; it was not traced net by net.
- The netlist, GDS, SPEF and Liberty views are new: 32 cells were added
  in the trace control of the four cores, and the 88 nets of the change
  were routed again; every other net keeps its wires. The port timing
  budgets are unchanged.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database of ``make layout`` and never redoes a layout stage unless its inputs
changed. Each Liberty model is written in a session of its own, one corner
and one mode a session, because with several corners loaded the fast model
takes the slow clock-to-output delays. The models come from the mode's
constraints without their ``set_driving_cell`` lines, since a driving cell on
the clock port would be counted into every arc. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``gabbro_trc.gds``
     - the final GDS, cells merged; the SRAMs are empty cells, because the
       kit's ``fakeregfile_128x64`` has no layout
   * - ``gabbro_trc.v``, ``gabbro_trc_pg.v``
     - routed netlist without fill and taps, without and with supply pins
   * - ``gabbro_trc.lef``
     - abstract: outline, signal pins on the edges, VDD and VSS as their M8
       and M9 straps, M1 to M7 blocked
   * - ``gabbro_trc_func_slow.lib`` and so on, for ``func`` and ``shift`` at
       ``slow``, ``typical`` and ``fast``
     - timing models at SS, TT and FF in each mode; the scan ports have arcs
       only in ``shift``
   * - ``gabbro_trc_func_slow.arrival`` and so on
     - mean clock arrival at the registers for that model, in ps
   * - ``gabbro_trc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics (ASAP7 has one set of RC rules)
   * - ``gabbro_trc_func.sdc``, ``gabbro_trc_shift.sdc``
     - the constraints of each mode as signed off, which source the sign-off
       command's budget helper
   * - ``gabbro_trc_func_resolved.sdc``, ``gabbro_trc_shift_resolved.sdc``
     - the same with the budgets resolved on this layout, for tools without
       that helper
   * - ``gabbro_trc_model_func_slow.sdc`` and so on
     - the constraints that each model was written from

``make handoff-check`` reads every view back in fresh sessions and fails on
one that is missing, empty or does not load. It reads the GDS in KLayout and
compares its outline with the LEF. It reads the LEF with the technology LEF
in OpenROAD and requires every signal pin on an edge, as many signal pins as
the netlist has port bits, VDD and VSS shapes on M8 and M9, blockages on M1
to M7 and none on M8 or M9. It loads each Liberty model into a one-instance
top in OpenROAD with the abstract, applies the mode's constraints with the
budgets on the ideal clocks, and reports setup and hold slack. The output
checks there keep the tree delay in the clock-to-output arcs, so they are
tighter than the block's own by the mean arrival. It links both netlists, and reads
the three SPEF files and both resolved SDC files onto the plain one, where
every driver of a net with loads must be annotated (408 drivers of nets
without loads, such as unused adder carries, have no parasitics). Its
output and logs are in ``build/handoff/check/``.
