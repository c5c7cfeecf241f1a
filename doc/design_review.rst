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
