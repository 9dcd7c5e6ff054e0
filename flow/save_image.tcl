# ------------------------------------------------------------------------------
# save_image.tcl     picture of the placed block
# ------------------------------------------------------------------------------

read_db $::env(TIMC_BUILD)/3_3_detail_place.odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Supply straps would cover the cells, so only cells, macros and pins show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.25 $::env(TIMC_ROOT)/runs/timc_placed.png
exit
