# ------------------------------------------------------------------------------
# eco_picture.tcl     picture of the ECO window with its cells and nets
# ------------------------------------------------------------------------------

read_db $::env(TIMC_ECO_BUILD)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Added cells and rerouted nets
# ==============================================================================

# The wiring comparison lists every added and rerouted net. Its names carry
# the DEF escapes of the database.
set cells {}
foreach inst [$block getInsts] {
  if {[string match eco_bank* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] != 6} {
  error "eco_picture: [llength $cells] added cells found, 6 expected"
}

set nets {}
set wiring [open $::env(TIMC_ECO_BUILD)/wiring.txt]
while {[gets $wiring line] >= 0} {
  if {![regexp {^(added|rerouted) +(\S+)} $line -> kind name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_picture: net $name of wiring.txt not in the database"
  }
  lappend nets $net
}
close $wiring
if {[llength $nets] == 0} {
  error "eco_picture: no added or rerouted net in wiring.txt"
}

# ==============================================================================
# Window
# ==============================================================================

# The window holds the added cells with a margin of 4 um, so that the cells
# stay visible. Long nets run out of it.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
proc grow {box} {
  upvar x0 x0 y0 y0 x1 x1 y1 y1
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach inst $cells {
  grow [$inst getBBox]
}
set margin [expr {4.0 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
               [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco_picture: [llength $cells] cells, [llength $nets] nets, window $area um"

# ==============================================================================
# Picture
# ==============================================================================

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false

foreach inst $cells {
  gui::highlight_inst [$inst getName] 5
}
foreach net $nets {
  gui::highlight_net [$net getName] 1
}

save_image -area $area -width 900 $::env(TIMC_ROOT)/runs/$::env(TIMC_IMAGE)
exit
