# Standard-cell power of one bench workload from its activity, at TT
source [file join [file dirname [info script]] .. flow settings.tcl]

setting CHECK_DB [stage_dir place]/$::env(DESIGN_NAME)_placed.odb
setting ACTIVITY_SCOPE gabbro_trc_tb/dut

proc fail {message} {
  puts "power_ratio: FAIL $message"
  exit 1
}

foreach name {WORKLOAD ACTIVITY} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CHECK_DB) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# typical corner, as sign-off reports power
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(SET_RC_TCL)
if {$routed} {
  set spef [file join $::env(TMPDIR) power_ratio_[pid].spef]
  extract_for_timing $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Before the tree a clock port drives thousands of pins, and its slew runs
# far off the cells' power tables (each ICGx1 then shows about 49 uW). The
# clocks stay ideal until there is a tree, with no clock transition.
set tree 1
foreach clock_port {trace_clk reg_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set tree 0
    }
  }
}
if {$tree} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  read_sdc $::env(SDC_FILE)
  set clocks "ideal, no clock tree yet"
}

# activity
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

report_power
set power [sta::design_power [lindex [sta::scenes] 0]]
set groups {}
foreach {internal switching leakage group_total} [lrange $power 4 end] {
  lappend groups $group_total
}
if {[llength $groups] < 4} {
  fail "report of the power groups not read"
}

# The groups are sequential, combinational, clock, macro and pad. Standard
# cells are the first three.
lassign $groups sequential combinational clock macro
set cells [expr {1000.0 * ($sequential + $combinational + $clock)}]
puts "power_ratio: $::env(WORKLOAD), parasitics $parasitics, clocks $clocks, activity of $annotated of $total pins"
puts [format "FIGURE power_%s_cells_mw %.4f" $::env(WORKLOAD) $cells]
puts [format "FIGURE power_%s_macro_mw %.4f" $::env(WORKLOAD) [expr {1000.0 * $macro}]]
puts [format "FIGURE activity_%s_pins %d %d" $::env(WORKLOAD) $annotated $total]

# Optional: every cell's power, for the breakdown by unit and by kind of cell
# that 'power_ratio.py units' writes from it
if {[info exists ::env(POWER_CELLS)]} {
  report_power -instances [get_cells *] -digits 4 -format json > $::env(POWER_CELLS)
  puts "power_ratio: each cell's power written to $::env(POWER_CELLS)"
}
