# ------------------------------------------------------------------------------
# power_report.tcl     standard-cell power of one activity at one corner
# ------------------------------------------------------------------------------

set root      $::env(TIMC_ROOT)
set netlist   $::env(POWER_NETLIST)
set corner    $::env(POWER_CORNER)
set activity  $::env(POWER_VCD)
set scope     $::env(POWER_SCOPE)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Pins that the dump must cover, as signoff asks of its own power run
set min_annotated_pct 95.0

# ==============================================================================
# Libraries
# ==============================================================================

if {$corner ni {TT SS}} {
  error "unknown corner $corner"
}

foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The SRAM has a typical view only. Its power is left out below.
read_liberty $lib_dir/fakeram_256x128.lib

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================

read_verilog $netlist
link_design timc

# A cell missing from Liberty is linked as a black box with no power.
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    error "cell [get_full_name $cell] has no Liberty view at $corner"
  }
}

read_sdc $root/constraints/timc_func.sdc

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

source $root/scripts/power_clocks.tcl
set propagated [propagate_built_clocks]

# A netlist with parasitics comes from a layout, which has a clock tree
set spef_given [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""}]
set clock_mode [expr {[info exists ::env(POWER_CLOCKS)] ? $::env(POWER_CLOCKS) : ""}]
if {$spef_given && $clock_mode ne "ideal" && [llength $propagated] == 0} {
  error "no clock tree found in $netlist, which has parasitics"
}
puts "clocks propagated: [expr {[llength $propagated] ? [join $propagated ,] : "none"}]"

# ==============================================================================
# Activity
# ==============================================================================

read_vcd -scope $scope $activity

# Count the annotated pins from the activity report
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# The report leaves out the vcd row when no pin is annotated.
set annotated_pins 0
regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated_pins
if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated_pins]} {
  error "no unannotated pin count in report_activity_annotation"
}
set total_pins [expr {$annotated_pins + $unannotated_pins}]
if {$total_pins == 0} {
  error "no pins in the activity report"
}
set annotated_pct [expr {100.0 * $annotated_pins / $total_pins}]
if {$annotated_pct < $min_annotated_pct} {
  error [format "activity covers %.1f%% of pins, below %.0f%%" $annotated_pct $min_annotated_pct]
}

# ==============================================================================
# Power
# ==============================================================================

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

# Rows: group, internal, switching, leakage, total (W)
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "no $group row in report_power"
  }
  set group_watts($group) $total
}
set cell_watts [expr {$group_watts(Total) - $group_watts(Macro) - $group_watts(Pad)}]

puts [format "POWER corner %s annotated_pct %.2f total_mw %.6f macro_mw %.6f cell_mw %.6f propagated %s" \
        $corner $annotated_pct [expr {1e3 * $group_watts(Total)}] \
        [expr {1e3 * $group_watts(Macro)}] [expr {1e3 * $cell_watts}] \
        [expr {[llength $propagated] ? [join $propagated ,] : "none"}]]
