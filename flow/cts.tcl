# ------------------------------------------------------------------------------
# cts.tcl     clock trees of clk and cfg_clk
# ------------------------------------------------------------------------------

set stage_input 3_3_detail_place.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

source $root/flow/constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# The tree builder would put the four SRAMs on a macro tree of their own,
# clocked well before their registers. Their clock pins are taken off the net
# here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    error "cts: [$inst getName]/clk is not on the clk port's net"
  }
  $iterm disconnect
  lappend srams $inst
}

# ==============================================================================
# Tree
# ==============================================================================

repair_clock_inverters

# The tree builder takes every clock gate, with its own subtree, as a macro
# sink. Left to itself it grouped them four at a time over 168 um, and the
# few ungated flops (the input registers among them) in clusters of 50 um,
# whose leaf wires reached 128 ps of slew at the slow corner. Both cluster
# sizes are bounded here, so that the leaves stay within the slew limit.
#
# The tree is built of BUFx4 and BUFx8 only, with BUFx4 at the roots and
# leaves. With BUFx12 roots and branches, 737 BUFx12 below the clock gates
# drew 2.3 mW at full load and TT, the largest share of the tree's 3.5 mW,
# for subtrees of a few dozen flops each. The tree builder's dummy loads,
# which balance the leaves' capacitance and toggle with them, are left out.
clock_tree_synthesis \
  -root_buf BUFx4_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets

# ==============================================================================
# Delay chains
# ==============================================================================

# The tree builder balances the ungated flops and the SRAMs against the clock
# gates with chains of BUFx12, which toggle in every cycle, idle or not. Inside
# a chain, where a buffer drives one buffer, a BUFx4 gives about the same delay
# for a third of the power. The port register passes below take up the rest.
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  $inst swapMaster $chain_master
  incr chain_buffers
}
puts "timc cts: $chain_buffers delay chain buffers resized to BUFx4"

# ==============================================================================
# SRAM clock pins on the register tree
# ==============================================================================

# Each SRAM takes the nearest net of the ungated clk tree that drives sinks,
# so it is clocked with the clock gates and ungated flops around it. A gated
# net would stop the SRAM whenever its gate is closed.
proc ungated_tree_nets {net} {
  set found {}
  set has_sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV)} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[ungated_tree_nets $output] }
    } else {
      set has_sinks 1
    }
  }
  if {$has_sinks} { lappend found $net }
  return $found
}

set clock_nets [ungated_tree_nets [[$block findBTerm clk] getNet]]

foreach inst $srams {
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no net of the clk tree for [$inst getName]"
  }
  [$inst findITerm clk] connect $best
  puts [format "timc cts: [$inst getName] on [$best getName], driver %.1f um away" \
    [expr {$best_distance / double($dbu)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# ==============================================================================
# Port registers on the mean arrival
# ==============================================================================

# The converter, DDC and scan budgets count from the mean clock arrival, and
# sign-off holds the port registers within 44 ps of it at every corner. The
# tree clocks some output rows up to 70 ps early, and the converter's input
# registers, on heavily loaded leaves behind the delay chain that balances the
# ungated flops against the clock gates, up to 53 ps late. Early registers get
# a buffer of their own in front of their clock pins. Late registers move to a
# new buffer driven from the nearest net of their branch that is early enough.
source $root/flow/ports.tcl

proc clock_pin {inst} {
  return [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
}

# Follows a register's clock back through the tree and clock gates to its port.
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

# Scan chains 0 to 6 run on clk, and their first and last flops meet the scan
# ports' budgets in both modes.
# Every converter, DDC and scan port has a register behind it. One register
# may serve two ports, such as a converter input that ends a chain.
set port_regs {}
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    adc_* - scan_in*   { set found [port_registers [$bterm getNet] in] }
    ddc_* - scan_out*  { set found [port_registers [$bterm getNet] out] }
    default            { continue }
  }
  if {![llength $found]} {
    error "cts: no register behind port [$bterm getName]"
  }
  lappend port_regs {*}$found
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port $inst] eq "clk"} {
    lappend registers $inst
  }
}

