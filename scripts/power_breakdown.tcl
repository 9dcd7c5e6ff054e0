# ------------------------------------------------------------------------------
# power_breakdown.tcl     standard-cell power of every instance
# ------------------------------------------------------------------------------

set root      $::env(TIMC_ROOT)
set corner    $::env(POWER_CORNER)
set activity  $::env(POWER_VCD)
set scope     $::env(POWER_SCOPE)
set out_file  $::env(BREAKDOWN_POWER)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set min_annotated_pct 95.0

proc stop {message} {
  puts "BREAKDOWN FAIL: $message"
  exit 1
}

# ==============================================================================
# Libraries
# ==============================================================================

if {$corner ni {TT SS}} {
  stop "unknown corner $corner"
}

foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# ==============================================================================
# Design
# ==============================================================================

set placed [expr {[info exists ::env(POWER_DB)] && $::env(POWER_DB) ne ""}]

if {$placed} {
  read_db $::env(POWER_DB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design timc
}

# Taps and fillers have no Liberty view and no function. The netlist that
# write_verilog gives leaves out the same cells.
set cells {}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    set master [get_property $cell ref_name]
    if {$placed && ([string match TAPCELL* $master] || [string match FILLER* $master])} {
      continue
    }
    stop "cell [get_full_name $cell] ($master) has no Liberty view at $corner"
  }
  lappend cells $cell
}

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

read_sdc $root/constraints/timc_func.sdc

# Wire RC as the flow sets it in every stage
if {$placed} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

source $root/scripts/power_clocks.tcl
set propagated [propagate_built_clocks]
puts "clocks propagated: [expr {[llength $propagated] ? [join $propagated ,] : "none"}]"

# ==============================================================================
# Activity
# ==============================================================================

read_vcd -scope $scope $activity

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

set annotated_pins 0
regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated_pins
if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated_pins]} {
  stop "no unannotated pin count in report_activity_annotation"
}
set total_pins [expr {$annotated_pins + $unannotated_pins}]
if {$total_pins == 0} {
  stop "no pins in the activity report"
}
set annotated_pct [expr {100.0 * $annotated_pins / $total_pins}]
if {$annotated_pct < $min_annotated_pct} {
  stop [format "activity of %s covers %.1f%% of pins, below %.0f%%" \
          [file tail $activity] $annotated_pct $min_annotated_pct]
}

# ==============================================================================
# Power of the design
# ==============================================================================

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

set out [open $out_file w]
puts $out "corner $corner annotated_pct [format %.2f $annotated_pct]"

# Rows: group, internal, switching, leakage, total (W)
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    stop "no $group row in report_power"
  }
  puts $out "report $group $internal $switching $leakage $total"
}

# ==============================================================================
# Power of each instance
# ==============================================================================

set scene [sta::cmd_scene]

# The SRAMs are registers too, and are left out.
set flops {}
foreach register [all_registers -cells -edge_triggered] {
  if {![get_property [get_lib_cells -of_objects $register] is_memory]} {
    lappend flops $register
  }
}

foreach cell $cells {
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $out "cell [get_full_name $cell] $internal $switching $leakage"
}

# ==============================================================================
# Flop clock pins
# ==============================================================================

# The flops' internal power is split by pin in a second pass. Every pin of a
# flop but its clock is given a density of zero and its own duty, so that the
# clock pin's when conditions still see the simulated states, and what is left
# of the flop's internal power is that of the clock pin. Duties are all read
# before the first change, because a read after a change propagates the
# activities of the whole design again.
set held {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin direction] eq "internal" || [get_property $pin is_register_clock]} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}

foreach flop $flops {
  puts $out "clock_pin [get_full_name $flop] [lindex [sta::instance_power $flop $scene] 0]"
}

puts $out "end [llength $cells]"
close $out
puts [format "BREAKDOWN corner %s annotated_pct %.2f cells %d flops %d" \
        $corner $annotated_pct [llength $cells] [llength $flops]]

# ==============================================================================
# Connectivity
# ==============================================================================

# Written once for each design. A pin is given as NAME:DIRECTION:NET, with a
# dash for a pin that is not connected.
if {[info exists ::env(BREAKDOWN_CELLS)] && $::env(BREAKDOWN_CELLS) ne ""} {
  set flop_names {}
  foreach flop $flops {
    dict set flop_names [get_full_name $flop] 1
  }
  set out [open $::env(BREAKDOWN_CELLS) w]
  foreach cell $cells {
    set name     [get_full_name $cell]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[dict exists $flop_names $name]} {
      set kind flop
    } elseif {[get_property $lib_cell is_memory] || [string match fakeram* [get_property $cell ref_name]]} {
      set kind macro
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set kind gate
    } elseif {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    set line [list cell $name [get_property $cell ref_name] $kind]
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "internal"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set net_name [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}]
      lappend line "[get_property $pin lib_pin_name]:$direction:$net_name"
    }
    puts $out [join $line]
  }
  # A port's net carries the port's own name in this flat netlist
  foreach port [get_ports *] {
    puts $out [list port [get_full_name $port] [get_property $port direction]]
  }
  puts $out "end [llength $cells]"
  close $out
}
