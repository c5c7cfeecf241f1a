# Layout settings for gabbro_trc, by stage

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name value} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# design and kit
setting DESIGN_NAME gabbro_trc
setting FLOW_HOME /opt/orfs/flow
setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
setting BUILD_DIR $root/build
setting SYNTH_NETLIST_FILES $::env(BUILD_DIR)/syn/gabbro_trc.v
setting SDC_FILE $root/constraints/gabbro_trc_func.sdc
setting SHIFT_SDC_FILE $root/constraints/gabbro_trc_shift.sdc
setting TECH_LEF $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
setting SC_LEF [lmap vt {R L SL} {
  string cat $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}]
setting ADDITIONAL_LEFS $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
setting MAKE_TRACKS $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
setting SET_RC_TCL $::env(PLATFORM_DIR)/setRC.tcl
setting PLACE_SITE asap7sc7p5t
setting TAP_CELL_NAME TAPCELL_ASAP7_75t_R

# Slow corner only: SS, 0.63 V, 100 C for every threshold voltage. The SRAM
# has a typical view alone, which the constraints derate by 10%.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  set lib $::env(PLATFORM_DIR)/lib/NLDM
  lappend slow_libs \
    $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
setting LIB_FILES $slow_libs

# Fast (FF) and typical (TT) corners, read from the clock tree on. The SRAM's
# typical view stands in at both, derated as at the slow corner.
proc corner_libs {corner} {
  set lib $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib/fakeregfile_128x64.lib
  return $files
}
setting FAST_LIB_FILES [corner_libs FF]
setting TYPICAL_LIB_FILES [corner_libs TT]

# floorplan
setting CORE_UTILIZATION 52
setting CORE_ASPECT_RATIO 1.6
setting CORE_BAND_ROWS 169
setting CORE_WIDTH 142.29
setting MACRO_PLACE_HALO {1.08 0.54}
setting IO_PLACER_H {M4 M6}
setting IO_PLACER_V {M5 M7}
setting MIN_ROUTING_LAYER M2
setting MAX_ROUTING_LAYER M7
set sram_master fakeregfile_128x64
set bands 5

# Taps 25 um apart in a row keep every cell well within the kit's 30 um of a
# tap, provided no row beside a macro is shorter than 14 um.
set tap_distance 25
set spine_fraction 0.12
set min_tap_row 14.0

# scan
set scan_chains 16
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}
set scan_leaf_loads 32
set scan_buffer BUFx4_ASAP7_75t_R

# placement
setting PLACE_DENSITY 0.66
setting TIMING_REPORT_PATHS 10

# port buffers, put in ahead of the clock tree, and the ports that case
# analysis holds in both modes
setting PORT_BUFFER_CELL BUFx2_ASAP7_75t_L
setting CONSTANT_PORTS {scan_en scan_mode}

