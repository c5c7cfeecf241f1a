# Timing ECO on the routed database: last setup, hold and slew misses
source [file join [file dirname [info script]] settings.tcl]

load_libraries
load_fast_libraries
read_db [stage_dir route]/$::env(DESIGN_NAME).odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
define_scenes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set eco [stage_dir eco]
file mkdir $eco
extract_for_timing $eco/routed.spef
report_scenes routed

proc limit_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [utl::redirectStringEnd]
  return [regexp -all -inline {\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $limits]
}

# Setup and hold count as misses below their repair margins, since
# sign-off's own extraction can differ from ours by a few ps either way.
proc misses {} {
  set count 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {[worst_slack -max -scene $scene] < $::env(SETUP_MARGIN) ||
        [worst_slack -min -scene $scene] < $::env(HOLD_MARGIN)} {
      incr count
    }
  }
  incr count [llength [limit_violators]]
  return $count
}

set block [ord::get_db_block]
set misses [misses]
puts "eco: $misses scenes or pins to mend"

# A round of repair can leave a near miss once the changed nets are routed
# again, so the rounds go on while there are misses, a few times at most.
for {set round 1} {$misses > 0 && $round <= $::env(ECO_ROUNDS)} {incr round} {
  # Each cell's master and place, and each net's pin count, before the edits
  array unset before
  array unset pins
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    set pins([$net getName]) [llength [$net getITerms]]
  }

  # Extraction comes after the start of the session, whose estimates would
  # otherwise replace it.
  global_route -start_incremental
  extract_for_timing $eco/routed.spef
  if {[llength [limit_violators]] > 0} {
    repair_design
  }
  # Cells are not sized down here, which on a routed design would leave long
  # wires on weak drivers.
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {[worst_slack -max -scene $scene] < $::env(SETUP_MARGIN)} {
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_size_down
      break
    }
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  if {[llength [limit_violators]] > 0} {
    repair_design
  }

  # Only new and resized cells move when the rows are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] &&
        $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The router keeps every wire it finds, so nets whose pins changed or
  # moved lose theirs before the routes are updated.
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![info exists pins($name)] || $pins($name) != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists before($inst_name)] ||
          $before($inst_name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set changed 1
        break
      }
    }
    if {$changed && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend touched $name
    }
  }
  puts "eco: [llength $touched] nets to route again"
  global_route -end_incremental
  set left [detailed_route_around_srams $eco]
  puts "eco: $left routing violations left"
  check_antennas -report_file $eco/antenna.rpt

  extract_for_timing $eco/routed.spef
  report_scenes "eco round $round"
  set misses [misses]
}

save_stage $eco $::env(DESIGN_NAME)

extract_for_timing $eco/$::env(DESIGN_NAME).spef
report_scenes eco
set reports $eco/reports
file mkdir $reports
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -scenes $scene -path_delay max -group_path_count $::env(TIMING_REPORT_PATHS) \
    -format full_clock_expanded -digits 1 > $reports/${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count $::env(TIMING_REPORT_PATHS) \
    -digits 1 > $reports/${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
