# ------------------------------------------------------------------------------
# save_image.tcl     picture of the placed or routed block
# ------------------------------------------------------------------------------

read_db $::env(TIMC_BUILD)/$::env(TIMC_IMAGE_DB)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Supply straps would cover the cells, so only cells, macros and pins show,
# and on a routed block the M4 wires, which show the SRAM channels.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
if {[string match 6_* $::env(TIMC_IMAGE_DB)]} {
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.25 $::env(TIMC_ROOT)/runs/$::env(TIMC_IMAGE)
exit
