# ------------------------------------------------------------------------------
# floorplan_picture.tcl     cells and nets of the block for its picture
# ------------------------------------------------------------------------------

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set out   [open $::env(PICTURE_CELLS) w]

# ==============================================================================
# Outline
# ==============================================================================

set die [$block getDieArea]
puts $out "block [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ==============================================================================
# Instances
# ==============================================================================

# Fillers are left out. Taps and end caps are kept so that the picture
# script accounts for every other instance.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list inst [$inst getName] [$master getName] [$master getType] \
    [$inst getSourceType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  incr count
}

# ==============================================================================
# Signal nets
# ==============================================================================

# The driver is written first, or a dash for a net driven from a port.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver -
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      lappend loads [[$iterm getInst] getName]
    }
  }
  puts $out [join [linsert $loads 0 net [$net getName] [$net getSigType] $driver]]
}

puts $out "end $count"
close $out
puts "floorplan_picture: $count instances written to $::env(PICTURE_CELLS)"
