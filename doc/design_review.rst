Gabbro-TRC design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
round of cases came later from a reading of the plan and the requirements,
after the specification was written. Every finding is listed here with the
fix and the bench run (``+test=NAME``) or layout run that covers it. The plan
and the interface document hold the fixes; this table only points to them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 76-bit indirect-branch message is the last before core 0 halts. The
       packer holds its last 32 bits for a next message that never comes, the
       arbiter has granted the message on its header and waits, and the port
       stops for all ten sources.
     - serious
     - The packer writes a message's last word at the message's end,
       messages start on a FIFO word, the FIFO counts complete messages and
       the arbiter grants only complete ones.
     - ``odd_length``: one odd-length message, then silence, with every other
       source busy
   * - 2
     - Core 0's program trace alone, drop mode, threshold 96: the message
       queue fills at one packer field a cycle while the SRAM is nearly
       empty, and the next message is lost with no overrun message.
     - serious
     - A loss at the full queue is reported like a threshold drop, by an
       overrun message at the place of the loss.
     - every run's checker accepts a gap only at an overrun message;
       ``single_core``, ``sustained`` and ``snoop`` exercise it
   * - 3
     - Drop mode: a dropped message still moves the encoder's last address,
       so the next one is sent against a reference that the decoder never
       saw. A source that goes quiet after a drop never sends its overrun
       message.
     - serious
     - Encoder state moves only with written messages, the message after a
       drop is in synchronization form, and the overrun message is written
       as soon as there is room, with or without later traffic.
     - ``overrun``, which decodes every address and history against the
       model and drops, then stops, a source
   * - 4
     - A trace reset alone cuts a message at the port, and the decoder reads
       the next header as payload.
     - serious
     - After every trace reset the port sends five words of 0xFFFF_FFFF
       before the first message.
     - ``trace_reset``
   * - 5
     - A snoop write burst is dropped part-way, and its later beats are filed
       under the next address.
     - serious
     - Every bus data and response message carries its burst's sequence
       number and beat index.
     - ``snoop``
   * - 6
     - A store waits behind 60 FIFO words and is stamped at send time, after
       a later watchpoint, so the decoded order is reversed.
     - serious
     - Event time is stamped at the pins and travels with the message.
     - ``event_time``, which compares every decoded time with the cycle of
       its event
   * - 7
     - The core-port slot clock gates get their enable at about 720 ps and
       drive 115 flops each, so gating slack is about -117 ps at SS.
     - serious
     - Each gate sits beside its valid pin and drives at most 32 flops.
     - placed timing at SS (gating checks) in the first placement run; the
       sign-off setup items at SS, which pass on the routed layouts of
       060a90d and 6df078f; capture gates within -13.3 and +8.5 ps of the
       mean arrival at the clock tree stage of 060a90d
   * - 8
     - The core bands hold most of the logic at a utilization far above the
       spine's.
     - minor
     - SRAM column moved east, spine narrowed; the CI check holds each band's
       utilization.
     - floorplan check in CI; placement density in the first placement record
   * - 9
     - A snoop band of 33 um is shorter than an SRAM (33.6 um).
     - minor
     - Five equal bands, each taller than an SRAM with its halo.
     - floorplan check in CI (macros inside their bands, halos)
   * - 10
     - Only M6 can carry the nets that cross the SRAM column east to west,
       and M6 straps there would cut into it.
     - minor
     - M6 named as the crossing layer, SRAM supply from M5 straps and via
       stacks, ``wmask_in`` tied high in the SRAM wrapper.
     - global-route congestion over the SRAM column in the first routing run;
       the sign-off routing check, which passes on the layouts of 060a90d
       and 6df078f; no global-routing overflow on 6df078f (closure review
       row 5)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A stop watchpoint after 20 direct branches: the history and
       instruction count are only in the encoder, and nothing sends them, so
       the traced window cannot be decoded.
     - serious
     - A program correlation message with the count and history at every
       stop or disable; a synchronization message at the first branch of any
       type after a start.
     - ``watchpoints``
   * - 2
     - The core's behaviour while stalled was undefined, so a held valid bit
       repeats a store and late bundles overflow the reserve.
     - serious
     - Each event is presented once; valid bits are low from the second cycle
       after the stall is seen (K = 2); the stall reaches the pin two cycles
       after the crossing bundle and the queue keeps room for the rest.
     - ``stall``
   * - 3
     - A trace reset with reads outstanding clears the snoop burst counters
       while the crossbar runs on, so data pair with the wrong addresses.
     - serious
     - The counters are cleared only by the crossbar's reset
       (``snoop_aresetn``) and count while the source is disabled.
     - ``snoop``
   * - 4
     - A reset of one domain during a register access gives a false
       acknowledge or a hang.
     - serious
     - After a register reset the port waits until the trace side's
       acknowledge is low before it takes a request; while the trace domain
       is in reset no acknowledge is given, and a pending access is carried
       out after it.
     - ``reg_reset`` and ``trace_reset``, each with an access in the first
       cycle after the reset
   * - 5
     - After a long ``tx_ready`` stall the arbiter gives old messages upper
       time bits that are one wrap too high.
     - serious
     - Each source writes a time message with the upper bits into its own
       FIFO ahead of a message with new upper bits; the arbiter keeps no time.
     - ``event_time``, with ``tx_ready`` low across a change of the upper
       bits
   * - 6
     - A threshold of 2 words is below the longest message, so a source that
       drops once never recovers.
     - serious
     - The effective threshold is at least 8 words, room for an overrun
       message, a time message and the longest message.
     - ``overrun`` with THRESHOLD = 2

