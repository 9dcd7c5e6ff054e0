# ------------------------------------------------------------------------------
# detail_route.tcl     detailed routing of signals and clocks
# ------------------------------------------------------------------------------

set stage_input 5_1_global_route.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
source $root/flow/constraints.tcl

# ==============================================================================
# Routing
# ==============================================================================

# The routing layers are those of constraints.tcl, M2 to M7.
detailed_route \
  -output_drc $build/5_2_route_drc.rpt \
  -verbose 1

# ==============================================================================
# Checks
# ==============================================================================

# The kit's technology LEF has no antenna rules and the library no diode, so
# there is nothing to repair. The check is kept to catch a changed kit.
if {[check_antennas -report_file $build/5_2_antenna.rpt] != 0} {
  error "detail_route: antenna violations, see 5_2_antenna.rpt"
}

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

source $root/flow/ports.tcl
check_port_buffers [ord::get_db_block]

write_db $build/5_2_detail_route.odb
