Idle power trials at the clock tree stage
=========================================

Each trial took the design through synthesis, placement and the clock tree
stage (``make cts``) and then ran the power check on that database
(``make power-idle power-sustained CHECK_DB=build/cts/gabbro_trc.odb``),
with wires estimated from placement and propagated clocks. Figures are
standard-cell power at TT over each bench run's window. The rows are in
``runs.csv`` under the names below.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - idle mW
     - sustained mW
     - idle share
     - free trace clock tree
   * - ``gating_base``
     - as at a31e989
     - 8.631
     - 34.841
     - 24.8%
     - 349 buffers, 5.77 mW in both runs; 1,878 inferred gates
   * - ``gating_max64``
     - synthesis bounds a gate at 64 registers (f46f307)
     - 5.976
     - 31.833
     - 18.8%
     - 739 inferred gates
   * - ``gating_coarse``
     - one gate in front of the configuration registers and of each snoop
       counter table (e5df6db)
     - 4.373
     - 31.013
     - 14.1%
     - 284 buffers in 8 levels
   * - ``gating_queue``
     - also one gate in front of each event queue (tried, not committed)
     - 4.867
     - 32.222
     - 15.1%
     - 455 buffers in 10 levels

In the base run the clock buffers of the ungated tree were 6.19 mW of the
8.63 mW of idle power; the ungated flops and clock gates on that tree, and
the time counter, made most of the rest. Gated branches drew 0.005 mW idle
against 2.1 mW in the sustained run, so the gates themselves work; the cost
is the tree that reaches them. Widening the sink clusters of the tree from
20 to 40 and 60 um on ``gating_coarse`` gave 4.510 and 5.035 mW idle, more
buffers rather than fewer (rows ``gating_d40`` and ``gating_d60``), and was
not kept.

Two settings of the tree builder were tried on the placement of 6fde5ad
(rows ``cts_base``, ``cts_max_skew20`` and ``cts_no_insertion``). A skew
bound of 20 ps cut the free tree's buffers that drive a single pin from 123
to 44, but it took 2,482 hold buffers, missed the hold margin and raised the
sustained power by 2 mW, so the lower ratio (13.8% against 15.1%) came from
the larger denominator. Ignoring the insertion delay behind gates left 178 ps
of skew and raised idle power. Neither was kept.