# clock tree
# Most of idle power is the part of the tree ahead of the clock gates, whose
# buffers often drive one or two gates. With BUFx3 to choose from as well,
# idle power fell from 5.02 to 4.37 mW on the same placement. BUFx2 saved a
# little more, but its chains put port registers up to 68 ps off the mean.
# On the paths to port registers the first two cells are sized up to the
# third after the tree is built.
setting CTS_BUFFERS {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
setting CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
setting CTS_WIRE_LAYER M5
setting CTS_SINK_CLUSTER_SIZE 24
setting CTS_SINK_CLUSTER_DIAMETER 20
setting CAPTURE_GATE_CELL ICGx4_ASAP7_75t_L
setting CAPTURE_LEAF_BUFFER BUFx6f_ASAP7_75t_L
setting SRAM_GATE_CELL ICGx8DC_ASAP7_75t_L
setting CTS_GATE_EARLY_LIMIT 20

# Behind the unit gates most flops arrive later than the free leaves, so a
# capture gate more than 10 ps after the mean moves up a level. At 20 the
# capture flops of core 3 came out 28 ps late and took that from the
# watchpoint compares that they feed.
setting CTS_GATE_LATE_LIMIT 10

# One move up at most. With the pins at release 1.0's places a second move
# hung the capture gates of cores 2 and 3 on a net near the root, whose
# routed wires put their flops 46 ps after the mean at SS.
setting CTS_GATE_MOVES 1

# Each watchpoint's clock gate takes this many clock buffers in front of it,
# which moves its flops towards the mean of the capture flops and the
# configuration registers that feed its compares. Two cost the paths into
# trace control more than they gave.
setting WATCHPOINT_CLOCK_BUFFERS 1

# Clock slew is judged at TT, where it must stay under 60 ps. The tree is
# built at SS, whose edges are about a sixth slower, so it aims at 70 ps.
setting CTS_MAX_SLEW 70

# Repair after the tree, in ps. The hold buffers on the core input ports
# cost setup at SS: with a hold margin of 5 sign-off's setup there missed by
# 2.7 ps. With a margin of 2 it met by 8.9 ps, but one register-port input
# missed hold at FF by 1.4 ps, where our extraction had it about 3.4 ps
# better than sign-off's. Hence 4.
setting SETUP_MARGIN 5
setting HOLD_MARGIN 4

# The tree stage repairs setup to a margin of its own. The watchpoint
# compares lose 6 to 10 ps from the tree to the routed layout, more than the
# ECO's repair takes back: with 5 here the routed design ended at -0.1 ps at
# SS, with 12 at +12.0.
setting CTS_SETUP_MARGIN 12

# Hold trim on the routed layout, in ps
# Repair leaves the capture paths behind the core input ports 10 to 30 ps
# over the hold margin at FF, and each ps of hold there costs two to four of
# setup at SS. The ECO stage sizes their hold buffers down, moves them to LVT
# or takes them out while each endpoint keeps HOLD_TRIM_MARGIN at FF. That is
# HOLD_MARGIN plus the 3.4 ps seen above, rounded up. On these paths our
# extraction reads hold 2 to 5 ps below sign-off's.
setting HOLD_TRIM_PORTS {core*_bundle*}
setting HOLD_TRIM_MARGIN 8
setting HOLD_TRIM_CELLS [concat {*}[lmap vt {R L} {
  lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_$vt}
}]]

# routing
setting MIN_CLOCK_ROUTING_LAYER M4
# M6 carries no cell pins, and over the SRAM column it is the only layer
# that runs east-west. There the grid's via stacks from M5 to M8 leave M6
# pads 1.5 um high every 2.5 um, which global routing counts as blockages.
# With the layer adjusted by 0.25, 82 gcell edges over the column read as
# overflowed, every one with free tracks. 0.05 still left 6.
setting ROUTE_LAYER_ADJUSTMENT {M2-M5 0.25 M6 0.0 M7 0.25}
setting RCX_RULES $::env(PLATFORM_DIR)/rcx_patterns.rules

# A detailed route that has not converged stops after this many iterations
# with its violations, which drc.rpt then lists.
setting DETAILED_ROUTE_END_ITERATION 40
setting SRAM_RAIL_START 0.120
setting ROUTE_REPAIR_ROUNDS 3
setting ECO_ROUNDS 3

# Detailed routing around the SRAM pins
# The SRAM's M4 supply rails end 24 nm from its pin column, and a third of
# its pins sit right in front of a rail end. Routed against that view, the
# router finds no legal way in and leaves thousands of violations there,
# shorts to the rails among them. We route first against a copy of the view
# whose rails end SRAM_RAIL_START in, behind the M4 obstruction, then put the
# SRAMs back on the kit's view and let the router mend what is left. Nets on
# SRAM pins near a violation that stays lose their wires and go through both
# passes again with another seed.
proc sram_access_view {folder} {
  global sram_master
  set access ${sram_master}_access
  set db [ord::get_db]
  if {[$db findMaster $access] ne "NULL"} {
    return $access
  }
  set handle [open [lindex $::env(ADDITIONAL_LEFS) 0]]
  set view [read $handle]
  close $handle
  regsub -all "\\m$sram_master\\M" $view $access view
  regsub -all {RECT 0\.048 ([0-9.]+) 8\.312 ([0-9.]+) ;} $view \
    "RECT $::env(SRAM_RAIL_START) \\1 8.312 \\2 ;" view
  set handle [open $folder/$access.lef w]
  puts -nonewline $handle $view
  close $handle
  read_lef $folder/$access.lef
  return $access
}

