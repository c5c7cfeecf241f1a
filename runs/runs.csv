run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
place_first,9e525ff,place_detail,22.4,0.0,-5.0,0.098,,21297,"SS, ideal clocks, func mode; 89266 synthesized cells; global placement -50.8 ps; hold is csr inputs at 0 ps input delay; layout scripts not yet committed"
synth_first,9e525ff,synthesis,5,0,,,,19083,"SS, synthesis estimate; crossing bounds on register lists, no inferred clock gates; 101848 cells; encoders not yet committed"
synth_gated,9e525ff,synthesis,5,0,,,,18314,"SS, synthesis estimate; bounds on the clocks, reset pins and scan_mode timed for synthesis; 2045 inferred clock gates; 89276 cells"
synth_watchpoints_2,9e525ff,synthesis,5,0,,,,16996,"sizing trial, WATCHPOINTS=2; 80070 logic cells"
synth_watchpoints_6,9e525ff,synthesis,4,0,,,,19550,"sizing trial, WATCHPOINTS=6; 95942 logic cells"
flow_check,9e525ff,place_detail,19.2,0.0,-5.0,,,21172,"SS, ideal clocks, func mode; Makefile flow in a scratch folder; 88749 synthesized cells; placed netlist proved equal to the RTL, early sign-off PARTIAL with all its checks passed"
power_grid,659d219,pdn,,,,,,,"grid rebuilt on a copy of the first placement; TT, estimated parasitics, ideal clocks; static IR at full load VDD 1.02% VSS 1.24% (1.28% and 1.55% at 1.25 times, limit 3%), was 9.63% and 10.27%; SRAM via stacks M5 to M8, M8 and M9 pair every 5 um, feed points tiling the pads; sign-off grid and ir not run (needs the routed design)"
route_first,a253b0f,cts,1.8,0.0,3.9,,,21757,"SS and FF, func and shift; hold at FF; estimated wires; no port buffers; layout scripts not yet committed"
route_first,a253b0f,route_global,13.6,0.0,7.4,0,,21905,"global-route estimates; 19 gcell edges over the adjusted capacity, none over the tracks"
route_first,a253b0f,route_detail,,,,,0,21905,"SRAM pins routed against the access view first (kit view alone: 3191 violations); the flow's post-route timing of this run had no wires and is not recorded"
route_first,a253b0f,signoff,11.7,0.0,5.5,,0,21913,"sign-off slack on its own extraction after the ECO (133 hold buffers): passed; electrical failed on 1238 ports without a buffer; clocks timed out after 60 minutes"
route_ports,a253b0f,cts,0.1,0.0,5.6,,,21949,"as route_first with buffer_ports ahead of the tree (1400 BUFx2 LVT); estimated wires"
route_ports,a253b0f,route_global,-6.0,-14.3,1.3,0,,22087,"global-route estimates; 14 gcell edges over the adjusted capacity, none over the tracks"
route_ports,a253b0f,route_detail,-35.0,-347.8,5.5,,0,22087,"extracted, SPEF read back; worst u_csr_port.bus_addr[7] -> u_regs.bus_rdata[12]"
route_ports,a253b0f,eco,0.1,0.0,8.2,,0,22361,"extracted; two rounds; sign-off: setup -0.1 ps at one end, 171 slew violations behind scan_en and scan_mode, port buffers passed"
route_held,a253b0f,cts,0.2,0.0,5.4,,,21967,"as route_ports with the buffers and inverters behind scan_en and scan_mode dont_touch"
route_held,a253b0f,route_global,5.3,0.0,4.8,0,,22093,"global-route estimates; 28 gcell edges over the adjusted capacity, none over the tracks"
route_held,a253b0f,route_detail,-12.3,-40.2,1.1,,0,22093,"extracted, SPEF read back"
route_held,a253b0f,eco,1.2,0.0,7.8,,0,22499,"extracted; three rounds, short of the 5 ps margin; 6677 hold buffers in the ECO"
route_held,a253b0f,signoff,3.8,0.0,7.8,,0,22499,"sign-off slack and electrical passed (setup at SS, hold at FF, no slew, capacitance or fanout miss); clocks check not finished"
route_grid_check,bc60dfe,eco,4.2,0.0,6.0,0,0,21802,"make layout in a scratch folder from floorplan on, with the power grid of c33827e; post-route timing without wires (as route_first), so only the router figures stand; sign-off not run"
rel_placed,a86d9dd,place_detail,19.0,0.0,-4.9,,,17080,"clean clone, make layout; WATCHPOINTS 2; 80884 logic cells; SS ideal clocks"
rel_route,a86d9dd,route_detail,8.7,0.0,-3.7,0,0,,"extracted; hold at FF before the ECO"
rel_eco,a86d9dd,eco,0.0,0.0,0.6,0,0,,"three ECO rounds; own checks: scan, reset, SLVT 6.1%, port skew and IR 1.93%/1.74% at 1.25x pass, idle power 24.6% fails"
gating_base,a31e989,cts,,,,,,,"clock tree stage, estimated wires; idle 8.631 mW, sustained 34.841 mW standard cells (24.8%); 1878 inferred gates; free tree 349 buffers, 5.77 mW"
gating_max64,a31e989+f46f307,cts,,,,,,,"synthesis bound of 64 registers a gate; 739 gates; idle 5.976 mW, sustained 31.833 mW (18.8%)"
gating_coarse,e5df6db,cts,0.1,0.0,5.8,,,,"configuration and snoop table gates added; free tree 284 buffers; idle 4.373 mW, sustained 31.013 mW (14.1%); hold margin 5"
gating_queue,e5df6db+queue gate,cts,0.1,0.0,5.8,,,,"coarse gate per event queue tried (not committed); free tree 455 buffers in 10 levels; idle 4.867 mW, sustained 32.222 mW (15.1%)"
gating_d40,e5df6db,cts,,,,,,,"as gating_coarse with sink clusters up to 40 um; idle 4.510 mW, sustained 31.062 mW (14.5%); not kept"
gating_d60,e5df6db,cts,,,,,,,"as gating_coarse with sink clusters up to 60 um; idle 5.035 mW, sustained 31.498 mW (16.0%); not kept"
cts_base,6fde5ad,cts,0.7,0.0,4.6,,,,"power check at the clock tree stage: idle 4.732 mW, sustained 31.305 mW (15.1%); free tree 398 buffers, 123 driving one pin"
cts_max_skew20,6fde5ad,cts,1.9,0.0,0.2,,,,"as cts_base with -max_skew 20: idle 4.576 mW, sustained 33.261 mW (13.8%); 2482 hold buffers, hold margin not reached; not kept"
cts_no_insertion,6fde5ad,cts,3.6,0.0,4.1,,,,"as cts_base with -no_insertion_delay: skew 178 ps; idle 5.503 mW, sustained 34.135 mW (16.1%); not kept"
final_placed,060a90d,place_detail,21.8,0.0,-5.1,,,,"SS, ideal clocks; 80093 logic cells, 16822.5 um2 synthesized with the SRAMs"
final_eco,060a90d,eco,18.7,0.0,6.8,0,0,,"extracted, one ECO round for hold below the 4 ps margin; own checks: idle 14.7%, single core 22.9%, IR 1.25%/1.55% at 1.25x, SLVT 5.3%, utilization 52.1%/62.3%, port skew and scan pass"
exp_capture_icgx8,021cd63+setting,eco,9.1,0.0,7.0,,0,,"trial, not landed: CAPTURE_GATE_CELL ICGx8DC_ASAP7_75t_L from the placement of 060a90d; clock slew at the 21 flops that sign-off flagged, by the flow's own TT timing (not sign-off's measure, which read 74.1 ps where this read 31.8): 31.8 -> 17.3 ps; capture gates -20.0 to +7.6 ps from the mean"
handoff_views,060a90d,handoff,,,,,,,"views of the final layout with this branch's scripts, read back by make handoff-check: 1412 signal pins on the edges, VDD 46+28 and VSS 45+28 straps on M8+M9, blockages M1 to M7; model slack against the port budgets, setup/hold ps: func SS 79.3/45.3, TT 138.7/26.0, FF 168.6/13.7, shift SS 310.1/45.3, TT 468.5/26.0, FF 552.9/13.7"
power_ir,060a90d,final,,,,,,,"TT, extracted, 800 ps; standard cells: sustained 31.369 mW, idle 4.677 (14.9%), single core 7.245 (23.1%); IR at 1.25x with SRAMs at 2.5/0.1 mW: sustained VDD 1.27%, VSS 1.57%; idle 0.58/0.53%; single core 0.95/0.87%"
closure_n1,824bbf3+c0abdad flow,eco,11.5,0.0,6.3,0,0,,"RTL with the encoder fold and the first register-port fix, capture leaf buffers, M6 at full capacity, vias in ohms; own checks with extracted wires: worst TT clock pin slew 41.5 ps, port skew pass, idle 15.2% (4.826 of 31.788 mW) over the limit; sign-off ir with the corrected limits: VDD pass, VSS 2.78% against 2.4 at g_source[7]'s SRAM"
closure_b2,b15403c,eco,9.3,0.0,5.9,0,0,,"RTL with the register-port wait after a trace reset; no global-routing overflow"
closure_b3,74dfc15,eco,25.4,0.0,4.3,0,0,,"SRAM clock gates; core widened to 143.10 um by the area-sized floorplan; idle 15.1% (4.797 of 31.771 mW); sign-off slack 36 of 36, electrical 11 of 13 (data slew 328 ps at SS on 13 pins)"
closure_b4,27f99e4,eco,16.3,0.0,5.8,0,0,,"outline frozen at 144.45 x 231.12 um; sign-off ir 2 of 2 pass, worst 0.72% (5.07 mV)"
trial_cts_stock,4215b3e with the earlier tree cells,eco,19.6,0.0,6.6,0,0,,"from the placement of 4215b3e, 4 threads; tree of BUFx4 to BUFx12f; idle 15.6% (5.024 of 32.130 mW)"
trial_cts_small,4215b3e,eco,6.3,0.0,7.2,0,0,,"as trial_cts_stock with BUFx2 and BUFx3 in the tree; idle 13.3% (4.112 of 31.008 mW); port registers 50.1 (core) and 51.8 ps (snoop) after the mean at SS, over 40; worst TT clock pin slew 45.2 ps"
trial_cts_small_ports,4215b3e+port sizing,eco,5.3,0.0,7.1,0,0,,"as trial_cts_small with small buffers sized up on port-register clock paths (85 cells); idle 13.4% (4.181 of 31.189 mW); core port registers 68.2 ps off the mean at SS, over 40"
trial_cts_x3_ports,4fc4773 (4 threads),eco,10.3,0.0,6.0,0,0,,"BUFx3 as the smallest tree cell, small buffers sized up on port-register clock paths (48 cells); idle 13.8% (4.365 of 31.595 mW); port registers within 33.7 ps of the mean at SS, 26.3 at TT, 22.5 at FF; worst TT clock pin slew 45.3 ps"
release_6df078f,6df078f,final,10.3,0.0,6.0,0,0,17619.7,"make signoff in a clean clone: SIGNOFF PASS (28 passed, 6 not applicable), sign-off setup +6.48 ps, hold +7.20 ps, clock slew 39.2 ps at TT, port skew 32.8 ps, IR 0.74%; own checks all pass: idle 13.8% (4.365 of 31.595 mW), single core 22.0%, IR 1.26%/1.59% at 1.25x, SLVT 3.7%, utilization 52.4%/62.9%, port registers within 33.7 ps at SS; same netlist and DEF as trial_cts_x3_ports"
release_13479f3,13479f3 (release 1.0),final,10.3,0.0,6.0,0,0,17619.7,"make signoff then signoff run --release in a clean clone of release 1.0: SIGNOFF PASS (28 passed, 6 not applicable), then --release SIGNOFF PASS (29 passed, 5 not applicable, record within 2%); netlist and DEF byte for byte those of release_6df078f, every sign-off figure and own-check line equal; CI passed on another clean clone in 18 min 39 s"
release_1_0_cts,13479f3,cts,0.7,0.0,6.2,,,,"release 1.0's tree stage, power by make power-* at that stage: idle 4.448, single core 7.035, sustained 31.476 mW; port registers within 32.6 ps of the mean at SS"
unit_gates,c2eb735,cts,-0.0,0.0,4.4,,,,"41 unit gates, sized by repair: idle 2.206, single core 5.246, sustained 32.005 mW; core 0 stall flop 43.1 ps before the mean at SS (limit 40)"
unit_gates_port_leaves,f291542,final,-0.4,-0.5,5.5,0,0,,"a clock buffer in front of each free leaf with an early port register (10); tree stage: setup +1.0, hold +4.5, idle 2.229, single core 5.268, sustained 32.019 mW, port registers within 39.0 ps; routed worst path a core 3 watchpoint compare"
unit_gates_icgx4,f291542+unit gates at ICGx4 (not kept),cts,0.2,0.0,4.5,,,,"unit gates held at ICGx4 LVT: idle 2.135, single core 5.195, sustained 32.187 mW (gates -0.23 mW, trees behind them +0.48 mW at full load)"
unit_gates_direct,175591b+direct drive (not kept),cts,-28.9,-152.3,4.5,,,,"unit gates drive their sinks directly, 291 buffers out: idle 2.268, single core 5.259, sustained 31.626 mW; watchpoint compares 29 ps short"
unit_gates_free_leaves,175591b+free leaves,final,2.0,0.0,6.0,0,0,,"free leaves whose registers are early on average delayed (22 buffers); tree stage: setup +1.0, idle 2.261, single core 5.305, sustained 32.066 mW; routed worst path core 3 watchpoint compares"
unit_gates_direct_leaves,175591b+direct drive+free leaves (not kept),cts,-35.3,-170.3,4.5,,,,"the two changes above together (44 leaf buffers); power not measured"
unit_gates_late10,175591b+free leaves+late limit 10,final,1.9,0.0,6.1,0,0,,"capture gates moved up when more than 10 ps late; tree stage setup +5.9; routed worst path configuration registers to core 3 watchpoints"
unit_gates_limits10,175591b+free leaves+limits 10 (not kept),cts,-45.3,-588.9,4.0,,,,"early limit 10 as well: 144 leaf buffers"
unit_gates_limits10_wp,175591b+limits 10+watchpoint buffer (not kept),cts,-27.5,-259.9,4.5,,,,"as unit_gates_limits10 with one buffer in front of each watchpoint gate"
unit_gates_wp1,175591b+free leaves+late 10+watchpoint buffer,final,-0.1,-0.1,6.2,0,0,,"one buffer in front of each watchpoint gate; tree stage: setup +5.6, idle 2.275, single core 5.309, sustained 32.055 mW; routed worst path configuration registers to core 3 watchpoints"
unit_gates_wp2,175591b+free leaves+late 10+two watchpoint buffers (not kept),cts,2.9,0.0,4.5,,,,"two buffers in front of each watchpoint gate; worst path still capture flops to core 2 watchpoints"
unit_gates_wp1_margin12,37dfaae,final,12.0,0.0,5.2,0,0,,"as unit_gates_wp1 with the tree stage repairing setup to 12 ps (tree stage +6.4); own checks on the final layout: idle 2.226 mW (6.9%), single core 5.255 mW (16.4%), sustained 32.042 mW, port registers within 19.1/23.2/4.1 ps at SS, TT clock slew 44.9 ps, SLVT 5.2%, scan shift, reset and IR pass"
pins_1_0,8c17aff,final,7.3,0.0,6.0,0,0,,"every signal pin at release 1.0's place (the unit gate netlist had moved 1,306 pins); own checks: idle 2.255, single core 5.154 (16.5%), sustained 31.267 mW; port registers of the core ports 42.9 ps after the mean at SS (limit 40)"
pins_cones,2288d4e,final,8.1,0.0,5.9,0,0,,"as pins_1_0 with the constant cones' cells below x1 taken to x2; own checks: idle 2.319, single core 5.240, sustained 31.483 mW; core port registers 45.7 ps after the mean at SS (limit 40): capture gates of cores 2 and 3 moved up twice onto a net near the root"
pins_late20,2288d4e+late limit 20 (not kept),final,2.2,0.0,6.5,0,0,,"capture gate late limit back at 20 ps: setup lost on the watchpoint compares"
pins_one_move,4b23c47,final,10.7,0.0,5.1,1,0,,"(overflow corrected from 0: the final global-routing report has one M3 gcell edge one track over the adjusted capacity, with free tracks) one move up at most for a late capture gate; own checks all pass: idle 2.304 mW (7.3%), single core 5.214 mW (16.6%), sustained 31.480 mW, port registers within 23.5/23.0/5.8 ps at SS, TT clock slew 44.9 ps, SLVT 5.9%, utilization 52.2/62.2%"
signoff_f70ae4a,f70ae4a,final,12.0,0.0,5.2,0,0,,"make signoff on a clean clone of the unit gate merge (pins moved by the io placer, not a release layout): layout byte for byte that of unit_gates_wp1_margin12; lock, size, design, placement, structure, bench, grid, macros, coverage, crossings, equiv, rtl, lvs, parasitics, slack, corners, drc, mutants, power, gatesim, routing, ir pass; electrical fails on 3 pins of the scan_mode cone (0.64 ns); the clocks and constraint audits had not ended when the work was landed"
release_1_1,71eea60,final,10.7,0.0,5.1,1,0,17368,"make signoff on a clean clone of 71eea60 (RTL, constraints and flow of 4b23c47; layout byte for byte that of pins_one_move): SIGNOFF PASS, sign-off setup +24.03 ps at SS, hold +4.41 ps at FF; make power-ir: idle 2.304 mW (7.3%), single core 5.214 mW (16.6%), sustained 31.479 mW; IR 1.36/1.59% at 1.25x; port registers within 23.5/18.6/16.9 ps; one M3 gcell edge one track over the adjusted capacity at global routing, 0 router violations"
stall_eco_first,ebc46e1,final,-39.1,-39.1,5.1,1,0,,"(flow stage before ebc46e1, not committed) stall count ECO on the 1.1 final database with INV, NAND2, AO211 per watchpoint and AO21, AND3 per core: core 0's path from u_regs.wp_ctrl[6] misses setup at SS by 39.1 ps (the four cells take 173 ps); 32 cells, 97 nets rerouted"
stall_eco,ebc46e1,final,11.1,0.0,5.1,1,0,17371,"make stall-eco (flow figures) and signoff run signoff/gabbro_trc_eco.toml --record: SIGNOFF OPEN, 28 passed, open goals (nets_rerouted 92 against 88); sign-off setup +24.23 ps at SS (core 0's stall flop +32.0), hold +4.41 ps at FF; 32 cells added, 0 removed, resized or moved; overflow is 1.1's M3 edge, the incremental route adds none; make power-ir-eco: idle 2.305, single core 5.216, sustained 31.481 mW; lef-pins 0 differences; DRC: all 45 windows with ECO cells or rerouted nets drawn, 0 judged violations"
stall_eco_held,a2792ec,final,11.5,0.0,5.1,1,0,17371,"make stall-eco (flow figures) with every other net's wiring held as special wiring during detailed routing and the new cells on free sites without other M1/M2 wiring, chosen by wire length; 88 nets rerouted (the change's own), 32 cells added, 0 removed, resized or moved; ECO paths +15.2 ps (core 0), +59.4, +72.6, +117.8; release clone of 0abb128: make signoff SIGNOFF PASS on gabbro_trc_eco (29 passed, setup +24.53 ps at SS, core 0 stall flop +26.6, hold +4.41 ps at FF); make power-ir-eco idle 2.305, single core 5.216, sustained 31.482 mW; lef-pins 0 differences; DRC: all 46 windows with ECO cells or rerouted nets drawn, 0 judged violations"
