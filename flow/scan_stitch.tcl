# ------------------------------------------------------------------------------
# scan_stitch.tcl     eight scan chains stitched by location
# ------------------------------------------------------------------------------

set stage_input 3_1_global_place.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Clock domain of each scan flop
# ==============================================================================

# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan_stitch: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master_name"
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# ==============================================================================
# Synchronizers
# ==============================================================================

# A synchronizer's first stage is never the end of a chain, and feeds no flop
# but its own second stage, so the pair is stitched as one unit, first stage
# first. The second stage is the flop whose D the first stage's QN reaches,
# directly or through one inverter.
proc next_stage {first} {
  set net [[$first findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $first || ![$iterm isInputSignal]} continue
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[string match INV* $master_name]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        set flop [$load getInst]
        if {[string match SDFH* [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          return $flop
        }
      }
    }
  }
  error "scan_stitch: synchronizer stage [$first getName] feeds no second stage"
}

set second_stages {}
set units {}
foreach inst $flops {
  if {[regexp {(^|\.)meta(\$|$)} [$inst getName]]} {
    lappend second_stages [next_stage $inst]
  }
}
foreach inst $flops {
  if {$inst in $second_stages} continue
  set members [list $inst]
  if {[regexp {(^|\.)meta(\$|$)} [$inst getName]]} {
    lappend members [next_stage $inst]
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  lappend units [list $domain [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}] $members]
}

# ==============================================================================
# Chain order
# ==============================================================================

# Units are taken in vertical strips of equal count, and within a strip row
# band by row band from south to north, alternating direction, so that each
# chain is one short serpentine.
set band_height 2.7

proc serpentine {units band_height} {
  set banded {}
  foreach unit $units {
    set band [expr {int([lindex $unit 2] / $band_height)}]
    set key [expr {$band % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
    lappend banded [list $band $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set sample_units {}
set config_units {}
foreach unit $units {
  switch [lindex $unit 0] {
    clk     { lappend sample_units $unit }
    cfg_clk { lappend config_units $unit }
    default { error "scan_stitch: a flop is clocked from port [lindex $unit 0]" }
  }
}

# Chains 0 to 6 hold the sample clock's flops and chain 7 the configuration
# clock's, so no chain changes clock and none needs a lockup latch.
set sample_chains 7
set sample_units [lsort -real -index 1 $sample_units]
set strip_size [expr {int(ceil([llength $sample_units] / double($sample_chains)))}]
set chains {}
for {set chain 0} {$chain < $sample_chains} {incr chain} {
  set strip [lrange $sample_units [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
  lappend chains [serpentine $strip $band_height]
}
lappend chains [serpentine $config_units $band_height]

# ==============================================================================
# Stitching
# ==============================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net left with no load loses its driver if that is a buffer or a tie cell,
# and so on back. This removes the tie that held scan_out low.
proc remove_dead_drivers {net} {
  foreach bterm [$net getBTerms] { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
}

set report [open $build/scan_chains.txt w]
set chain 0
foreach order $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  foreach unit $order {
    foreach inst [lindex $unit 3] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      puts $report "$chain $length [$inst getName]"
      incr length
    }
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} { remove_dead_drivers $old }
  $out connect $previous

  puts "timc scan chain $chain: $length flops"
  incr chain
}
close $report

write_db $build/3_2_scan_stitch.odb
