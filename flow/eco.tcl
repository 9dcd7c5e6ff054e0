# ------------------------------------------------------------------------------
# eco.tcl     timing repair and Vt swap on the routed block
# ------------------------------------------------------------------------------

set stage_input 5_2_detail_route.odb
source $::env(TIMC_ROOT)/flow/setup.tcl
source $root/flow/rvt.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Extraction drops the router's patches from the database that it runs on,
# so it runs in a session of its own on a copy written to disk.
proc extract_to_spef {odb spef} {
  global platform
  file delete $spef
  exec openroad -exit -no_init -threads $::env(TIMC_THREADS) << "
    if {\[catch {
      read_db $odb
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
    } message\]} {
      puts \$message
      exit 1
    }
  " >@ stdout 2>@ stderr
}

proc report_slack {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}

# Each signal net with its pins and their places. A cell keeps its record
# when only its Vt changes, since every flavour has the same layout.
proc pin_records {block} {
  set records {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} layout
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        $layout [$inst getLocation] [$inst getOrient]]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

# Worst setup slack through a cell
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Outline, pins and routing obstructions of a master
proc routing_view {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Leakage of the standard cells at the slow corner, without the SRAMs
proc cell_leakage {} {
  set power [sta::design_power [sta::find_scene slow]]
  return [expr {[lindex $power 2] - [lindex $power 18]}]
}

proc report_flavours {block} {
  set count [dict create L 0 SL 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  dict for {flavour number} $count {
    puts [format "eco: %-4s %6d cells %5.1f %%" $flavour $number [expr {100.0 * $number / $total}]]
  }
}

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

extract_to_spef $build/$stage_input $build/5_3_eco_input.spef
read_spef -corner slow $build/5_3_eco_input.spef
read_spef -corner fast $build/5_3_eco_input.spef

# The SDC counts the port delays from the register nearest the mean clock
# arrival, which it picks from the timing at the moment it is read. So it is
# read after the parasitics, as sign-off reads it, and the SPEF once more
# after it, because the timer keeps the reduced nets of that first look.
set ::clock_tree_built 1
source $root/flow/constraints.tcl

read_spef -corner slow $build/5_3_eco_input.spef
read_spef -corner fast $build/5_3_eco_input.spef

report_slack
report_flavours $block
report_power -corner slow

# ==============================================================================
# Setup repair
# ==============================================================================

# The resizer hooks into the global router on a routed block, and the
# router's incremental end takes the wires off every net it saw change. Cells
# are therefore swapped here by replace_cell, which changes only the master.
# Every flavour has the same layout, so a swap needs no new wiring.
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_R *xp*_ASAP7_75t_R}]

# Each round takes the next faster flavour on every cell of the paths below
# the margin, which leaves room for the Vt swap below. Registers and clock
# gates are left out. An SLVT register loads its clock pin with 0.51 fF
# against 0.49, which took the clock slew at the input registers over the
# 60 ps limit at the typical corner.
set setup_margin 6.0
set faster {R L L SL}
set pairs {}
for {set round 0} {$round < 10 && [worst_slack -max] < $setup_margin} {incr round} {
  set chosen {}
  set paths [find_timing_paths -path_delay max -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} continue
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base flavour]} {
        dict set chosen $inst ${base}_ASAP7_75t_[dict get $faster $flavour]
      }
    }
  }
  if {[dict size $chosen] == 0} break
  dict for {inst cell} $chosen {
    lappend pairs [list [get_property $inst ref_name] $cell]
    replace_cell $inst $cell
  }
  puts [format "eco: setup round %d, %d cells faster, setup %.1f ps" \
    $round [dict size $chosen] [worst_slack -max]]
}

# ==============================================================================
# Vt swap by slack
# ==============================================================================

# Clock buffers and clock gates keep their flavour, so that the tree and the
# skew at the port registers stay as built.
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} $master_name] || [string match ICG* $master_name]} continue
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {!$clock_driver} {
    lappend candidates [sta::find_instance [$inst getName]]
  }
}

# Each pass takes the next slower flavour on every cell with the pass's
# slack, read before any swap of the pass. Setup at the slow corner may not
# fall below 5 ps, or below where it already stood.
set setup_floor    [expr {min(5.0, [worst_slack -max])}]
set hold_before    [worst_slack -min]
set slew_before    [sta::max_slew_violation_count]
set leakage_before [cell_leakage]

