# ------------------------------------------------------------------------------
# global_route.tcl     global routing and timing on its parasitics
# ------------------------------------------------------------------------------

set stage_input 4_2_cts_repair.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
source $root/flow/constraints.tcl

# ==============================================================================
# Routing
# ==============================================================================

global_route \
  -congestion_report_file $build/5_1_congestion.rpt \
  -verbose

# ==============================================================================
# Repair on routed parasitics
# ==============================================================================

# Routed wires are longer than the placement estimate. Slew and load, then
# setup and then hold are repaired on them, and only the changed nets are
# routed again. Without the first step one 78-load net of the correlator
# ended at 348 ps of slew against the library's 320 ps.
#
# The estimate of global routing still falls short of the extracted wire on
# long nets with many loads: on release 2.0's first build a BUFx10 driving 64
# OA211x2 over 30 x 22 um read 293 ps here and 411 ps on the routed layout,
# and on release 3.0's second build a BUFx5 driving 86 loads read 230 ps here
# and 343 ps extracted. Slew is therefore repaired with a margin of 35% (to
# 208 ps).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -slew_margin 35
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
global_route -end_incremental

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

source $root/flow/ports.tcl
check_port_buffers [ord::get_db_block]

write_db $build/5_1_global_route.odb
