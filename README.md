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
| 1.0 | 13479f3 | `make signoff`, then `signoff run signoff/gabbro_trc.toml --release`, both `SIGNOFF PASS` | [runs/signoff.rst](runs/signoff.rst), [runs/signoff.csv](runs/signoff.csv) |
| 1.1 | not released yet | candidate layout of 4b23c47 (unit clock gates), not yet signed off from a clean clone | [runs/unit_gates.rst](runs/unit_gates.rst), [runs/power_groups.rst](runs/power_groups.rst) |

## Status

Release 1.1 lowers standby power with a clock gate at the root of each
event queue, encoder, packer, FIFO and the arbiter (41 unit gates, the plan's
Clock gating section), trims the hold buffers on the core input ports in the
ECO stage ([runs/hold_trim.rst](runs/hold_trim.rst)), and keeps every pin of
release 1.0. Its candidate is the layout of 4b23c47, built in a work tree
with that commit's flow; it is **not signed off yet**. The function is that of
1.0: the locked bench passes every run on the new RTL, and the synthesized
netlist is proved equal to 1.0's netlist register by register with clock
gates read as enables (`make equivalence-release`, run by CI and `make
signoff`). Figures of the candidate, from the project's own checks on its
final layout ([runs/unit_gates.rst](runs/unit_gates.rst)):

| figure | 1.0 | 1.1 target | 1.1 candidate (4b23c47) | state |
|---|---|---|---|---|
| idle, standard cells | 4.365 mW | at most 3.0 mW | 2.304 mW (7.3% of full load) | met by the own check, to be confirmed by the release run |
| single core, standard cells | 6.954 mW | at most 5.5 mW | 5.214 mW (16.6%) | met by the own check, to be confirmed |
| sustained, standard cells | 31.595 mW | at most 31.6 mW | 31.480 mW | met by the own check, by 0.12 mW; to be confirmed |
| setup slack at SS, sign-off | +6.48 ps | at least +6.5 ps | +24.0 ps (hold +4.4 ps at FF) by `signoff run --only slack,electrical` on the candidate layout, both groups passing; flow +10.7 ps | met by the sign-off subset, to be confirmed by the release run |
| pins and outline | release 1.0's | unchanged | every signal pin takes 1.0's box in the floorplan; the LEF comparison runs on the release's hand-off | open until the release's `make handoff` |

Every other own check passes on the candidate: port registers within 23.5
ps of the mean at SS, clock slew 44.9 ps at TT, SLVT 5.9%, scan shift, the
four-state reset check and IR drop. The whole sign-off ran on a clean clone
of the unit gate merge f70ae4a, whose io placer had moved 1,306 pins:
it passed every sign-off group that had ended when this work was landed
(lock, size, design, placement, structure, bench, grid, macros, coverage,
crossings, equiv, rtl, lvs, parasitics, slack, corners, drc, mutants, power,
gatesim, routing and ir), and failed electrical on three pins of the
scan_mode cone, which 2288d4e fixed; the timing audits behind clocks and the
constraint checks had not ended ([runs/signoff.rst](runs/signoff.rst)). Open for release 1.1: `make signoff` and `--release` on a clean
clone of the release commit, `make power-ir`, `make handoff`, `make
handoff-check` and `make lef-pins` against 1.0's abstract, and further DRC
seeds on that layout.

Release 1.0 is commit 13479f3, and it is **signed off**. In
a clean clone of that commit, `make signoff` ended in `SIGNOFF PASS` for
`gabbro_trc` (28 groups passed, 6 not applicable) with every own check
passing on the same layout, and `signoff run signoff/gabbro_trc.toml
--release` then ended in `SIGNOFF PASS` (29 groups passed, 5 not
applicable; its record check found every main figure within 2% of
runs/signoff.csv). The pending list is empty. CI (`.ci/run`) passed on a
clean clone of 13479f3 with an empty HOME. Both runs' lines are in [runs/signoff.rst](runs/signoff.rst), the figures in
[runs/signoff.csv](runs/signoff.csv), and the closure that led to them in
[runs/closure.rst](runs/closure.rst). The RTL, constraints and flow of
13479f3 are those of 6df078f, whose clean clone was signed off first with
the same netlist, layout and figures. Every figure below is from the clean
clone of 13479f3 (release 1.0).

