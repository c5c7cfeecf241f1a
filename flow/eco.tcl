# Timing ECO on the routed database: last setup, hold and slew misses, then
# the hold trim on the core ports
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

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Each cell's master and place, and each net's pins, before the edits. Pins
# are kept by name, since a buffer taken out leaves its input net with as
# many pins as before.
proc take_snapshot {} {
  global before pins
  array unset before
  array unset pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
  }
  foreach net [$block getNets] {
    set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
}

# Legalize and route again what changed since the snapshot, then extract
proc route_edits {folder} {
  global before pins
  set block [ord::get_db_block]

  # Only new and resized cells move when the rows are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] &&
        $before($name) eq [cell_state $inst]} {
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
    set now [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    set changed [expr {![info exists pins($name)] || $pins($name) ne $now}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![info exists before($inst_name)] ||
          $before($inst_name) ne [cell_state [$iterm getInst]]} {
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
  set left [detailed_route_around_srams $folder]
  puts "eco: $left routing violations left"
  check_antennas -report_file $folder/antenna.rpt
  extract_for_timing $folder/routed.spef
}

# worst hold and setup slack at a pin over every scene, in ps
proc pin_slacks {pin} {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# Hold buffers that feed a single endpoint behind HOLD_TRIM_PORTS are sized
# down, moved to LVT or taken out, one change at a time. Each step takes the
# change with the most setup gain at the endpoint that still leaves it
# HOLD_TRIM_MARGIN of hold and costs the driver ahead of the buffer no setup.
# A cell is never made larger.
proc trim_hold_buffers {report} {
  set block [ord::get_db_block]
  set margin $::env(HOLD_TRIM_MARGIN)
  set least_gain 1.0
  foreach master $::env(HOLD_TRIM_CELLS) {
    set area($master) [get_property [lindex [get_lib_cells */$master] 0] area]
  }
  set handle [open $report w]
  set sized 0
  set removed 0

  set endpoints [get_fanout -from [get_ports $::env(HOLD_TRIM_PORTS)] -endpoints_only -flat]
  foreach name [lsort -unique [lmap pin $endpoints {get_full_name $pin}]] {
    set pin [get_pins $name]
    set buffers {}
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      set buffer [get_full_name $cell]
      set inst [$block findInst $buffer]
      if {[string match hold* $buffer] && $inst ne "NULL" && ![$inst isDoNotTouch] &&
          [regexp {^(HB|BUF)} [get_property $cell ref_name]] &&
          [llength [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat]] == 1} {
        lappend buffers $buffer
      }
    }
    set buffers [lsort $buffers]

    while {[llength $buffers] > 0} {
      lassign [pin_slacks $pin] hold setup
      set best {}
      set best_gain $least_gain
      foreach buffer $buffers {
        set cell [get_cells $buffer]
        set master [get_property $cell ref_name]
        set master_area [get_property [lindex [get_lib_cells */$master] 0] area]
        set input [get_pins $buffer/A]
        set output [get_pins $buffer/Y]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        set driver_setup [get_property $driver slack_max]

        # Taken out, the endpoint loses the buffer's delay on each edge. The
        # wires on both sides stay about as long once routed again.
        set hold_out {}
        foreach edge {rise fall} {
          lappend hold_out [expr {[get_property $pin slack_min_$edge] -
            [get_property $output arrival_min_$edge] + [get_property $input arrival_min_$edge]}]
        }
        set hold_out [tcl::mathfunc::min {*}$hold_out]
        set gain [expr {[get_property $output arrival_max] - [get_property $input arrival_max]}]
        if {$hold_out >= $margin && $gain > $best_gain} {
          set best [list $buffer remove $hold_out [expr {$setup + $gain}]]
          set best_gain $gain
        }

        foreach candidate $::env(HOLD_TRIM_CELLS) {
          if {$candidate eq $master || $area($candidate) > $master_area} {
            continue
          }
          replace_cell $cell $candidate
          lassign [pin_slacks $pin] new_hold new_setup
          set gain [expr {$new_setup - $setup}]
          if {$new_hold >= $margin && $gain > $best_gain &&
              [get_property $driver slack_max] >= $driver_setup} {
            set best [list $buffer $candidate $new_hold $new_setup]
            set best_gain $gain
          }
        }
        replace_cell $cell $master
      }
      if {$best eq ""} {
        break
      }

      lassign $best buffer change new_hold new_setup
      set master [get_property [get_cells $buffer] ref_name]
      if {$change eq "remove"} {
        remove_buffers [get_cells $buffer]
        set buffers [lsearch -all -inline -not -exact $buffers $buffer]
        incr removed
      } else {
        replace_cell [get_cells $buffer] $change
        incr sized
      }
      puts $handle [format "%s %s %s -> %s hold %.1f -> %.1f setup %.1f -> %.1f" \
        $name $buffer $master $change $hold $new_hold $setup $new_setup]
    }
  }
  close $handle
  return [list $sized $removed]
}

# One round of repair on extracted wires. The router's hold repair also
# pads many ends that already meet HOLD_MARGIN, so on the core ports the
# trim below runs after it.
proc repair_round {folder label} {
  take_snapshot

  # Extraction comes after the start of the session, whose estimates would
  # otherwise replace it.
  global_route -start_incremental
  extract_for_timing $folder/routed.spef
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

  route_edits $folder
  report_scenes $label
}

# A round of repair can leave a near miss once the changed nets are routed
# again, so the rounds go on while there are misses, a few times at most.
set round 0
set misses [misses]
puts "eco: $misses scenes or pins to mend"
while {$misses > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  repair_round $eco "eco round $round"
  set misses [misses]
}

# hold trim
take_snapshot
global_route -start_incremental
extract_for_timing $eco/routed.spef
lassign [trim_hold_buffers $eco/hold_trim.rpt] sized removed
puts "eco: hold trim sized $sized hold buffers down and took $removed out"
if {$sized + $removed > 0} {
  route_edits $eco
  report_scenes "hold trim"
} else {
  global_route -end_incremental
}

set misses [misses]
puts "eco: $misses scenes or pins to mend after the trim"
while {$misses > 0 && $round < $::env(ECO_ROUNDS)} {
  incr round
  repair_round $eco "eco round $round"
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
