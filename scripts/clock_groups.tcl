# Every cell of a layout in the group that its power is counted in: the
# trace clock tree ahead of the first clock gates, those gates, the flops
# that see every edge, what lies behind a gate, the register clock's tree,
# hold and port buffers, the scan enable tree and the rest of the logic.
# Writes one line a cell: name, master, group, the number of gates above it
# and the nearest of them.
source [file join [file dirname [info script]] .. flow settings.tcl]

setting CHECK_DB [stage_dir final]/$::env(DESIGN_NAME).odb
setting GROUPS_OUT [stage_dir checks]/clock_groups.tsv

proc fail {message} {
  puts "clock_groups: FAIL $message"
  exit 1
}
if {![file exists $::env(CHECK_DB)]} {
  fail "$::env(CHECK_DB) is missing"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    return buffer
  }
  if {[$master isSequential]} {
    return flop
  }
  return logic
}

# Walk each clock from its port through buffers, inverters and gates. A
# cell's depth is the number of gates between it and the port.
array set group {}
array set depth {}
array set above {}
foreach clock {trace_clk reg_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the port $clock"
  }
  set queue [list [$bterm getNet] 0 -]
  set seen_nets($clock) 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net level gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists group($name)]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set k [kind [$inst getMaster]]
      set prefix [expr {$clock eq "reg_clk" ? "reg_clk " : ""}]
      set above($name) $gate
      if {$k eq "buffer"} {
        set group($name) "${prefix}tree"
        set depth($name) $level
        lappend queue [[$inst getFirstOutput] getNet] $level $gate
      } elseif {$k eq "gate" && $pin eq "CLK"} {
        set group($name) "${prefix}gate"
        set depth($name) $level
        lappend queue [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [string map {\\ {}} $name]
      } elseif {$k eq "flop" && $pin eq "CLK"} {
        set group($name) "${prefix}register"
        set depth($name) $level
      } elseif {$k eq "macro"} {
        set group($name) "${prefix}sram"
        set depth($name) $level
      }
    }
  }
}

set counts [dict create]
set out [open $::env(GROUPS_OUT) w]
puts $out "# cell\tmaster\tgroup\tgates_above\tnearest_gate"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[info exists group($name)]} {
    set g $group($name)
    set d $depth($name)
    set a $above($name)
  } else {
    set d -
    set a -
    set k [kind $master]
    if {[regexp {^(FILLER|DECAP|TAP|ENDCAP)} [$master getName]] ||
        [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set g "fill, taps and end caps"
    } elseif {[string match hold* $name]} {
      set g "hold buffer"
    } elseif {[regexp {^(input|output|port_buffer_)} $name]} {
      set g "port buffer"
    } elseif {[string match scan_en_tree* $name]} {
      set g "scan enable tree"
    } elseif {$k eq "flop"} {
      set g "register off the clock"
    } else {
      set g logic
    }
  }
  dict incr counts $g
  puts $out "[string map {\\ {}} $name]\t[$master getName]\t$g\t$d\t$a"
}
close $out
foreach {g n} $counts {
  puts "clock_groups: $g $n"
}
puts "clock_groups: done"
