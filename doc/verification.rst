Gabbro-TRC verification
=======================

The block is verified at its ports by one self-checking testbench,
``tb/gabbro_trc_tb.sv``, written from the interface document (Gabbro-TRC
interface) without reference to the RTL's internals. It drives the four core
ports, the AXI4 snoop channels, ``tx_ready`` and the register port, decodes
the words that leave the trace port, and checks every message against a
reference model of the ten message streams in ``model/trc_ref_model.sv``.
Each run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. ``+test=FIRST+SECOND`` runs several in one simulation, with
a trace reset between them. ``+seed=N`` changes the random traffic (default
1), and ``+verbose`` prints every decoded message.

What the ports cannot show, whether a clock gate closes and what the time
counter does at the carry into its upper part, is checked by a second bench,
``tb/gabbro_trc_probe_tb.sv``, which looks inside the RTL (see `Clock gate
and time counter bench`_).

How the bench works
-------------------

The bench keeps its own cycle count of ``trace_clk`` and records every event
at the cycle in which it is at the pins. A bundle goes to a per-core tracker
in the model, which evaluates the watchpoints and the start and stop rules
and turns the bundle into events of the program trace and data trace
sources. Snoop transfers go through burst counters of their own, which count
every transfer whether the source is enabled or not, and are cleared only
when ``snoop_aresetn`` is low. Register writes update the model's copy of the
registers when the request is raised. Writes that change tracing (``ENABLE``,
``START_MODE``, ``STALL_MODE``, watchpoints) hold the core and snoop traffic
from a few cycles before the request until the acknowledge, because the
specification leaves the cycle of the change open within that window.

The decoder splits the port's words into messages by the LEN field. After
every trace reset it expects exactly five words of 0xFFFF_FFFF and takes the
next word as a header. A reserved word in a header position anywhere else is
an error, after which the decoder hunts for five such words in a row. Each
message is checked for its length, zero padding, field ranges (HLEN, ALEN,
stop bit, no leading zero in U-ADDR) and the SRC that may send its TCODE.

The scoreboard follows each source on its own. It keeps the upper time bits
from that source's last time or overrun message and rebuilds the full event
time of every other message. The first message after each trace reset fixes
the offset between the bench's cycles and the block's time counter, which
must be within 8 cycles of the count since the reset pin was seen high.
After that every message must carry exactly the time of its event. A time
message must be followed by a message of its source, and must change the
upper bits unless it is the first after a reset.

Each source's model turns events into messages only when the checker asks
for the next one, so drops can be placed between any two messages. A message
must match the next one the model gives, bit for bit. The only gap allowed is
at an overrun message. After one, the next message must be one that the
model gives from the state after a drop (history and instruction count
empty, the next branch, access or bus address in synchronization form) for
some later event. The events skipped this way must all be older than the
overrun message's own time, and at least one message must have been lost.
Once the port has drained, every event must have been sent, or lost ahead of
a final overrun message.

For the snoop sources the scoreboard also pairs every delivered data beat
with its address message by ID, SEQ and BEAT, as a decoder would, and checks
the beat against its address. The bench puts each beat's own address into
the low 48 bits of its data, so a wrong pairing shows as a mismatch.

Checks that run in every run:

- no unknown value on ``tx_valid``, ``coreN_stall``, ``scan_out``,
  ``csr_ack`` and ``csr_rdata`` after reset, nor on ``tx_data`` while
  ``tx_valid`` is high,
- ``tx_valid`` and ``tx_data`` hold until the word is taken,
- ``tx_valid``, ``coreN_stall`` and ``csr_ack`` stay low while the domain
  behind them is in reset,
- ``csr_rdata`` is 0 outside an acknowledge and holds its value while
  ``csr_ack`` is high, ``csr_ack`` rises only for a request that is up and
  falls after the request falls,