# Ordered by instance name, because a handle's text holds its address
set port_reg_names {}
foreach inst $port_regs {
  dict set port_reg_names [$inst getName] $inst
}
set clk_port_regs {}
foreach name [lsort [dict keys $port_reg_names]] {
  set inst [dict get $port_reg_names $name]
  if {$inst in $registers} { lappend clk_port_regs $inst }
}
set port_regs $clk_port_regs
puts "timc cts: [llength $port_regs] port registers on clk"

proc pin_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# The nearest net up the branch whose driver's output is at least lead ps
# ahead of the target. The search stops at a clock gate's output, since a
# register hung above its gate would no longer stop with it.
proc early_ancestor {net target lead} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set parent [[$driver findITerm A] getNet]
    set parent_driver [net_driver $parent]
    if {$parent_driver eq ""} {
      set arrival 0.0
      set output ""
    } else {
      set output [expr {[string match ICG* [[$parent_driver getMaster] getName]] ? "GCLK" : "Y"}]
      set arrival [pin_arrival "[string map {\\ {}} [$parent_driver getName]]/$output"]
    }
    if {$arrival <= $target - $lead} { return $parent }
    if {$output ne "Y"} { return "" }
    set net $parent
  }
}

# The clock gate above a leaf net, through buffers only.
proc gate_above {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} { return $driver }
    if {![regexp {^BUF} $master_name]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

# The nearest net above a pin's net whose driver's output is at least
# advance ps ahead of the pin.
proc earlier_net {net pin_arrival advance} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set parent [[$driver findITerm A] getNet]
    set parent_driver [net_driver $parent]
    if {$parent_driver eq ""} {
      set arrival 0.0
    } elseif {[regexp {^BUF} [[$parent_driver getMaster] getName]]} {
      set arrival [pin_arrival "[string map {\\ {}} [$parent_driver getName]]/Y"]
    } else {
      return ""
    }
    if {$arrival <= $pin_arrival - $advance} { return $parent }
    set net $parent
  }
}

proc centroid {members} {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $members]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ==============================================================================
# Input gate
# ==============================================================================

# The input gate's enable comes from adc_valid after the 578 ps input delay,
# so its clock-gating check has the least margin of any in the block. When the
# converter registers below it are early, the gate's own clock is delayed,
# which moves the check later too, rather than the registers' leaves.
set input_gate [$block findInst u_array.u_input_gate.u_icg]
if {$input_gate eq "NULL"} {
  error "cts: no input gate"
}

# The gate sits above its registers by its own delay and two levels of its
# subtree, about 90 ps at SS, so its check comes that much before their
# clock. Its subtree is made of SLVT buffers, with a BUFx12f at its root, so
# that its registers come earlier and the loop below delays the gate's own
# clock in turn, which moves the check later.
set level 0
set nets [list [[$input_gate findITerm GCLK] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name]} continue
      if {$level == 0} {
        set target BUFx12f_ASAP7_75t_SL
      } else {
        regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} target
      }
      $inst swapMaster [[ord::get_db] findMaster $target]
      puts "timc cts: input gate subtree level $level, [$inst getName] $master_name to $target"
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
  incr level
}

for {set step 1} {1} {incr step} {
  estimate_parasitics -placement

  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [clock_pin $inst] arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $registers]}]

  set offsets {}
  foreach inst $port_regs {
    if {[gate_above [[$inst findITerm CLK] getNet]] eq $input_gate} {
      lappend offsets [expr {[get_property [clock_pin $inst] arrival_max_rise] - $mean}]
    }
  }
  if {![llength $offsets]} {
    error "cts: no port register below the input gate"
  }
  set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$average > -20.0 || $step > 3} break

  set gate_pin "[string map {\\ {}} [$input_gate getName]]/CLK"
  set gate_net [[$input_gate findITerm CLK] getNet]
  lassign [$input_gate getLocation] x y
  set name "input_gate_delay_$step"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [string map {\\ {}} [$gate_net getName]]] \
    -load_pins [list [sta::find_pin $gate_pin]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name "${name}_clk"
  foreach new_net [$block getNets] {
    if {[string match "${name}_clk*" [$new_net getName]]} { $new_net setSigType CLOCK }
  }
  puts [format "timc cts: input gate delayed, its %d port registers %.1f ps early on average" \
    [llength $offsets] $average]
}
puts [format "timc cts: input gate's port registers %.1f ps from the mean arrival" $average]

