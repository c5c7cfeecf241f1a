# gatesyn script for gabbro_trc, run by tools/tools.mk with its inputs in SYNTH_* variables

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $env(SYNTH_THREADS)

# libraries: the standard cells first, since the first sets ps and fF
read_liberty $env(SYNTH_LIBS)
read_liberty $env(SYNTH_MACRO_LIBS)
set_dont_use $env(SYNTH_DONT_USE)

# registers stay as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Up to 64 registers behind one inferred gate. Without a bound gatesyn split
# each enable into gates of about six registers, as many as it reckons one
# ICGx1 drives with no tree; the layout builds a tree behind every gate. That gave
# 1,878 gates, each a sink of the free clock tree, and the tree toggling in
# every cycle was most of the idle power (739 gates with the bound).
set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -max_bits 64

# design
set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# gatesyn makes no clock gate from an enable that reads an input with no
# delay, under an exception or on two clocks. Every synchronous reset reads
# its reset pin and scan_mode through the scan bypass mux, so here alone the
# bounds on the reset pins go and scan_mode is timed on trace_clk. Case
# analysis still cuts the mux. The few reset registers of the register port
# stay ungated, since scan_mode reaches them across the clocks.
unset_path_exceptions -from [get_ports {trace_rst_n reg_rst_n}]
set_input_delay -clock trace_clk 0 [get_ports scan_mode]

# build
synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
file delete -force $out/stages

# reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv

# Cells as sign-off counts them: buffers, ties and the SRAMs aside.
set total 0
set logic 0
array set flavor {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} continue
  incr total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr flavor($vt)
  }
  if {[get_property $cell is_buffer] || [string match TIE* $name]} continue
  incr logic
}
set file [open $reports/counts.txt w]
puts $file "synth_cells $total"
puts $file "logic_cells $logic"
foreach vt {L R SL} {
  puts $file [format "%s_cells %d %.1f%%" $vt $flavor($vt) [expr {100.0 * $flavor($vt) / max($total, 1)}]]
}
close $file

puts "synth_cells $total"
puts "logic_cells $logic"
set slvt_share [expr {100.0 * $flavor(SL) / max($total, 1)}]
puts [format "SLVT %.1f%% LVT %.1f%% RVT %.1f%% of %d cells" $slvt_share \
  [expr {100.0 * $flavor(L) / max($total, 1)}] [expr {100.0 * $flavor(R) / max($total, 1)}] $total]
report_design_area

# gatesyn's price on leakage (figure leak_price, 0.04 by default) keeps SLVT
# to the paths that need it. A netlist over the limit is refused here.
if {$slvt_share > $env(SYNTH_SLVT_MAX_PCT)} {
  puts stderr [format "SLVT share %.1f%% is over the limit of %s%%" $slvt_share $env(SYNTH_SLVT_MAX_PCT)]
  file delete $out/$top.v
  exit 1
}
