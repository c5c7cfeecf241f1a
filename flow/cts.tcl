# Clock trees for trace_clk and reg_clk, then repair at SS and FF
source [file join [file dirname [info script]] settings.tcl]

load_libraries
load_fast_libraries
read_db [stage_dir place]/$::env(DESIGN_NAME)_placed.odb
set_thread_count $::env(THREADS)
define_scenes

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire values are close to M2. Trunks run on M5 and
# above, which has under half the resistance, so the tree is sized on M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]

# Cells behind ports that case analysis holds in both modes stay as they are
puts "cts: [keep_constant_cones] buffers and inverters behind $::env(CONSTANT_PORTS) kept as they are"

# A buffer at every port that switches. Ports held by case analysis and the
# clock ports are left out. The cell is named because the default pick is the
# delay cell HB1xp67.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# The wire between a port and its buffer stays as it is: timing repair may
# size the buffer, but not remove it or buffer that wire again. Without this,
# repair took the buffer of trace_rst_n out, which sign-off counts as a port
# without a buffer. A switching input that still has no buffer of its own
# gets one here.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
      [$bterm getName] in [concat $::env(CONSTANT_PORTS) trace_clk reg_clk]} {
    continue
  }
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 &&
    [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {[$bterm getIoType] eq "INPUT" && !$buffered} {
    # plain names: bus brackets in a new cell's name do not survive a SPEF
    set plain [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer_$plain -net_name port_net_$plain
    set net [$bterm getNet]
    puts "cts: buffer inserted behind [$bterm getName]"
  }
  $net setDoNotTouch 1
  incr port_nets
}
puts "cts: $port_nets port nets kept between port and buffer"
detailed_placement
estimate_parasitics -placement

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the clock port behind a net of the tree, through buffers and inverters only
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# SRAM clock gates off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers, which clocked SRAMs far from the flops around them. Each SRAM's
# clock gate therefore comes off the net now and goes onto the register tree
# once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set gate [driver_of [[$inst findITerm wclk] getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "the clock of [$inst getName] comes from no clock gate"
  }
  set clock [[$gate getInst] findITerm CLK]
  lappend sram_gates $inst [$gate getInst] [clock_root [$clock getNet]]
  $clock disconnect
}

# Core-port capture gates stay beside their valid pins
# Each slot gate takes its enable straight from a pin 520 ps into the cycle,
# so a gate moved towards the centre of its flops would miss its setup.
set capture_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_core\[\d+\]\.u_capture\.} $name] &&
      [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend capture_gates $inst
  }
}
puts "cts: [llength $capture_gates] capture clock gates held in place"

# tree
foreach mode {func shift} {
  set_mode $mode
  set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER)

# Leaf buffers of the register tree, with the clock port behind each
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[string match BUF* [$master getName]] && [is_leaf $net]} {
    lappend leaves [concat [pin_location $driver] [list $driver [clock_root $net]]]
  }
}
puts "cts: [llength $leaves] leaf buffers"

# the output of the leaf buffer of this clock nearest to a pin
proc nearest_leaf {iterm root} {
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $::leaves {
    lassign $leaf leaf_x leaf_y driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root near [[$iterm getInst] getName]"
  }
  return $best
}

# the net that feeds the leaf buffer of this clock nearest to a pin
proc leaf_parent {iterm root} {
  return [[[[nearest_leaf $iterm $root] getInst] findITerm A] getNet]
}

# SRAM clock gates onto the register tree
# Both clock pins of an SRAM take 50 fF, which no leaf can carry beside its
# flops. Each SRAM's gate is sized up, put beside the macro's clock pins and
# fed from the net above the nearest leaf buffer, so that it sits at the same
# depth as those flops.
set sram_gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
set gap [expr {round(2 * [lindex $::env(MACRO_PLACE_HALO) 0] * [$block getDbUnitsPerMicron])}]
foreach {inst gate root} $sram_gates {
  $gate swapMaster $sram_gate_master
  lassign [pin_location [$inst findITerm wclk]] x y
  $gate setLocation [expr {[[$inst getBBox] xMin] - $gap - [$sram_gate_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  set clock [$gate findITerm CLK]
  $clock connect [leaf_parent $clock $root]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
puts "cts: [expr {[llength $sram_gates] / 3}] SRAM clock gates on the register tree"

# Capture gates drive their flops directly
# The tree builder puts a buffer behind each gate and clocks the gate early
# to make up for it, which takes that lead out of the gate's enable budget.
# Those buffers go, the gate is sized up, and it hangs one level above the
# leaves, so that its flops still arrive with the rest of the tree.
set gate_master [[ord::get_db] findMaster $::env(CAPTURE_GATE_CELL)]
foreach gate $capture_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set queue [list $gated]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $gate swapMaster $gate_master
  set clock [$gate findITerm CLK]
  set parent [leaf_parent $clock trace_clk]
  $clock disconnect
  $clock connect $parent
  set gate_flop($gate) [lindex $sinks 0]
}

# Two leaf buffers under each capture gate
# A gate that drove its 30 or so flops alone, across up to 25 um of rows,
# read 74 ps of clock slew at TT with the cuts at their resistance, against
# a limit of 60. The flops are split by height into two halves, each behind
# a buffer at its centre, so that the gated net carries two buffer inputs.
# The buffers lie behind the gate and never switch while it is off.
set leaf_master [[ord::get_db] findMaster $::env(CAPTURE_LEAF_BUFFER)]
set capture_leaves 0
foreach gate $capture_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [pin_location $iterm] [list $iterm]]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set half [expr {[llength $sinks] / 2}]
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $leaf_master capture_leaf_$capture_leaves]
    set net [odb::dbNet_create $block capture_leaf_net_$capture_leaves]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr capture_leaves
  }
}
puts "cts: $capture_leaves leaf buffers under the capture gates"

