Gabbro-TRC plan
===============

Gabbro-TRC is the real-time trace unit of the zonal controller. It takes a
240-bit event bundle every cycle from each of four cores and watches the DMA
masters' AXI4 channels at the memory crossbar. Ten trace sources encode these
events into IEEE-ISTO 5001 class 3 messages, pack them into 64-bit words and
queue them in ten SRAM FIFOs, and one arbiter sends them to the trace PHY, a
32-bit word per cycle at 1.25 GHz. The block is flat, on ASAP7, and its level
is ``gabbro_trc``. What is seen at the ports and registers is specified in the
interface document (Gabbro-TRC interface); this plan covers how the block is
built.

Data flow
---------

Every source is a pipeline with one queue in it::

  core pins -> capture -> watchpoints -> trace control -+-> PT queue -> PT encoder -> packer -> FIFO -+
                                                        +-> DT queue -> DT encoder -> packer -> FIFO -+-> arbiter -> tx
  snoop pins -> snoop capture (burst counters) ----------+-> RD queue -> RD encoder -> packer -> FIFO -+
                                                        +-> WR queue -> WR encoder -> packer -> FIFO -+

The queue holds captured events (one bundle or one cycle of snoop transfers
an entry), not encoded fields. The encoder behind it writes one packer field
per cycle and decides for each message whether it is written, dropped or has
to wait. Holding events rather than fields keeps an entry at about 180 bits
whatever the bundle turns into, and it puts the drop decision, the time
messages and the overrun message in one place, the encoder, which knows the
message lengths.

Units
-----

All units but the register port run on ``trace_clk`` and take the synchronized
trace reset ``rst_n`` as a synchronous reset. ``scan_en`` goes to the test
enable of every clock gate.

Clock gating
~~~~~~~~~~~~

With every source enabled and no events, nearly all standard-cell power is
the ungated part of the trace clock tree, which toggles in every cycle. In
release 1.0 that tree reached 412 clock gates and 434 flops spread over the
die, through 373 buffers that drew 3.0 of the 4.4 mW of idle power. Release
1.1 puts a unit gate at the root of each busy unit's clock, so the tree that
runs in every cycle reaches a few tens of gates and the flops that must see
every edge.

Unit gates
  Each event queue, each encoder (with its message control), each packer,
  each FIFO's logic and the arbiter clock their registers from one gate of
  their own, 41 in all. The unit's own gates, written in the RTL or made by
  synthesis from register enables, hang behind it. The gate is open while
  ``rst_n`` is low and otherwise while the unit is not idle. Idle is a
  condition on flops of the unit and of the units that feed it, under which
  none of the unit's registers changes at the next edge:

  .. list-table::
     :header-rows: 1

     * - unit
       - open while
     * - queue
       - ``push``, ``head_valid`` or ``lost_pending`` (the encoder pops and
         acknowledges a loss only while one of the last two is high)
     * - encoder
       - the queue's ``head_valid`` or ``lost_pending``, ``alen_fresh_q``, or
         in its message control a candidate, a message being sent, an
         overrun message owed, ``reserve``, ``overrun`` or ``field_valid``
     * - packer
       - ``field_valid``, a held field, a flush or ``wr_valid``
     * - FIFO
       - ``wr_valid``, ``reserve``, ``pop``, an SRAM read in flight, a word in
         the SRAM, or ``msg_avail`` not yet showing the prefetch
     * - arbiter
       - any ``msg_avail``, a head in its registered view, ``pop``,
         ``pop_last`` or ``popped``, words left of the current message, words
         in the two-word buffer, or resynchronization words left

  Every term is a flop or a shallow function of flops, so the enable is
  known early in the cycle although the unit gate is clocked ahead of the
  unit's flops. A register that the RTL loads in every cycle from inputs
  that can change while the unit is idle runs on the free tree instead:
  ``room_ahead_q`` and ``reserve_words_q`` of each message control, which
  follow the level and the threshold, and the arbiter's ``starved`` flags,
  which follow ``ARB_LIMIT``.
