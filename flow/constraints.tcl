# ------------------------------------------------------------------------------
# constraints.tcl     flow timing setup for placement and repair
# ------------------------------------------------------------------------------

read_sdc $root/constraints/timc_func.sdc

# The flow leaves scan_en free, so that the resizer buffers its net and sees
# the shift paths too. Sign-off holds it at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]

# Shift mode bounds scan_en to 889 ps from the pin to the clock gates and
# SRAM enables of both clocks. Placement and the clock tree stages repair its
# long net to 700 ps, because global-route parasitics add about 100 ps to it,
# and the routed stages hold it just inside the bound.
if {$stage_input in {3_2_scan_stitch.odb 3_3_detail_place.odb 4_1_cts.odb}} {
  set scan_enable_bound 700
} else {
  set scan_enable_bound 880
}
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en]

# Signals stay on M2 to M7 and clocks on M4 to M7. M1 holds only cell pins,
# and M8 and M9 carry the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
