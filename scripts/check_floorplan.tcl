# ------------------------------------------------------------------------------
# check_floorplan.tcl     placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

set root      $::env(TIMC_ROOT)
set failures  {}

proc fail {text} {
  lappend ::failures $text
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ==============================================================================
# Targets
# ==============================================================================

set target_utilization   0.54
set utilization_margin   0.03
set target_aspect        2.0
set aspect_margin        0.1
set min_channel_um       18.0
set min_halo_um          2.0
set chain_count          8
set top_signal_layer     7
set supply_pin_layers    {M8 M9}
set phase_order          {0 7 1 6 2 5 3 4}

# ==============================================================================
# Floorplan: utilization and outline
# ==============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]

if {abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "floorplan utilization %.3f, target %.2f" $utilization $target_utilization]
}
if {abs($aspect - $target_aspect) > $aspect_margin} {
  fail [format "core aspect %.3f, target %.1f" $aspect $target_aspect]
}
puts [format "floorplan: utilization %.3f, aspect %.3f, core %.3f x %.3f um" \
  $utilization $aspect [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# ==============================================================================
# Placed design: SRAM pairs
# ==============================================================================

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CHECK_PLACED_DB)
set block [[$placed_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc sram {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$pattern matches [llength $found] SRAMs"
    return ""
  }
  return [lindex $found 0]
}

# Each pair: its two macros and the core edge it must be flush with. The
# west macro of a pair is mirrored so that its pins face east, and the east
# macro is unrotated with its pins facing west, across the channel.
set pairs [list \
  [list [sram *u_error*] [sram *u_regressor*] west] \
  [list [sram *u_snap0*] [sram *u_snap1*] east]]

set pair_top 0
set pair_spans {}
foreach pair $pairs {
  lassign $pair first second edge
  if {$first eq "" || $second eq ""} continue

  set boxes [lsort -integer -index 1 [list \
    [list $first [[$first getBBox] xMin]] [list $second [[$second getBBox] xMin]]]]
  set west [lindex $boxes 0 0]
  set east [lindex $boxes 1 0]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend pair_spans [list [$west_box xMin] [$east_box xMax]]

  foreach inst [list $west $east] {
    set box [$inst getBBox]
    set pair_top [expr {max($pair_top, [$box yMax])}]
    if {[$box yMin] != [$core yMin]} {
      fail "[$inst getName] is not flush with the south core edge"
    }
    if {[$box getDY] <= [$box getDX]} {
      fail "[$inst getName] is not upright"
    }
  }
  if {$edge eq "west" && [$west_box xMin] != [$core xMin]} {
    fail "[$west getName] is not flush with the west core edge"
  }
  if {$edge eq "east" && [$east_box xMax] != [$core xMax]} {
    fail "[$east getName] is not flush with the east core edge"
  }
  if {[$west getOrient] ne "MY"} {
    fail "[$west getName] has orientation [$west getOrient], expected MY"
  }
  if {[$east getOrient] ne "R0"} {
    fail "[$east getName] has orientation [$east getOrient], expected R0"
  }

  set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
  if {$channel < $min_channel_um} {
    fail [format "$edge pair channel %.3f um, at least %.1f" $channel $min_channel_um]
  }
  puts [format "$edge pair: [$west getName] [$west getOrient] west of [$east getName] [$east getOrient], channel %.3f um" $channel]

  # Every signal pin of the west macro lies on its east edge and every signal
  # pin of the east macro on its west edge.
  foreach {inst side} [list $west east $east west] {
    set box [$inst getBBox]
    set astray 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      if {($side eq "east" && [$pin xMax] != [$box xMax]) ||
          ($side eq "west" && [$pin xMin] != [$box xMin])} {
        incr astray
      }
    }
    if {$astray} {
      fail "[$inst getName]: $astray signal pins are not on its $side edge, facing the channel"
    }
  }
}

# ==============================================================================
# Keep-outs
# ==============================================================================

set halo [expr {round($min_halo_um * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set ring [odb::Rect]
  $ring init [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
             [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]

  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$ring xMin] && [$area yMin] <= [$ring yMin] &&
        [$area xMax] >= [$ring xMax] && [$area yMax] >= [$ring yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no hard keep-out of $min_halo_um um"
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $ring]} {
      fail "row [$row getName] reaches into the keep-out of [$inst getName]"
      break
    }
  }
}

# ==============================================================================
# Pins
# ==============================================================================

proc side_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  return inside
}

