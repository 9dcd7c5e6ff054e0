# ------------------------------------------------------------------------------
# cts_repair.tcl     setup and hold repair on the built clock trees
# ------------------------------------------------------------------------------

set stage_input 4_1_cts.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again with it.
set ::clock_tree_built 1
source $root/flow/constraints.tcl

# ==============================================================================
# Repair
# ==============================================================================

# Setup and hold are repaired at both corners. Hold keeps a margin of 10 ps,
# since a block's hold reads a few ps worse in the top's flat timing.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

detailed_placement
check_placement -verbose

# Legalizing moves cells, so setup is repaired once more on the final places.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

source $root/flow/ports.tcl
check_port_buffers [ord::get_db_block]

write_db $build/4_2_cts_repair.odb
