Hold trim on the core input ports
=================================

Each of the four core ports of Gabbro-TRC feeds its capture flops through a
port buffer, an AND2 and one to three hold buffers. The port budget gives
these paths 0 ps of input delay for hold and 520 ps for setup, so at SS
they were the tightest paths in the design while at FF they kept far more
hold slack than the 4 ps margin asks for. This record covers the ECO step
that takes that surplus back.

Runs
----

``release_13479f3`` is the release 1.0 build, with the sign-off of the
release run. ``hold_trim_d536ed9`` is ``make eco`` and ``make layout`` on
commit d536ed9 in a copy of that build. The changed settings made the flow
run again from the floorplan, and the routed DEF came out identical to the
release one, so both runs start from the same routed layout. A second
``make eco`` on the committed script gave the same ECO database and DEF bit
for bit, so ``make layout`` found the final views current. Its sign-off figures come from ``signoff run --only slack`` on that
layout. The endpoint figures are read from sign-off's own per-endpoint
slacks (``sta.tsv`` of each mode and corner), 992 endpoints in all (960
flops and 32 capture clock gate enables).

Cause
-----

Most of the surplus comes from the ECO round. On the routed layout, before
the ECO, the core-port endpoints had 12.3 ps of hold at FF on average by
our extraction, with 1,093 hold buffers on their paths and 12 endpoints
below the 4 ps margin. The ECO round was called for those 13 misses
(12 of them core-port endpoints) and then padded far more than the misses:

::

  [INFO RSZ-0046] Found 13 endpoints with hold violations.
      final |     135 |    2006 |            0 |    +0.6% |   6.462 |   0.000 | ...
  [INFO RSZ-0032] Inserted 2006 hold buffers.

The router's hold repair keeps some slack in hand at endpoints that
already meet the margin. After the round the core-port paths carried 1,626
hold buffers, their mean hold by our extraction rose from 12.3 to 19.4 ps,
and their worst setup at SS fell from 35.9 to 10.3 ps. Sign-off read 23.3 ps
of hold on average and +6.5 ps of setup at
``g_core[3].u_capture.access_part1[22]``, behind an HB4xp67 and an HB1xp67.

The delay cells also trade hold badly for setup. On that path of
``release_13479f3``, at the same loads, the delay ratio of SS to FF is 2.5 for HB1xp67 and 3.0 for HB4xp67 in
RVT, and 2.3 to 2.6 in LVT:

.. list-table::
   :header-rows: 1

   * - cell
     - FF (ps)
     - SS (ps)
   * - HB4xp67 RVT
     - 40.4
     - 119.4
   * - HB4xp67 LVT
     - 33.8
     - 89.3
   * - HB3xp67 RVT
     - 32.2
     - 92.7
   * - HB3xp67 LVT
     - 26.9
     - 70.0
   * - HB2xp67 RVT
     - 24.4
     - 67.7
   * - HB2xp67 LVT
     - 20.5
     - 52.1
   * - HB1xp67 RVT
     - 17.6
     - 44.5
   * - HB1xp67 LVT
     - 14.7
     - 34.5

Fix
---

The ECO stage now ends with a hold trim, after the repair rounds, because a
trim ahead of them was undone by the next round. A first try, not
committed, put it there, and the round sized most of the LVT cells back
and added 668 hold buffers to these paths again, so their setup came out
1.3 ps worse on average than with no trim at all. For every
endpoint behind ``HOLD_TRIM_PORTS``, each hold buffer that feeds only that
endpoint is tried in every cell of ``HOLD_TRIM_CELLS`` of the same area or
smaller, and taken out on an estimate of its delay on each edge. The change
with the most setup gain is kept if the endpoint still has
``HOLD_TRIM_MARGIN`` (8 ps) of hold over every scene, the driver ahead of
the buffer loses no setup and the gain is at least 1 ps. That repeats until
no change qualifies. The margin is ``HOLD_MARGIN`` plus the 3.4 ps by which
our extraction once read hold better than sign-off, rounded up. On these
paths our extraction reads hold 1.1 to 5.3 ps below sign-off. Changed nets
are routed again as in the repair rounds, which now compare each net's pins
by name, since a net left by a removed buffer keeps its pin count. If the
trim left a miss, the repair rounds would run again. Endpoints, buffers and
cells are taken in sorted order and the thread count is fixed, so the step
is deterministic.

LVT costs nothing that matters here. An HB cell in LVT leaks about 200 pW
at TT against 20 pW in RVT, so the 688 LVT hold buffers add about 0.1 uW.
The vt-share limit concerns SLVT only.

Results
-------

The trim sized 980 hold buffers down and took 135 out, on 848 of the 992
endpoints. The design has 11,114 hold buffers against 11,249, and the ECO
stage reports 20,554 um2 of cells against 20,569.

::

  eco: hold trim sized 980 hold buffers down and took 135 out
  eco: 1712 nets to route again
  eco: 0 routing violations left
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  hold trim: func_slow  setup    13.8 tns       0.0  hold    18.7 tns       0.0
  hold trim: func_fast  setup   140.6 tns       0.0  hold     6.0 tns       0.0
  eco: 0 scenes or pins to mend after the trim
  PASS  slack        36 of 36 items passed, 755 s

Hold at FF of the core-port endpoints by sign-off. Func and shift agree
exactly in both runs.