# Port registers off the smallest tree cells
# The tree builder delays ungated flops with chains of its smallest buffers,
# which put some port registers 50 ps and more after the mean at SS, beyond
# the 40 ps that the port budgets allow. Every small buffer on the clock path
# of a register at a trace_clk port is sized up.
set small_cells [lrange $::env(CTS_BUFFERS) 0 1]
set port_cell [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 2]]
set port_pins {}
foreach pin [get_fanout -from [get_ports {core*_bundle* snoop_* tx_ready}] -endpoints_only -flat] {
  lappend port_pins $pin
}
foreach pin [get_fanin -to [get_ports {core*_stall tx_data* tx_valid}] -startpoints_only -flat] {
  lappend port_pins $pin
}
set resized 0
foreach name [lsort -unique [lmap pin $port_pins {get_full_name [get_cells -of_objects $pin]}]] {
  set pin [get_pins -quiet $name/CLK]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in $small_cells} {
      replace_cell $cell [$port_cell getName]
      incr resized
    } elseif {![string match BUF* $master] && ![string match ICG* $master]} {
      break
    }
    set pin [get_pins [get_full_name $cell]/[expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
}
puts "cts: $resized small clock buffers sized up on the paths to port registers"

# The gate and its load take about as long as a leaf buffer, give or take a
# level. A gate whose flops come out more than CTS_GATE_LATE_LIMIT after
# the mean of the tree moves one level up, at most CTS_GATE_MOVES times. One
# whose flops come out early by more than the early limit moves onto the
# output of its nearest leaf buffer instead: an early capture flop takes its
# lead out of the input ports' setup budget, which hold buffers on the same
# paths already squeeze.
set ::clock_tree_built 1
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
  if {![regexp {\(trace_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no trace_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
for {set round 0} {$round < $::env(CTS_GATE_MOVES)} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival trace_clk func_slow]
  foreach gate $capture_gates {
    set flop $gate_flop($gate)
    set pin [get_pins [string map {\\ ""} [[$flop getInst] getName]]/CLK]
    set late [expr {[clock_arrival $pin] - $mean}]
    set clock [$gate findITerm CLK]
    if {$late > $::env(CTS_GATE_LATE_LIMIT)} {
      set upper [[[driver_of [$clock getNet]] getInst] findITerm A]
      if {$upper ne "NULL"} {
        set net [$upper getNet]
        $clock disconnect
        $clock connect $net
      }
    } elseif {$late < -$::env(CTS_GATE_EARLY_LIMIT) && ![is_leaf [$clock getNet]]} {
      set net [[nearest_leaf $clock trace_clk] getNet]
      $clock disconnect
      $clock connect $net
    }
  }
}
# A gate that is still early by more than the limit, as one on an early leaf
# is, gets a clock buffer in front of its clock pin, one more in each pass.
proc gate_offset {gate mean} {
  set flop $::gate_flop($gate)
  set pin [get_pins [string map {\\ ""} [[$flop getInst] getName]]/CLK]
  return [expr {[clock_arrival $pin] - $mean}]
}
set delay_cell [lindex $::env(CTS_BUFFERS) 0]
set delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival trace_clk func_slow]
  set early {}
  foreach gate $capture_gates {
    if {[gate_offset $gate $mean] < -$::env(CTS_GATE_EARLY_LIMIT)} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach gate $early {
    set clock [get_pins [string map {\\ ""} [$gate getName]]/CLK]
    insert_buffer -buffer_cell $delay_cell -load_pins $clock \
      -buffer_name clkdelay_$delays -net_name clkdelay_net_$delays
    incr delays
  }
}
puts "cts: $delays clock buffers in front of early capture gates"

# Early leaves of the free tree
# Most flops sit behind a unit gate, a gate's delay after the free tree,
# which moves the mean arrival later. The port registers on free leaves then
# came out up to 43 ps early at SS, and the watchpoint flops, on free leaves
# too, 50 ps earlier than the capture flops that feed them, which cost the
# compare paths their setup. Each free leaf whose registers arrive early on
# average by more than the limit gets a clock buffer in front of its loads,
# one more in each pass. Registers behind the capture gates follow their
# gates above, and those behind unit gates are the mean.
proc upstream_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return [list $net ""]
  }
  return [list $net [get_cells -of_objects $driver]]
}

