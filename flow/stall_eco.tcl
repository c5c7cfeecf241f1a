# Functional ECO of the program trace stall count on release 1.1's final layout
#
# A load/store-only bundle now counts toward core N's program trace stall
# only while a watchpoint of that core is enabled, on data, and sends a
# message or stops the trace. In 1.1's netlist each core forms the term
# "no valid slot and no valid access" in one AND3 of the three C1 valid
# flops, and the stall logic takes it through a gate with ENABLE. We give
# that gate a new term whose access input is gated by the watchpoint term,
# and leave the old AND3 to its other loads. Eight cells a core, found by
# query, placed in free sites that no other wiring crosses, and routed with
# every other net's wiring held as it is. In some cores the term reaches the
# stall logic at two pins; both move. The clock tree and every placed cell
# stay where they are.
source [file join [file dirname [info script]] settings.tcl]

load_libraries
load_fast_libraries
read_db [stage_dir final]/$::env(DESIGN_NAME).odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
define_scenes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set folder [stage_dir stall_eco]
file mkdir $folder
set block [ord::get_db_block]
set db [ord::get_db]

# settings of this stage
set cores 4
set watchpoints 2
set ctrl_bits 10
set eco_flavor SL
set cell_master(inv) INVx1_ASAP7_75t_$eco_flavor
set cell_master(nor) NOR2x1_ASAP7_75t_$eco_flavor
set cell_master(oai) OAI21x1_ASAP7_75t_$eco_flavor
set cell_master(aoi) AOI22x1_ASAP7_75t_$eco_flavor
set cell_master(oa) OA211x2_ASAP7_75t_$eco_flavor

# fill out, then each cell's master and place and each net's pins
remove_fillers
set start_time [clock seconds]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

global_route -start_incremental

# net queries
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the net behind any chain of buffers
proc source_net {net} {
  set driver [driver_iterm $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [driver_iterm $net]
  }
  return $net
}

# input pins that a net reaches through any chain of buffers
proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[load_iterms [[$inst getFirstOutput] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_sources {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [source_net [$iterm getNet]]
    }
  }
  return $nets
}

# The output net of a register. Every flop of the layout has QN alone, so
# the nets carry the complement.
proc register_complement {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "stall eco: no register $name"
  }
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    error "stall eco: $name has no QN"
  }
  return [$iterm getNet]
}

proc is_clocked {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string tolower [$mterm getName]] eq "clk"} {
      return 1
    }
  }
  return 0
}

# combinational cells in the fan-in of a pin, up to the flops
proc fanin_cells {iterm} {
  array set cone {}
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[info exists cone($inst)] || [is_clocked $inst]} {
      continue
    }
    set cone($inst) 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return [array get cone]
}