.. list-table::
   :header-rows: 1

   * - hold at FF (ps)
     - ``release_13479f3``
     - ``hold_trim_d536ed9``
   * - 5 to 10
     - 2
     - 22
   * - 10 to 15
     - 37
     - 835
   * - 15 to 20
     - 182
     - 100
   * - 20 to 25
     - 454
     - 7
   * - 25 to 30
     - 259
     - 12
   * - 30 to 35
     - 48
     - 8
   * - 35 to 40
     - 10
     - 8
   * - min / mean / max
     - 9.2 / 23.3 / 39.0
     - 8.2 / 13.3 / 37.5

Setup at SS of the same endpoints by sign-off, func mode. The shift mode
has over 5.7 ns on each.

.. list-table::
   :header-rows: 1

   * - setup at SS (ps)
     - ``release_13479f3``
     - ``hold_trim_d536ed9``
   * - 5 to 10
     - 19
     - 0
   * - 10 to 15
     - 116
     - 0
   * - 15 to 20
     - 197
     - 0
   * - 20 to 25
     - 120
     - 0
   * - 25 to 30
     - 56
     - 3
   * - 30 to 35
     - 72
     - 14
   * - 35 to 40
     - 73
     - 33
   * - 40 to 45
     - 132
     - 94
   * - 45 to 50
     - 129
     - 164
   * - 50 to 55
     - 51
     - 160
   * - 55 to 60
     - 23
     - 126
   * - 60 to 65
     - 4
     - 133
   * - 65 to 70
     - 0
     - 156
   * - 70 to 75
     - 0
     - 92
   * - 75 to 80
     - 0
     - 17
   * - min / mean / max
     - 6.5 / 30.6 / 61.6
     - 27.9 / 56.5 / 78.9

Hold buffers on these paths, by the flow's trace of each endpoint's fan-in:

.. list-table::
   :header-rows: 1

   * - cell
     - ``release_13479f3``
     - ``hold_trim_d536ed9``
   * - HB4xp67 RVT / LVT
     - 174 / 0
     - 70 / 67
   * - HB3xp67 RVT / LVT
     - 594 / 0
     - 112 / 190
   * - HB2xp67 RVT / LVT
     - 181 / 0
     - 291 / 144
   * - HB1xp67 RVT / LVT / SLVT
     - 632 / 0 / 2
     - 314 / 287 / 2
   * - BUFx2 RVT
     - 43
     - 14
   * - total
     - 1,626
     - 1,491

Worst slack of the whole design in ps. The flow's figures are those of the
ECO stage, by our extraction.

.. list-table::
   :header-rows: 1

   * - check
     - ``release_13479f3``
     - ``hold_trim_d536ed9``
   * - sign-off setup, func SS
     - 6.5
     - 27.1
   * - sign-off setup, shift SS
     - 68.9
     - 83.9
   * - sign-off hold, func and shift FF
     - 7.2
     - 7.2
   * - flow setup, func_slow / shift_slow
     - 10.3 / 59.1
     - 13.8 / 72.6
   * - flow hold, func_fast / shift_fast
     - 6.0 / 6.0
     - 6.0 / 6.0

The worst setup is now at ``g_core[0].g_wp[0].u_watchpoint.dt_stop`` from
the register map, and the worst hold stays on a scan input of a packer, so
neither is on a core-port path.

Two effects of rerouting are worth noting. On the endpoints that were
changed, hold after routing differed from the trim's prediction by -2.8 to
+4.5 ps, so 62 of them read between 6.1 and 8 ps by our extraction. Sign-off
reads every one at 8.2 ps or more. And 37 endpoints that were not changed
lost up to 1.5 ps of setup to the new wires around them, all of them with
more than 45 ps left. No changed endpoint lost setup.

The ECO stage took 1 min 45 s and 3 min 12 s in two runs on the same inputs,
against about 1 min in the release run. ``make layout`` took 37 s.

Not checked
-----------

Only the slack group of sign-off ran, so electrical limits, DRC, LVS,
antennas and the record were not judged by sign-off on this layout. The
flow's own electrical report lists no violator and its antenna check found
none. Power was not measured, because ``make power-ir`` was not run, so
the saving rests on the 135 cells taken out and the smaller cells. The
equivalence check, the scan shift check and the hand-off views were not
run again. The hold buffers of other endpoints, most of the 2,006 that the
ECO round added, were left as they are.

Release 1.1 candidate
---------------------

The trim runs in the ECO stage of every layout since. On the release 1.1
candidate (the layout of 4b23c47, unit clock gates, pins at 1.0's places) it
sized 949 hold buffers down and took 262 out. ``make port-slack`` read the
core-port endpoints from ``signoff run --only slack,electrical`` on that
layout (both groups passed, setup +24.0 ps at SS and hold +4.4 ps at FF over
the whole design). The same script on the release 1.0 sign-off gives the
first column. Func and shift read the same hold. The release 1.1 layout is
byte for byte this candidate's, and ``make port-slack`` on the timing of its
``make signoff`` run gave the same figures.

.. list-table::
   :header-rows: 1

   * - core-port endpoints (992)
     - release 1.0 (13479f3)
     - 1.1 candidate (4b23c47)
   * - FF hold, min / mean / max
     - 9.2 / 23.3 / 39.0 ps
     - 9.7 / 14.2 / 47.0 ps
   * - FF hold, 10 to 20 ps
     - 219
     - 954
   * - TT hold, min / mean / max
     - 23.3 / 38.4 / 52.2 ps
     - 13.9 / 23.1 / 62.9 ps
   * - SS setup (func), min / mean / max
     - 6.5 / 30.6 / 61.6 ps
     - 34.2 / 60.9 / 90.7 ps