- every message of every source against the model, with its event time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - drives
     - checks
   * - ``sustained``
     - All ten sources at peak in drop mode: every bundle with two branches,
       mostly indirect, and a load or store; a transfer on every snoop
       channel in every cycle; ``tx_ready`` high. About 6,250 cycles.
     - A word in every cycle of a 5,000-cycle window that starts 1 us after
       the traffic, so a throughput of 40.0 Gb/s; every source sends in the
       window and waits no more than ARB_LIMIT (16) plus 10 messages of other
       sources (see below). Prints the power window.
   * - ``idle``
     - All sources enabled, no events, ``tx_ready`` high, 5,000 cycles.
     - Only the five resynchronization words leave the port; fill levels and
       OVERRUN stay 0. Prints the power window.
   * - ``single_core``
     - Core 0's program trace alone with a mix of about 0.8 branches a cycle
       (20% indirect) for 5,000 cycles, then 600 cycles of indirect branches
       in both slots.
     - Every message, every gap at an overrun message; the burst must cause
       an overrun. Prints the power window of the mixed part.
   * - ``trace_reset``
     - The upper bits of every watchpoint's HI are written, then moderate
       traffic on all sources; a trace reset of 40 cycles right
       after the header of a five-word message, with a register write
       waiting; a second one with a register write raised in the first
       register cycle after it; then trace resets of 6 and 40 cycles in turn,
       every 3 cycles across a register write, from its request to its
       acknowledge.
     - The message is cut and the decoder resynchronizes. A write
       acknowledged before the reset pin falls, or within four ``reg_clk``
       cycles after, was done before the reset and reads its reset value.
       Any other waiting write is acknowledged only after the reset has
       ended and its value is there. All other registers read their reset
       values, and the later write is done once.
   * - ``reg_reset``
     - Every register read and written (reset values, writable bits, unlisted
       addresses, watchpoints above WATCHPOINTS); then eight register resets
       in the middle of reads and writes at different points of the access,
       with all sources tracing.
     - No acknowledge for the abandoned access; an abandoned write leaves the
       old or the new value; the access raised in the first register cycle
       after the reset is acknowledged once with the right data; the trace
       port is not disturbed.
   * - ``stall``
     - Core 0 in stall mode with ``tx_ready`` low, first with a bundle every
       12 cycles (THRESHOLD 40 and 20), then a bundle every cycle (THRESHOLD
       64 and 32); then cores 0 and 1 with data trace in stall mode and core
       1's program trace in drop mode while the port takes words at random.
     - The stall rises two cycles after a bundle that can cross and no
       later than two cycles after one that must (see below), is high two
       cycles after every bundle that must cross, stays high while the level
       alone meets the threshold, and falls once the port drains. LEVEL is
       the words written less what the output stage holds. The stall-mode
       sources lose nothing and send no overrun message.
   * - ``overrun``
     - THRESHOLD of 2, 0, 12, 10 and 255 on sources 0, 1, 3, 8 and 9;
       events every 6 or 12 cycles with ``tx_ready`` low, then silence and a
       drain; then traffic again; then peak traffic with ``tx_ready`` high 35%
       of the time.
     - With nothing sent, the messages that fit below the effective
       threshold (8 to 128) are written, with the output stage holding none
       or up to three words of the source. LEVEL shows their words less the
       ones the stage holds, never more than the threshold, and OVERRUN
       shows the dropping sources. After the drain each source sends one
       overrun message right after those messages, stamped after the drain
       began, even though it has gone quiet. The next messages are in
       synchronization form. OVERRUN clears by writing ones and matches the
       sources that dropped at random.
   * - ``snoop``
     - Interleaved R beats of three IDs with two bursts of one ID
       outstanding; random bursts over three IDs until SEQ wraps; three
       single-beat reads on each of the 64 IDs, paced so that none is
       dropped; bursts of
       up to 16 beats dropped part-way with thresholds of 8; a trace reset
       alone with four long reads outstanding while the crossbar runs on;
       ``snoop_aresetn`` alone in mid-traffic with new bursts in the first
       cycle AXI allows after it. Idle channels show valid or ready alone
       with random payloads.
     - SEQ, WSEQ and BEAT of every message; beats after a drop and after the
       trace reset pair with address messages sent before them; counting
       restarts at 0 after ``snoop_aresetn``.
   * - ``watchpoints``
     - Core 0 with START_MODE: start and stop watchpoints on branch targets
       at exactly LO and HI, 20 direct branches before a stop, a stop while
       stopped, start and stop in one bundle, a start on an exception, a full
       history. Core 1 without START_MODE: a stop watchpoint, a store
       watchpoint with data under mask, ENABLE cleared while stopped and
       while tracing. Core 2: the data trace started by a load in range and
       stopped by data, with its program trace waiting for a start. Then
       branch watchpoints on comparator 1 of cores 1 to 3, with the bundle's
       load or store outside the range, and once only the access inside.
       Then core 2 traced from enable with 31 history bits and a bundle
       whose invalid slot 0 holds the type of a direct branch.
       Invalid slots carry random values.
     - Every message; in particular the program correlation message with the
       21-bit history after the 20 direct branches, a sync message at the
       first branch after each start, EVCODE 1 on the disable, and watchpoint
       messages while the program trace is stopped. A comparator that
       compares the access address for a branch, or misses a target just
       above LO, shows as a missing or extra watchpoint message.
   * - ``event_time``
     - Moderate traffic, then idle until just before event time 2^18, then
       events on cores 0 and 1 and the snoop channels from 500 cycles before
       to 450 after it with ``tx_ready`` low, thresholds at 128.
     - Every decoded time exact across the change of the upper bits, and
       every active source delivers messages past it; TIME_LO lies within the
       cycles of its access. About 264,000 cycles.
   * - ``odd_length``
     - Cores 0 to 2 and both snoop sources at peak; core 3 sends a 4-word and
       a 3-word program trace message and a 5-word data message, then goes
       quiet. Then all ten sources at peak with ARB_LIMIT 4, 1 and 0.
     - Core 3's messages come out whole within 1,000 cycles and the port
       never idles. No source waits more than ARB_LIMIT plus 10 messages of
       other sources.
   * - ``pt_loop``
     - The program trace of one core, chosen by the seed, alone in drop mode
       with ``tx_ready`` high. Two direct branches, taken or not at random,
       in every bundle for 4,000 cycles. Then bundles of one indirect and
       one direct branch, first with the indirect branch in slot 0 and then
       in slot 1, each order one bundle every 4 cycles for 1,000 cycles and
       one every cycle for 500.
     - Every message against the model. The direct branches must cause no
       overrun message, and OVERRUN reads 0 after them. The indirect parts
       fail only on a message that does not match, and print their overrun
       count, because no encoder rate is specified and a bundle every cycle
       gives more words than the port sends.
   * - ``trace_reset_pair``
     - A read or a write of THRESHOLD[3] with two trace resets of three
       cycles in it, 1, 2, 3 or 5 ``reg_clk`` cycles apart from fall to
       fall. The first falls within two register cycles of the request, at a
       random offset. The next access, a write of THRESHOLD[3] or a read of
       ARB_LIMIT, is raised in the first register cycle after ``csr_ack`` is
       seen low. Sixteen cases, every spacing with every pair of kinds.
     - Every access is acknowledged within 400 register cycles. An
       acknowledge seen up to the fifth edge after a reset's fall puts its
       access before that reset, and any later one after it. Read data and
       the registers read back after the case must follow from that order,
       so a write carried out again after its acknowledge shows as a value
       that a reset should have cleared. A request raised after a reset fell
       must not be acknowledged within that reset's window.
   * - ``arbitration``
     - Watchpoint messages on cores 0 and 2, THRESHOLD 8 on source 5, and a
       first message from every source. Then three rounds, with ARB_LIMIT 16,
       2 and 0. In each, with ``tx_ready`` low, core 2's data trace writes
       three data messages of five words and drops three more. The port
       sends until the third header and stops, so that this message fills
       the output stage and the overrun message waits at the head of the
       FIFO. Cores 0 to 3 and both snoop sources then write watchpoint,
       program trace, data trace and bus messages, and ``tx_ready`` rises
       300 cycles later.
     - The first message after the rise is the one from the output stage,
       and every later one is the grant that the output arbitration of the
       interface document makes among the messages still waiting (see
       `Arbitration order`_). Every round has messages of all five classes.
   * - ``reset_history``
     - Core 0's program trace alone: an indirect branch and three direct
       branches, a drain, and a trace reset of 10 cycles with the encoder
       idle and the three branches in its history. Then ENABLE is set and
       cleared with no branch.
     - The program correlation message after the reset carries ICNT 0 and
       the empty history, behind a time message. An encoder whose registers
       missed the reset sends the history of before it instead.