set early_limit    -20.0
set late_limit      20.0
set buffer_lead     30.0
set group_size      12
set buffer_master   [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set skew_buffers 0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement

  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [clock_pin $inst] arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $registers]}]

  set early {}
  set late {}
  foreach inst $port_regs {
    set offset [expr {[get_property [clock_pin $inst] arrival_max_rise] - $mean}]
    if {$offset < $early_limit} {
      dict lappend early [[$inst findITerm CLK] getNet] $inst
    }
    if {$offset > $late_limit} {
      dict lappend late [[$inst findITerm CLK] getNet] $inst
    }
  }
  if {![dict size $early] && ![dict size $late]} break

  # Early leaves
  dict for {net members} $early {
    set pins {}
    foreach inst $members {
      lappend pins [clock_pin $inst]
    }
    lassign [centroid $members] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set name "port_skew_${pass}_$skew_buffers"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [string map {\\ {}} [$net getName]]] \
      -load_pins $pins -location $location -buffer_name $name -net_name "${name}_clk"
    foreach new_net [$block getNets] {
      if {[string match "${name}_clk*" [$new_net getName]]} { $new_net setSigType CLOCK }
    }
    incr skew_buffers
  }

  # Late leaves
  set moved 0
  set moved_gates {}
  dict for {net members} $late {
    set ancestor [early_ancestor $net $mean $buffer_lead]
    if {$ancestor eq ""} {
      set gate [gate_above $net]
      if {$gate eq "" || $gate in $moved_gates} {
        puts "timc cts: no earlier net above [$net getName] for [llength $members] port registers"
        continue
      }

      # The gate itself is late, so it moves up its own branch by the
      # lateness of its latest port register.
      set latest 0.0
      foreach inst $members {
        set latest [expr {max($latest, [get_property [clock_pin $inst] arrival_max_rise] - $mean)}]
      }
      set gate_pin "[string map {\\ {}} [$gate getName]]/CLK"
      set gate_net [[$gate findITerm CLK] getNet]
      set earlier [earlier_net $gate_net [pin_arrival $gate_pin] $latest]
      if {$earlier eq ""} {
        puts "timc cts: no earlier net above [$gate getName] for [llength $members] port registers"
        continue
      }
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $earlier
      lappend moved_gates $gate
      puts [format "timc cts: [$gate getName] moved to [$earlier getName], %.1f ps earlier" $latest]
      continue
    }
    set members [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $group_size} {
      set group [lrange $members $first [expr {$first + $group_size - 1}]]
      set name "port_skew_${pass}_$skew_buffers"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set buffer_net [odb::dbNet_create $block "${name}_clk"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $ancestor
      [$buffer findITerm Y] connect $buffer_net
      foreach inst $group {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      lassign [centroid $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr skew_buffers
      incr moved [llength $group]
    }
  }
  puts [format "timc cts: pass $pass, mean arrival %.1f ps, %d early leaf nets delayed, %d late registers moved up" \
    $mean [dict size $early] $moved]
}
puts "timc cts: $skew_buffers port skew buffers"

set sum 0.0
foreach inst $registers {
  set sum [expr {$sum + [get_property [clock_pin $inst] arrival_max_rise]}]
}
set mean [expr {$sum / [llength $registers]}]
set offsets {}
foreach inst $port_regs {
  lappend offsets [expr {[get_property [clock_pin $inst] arrival_max_rise] - $mean}]
}
set offsets [lsort -real $offsets]
puts [format "timc cts: port registers from %.1f to %.1f ps of the mean arrival %.1f ps" \
  [lindex $offsets 0] [lindex $offsets end] $mean]
set outside 0
foreach offset $offsets {
  if {abs($offset) > 30.0} { incr outside }
}
puts "timc cts: $outside of [llength $offsets] port registers beyond 30 ps of the mean"

# ==============================================================================
# Legal placement
# ==============================================================================

detailed_placement
check_placement -verbose

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

global_connect

check_port_buffers $block

write_db $build/4_1_cts.odb
