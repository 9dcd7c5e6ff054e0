# ------------------------------------------------------------------------------
# clock_pins.tcl     clock slew and insertion at the register clock pins
# ------------------------------------------------------------------------------

set root     $::env(TIMC_ROOT)
set corner   $::env(CLOCK_CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}

# ==============================================================================
# Libraries, design and parasitics
# ==============================================================================

foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $::env(CLOCK_NETLIST)
link_design timc

set ::clock_tree_built 1
read_sdc $root/constraints/timc_func.sdc
read_spef $::env(CLOCK_SPEF)

# ==============================================================================
# Slew and arrival per clock
# ==============================================================================

# Each clock pin counts once, with the worse of its rising and falling slew
# and its rising arrival. The derates are left out, as in the insertion
# figures of the views check. Flops and the SRAMs are given apart, because
# the specification's clock slew limit is set on the registers.
unset_timing_derate

sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "the time unit is not 1ps:\n$units"
}

foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "clock [get_name $clock] reaches no register clock pin"
  }
  set groups [dict create flops {} srams {}]
  foreach pin $pins {
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "srams" : "flops"}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict lappend groups $kind [list $slew [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }

  dict for {kind entries} $groups {
    set count [llength $entries]
    if {$count == 0} continue
    set slews [lmap entry $entries {lindex $entry 0}]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
    puts [format "CLOCK %s corner %s %s pins %d slew_worst_ps %.1f slew_mean_ps %.1f insertion_min_ps %.1f insertion_max_ps %.1f insertion_mean_ps %.1f worst_pin %s" \
      [get_name $clock] $corner $kind $count \
      [lindex $worst 0] [expr {[tcl::mathop::+ {*}$slews] / $count}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $worst 2]]
  }
}