Flops on every edge
  The capture slots' gates, the SRAM clock gates, the configuration and snoop
  table gates, the time counter's low bits, the capture valid bits and stall
  flops, the trace control, the snoop capture, the register port's trace
  side, the two reset synchronizer flops, the flops named above and the
  arbiter's output stage (``tx_data``, ``tx_valid`` and the skid buffer)
  stay on the free tree. The output stage drives the port, so behind a unit
  gate its clock would arrive a gate's delay late against the port skew
  budget of 40 ps.
Function
  A unit gate changes nothing that the unit does, because it closes only
  when no register would change. A bundle, a register write, a trace reset
  or a drop that reaches a closed unit makes it not idle in the same cycle,
  so the unit takes its next edge. Stall latency and every message are those
  of 1.0. The idle conditions are proved by the equivalence of the netlist
  with the RTL of release 1.0, register by register, with every clock gate
  read as a register enable (``make equivalence-release``). That proof holds
  ``scan_en`` and ``scan_mode`` low, reads the gate's latch as an enable and
  looks for no glitch on a gate enable. The latch and glitches are covered by
  the gate-level simulations and timing of sign-off, scan by the scan shift
  check. That a gate closes is shown on the RTL by the clock gate bench of
  the verification plan, which counts the edges that pass each gate in
  reset, in idle windows and under traffic; on a netlist only the power
  check shows it.
Reset and scan
  A trace reset opens every unit gate while it lasts, so the synchronous
  resets take effect with the gates closed before. ``scan_en`` goes to the
  test enable of every gate, unit gates included, so shift reaches every
  flop. In capture (``scan_mode`` high, ``scan_en`` low) the unit gates work
  as in function.
Clock tree
  A unit gate takes the place of a tree level near the root of its unit's
  subtree: the tree builder treats it as a sink of the trunk and builds the
  unit's subtree below it, and repair sizes it for that subtree. A gate
  placed at a leaf instead made the tree builder delay the rest of the tree
  to match (about 170 buffers more, tried in 1.0 with a gate in front of
  each event queue). Behind the unit gates most flops arrive about 24 ps
  later than in 1.0, so the flow moves the free tree towards their mean:
  each free leaf whose registers arrive more than 20 ps early on average
  gets a clock buffer, a capture gate whose flops arrive more than 10 ps
  late moves up a level, and each watchpoint gate gets one clock buffer in
  front of it, because the compares from the capture flops and the
  configuration registers into the watchpoint flops are the longest paths
  of the design. The tree stage repairs setup to 12 ps, since those
  compares lose 6 to 10 ps from the tree to the routed layout. Port
  registers keep their 40 ps budget. The trials that led here are in the
  run record of the unit gates.
Costs
  An encoder that owes an overrun message while the port is held, or waits
  for room in stall mode, keeps its gate open with nothing changing. So
  does a FIFO with words in its SRAM while ``tx_ready`` is low. Neither case
  is part of the idle or single-core workloads.

The gates below the unit gates are those of 1.0:

- Synthesis turns register enables into clock gates of up to 64 registers
  each.
- The register map's configuration registers sit behind one gate (open on a
  write or in reset), and each of the four snoop counter tables behind one
  (open on a transfer of its channel in S2 or while the crossbar reset holds
  the counters).
- Each capture slot's data flops sit behind a gate that the slot's valid pin
  enables. The gate drives two leaf buffers, one at the centre of each half
  of its flops, which keeps the clock slew at TT near 40 ps.
- Each SRAM's clock runs behind a gate that its read and write enables open,
  so the macro's two clock pins (about 50 fF) are still while a FIFO is
  idle. The SRAM gate hangs on the free tree beside the macro.

