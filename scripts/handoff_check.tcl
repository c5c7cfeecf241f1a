# Reads one hand-off view back in a fresh OpenROAD session (HANDOFF_VIEW: lef, lib or design)

proc fail {message} {
  puts "handoff_check: FAIL $message"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

set view $::env(HANDOFF_VIEW)

# Abstract with the technology LEF: pins by edge and layer, supply shapes and
# blockages by layer
if {$view eq "lef"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(BLOCK_LEF)
  set master [[ord::get_db] findMaster $::env(TOP)]
  if {$master eq "NULL"} {
    fail "no macro $::env(TOP) in $::env(BLOCK_LEF)"
  }
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  puts [format "LEF size %.3f %.3f" $width $height]

  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        set edge none
        if {$x0 <= 0.001} {
          set edge west
        } elseif {$x1 >= $width - 0.001} {
          set edge east
        } elseif {$y0 <= 0.001} {
          set edge south
        } elseif {$y1 >= $height - 0.001} {
          set edge north
        }
        puts [format "LEF pin %s %s %s %s %.3f %.3f" [$mterm getName] $type $layer $edge \
          [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }

  foreach box [$master getObstructions] {
    puts [format "LEF obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  puts "handoff_check: LEF read"
  exit 0
}

# Timing model in a one-instance top, timed against the port budgets
if {$view eq "lib"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)_top

  # The clocks stay ideal. OpenSTA then takes the model's clock tree delay
  # off each capture edge, so the input checks count from the registers'
  # clock, as the budgets do, and the budgets go on the clock itself. Output
  # arcs keep the tree delay, which makes the output checks tighter than the
  # block's own by the mean arrival.
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }

  # Lines that name the block's own cells or the sign-off helper are left out.
  set handle [open $::env(BLOCK_SDC)]
  set constraints [read $handle]
  close $handle
  set kept {}
  foreach line [split $constraints \n] {
    if {[regexp {^\s*source\M|get_lib_cells} $line]} {
      continue
    }
    lappend kept $line
  }
  set top_sdc $::env(WORK_DIR)/top.sdc
  set handle [open $top_sdc w]
  puts $handle [join $kept \n]
  close $handle
  read_sdc $top_sdc

  set cell [get_lib_cells */$::env(TOP)]
  puts "LIB cell [get_full_name $cell] pins [llength [get_lib_pins -of_objects $cell]]"
  puts "LIB clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  puts [format "LIB setup %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "LIB hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "handoff_check: Liberty read"
  exit 0
}

# Netlists, parasitics and resolved constraints of the design
if {$view eq "design"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  link_design $::env(TOP)
  puts "DESIGN [file tail $::env(BLOCK_NETLIST)] instances [llength [get_cells *]] ports [llength [get_ports *]]"
  foreach spef $::env(BLOCK_SPEFS) {
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    puts $annotation
    set missing 0
    set loaded 0
    foreach pin [regexp -all -inline -line {^ (\S+)$} $annotation] {
      if {[string index $pin 0] eq " "} {
        continue
      }
      incr missing
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
      }
    }
    puts "DESIGN spef [file tail $spef] unannotated $missing loaded $loaded"
  }
  foreach sdc $::env(BLOCK_SDCS) {
    read_sdc $sdc
    puts "DESIGN sdc [file tail $sdc] clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  }
  puts "handoff_check: design views read"
  exit 0
}

fail "unknown view $view"
