Gabbro-TRC interface
====================

Gabbro-TRC traces the lead core of each of four lockstep pairs and the DMA
masters' AXI4 traffic at the memory crossbar. Each of its ten trace sources
turns events into IEEE-ISTO 5001 class 3 messages, and the block sends them to
the trace PHY as 32-bit words. This document gives what is seen at every port
and register, fully enough to build a decoder and a testbench from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``trace_clk``
     - in
     - trace clock, 1.25 GHz. The cores, the crossbar and the PHY are
       synchronous to it.
   * - ``trace_rst_n``
     - in
     - trace domain reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - register port clock, 200 MHz, asynchronous to ``trace_clk``
   * - ``reg_rst_n``
     - in
     - register domain reset, active low, asynchronous at the pin
   * - ``snoop_aresetn``
     - in
     - the crossbar's own reset, active low, synchronous to ``trace_clk``

Each reset pin is synchronized by two flops in its own domain, so the logic
behind it leaves reset on the second rising edge after the pin is seen high.
``snoop_aresetn`` is sampled like the other snoop inputs and resets only the
snoop burst counters (see `Snoop sources`_).

What each reset alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - what is cleared
     - what keeps running
   * - ``trace_rst_n``
     - every register of the register map (all sources disabled), every queue,
       encoder, packer and FIFO, the arbiter, the time counter, ``coreN_stall``
       (held low) and ``tx_valid`` (held low). Messages in flight are lost,
       and a word that was being sent can be cut off.
     - the register domain; the snoop burst counters
   * - ``reg_rst_n``
     - the register port: ``csr_ack`` low, any access in progress abandoned
     - the whole trace domain, tracing included
   * - ``snoop_aresetn``
     - the snoop burst counters (sequence numbers and beat indices)
     - everything else

No port accepts a transfer while the logic behind it is in reset. While the
trace domain is in reset, bundles and snoop handshakes are not traced,
``coreN_stall`` and ``tx_valid`` are low, and the register port holds
``csr_ack`` low, so a request made during a trace reset waits and is carried
out after it (see `Register port (east edge)`_). While the register domain is
in reset the register port ignores ``csr_req``.

