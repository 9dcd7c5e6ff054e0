# ------------------------------------------------------------------------------
# detail_place.tcl     port buffers, repair and legal placement
# ------------------------------------------------------------------------------

set stage_input 3_2_scan_stitch.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

source $root/flow/constraints.tcl

# ==============================================================================
# Converter port registers beside their pins
# ==============================================================================

# The placer pulls a port register with a wide fanout, such as stage1_valid,
# towards its loads, and the clock tree then reaches it through wire buffers
# that read late on the extracted layout. Such a register goes back beside its
# pin on the west edge, and repair_design buffers its fanout.
source $root/flow/ports.tcl

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set pin_reach [expr {20 * $dbu}]
foreach bterm [$block getBTerms] {
  if {![string match adc_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [port_registers [$bterm getNet] in] {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $pin_reach} continue
    $inst setLocation [expr {[$core xMin] + 2 * $dbu}] [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    puts [format "timc place: [$inst getName] moved from %.1f um to beside [$bterm getName]" \
      [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
  }
}

# ==============================================================================
# Port buffers
# ==============================================================================

# Every switching port gets its own buffer, scan_en too, since the flow leaves
# it free of case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# adc_valid drives the input gate's enable, whose clock-gating check has the
# least margin in the block after the 578 ps input delay. The gate is the SLVT
# one, whose enable setup is 7 ps shorter, and its port buffer and the enable
# logic between them are SLVT too.
set valid_loads {}
foreach iterm [[[$block findBTerm adc_valid] getNet] getITerms] {
  lappend valid_loads [$iterm getInst]
}
if {[llength $valid_loads] != 1 || ![string match BUF* [[[lindex $valid_loads 0] getMaster] getName]]} {
  error "place: adc_valid is not behind one port buffer"
}
# Hold buffers for stage1_valid, which adc_valid also feeds, go on that
# branch behind the port buffer, not on the port's own net, where they would
# delay the gate's enable as well.
[[$block findBTerm adc_valid] getNet] setDoNotTouch 1
replace_cell u_array.u_input_gate.u_icg ICGx1_ASAP7_75t_SL
set valid_buffer [lindex $valid_loads 0]
$valid_buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set enable_net [[[$block findInst u_array.u_input_gate.u_icg] findITerm ENA] getNet]
foreach iterm [$enable_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  set driver [$iterm getInst]
  set driver_master [[$driver getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $driver_master {_ASAP7_75t_SL} fast_master]} {
    $driver swapMaster [[ord::get_db] findMaster $fast_master]
  }
  puts "timc place: input gate enable from [$driver getName], [[$driver getMaster] getName]"
}

# ==============================================================================
# Repair
# ==============================================================================

# One tie cell per load, beside it, so no constant net spans the block.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring

# Setup is repaired over both corners, which the slow one dominates, to the
# end of the TNS list. Hold waits for the built clock tree, because ideal
# clocks would misplace the buffers.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# New cells join the supply nets by the grid's connection rules.
global_connect
check_port_buffers $block {clk cfg_clk}

write_db $build/3_3_detail_place.odb
