# Gabbro-TRC

Gabbro-TRC is the real-time trace unit of an automotive zonal controller. It
takes a 240-bit retired-event bundle per cycle from each of four cores and
watches two AXI4 snoop channels, encodes the events into IEEE-ISTO 5001
class 3 messages in ten trace sources, queues them in ten 128x64 SRAM FIFOs
and sends them to a 40 Gb/s trace PHY, one 32-bit word per cycle. It is a
flat ASAP7 block at 1.25 GHz with one sign-off level, `gabbro_trc`.

![routed layout](runs/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, registers
and message formats) and [doc/plan.rst](doc/plan.rst) (units, clocking,
budgets, floorplan). Integration notes are in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. The whole sign-off run and the own checks
on the layout of 060a90d (recorded in [runs/signoff.rst](runs/signoff.rst))
ended with the items below open; every open item stands in
[signoff/pending](signoff/pending). Figures name their run (rows of
[runs/runs.csv](runs/runs.csv)) and the commit that the run was built from.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| size | about 50,000 cells; `WATCHPOINTS` 2 to 6, nearest 50,000; planned size corrected to 80,636 cells at `WATCHPOINTS` = 2 | 80,636 cells, 80,428 of them logic, 29,517 registers; 16,871.8 um2 with the ten SRAMs at 2,751.9 um2 of Liberty area | synthesis of this commit's RTL; `make size-budget` gives the table by unit in [doc/plan.rst](doc/plan.rst) | measured size against the corrected plan: as planned, 1.6 times the first estimate |
| trace clock, placed | 0.8 ns at SS, 24 ps uncertainty, 5% OCV | WNS +21.8 ps, TNS 0 | `final_placed`, 060a90d | met |
| trace clock, routed | as above, hold met at FF | flow: setup +18.7 ps at SS, hold +6.8 ps at FF, router violations 0; sign-off: 36 of 36 slack items pass in both modes at every corner, setup +20.8 ps, hold +6.6 ps | `final_eco`, 060a90d; sign-off `slack` rerun with the pending list of cb46b26 | met |
| electrical | slew, capacitance, fanout, port buffers | 13 of 13 items pass | sign-off `electrical` rerun with the pending list of cb46b26, layout of 060a90d | met |
| throughput | 40 Gb/s | 40.00 Gb/s, a word every cycle | bench `test=sustained`, sign-off at 060a90d | met |
| stall latency | within 6 cycles | 2 cycles after the crossing bundle | bench `test=stall`, sign-off at 060a90d | met |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 caught | 11 of 11 runs; 99.7% of lines, 99.3% of branches; 28 of 30 and 19 of 20 | sign-off, 060a90d | met |
| gate simulation | every run from random and all-ones starts, on the synthesized and the final netlist | 22 of 22 items pass with the bench of cb46b26 (at 060a90d the bench judged the first cycles after power-up and every run failed) | sign-off `gatesim`, layout of 060a90d, bench of cb46b26 | met |
| equivalence, RTL, structure, crossings, LVS, DRC, routing, placement, grid, macros, parasitics, corners, power | sign-off | pass (LVS traces metal to the cells' pins; the SRAMs are black boxes) | sign-off, 060a90d | met |
| static IR drop | 3% at 1.25 times full load, SRAMs at 2.5 mW | own check: VDD 1.25%, VSS 1.55%; sign-off: 3.13% and 3.80% against 2.4%, with each SRAM at its Liberty power plus the locked 2.5 mW | own check and sign-off `ir`, 060a90d | met by the own check; sign-off **open** (tool row) |
| idle power | at most 15% of full load | 14.7% (3.995 of 27.156 mW) | own check, 060a90d | met, with little margin |
| partial-load power | at most 35% of full load | 22.9% | own check, 060a90d | met |
| SLVT share | at most 25% | 5.3% of 99,832 cells | own check, 060a90d | met |
| port-register skew, scan shift, reset check | own checks | all pass at every corner; 16 of 16 chains | own checks, 060a90d | met |
| clock tree | port registers within 40 ps of the mean; clock slew at most 60 ps at TT | port skew 24.5 ps at SS, 15.0 at TT, 12.1 at FF; slew 74.1 ps at 21 of 29,502 clock pins, the flops behind one core-port capture gate | sign-off `clocks`, 060a90d | **open** (slew) |
| constraints, exceptions | sign-off | pass | sign-off `sdc`, `constrained`, `exceptions`, 060a90d | met |

Closed: the specification and review table, the RTL (frozen, below), the
self-checking bench with every run passing, coverage and the mutant bars
met, constraints for both modes, the scripted flow from synthesis to GDS with
a timing ECO stage and hand-off views (`make handoff`: Liberty of both modes
and SPEF for each corner, each model in a session of its own, with the LEF,
both netlists, GDS and both modes' SDC, read back by `make handoff-check`),
the project's own checks, and CI. Open: the clock slew at
the flops of one capture gate, the sign-off IR drop (which counts the SRAMs
at their Liberty power, see the pending list), and idle power's thin
margin.

The size is measured against the corrected plan. Synthesis of this commit's
RTL at `WATCHPOINTS` = 2, the fewest comparators allowed, gives 80,636 cells
(80,428 logic cells, 29,517 registers), and the plan's size budget now takes
these figures by unit in place of the first estimate of about 50,000 cells.
Half of the registers are in the ten event queues (eight entries of 163 to
230 bits, a depth that the stall reserve sets). The register map's
watchpoint registers and the packers come next.

### RTL freeze

The RTL is frozen at e5df6db. Its synthesis (at 060a90d, with the settings
of tools/) gives 80,307 cells, 80,093 of them logic, and 16,822.5 um2 of
cell area: 14,070.6 um2 of standard cells and 2,751.9 um2 for the ten SRAMs
by their Liberty area. At 52% starting utilization and 1.6:1 with
the long edge west, the floorplan makes a core of 142.29 x 228.15 um and a
die of 144.45 um wide by 231.12 um high, 33,385 um2. From here on an RTL
change names in its commit the report, review finding or failing test that
calls for it.

## Tools

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` signs the design off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, OpenROAD and KLayout.
Synthesis, the router, the simulator and the equivalence checker are named,
with their versions and the step each runs, in [tools/](tools/README.rst).

## Test

```
make ci
```

runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through detailed placement with its floorplan and scan check, the equivalence
of the placed netlist with the RTL, and the early sign-off of the placed
layout. `.ci/run` installs what it needs and calls it. `make own-checks` runs
the project's own checks (scan shift, four-state reset, Vt share, port skew,
power ratios, IR drop); `make signoff` runs the whole sign-off. `make power-ir`
reports power and IR drop of the three workloads on the final layout for the
hand-off ([runs/power_ir.rst](runs/power_ir.rst)).