.. list-table::
   :header-rows: 1

   * - module
     - count
     - function
   * - ``trc_core_capture``
     - 4
     - stage C1: the bundle registered at the west edge; each slot's data
       flops behind clock gates that the slot's valid pin enables, at most 32
       flops a gate; the valid bits ungated. Also the ``coreN_stall`` flop,
       loaded from ``stall_req``.
   * - ``trc_watchpoint``
     - 4 x ``WATCHPOINTS``
     - compares the C1 registers with its registers; its hit and action
       outputs are registered (stage C2)
   * - ``trc_trace_control``
     - 4
     - stage C2: delays the slots to line up with the watchpoint outputs,
       keeps the running state of both core sources, stamps the event time,
       pushes the PT and DT entries and computes the stall request
   * - ``trc_msg_queue``
     - 10
     - eight-entry flop queue of events with its count and the loss flags
   * - ``trc_pt_encoder``, ``trc_dt_encoder``
     - 4 each
     - encode queue entries into packer fields
   * - ``trc_snoop_capture``
     - 1
     - snoop pins registered at the north edge, the burst counters, and the
       read and write entries
   * - ``trc_snoop_rd_encoder``, ``trc_snoop_wr_encoder``
     - 1 each
     - as the core encoders
   * - ``trc_packer``
     - 10
     - appends fields into 64-bit words
   * - ``trc_fifo``
     - 10
     - SRAM FIFO, fill level, complete-message count, read prefetch
   * - ``trc_sram_128x64``
     - 10
     - wrapper of ``fakeregfile_128x64``
   * - ``trc_arbiter``
     - 1
     - message grant, 64-to-32-bit serializer, resynchronization sequence,
       output registers
   * - ``trc_regs``
     - 1
     - register map in the trace domain
   * - ``trc_csr_port``
     - 1
     - register port on ``reg_clk`` and its handshake crossing
   * - ``trc_timebase``
     - 1
     - the 46-bit time counter
   * - ``trc_sync``, ``trc_reset_sync``, ``trc_clock_gate``
     - many
     - two-flop synchronizer, reset synchronizer with scan bypass, and
       ``ICGx1_ASAP7_75t_R``

Unit interfaces
---------------

The top level (``rtl/gabbro_trc.sv``) fixes every unit's ports; the entry and
field types are in ``trc_pkg``. The rules that the units agree on are these.

Event time
  ``time_now`` is the counter's value in the current cycle. A unit stamps an
  event with the counter's value in the cycle in which the event was at the
  pins, which is ``time_now`` less its pipeline depth at the stamping stage.

Capture and trace control
  A bundle at the pins in cycle t is in the C1 registers in t + 1 and, with
  the watchpoint results, in C2 in t + 2. ``trc_trace_control`` pushes its
  entries in t + 2. A PT entry is pushed when the source is enabled and the
  bundle has a traced branch, a watchpoint message, or ends tracing
  (``stop`` with ``evcode``); a clearing of ``ENABLE`` while tracing pushes an
  entry with ``stop`` and EVCODE 1 and nothing else. ``sync`` marks the first
  entry pushed after tracing starts. A DT entry is pushed for every traced
  load or store.

Stall request
  ``stall_req`` is the OR over the core's two sources, in stall mode, of
  ``level`` + n x W >= ``threshold`` or m >= 3, where m = queue count + C2
  entry + C1 bundle counted for the source (the interface document, Overrun
  and stall, gives which), n = m plus one while the
  encoder holds a message that is not yet reserved, and W = 15 (program
  trace) or 5 (data trace) words. It is computed in the cycle in which the crossing bundle is in C1,
  so ``coreN_stall`` is high at the pin two cycles after the bundle was there.
  Since the core may present events for two more cycles, at most six entries
  can be in the queue, which holds eight.

Queue
  ``push`` when full is refused and sets ``lost_pending``. A push that is
  taken stores ``lost = lost_pending & ~lost_ack`` with the entry and clears
  ``lost_pending``. ``head_lost`` is the head entry's flag: the loss happened
  just before it. ``lost_ack`` clears ``lost_pending`` when nothing follows the
  loss; the encoder gives it only while the queue is empty. ``count`` is the
  number of entries, registered.

