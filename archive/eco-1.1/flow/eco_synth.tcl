# ------------------------------------------------------------------------------
# eco_synth.tcl     released synthesized netlist with the ECO edit
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set build     $::env(TIMC_BUILD)
set eco_build $::env(TIMC_ECO_BUILD)

source $root/flow/eco_edit.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $build/1_synth.v
link_design timc

# Synthesis maps to LVT, so the edit takes LVT cells here too
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
free_stale_edit $block L
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added to the synthesized netlist"

write_verilog $eco_build/1_synth.v