proc centre_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set sides {
  {adc_* west} {clk west} {rst_n west}
  {ddc_* east}
  {reg_* north} {irq north} {cfg_clk north} {cfg_rst_n north}
  {scan_* south}
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  set expected ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} { set expected [lindex $entry 1]; break }
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    fail "pin $name is on the $side edge, expected $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_signal_layer} {
        fail "signal pin $name is on $layer"
      }
    }
  }
}

# Phase pins lie in the band north of the SRAM pairs, in the folded row order
# from north to south.
foreach {bus width} {adc_data 14 ddc_data 16} {
  set previous ""
  foreach phase $phase_order {
    set sum 0.0
    for {set bit 0} {$bit < $width} {incr bit} {
      set bterm [$block findBTerm "$bus\[[expr {$width * $phase + $bit}]\]"]
      set y [centre_y $bterm]
      if {$y <= $pair_top} {
        fail "pin [$bterm getName] lies beside the SRAM pairs"
      }
      set sum [expr {$sum + $y}]
    }
    set mean [expr {$sum / $width}]
    if {$previous ne "" && $mean >= $previous} {
      fail "$bus phase $phase is not south of the phase before it"
    }
    set previous $mean
  }
}

# The clock and reset sit between the converter's fourth and fifth phase rows,
# in the middle of the span.
set adc_top    1e12
set adc_bottom -1e12
for {set bit 0} {$bit < 14} {incr bit} {
  set upper [$block findBTerm "adc_data\[[expr {14 * [lindex $phase_order 3] + $bit}]\]"]
  set lower [$block findBTerm "adc_data\[[expr {14 * [lindex $phase_order 4] + $bit}]\]"]
  set adc_top    [expr {min($adc_top, [centre_y $upper])}]
  set adc_bottom [expr {max($adc_bottom, [centre_y $lower])}]
}
foreach name {clk rst_n} {
  set y [centre_y [$block findBTerm $name]]
  if {$y >= $adc_top || $y <= $adc_bottom} {
    fail "pin $name is not in the middle of the converter span"
  }
}

# Scan pins lie between the two pairs, and the register port over the centre.
if {[llength $pair_spans] == 2} {
  set centre_x0 [lindex [lsort -integer -index 1 $pair_spans] 0 1]
  set centre_x1 [lindex [lsort -integer -index 0 $pair_spans] 1 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name] && [side_of $bterm] ne "north"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= $centre_x0 || [$box xMax] >= $centre_x1} {
      fail "pin $name is not between the SRAM pairs"
    }
  }
}

# ==============================================================================
# Supply
# ==============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_pin_layers} {
          fail "supply pin $net_name on $layer"
        }
        lappend layers $layer
      }
    }
  }
  foreach layer $supply_pin_layers {
    if {$layer ni $layers} {
      fail "supply $net_name has no pin on $layer"
    }
  }
}

# ==============================================================================
# Routing layers of the flow
# ==============================================================================

set settings [open $root/flow/constraints.tcl]
set text [read $settings]
close $settings
set layer_lines [regexp -all -inline -line {^set_routing_layers.*$} $text]
if {![llength $layer_lines]} {
  fail "flow/constraints.tcl sets no routing layers"
}
foreach line $layer_lines {
  foreach {option range} [lrange $line 1 end] {
    if {![regexp {^M(\d+)-M(\d+)$} $range -> bottom top]} {
      fail "unparsed routing layers: $line"
    } elseif {$top > $top_signal_layer} {
      fail "routing layers $option $range reach above M$top_signal_layer"
    }
  }
}

# ==============================================================================
# Scan chains
# ==============================================================================

proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# The next element of a chain: the SI pin or scan_out port that a net reaches
# directly or through buffers and inverters only.
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set domains {}
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $next]} {
      fail "chain $chain ends on $next"
      break
    }
    incr length
    set last $next
    set domain [clock_port [[$next findITerm CLK] getNet]]
    if {$domain ni $domains} { lappend domains $domain }
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  set expected [expr {$chain == $chain_count - 1 ? "cfg_clk" : "clk"}]
  if {$domains ne [list $expected]} {
    fail "chain $chain holds flops of clocks {$domains}, expected $expected"
  }
  if {$last ne "" && [regexp {(^|\.)meta(\$|$)} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flops on $domains"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: clean"
