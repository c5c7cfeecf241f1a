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
budgets, floorplan, size). Integration notes, with the hand-off views, are in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst).

## Releases

Each release is the commit below, signed off from a clean clone of it. The
repository carries no tags, so this table is the record.

| release | commit | sign-off run | record |
|---|---|---|---|
| 1.0 | 13479f3 | `make signoff`, then `signoff run signoff/gabbro_trc.toml --release`, both `SIGNOFF PASS` | [runs/signoff.rst](runs/signoff.rst) (Release 1.0), runs/signoff.csv as of 13479f3 |
| 1.1 | acee2a0 | `make signoff` on a clean clone of 71eea60, whose record acee2a0 commits, then `--release` on acee2a0: both `SIGNOFF PASS` (28 and 29 groups passed) | [runs/signoff.rst](runs/signoff.rst) (Release 1.1), [runs/signoff.csv](runs/signoff.csv), [runs/power_ir.rst](runs/power_ir.rst) |
| 1.2 | aa0e109 | `make signoff` on a clean clone of 0abb128, whose record aa0e109 commits: both configurations `SIGNOFF PASS` (28 and 29 groups passed); then `signoff run signoff/gabbro_trc_eco.toml --release` on a clean clone of aa0e109: `SIGNOFF PASS` (30 groups passed) | [runs/signoff.rst](runs/signoff.rst) (Release 1.2), [runs/stall_eco.rst](runs/stall_eco.rst), [runs/signoff.csv](runs/signoff.csv) |

## Status

Release 1.2 is commit aa0e109, and it is **signed off**. It changes one rule of the
stall request, as an ECO on release 1.1's routed database: a core's program
trace source counts a bundle that holds only a load or store only while a
watchpoint of that core on data can give it a message or a stop (the
interface document, Overrun and stall; the design review's Review of
release 1.1, row 1). The 1.1 RTL and flow stay as they are and `make layout`
still builds 1.1's database. The patch in `eco/` changes a copy of the RTL,
model and bench (`make stall-eco-source`), synthesis of that copy is what
sign-off proves the ECO against, and `flow/stall_eco.tcl` adds eight gates a
core to the routed layout (`make stall-eco`, 43 s in the working build,
against about 10.5 minutes for `make layout`), holding every other net's wiring while the
router runs, so that only the 88 nets of the change are rerouted. The
record is [runs/stall_eco.rst](runs/stall_eco.rst) and the sign-off lines
are in [runs/signoff.rst](runs/signoff.rst) (Release 1.2).

`make signoff` on a clean clone of 0abb128 beside the project built 1.1's
layout and the ECO layout and ended with `SIGNOFF PASS` on both
configurations (28 and 29 groups passed), every own check passing on both
layouts and the equivalence with release 1.0 proved; aa0e109 adds only the
`runs/signoff.csv` that it wrote. `signoff run signoff/gabbro_trc_eco.toml --release` on a clean clone of aa0e109, with that build folder, ended in `SIGNOFF PASS` (30 groups passed, its record group finding every figure within 2% of those of `make signoff`; 3,209 s). `make power-ir-eco`,
`make handoff-eco`, `make handoff-check-eco` and `make lef-pins-eco` ran in
the same clone, and so did `make handoff` on its rebuild of release 1.1's
layout: 28 of its 29 views equal those of 1.1's hand-off record byte for
byte ([runs/handoff.rst](runs/handoff.rst)); the GDS's checksum differs, and
the two GDS files were not compared shape by shape.
`make signoff` on acee2a0's own commit was not run again. Every figure of
the table below comes from that clone unless its row says otherwise. CI
(`.ci/run`) passed with an empty HOME on clean clones of 0abb128 in 667 s
and of e54887a, the release's records, in 754 s. Later commits change
documents alone, with the RTL of release 1.2: the interface document now
gives the event queue's depth and the encoders' cycles per message with the
longest runs taken whole (Overrun and stall), when a stalled core may
present events again, three rules of the output arbitration, the effect of a
`START_MODE` write and four message fields. CI passed with an empty HOME on
a clean clone of a1b61ea in 762 s. Commit 4a12a6a corrects two rows of that
table of longest runs (accesses with ALEN above 24, and a burst whose
address is in synchronization form) and the interface document's two links
to the register port's section; CI passed with an empty HOME on a clean
clone of 8a03345 in 717 s. Open: mutant 109 is caught only by a run that sets the time counter,
which the flattened copy of sign-off's mutant check does not have (the
verification plan, Mutant survivors); 1.1's one overflowed M3 gcell edge
stays in the frozen base; the over-counts that remain in the stall rule
are stated in the interface document (Overrun and stall).

