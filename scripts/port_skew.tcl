# Clock skew and insertion delay at the port registers, one corner a session
source [file join [file dirname [info script]] .. flow settings.tcl]

setting CHECK_DB [stage_dir cts]/$::env(DESIGN_NAME).odb
setting CORNER slow

proc fail {message} {
  puts "port_skew: FAIL $message"
  exit 1
}

if {![file exists $::env(CHECK_DB)]} {
  fail "no clock tree yet: $::env(CHECK_DB) is missing"
}

# libraries of the corner
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $::env(CORNER)]} {
  fail "corner $::env(CORNER) is none of [dict keys $corner_codes]"
}
set code [dict get $corner_codes $::env(CORNER)]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)

# A clock whose port still drives its sinks has no tree.
set block [ord::get_db_block]
foreach clock_port {trace_clk reg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "no clock tree yet: $clock_port drives $direct clock pins directly in $::env(CHECK_DB)"
  }
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(SET_RC_TCL)
if {$routed} {
  set spef [file join $::env(TMPDIR) port_skew_[pid].spef]
  extract_for_timing $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Port registers: the flops that take an input port or drive an output
# port, found through the timing graph. Clock gates and SRAMs are left out.
proc register_of {pin} {
  set instance [get_cells -of_objects $pin]
  if {![string match *DFF* [get_property $instance ref_name]] &&
      ![string match SDF* [get_property $instance ref_name]]} {
    return ""
  }
  return [get_full_name $instance]
}

proc port_registers {inputs outputs} {
  set registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set name [register_of $pin]
      if {$name ne ""} {
        dict set registers $name 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      set name [register_of $pin]
      if {$name ne ""} {
        dict set registers $name 1
      }
    }
  }
  return [dict keys $registers]
}

# latency of a register's rising clock edge, midway between early and late
proc latency {instance clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $instance/CLK]]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set interfaces {
  core trace_clk {core*_bundle*} {core*_stall}
  snoop trace_clk {snoop_*} {}
  tx trace_clk {tx_ready} {tx_data* tx_valid}
  csr reg_clk {csr_req csr_we csr_addr* csr_wdata*} {csr_ack csr_rdata*}
}

# Sign-off allows a port register 5% of the period or 30 ps off the clock's
# mean arrival on ASAP7, so we hold each interface to the larger of the two.
set failures 0
puts "port_skew: corner $::env(CORNER), parasitics $parasitics, $::env(CHECK_DB)"
puts [format "%-6s %-10s %9s %14s %9s %9s %9s %9s %9s" \
  interface clock registers clock_mean_ps min_ps max_ps skew_ps off_ps limit_ps]
foreach {interface clock inputs outputs} $interfaces {
  set mean [mean_clock_arrival $clock]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set registers [port_registers [get_ports -quiet $inputs] [get_ports -quiet $outputs]]
  set times {}
  foreach register $registers {
    set time [latency $register $clock]
    if {$time eq ""} {
      fail "no $clock arrival at $register"
    }
    lappend times $time
  }
  if {![llength $times]} {
    fail "no register found at the $interface ports"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set off [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-6s %-10s %9d %14.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
    $interface $clock [llength $times] $mean $low $high [expr {$high - $low}] $off $limit]
  puts [format "FIGURE port_skew_%s_%s_ps %.1f" $interface $::env(CORNER) [expr {$high - $low}]]
  puts [format "FIGURE port_insertion_%s_%s_ps %.1f" $interface $::env(CORNER) \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  if {$off > $limit} {
    incr failures
  }
}

# Clock slew at the register clock pins, for the record. Sign-off judges
# it at TT against 60 ps.
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "port_skew: worst clock pin slews at $::env(CORNER) of [llength $slews]"
foreach entry [lrange $slews 0 19] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}
puts [format "FIGURE clock_slew_max_%s_ps %.1f" $::env(CORNER) [lindex $slews 0 0]]

if {$failures} {
  fail "$failures interfaces have port registers beyond their limit at $::env(CORNER)"
}
puts "port_skew: PASS at $::env(CORNER)"
