# Writes the eqcheck job for a netlist against the RTL, or against an earlier netlist, and runs it; exits with eqcheck's code

set top $env(EQ_TOP)
set held $env(EQ_HELD)
set scan_outputs $env(EQ_SCAN_OUTPUTS)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input one level below
file mkdir $env(EQ_DIR)
set folder [exec readlink -f $env(EQ_DIR)]
set inputs $folder/in
file delete -force $inputs $folder/report.json $folder/eqcheck.log
file mkdir $inputs

# The golden is either the RTL, read without the scan outputs, or with
# EQ_GOLDEN_NETLIST a netlist of an earlier release, compared register by
# register.
set golden_netlist [expr {[info exists env(EQ_GOLDEN_NETLIST)] ? $env(EQ_GOLDEN_NETLIST) : ""}]
if {$golden_netlist eq ""} {
  # reference from the RTL, without the scan outputs
  set words [list --top $top --threads $env(EQ_THREADS) -o $inputs/ref.v --findings $inputs/ref.found]
  foreach lib $env(EQ_LIBS) {
    lappend words --lib $lib
  }
  foreach port $scan_outputs {
    lappend words --remove-port $port
  }
  foreach parameter $env(EQ_PARAMETERS) {
    lappend words -G$parameter
  }
  exec gatesyn ref {*}$words {*}$env(EQ_RTL) >@ stdout 2>@ stderr

  # Where the RTL leaves values open, any value of the netlist passes there.
  set open {}
  set findings [open $inputs/ref.found]
  foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      lappend open $line
    }
  }
  close $findings
  if {[llength $open]} {
    puts "RTL findings that leave values open:\n[join $open \n]"
    set golden_x dont_care
  } else {
    set golden_x free
  }
} else {
  file copy $golden_netlist $inputs/golden.v
}

# netlist copy with the scan outputs turned into plain wires
set file [open $env(EQ_NETLIST)]
set text [read $file]
close $file
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set list_start [string first "(" $header]
set list_end [string last ")" $header]
set ports [lmap port [split [string range $header [expr {$list_start + 1}] [expr {$list_end - 1}]] ,] { string trim $port }]
foreach port $scan_outputs {
  set ports [lsearch -all -inline -exact -not $ports $port]
  set declaration [string map [list PORT $port] {\moutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)PORT\s*;}]
  if {![regsub $declaration $body "wire\\1$port;" body]} {
    puts stderr "the netlist declares no output $port"
    exit 4
  }
}
set header "[string range $header 0 $list_start][join $ports ",\n    "][string range $header $list_end end]"
set file [open $inputs/netlist.v w]
puts -nonewline $file $header$body
close $file

set quoted [lmap lib $env(EQ_LIBS) { string cat ' $lib ' }]
set constants [join [lmap {port value} $held { string cat "$port: $value" }] ", "]
set job [open $folder/job.yaml w]
if {$golden_netlist eq ""} {
  file copy $env(EQ_HINTS) $inputs/hints
  puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/netlist.v', 'in/ref.v.boxes'\]
mode: replace
golden_x: $golden_x
coarse_cells: true
hints: \['in/hints'\]"
} else {
  puts $job "input_paths: \['in/golden.v', 'in/netlist.v'\]
registers: paired"
}
puts $job "verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join $quoted {, }]\]
clock: \[[join $env(EQ_CLOCKS) {, }]\]
control_rule: off
constants: {$constants}
clock_gates: as_enables
threads: $env(EQ_THREADS)
budget_wall_s: $env(EQ_WALL_S)
report_json: report.json
log_file: eqcheck.log"
close $job

cd $folder
set code [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$code} {
  set status [lindex [dict get $options -errorcode] 2]
  puts stderr "eqcheck did not pass: $message"
  exit [expr {[string is integer -strict $status] && $status > 0 ? $status : 5}]
}
puts "eqcheck: equivalent"