proc add_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "stall eco: cannot add $name"
  }
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# edits, one core at a time
set added {}
for {set core 0} {$core < $cores} {incr core} {
  set prefix "g_core\[$core\].u_capture"
  set slot0_n [register_complement "$prefix.slot0_valid\$_DFF_P_"]
  set slot1_n [register_complement "$prefix.slot1_valid\$_DFF_P_"]
  set access_n [register_complement "$prefix.access_valid\$_DFF_P_"]
  set enable_n [register_complement "u_regs.src_enable\[[expr {2 * $core}]\]\$_DFFE_PP_"]

  # the AND3 of the three complements, and the one of its loads that also
  # takes the program trace ENABLE
  set none {}
  foreach iterm [load_iterms $access_n] {
    set inst [$iterm getInst]
    if {[string match AND3* [[$inst getMaster] getName]] &&
        [lsort [input_sources $inst]] eq [lsort [list $slot0_n $slot1_n $access_n]]} {
      lappend none $inst
    }
  }
  if {[llength [lsort -unique $none]] != 1} {
    error "stall eco: core $core has [llength [lsort -unique $none]] AND3 cells of the valid flops"
  }
  set none [lindex $none 0]
  array unset cone
  array set cone [fanin_cells [[$block findInst "$prefix.stall\$_DFF_P_"] findITerm D]]
  set targets {}
  foreach iterm [load_iterms [[$none getFirstOutput] getNet]] {
    set inst [$iterm getInst]
    if {[info exists cone($inst)]} {
      if {$enable_n ni [input_sources $inst]} {
        error "stall eco: core $core, [$inst getName] in the stall cone does not take ENABLE"
      }
      lappend targets $iterm
      puts "stall eco: core $core, [$none getName] -> [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $targets] == 0} {
    error "stall eco: core $core, no load of [$none getName] in the stall cone"
  }

  # Watchpoint W gives a term when it is enabled and on data (both bits
  # set) and sends a message or stops the trace (pt_action 2). The four
  # levels from the control flops to the stall logic are single-stage
  # inverting cells where possible, since the control flops' clock arrives
  # about 50 ps after the stall flop's.
  set terms {}
  for {set wp 0} {$wp < $watchpoints} {incr wp} {
    set base [expr {($core * $watchpoints + $wp) * $ctrl_bits}]
    foreach bit {0 1 5 6 7} {
      set ctrl_n($bit) [register_complement "u_regs.wp_ctrl\[[expr {$base + $bit}]\]\$_DFFE_PP_"]
    }
    set name eco_stall${core}_wp${wp}

    set inv [add_cell ${name}_inv $cell_master(inv)]
    set action_low [add_net ${name}_action_low]
    connect $inv A $ctrl_n(6)
    connect $inv Y $action_low

    set nor [add_cell ${name}_nor $cell_master(nor)]
    set on_data [add_net ${name}_on_data]
    connect $nor A $ctrl_n(0)
    connect $nor B $ctrl_n(1)
    connect $nor Y $on_data

    set oai [add_cell ${name}_oai $cell_master(oai)]
    set entry [add_net ${name}_entry]
    connect $oai A1 $ctrl_n(7)
    connect $oai A2 $action_low
    connect $oai B $ctrl_n(5)
    connect $oai Y $entry
    lappend terms $on_data $entry
    lappend added $inv $nor $oai
  }

  # no watchpoint term, then no counted bundle
  set name eco_stall${core}
  set aoi [add_cell ${name}_aoi $cell_master(aoi)]
  set no_term [add_net ${name}_no_term]
  connect $aoi A1 [lindex $terms 0]
  connect $aoi A2 [lindex $terms 1]
  connect $aoi B1 [lindex $terms 2]
  connect $aoi B2 [lindex $terms 3]
  connect $aoi Y $no_term

  set oa [add_cell ${name}_oa $cell_master(oa)]
  set no_bundle [add_net ${name}_no_bundle]
  connect $oa A1 $access_n
  connect $oa A2 $no_term
  connect $oa B $slot0_n
  connect $oa C $slot1_n
  connect $oa Y $no_bundle
  lappend added $aoi $oa

  foreach target $targets {
    $target disconnect
    $target connect $no_bundle
  }
}

# Each new cell starts at the mean place of the cells on its nets.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ($pass > 0 || $peer ni $added)} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Legal sites for the new cells. The router may not move another net's
# wires (see the routing below), so a new cell goes only where no other
# net has wiring on M1 or M2, or a via to them, over its box: its pins can
# then be reached without pushing a neighbour aside. Each cell takes the
# free site, within a window around the mean place of the cells on its
# nets, that gives its nets the least wire length; no placed cell moves.
# Sites chosen by distance to the mean place instead left core 0's new path
# 1.3 ps short of the clock at the flow's extraction.
set search_x 6000
set search_y 3000
set access_layers {M1 M2}

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# other nets' wiring on the access layers inside the windows
set windows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $search_x}] [expr {$y - $search_y}] \
    [expr {$x + $search_x + [[$inst getMaster] getWidth]}] \
    [expr {$y + $search_y + [[$inst getMaster] getHeight]}]]
}
set access_shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set wire_box [rect_of [$wire getBBox]]
  set near 0
  foreach window $windows {
    if {[box_overlaps $wire_box $window]} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $access_layers} {
        lappend access_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
}

# placed cells by row
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst isPlaced]} {
    set box [rect_of [$inst getBBox]]
    foreach window $windows {
      if {[box_overlaps $box $window]} {
        lappend cell_boxes $box
        break
      }
    }
  }
}

# the centres of the other cells on a cell's nets, one list a net
proc net_peers {inst} {
  set peers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst} {
        set box [$peer getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] > 0} {
      lappend peers $points
    }
  }
  return $peers
}

# half-perimeter wire length of a cell's nets with its centre at x y
proc wire_length {peers x y} {
  set total 0
  foreach points $peers {
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    foreach point $points {
      lassign $point px py
      set x0 [expr {min($x0, $px)}]
      set x1 [expr {max($x1, $px)}]
      set y0 [expr {min($y0, $py)}]
      set y1 [expr {max($y1, $py)}]
    }
    incr total [expr {$x1 - $x0 + $y1 - $y0}]
  }
  return $total
}

