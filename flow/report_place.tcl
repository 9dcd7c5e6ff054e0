# ------------------------------------------------------------------------------
# report_place.tcl     placed timing, area, Vt mix and congestion
# ------------------------------------------------------------------------------

set stage_input 3_3_detail_place.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

set mode $::env(TIMC_MODE)
read_sdc $root/constraints/timc_$mode.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ==============================================================================
# Timing
# ==============================================================================

estimate_parasitics -placement

puts "timc $mode setup, worst of both corners"
report_worst_slack -max
report_tns -max
puts "timc $mode hold, worst of both corners, ideal clocks"
report_worst_slack -min
report_tns -min

foreach corner {slow fast} {
  puts "timc $mode $corner corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1

# ==============================================================================
# Area and cells
# ==============================================================================

report_design_area

set block [ord::get_db_block]
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    set kind $vt
  } else {
    set kind other
  }
  if {![info exists count($kind)]} { set count($kind) 0 }
  incr count($kind)
}
set total 0
foreach kind [array names count] { incr total $count($kind) }
foreach kind [lsort [array names count]] {
  puts [format "timc cells %-6s %7d  %5.1f%%" $kind $count($kind) [expr {100.0 * $count($kind) / $total}]]
}

# ==============================================================================
# Congestion
# ==============================================================================

# Global routing is run only to read its overflow. The database is not saved.
if {$mode eq "func"} {
  global_route -allow_congestion -verbose -congestion_report_file $build/3_congestion.rpt
}