| figure (release 1.2) | target | ECO layout | state |
|---|---|---|---|
| sign-off of the ECO configuration | `SIGNOFF PASS` | `SIGNOFF PASS` in `make signoff`, 29 passed, 5 not applicable; 3,176 s | met |
| `--release` on the ECO configuration | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed, 4 not applicable; record 23 of 23 items; 3,209 s | met |
| sign-off of release 1.1's configuration, same clone | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed, 6 not applicable; setup +24.03 ps, hold +4.41 ps | met |
| setup at SS, hold at FF, sign-off | at least +6.5 ps, not negative | +24.53 ps (1.1: +24.03), the ECO's own path +26.6 ps at core 0's stall flop (1.1: +62.6); hold +4.41 ps (1.1: +4.41) | met |
| idle, single core, sustained (`make power-ir-eco`, TT) | at most 3.0, 5.5, 31.6 mW | 2.305, 5.216, 31.482 mW | met |
| global routing overflow | no more than 1.1's one M3 edge | the incremental route stored no marker of its own; 1.1's edge stays | met |
| pins and outline (`make lef-pins-eco`) | equal to 1.1's | 0 differences in 1,414 pins and the size | met |
| cells added, removed, resized, moved | 32, 0, 0, 0 at most | 32, 0, 0, 0 | met |
| nets rerouted | at most 88 | 88, the change's own | met |
| DRC windows with an ECO cell or rerouted net | all drawn | 46 of 46, by the sign-off's draw and seeds 1, 5, 6, 8, 10, 13, 15 and 24, no judged violation | met |
| `stall+stall_count` | fails on 1.1, passes on the ECO | 15 errors on 1.1 (`make stall-eco-bench-on-base`), passes in the ECO's bench | met |
| equivalence of 1.1's netlist with the change | fails, only at the stall term | not equivalent at the four stall flops alone (tools/logs; run on the working build, with the same patch and RTL) | met |
| mutant survivors of 1.1 | each caught or explained | in `make signoff`, 19, 25 and 93 caught in both configurations and 109 the only survivor; `--release` counts the main bench alone and lists 19, 93 and 109 (96.7% and 90.0% caught), 19 and 93 being caught by the clock gate bench; 109 explained ([doc/verification.rst](doc/verification.rst), Mutant survivors) | met |

Release 1.1 is commit acee2a0, and it is **signed off**: `make signoff` on
a clean clone of 71eea60 ended in `SIGNOFF PASS` (28 groups passed) with
every own check passing, acee2a0 adds only the `runs/signoff.csv` that it
wrote, and `signoff run signoff/gabbro_trc.toml --release` on a clean clone
of acee2a0 ended in `SIGNOFF PASS` (29 groups passed, its record group
finding every figure equal to those of `make signoff`). The machine was
replaced between the two runs, so `make layout` rebuilt the layout in the
acee2a0 clone for the release run; `make power-ir`, `make handoff`, `make
handoff-check` and `make lef-pins` ran again on it and gave the same figures
and views, the GDS's checksum aside ([runs/handoff.rst](runs/handoff.rst)).
The four targets of release 1.1 are met on the release layout. The check that judges them
(`make setup-target` and the targets of the power ratio check) came in
27deb05, after the release commit, and was run on the release clone's
layout and `--release` report. CI (`.ci/run`) passed with an empty HOME on
clean clones of 27deb05 and d8c19fc ([runs/signoff.rst](runs/signoff.rst),
Continuous integration). Open: global routing leaves one M3 gcell
edge one track over its adjusted capacity (row below); the DRC deck has
drawn 329 of the die's 360 windows, in the release run and 15 further
seeds, with no judged violation, and 31 are unchecked; mutants 19, 25, 93
and 109 survived its sign-off, and the bench of this branch catches all but
109 ([doc/verification.rst](doc/verification.rst)).

