# ------------------------------------------------------------------------------
# global_place.tcl     timing- and routability-driven global placement
# ------------------------------------------------------------------------------

set stage_input 2_3_pdn.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

source $root/flow/constraints.tcl

# ==============================================================================
# Placement
# ==============================================================================

# The core starts at 54% and reaches about 56% with scan flops and repair
# buffers. A target density of 0.62 spreads the logic over the free rows and
# leaves room for the clock tree and hold buffers.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.62 \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

# New cells join the supply nets by the grid's connection rules.
global_connect

write_db $build/3_1_global_place.odb
