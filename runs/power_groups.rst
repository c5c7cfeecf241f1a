Power by clock group
====================

Release 1.0's standby power is mostly clock. To see where, every cell of the
1.0 layout was put in a group by ``make power-groups``: the trace clock tree
from the port to the first clock gates, those gates, the flops clocked
straight from that tree, everything behind a gate, hold and port buffers,
and the rest. The script walks the clock nets from ``trace_clk`` and
``reg_clk`` through buffers, inverters and gates, and joins the groups with
the cell power that ``make power-ir`` wrote for each workload (TT, extracted
wires, the bench's own windows). The layout and the power reports are those
of the clean-clone build of 13479f3 (release 1.0, run ``release_13479f3``).

Groups
------

Standard-cell power in mW at TT. The SRAMs are left out, as in the power
ratio check.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - idle
     - single core
     - sustained
   * - trace clock tree ahead of the gates
     - 373
     - 3.027
     - 3.027
     - 3.027
   * - first clock gates (clock pin on that tree)
     - 412
     - 0.353
     - 0.476
     - 1.476
   * - flops on every edge
     - 434
     - 0.674
     - 0.700
     - 0.826
   * - clock tree behind gates
     - 2,301
     - 0.006
     - 0.344
     - 3.842
   * - gates behind gates
     - 342
     - 0.012
     - 0.012
     - 0.256
   * - flops behind gates
     - 28,997
     - 0.094
     - 1.362
     - 15.116
   * - register clock domain
     - 111
     - 0.025
     - 0.025
     - 0.025
   * - hold buffers
     - 11,249
     - 0.001
     - 0.029
     - 0.525
   * - port buffers
     - 1,400
     - 0.001
     - 0.024
     - 0.274
   * - scan enable tree
     - 1,012
     - 0.000
     - 0.000
     - 0.000
   * - other logic
     - 55,846
     - 0.172
     - 0.955
     - 6.227
   * - standard cells
     - 102,477
     - 4.365
     - 6.954
     - 31.595

The tree ahead of the gates draws 3.03 mW in every workload, 69% of idle
power and 44% of single-core power. Its 373 buffers drive 846 sinks spread
over the die (412 gates and 434 flops), fewer than three sinks a buffer,
because the tree builder balances short gated branches against deep ones
with buffers that drive a single gate. The gated branches draw almost
nothing when idle (0.1 mW behind all gates together), so the gates
themselves work and the cost is the tree that reaches them. The first gates
and the flops on every edge add another 1.0 mW idle, mostly in their clock
pins. Hold buffers are a small share of power (0.5 mW at full load), so
trimming them is worth doing for setup, not for power.

First gates and flops on every edge
-----------------------------------

.. list-table::
   :header-rows: 1

   * - first gates by kind
     - gates
     - idle mW
   * - gates written in the RTL (queue entries, packer, encoder field, snoop and configuration tables)
     - 156
     - 0.148
   * - gates made by synthesis from register enables
     - 214
     - 0.175
   * - capture slot gates
     - 32
     - 0.020
   * - SRAM clock gates
     - 10
     - 0.010

By the unit of the flops behind them, the first gates are 22 a core queue
(11 each), 17 a core's encoders, 8 a capture unit, 7 a FIFO, 3 a packer, 34
in the arbiter and 22 in the snoop capture. Of the 434 flops on every edge,
305 are loaded in every cycle by the RTL (no enable), and 129 have a narrow
enable that synthesis did not turn into a gate:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - why on every edge
   * - program and data trace encoders, 4 each
     - 128
     - message control state (``next_q``, ``reserve_words_q``, ``step_q``)
       loaded in every cycle or under narrow enables
   * - FIFOs
     - 60
     - read pending, kept words and the pointers' narrow enables
   * - arbiter
     - 50
     - ``pop``, ``popped``, ``pop_last``, ``starved`` and the output stage,
       loaded in every cycle
   * - trace control, 4
     - 36
     - running state of both core sources
   * - packers
     - 30
     - ``held``, ``flush`` and ``wr_valid``
   * - snoop capture and snoop encoders
     - 55
     - the channel registers at the pins, entry and control state
   * - event queues
     - 30
     - ``count``, ``head_valid`` and ``lost_pending``
   * - time counter
     - 17
     - the low bits count in every cycle
   * - capture units
     - 16
     - valid bits and the stall flop, at the pins
   * - register port, resets, register map
     - 12
     - synchronizers and the trace side of the handshake

Decision
--------

Most of the free tree's sinks belong to units that do nothing while idle:
the event queues, the encoders, the packers, the FIFOs and the arbiter hold
326 of the 412 first gates and 329 of the 434 flops on every edge. A
gate at the root of each such unit, open only while the unit is not idle,
takes them off the tree that runs in every cycle. The plan's clocking
section (Clock gating, Unit gates) describes the change. The capture units,
trace control, snoop capture and time counter see events at the pins in
every cycle and stay on the free tree.

The figures come from ``make power-groups`` with ``GROUPS_DB`` and
``GROUPS_CELLS`` at the release 1.0 build's final database and power
reports.

Release 1.1
-----------

The same grouping on the final layout of release 1.1 (the clean clone of
71eea60 that ``make signoff`` signed off), with the power that its ``make
power-ir`` wrote. ``make power-groups`` with the defaults gives it.

.. list-table::
   :header-rows: 1

   * - group
     - cells 1.0
     - cells 1.1
     - idle 1.0
     - idle 1.1
     - single core 1.0
     - single core 1.1
     - sustained 1.0
     - sustained 1.1
   * - trace clock tree ahead of the gates
     - 373
     - 241
     - 3.027
     - 1.584
     - 3.027
     - 1.584
     - 3.027
     - 1.584
   * - first clock gates
     - 412
     - 139
     - 0.353
     - 0.112
     - 0.476
     - 0.192
     - 1.476
     - 1.094
   * - flops on every edge
     - 434
     - 151
     - 0.674
     - 0.241
     - 0.700
     - 0.245
     - 0.826
     - 0.246
   * - clock tree behind gates
     - 2,301
     - 2,389
     - 0.006
     - 0.006
     - 0.344
     - 0.504
     - 3.842
     - 4.636
   * - gates behind gates
     - 342
     - 656
     - 0.012
     - 0.022
     - 0.012
     - 0.135
     - 0.256
     - 1.074
   * - flops behind gates
     - 28,997
     - 29,280
     - 0.094
     - 0.104
     - 1.362
     - 1.477
     - 15.116
     - 15.692
   * - register clock domain
     - 111
     - 99
     - 0.025
     - 0.022
     - 0.025
     - 0.022
     - 0.025
     - 0.022
   * - hold buffers
     - 11,249
     - 6,984
     - 0.001
     - 0.001
     - 0.029
     - 0.022
     - 0.525
     - 0.446
   * - port buffers
     - 1,400
     - 1,403
     - 0.001
     - 0.002
     - 0.024
     - 0.025
     - 0.274
     - 0.264
   * - other logic
     - 55,846
     - 56,071
     - 0.172
     - 0.210
     - 0.955
     - 1.007
     - 6.227
     - 6.420
   * - standard cells
     - 102,477
     - 98,426
     - 4.365
     - 2.304
     - 6.954
     - 5.214
     - 31.595
     - 31.480

The free tree now reaches 139 gates (41 of them unit gates) and 151 flops,
through 241 buffers, and draws 1.58 mW, about half of 1.0's 3.03 mW. In idle
that is most of the saving; the first gates and the flops on every edge give
the rest. At full load the smaller free tree (1.44 mW less), the fewer first
gates (0.38 mW) and flops on every edge (0.58 mW) outweigh what the unit
gates add behind them: the tree behind the gates grew by 0.79 mW, the gates
behind gates by 0.82 mW and the flops behind gates by 0.58 mW, and sustained
power fell by 0.12 mW. Hold buffers fell from 11,249 to 6,984: the ECO's
trim sizes down or takes out those with hold slack well above the margin,
and its repair rounds added fewer than in 1.0. The scan enable tree (1,012
and 1,013 cells, no power) is left out of the table and counted in the
total; fill, taps and end caps are left out of both.

An earlier build, the clean clone of the unit gate merge f70ae4a (pins moved
by the io placer, a tree with 188 buffers ahead of the gates), gave 2.226,
5.254 and 32.042 mW. With every pin back at 1.0's place (the run table's
trials ``pins_*``) sustained power came under 1.0's (31.27 to 31.48 mW).