Encoder to FIFO
  ``level`` is the FIFO's registered fill level in words. To write a message
  the encoder raises ``reserve`` for one cycle with ``reserve_words`` (1 to 4:
  the message's words plus one for a time message ahead of it), and the level
  includes them from the next cycle. It decides with the current ``level``:
  in drop mode a message is written if level + words <= threshold, else
  dropped; in stall mode it waits until level + words <= 128. The overrun
  message is written when level + 5 <= threshold. The program trace encoder
  also takes a message as written at its load when the level left 8 words
  below the threshold in the cycle before, no reservation is in flight and
  no overrun message is owed (or in stall mode). Such a message is never
  dropped, and the direct branches behind it fold in the same cycle. ``threshold`` is already
  the effective value (8 to 128). A drop raises ``overrun`` for one cycle.

Encoder to packer
  A field is taken in a cycle with ``field_valid`` and ``field_ready``. It
  holds ``len`` bits (1 to 64) right-aligned in ``data``; ``last`` marks the
  message's last field. A time message and an overrun message are one field
  each. An encoder joins fixed-width fields into one packer field where the
  64-bit limit allows.

Packer to FIFO
  The packer writes each completed word, and at ``last`` the message's last
  word, zero-padded, with ``wr_eom``. The next message starts at bit 0 of a new
  word. At most one word is written a cycle; ``field_ready`` falls while the
  packer cannot take a field.

FIFO to arbiter
  ``msg_avail`` is high when a complete message is at the head of the FIFO
  and none of its words has been popped; ``head_data`` then holds its first
  word, whose low half is the header. The arbiter pops the message's words in
  order, one per cycle at most, by ``pop``, and marks the last with
  ``pop_last``. After a pop the next word of that message is in ``head_data``
  in the next cycle. ``msg_avail`` stays low while a message is part-way
  popped. ``head_data`` comes from flops.

Registers
  ``trc_regs`` answers ``bus_req`` (one cycle) in the next cycle with
  ``bus_ack`` and ``bus_rdata``. Its outputs to the units are flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - trace clock
     - ``trace_clk``
     - 0.8 ns (1.25 GHz)
     - everything but the register port; the PHY's payload rate
   * - register clock
     - ``reg_clk``
     - 5 ns (200 MHz)
     - the register side of ``trc_csr_port``; asynchronous to the trace clock

Each reset pin is synchronized by two flops of its own domain
(``trc_reset_sync``). All other flops use a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. While ``scan_mode`` is high the pin
bypasses the synchronizer, so that test controls reset.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - ``func``
     - ``constraints/gabbro_trc_func.sdc``
     - trace 0.8 ns, register 5 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - ``constraints/gabbro_trc_shift.sdc``
     - both 10 ns, still asynchronous
     - ``scan_en`` = 1, ``scan_mode`` = 1

Setup uncertainty is 24 ps and hold uncertainty 8 ps in both modes. Derates
are 5% on cells and nets and 10% on the SRAMs, whose Liberty is typical only.
The only signals that cross between the clocks are in ``trc_csr_port``: the
request and acknowledge levels, the ``trace_rst_n`` pin, the trace side's
ready flag and the register side's reply that it has seen a trace reset, each
through a ``trc_sync``, and the address, write flag, write data and read data
that the two levels qualify. The holding registers of those data carry no
reset, because a reset of one domain must not change data that the other may
be sampling. Each crossing and each reset pin is bounded by
``set_max_delay -ignore_clock_latency 0.8`` with a hold false path, so a
crossing cannot be placed across the die unnoticed.

After a trace reset the trace side takes no access until it has been through
a four-phase handshake with the register side. Its ready flag is low from the
reset on. The register side stops acknowledging as soon as its synchronizer
shows the pin or the ready flag low, which is within about two ``reg_clk``
cycles, and replies one ``reg_clk`` cycle after it sees the flag low. The trace
side then raises the flag, the register side takes back its reply when it sees
that, and only then does the trace side take accesses. Any request that a late
acknowledge dropped has left the trace side's synchronizer by then, so the
access is not carried out again after the reset. Waiting for the reply to be
taken back matters when two resets come close together, because the reply to
the first can still be in the synchronizer when the second ends.

The trace side also holds its flag low for 24 ``trace_clk`` cycles after a
reset before it looks at the reply. For two ``reg_clk`` cycles and the
synchronizer after the flag falls, a reply to the reset before can still be
on its way down. Taken as the reply to the new reset, it would let the flag
rise again before the register side has sampled it low. A reset shorter than
a ``reg_clk`` cycle could then go unseen on the register side, and a write
carried out after it could be acknowledged within its four cycles. The wait
is long enough for a ``reg_clk`` period of up to 8.8 ns. In simulation the
trace side takes accesses again 32 to 38 ns (seven to eight ``reg_clk``
cycles) after the end of a reset.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
     - how it is met
   * - core pins to C1
     - 800 - 520 - 24 = 256 ps
     - flops at the pins; each slot's clock gate beside its valid pin, at most
       32 flops a gate, so the gate's enable (about 40 ps from the pin) and
       its setup fit; the gate hangs one level higher in the tree than the
       leaves, since its flops sit behind two leaf buffers of their own
   * - snoop pins to S1
     - 800 - 360 - 24 = 416 ps
     - flops at the north pins
   * - arbiter to tx pins
     - 800 - 320 - 24 = 456 ps
     - output flops at the east pins, ``tx_ready`` only on the skid
       buffer's enable
   * - packer offset loop
     - one cycle
     - offset (6 bits) plus the registered field length, then the 128-bit
       shift; the design's limiting loop
   * - SRAM read
     - 218 ps typical, about 240 ps with the 10% derate, into prefetch flops
       beside the SRAM
     - the ten-to-one word mux is pipelined in the east spine
   * - stall
     - within 6 cycles at the pin
     - 2 cycles: the count compare runs while the crossing bundle is in C1

Stall reserve
~~~~~~~~~~~~~

The queue must hold everything that can arrive once a source has decided to
stall. With the stall limit at three bundles (queue, C2 and C1 together), the
stall flop is loaded in the cycle after the crossing bundle was at the pins,
so the pin is high two cycles after it. The core may present events in that
cycle and the next (K = 2). The count grows by at most one bundle a cycle, so
it is 3 at the crossing. The bundle of the one cycle between the crossing
bundle and the stall, plus the two of the K window, bring it to at most 6.
The program trace queue can take one more entry without a bundle, the stop
entry that a clearing of ``ENABLE`` pushes, so it holds at most 7 of its 8.

FIFO sizes
~~~~~~~~~~

A source's longest message is 5 words of 32 bits, 3 FIFO words, and a time
message ahead of it takes one more. The overrun message needs one word, so a
source that has dropped needs room for 5 words below its threshold before it
writes the overrun message and its next message. That is why the effective
threshold is at least 8 and the overrun message waits for level + 5 <= T.

Event time
~~~~~~~~~~

Each source writes a time message ahead of any message whose time has new
upper bits. The header's 18 time bits then only have to be unambiguous within
one source's stream, where the upper bits are always current, so neither a
long FIFO wait nor a long ``tx_ready`` stall can make a time wrong. The cost
is one 64-bit word per source every 2^18 cycles (210 us) of activity, and 28
flops of upper bits per source.

Size
----

The planned size, corrected from the first estimate of about 50,000, is
81,124 cells at ``WATCHPOINTS`` = 2. These are the standard cells of the
synthesized netlist: 80,847 logic cells (buffers and ties aside), 29,522 of
them registers, in 14,164.1 um2. The ten SRAMs add 2,751.9 um2 of Liberty
area, which makes 16,916.0 um2 in all. The customer's target is about 50,000
cells with ``WATCHPOINTS`` chosen from 2 to 6 nearest to it, so the design
uses 2, the fewest allowed.

The first estimate was low mainly because of the event queues. The stall
reserve sets their depth at eight entries, and an entry holds a whole
captured event of 163 to 230 bits, so the ten queues alone take 14,864
registers, half of the design's, and 26,929 cells. The watchpoint registers
of the register map (1,872 flops) and the packers' 128-bit shifters come
next.

The table below is generated by ``make size-budget`` from the synthesized
netlist of the present RTL (``build/syn/gabbro_trc.v``), which writes it to
``build/syn/unit_size.txt`` and checks its sums against the netlist's
totals and the synthesis counts. Registers are given to a unit by their
instance names, with the indices of cores and sources merged. A logic cell
goes to the unit that has the most registers in its output cone, followed
forward through logic to the first registers, and a clock gate goes to the
unit of the registers it clocks. Logic is therefore counted where it ends,
not where its inputs come from. For example, the watchpoint comparators
count under capture and watchpoints, not under the register map that holds
their bounds.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock gates
     - logic cells
     - cells
     - area (um2)
   * - capture and watchpoints
     - 1,012
     - 40
     - 7,358
     - 7,393
     - 953.2
   * - trace control
     - 984
     - 12
     - 2,001
     - 2,002
     - 378.2
   * - program trace queues
     - 6,000
     - 44
     - 11,060
     - 11,113
     - 2,384.9
   * - data trace queues
     - 5,328
     - 44
     - 9,576
     - 9,614
     - 2,092.4
   * - program trace encoders
     - 1,592
     - 36
     - 6,758
     - 6,777
     - 989.4
   * - data trace encoders
     - 1,496
     - 32
     - 4,679
     - 4,684
     - 753.1
   * - snoop capture (burst counters)
     - 2,341
     - 282
     - 5,078
     - 5,081
     - 1,009.3
   * - snoop read and write queues
     - 3,536
     - 22
     - 6,178
     - 6,202
     - 1,379.4
   * - snoop encoders
     - 653
     - 14
     - 2,413
     - 2,415
     - 360.2
   * - packers
     - 2,100
     - 30
     - 12,073
     - 12,105
     - 1,639.8
   * - FIFO controllers
     - 1,660
     - 70
     - 6,849
     - 6,869
     - 939.3
   * - arbiter
     - 481
     - 34
     - 2,623
     - 2,648
     - 369.7
   * - register map
     - 2,109
     - 89
     - 3,550
     - 3,554
     - 813.7
   * - register port
     - 178
     - 4
     - 423
     - 423
     - 70.1
   * - time base
     - 48
     - 2
     - 185
     - 185
     - 26.6
   * - other (reset synchronizers)
     - 4
     - 0
     - 6
     - 6
     - 1.3
   * - output ports only
     - 0
     - 0
     - 37
     - 53
     - 3.7
   * - standard cells
     - 29,522
     - 755
     - 80,847
     - 81,124
     - 14,164.1
   * - ten SRAMs (``fakeregfile_128x64``)
     -
     -
     -
     -
     - 2,751.9
   * - total
     -
     -
     -
     -
     - 16,916.0

The logic cells include the registers and clock gates. Every logic cell
reaches a register or an output port, so no unit is left unplaced.

Event queues
~~~~~~~~~~~~

Each of the ten queues holds eight entries (``QUEUE_DEPTH``). The head entry
has a register of its own, which the encoder reads straight from flops, and
the other seven form a ring behind it, each with its lost flag. The lost
flags, the count and the ring's read and write selects make 28 flops a
queue.

.. list-table::
   :header-rows: 1

   * - queue
     - count
     - entry (``trc_pkg``)
     - bits
     - registers a queue
   * - program trace
     - 4
     - ``pt_entry_t``: two branch slots, watchpoint hits, stop and event
       code, sync, time
     - 184
     - 1,500
   * - data trace
     - 4
     - ``dt_entry_t``: the load or store with its data, sync, time
     - 163
     - 1,332
   * - snoop read
     - 1
     - ``snoop_rd_entry_t``: the AR and R transfers of one cycle
     - 205
     - 1,668
   * - snoop write
     - 1
     - ``snoop_wr_entry_t``: the AW, W and B transfers of one cycle
     - 230
     - 1,868

Register map
~~~~~~~~~~~~

Most of the register map's 2,109 flops are the watchpoint registers, 234
bits for each watchpoint of each core. A further watchpoint on every core
adds 936 of them and four comparators, about 4,000 cells in the earlier
synthesis trials of 2 to 6 watchpoints.

.. list-table::
   :header-rows: 1

   * - registers
     - count at ``WATCHPOINTS`` = 2
     - bits each
     - flops
   * - ``WP_CTRL[N][W]``
     - 8
     - 10
     - 80
   * - ``WP_LO[N][W]``, ``WP_HI[N][W]``
     - 16
     - 48
     - 768
   * - ``WP_DATA[N][W]``, ``WP_MASK[N][W]``
     - 16
     - 64
     - 1,024
   * - ``THRESHOLD[s]``, as written and clamped
     - 10
     - 16
     - 160
   * - ``ENABLE``, ``STALL_MODE``, ``START_MODE``, ``ARB_LIMIT``, ``OVERRUN``
     - 5
     - 10, 8, 8, 8, 10
     - 44
   * - read data and acknowledge
     - 1
     - 33
     - 33

Test
----

Full scan with 16 chains: chains 0 to 14 on ``trace_clk`` and chain 15 on
``reg_clk``. Flops are swapped to their ``SDFH`` scan twins after the
floorplan and stitched by location after global placement. ``SDFHx1`` has
only QN, so the chains invert. No chain mixes clock domains or ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

Known weaknesses
----------------

These were found by reading the design or by unit benches, and are not yet
mended. Each is a limit of the present design, not a breach of the
interface document unless it says so.

- An encoder takes two or three cycles for most messages, so a run of more
  than 11 to 14 events at one a cycle overruns its queue. The interface
  document (Overrun and stall) gives the cycles per message and the longest
  runs. A program trace mix of 0.8 branches a cycle with 20% indirect still
  overruns its queue now and then (22 overrun messages in 5,000 cycles of
  the bench's realistic mix at seed 1). The losses are reported as
  specified.
- Under long overload, the synchronization and overrun messages that follow
  every loss can keep a queue overflowing.
- The program trace source counts some bundles without events towards its
  stall count (the interface document, Overrun and stall, lists them), so it
  can stall a core a little early. Until release 1.2 it counted every bundle
  that held only a load or store, which the interface document did not
  allow; release 1.2 counts such a bundle only while a watchpoint on data
  can give the source an entry.
- The bundle in C2 when ``ENABLE`` is set is counted a cycle late, so when
  it crosses the limit the stall comes three cycles after it.
- Hold repair at FF adds several thousand delay buffers, most of them on
  the core input ports, whose budget runs from 0 to 520 ps after the
  registers' mean clock arrival.
- RCODE 0 (instruction count overflow) cannot occur: at most 31 direct
  branches of at most 2,047 instructions each are folded before a message,
  so ICNT stays below 65,536, and the encoder has no logic for it.
- The design is 81,124 cells, which is the corrected plan (see Size) and
  well above the customer's target of about 50,000. Half of its registers
  are in the event queues, whose depth the stall reserve sets. The
  watchpoint count is already the fewest allowed, so only shallower queues
  or narrower entries could bring the size down.
- Idle power rests on the part of the trace clock tree ahead of the clock
  gates, which toggles in every cycle. In release 1.0 it read from 13.3% to
  15.6% of full load with different cells in the tree. The unit gates of
  release 1.1 took it to about 7%, but they cost clock power at full load,
  and the sustained figure of release 1.1 (31.479 mW by ``make power-ir``
  on the release layout) is only 0.12 mW under the release's target of no
  rise.
- A unit gate enable stuck at 1, or a term that opens it more often than
  needed, changes nothing at the ports. The equivalence with release 1.0
  rejects a missing term. A gate that opens in an idle window shows in the
  clock gate bench, which looks inside the RTL, and on a netlist only in
  the power check.
- The watchpoint compares, from the capture flops and the configuration
  registers, are the longest paths of the design, and behind the unit gates
  they rely on the watchpoint gates being clocked one buffer late.
- The register port's wait after a trace reset is counted in trace clock
  cycles (24), and covers a register clock period of up to 8.8 ns. A slower
  ``reg_clk`` would need trace-side state that survives the reset.
