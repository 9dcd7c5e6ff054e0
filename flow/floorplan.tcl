# ------------------------------------------------------------------------------
# floorplan.tcl     outline, SRAM pairs, keep-outs, pins and taps
# ------------------------------------------------------------------------------

set stage_input 1_synth.v
source $::env(TIMC_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ==============================================================================
# Outline
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is twice as wide as it is tall and starts at 54% utilization. Its
# height is a whole number of 8-row groups. Its width is 0.216 um past a
# multiple of 0.432 um, so the SRAM pins on both pairs fall on M5 tracks.
set utilization 0.54
set row_height  0.270
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set group_height [expr {8 * $row_height}]
set core_height [expr {round(sqrt($core_target / 2.0) / $group_height) * $group_height}]
set core_width  [expr {[snap_up [expr {2.0 * $core_height}] 0.432] + 0.216}]

# A margin of 16 sites and 4 rows keeps the core's corners on the row, site
# and M5 track grids.
set margin_x 0.864
set margin_y 1.080
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "timc outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# ==============================================================================
# SRAM pairs
# ==============================================================================

# Rotated, each macro is 84.0 um wide and 16.72 um tall, with every signal pin
# on one long edge. The lower macro of a pair faces up and the upper one faces
# down, so both face the channel between them. The orientations put the clock,
# enable and address pins at the end nearest the engine in the south centre.
set macro_width   84.000
set macro_height  16.720

# The channel is at least 18 um, and the upper macro's south edge lands on a
# row boundary.
set channel_min   18.000
set upper_y       [snap_up [expr {$core_y0 + $macro_height + $channel_min}] $row_height]
set channel       [expr {$upper_y - $core_y0 - $macro_height}]

set west_x        $core_x0
set east_x        [expr {$core_x1 - $macro_width}]

set sram_places [list \
  *u_regressor* $west_x $core_y0  R270 \
  *u_error*     $west_x $upper_y  MXR90 \
  *u_snap1*     $east_x $core_y0  MYR90 \
  *u_snap0*     $east_x $upper_y  R90]

foreach {pattern x y orient} $sram_places {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: $pattern matches [llength $matches] SRAMs"
  }
  set inst [lindex $matches 0]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

puts [format "timc SRAM pairs: channel %.3f um, pair top %.3f um" \
  $channel [expr {$upper_y + $macro_height}]]

# ==============================================================================
# Keep-outs
# ==============================================================================

# Each macro gets a ring of 8 rows without cells, so that the router reaches
# its pin edge and its supply connections. Rows under the ring are cut, and a
# hard blockage tells the global placer the same.
set halo 2.160

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), round($core_x0 * $dbu))}]
  set y0 [expr {max([$box yMin] - round($halo * $dbu), round($core_y0 * $dbu))}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + round($halo * $dbu), round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ==============================================================================
# Pins
# ==============================================================================

# West and east pins sit on M4 and north and south pins on M5, each on a track
# of its layer. Both layers have a pitch of 0.048 um and an offset of 0.012 um.
proc on_track {value pitch offset} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

proc pin_west {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y 0.048 0.012]] \
    -pin_size {0.084 0.024} -force_to_die_boundary
}

proc pin_east {name y} {
  place_pin -pin_name $name -layer M4 -location [list $::die_x1 [on_track $y 0.048 0.012]] \
    -pin_size {0.084 0.024} -force_to_die_boundary
}

proc pin_north {name x} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.048 0.012] $::die_y1] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}

proc pin_south {name x} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.048 0.012] 0] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}

# The array fills the core above the SRAM pairs. Its eight phase rows run west
# to east in the folded order 0 7 1 6 2 5 3 4 from north to south, so that
# every neighbour is at most two rows away. Each phase's pins sit on its row.
set array_y0    [expr {$upper_y + $macro_height + $halo}]
set array_y1    $core_y1
set row_order   {0 7 1 6 2 5 3 4}
set phase_band  [expr {($array_y1 - $array_y0) / 8.0}]

foreach phase $row_order {
  set band_top [expr {$array_y1 - [lsearch $row_order $phase] * $phase_band}]

  set step [expr {$phase_band / 15.0}]
  for {set bit 0} {$bit < 14} {incr bit} {
    pin_west "adc_data\[[expr {14 * $phase + $bit}]\]" [expr {$band_top - ($bit + 1) * $step}]
  }

  set step [expr {$phase_band / 17.0}]
  for {set bit 0} {$bit < 16} {incr bit} {
    pin_east "ddc_data\[[expr {16 * $phase + $bit}]\]" [expr {$band_top - ($bit + 1) * $step}]
  }
}

# Clock, reset and valid enter at the array's centre, between phases 6 and 2.
set array_centre [expr {($array_y0 + $array_y1) / 2.0}]

pin_west clk       $array_centre
pin_west rst_n     [expr {$array_centre + 0.192}]
pin_west adc_valid [expr {$array_centre - 0.192}]
pin_east ddc_valid $array_centre

# The register port sits over the register logic at the north centre, inputs
# to the west of the configuration clock and outputs to the east.
set north_pitch 0.192
set north_centre [expr {($core_x0 + $core_x1) / 2.0}]

set north_west {cfg_rst_n reg_req reg_we}
for {set bit 0} {$bit < 10} {incr bit} { lappend north_west "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend north_west "reg_wdata\[$bit\]" }
set north_east {reg_ack irq}
for {set bit 0} {$bit < 32} {incr bit} { lappend north_east "reg_rdata\[$bit\]" }

pin_north cfg_clk $north_centre
set position 1
foreach name $north_west {
  pin_north $name [expr {$north_centre - $position * $north_pitch}]
  incr position
}
set position 1
foreach name $north_east {
  pin_north $name [expr {$north_centre + $position * $north_pitch}]
  incr position
}

# Scan pins sit on the south edge between the SRAM pairs, each chain's input
# beside its output and the enable in the middle.
set south_x0 [expr {$west_x + $macro_width + $halo}]
set south_x1 [expr {$east_x - $halo}]
set south_names {}
for {set chain 0} {$chain < 4} {incr chain} { lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend south_names scan_en
for {set chain 4} {$chain < 8} {incr chain} { lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]" }
set south_pitch [expr {($south_x1 - $south_x0) / ([llength $south_names] + 1)}]

set position 1
foreach name $south_names {
  pin_south $name [expr {$south_x0 + $position * $south_pitch}]
  incr position
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

# ==============================================================================
# Taps
# ==============================================================================

# The kit allows 30 um from a cell to a tap along each well. Taps 25 um apart
# in each row, staggered from row to row, leave no cell more than 12.5 um from
# a tap in its own row. The halo repeats the cut above, so no row changes.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $build/2_1_floorplan.odb