Release 1.1 changes from 1.0, with the function unchanged:

- 41 unit clock gates at the roots of the event queues, encoders, message
  controls, packers, FIFO logic and the arbiter (the plan's Clock gating
  section, and its review in [doc/design_review.rst](doc/design_review.rst)).
  The free trace clock tree now reaches 139 gates and 151 flops instead of
  412 and 434 ([runs/power_groups.rst](runs/power_groups.rst)).
- The ECO stage trims the hold buffers on the core input ports after its
  repair rounds ([runs/hold_trim.rst](runs/hold_trim.rst)): 6,984 hold
  buffers instead of 11,249.
- The clock tree stage delays early free leaves to the mean, keeps capture
  gates within 10 ps late with one move up at most, puts one buffer ahead of
  the watchpoint gates and repairs setup to a 12 ps margin
  ([runs/unit_gates.rst](runs/unit_gates.rst)).
- The floorplan takes every signal pin's box from 1.0's floorplan
  (`flow/pins.tcl`, `make pin-boxes`); `make lef-pins` finds the 1.1 abstract's
  outline and 1,414 pins equal to 1.0's.
- The clock insertion delays moved (trace_clk 8.1 ps later at SS, reg_clk
  73.2 ps earlier): the integration notes give both releases' arrivals.
- `make equivalence-release` proves the synthesized netlist equal to 1.0's,
  register by register with clock gates as enables; CI and `make signoff`
  run it.

The four targets of release 1.1, measured on the release layout (power by
`make power-ir` at TT, as for 1.0):

| figure | 1.0 | 1.1 target | 1.1 | state |
|---|---|---|---|---|
| idle, standard cells | 4.365 mW | at most 3.0 mW | 2.304 mW (7.3% of full load) | met |
| single core, standard cells | 6.954 mW | at most 5.5 mW | 5.214 mW (16.6%) | met |
| sustained, standard cells | 31.595 mW | at most 31.6 mW | 31.479 mW | met, by 0.12 mW |
| setup slack at SS, sign-off | +6.48 ps | at least +6.5 ps | +24.03 ps (hold +4.41 ps at FF; 1.0: +7.20) | met |
| pins and outline | release 1.0's | unchanged | 0 differences in 1,414 pins and the size | met |

Every figure below is from the clean clone of the release 1.1 layout
(71eea60, whose record acee2a0 commits), with release 1.0's (13479f3) in
brackets where it differs. Figures that rest on the SRAM's typical-only
timing view (paths through the SRAMs) or on its Liberty power (the sign-off
power and IR figures) are estimates.

