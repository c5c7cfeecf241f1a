# Floorplan: outline, SRAM column, pins, taps
source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h [expr {double([$site getHeight]) / $dbu}]

# cell and SRAM area from the netlist
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isBlock]} {
    error "unexpected macro [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 10} {
  error "expected 10 instances of $sram_master, found [llength $srams]"
}

# Core size. The outline was frozen with the RTL: 52% of that netlist's cell
# and SRAM area at 1.6:1 gave a core of CORE_BAND_ROWS rows in each of the
# five bands and CORE_WIDTH wide, so that the die came out at exactly 1.6:1
# on the 1 nm grid. Later netlists keep that outline.
set aspect $::env(CORE_ASPECT_RATIO)
set band_rows $::env(CORE_BAND_ROWS)
set margin_x 1.08
set core_h [expr {$band_rows * $bands * $row_h}]
set core_w $::env(CORE_WIDTH)
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$aspect * $die_w}]
set core_x0 $margin_x
set core_y0 [expr {floor(($die_h - $core_h) / 2 / $row_h) * $row_h}]
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set band_h [expr {$core_h / $bands}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $core_w $core_h $die_w $die_h]
puts [format "floorplan: utilization %.1f%%, five bands of %.2f um" \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_w * $core_h)}] $band_h]

# SRAM column
# Band 0 is the snoop band at the top, band N+1 holds core N. Sources 2N and
# 2N+1 belong to core N, 8 and 9 to the snoop. The even source takes the west
# slot. Orientation R0 keeps the pins on the west edge, facing the packers.
# The spine east of the column keeps rows of at least 14 um beside the
# macros, since shorter rows get no taps.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set sram_w [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_h [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set spine [expr {max($spine_fraction * $core_w, $min_tap_row + $halo_x + 0.5)}]

# The SRAM pins sit on M4 at a 0.144 um pitch from 0.06 um above the macro's
# origin. An origin on a multiple of 0.048 um in y puts every pin on an M4
# track, and one on a multiple of 0.432 um in x is on both the site grid and
# the M5 tracks.
set x_step 0.432
set y_step 0.048
set east_x [expr {floor(($core_x1 - $spine - $sram_w) / $x_step) * $x_step}]
set west_x [expr {floor(($east_x - $sram_w - 2 * $halo_x) / $x_step) * $x_step}]

foreach inst $srams {
  if {![regexp {g_source\\?\[(\d+)\\?\]} [$inst getName] -> source]} {
    error "cannot tell the source of [$inst getName]"
  }
  if {$source >= 8} {
    set band 0
  } else {
    set band [expr {$source / 2 + 1}]
  }
  set band_bottom [expr {$core_y1 - ($band + 1) * $band_h}]
  set y [expr {round(($band_bottom + ($band_h - $sram_h) / 2) / $y_step) * $y_step}]
  if {$y < $band_bottom || $y + $sram_h > $band_bottom + $band_h} {
    error "band $band of [format %.2f $band_h] um cannot hold [$inst getName]"
  }
  set x [expr {$source % 2 ? $east_x : $west_x}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s source %d band %d at (%.3f, %.3f)" [$inst getName] $source $band $x $y]
}

# Ties. Each SRAM gets its own for its tied pins (wmask_in), so that these
# make one short net along its pin edge instead of 64 wires into the column.
# Every other tied pin gets a tie of its own.
set tie_nets {}
foreach inst $srams {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      dict lappend groups [[$driver getInst] getMaster] $iterm
    }
  }
  dict for {master iterms} $groups {
    # Plain names, and the net's apart from the cell's: a netlist reader
    # took a cell and a net of one escaped name for the same object.
    set index [llength $tie_nets]
    set tie [odb::dbInst_create $block $master sram_tie_$index]
    set net [odb::dbNet_create $block sram_tie_net_$index]
    [$tie getFirstOutput] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend tie_nets $net
  }
}
repair_tie_fanout
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# Rows are cut around the macros with the halo, and pieces shorter than
# 14 um are dropped because they would get no tap. That leaves no row in the
# channel between the two SRAMs of a band.
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $min_tap_row

# Soft blockages at the channel mouths, 3 um deep above and below each SRAM
# row, keep logic out of the way of the wires into the east SRAM's pins.
set mouth 3.0
set column_x0 [expr {$west_x - $halo_x}]
set column_x1 [expr {$east_x + $sram_w + $halo_x}]
foreach inst $srams {
  set box [$inst getBBox]
  if {abs([$box xMin] / double($dbu) - $west_x) > 0.001} {
    continue
  }
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  foreach {y0 y1} [list [expr {max($core_y0, $bottom - $mouth)}] $bottom \
                        $top [expr {min($core_y1, $top + $mouth)}]] {
    if {$y1 - $y0 > 0.01} {
      create_blockage -soft -region [list $column_x0 $y0 $column_x1 $y1]
    }
  }
}

# pins
# Every signal pin stays where release 1.0 has it, so that the chip's
# integration does not change. The boxes come from 1.0's floorplan, whose io
# placer put the core ports on the west edge in their core's band, the snoop
# ports on the north edge, the port and register interfaces and the clocks
# on the east edge and scan on the south edge.
source [file join [file dirname [info script]] pins.tcl]
set tech [ord::get_db_tech]
foreach box $pin_boxes {
  lassign $box name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins.tcl names $name, which is no port of the design"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin in pins.tcl"
  }
}

save_stage [stage_dir floorplan] $::env(DESIGN_NAME)
