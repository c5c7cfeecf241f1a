# Static IR drop of one bench workload, fed at the bumps
source [file join [file dirname [info script]] .. flow settings.tcl]

setting CHECK_DB [stage_dir place]/$::env(DESIGN_NAME)_placed.odb
setting ACTIVITY_SCOPE gabbro_trc_tb/dut
setting SOURCES [stage_dir pdn]/sources.toml
setting CHECK_DIR [stage_dir checks]/ir_drop

proc fail {message} {
  puts "ir_drop: FAIL $message"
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
file mkdir $::env(CHECK_DIR)

# typical corner, as for power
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
set block [ord::get_db_block]

# The platform's values stop at M7, and the grid solver refuses a layer
# without one. M8 and M9 carry no signals, so their capacitance is a filler.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $::env(TMPDIR) ir_drop_[pid].spef]
  extract_for_timing $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# clocks as in the power check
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
}
read_sdc $::env(SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# An SRAM whose enables are high at any time in the window draws 2.5 mW, one
# whose enables stay low 0.1 mW. Its own typical-only Liberty power is unused.
set active_srams 0
set srams 0
foreach instance [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  set active 0
  foreach pin {wen_in ren_in} {
    if {[lindex [get_property [get_pins [get_full_name $instance]/$pin] activity] 1] > 0.0} {
      set active 1
    }
  }
  set power [expr {$active ? 2.5e-3 : 0.1e-3}]
  set_pdnsim_inst_power -inst [get_full_name $instance] -power $power
  incr srams
  incr active_srams $active
}
if {$srams != 10} {
  fail "found $srams SRAMs, expected 10"
}

# feed points under the bump pads
set sources [open $::env(SOURCES)]
set text [read $sources]
close $sources
set library [open $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
if {![regexp {nom_voltage\s*:\s*([\d.]+)} [read $library 4000] -> supply]} {
  fail "no nominal voltage in the TT library"
}
close $library
puts "ir_drop: $::env(WORKLOAD), supply $supply V, $active_srams of $srams SRAMs active"
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    fail "no sources of $net in $::env(SOURCES)"
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc $::env(CHECK_DIR)/$::env(WORKLOAD)_$net.vsrc
  # a 1 um square at each point on the M9 strap
  set stream [open $vsrc w]
  set count 0
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $body] {
    puts $stream "$x, $y, 1.0, $voltage"
    incr count
  }
  close $stream
  if {$count == 0} {
    fail "no feed points of $net read"
  }

  with_output_to_variable report [list analyze_power_grid -net $net -vsrc $vsrc \
    -voltage_file $::env(CHECK_DIR)/$::env(WORKLOAD)_$net.voltage.csv]
  puts $report
  if {![regexp {(?i)worst\w*\s*(?:case)?\s*IR drop\s*:?\s*([-\d.eE+]+)\s*(m?V)} $report -> drop unit]} {
    fail "no worst IR drop read for $net"
  }
  if {$unit eq "mV"} {
    set drop [expr {$drop / 1000.0}]
  }
  set percent [expr {100.0 * abs($drop) / $supply}]
  puts [format "FIGURE ir_drop_%s_%s_pct %.3f" $::env(WORKLOAD) $net $percent]
  puts [format "ir_drop: %s %s worst %.2f mV, %.3f%% of %.2f V from %d feed points" \
    $::env(WORKLOAD) $net [expr {1000.0 * abs($drop)}] $percent $supply $count]
}