| target | specification | measured, 1.1 (1.0) | run | state |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed, 6 not applicable; pending list empty | `make signoff` | met |
| size | about 50,000 cells; `WATCHPOINTS` 2 to 6, nearest 50,000; planned size corrected to 81,124 cells at `WATCHPOINTS` = 2 | 80,293 cells (81,124), 80,127 of them logic, 29,522 registers; 98,426 placed cells (102,477) | synthesis in `make signoff`, sign-off `size`; `make size-budget` gives the table by unit in [doc/plan.rst](doc/plan.rst) | as planned, 1.6 times the first estimate |
| outline | die area 33,300 to 33,400 um2 (the RTL freeze's) | 144.45 x 231.12 um, 33,385.3 um2; utilization 52.2% at the floorplan (52.4%), 62.2% final (62.9%) | sign-off `goals`, own check | met |
| trace clock | 0.8 ns at SS, 24 ps uncertainty, 5% OCV, hold at FF, both modes | sign-off: setup +24.03 ps (+6.48) at SS, hold +4.41 ps (+7.20) at FF, 36 of 36 items; flow: setup +10.7 ps, hold +5.1 ps | sign-off `slack` | met |
| electrical | slew, capacitance, fanout, port buffers | 13 of 13 items pass | sign-off `electrical` | met |
| clock tree | clock slew at most 60 ps at TT; port registers within 40 ps of the mean | slew 39.8 ps (39.2) by sign-off, 44.9 ps (45.3) by the own check's worst edge; port registers within 23.5 ps (33.7) at SS, 18.6 (26.3) at TT, 16.9 (22.5) at FF | sign-off `clocks` 16 of 16, own port skew check | met |
| throughput | 40 Gb/s | 40.00 Gb/s, a word every cycle | bench `test=sustained`, sign-off | met |
| stall latency | within 6 cycles | 2 cycles after the crossing bundle | bench `test=stall`, sign-off | met |
| bench, coverage, mutants | every run passes; 90% of lines and branches; mutant bars | 16 of 16 bench items; 99.5% of lines, 99.0% of branches; 93.3% of mutants and 90.0% (95.0%) of control mutants caught | sign-off | met |
| gate simulation | every run from random and all-ones starts, on the synthesized and the final netlist | 24 of 24 items | sign-off `gatesim` | met |
| equivalence, RTL, structure, crossings, LVS, DRC, routing, placement, grid, macros, parasitics, corners, constraints, exceptions | sign-off | pass (LVS traces metal to the cells' pins; the SRAMs are black boxes); router and DRC violations 0 | sign-off | met |
| function against 1.0 | unchanged | the synthesized netlist equals 1.0's, register by register | `make equivalence-release` in `make signoff` | met |
| global routing | no overflow before detailed routing | one M3 gcell edge one track over the adjusted capacity, with free tracks (0 in 1.0); detailed routing ended with 0 violations | `make layout` in `make signoff` | not met as written: one edge |
| static IR drop | 3% at 1.25 times each workload, SRAMs at 2.5 mW active and 0.1 mW idle; sign-off at 2.4% | own check: VDD 1.36% (1.26%), VSS 1.59% (1.59%) at 1.25 times full load; sign-off: 0.88% (0.74%), 6.13 mV, with the SRAMs at their Liberty power | own check, `make power-ir` and sign-off `ir` | met |
| idle power | at most 15% of full load | 7.3% (13.8%), 2.304 of 31.479 mW | own check and `make power-ir` | met |
| partial-load power | at most 35% of full load | 16.6% (22.0%), 5.214 mW | own check and `make power-ir` | met |
| SLVT share | at most 25% | 5.9% (3.7%) of 98,426 cells | own check | met |
| scan shift, reset check | own checks | 16 of 16 chains shift, 29,522 flops; no unknown control output after reset | own checks | met |
| hand-off views | GDS, netlists, LEF abstract, Liberty at SS, TT and FF in both modes, SPEF, SDC | all built and read back ([runs/handoff.rst](runs/handoff.rst)) | `make handoff`, `make handoff-check`, `make lef-pins` in the release clone, on both machines | met |
| release | `--release` run | `SIGNOFF PASS`, 29 passed, 5 not applicable; its record group finds every figure within 2% of (equal to) those of `make signoff` | `signoff run --release` on a clean clone of acee2a0, on the layout that `make layout` rebuilt there (runs/signoff.rst, Release run) | met |

The sign-off's DRC draws 72 of the die's 360 windows a run; further seeds on
the release layout (seeds 1 to 15) brought the windows checked to 329 of 360, with no
judged violation ([runs/signoff.rst](runs/signoff.rst), DRC on further windows).
Power and IR drop of the three workloads, before and after, with the voltage
maps, are in [runs/power_ir.rst](runs/power_ir.rst). Known weaknesses of the
design are listed at the end of [doc/plan.rst](doc/plan.rst), and the gaps
of the bench, with the surviving mutants, in
[doc/verification.rst](doc/verification.rst).

Release 1.0 is commit 13479f3, and it is **signed off**: in a clean clone of
that commit `make signoff` and then `signoff run signoff/gabbro_trc.toml
--release` ended in `SIGNOFF PASS` (28 and 29 groups passed), with every own
check passing and CI green. Its lines and figures are in
[runs/signoff.rst](runs/signoff.rst) (Release 1.0) and the closure that led
to them in [runs/closure.rst](runs/closure.rst). Its commit is unchanged, so
a clean clone of 13479f3 runs its own `make signoff` as before; that whole
rebuild was not repeated for 1.1, but `make equivalence-release`, in CI and
`make signoff`, synthesizes 13479f3's RTL again each time and gets 1.0's
netlist (81,124 cells), and on the machine that ran 1.1's `--release`, `make
layout` and the functional slow views of a clean clone of 13479f3 gave the
netlist, abstract and Liberty of 1.0's hand-off record, byte for byte
([runs/handoff.rst](runs/handoff.rst)).

### Changes after the RTL freeze

The RTL was frozen at e5df6db. Four RTL changes came after it, each naming
its reason in its commit and in the closure review of
[doc/design_review.rst](doc/design_review.rst): the program trace encoder
folds both direct branches of a bundle in one cycle (bench `pt_loop`), the
register port's trace reset handshake holds through two resets close
together (bench `trace_reset_pair`, two commits), and each SRAM's clock runs
behind a gate opened by its enables (idle power). The outline stayed that of
the freeze: a core of 142.29 x 228.15 um and a die of 144.45 um wide by
231.12 um high. Release 1.1 adds the unit clock gates to the RTL of the
queues, encoders, message controls, packers, FIFOs and the arbiter, with no
change of function ([runs/unit_gates.rst](runs/unit_gates.rst)).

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
of the placed netlist with the RTL and of the synthesized netlist with
release 1.0's, the early sign-off of the placed layout and the cases of the
project's small scripts. `.ci/run` installs what it needs and calls it. `make own-checks` runs
the project's own checks (scan shift, four-state reset, Vt share, port skew,
power ratios with release 1.1's power targets, IR drop); `make signoff`
builds the layout, runs the whole sign-off with `--record`, holds its setup
slack to release 1.1's target (`make setup-target`) and then runs the own
checks and `make equivalence-release`. `make handoff` writes the
hand-off views of the final layout and `make handoff-check` reads them back
([runs/handoff.rst](runs/handoff.rst)); `make power-ir` reports power and IR
drop of the three workloads on the final layout
([runs/power_ir.rst](runs/power_ir.rst)). `make lef-pins LEF_BEFORE=<abstract>` compares
the hand-off abstract's outline and pins with an earlier release's, `make
power-groups` splits the cell power by clock group, `make port-slack` reads
the core-port endpoints' slack from a sign-off run, and `make drc-windows
DRC_RUNS=<folders>` counts the DRC windows that sign-off runs with `--only
drc --seed N` drew (with `DRC_NEED=<file>`, it fails while a listed window is
undrawn).

The stall count ECO of release 1.2 has targets of its own: `make
stall-eco-source` applies the patch in `eco/` to a copy of the RTL, model,
bench and design description, `make stall-eco-synth` synthesizes the copy,
`make stall-eco` edits 1.1's final database into the ECO layout
(`flow/stall_eco.tcl`), `make stall-eco-sim TEST=<runs>` and `make
stall-eco-probe` run the patched bench, and `make stall-eco-bench-on-base`
and `make stall-eco-against-base` run the new bench and the equivalence
against release 1.1 for the record. `make power-ir-eco`, `make handoff-eco`,
`make handoff-check-eco`, `make lef-pins-eco`, `make stall-eco-windows` and
`make picture-eco` do for the ECO layout what their namesakes do for 1.1's.
`make signoff` runs both sign-off configurations and the own checks on both
layouts; CI runs the ECO configuration's lock, design and bench groups on
the patched copy and the stall probe bench (667 s for the whole of CI on a
clean clone of 0abb128, runs/stall_eco.rst).