The sign-off configuration runs all fifteen in twelve entries, because it
takes at most twelve: ``trace_reset`` with ``reset_history``,
``watchpoints`` with ``arbitration``, and ``pt_loop`` with
``trace_reset_pair`` (``+test=pt_loop+trace_reset_pair``). They take 8 to 9
seconds together in Verilator, most of it the ``event_time`` run, whose wait
for the upper time bits cannot be shortened from the ports. Every run also
runs in the four-state simulator.

Fill levels
~~~~~~~~~~~

The bench counts the FIFO words that a source writes from the model, with
the time message ahead of the first message. With ``tx_ready`` low, LEVEL
reads that count less what the port's output stage has taken, which is up
to three FIFO words in all. Every LEVEL read with ``tx_ready`` low must
satisfy these rules:

- each source reads 0 to 3 words under its count, and all together no more
  than 3,
- the source whose header waits at ``tx_data`` reads at least 1 word under,
- at most one other source reads under its count, because the stage holds
  words of the message waiting at the port and of the one chosen after it.

For example, at the end of the sparse part of the stall run the program
trace source reads 19 against 21 words written and the data trace source 20
against 21, which the rules allow. Both 2 under would not be allowed.

While nothing is sent the stage only fills, so the words it holds at the
LEVEL read bound what it held at every earlier cycle of that part. The stall
run reads LEVEL first and then judges the stall with those figures.