Closure review
--------------

These cases came up when the layout was closed, after the RTL freeze: the
first two from the plan's own list of known weaknesses, the others from
sign-off and the own checks. An RTL change among the fixes names its case in
its commit.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core in a tight loop retires two direct branches every cycle. With
       only its program trace enabled and the port idle, the encoder took
       about 0.8 bundles a cycle, because the history filled every 15 or 16
       bundles and its resource full message cost one to two extra cycles,
       and the queue overflowed.
     - serious
     - The message control tells the encoder when a loaded message is
       certain to be written, and the encoder then folds the direct
       branches behind it in the same cycle. A pair that meets a history
       one bit short of full is split across the message.
     - ``pt_loop``: two direct branches in every bundle for 4,000 cycles in
       drop mode, no overrun and every message as the model's, then bundles
       with one indirect and one direct branch in each slot order
   * - 2
     - Two trace resets within about three ``reg_clk`` cycles of each other:
       the register side still answered the first when the trace side left
       the second, so the trace side ran an access again after its
       acknowledge.
     - serious
     - The trace side's reset state and the register side's reply form a
       four-phase handshake of their own after every trace reset. The trace
       side takes an access only once the reply has been raised and lowered
       again.
     - ``trace_reset_pair``: two pulses 1, 2, 3 and 5 ``reg_clk`` cycles
       apart inside a read and inside a write, then an access in the first
       cycle after
   * - 3
     - Sign-off read 74.1 ps of clock slew at TT, against 60, at the flops of
       one core-port capture gate, where the flow's own figure was 31.8 ps.
       The own checks extracted the wires without reading them back, so they
       timed without wires, and the extraction took every via at about zero
       ohms.
     - serious
     - Extraction sets each cut layer's resistance in ohms and every check
       reads the extracted SPEF back. Each capture gate drives two leaf
       buffers, one at the centre of each half of its flops.
     - ``closure_n1`` and ``release_6df078f`` in the run table: the worst 20
       clock pin slews at TT in the port skew check, and the sign-off
       ``clocks`` group
   * - 4
     - With wires counted, idle power read 15.2% of full load against 15%.
       The ten SRAM clock buffers drove about 50 fF each in every idle cycle.
     - serious
     - Each SRAM's clock runs behind a clock gate that its read and write
       enables open.
     - ``idle`` and ``sustained`` in the own power check on ``release_6df078f``
   * - 5
     - Global routing left 82 gcell edges over their adjusted capacity, all
       on M6 over the SRAM column beside the grid's via stacks, before
       detailed routing cleaned them up.
     - minor
     - M6 carries no pins and is taken at its full capacity.
     - ``closure_n1`` and ``release_6df078f``: no overflow after global
       routing

Review of the unit clock gates
------------------------------

