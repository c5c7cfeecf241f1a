# Repair and detailed placement, placed timing at the slow corner
source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_db [stage_dir scan]/stitched.odb
set_thread_count 4

# both modes, so that repairs keep shift legal too
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene func -mode func -liberty $::env(LIB_FILES)
define_scene shift -mode shift -liberty $::env(LIB_FILES)

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

puts "place_detail: [keep_constant_cones] buffers and inverters behind $::env(CONSTANT_PORTS) kept as they are"

# slew, capacitance and fanout first: scan_out wires and the scan_en tree
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

set place [stage_dir place]
set reports $place/reports
file mkdir $reports
estimate_parasitics -placement

foreach mode {func shift} {
  report_checks -scenes $mode -path_delay max -group_path_count $::env(TIMING_REPORT_PATHS) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup.rpt
  report_checks -scenes $mode -path_delay min -group_path_count $::env(TIMING_REPORT_PATHS) \
    -digits 1 > $reports/${mode}_hold.rpt
  puts "place_detail: $mode"
  report_check_types -scenes $mode -max_delay -min_delay -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

save_stage $place $::env(DESIGN_NAME)_placed
write_verilog $place/$::env(DESIGN_NAME)_placed.v