# the leaf net above a register's clock pin, if no unit, capture or SRAM
# gate lies between it and the clock port
proc free_leaf {pin} {
  set leaf ""
  while 1 {
    lassign [upstream_driver $pin] net cell
    if {$cell eq ""} {
      return $leaf
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match *u_unit_gate* $name] || [string match *u_capture.u_gate* $name] ||
        [string match capture_leaf* $name] || [string match *u_sram* $name]} {
      return ""
    }
    if {[string match ICG* $master]} {
      set pin [get_pins $name/CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      if {$leaf eq ""} {
        set leaf [get_full_name $net]
      }
      set pin [get_pins $name/A]
    } else {
      return ""
    }
  }
}
set leaf_delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  array unset leaf_of
  estimate_parasitics -placement
  set mean [mean_clock_arrival trace_clk func_slow]
  set offsets [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
    set clock_net [get_full_name [get_nets -of_objects $pin]]
    if {![info exists leaf_of($clock_net)]} {
      set leaf_of($clock_net) [free_leaf $pin]
    }
    set leaf $leaf_of($clock_net)
    if {$leaf eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
    if {![regexp {\(trace_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    dict lappend offsets $leaf [expr {($early + $late) / 2 - $mean}]
  }
  set early {}
  foreach leaf [lsort [dict keys $offsets]] {
    set values [dict get $offsets $leaf]
    if {[tcl::mathop::+ {*}$values] / [llength $values] < -$::env(CTS_GATE_EARLY_LIMIT)} {
      lappend early $leaf
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach net $early {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction==input"]
    insert_buffer -buffer_cell $delay_cell -load_pins $loads \
      -buffer_name leafdelay_$leaf_delays -net_name leafdelay_net_$leaf_delays
    incr leaf_delays
  }
}
puts "cts: $leaf_delays clock buffers in front of early free leaves"

estimate_parasitics -placement
set mean [mean_clock_arrival trace_clk func_slow]
foreach gate $capture_gates {
  set flop $gate_flop($gate)
  set pin [get_pins [string map {\\ ""} [[$flop getInst] getName]]/CLK]
  puts [format "cts: %s from %s, flops %+.1f ps from the mean" [string map {\\ ""} [$gate getName]] \
    [[[$gate findITerm CLK] getNet] getName] [expr {[clock_arrival $pin] - $mean}]]
}

# Watchpoint flops later
# The compares from the capture flops and the configuration registers into
# the watchpoint flops are the longest paths of the design, and the flops
# behind unit gates and capture gates arrive later than the free leaves that
# clock the watchpoints. Each watchpoint's clock gate takes
# WATCHPOINT_CLOCK_BUFFERS clock buffers in front of its clock pin; its
# flops feed trace control through a few cells.
set skew_gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^g_core\[\d+\]\.g_wp\[\d+\]\.} $name]} {
    continue
  }
  for {set step 0} {$step < $::env(WATCHPOINT_CLOCK_BUFFERS)} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/CLK] \
      -buffer_name skewdelay_$skew_gates -net_name skewdelay_net_$skew_gates
    incr skew_gates
  }
}
puts "cts: $skew_gates clock buffers in front of the watchpoint clock gates"

# Port budgets count from the registers' mean arrival, which exists only now,
# so both modes read their constraints again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_scenes tree
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > [stage_dir cts]/tree_hold.rpt

# repair at SS and FF
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# A gate sized up can overlap its neighbour, so the legalizer may shift the
# gates by a site or two before they are held again.
foreach gate $capture_gates {
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate $capture_gates {
  $gate setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

# reports
set reports [stage_dir cts]/reports
file mkdir $reports
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -scenes $scene -path_delay max -group_path_count $::env(TIMING_REPORT_PATHS) \
    -format full_clock_expanded -digits 1 > $reports/${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count $::env(TIMING_REPORT_PATHS) \
    -format full_clock_expanded -digits 1 > $reports/${scene}_hold.rpt
}
report_scenes cts
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_latency -digits 1 > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

save_stage [stage_dir cts] $::env(DESIGN_NAME)
