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
# height is a whole number of 8-row groups and its width a multiple of 0.432
# um, which is on both the site and the M5 track grid.
set utilization 0.54
set row_height  0.270
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set group_height [expr {8 * $row_height}]
set core_height [expr {round(sqrt($core_target / 2.0) / $group_height) * $group_height}]
set core_width  [snap_up [expr {2.0 * $core_height}] 0.432]

# The SRAMs stand on the core's south edge. Their pins lie 0.060 um above a
# multiple of 0.048 um from the macro's origin, so a south margin of 2.16 um
# (8 rows, 45 M4 tracks) puts every pin on an M4 track. The other margins keep
# the core's corners on the row, site and M5 track grids.
set margin_x     0.864
set margin_south 2.160
set margin_north 1.080
set core_x0  $margin_x
set core_y0  $margin_south
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_north}]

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

# Each macro stands 16.72 um wide and 84.0 um tall, with every signal pin on
# its west edge on M4. M4 runs east to west, so the pins are reached only from
# beside the macro. In each pair the west macro is mirrored (MY) so that both
# pin edges face the channel between them.
set macro_width   16.720
set macro_height  84.000
set halo          2.160

# The channel leaves rows of 18 um between the two keep-outs.
set channel       [expr {18.0 + 2 * $halo}]
set pair_width    [expr {2 * $macro_width + $channel}]

set west_pair_x0  $core_x0
set east_pair_x0  [expr {$core_x1 - $pair_width}]
set pair_top      [expr {$core_y0 + $macro_height}]

set sram_places [list \
  *u_error*     $west_pair_x0                                  MY \
  *u_regressor* [expr {$west_pair_x0 + $macro_width + $channel}] R0 \
  *u_snap0*     $east_pair_x0                                  MY \
  *u_snap1*     [expr {$east_pair_x0 + $macro_width + $channel}] R0]

foreach {pattern x orient} $sram_places {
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
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_y0 * $dbu)}]
  $inst setPlacementStatus FIRM
}

puts [format "timc SRAM pairs: channel %.3f um, pair top %.3f um, centre %.3f um wide" \
  $channel $pair_top [expr {$east_pair_x0 - $west_pair_x0 - $pair_width}]]

# ==============================================================================
# Keep-outs
# ==============================================================================

# Each macro gets a ring of 8 rows without cells, so that the router reaches
# its pin edge and its supply connections. Rows under the ring are cut, and a
# hard blockage tells the global placer the same.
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

# The converter and DDC pins span the band above the SRAM pairs, where the
# array's input and output registers sit. Phases run in the folded row order
# 0 7 1 6 2 5 3 4 from north to south, so that every neighbour is at most two
# rows away, and clock, reset and valid sit in the middle of the span.
set row_order   {0 7 1 6 2 5 3 4}
set span_y0     [expr {$pair_top + $halo}]
set span_y1     $core_y1

proc phase_pins {bus width phases} {
  set names {}
  foreach phase $phases {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$bus\[[expr {$width * $phase + $bit}]\]"
    }
  }
  return $names
}

set west_names [concat \
  [phase_pins adc_data 14 [lrange $row_order 0 3]] \
  {rst_n clk adc_valid} \
  [phase_pins adc_data 14 [lrange $row_order 4 7]]]
set east_names [concat \
  [phase_pins ddc_data 16 [lrange $row_order 0 3]] \
  {ddc_valid} \
  [phase_pins ddc_data 16 [lrange $row_order 4 7]]]

set west_pitch [expr {($span_y1 - $span_y0) / ([llength $west_names] + 1)}]
set position 1
foreach name $west_names {
  pin_west $name [expr {$span_y1 - $position * $west_pitch}]
  incr position
}

set east_pitch [expr {($span_y1 - $span_y0) / ([llength $east_names] + 1)}]
set position 1
foreach name $east_names {
  pin_east $name [expr {$span_y1 - $position * $east_pitch}]
  incr position
}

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
set south_x0 [expr {$west_pair_x0 + $pair_width + $halo}]
set south_x1 [expr {$east_pair_x0 - $halo}]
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