set next_flavour {SL L L R}
set swaps {}
foreach threshold {150 90 55 35 22 14} {
  set swapped {}
  foreach inst $candidates {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $cell -> base flavour]} continue
    if {[cell_slack $inst] >= $threshold} {
      lappend swapped [list $inst $cell ${base}_ASAP7_75t_[dict get $next_flavour $flavour]]
    }
  }
  foreach swap $swapped {
    replace_cell [lindex $swap 0] [lindex $swap 2]
  }

  # Swaps of the pass that end up on a path below the floor are undone, and
  # the whole pass if that is not enough.
  for {set round 0} {$round < 4 && [worst_slack -max] < $setup_floor} {incr round} {
    set kept {}
    set undone {}
    foreach swap $swapped {
      if {[cell_slack [lindex $swap 0]] < $setup_floor + 2.0} {
        lappend undone $swap
      } else {
        lappend kept $swap
      }
    }
    foreach swap $undone {
      replace_cell [lindex $swap 0] [lindex $swap 1]
    }
    set swapped $kept
  }
  if {[worst_slack -max] < $setup_floor} {
    foreach swap $swapped {
      replace_cell [lindex $swap 0] [lindex $swap 1]
    }
    set swapped {}
  }

  puts [format "eco: swap at %3d ps of slack, %5d cells, setup %.1f ps" \
    $threshold [llength $swapped] [worst_slack -max]]
  lappend swaps {*}$swapped
}

# A weaker driver can break the slew limit on a long or heavy net. Its swap
# is undone.
set original {}
foreach swap $swaps {
  if {![dict exists $original [lindex $swap 0]]} {
    dict set original [lindex $swap 0] [lindex $swap 1]
  }
}
for {set round 0} {$round < 4 && [sta::max_slew_violation_count] > $slew_before} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set undone {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $violators] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name]]] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {[dict exists $original $inst]} {
        dict set undone $inst [dict get $original $inst]
      }
    }
  }
  if {[dict size $undone] == 0} break
  dict for {inst cell} $undone {
    replace_cell $inst $cell
  }
  puts [format "eco: %d swaps undone for slew, %d slew violations" \
    [dict size $undone] [sta::max_slew_violation_count]]
}

# A swap needs no new wiring only where both flavours have the same outline,
# pins and obstructions on the routing layers.
foreach swap $swaps {
  lappend pairs [list [lindex $swap 1] [lindex $swap 2]]
}
foreach pair [lsort -unique $pairs] {
  lassign $pair old new
  if {[routing_view [$db findMaster $old]] ne [routing_view [$db findMaster $new]]} {
    error "eco: $old and $new differ in outline, pins or obstructions"
  }
}

if {[worst_slack -min] < min(0.0, $hold_before)} {
  error "eco: the Vt swap broke hold, [worst_slack -min] ps"
}

set leakage_after [cell_leakage]
puts [format "eco: leakage at the slow corner %.3f mW before the swap, %.3f mW after" \
  [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]

# ==============================================================================
# Port registers on the mean arrival
# ==============================================================================

source $root/flow/ports.tcl

proc pin_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc clock_arrival {inst} {
  return [pin_arrival "[string map {\\ {}} [$inst getName]]/CLK"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# Registers clocked from the clk port, through buffers and clock gates
proc on_clk {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set port_regs {}
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    adc_*     { lappend port_regs {*}[port_registers [$bterm getNet] in] }
    ddc_*     { lappend port_regs {*}[port_registers [$bterm getNet] out] }
    scan_in*  { lappend port_regs {*}[port_registers [$bterm getNet] in] }
    scan_out* { lappend port_regs {*}[port_registers [$bterm getNet] out] }
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [on_clk $inst]} {
    lappend registers $inst
  }
}
set port_regs [lmap inst [lsort -unique $port_regs] {
  if {$inst in $registers} { set inst } else { continue }
}]

# Mean arrival and each port register's offset at the slow corner
proc offsets {registers port_regs} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_arrival $inst]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set result {}
  foreach inst $port_regs {
    lappend result $inst [expr {[clock_arrival $inst] - $mean}]
  }
  return [list $mean $result]
}

# Sign-off allows 44 ps from the mean at every corner. A port register more
# than 35 ps late on the routed clock moves to a new buffer driven from the
# nearest net of its branch that is early enough, as in the clock-tree stage.
# The new buffer goes next to the register, and only its nets are routed.
set late_limit    35.0
set buffer_lead   30.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

lassign [offsets $registers $port_regs] mean offsets
set late {}
dict for {inst offset} $offsets {
  if {$offset > $late_limit} {
    dict lappend late [[$inst findITerm CLK] getNet] $inst
  }
}
puts [format "eco: mean arrival %.1f ps, %d leaf nets with late port registers" $mean [dict size $late]]

# ==============================================================================
# Changes that need new wires
# ==============================================================================

# Hold is repaired only where it falls below 3 ps, and the wiring is changed
# only for that, for a late port register or for a slew violation. Only the
# nets whose pins change are routed again, and every other wire stays.
set hold_floor 3.0
set slew_violations [sta::max_slew_violation_count]
set rewire [expr {[worst_slack -min] < $hold_floor || [dict size $late] > 0 || $slew_violations > 0}]
puts [format "eco: hold %.2f ps, %d leaf nets with late port registers, %d slew violations, new wires: %s" \
  [worst_slack -min] [dict size $late] $slew_violations [expr {$rewire ? "yes" : "no"}]]

