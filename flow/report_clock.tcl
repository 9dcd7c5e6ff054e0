# ------------------------------------------------------------------------------
# report_clock.tcl     clock slew and port register skew of a built tree
# ------------------------------------------------------------------------------

set stage_input $::env(TIMC_REPORT_DB)
source $::env(TIMC_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
source $root/flow/constraints.tcl

set block [ord::get_db_block]

if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ==============================================================================
# Slew on the trees
# ==============================================================================

# Every input pin on a clock net, from the port to the register clock pins.
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin [sta::find_pin [string map {\\ {}} [$iterm getName /]]]
    if {$pin eq "NULL" || $pin eq ""} continue
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "timc clock pins: %d, worst slew at the slow corner %.1f ps" [llength $slews] [lindex $slews 0 0]]
foreach entry [lrange $slews 0 9] {
  puts [format "  %6.1f  %s" {*}$entry]
}

# ==============================================================================
# Port registers against the mean arrival
# ==============================================================================

# Registers that a port reaches, or that reach a port, through buffers and
# inverters only.
proc port_registers {net direction} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set io [[$iterm getMTerm] getIoType]
      if {$direction eq "in" && $io eq "INPUT"} {
        if {[string match SDFH* $master_name]} { lappend found $inst }
        if {[regexp {^(BUF|INV|HB)} $master_name]} { lappend queue [[$inst findITerm Y] getNet] }
      }
      if {$direction eq "out" && $io eq "OUTPUT"} {
        if {[string match SDFH* $master_name]} { lappend found $inst }
        if {[regexp {^(BUF|INV|HB)} $master_name]} { lappend queue [[$inst findITerm A] getNet] }
      }
    }
  }
  return $found
}

proc clock_arrival {inst property} {
  set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
  return [get_property $pin $property]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port $inst] eq "clk"} {
    lappend registers $inst
  }
}

set groups {}
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    adc_*      { dict lappend groups converter {*}[port_registers [$bterm getNet] in] }
    ddc_*      { dict lappend groups ddc {*}[port_registers [$bterm getNet] out] }
    scan_in*   { dict lappend groups scan {*}[port_registers [$bterm getNet] in] }
    scan_out*  { dict lappend groups scan {*}[port_registers [$bterm getNet] out] }
  }
}

foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set sum 0.0
  set count 0
  foreach inst $registers {
    set arrival [clock_arrival $inst $property]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts [format "timc clk registers at the $corner corner: %d, mean arrival %.1f ps" $count $mean]
  dict for {group members} $groups {
    set times {}
    foreach inst [lsort -unique $members] {
      if {$inst ni $registers} continue
      set arrival [clock_arrival $inst $property]
      if {$arrival ne ""} { lappend times [expr {$arrival - $mean}] }
    }
    set times [lsort -real $times]
    puts [format "  %-9s %3d registers, %+6.1f to %+6.1f ps from the mean" \
      $group [llength $times] [lindex $times 0] [lindex $times end]]
  }
}