These cases test the unit gates that the plan, Clock gating, adds for
release 1.1. They were worked by reading the plan, the interface document,
the release 1.0 RTL of the units concerned, the testbench, the clock tree
script and the make targets, cycle by cycle where it matters. Nothing was
simulated, synthesized or laid out. A bundle is at the core pins in cycle
t, and "idle" means the plan's idle condition as written.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A bundle with a branch reaches core 0 while its program trace queue
       and encoder are closed. It is in C1 in t + 1 and in C2 in t + 2, where
       ``pt_push`` is formed from the C2 flops, so the queue is not idle in
       t + 2 and stores the entry at the edge that ends it. In t + 3
       ``pt_head_valid`` is high, so the encoder is not idle and acts at the
       same edge as in 1.0. The plan holds, because both the push and the
       head entry are in the idle conditions.
     - none
     - none needed
     - every run with core traffic (``sustained``, ``single_core``,
       ``pt_loop``), and the equivalence run of row 12
   * - 2
     - A write of ``THRESHOLD[0]`` reaches a closed program trace encoder.
       ``room_ahead_q`` in ``trc_msg_control`` reloads from threshold and
       level in every cycle. A write that moves the room across 8 words
       makes it differ from what it would load, and the encoder opens for
       one edge, as the plan requires. A clearing of an ``ENABLE`` bit makes
       trace control push the stop entry in the next cycle, which opens the
       queue. ``STALL_MODE`` and ``START_MODE`` reach
       no register of a closed queue or encoder, since trace control reads
       them on the free tree and an encoder reads ``STALL_MODE`` only while
       it holds a candidate. The plan holds for these writes. ``ARB_LIMIT``
       is taken up in row 6.
     - none
     - none needed (row 10 moves ``room_ahead_q`` for timing)
     - ``stall`` (thresholds written between phases), ``watchpoints``
       (``ENABLE`` bits cleared and set while tracing), ``trace_reset`` and
       ``reg_reset``. No run writes ``STALL_MODE`` or ``START_MODE`` while a
       source traces, so for those only the equivalence run covers.
   * - 3
     - Core 0's program trace queue is full and refuses a push, which sets
       ``lost_pending``. The core then stops, the encoder works down the
       eight entries, and the last one holds only direct branches, which fold
       and pop with no message. In the next cycle the encoder has no
       candidate, sends nothing, owes no overrun message, has no field or
       reservation in flight and no head entry, so it is idle by the plan
       and closes. ``take_lost_pending`` is high all the same. ``lost_ack``
       is combinational and still reaches the queue, which clears
       ``lost_pending``, while ``overrun_pending_q``, ``need_sync_q``,
       ``overrun_q`` and the history in the closed encoder miss the edge. No
       overrun message is written, the ``OVERRUN`` bit stays clear, and the
       decoder reads across the lost bundles as if nothing were missing.
     - serious
     - The encoder is not idle while ``lost_pending`` is high. The plan
       should list, for each unit, every input that enters the next state of
       one of its registers, because a term that is left out fails only in
       a corner like this one.
     - The equivalence run of row 12 would fail on it. No bench run is built
       to reach it, since it needs the core to stop right after a loss and
       the last entry to fold.
   * - 4
     - The counter's bits [45:18] change while every encoder is closed. No
       register of a closed encoder follows ``time_now``. ``time_high_q``
       loads only with a written time or error message, and ``need_time`` is
       formed from the event time of the loaded candidate. The error field,
       the only field that reads ``time_now``, is loaded only while an
       overrun message is owed, and the encoder is then open. Each source
       still writes its time message ahead of its first message with new
       upper bits, as in 1.0.
     - none
     - none needed
     - ``event_time``, which crosses event time 2^18 with sparse traffic and
       ``tx_ready`` low, and the equivalence run
   * - 5
     - The plan gives idle conditions for the queues, encoders and packers
       but none for the ten FIFOs, which with the arbiter make 11 of the 41
       gates. Taken by analogy with the packer (no write, no reservation, no
       pop), the FIFO fails here. The arbiter pops a word in cycle t while
       the packer side is idle, and ``sram_read`` is high in t because the
       next word is in the SRAM. The word arrives in t + 1 with
       ``read_pending``, but ``pop`` is low because the arbiter's word buffer
       is full, and ``wr_valid`` and ``reserve`` are low too. The gate
       closes, ``next_data`` and ``next_valid`` miss the word, and
       ``read_pending`` stays high. The word is taken only at the next open
       edge, from read data that the macro happens to hold, and the
       equivalence run, which sees the SRAM only at its pins, cannot prove
       that equal to 1.0.
     - serious
     - The plan gives the FIFO's condition. The FIFO is idle only with
       ``wr_valid``, ``reserve``, ``pop``, ``read_pending`` and ``sram_read``
       all low. ``msg_avail`` then already holds its next value, and the
       SRAM's own gate stays shut.
     - the runs that hold ``tx_ready`` low at random while messages of three
       FIFO words wait (``overrun``, ``snoop``, the last phase of ``stall``),
       and the equivalence run
   * - 6
     - The arbiter has no idle condition either, and the plan puts "the
       ``tx_ready`` flop" on the free tree, but 1.0 has none. ``tx_ready``
       goes straight to the enables of ``tx_valid``, ``tx_data``,
       ``skid_valid`` and ``skid_data``, and the last two would sit behind
       the arbiter's gate. With ``tx_valid`` and ``skid_valid`` high,
       ``tx_ready`` low and the word buffer full, no other arbiter register
       changes. When ``tx_ready`` rises, ``tx_data`` loads ``skid_data`` on
       the free tree, but a closed gate
       keeps ``skid_valid`` high, so the same word is loaded again and sent
       twice. Putting ``tx_ready`` into the enable instead brings a pin that
       arrives 320 ps into the cycle to a gate near the root (row 10), and
       ``skid_valid`` and ``skid_data`` are port registers that would arrive
       a gate's delay late. ``starved`` has the same kind of fault. It
       reloads from ``passes`` and ``arb_limit`` in every cycle, so a write
       of ``ARB_LIMIT`` while a passed-over source waits with the port held
       leaves it stale, and a grant in the cycle in which the arbiter opens
       again reads the stale value.
     - serious
     - Drop the ``tx_ready`` flop from the plan, because a registered
       ``tx_ready`` would break the same-cycle transfer of the interface
       document, Trace PHY port. Keep ``skid_valid``, ``skid_data`` and the
       ten ``starved`` flops on the free tree with ``tx_data`` and
       ``tx_valid``. The arbiter is then idle with ``msg_avail`` and ``seen``
       all low, ``pop`` and ``popped`` low, ``remaining``, ``word_count`` and
       ``resync_count`` at zero, and no push into the skid buffer.
     - The doubled word is reached in every run that holds ``tx_ready`` low
       long enough to fill the skid buffer (``overrun``, ``stall``,
       ``snoop``, ``event_time``), where the bench's decoder sees it. The
       port registers are held by sign-off's port-register skew and the port skew
       check of a layout run. No run writes ``ARB_LIMIT`` with the port held,
       so only the equivalence run covers ``starved``.
   * - 7
     - ``trace_rst_n`` falls at the pin while every unit gate is closed.
       After the synchronizer's two edges ``rst_n`` is low, so every unit
       gate's enable is high before the third edge, at which the synchronous
       resets take effect, as in 1.0, where the leaf gates also open on
       ``!rst_n``. In the cycle after ``rst_n`` rises every unit is in its
       reset state. The queues, packers and FIFOs are idle and stay closed.
       Each program trace encoder opens because ``room_ahead_q`` rises from
       0 (threshold 96, level 0), and the arbiter opens because
       ``resync_count`` is 5. Both match 1.0. At power-up ``rst_n`` is
       unknown until the pin has passed the synchronizer, and so is every
       unit enable, but once it is low the OR with ``!rst_n`` gives every
       enable a known 1.
     - none
     - none needed. The plan's list of flops on every edge should also name
       the two reset synchronizer flops.
     - ``trace_reset``, ``trace_reset_pair``, ``snoop`` and the reset before
       every run, in gate-level simulation too, and the four-state check
       after reset
   * - 8
     - In shift, ``scan_en`` opens every gate, unit gates included, so every
       flop sees every shift edge. In capture the unit gates act as in
       function, with ``rst_n`` taken from the pin through the bypass, so
       the tester opens them all by holding ``trace_rst_n`` low. Function
       holds. A stuck-at-1 fault on a unit gate's enable, or on any term of
       an idle condition that only holds the gate open, cannot be seen in a
       capture, because an open gate changes nothing that a unit does. The
       same holds for mutants that keep a unit gate open, so the mutant
       check will count survivors that no bench run can kill, as it does
       for the SRAM gates of 1.0.
     - minor
     - The plan says that these faults and mutants are untestable at the
       pins by design, and that the idle power check is their only cover.
     - Shift is covered by the scan shift simulation among the own checks.
       Nothing covers the capture faults of the idle logic. A gate that
       stays open shows only in the idle power check of a layout run.
   * - 9
     - The stall is formed in t + 1 from ``pt_count``, ``pt_level`` and
       ``pt_holding`` with the C2 push and the C1 bundle, the stall flop
       loads at the edge that ends t + 1, and ``coreN_stall`` is high in
       t + 2. The count changes only at an edge that takes a push or a pop,
       the level only with ``reserve`` or ``pop``, and ``holding`` only with
       a load, a write or a drop, and each of these opens its unit. A closed
       gate holds only registers that would keep their value, so all three
       inputs are those of 1.0 in every cycle and the latency is unchanged. The
       level path runs from the FIFOs in the SRAM column to the stall flops
       at the west edge and now starts behind a unit gate.
     - none
     - none needed
     - ``stall`` and the equivalence run. The level path is held by sign-off
       setup at SS and the port-register skew of the stall flops.
   * - 10
     - The plan says that each idle condition is known early in the cycle.
       A unit gate near the root of its subtree is clocked earlier than the
       unit's flops by its own delay and the subtree below it, and its enable
       must meet the latch setup against that early edge. Several terms are
       late. ``pop`` comes from the encoder's decision logic, which 1.0
       keeps off the queue's ring gates for that reason. ``tx_ready`` arrives
       320 ps into the cycle at the east edge. The test of ``room_ahead_q``
       takes ``level`` from the SRAM column, a subtraction from the
       threshold and a compare. ``rst_n`` reaches nearly every register
       through its buffer tree. Release 1.0 closed with 6.48 ps of setup
       slack at SS.
     - serious
     - Form every unit enable from flops. A queue uses ``head_valid`` in
       place of ``pop``, since an encoder pops only a valid head, and
       ``lost_pending`` in place of ``lost_ack``. ``room_ahead_q`` stays on
       the free tree, as ``starved``, ``skid_valid`` and ``skid_data`` do in
       row 6, so that no enable needs ``tx_ready`` or a compare. The timing
       budgets get a line for the unit gate enables, with the delay below the
       gate taken off the cycle.
     - Sign-off setup at SS, through the gating check at each clock gate,
       on the first layout with unit gates. The timing after global
       placement in CI uses ideal clocks and cannot see the lead.
   * - 11
     - Each unit gate is the ``trc_clock_gate`` wrapper, an ``ICGx1``, which
       would drive a whole unit subtree (up to 1,868 flops in a queue). Its
       delay is larger than that of the trunk level it replaces. In 1.0 the
       tree builder matched such a difference by delaying the ungated flops
       with chains of its smallest buffers, which put port registers more
       than 50 ps after the mean. Those chains would sit on the free tree,
       which runs in every cycle, and the mean now follows the gated flops,
       which are nearly all of them. Paths between a unit and the free tree
       (trace control into its queues, count, level and holding into the
       stall flop, the arbiter's word buffer into ``tx_data``) share only
       the root, so the 5% derate falls on almost all of both clock paths
       and hold repair at FF grows. The clock tree script also finds its
       leaves by tracing back to the clock port through buffers alone. A
       leaf behind a unit gate has no root and drops out of the search for
       the parent net of each SRAM gate.
     - minor
     - Size the unit gates up, as the SRAM gates are, place each near the
       centre of its unit's flops, and treat them in the clock tree script
       like the capture and SRAM gates. The plan gives the expected insertion
       delay below a unit gate. A layout is accepted on the port skew at SS,
       TT and FF, the count of delay buffers on the free tree, and the hold
       buffers against 1.0.
     - a layout run (port skew check at three corners, idle power check),
       sign-off hold at FF, port-register skew and clock checks
   * - 12
     - The plan rests every idle condition on an equivalence of the 1.1
       netlist with the 1.0 RTL. The equivalence that sign-off and CI run
       compares a netlist with the RTL of its own release, and if the unit
       gates are written in the 1.1 RTL that comparison passes whatever the
       idle conditions say. The make target ``equivalence-release`` compares the
       final netlist with the 1.0 RTL, but neither CI nor the sign-off target
       runs it, and it needs a routed layout, so a wrong idle condition would
       first show after routing. The comparison also stops making sense at
       the first functional change after 1.0. Only a proof counts, and in
       the log excerpts of the equivalence run a netlist with one gate
       changed ended without a verdict rather than with a counterexample.
     - serious
     - CI proves the synthesized netlist against the 1.0 RTL, and the
       sign-off target proves the final one, each passing only on a proof.
       For later releases the plan should prove the RTL with its unit gates
       against the same RTL with every unit enable tied high by a parameter
       of the top, which survives functional changes.
     - nothing today, short of running ``equivalence-release`` by hand
   * - 13
     - Even as a proof, the equivalence run leaves parts of the argument
       open. It holds ``scan_en`` and ``scan_mode`` at 0, so shift, capture
       and the reset bypass lie outside it. It reads every clock gate as a
       register enable and does not look for glitches on clocks and resets,
       so the latch in each gate, its setup and hold, and a glitch-free
       clock rest on timing. It lets the 1.0 RTL start in whatever state
       serves and takes an unknown in it as any value, so an unknown enable
       after power-up and the latch's start state are not shown. It cannot show that a gate ever
       closes, since an enable tied high passes. It also says nothing about
       the idle power.
     - minor
     - The plan states these limits beside the claim, each with the check
       that covers it.
     - scan by the scan shift simulation (shift only), latch timing by the
       gating checks of sign-off timing, power-up by gate-level simulation
       and the four-state check, closing by the idle power check of a layout
       run
   * - 14
     - With every source enabled and no events, the registers of the five
       unit kinds that 1.0 loads in every cycle (``room_ahead_q``,
       ``starved``, ``seen``, ``popped``, ``msg_avail``, ``wr_valid``,
       ``field_valid_q``) reload their own values once the resynchronization
       words have gone out, so every unit closes. The register that does
       change in every cycle, the time counter's low segment, is outside the
       units and stays on the free tree as planned.
     - none
     - none needed
     - ``idle`` for the activity of the idle power check, and the
       equivalence run
   * - 15
     - An encoder that owes an overrun message while ``tx_ready`` is held
       low waits with no register changing, yet "no overrun owed" keeps its
       gate open for as long as the PHY holds off. A stall-mode encoder whose
       candidate waits for room stays open in the same way, and so does its
       queue with the fix of row 10, since the head entry stays valid.
     - minor
     - none needed for the idle and partial-load targets, which these cases
       do not reach. The plan lists them as known costs.
     - nothing, because no power run holds ``tx_ready`` low

Review of release 1.1
---------------------

A reading of the released design, its run records, the plan's known
weaknesses and the trace control RTL. Nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Core 0's program trace source is in stall mode with ``THRESHOLD[0]``
       = 96, its data trace source is disabled and no watchpoint of core 0
       is on data. With ``tx_ready`` held low, branches fill its FIFO to 81
       to 95 words and the stall falls again. Core 0 then presents bundles
       that hold only a load or store. The interface document counts only
       bundles with events for the source, so ``core0_stall`` must stay
       low, but the RTL counts every valid access in C1 (level + 15 reaches
       96) and stalls the core two cycles after each such bundle.
     - serious
     - A load/store-only bundle counts toward the program trace source only
       while a watchpoint of the core on data can give it a message or a
       stop. Made as a functional ECO on the routed 1.1 database (release
       1.2), with its own review below. The interface document, Overrun and
       stall, states which bundles a source counts.
     - ``stall+stall_count`` in the ECO's bench, which release 1.1 fails;
       the ECO's sign-off with its ``[frozen]`` table
   * - 2
     - Mutants 19, 25 and 93 make a unit or SRAM clock gate open more often,
       or close in reset. Nothing changes at the ports, so the bench passes
       them, and only the power check or the equivalence with 1.0 sees them.
     - minor
     - A bench that watches the gated clocks against the plan's idle
       conditions, and checks that reset reaches the registers behind each
       gate.
     - ``gates`` of the clock gate bench and ``reset_history`` (the
       verification plan, Mutant survivors); sign-off's mutant check of both
       configurations now catches all three (runs/stall_eco.rst)
   * - 3
     - Release 1.1's final global route leaves one M3 gcell edge one track
       over its adjusted capacity, against the flow's own rule of no overflow
       before detailed routing.
     - minor
     - It stays in the frozen base. The ECO's incremental route must add
       none. It is to be mended at the next change of the base layout.
     - the ECO stage's global route, which stores no congestion marker of
       its own (runs/stall_eco.rst)
   * - 4
     - Sign-off draws 72 of the 360 DRC windows a run. 31 windows of 1.1
       were never drawn in 16 draws, and a local ECO can land in one of them.
     - minor
     - Further seeds on the ECO layout until every window with an ECO cell
       or a rerouted net is drawn.
     - ``make stall-eco-windows`` and ``make drc-windows DRC_NEED=...`` on
       the ECO's DRC runs (runs/stall_eco.rst)

Review of the stall count change
--------------------------------

These cases test the change of row 1 above before its RTL patch was made
final. They were worked through the interface document's stall rules and
the trace control, watchpoint, capture, register and queue RTL, cycle by
cycle, and checked with a cycle-level bench that looks inside the design
(a reading aid, not kept in the repository), on release 1.1, on the patched
RTL and on two broken copies of the patch. The figures below are from that
bench.
A bundle is at the pins in cycle t, in C1 in t + 1 and in C2 in t + 2.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The case of row 1 above, with the level at 82: release 1.1 stalls
       113 of 200 cycles and takes 115 loads, the patched RTL stalls none and
       takes 199.
     - serious (1.1)
     - the change
     - ``stall_count``
   * - 2
     - A ``WP_CTRL`` write lands before, in, between or after the C1 and C2
       cycles of a load-only bundle. The C1 count and the watchpoint compare
       read the same register in the same cycle, so a bundle that was not
       counted never pushes a watchpoint entry, and the count rises by at
       most one a cycle. Holds; no register is needed for the term.
     - none
     - none needed. A copy that reads ``WP_CTRL`` a cycle late, and one that
       leaves out the stop action, both push uncounted entries.
     - the stall probe bench of the ECO (random ``WP_CTRL`` writes)
   * - 3
     - A watchpoint on data whose hit stops the program trace hits a
       load-only bundle. The bundle is counted, the stall is high two cycles
       later, and one program correlation message with EVCODE 0 follows.
       Holds.
     - none
     - none needed
     - ``stall_count`` (stop case)
   * - 4
     - ``ENABLE`` of the program trace source is set while bundles arrive.
       The bundle in C2 in the first cycle with ``ENABLE`` set was not counted
       in C1, yet it writes an entry, so when it is the crossing bundle the
       stall is high three cycles after it. Release 1.1 behaves the same,
       for branches too. The queue keeps room, since ``ENABLE`` cannot change
       again within a register access.
     - minor, from 1.0
     - The interface document states the exception. Counting it on time
       would take a register a source, which the ECO does not add.
     - ``stall_count`` (``ENABLE`` case) and the stall probe bench
   * - 5
     - A start-only watchpoint on data hits a load-only bundle. It starts
       the trace and writes nothing until the next branch, so leaving
       ``pt_action`` 1 out of the term is exact.
     - none
     - none needed
     - ``stall_count`` (start case)
   * - 6
     - Branch bundles count while the program trace waits for its start
       watchpoint or stays stopped, and so do loads that a watchpoint with
       message or stop compares but misses, or hits after the trace has
       stopped. Each raises the stall without events for the source.
     - minor
     - Stated in the interface document as bundles that are counted without
       events. A compare's result is only known in C2, so a miss cannot be
       left out of the C1 count.
     - ``stall_no_event``, which shows the three cases and is kept out of the
       sign-off list