if {$rewire} {
  set eco_start [clock seconds]
  set eco_dir   $build/5_3_eco
  file delete -force $eco_dir
  file mkdir $eco_dir

  # The wiring as it came from the router, for the comparison at the end
  write_def $eco_dir/before.def

  set widths_before {}
  foreach inst [$block getInsts] {
    dict set widths_before [$inst getName] [[$inst getMaster] getWidth]
  }
  set pins_before [pin_records $block]

  global_route -start_incremental

  # ==============================================================================
  # Port register clock buffers
  # ==============================================================================

  set moved 0
  dict for {net members} $late {
    set ancestor ""
    set search $net
    while {$ancestor eq ""} {
      set driver [net_driver $search]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set parent [[$driver findITerm A] getNet]
      set parent_driver [net_driver $parent]
      if {$parent_driver eq ""} {
        set arrival 0.0
      } elseif {[regexp {^BUF} [[$parent_driver getMaster] getName]]} {
        set arrival [pin_arrival "[string map {\\ {}} [$parent_driver getName]]/Y"]
      } else {
        break
      }
      if {$arrival <= $mean - $buffer_lead} { set ancestor $parent }
      set search $parent
    }
    if {$ancestor eq ""} {
      puts "eco: no earlier net above [$net getName]"
      continue
    }

    set name "port_skew_eco_$moved"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block "${name}_clk"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $ancestor
    [$buffer findITerm Y] connect $buffer_net
    set x 0
    set y 0
    foreach inst $members {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $buffer_net
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $members] port registers from [$net getName] to [$ancestor getName]"
    incr moved
  }

  # ==============================================================================
  # Slew repair
  # ==============================================================================

  # The extracted wire can hold back an edge that placement judged fine: on
  # one net a BUFx10 gave 51 ps at its output and 420 ps at its 65 loads 25 um
  # away. Such nets are buffered again.
  if {$slew_violations > 0} {
    repair_design
    puts "eco: [sta::max_slew_violation_count] slew violations after repair_design"
  }

  # ==============================================================================
  # Hold repair
  # ==============================================================================

  # The SDC carries sign-off's derates, so the flow reads hold as sign-off
  # does. The margin covers the 4 to 6 ps by which flat timing of a block in
  # its top has read hold worse than the block alone.
  repair_timing -hold -hold_margin 6

  # Only new and resized cells may move, so that the other wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $widths_before $name]} continue
    if {[dict get $widths_before $name] != [[$inst getMaster] getWidth]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # ==============================================================================
  # Nets to route again
  # ==============================================================================

  # Every net whose pins were added, removed, moved or resized loses its wires.
  set pins_after [pin_records $block]
  set edit_nets {}
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend edit_nets $name
  }
  set removed_nets [lmap name [dict keys $pins_before] {
    if {[dict exists $pins_after $name]} continue
    set name
  }]

  global_route -end_incremental

  # The incremental router also takes the wires off nets whose estimate it
  # changed. Any such net is routed again with the others and listed.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getName] ni $edit_nets} {
      puts "eco: net [$net getName] lost its wires in the global router"
      lappend edit_nets [$net getName]
    }
  }
  puts "eco: [llength $edit_nets] nets to route again, [llength $removed_nets] removed"

  set file [open $eco_dir/nets.txt w]
  puts $file [join [lsort $edit_nets] "\n"]
  close $file
  set file [open $eco_dir/removed.txt w]
  puts $file [join [lsort $removed_nets] "\n"]
  close $file

  # New cells get their supply pins, then the routing runs from the DEF in
  # sessions of its own (eco_reroute.tcl).
  global_connect
  write_def $eco_dir/placed.def

  # ==============================================================================
  # Routing of the changed nets
  # ==============================================================================

  exec tclsh $root/flow/eco_reroute.tcl $eco_dir >@ stdout 2>@ stderr

  # No other net may have a new wire
  set failed [catch {
    exec python3 $root/scripts/compare_wiring.py --rerouted $eco_dir/nets.txt \
      --removed $eco_dir/removed.txt --held $eco_dir/regular.txt \
      $eco_dir/before.def $eco_dir/routed.def > $eco_dir/wiring.txt
  }]
  puts [exec tail -n 2 $eco_dir/wiring.txt]
  if {$failed} {
    error "eco: wires of other nets changed, see 5_3_eco/wiring.txt"
  }

  extract_to_spef $eco_dir/routed.odb $build/5_3_eco_routed.spef
  read_spef -corner slow $build/5_3_eco_routed.spef
  read_spef -corner fast $build/5_3_eco_routed.spef

  puts [format "eco: %d nets routed again in %d s" [llength $edit_nets] \
    [expr {[clock seconds] - $eco_start}]]
}

# ==============================================================================
# Results
# ==============================================================================

report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours $block
report_power -corner slow

check_port_buffers $block

# The routed database comes from the routing sessions, with the same netlist
# as this one and every wire in place.
if {$rewire} {
  file copy -force $eco_dir/routed.odb $build/5_3_eco.odb
} else {
  global_connect
  write_db $build/5_3_eco.odb
}