In drop mode the bench follows two outcomes for each source: the stage holds
nothing of it, or three words from the start. A message that fits in the
first is written in both, and one that does not fit in the second is
dropped in both. The overrun message must follow a number of messages
between the two, and the words of those messages must match LEVEL within
the rules above. A source whose level cannot fall to T - 5 with three words
taken must send exactly one overrun message, stamped after the drain began.

Stall bounds
~~~~~~~~~~~~

A stall-mode source counts ahead with W words (15 for a program trace
source, 5 for a data trace source) for each bundle whose messages are not
all in its fill level. The bench checks each bundle twice at its arrival.

A bundle can cross if its arrival meets level + n x W >= T with the level
of all words written and nothing taken by the stage, and n the bundles of
the last three cycles, or if it is the third bundle in a row. A bundle must
cross if it is the third in a row, or if the words of all the source's
messages so far, this bundle's included, less the FIFO words sent at the
port and less the words that the stage can hold, reach T. A FIFO word
counts as sent from its first half on. The stage holds 3 words in the
run with ``tx_ready`` at random, and what the LEVEL read showed in the
parts with ``tx_ready`` low.

The first rise of the stall must come at least two cycles after the first
bundle that can cross and at most two cycles after the first that must. A
rise later than six cycles after it is reported as a miss of the
requirement. With bundles 12 cycles apart the rise must also come exactly
two cycles after a bundle that can cross. For example, with THRESHOLD 20 on
a data trace source that has written 15 words, the next load can cross
(15 + 5 >= 20). It must cross only once the words written, less what the
stage holds, reach 20.

With a bundle every cycle from an empty queue the third bundle crosses by
n >= 3. The thresholds of 64 and 32 keep the level term below T for the
first two bundles, so the rise is due exactly two cycles after the third.

In every part the stall must be high two cycles after each bundle that must
cross, and once the level alone must meet T it stays high while nothing
drains. Between crossings the stall may fall, because a written bundle adds
fewer words than the W it was counted with.

Arbitration bound
~~~~~~~~~~~~~~~~~

A waiting source is passed over at most ARB_LIMIT times. It then waits behind
at most the nine other sources that are over the limit, which are served
round robin. One more grant is allowed, the one that is chosen while the
source's next message is still on its way to the head of its FIFO. Time
messages are not counted.

