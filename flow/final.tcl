# ------------------------------------------------------------------------------
# final.tcl     fill, final database, DEF and netlist
# ------------------------------------------------------------------------------

set stage_input 5_3_eco.odb
source $::env(TIMC_ROOT)/flow/setup.tcl
source $root/flow/rvt.tcl

# ==============================================================================
# Fill
# ==============================================================================

# Every free site gets a filler of its neighbours' Vt. Decap cells are left
# out, since cells added after routing may break spacing to the wires above.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# ==============================================================================
# Results
# ==============================================================================

# The DEF is written beside the database, so that the streamed GDS finds the
# LEFs that the KLayout technology names relative to it.
source $root/flow/ports.tcl
check_port_buffers [ord::get_db_block]

write_db      $build/6_final.odb
write_def     $build/6_final.def

# Fillers and taps have no function, so the netlist leaves them out.
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

# Extraction drops the router's patches from the database, so it runs only
# after the database and the DEF are written.
set ::clock_tree_built 1
source $root/flow/constraints.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
