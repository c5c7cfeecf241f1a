# Power by kind and static IR drop of one bench workload on the final layout, at TT
source [file join [file dirname [info script]] .. flow settings.tcl]

setting CHECK_DB [stage_dir final]/$::env(DESIGN_NAME).odb
setting ACTIVITY_SCOPE gabbro_trc_tb/dut
setting SOURCES [stage_dir pdn]/sources.toml
setting POWER_IR_DIR [stage_dir power_ir]
setting IR_POWER_SCALE 1.25
setting SRAM_ACTIVE_MW 2.5
setting SRAM_IDLE_MW 0.1

proc fail {message} {
  puts "power_ir: FAIL $message"
  exit 1
}

foreach name {WORKLOAD ACTIVITY} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CHECK_DB) $::env(ACTIVITY) $::env(SOURCES)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
set workload $::env(WORKLOAD)
set out $::env(POWER_IR_DIR)
file mkdir $out

# typical corner, as sign-off reports power
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "FIGURE die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# The platform's values stop at M7, and the grid solver refuses a layer
# without one. We give M8 and M9 0.01, a little above the extraction rules'
# 8.4e-3 and 8.9e-3. They carry no signals, so their capacitance is a filler.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# parasitics, clocks at the signed-off period, activity
extract_for_timing $out/${workload}_typical.spef
file delete $out/${workload}_typical.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "power_ir: trace_clk period %.0f ps" [get_property [get_clocks trace_clk] period]]

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation report_activity_annotation
puts $annotation
set annotated 0
set total 0
foreach {line source count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
  incr total $count
  if {$source ne "unannotated"} {
    incr annotated $count
  }
}
if {$annotated == 0} {
  fail "no pin got activity from $::env(ACTIVITY)"
}
puts "FIGURE activity_pins $annotated $total"

# Power by kind
# design_power gives the design's internal, switching, leakage and total,
# then the same four for the sequential, combinational, clock, macro and pad
# groups.
report_power
set power [sta::design_power [lindex [sta::scenes] 0]]
if {[llength $power] < 24} {
  fail "report of the power groups not read"
}
foreach group {total sequential combinational clock macro pad} {index} {0 4 8 12 16 20} {
  lassign [lrange $power $index [expr {$index + 3}]] internal switching leakage sum
  puts [format "FIGURE power_%s_mw %.4f %.4f %.4f %.4f" $group \
    [expr {1000 * $internal}] [expr {1000 * $switching}] [expr {1000 * $leakage}] [expr {1000 * $sum}]]
}
report_power -instances [get_cells *] -digits 4 -format json > $out/$workload.cells.json

# SRAM enables
# An SRAM counts as active, at SRAM_ACTIVE_MW, if either enable is high at
# any time in the window, and as idle, at SRAM_IDLE_MW, only if both stay
# low. Counting an SRAM by its enable duty would be lower, and not safe for
# a run whose bursts are shorter than the window.
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 10} {
  fail "found [llength $srams] SRAMs, expected 10"
}
set sram_power {}
set active_srams 0
foreach sram $srams {
  set name [get_full_name $sram]
  set duties {}
  foreach pin {wen_in ren_in} {
    lassign [get_property [get_pins $name/$pin] activity] density duty origin
    lappend duties $duty
  }
  set active [expr {[tcl::mathfunc::max {*}$duties] > 0.0}]
  incr active_srams $active
  set budget [expr {$active ? $::env(SRAM_ACTIVE_MW) : $::env(SRAM_IDLE_MW)}]
  dict set sram_power $name [expr {$budget * 1e-3}]
  puts [format "FIGURE sram %s %.4f %.4f %s %.2f" $name {*}$duties [expr {$active ? "active" : "idle"}] $budget]
}
puts "power_ir: $workload, $active_srams of [llength $srams] SRAMs active"

# IR drop at IR_POWER_SCALE times the workload's power: every cell at that
# multiple of its own power from the activity, every SRAM at that multiple
# of its budget.
set scale $::env(IR_POWER_SCALE)
set scaled 0
set cells_w 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $sram_power $plain]} {
    set watts [dict get $sram_power $plain]
  } else {
    set cell [get_cells $name]
    set watts [lindex [sta::instance_power $cell [lindex [sta::scenes] 0]] 3]
    set cells_w [expr {$cells_w + $watts}]
  }
  if {$watts > 0.0} {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    incr scaled
  }
}
puts [format "FIGURE ir_power_mw %.4f %.4f %.4f" [expr {1000 * $cells_w}] \
  [expr {1000 * [tcl::mathop::+ {*}[dict values $sram_power]]}] $scale]
puts "power_ir: $scaled instances at $scale times their power"

# feed points under the bump pads, a 1 um square each
set handle [open $::env(SOURCES)]
set text [read $handle]
close $handle
set handle [open [lsearch -inline $::env(TYPICAL_LIB_FILES) *SEQ_RVT_TT*]]
if {![regexp {nom_voltage\s*:\s*([\d.]+)} [read $handle 4000] -> supply]} {
  fail "no nominal voltage in the TT library"
}
close $handle
puts "power_ir: supply $supply V"
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    fail "no sources of $net in $::env(SOURCES)"
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc $out/${workload}_$net.vsrc
  set handle [open $vsrc w]
  set count 0
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $body] {
    puts $handle "$x, $y, 1.0, $voltage"
    incr count
  }
  close $handle
  if {$count == 0} {
    fail "no feed points of $net read"
  }

  with_output_to_variable report [list analyze_power_grid -net $net -vsrc $vsrc \
    -voltage_file $out/${workload}_$net.voltage.csv]
  puts $report
  if {![regexp {Worstcase IR drop\s*:\s*([-\d.eE+]+)\s*V} $report -> drop]} {
    fail "no worst IR drop read for $net"
  }
  if {![regexp {Total power\s*:\s*([-\d.eE+]+)\s*W} $report -> solved]} {
    fail "no total power read for $net"
  }
  puts [format "FIGURE ir_%s %.3f %.4f %d %.4f" $net [expr {1000 * abs($drop)}] \
    [expr {100 * abs($drop) / $supply}] $count [expr {1000 * $solved}]]
}
puts "power_ir: $workload done"