Core ports (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``coreN_bundle[239:0]``, N = 0 to 3
     - in
     - retired-event bundle of core N, one per ``trace_clk`` cycle
   * - ``coreN_stall``
     - out
     - stall request to core N's retire stage, driven from a flop

Bundle layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - branch slot 0 valid
   * - [2:1]
     - branch slot 0 type: 0 direct not taken, 1 direct taken, 2 indirect,
       3 exception
   * - [13:3]
     - branch slot 0 instruction count
   * - [61:14]
     - branch slot 0 target address
   * - [123:62]
     - branch slot 1, same fields at offset 62 (valid at [62])
   * - [124]
     - load/store valid
   * - [125]
     - 1 for a store, 0 for a load
   * - [127:126]
     - access size: 0 byte, 1 halfword, 2 word, 3 doubleword
   * - [175:128]
     - access address
   * - [239:176]
     - data; an access of fewer than 8 bytes holds its data in the low bits

The instruction count of a branch is the number of instructions retired after
the previous branch of that core, up to and including this branch (0 to 2047).
Slot 0 retired before slot 1. Either slot may be valid alone. A bundle with no
valid slot is an idle cycle.

Each event is presented exactly once: a valid bit is high for one cycle per
event, and the core never repeats an event while it is stalled. The core must
present no valid slot from the second cycle after it first sees
``coreN_stall`` high (K = 2): if ``coreN_stall`` is high at the pin in cycle s,
bundles in cycles s and s + 1 may still carry events, and bundles from s + 2
on must not, until ``coreN_stall`` is seen low. A bundle in a cycle in which
``coreN_stall`` is low at the pin may carry events. The block raises
``coreN_stall`` no later than the second cycle after the cycle in which the
bundle that crosses the stall limit is at the pin (the requirement is six).
While the trace domain is in reset ``coreN_stall`` is low and bundles are
ignored.

AXI4 snoop ports (north edge)
-----------------------------

All snoop ports are inputs: the snoop only observes the crossbar's channels
and never holds them. A transfer is a cycle in which both ``valid`` and
``ready`` of a channel are high.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - read address
     - ``snoop_arvalid``, ``snoop_arready``, ``snoop_arid[5:0]``,
       ``snoop_araddr[47:0]``, ``snoop_arlen[7:0]``, ``snoop_arsize[2:0]``,
       ``snoop_arburst[1:0]``
   * - read data
     - ``snoop_rvalid``, ``snoop_rready``, ``snoop_rid[5:0]``,
       ``snoop_rdata[63:0]``, ``snoop_rresp[1:0]``, ``snoop_rlast``
   * - write address
     - ``snoop_awvalid``, ``snoop_awready``, ``snoop_awid[5:0]``,
       ``snoop_awaddr[47:0]``, ``snoop_awlen[7:0]``, ``snoop_awsize[2:0]``,
       ``snoop_awburst[1:0]``
   * - write data
     - ``snoop_wvalid``, ``snoop_wready``, ``snoop_wdata[63:0]``,
       ``snoop_wstrb[7:0]``, ``snoop_wlast``
   * - write response
     - ``snoop_bvalid``, ``snoop_bready``, ``snoop_bid[5:0]``,
       ``snoop_bresp[1:0]``
   * - reset
     - ``snoop_aresetn``

Trace PHY port (east edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``tx_data[31:0]``
     - out
     - trace word
   * - ``tx_valid``
     - out
     - ``tx_data`` holds a word
   * - ``tx_ready``
     - in
     - the PHY takes the word in this cycle

A word is transferred in each cycle in which ``tx_valid`` and ``tx_ready`` are
both high. Once ``tx_valid`` is high, it and ``tx_data`` hold until the word is
transferred. ``tx_valid`` never depends on ``tx_ready`` in the same cycle.
With ``tx_ready`` high, the port sends one word every cycle while any FIFO
holds a complete message. The port has no framing signal: message boundaries
come from the header's length field. Both outputs come from flops.

Register port (east edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``csr_req``
     - in
     - access request
   * - ``csr_we``
     - in
     - 1 for a write
   * - ``csr_addr[9:0]``
     - in
     - register address (one address per 32-bit register)
   * - ``csr_wdata[31:0]``
     - in
     - write data
   * - ``csr_ack``
     - out
     - access done
   * - ``csr_rdata[31:0]``
     - out
     - read data, valid while ``csr_ack`` is high

The port is a four-phase handshake on ``reg_clk``. The master raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable and holds
them until it sees ``csr_ack``. The block raises ``csr_ack`` once the access is
done in the trace domain. The master then lowers ``csr_req``, and the block
lowers ``csr_ack``. A new request may be raised once ``csr_ack`` is seen low.
Outside an acknowledge ``csr_rdata`` is 0.

An access takes a few cycles of each clock, because it crosses into the trace
domain and back. Reads have no side effects.

Resets and the register port:

- A register-domain reset abandons an access in progress: no acknowledge is
  given for it. A write that had already crossed is carried out; one that had
  not is lost. After the reset, the port first waits until the trace side has
  finished any access that had crossed, and only then takes ``csr_req``, so a
  request raised in the first cycle after the reset is carried out exactly
  once and acknowledged normally.
- A trace-domain reset clears every register. The register side learns of it
  through a synchronizer, within four ``reg_clk`` cycles of ``trace_rst_n``
  falling at the pin. An acknowledge given in that time belongs to an access
  that was carried out before the reset, so a write acknowledged then is
  cleared by the reset. An access that has not been acknowledged by then is
  carried out after the reset ends, on the cleared registers, and then
  acknowledged. A write may so be carried out twice (once before and once
  after the reset); since accesses have no side effects beyond the written
  value, this is harmless. From then until the reset ends ``csr_ack`` stays
  low. This holds for every trace reset, however soon it follows the one
  before. Every register is cleared in any case, so software programs the
  block again after a trace reset.

A register write while sources are tracing takes effect in the trace domain at
one cycle, between two bundles. Bundles at the core pins up to that cycle see
the old value and later bundles the new one. The cycle of the change is not
specified more closely than "after the write request and before its
acknowledge".

Scan ports (south edge)
-----------------------

``scan_en`` selects shift in the scan flops and enables every clock gate.
``scan_mode`` puts the reset pins straight onto the logic in place of their
synchronizers. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains:
chains 0 to 14 on ``trace_clk`` and chain 15 on ``reg_clk``. In the RTL
``scan_out`` is tied low; the chains are stitched after placement, and a chain
inverts its data (see the plan). In functional use both ``scan_en`` and
``scan_mode`` are held low.

Register map
------------

Registers are 32 bits wide. Unlisted addresses and unlisted bits read 0 and
ignore writes. Every register is cleared by the trace reset to the value
given.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4742_5443
     - block identifier
   * - 0x001
     - ``ENABLE``
     - RW
     - 0
     - [9:0] source enable, bit s for source s
   * - 0x002
     - ``STALL_MODE``
     - RW
     - 0
     - [7:0] 1 selects stall mode, 0 drop mode, for core sources 0 to 7
   * - 0x003
     - ``START_MODE``
     - RW
     - 0
     - [7:0] 1 makes an enabled core source wait for a start watchpoint;
       0 lets it trace from enable
   * - 0x004
     - ``ARB_LIMIT``
     - RW
     - 16
     - [7:0] grants a waiting source may be passed over before it is served
   * - 0x005
     - ``OVERRUN``
     - W1C
     - 0
     - [9:0] bit s is set when source s drops a message; writing 1 clears it
   * - 0x006
     - ``TIME_LO``
     - RO
     - 0
     - time counter bits [31:0]
   * - 0x007
     - ``TIME_HI``
     - RO
     - 0
     - [13:0] time counter bits [45:32]
   * - 0x010 + s
     - ``THRESHOLD[s]``
     - RW
     - 96
     - [7:0] FIFO threshold of source s in 64-bit words
   * - 0x020 + s
     - ``LEVEL[s]``
     - RO
     - 0
     - [7:0] fill level of source s in 64-bit words
   * - 0x100 + 0x80 N + 0x10 W
     - ``WP_CTRL[N][W]``
     - RW
     - 0
     - watchpoint W of core N, control (below)
   * - + 1, + 2
     - ``WP_LO[N][W]``
     - RW
     - 0
     - lower address bound, bits [31:0] and [47:32]
   * - + 3, + 4
     - ``WP_HI[N][W]``
     - RW
     - 0
     - upper address bound, bits [31:0] and [47:32]
   * - + 5, + 6
     - ``WP_DATA[N][W]``
     - RW
     - 0
     - data value, bits [31:0] and [63:32]
   * - + 7, + 8
     - ``WP_MASK[N][W]``
     - RW
     - 0
     - data mask, bits [31:0] and [63:32]

Watchpoints exist for W = 0 to ``WATCHPOINTS`` - 1; the registers of higher W
read 0.

``WP_CTRL`` bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [0]
     - enable
     - the comparator is on
   * - [1]
     - on_data
     - 0 compares the target of each valid branch slot; 1 compares the
       load/store address
   * - [2]
     - data_match
     - with on_data: also require (data AND mask) = (value AND mask)
   * - [4:3]
     - access
     - with on_data: 0 or 3 any access, 1 loads only, 2 stores only
   * - [5]
     - message
     - a hit sends a watchpoint message
   * - [7:6]
     - pt_action
     - 1 starts, 2 stops core N's program trace; 0 and 3 do nothing
   * - [9:8]
     - dt_action
     - 1 starts, 2 stops core N's data trace; 0 and 3 do nothing

A comparator hits in a bundle when it is enabled and, for branches, a valid
branch slot's target T has LO <= T <= HI, or, on data, the load/store slot is
valid, LO <= address <= HI, the access kind matches and the data matches when
asked. A watchpoint on data compares the full 64-bit data field, whatever the
access size.

The effective threshold of a source is THRESHOLD clamped to the range 8 to
128. A value below 8 acts as 8, because a source in drop mode needs room for
an overrun message, a time message and its longest message (5 words) below
the threshold to recover from a drop.

Trace sources
-------------

.. list-table::
   :header-rows: 1

   * - SRC
     - source
   * - 2N (0, 2, 4, 6)
     - program trace of core N, with core N's watchpoint messages
   * - 2N + 1 (1, 3, 5, 7)
     - data trace of core N
   * - 8
     - snoop read channels (AR, R)
   * - 9
     - snoop write channels (AW, W, B)

A source traces while its ``ENABLE`` bit is set. A core source with its
``START_MODE`` bit set traces only between a start watchpoint and a stop
watchpoint (see `Start and stop`_). Each source's messages reach the port in
the order of its events. Messages of different sources interleave by
priority, so a decoder orders them by their event times.

Messages
--------

A message is a string of bits, packed least significant bit first into 32-bit
words and padded with zeros to a whole word. The first word is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:26]
     - TCODE
   * - [25:22]
     - SRC
   * - [21:18]
     - LEN, the message length in 32-bit words, header included (2 to 5)
   * - [17:0]
     - TIME, bits [17:0] of the event time

The fields after the header are listed below from bit 32 upwards. A
variable-length field (U-ADDR, HIST) is preceded somewhere in the fixed part
by its length (ALEN, HLEN), so that a decoder can parse every message from its
bits alone. The word 0xFFFF_FFFF is never a header, because TCODE 63 is
reserved for the resynchronization sequence.

.. list-table::
   :header-rows: 1

   * - TCODE
     - message
     - SRC
     - fields after the header, in order (bits)
     - words
   * - 8
     - error (overrun)
     - any
     - TIMEHI (28), ECODE (4) = 1
     - 2
   * - 15
     - watchpoint
     - 2N
     - WPHIT (8), zero (24)
     - 2
   * - 27
     - resource full
     - 2N
     - RCODE (4), ICNT (16), HLEN (6), HIST (HLEN)
     - 2 or 3
   * - 28
     - indirect branch history
     - 2N
     - BTYPE (2), ICNT (16), ALEN (6), HLEN (6), U-ADDR (ALEN), HIST (HLEN)
     - 2 to 5
   * - 29
     - indirect branch history, synchronization
     - 2N
     - as TCODE 28, with ALEN = 48 and the full target in U-ADDR
     - 4 or 5
   * - 33
     - program correlation
     - 2N
     - EVCODE (4), ICNT (16), HLEN (6), HIST (HLEN)
     - 2 or 3
   * - 5, 6
     - data write, data read
     - 2N + 1
     - SIZE (2), ALEN (6), U-ADDR (ALEN), DATA (8 x 2^SIZE)
     - 2 to 5
   * - 13, 14
     - data write, data read, synchronization
     - 2N + 1
     - as 5 and 6, with ALEN = 48 and the full address
     - 3 to 5
   * - 56
     - bus address
     - 8, 9
     - ID (6), SEQ (4), WSEQ (8), BLEN (8), BSIZE (3), BURST (2), ALEN (6),
       U-ADDR (ALEN)
     - 3 or 4
   * - 57
     - bus address, synchronization
     - 8, 9
     - as 56, with ALEN = 48 and the full address
     - 4
   * - 58
     - bus data
     - 8, 9
     - ID (6), SEQ (8), BEAT (8), LAST (1), INFO (8), DATA (64)
     - 4
   * - 59
     - bus response
     - 9
     - ID (6), SEQ (4), RESP (2)
     - 2
   * - 60
     - time
     - any
     - TIMEHI (28), zero (4)
     - 2

The longest message is 5 words. The LEN field is what a decoder uses to find
the next header; it equals the number of bits rounded up to whole words.

Event time
~~~~~~~~~~

The time counter is 46 bits wide. It is cleared by the trace reset and counts
every ``trace_clk`` cycle after it. The event time of a bundle is the counter's
value in the cycle in which the bundle is at the core pins; that of a snoop
transfer is the counter's value in the cycle of the transfer at the snoop pins.
All sources use one counter, so two events n cycles apart carry times n apart.
The absolute value has a fixed offset of at most 8 cycles from the count of
cycles since ``trace_rst_n`` was seen high.

The header carries only TIME, the low 18 bits. Each source keeps the upper
bits [45:18] of the last full time that it wrote, and writes a time message
(TCODE 60, its TIMEHI field holding bits [45:18]) into its own FIFO ahead of
any message whose event time has other upper bits. A time message's header
holds the TIME of the message that it precedes. The first message after a
trace reset always gets one. An error message also carries the upper bits, of
the time at which it was written. A decoder therefore keeps the upper bits for
each source from that source's last time or error message, and the event time
of every other message is (upper bits x 2^18) + TIME.

Because the upper bits travel in each source's own stream, the time of a
message does not depend on how long it waited in its FIFO or how long
``tx_ready`` was held low. The only ambiguity is a source that stays silent for
a whole wrap of the counter, 2^46 cycles (about 15.6 hours).

Program trace (SRC 2N)
~~~~~~~~~~~~~~~~~~~~~~

The program trace encoder of core N keeps the last target address that it
sent, a branch history and an instruction count.

- A direct branch adds its instruction count to ICNT and appends one bit to
  the history: 1 for taken, 0 for not taken.
- An indirect branch or an exception sends an indirect branch history message
  (TCODE 28). BTYPE is the branch's type, ICNT counts the instructions since
  the previous program trace message up to and including this branch, HIST is
  the history of the direct branches since the previous message, and U-ADDR is
  the target XOR the last target, with its leading zeros dropped (ALEN is the
  position of its highest set bit plus one, 0 when the target equals the last
  one). The target becomes the last target, and ICNT and the history restart
  empty.
- The first branch of any type after tracing starts, and after a drop, sends a
  synchronization message (TCODE 29) instead: the full 48-bit target,
  BTYPE = its type, ICNT = its own instruction count, and the empty history.
  It does not append a history bit for a direct branch. Its target becomes the
  last target.
- The history holds at most 31 bits. A direct branch that finds 31 bits
  already held first sends a resource full message (TCODE 27, RCODE 1) with the
  31 bits and ICNT so far, and restarts both empty.
- A branch whose instruction count would take ICNT past 65535 first sends a
  resource full message with RCODE 0, the ICNT so far and the history, and
  restarts both empty.
- When tracing stops, by a stop watchpoint (EVCODE 0) or by clearing the
  ``ENABLE`` bit (EVCODE 1), the encoder sends a program correlation message
  (TCODE 33) with ICNT and the history, so that the traced window can be
  decoded up to its end. It is sent at every change from tracing to stopped.
  At a clearing of ``ENABLE`` the message carries the time of the first
  bundle that sees the new value.

HIST is the history with a stop bit: bit HLEN - 1 is a 1, and the bits below
it are the history bits, oldest highest, the most recent direct branch in bit
0. An empty history is HIST = 1 with HLEN = 1.

A watchpoint message (TCODE 15) is sent for every bundle in which at least one
comparator with its message bit set hits, even while the program trace is
stopped, as long as the source's ``ENABLE`` bit is set. WPHIT bit W is 1 if
comparator W hit; bits of comparators without the message bit are 0.

Within a bundle a source sends its messages in this order: watchpoint
message, slot 0's messages, slot 1's messages, program correlation.

Data trace (SRC 2N + 1)
~~~~~~~~~~~~~~~~~~~~~~~

Each load or store sends a data read (TCODE 6) or data write (TCODE 5)
message with SIZE, U-ADDR (the address XOR the last address sent, leading
zeros dropped) and DATA, the access's low 8 x 2^SIZE data bits. The first
access after tracing starts, and after a drop, sends the synchronization form
(TCODE 14 or 13) with the full address. The address becomes the last address.

Start and stop
~~~~~~~~~~~~~~

For a core source with its ``START_MODE`` bit set, tracing starts at a bundle
in which a comparator of its core with the matching start action hits, and
stops after a bundle in which one with the stop action hits. The starting
bundle is traced, and so is the stopping bundle. A bundle with both actions
is traced and leaves the source stopped. With ``START_MODE`` clear, start
actions are ignored, a stop watchpoint stops the source, and it traces again
only after its ``ENABLE`` bit is cleared and set again. Setting ``ENABLE``
(with ``START_MODE`` clear) starts tracing at the next bundle. A write of
``START_MODE`` leaves a source tracing or stopped as it is. The new value
applies to later start watchpoints and to the next setting of ``ENABLE``.

Snoop sources
~~~~~~~~~~~~~

Source 8 sends a bus address message for every AR transfer and a bus data
message for every R transfer; source 9 sends a bus address message for every
AW transfer, a bus data message for every W transfer and a bus response
message for every B transfer. In a cycle with several transfers the order is
AR before R, and AW, W, B.

Address messages compress the address against the last address message of
their source as above, and use the synchronization form (TCODE 57) first after
enable and after a drop. BLEN, BSIZE and BURST are the channel's ``len``,
``size`` and ``burst``. For a bus data message INFO is ``rresp`` in bits [1:0]
(upper bits 0) for R, and ``wstrb`` for W. LAST is ``rlast`` or ``wlast``. ID
is ``rid``; W has no ID and sends 0. For a bus response message RESP is
``bresp``.

Sequence numbers let a decoder pair every data and response message with its
address message, even after drops. They are counted over all transfers on the
channels, whether the source is enabled or not, and are cleared only by
``snoop_aresetn``, because the crossbar keeps running through a trace reset:

.. list-table::
   :header-rows: 1

   * - message
     - SEQ
     - WSEQ, BEAT
   * - AR address
     - AR transfers with this ID before this one, modulo 16
     - WSEQ = 0
   * - R data
     - SEQ of the AR burst that this beat belongs to (R transfers of one ID
       come in AR order), modulo 16
     - BEAT = beats of that burst before this one, modulo 256
   * - AW address
     - AW transfers with this ID before this one, modulo 16
     - WSEQ = AW transfers before this one, modulo 256
   * - W data
     - W bursts completed before this beat's burst (WLAST transfers), modulo
       256, which is the WSEQ of the burst's AW
     - BEAT as for R
   * - B response
     - B transfers with this ID before this one, modulo 16, which is the SEQ
       of the burst's AW
     - none

A decoder can pair unambiguously as long as no ID has more than 16 bursts
outstanding and no more than 256 write bursts are between address and data.

Time and error messages
~~~~~~~~~~~~~~~~~~~~~~~

The time message and the error message are described under `Event time`_. The
error message's header TIME and its TIMEHI field are the time at which it was
written into the FIFO.

Overrun and stall
-----------------

Every source writes its messages into its own FIFO of 128 words of 64 bits.
Each message starts on a word boundary, so it takes LEN / 2 words rounded up;
a time message written ahead of it takes one more. The fill level of a source
counts the words in its FIFO and the words of messages that it has started to
write. Words that the port has taken out of a FIFO are no longer counted: the
port's output stage holds up to three words of 64 bits from the FIFOs, so with
``tx_ready`` low the sources whose messages are being sent read up to three
words less, together, than they have written. Let T be the effective
threshold.

Drop mode (every source with its ``STALL_MODE`` bit clear, and both snoop
sources):

- A message (with its time message, if it needs one) is written if the fill
  level plus its words is at most T. Otherwise it is dropped whole, with its
  time message; no part of a message is ever written alone.
- A source also drops whole bundles or snoop transfers when the small queue in
  front of its encoder is full. Both kinds of loss are reported alike.

  The queue holds eight entries, each a bundle with events for the source or
  a cycle with snoop transfers. An encoder passes one field a cycle to the
  packer and loads a message only after the last field of the one before, so
  a message takes as many cycles as it has fields, at least two, and one more
  behind a time message. An overrun message takes one. A watchpoint or bus
  response message is one field. A data trace message is two, and three when
  its ALEN is above 24 (as in the synchronization form). A bus address or
  bus data message is two. A program trace message is two, except an
  indirect branch history message whose target differs from the last one,
  which is three. Bundles that hold only direct branches fold into the
  history at one a cycle. The packer writes one 64-bit word a cycle, so when
  a message's last field runs into a further word (as in every bus address
  and bus data message), a field that follows at once waits a cycle.

  From an empty queue, with room in the FIFO and no time message due, a
  source takes these runs of one event a cycle whole, and loses one event of
  a run one longer:

  .. list-table::
     :header-rows: 1

     * - source
       - events, one a cycle
       - fields per message
       - longest run
     * - 2N + 1
       - accesses with ALEN up to 24 (byte loads to one address)
       - 2
       - 14
     * - 2N + 1
       - as above, with data that runs into a further word (doublewords 8
         bytes apart)
       - 2
       - 12
     * - 2N + 1
       - accesses with ALEN above 24 (byte loads 16 MiB apart)
       - 3
       - 11
     * - 2N + 1
       - as above, with data that runs into a further word (doublewords 16
         MiB apart)
       - 3
       - 11
     * - 8, 9
       - a burst's address and its beats
       - 2
       - 11 beats (12 when the address is in synchronization form, first
         after enable and after a drop)
     * - 2N
       - indirect branches or exceptions, each to a new target, alone or
         with a direct branch in the other slot
       - 3
       - 11
     * - 2N
       - indirect branches to the last target
       - 2
       - 14
     * - 2N
       - direct branches alone
       - none (folded)
       - no limit

- After a drop, the source writes an overrun error message (TCODE 8, ECODE 1)
  as soon as the fill level plus 5 is at most T, even if no further event
  arrives. Messages before it are dropped. It stands exactly where messages
  were lost, and the next message written after it is in synchronization form
  (for the program trace, the next branch of any type sends TCODE 29; history
  and ICNT restart empty).
- The ``OVERRUN`` bit of the source is set at every drop.

Encoder state (last address, history, instruction count, time upper bits)
advances only with messages that are written, so a decoder never needs a
message it did not see.

Stall mode (core sources with their ``STALL_MODE`` bit set):

- A message waits until the FIFO has room for it; nothing is dropped.
- ``coreN_stall`` is the OR of the stall requests of core N's two sources.
  A source counts ahead: let n be the number of bundles counted for it
  whose messages are not yet all counted in its fill level (those in its
  queue, in the two pipeline stages in front of it, and the one that its
  encoder is working on), and W the most words that one bundle can add (15
  for a program trace source, 5 for a data trace source, overrun and time
  messages included). The source requests a stall while its fill level plus
  n x W is at least T, and while its queue and the two stages hold three or
  more such bundles.
- In the first stage, where the bundle has just been taken from the pins,
  a source counts the bundle only while its ``ENABLE`` bit is set. The data
  trace source 2N + 1 counts every bundle with a valid load or store. The
  program trace source 2N counts every bundle with a valid branch slot, and
  a bundle that holds only a load or store only while a watchpoint of core
  N is enabled with ``on_data`` set and with ``message`` set or a
  ``pt_action`` of 2 (stop). Only such a watchpoint can give the program
  trace an entry from a load or store; a start alone writes nothing until
  the next branch. The watchpoints compare the bundle in the same cycle,
  with the same ``WP_CTRL`` values, so a ``WP_CTRL`` write never makes a
  bundle write an entry that was not counted. From the second stage on, a
  source counts the entries that were written to its queue.
- Every bundle with events for a source is counted, with one exception
  below. Some bundles without events are counted too, which can only raise
  the stall earlier: a branch bundle while the program trace waits for its
  start watchpoint or stays stopped, and a load or store that such a
  watchpoint compares but does not hit, or hits with the trace already
  stopped. Release 1.1 counted every bundle with a valid load or store
  toward the program trace source as well.
- The exception is the bundle in the second stage when ``ENABLE`` is set.
  It was not counted in the first stage, but it can write an entry. If it
  is the crossing bundle, ``coreN_stall`` is high three cycles after it
  instead of two. The queue still has room for its entry, since ``ENABLE``
  cannot change again within the three cycles. The bundle whose arrival first meets either condition
  is the crossing bundle, and ``coreN_stall`` is high at the pin two cycles
  after it. Since n x W is at least what those bundles will write, the stall
  is high two cycles after any bundle at whose arrival the words of all the
  source's messages so far, less the words sent at the port and the three
  of the output stage, reach T.
- The queue holds eight bundles, so it has room for the three bundles that
  can still arrive after the crossing bundle (two cycles to the pin and
  K = 2) and for the entry that a clearing of ``ENABLE`` adds.
- A core that goes on presenting events after that overruns the queue; the
  source then drops, as in drop mode, with an overrun message. A stall-mode
  source never overwrites a message.

Output arbitration
------------------

The port sends one whole message at a time and chooses the next message while
the current one is being sent. It picks among the sources that hold a complete
message at the head of their FIFO, by the class of that message:

1. error messages,
2. watchpoint messages,
3. program trace messages (TCODE 27, 28, 29, 33),
4. data trace messages (TCODE 5, 6, 13, 14),
5. bus messages (TCODE 56 to 59).

A time message takes the class of its source's usual traffic (program trace
for 2N, data trace for 2N + 1, bus for 8 and 9). The source whose message is
being sent takes no part in the choice of the next one. Sources in one class
are served round robin, in SRC order after the last source served in that
class. A waiting source that has been passed over ``ARB_LIMIT`` times is
served next, ahead of every class. Several such sources are served round
robin, in SRC order after the last of them served. A source served because it
was passed over ``ARB_LIMIT`` times also becomes the last source served in its
class. After a trace reset every round robin starts at SRC 0. So no source
starves, whatever ``ARB_LIMIT`` is, and a stalled core's sources are always
drained.