proc sram_view {srams master} {
  foreach inst $srams {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# one pass of the router, which returns the places of the violations left
proc route_pass {report seed} {
  detailed_route -output_drc $report -or_seed $seed \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

proc detailed_route_around_srams {folder} {
  global sram_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set access [sram_access_view $folder]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }

  sram_view $srams $access
  route_pass $folder/drc_access.rpt 0
  sram_view $srams $sram_master
  set markers [route_pass $folder/drc.rpt 0]

  set reach [expr {round(0.5 * $dbu)}]
  for {set round 1} {[llength $markers] > 0 && $round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    set nets {}
    foreach {match x0 y0 x1 y1} $markers {
      set x0 [expr {round($x0 * $dbu) - $reach}]
      set y0 [expr {round($y0 * $dbu) - $reach}]
      set x1 [expr {round($x1 * $dbu) + $reach}]
      set y1 [expr {round($y1 * $dbu) + $reach}]
      foreach inst $srams {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          set box [$iterm getBBox]
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend nets $net
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    puts "detailed route: [expr {[llength $markers] / 5}] violations left, [llength $nets] SRAM nets routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    sram_view $srams $access
    route_pass $folder/drc_access.rpt $round
    sram_view $srams $sram_master
    set markers [route_pass $folder/drc.rpt $round]
  }
  return [expr {[llength $markers] / 5}]
}

# finish
# Fill comes in each threshold voltage, since a gap takes the implant of the
# cells beside it.
setting FILL_CELLS [concat {*}[lmap vt {R L SL} {
  list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}]]
setting KLAYOUT_TECH_FILE $::env(PLATFORM_DIR)/KLayout/asap7.lyt
setting GDS_FILES [lmap vt {R L SL} {
  string cat $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}]

# libraries and technology, read by every stage
proc load_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Timing from the clock tree on: both modes at the slow and the fast corner.
# The stages before read the slow libraries alone.
proc load_fast_libraries {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {$lib ni $::env(LIB_FILES)} {
      read_liberty $lib
    }
  }
}

# Slew on data nets
# Sign-off read up to 328 ps at SS on nets that repair had left just under
# the cells' limit of 320 ps, so the flow's repairs aim below that limit.
setting DATA_MAX_SLEW 290

proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::env(DATA_MAX_SLEW) [current_design]
  }
}

proc define_scenes {} {
  read_constraints
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
}

# The platform's RC script gives via resistance in kilohms, which lands in
# the technology as that many ohms, so the extractor took every cut at about
# zero. A clock net of 31 flops read 67.6 ps of slew at TT that way and
# 74.1 ps with the cuts at their ohms, as sign-off extracts them. Values in
# ohms a cut.
setting VIA_RESISTANCE {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Extracted parasitics reach the timer through a SPEF file, which every
# OpenROAD build reads. An extraction alone leaves the timer without wires.
proc extract_for_timing {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# one line a scene: setup and hold, worst and total, in ps
proc report_scenes {stage} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "%s: %-10s setup %7.1f tns %9.1f  hold %7.1f tns %9.1f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# each stage leaves a database for the next and a DEF for the open tools
proc save_stage {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Cells behind ports that case analysis holds in both modes
# The timer sees no edge on these nets, so repair sizes their buffers and
# inverters down to the smallest cells, which left slews near 0.7 ns on long
# wires. Sign-off still judges those slews, so from detailed placement on
# the cells keep the size they were placed with. Repair at placement can
# still put a cell below x1 into a cone (an INVxp33 driving two buffers read
# 0.64 ns at sign-off), so those are taken to x2 first. Returns how many
# cells there are.
proc keep_constant_cones {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set queue [lmap port $::env(CONSTANT_PORTS) {[$block findBTerm $port] getNet}]
  set held 0
  array set kept {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] &&
          ![info exists kept($inst)]} {
        if {[regexp {^(BUF|INV)(?:xp33|xp67|x1)(_ASAP7_75t_\w+)$} $master -> kind flavor]} {
          $inst swapMaster [$db findMaster ${kind}x2$flavor]
        }
        set kept($inst) 1
        $inst setDoNotTouch 1
        incr held
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $held
}

proc stage_dir {stage} {
  return [file join $::env(BUILD_DIR) $stage]
}