Figures that rest on the SRAM's typical-only timing view (paths through the
SRAMs) or on its Liberty power (the sign-off power and IR figures) are
estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed, 6 not applicable; pending list empty | `make signoff`, clean clone of 1.0 (13479f3) | met |
| size | about 50,000 cells; `WATCHPOINTS` 2 to 6, nearest 50,000; planned size corrected to 81,124 cells at `WATCHPOINTS` = 2 | 81,124 cells, 80,847 of them logic, 29,522 registers; 16,916.0 um2 with the ten SRAMs at 2,751.9 um2 of Liberty area | synthesis in `make signoff`, 1.0; `make size-budget` gives the table by unit in [doc/plan.rst](doc/plan.rst) | measured size against the corrected plan: as planned, 1.6 times the first estimate |
| outline | die area 33,300 to 33,400 um2 (the RTL freeze's) | 144.45 x 231.12 um, 33,385.3 um2; utilization 52.4% at the floorplan, 62.9% final | sign-off `goals`, own check, 1.0 | met |
| trace clock | 0.8 ns at SS, 24 ps uncertainty, 5% OCV, hold at FF, both modes | sign-off: setup +6.48 ps (func, SS), hold +7.20 ps (FF), 36 of 36 items; flow: setup +10.3 ps, hold +6.0 ps | sign-off `slack`, 1.0 | met |
| electrical | slew, capacitance, fanout, port buffers | 13 of 13 items pass | sign-off `electrical`, 1.0 | met |
| clock tree | clock slew at most 60 ps at TT; port registers within 40 ps of the mean | slew 39.2 ps (sign-off), 45.3 ps (own check, worst edge); port registers within 33.7 ps at SS, 26.3 at TT, 22.5 at FF | sign-off `clocks` 16 of 16, own port skew check, 1.0 | met |
| throughput | 40 Gb/s | 40.00 Gb/s, a word every cycle | bench `test=sustained`, sign-off, 1.0 | met |
| stall latency | within 6 cycles | 2 cycles after the crossing bundle | bench `test=stall`, sign-off, 1.0 | met |
| bench, coverage, mutants | every run passes; 90% of lines and branches; mutant bars | 16 of 16 bench items; 99.5% of lines, 99.0% of branches; 93.3% of mutants and 95.0% of control mutants caught | sign-off, 1.0 | met |
| gate simulation | every run from random and all-ones starts, on the synthesized and the final netlist | 24 of 24 items | sign-off `gatesim`, 1.0 | met |
| equivalence, RTL, structure, crossings, LVS, DRC, routing, placement, grid, macros, parasitics, corners, constraints, exceptions | sign-off | pass (LVS traces metal to the cells' pins; the SRAMs are black boxes); router and DRC violations 0 | sign-off, 1.0 | met |
| global routing | no overflow before detailed routing | 0 overflowed gcell edges | `make layout` in `make signoff`, 1.0 | met |
| static IR drop | 3% at 1.25 times each workload, SRAMs at 2.5 mW active and 0.1 mW idle; sign-off at 2.4% | own check: VDD 1.26%, VSS 1.59% at 1.25 times full load; sign-off: 0.74% (5.16 mV) with the SRAMs at their Liberty power | own check, `make power-ir` and sign-off `ir`, 1.0 | met |
| idle power | at most 15% of full load | 13.8% (4.365 of 31.595 mW) | own check and `make power-ir`, 1.0 | met |
| partial-load power | at most 35% of full load | 22.0% (6.954 mW) | own check and `make power-ir`, 1.0 | met |
| SLVT share | at most 25% | 3.7% of 102,477 cells | own check, 1.0 | met |
| scan shift, reset check | own checks | 16 of 16 chains shift; no unknown control output after reset | own checks, 1.0 | met |
| hand-off views | GDS, netlists, LEF abstract, Liberty at SS, TT and FF in both modes, SPEF, SDC | all built and read back ([runs/handoff.rst](runs/handoff.rst)) | `make handoff`, `make handoff-check`, clean clone of 1.0 (13479f3) | met |
| release | `--release` run | `SIGNOFF PASS`, 29 passed, 5 not applicable | `signoff run --release` after `make signoff`, clean clone of 13479f3 | met |

Power and IR drop of the three workloads, with the voltage maps, are in
[runs/power_ir.rst](runs/power_ir.rst). Known weaknesses of the design are
listed at the end of [doc/plan.rst](doc/plan.rst), and the gaps of the bench
in [doc/verification.rst](doc/verification.rst).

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
power ratios, IR drop); `make signoff` builds the layout, runs the whole
sign-off with `--record` and then the own checks. `make handoff` writes the
hand-off views of the final layout and `make handoff-check` reads them back
([runs/handoff.rst](runs/handoff.rst)); `make power-ir` reports power and IR
drop of the three workloads on the final layout
([runs/power_ir.rst](runs/power_ir.rst)).