Arbitration order
~~~~~~~~~~~~~~~~~

The ``arbitration`` run checks the order of the grants, not only their
bound. In each round every message is complete in its FIFO before the first
grant after ``tx_ready`` rises, so the heads that wait at each grant follow
from the messages still to come. The bench keeps what the rules of the
interface document depend on: the last source served in each class, the
last one served over ARB_LIMIT, and how often each waiting source has been
passed over. Each message must then be the grant that those rules give.

A source's next message reaches the head of its FIFO a few cycles after its
grant, so the source served last can be missing from the next choice. The
bench follows both cases as separate states and fails a message that fits
neither. For example, in the first round the overrun message of source 5
must come first, ahead of the watchpoint messages of cores 0 and 2 that wait
with it, and these must come ahead of the program trace messages behind
them. Over the three rounds 84 grants are judged. At 74 of them heads of two
or more classes wait, and 54 are grants to a source passed over ARB_LIMIT
times.

Clock gate and time counter bench
---------------------------------

A unit gate that opens more often than its idle condition in the plan
allows changes nothing at the ports, and a run from reset reaches the carry
into the time counter's upper part only after 2^32 cycles. The bench
``tb/gabbro_trc_probe_tb.sv`` (top ``gabbro_trc_probe_tb``) checks both. It
drives the ports with the main bench's stimulus classes, decoder and
scoreboard, so every message is still checked against the model.

Its probes are bound into the design by module name. Every
``ICGx1_ASAP7_75t_R`` instance gets a counter of the rising edges at its
output, named by the instance's path below ``dut`` (for example
``g_source[9].u_fifo.u_sram.u_gate``), and ``trc_timebase`` gets a deposit
that loads the counter at a falling edge. The clock gate cells keep their
instance names in the flattened copy of the design that the sign-off
mutant check simulates, so the bench builds and runs there as well. The
sign-off configuration lists it as an extra bench with both runs. Sign-off
runs them in its coverage and mutant checks only, and they do not count at
a release. ``make sim-probe TEST=gates`` runs it in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - drives
     - checks
   * - ``gates``
     - A power-up reset of 12 cycles and 300 idle cycles. All ten sources at
       peak for 80 cycles with ``tx_ready`` low, and a drain. Core 0's
       program trace is left with three direct branches in its history,
       then 400 idle cycles, a trace reset of 10 cycles, 200 idle cycles,
       and ENABLE of source 0 set and cleared with no branch.
     - In every trace reset, from the fourth edge after the pin falls until
       it rises, each of the 41 unit gates passes every edge. In the idle
       windows (after each reset, after the drain, after the disable) none
       of the design's 239 clock gates passes an edge. During the traffic
       every unit gate and every SRAM gate passes at least one. The program
       correlation message after the reset carries ICNT 0 and the empty
       history, so an encoder that missed the reset also shows at the port.
   * - ``time_carry``
     - Right after reset the counter is set to 2,000 cycles before its
       carry into the upper part (0x1FFF_FFFF_F830). Sources 0, 1, 8 and 9
       trace with THRESHOLD 255, first moderate traffic for 300 cycles with
       ``tx_ready`` at 80% and a drain, then sparse events from 400 cycles
       before the carry to 300 after it, with ``tx_ready`` low for the 600
       cycles around it.
     - The event time of every message, exact across the carry. The deposit
       moves the scoreboard's reference, so the first message still
       calibrates within 8 cycles. Every source sends messages past the
       carry. TIME_HI reads 0x1FFF before the carry and 0x2000 after it,
       and TIME_LO lies within the cycles of its access.

The gates run follows the plan (Gabbro-TRC plan, Clock gating). A unit gate
is open while ``rst_n`` is low, and the synchronized reset is low from the
second edge after the pin falls, so the gate passes the third edge and every
one after it. The check counts from the fourth on. The idle windows hold no
event, no register write and no word at the port, so no unit is busy there.
The check covers every gate and not only the unit gates, because the
capture, configuration and snoop table gates are closed in such a window
too.