Resynchronization
~~~~~~~~~~~~~~~~~

A trace reset can cut a message off at the port. After every trace reset the
port first sends the resynchronization sequence: five words of 0xFFFF_FFFF,
as many as the longest message has words. It then sends messages. Every run of
five words of real traffic contains a header, and no header is 0xFFFF_FFFF, so
the sequence never occurs in traffic. A decoder that sees five or more words of
0xFFFF_FFFF in a row takes the next other word as a header.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write while a source traces
     - takes effect between two bundles, as above; a message is encoded
       wholly with the old or wholly with the new setting
   * - clearing ``ENABLE`` of a tracing source
     - bundles already queued are still sent; the program trace ends with a
       program correlation message (EVCODE 1)
   * - both sources of a core requesting a stall
     - ``coreN_stall`` is their OR; it falls when neither requests
   * - stall request and drop in one source
     - cannot meet: a source is in one mode at a time. A mode change takes
       effect at the next message.
   * - start and stop watchpoints in one bundle
     - the bundle is traced, and the source is stopped after it
   * - read and write of one SRAM word in one cycle
     - never happens: a FIFO reads a word only after it has been written, and
       writes a word only after it has been read
   * - register access during a trace reset
     - waits, and is carried out after the reset
   * - register access during a register reset
     - abandoned; see `Register port (east edge)`_
   * - snoop burst dropped part-way
     - later beats that are written carry SEQ and BEAT, so they pair with
       their address message; the dropped beats are marked by an error
       message
   * - time counter wraps its upper bits while ``tx_ready`` is low
     - each source's own time message keeps its times exact
