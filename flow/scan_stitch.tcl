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

# The clock gate whose subtree clocks a flop, or the port of an ungated flop
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return "gate [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A scan path between the subtrees of two clock gates sees their skew, which
# cost about 2,700 hold buffers that toggle with functional data. The flops
# are therefore grouped by clock gate, the groups are taken in vertical strips
# of equal count, south to north and back, and each group is stitched as one
# serpentine, so that a chain leaves a subtree only between groups.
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

proc gate_order {units band_height strips} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [clock_gate [lindex [lindex $unit 3] 0]] $unit
  }

  set placed {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 1]}]
      set y [expr {$y + [lindex $unit 2]}]
    }
    set count [llength $members]
    lappend placed [list [expr {$x / $count}] [expr {$y / $count}] $count $gate $members]
  }

  set total [llength $units]
  set strip_size [expr {$total / double($strips)}]
  set before 0
  set in_strip {}
  foreach group [lsort -real -index 0 $placed] {
    set middle [expr {$before + [lindex $group 2] / 2.0}]
    set strip [expr {min($strips - 1, int($middle / $strip_size))}]
    dict lappend in_strip $strip $group
    incr before [lindex $group 2]
  }

  set ordered {}
  set gates 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $in_strip $strip]} continue
    set strip_groups [lsort -real -index 1 [dict get $in_strip $strip]]
    if {$strip % 2} { set strip_groups [lreverse $strip_groups] }
    foreach group $strip_groups {
      lappend ordered {*}[serpentine [lindex $group 4] $band_height]
      incr gates
    }
  }
  return [list $gates $ordered]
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
# clock's, so no chain changes clock and none needs a lockup latch. The
# sample clock's order is cut into seven chains of equal length.
set sample_chains 7
lassign [gate_order $sample_units $band_height $sample_chains] sample_gates sample_order
set chain_size [expr {int(ceil([llength $sample_order] / double($sample_chains)))}]
set chains {}
for {set chain 0} {$chain < $sample_chains} {incr chain} {
  lappend chains [lrange $sample_order [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]
}
lassign [gate_order $config_units $band_height 1] config_gates config_order
lappend chains $config_order
puts "timc scan: $sample_gates clock groups on clk, $config_gates on cfg_clk"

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
  set crossings 0
  set last_gate ""
  foreach unit $order {
    foreach inst [lindex $unit 3] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      puts $report "$chain $length [$inst getName]"
      incr length
      set gate [clock_gate $inst]
      if {$last_gate ne "" && $gate ne $last_gate} { incr crossings }
      set last_gate $gate
    }
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} { remove_dead_drivers $old }
  $out connect $previous

  puts "timc scan chain $chain: $length flops, $crossings paths between clock groups"
  incr chain
}
close $report

write_db $build/3_2_scan_stitch.odb