The time_carry run needs the RTL's ``trc_timebase``, which the netlists and
the flattened copy of the mutant check do not have. There the deposit is
never bound, so the run prints a note, checks only the unit gates in its
power-up reset, and passes. The gate-level simulations of sign-off run the
main bench alone.

Coverage of the design review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - review case
     - run
     - what fails if the design gets it wrong
   * - first review, 1: odd-length last message
     - ``odd_length``
     - the message does not come out, or the port idles
   * - first review, 2: loss at a full queue with no overrun message
     - ``single_core``, ``sustained``, ``snoop``
     - the checker finds a gap without an overrun message
   * - first review, 3: encoder state after a drop, source quiet after a drop
     - ``overrun``, ``sustained``
     - a compressed address or history decodes against a lost reference;
       the overrun message never comes
   * - first review, 4: trace reset in mid-message
     - ``trace_reset``
     - the decoder misframes every later message
   * - first review, 5: snoop burst dropped part-way
     - ``snoop``
     - a beat pairs with the wrong address
   * - first review, 6: event time stamped at send time
     - every run, ``event_time``
     - a decoded time differs from the cycle of its event
   * - first review, 7: slot clock-gate timing
     - every run
     - only function: the captured slots are decoded in every run, and
       invalid slots carry random values; the gating slack is a placed-timing
       check
   * - second review, 1: stop after 20 direct branches
     - ``watchpoints``
     - no program correlation message with the 21-bit history
   * - second review, 2: stall mode loses or repeats events
     - ``stall``
     - an overrun message from a stall-mode source, or a message missing or
       twice
   * - second review, 3: trace reset with reads outstanding
     - ``snoop``
     - SEQ restarts, and later beats pair with the wrong address
   * - second review, 4: access in the first cycle after a reset
     - ``trace_reset``, ``reg_reset``
     - a false, missing or repeated acknowledge, or a wrong value
   * - second review, 5: time after a long ``tx_ready`` stall
     - ``event_time``
     - a decoded time one wrap off
   * - second review, 6: THRESHOLD below the longest message
     - ``overrun``
     - the source never sends again after its overrun message

Readings of the specification
-----------------------------

Where the interface document leaves a choice, the bench takes the reading
below.

- A program trace source enabled with START_MODE clear is tracing, so
  clearing its ENABLE sends a program correlation message with EVCODE 1 even
  if no branch was traced (ICNT 0, empty history).
- A time message that repeats the upper bits already kept is an error,
  except for the first message of a source after a trace reset.
- The first message after a drop may be a watchpoint message or a bus data
  or response message, which have no synchronization form.
- An access that completes while ``reg_rst_n`` is still passing the
  synchronizer may raise ``csr_ack`` in the first three cycles of the
  register reset.
- The four ``reg_clk`` cycles after ``trace_rst_n`` falls are counted from
  the pin. An acknowledge raised in them is seen by the bench up to the fifth
  rising edge, and marks a write done before the reset even when a short
  reset has already ended. Later, ``csr_ack`` must not rise until two cycles
  after the pin rises. The bench decides on a reset at a rising edge of
  ``trace_clk`` and drops the pin at the falling edge, so an acknowledge can
  still arrive in that half cycle. It is treated like one in the four
  cycles, because its write was done before the reset.
- With two trace resets close together, each has its own window of four
  ``reg_clk`` cycles from its fall. The spacing of two resets is counted
  from fall to fall, since the register side learns of a reset from its
  fall.
- No encoder rate is specified. A program trace source is taken to keep up
  with two direct branches in every bundle, because they only add history
  bits and their resource full messages need about a fifth of the port's
  words.
- A snoop transfer in the first cycle after ``snoop_aresetn`` is seen high
  is not driven, because AXI allows VALID only from the edge after that.
- While ``tx_ready`` is low the output stage holds words of at most two
  messages, since the port chooses one message ahead.
- A source holds a complete message at the head of its FIFO only once the
  message before it has been popped and the next one has been read ahead,
  so the source served last may be left out of the next grant.

