# ------------------------------------------------------------------------------
# clock_gating.tcl     share of flops clocked through a clock gate
# ------------------------------------------------------------------------------

set netlist   $::env(GATING_NETLIST)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set min_share 0.90

# ==============================================================================
# Libraries
# ==============================================================================

foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# OpenSTA keeps no flag for integrated clock gates, so they are taken from
# the Liberty attribute that marks them.
set clock_gate_cells {}
foreach vt {L SL R} {
  set handle [open $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line] && $cell ne ""} {
      lappend clock_gate_cells $cell
    }
  }
  close $handle
}
if {[llength $clock_gate_cells] == 0} {
  error "no clock gate cells found in the Liberty files"
}

# ==============================================================================
# Design
# ==============================================================================

read_verilog $netlist
link_design timc

# A cell missing from Liberty is linked as a black box, which would hide flops.
set unknown_masters {}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    lappend unknown_masters [get_property $cell ref_name]
  }
}
if {[llength $unknown_masters] > 0} {
  error "cells with no Liberty view: [lsort -unique $unknown_masters]"
}

# ==============================================================================
# Trace each register clock back to its source
# ==============================================================================

# Source of a net: gate, port or cell, through buffers and inverters
proc net_source {net} {
  global clock_gate_cells source_of
  set key [get_full_name $net]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }

  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] + [llength $drivers] != 1} {
    set source [list undriven $key]
  } elseif {[llength $ports] == 1} {
    set source [list port [get_full_name [lindex $ports 0]]]
  } else {
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [get_name $lib_cell]
    if {$master in $clock_gate_cells} {
      set source [list gate [get_full_name $cell]]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set upstream [get_nets -quiet -of_objects $input]
      if {[llength $upstream] != 1} {
        set source [list undriven [get_full_name $input]]
      } else {
        set source [net_source $upstream]
      }
    } else {
      set source [list cell $master]
    }
  }
  set source_of($key) $source
  return $source
}

set flop_count   0
set gated_count  0
array set ungated {}

foreach clock_pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_memory] || [get_name $lib_cell] in $clock_gate_cells} {
    continue
  }
  incr flop_count

  set net [get_nets -quiet -of_objects $clock_pin]
  if {[llength $net] != 1} {
    set source [list undriven [get_full_name $clock_pin]]
  } else {
    set source [net_source $net]
  }
  if {[lindex $source 0] eq "gate"} {
    incr gated_count
    continue
  }

  # Group by register name, with bit and generate indices folded
  set name [get_full_name $cell]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  set group "$name ([lindex $source 0] [lindex $source 1])"
  if {[info exists ungated($group)]} {
    incr ungated($group)
  } else {
    set ungated($group) 1
  }
}

# ==============================================================================
# Report
# ==============================================================================

if {$flop_count == 0} {
  error "no flops found in $netlist"
}
set share [expr {double($gated_count) / $flop_count}]

puts ""
puts "Flops clocked through a clock gate, SRAMs excluded, in [file tail $netlist]"
puts ""
puts [format "%-10s %8d" flops $flop_count]
puts [format "%-10s %8d" gated $gated_count]
puts [format "%-10s %8d" ungated [expr {$flop_count - $gated_count}]]
puts [format "%-10s %8.2f %%  (at least %.0f %%)" share [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
puts ""
puts "Ungated flops by register (clock source):"
set rows {}
foreach group [array names ungated] {
  lappend rows [list $ungated($group) $group]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "%8d  %s" {*}$row]
}
puts ""

if {$share < $min_share} {
  puts "GATING FAIL"
  exit 1
}
puts "GATING PASS"