# A second pass places each cell again with all the others in place.
set own_boxes {}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $added {
    lassign [$inst getLocation] want_x want_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set peers [net_peers $inst]
    set others [dict remove $own_boxes $inst]
    set candidates {}
    foreach row $rows {
      lassign [$row getOrigin] row_x row_y
      if {abs($row_y - $want_y) > $search_y} {
        continue
      }
      set site [[$row getSite] getWidth]
      set count [$row getSiteCount]
      set first [expr {max(0, ($want_x - $search_x - $row_x) / $site)}]
      set last [expr {min($count - $width / $site, ($want_x + $search_x - $row_x) / $site)}]
      for {set i $first} {$i <= $last} {incr i} {
        set x [expr {$row_x + $i * $site}]
        lappend candidates [list [wire_length $peers [expr {$x + $width / 2}] \
          [expr {$row_y + $height / 2}]] $x $row_y $row]
      }
    }
    set best {}
    array unset blocked
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]] {
      lassign $candidate cost x y row
      if {![info exists blocked($row)]} {
        set row_box [rect_of [$row getBBox]]
        set blocked($row) {}
        foreach box [concat $cell_boxes [dict values $others] $access_shapes] {
          if {[box_overlaps $box $row_box]} {
            lappend blocked($row) $box
          }
        }
      }
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set free 1
      foreach other $blocked($row) {
        if {[box_overlaps $box $other]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $x $y [$row getOrient]]
        break
      }
    }
    if {[llength $best] == 0} {
      error "stall eco: no free site without other wiring near [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set own_boxes $inst [rect_of [$inst getBBox]]
    if {$pass == 1} {
      puts "stall eco: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}],\
 nets [expr {$cost / 1000.0}] um"
    }
  }
}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# moved and resized cells, and nets whose pins changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    lassign $before($name) master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "stall eco: [llength $added] cells added, 0 removed, $resized resized, $moved moved"
puts "stall eco: [llength $touched] nets to route again"
set handle [open $folder/nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle

# Only the touched nets are routed again: the global route keeps every other
# net's guides. The detailed router loads the wires that it finds but moves
# some of them to make way for the new ones (nine neighbours with the cells
# at the nearest free sites, four with two free sites beside each new cell),
# and neither dont_touch on the other nets nor routing the touched nets first
# stops that. So while it runs, every other routed net is held: its wire is
# taken off the net and kept, and the net gets special wiring of the same
# shapes, which the router keeps as it is and routes around. Afterwards the
# special wiring goes and each net gets its own wire back, unchanged.
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return [list $net $wire $swire]
}

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend held [hold_net $net]
  }
}
puts "stall eco: [llength $held] routed nets held as they are"

detailed_route -output_drc $folder/drc.rpt -first_nets $touched \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "stall eco: $name was not routed"
  }
}
set handle [open $folder/drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "stall eco: $violations routing violations left"
if {$violations > 0} {
  error "stall eco: $violations routing violations left, see $folder/drc.rpt"
}
check_antennas -report_file $folder/antenna.rpt

# fill, supplies and the final views
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set final [file join $folder final]
save_stage $final $::env(DESIGN_NAME)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $final/$::env(DESIGN_NAME).v
puts "stall eco: edits, routing and fill took [expr {[clock seconds] - $start_time}] s"

extract_for_timing $folder/$::env(DESIGN_NAME).spef
report_scenes "stall eco"
set reports $folder/reports
file mkdir $reports
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -scenes $scene -path_delay max -group_path_count $::env(TIMING_REPORT_PATHS) \
    -format full_clock_expanded -digits 1 > $reports/${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count $::env(TIMING_REPORT_PATHS) \
    -digits 1 > $reports/${scene}_hold.rpt
  report_checks -scenes $scene -path_delay max -through [get_nets eco_stall*] -group_path_count 8 \
    -digits 1 > $reports/${scene}_eco_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# GDS, as the finish stage writes it: the technology file beside the DEF
set def_folder [file dirname [file normalize $final/$::env(DESIGN_NAME).def]]
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $def_folder/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $def_folder
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz \
  -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$def_folder/$::env(DESIGN_NAME).def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$final/$::env(DESIGN_NAME).gds \
  -rd tech_file=$def_folder/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "stall eco: wrote $final/$::env(DESIGN_NAME).gds"