Known gaps
----------

- The rule that ``tx_valid`` never depends on ``tx_ready`` in the same cycle
  cannot be seen in a zero-delay simulation.
- Scan ports are held off. Scan shift is simulated by the project's own scan
  script.
- Every bundle that the stall run gives a program trace source carries a
  branch. The ECO's ``stall_count`` run checks which bundles that hold only
  a load or store count (Stall count ECO below); release 1.1 fails it.
- A change of START_MODE or STALL_MODE while a source traces is not
  exercised. The bench changes them only while the traffic is held.
- How many words the output stage takes, and when, is not visible at the
  ports. A stall crossing or a drop that depends on it is checked only
  between its two outcomes.
- The ``trace_reset_pair`` run keeps every source disabled, so its resets
  cut no message, and it interrupts accesses to THRESHOLD[3] alone.
- RCODE 0 (instruction count past 65535) cannot be reached from the ports,
  because 32 branches of at most 2047 instructions stay below it.
- Whether a clock gate closes is checked by the clock gate bench alone, on
  the RTL and on the flattened copy of the mutant check. On the netlists
  only the idle power check shows a gate that stays open.
- The carry into the upper part of the time counter is checked on the RTL
  alone, because the time_carry run sets the counter by its RTL names.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant check of the release 1.0 sign-off (``--release`` on a clean clone
of 13479f3) left mutants 19, 29 and 109 alive, and the release 1.1 sign-off
(``make signoff`` on a clean clone of the release layout's commit) left 19,
25, 93 and 109. A gate that opens more often than it needs to changes
nothing at the ports, so 19, 25 and 93 are caught by the clock gate bench.
Mutant 25 also closes its gate in a reset, and the registers that miss the
reset show at the port, so the main bench's ``reset_history`` run catches it
too. Of these runs only that one counts at a release. Each mutant below was
also made by hand in a copy of the RTL and fails its run in the simulator,
while the unchanged RTL passes. On the flattened copy of the 1.1 sign-off's
mutant check, the gates run catches 19, 25 and 93 and the ``reset_history``
run catches 25, from a start of zeros and from one of ones. In the sign-off
mutant check of both configurations on this bench (runs/stall_eco.rst,
Bench), 19 and 93 were caught by ``gates``, 25 by
``watchpoints+arbitration``, and 109 survived, with 96.7% of all and 85.0%
of control mutants caught by the main bench alone. The same held in the
release 1.2 clone's ``make signoff`` on both configurations. The
``--release`` run of the ECO configuration counts the main bench alone, so
it lists 19, 93 and 109 as survivors (96.7% of all and 90.0% of control
mutants caught, against bars of 85% and 70%): 19 and 93 are caught only by
the clock gate bench's ``gates`` run, and 109 only by ``time_carry``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what catches it
   * - 19
     - ``wen`` stuck at 1 in the enable of source 9's SRAM clock gate
     - ``gates``: ``g_source[9].u_fifo.u_sram.u_gate`` passes every edge of
       each idle window (300 of 300 after the power-up reset)
   * - 25
     - ``!rst_n`` inverted in the enable of core 0's program trace encoder
       gate, which then stays open outside reset and closes in reset unless
       another term holds it open
     - ``reset_history`` at the port: the program correlation message after
       the reset carries the direct branches from before it and has no time
       message ahead of it. ``gates``: the gate passes no edge of a reset in
       which the encoder is idle (0 of 9 at power-up) and every edge of the
       idle windows. The equivalence with release 1.0 (``make
       equivalence-release``) rejects it as well.
   * - 93
     - ``!settled`` inverted in the enable of source 5's FIFO gate
     - ``gates``: ``g_source[5].u_fifo.u_unit_gate`` passes every edge of
       each idle window, because ``settled`` is high while the FIFO is idle.
       The equivalence with release 1.0 rejects it as well.
   * - 109
     - bit 10 of the time counter's upper part inverted at the input of its
       increment
     - ``time_carry``, on the RTL: the upper part steps from 0x1FFF to
       0x1C00, so TIME_HI reads 0x1C00 and every event time past the carry
       is 2^42 cycles early. The flattened copy of the mutant check has no
       ``trc_timebase`` to set, so the sign-off check still reports it as a
       survivor. From reset the carry comes after 2^32 cycles (3.4 s of
       trace clock), which no run reaches.
   * - 29 (1.0)
     - ``u_arbiter.seen_class`` bit 17 (source 3, class index 2) stuck at 1
       in the class request
     - ``arbitration``: source 3's data messages go out as if they were
       program trace, ahead of sources 4 and 6, in the first round

The ``arbitration`` run also fails on copies of the arbiter with program
trace and data trace swapped, with error and watchpoint swapped, with the
round robin pointer ignored, and with ARB_LIMIT compared by ``>`` in place
of ``>=``.

Stall count ECO
---------------

Release 1.2 is an ECO of release 1.1 (runs/stall_eco.rst). Its bench is the
bench above with the patch in eco/ applied, which adds these runs. The
sign-off list keeps twelve entries: ``stall_count`` runs after ``stall`` in
one simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - stimulus
     - checks
   * - ``stall_count``
     - Core 0's program trace alone in stall mode at THRESHOLD 96 with
       ``tx_ready`` low. Before each case, indirect branches bring LEVEL to
       81 to 95, and the stall that they raised must fall. Ten bundles that
       hold only a load or store follow, the last four back to back, with no
       watchpoint, a watchpoint on data that only starts a trace, one
       without message, a disabled one, a branch watchpoint over the
       accesses, then one on data with message and one that stops the
       trace. Last, ``ENABLE`` is cleared and set again while branch
       bundles arrive back to back.
     - The stall stays low while no bundle is counted (the interface
       document, Overrun and stall), and is high exactly two cycles after
       each bundle that a watchpoint with message or stop counts, from the
       first, which crosses with level + 15 >= 96. After ``ENABLE`` is set,
       the stall is high three cycles after the first traced bundle and
       never before two. Release 1.1 fails this run with 15 errors.
   * - ``stall_no_event`` (not in the sign-off list)
     - The same set-up, with loads that miss a watchpoint with message or
       stop, a stop hit with the trace already stopped, and branches while
       it is stopped.
     - The stricter rule of counting only bundles with events. Both releases
       fail it (9 errors). The interface document now lists these bundles as
       counted without events, so the run shows how early the stall can come.
   * - ``gabbro_trc_stall_probe_tb``, ``+seed=1`` to ``3`` (``make stall-eco-probe``, RTL only, in CI)
     - 600 random register writes of WP_CTRL of core 0 (all ten bits) and of
       ``ENABLE`` of source 0, in random cycles among load/store-only and
       branch bundles, in three mixes of traffic and port speed.
     - Inside the design, cycle by cycle: every program trace entry pushed in
       C2 was counted in C1 the cycle before, but for the EVCODE 1 entry and
       the bundle in C2 when ``ENABLE`` is set; a load/store-only bundle is
       counted exactly while a watchpoint is enabled, on data, with message
       or a stop; the queue never overflows. It names the design's signals,
       so it cannot run on a netlist, nor in the flattened copy of sign-off's
       mutant check, where it does not build; sign-off does not run it. A copy
       that leaves the stop out of the
       term and one that reads WP_CTRL a cycle late both fail it.

Code coverage
-------------

The sign-off command's coverage check runs every bench run on the RTL and
counts lines and branches; CI runs it. At e5df6db the runs reach 1,410 of
1,414 lines (99.7%) and 678 of 683 branches (99.3%), against bars of 90%.
Not reached:

- the scan bypass of the reset synchronizers (``scan_mode`` high), which
  the bench holds low;
- in the register port, an acknowledge still seen while the clearing count
  runs, which starts the count again;
- in the program trace encoder, a full message planned while the encoder
  stands at branch slot 1, and a branch message of five words (more than
  66 bits of fields);
- in the time counter, the carry from the middle into the upper bits, which
  takes 2^32 cycles from reset. The time_carry run of the clock gate bench
  now reaches it; the figures above are from before that bench.
