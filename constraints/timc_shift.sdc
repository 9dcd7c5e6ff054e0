# ------------------------------------------------------------------------------
# timc_shift.sdc     scan shift mode constraints of timc
# ------------------------------------------------------------------------------

# Units are the ASAP7 library's: ps and fF.

# ==============================================================================
# Clocks
# ==============================================================================

set shift_period    10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode holds the SE pin of every scan flop at 1. The clock gates' own
# SE pins are left to the scan_en port, because OpenSTA passes no clock edge
# through an ICG whose SE is held constant, and the registers behind the
# gates would then go untimed.
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
set_case_analysis 1 $scan_enables

# ==============================================================================
# Port environment
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ==============================================================================
# clk: converter, DDC and scan chains 0 to 6
# ==============================================================================

set sample_ports_in   [get_ports {adc_valid adc_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_ports_out  [get_ports {ddc_valid ddc_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set sample_arrival    [at_mean_arrival clk]

set_input_delay  {*}$sample_arrival -max 4000 $sample_ports_in
set_input_delay  {*}$sample_arrival -min 0    $sample_ports_in
set_output_delay {*}$sample_arrival -max 4000 $sample_ports_out
set_output_delay {*}$sample_arrival -min 0    $sample_ports_out

# ==============================================================================
# cfg_clk: register port, interrupt and scan chain 7
# ==============================================================================

set config_ports_in   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set config_ports_out  [get_ports {reg_ack reg_rdata[*] irq scan_out[7]}]
set config_arrival    [at_mean_arrival cfg_clk]

set_input_delay  {*}$config_arrival -max 4000 $config_ports_in
set_input_delay  {*}$config_arrival -min 0    $config_ports_in
set_output_delay {*}$config_arrival -max 4000 $config_ports_out
set_output_delay {*}$config_arrival -min 0    $config_ports_out

# ==============================================================================
# scan_en: clock gates and SRAM enables
# ==============================================================================

# scan_en does not change during a shift. It reaches the clock gates and
# SRAM enables of both clocks, so like the resets it has no input budget and
# is bounded to one sample period from the pin.
set_max_delay 889 -ignore_clock_latency -from [get_ports scan_en]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n and cfg_rst_n are asynchronous to both clocks and enter only two-flop
# reset synchronizers.
set reset_ports [get_ports {rst_n cfg_rst_n}]

# Reset release bounded to one sample period into its synchronizers
set_max_delay 889 -ignore_clock_latency -from $reset_ports

# No hold check on an asynchronous reset input
set_false_path -hold -from $reset_ports

# ==============================================================================
# Crossings between clk and cfg_clk
# ==============================================================================

# No scan chain mixes the clocks, and every functional path between them ends
# on a synchronizer or a qualified register, as in the functional mode.

# Sample to configuration domain, bounded to one sample period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# Configuration to sample domain, bounded to one sample period
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# No hold check between unrelated clocks, sample to configuration
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold check between unrelated clocks, configuration to sample
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
