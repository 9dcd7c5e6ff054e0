# ------------------------------------------------------------------------------
# eco_route.tcl     one routing round of the ECO's changed nets
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set eco_build $::env(TIMC_ECO_BUILD)
set round     $::env(TIMC_ECO_ROUND)

set_thread_count 8

# The session starts from the DEF. From the database the router reuses the
# stored access points of the released pins, and stops with DRT-0300 once
# most nets are special.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $eco_build/5_3_eco_placed.def

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The DEF carries no global connection rules, so those of the power grid
# stage are set again, for the new cells here and the fillers later.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ==============================================================================
# Held wiring
# ==============================================================================

# Nets without wires are those of the edit
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $net
  }
}

# The window around their pins, 2 um wider on each side
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set window {}
foreach net $open_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$window eq ""} {
      set window $edges
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                       [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
  }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "eco: %d nets to route, window (%.3f %.3f) to (%.3f %.3f) um" [llength $open_nets] \
  {*}[lmap coordinate $window {expr {$coordinate / 1000.0}}]]

# The window and the edit's nets, for the check of each round
set file [open $eco_build/5_3_window.txt w]
puts $file $window
foreach net $open_nets {
  puts $file [$net getName]
}
close $file

# The router sweeps the whole block even for a few nets, and with all nets
# regular it left hundreds of violations on wires that no change touched.
# Every other net is therefore made special for the routing, with its shapes
# as fixed special wires, and gets its own wiring back afterwards unchanged.
# The router does not check corner and end-of-line spacing against special
# wires. So a signal net that a new wire violated in an earlier round stays
# regular, with its wires, in this one (eco_reroute.tcl). A clock net stays
# special, because the router writes a regular clock net back without its
# taper, and its marker becomes a routing obstruction on its layer instead.
set regular {}
foreach net $open_nets {
  dict set regular [$net getName] 1
}
set file [open $eco_build/5_3_regular.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    dict set regular $name 1
  }
}
close $file

set obstructions {}
set tech [[ord::get_db] getTech]
set file [open $eco_build/5_3_blocked.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line layer_name x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
}
close $file

set held {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $regular [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special_wire]
}
puts "eco: round $round, [llength $held] nets held as special wiring, [dict size $regular] regular, [llength $obstructions] obstructions"

# ==============================================================================
# Routing
# ==============================================================================

global_route -verbose

# A marker that an obstruction cannot clear stays through every iteration,
# so each round stops after eight and the window check judges it.
detailed_route \
  -droute_end_iter 8 \
  -output_drc $eco_build/5_3_route_drc_round$round.rpt \
  -verbose 1

foreach record $held {
  lassign $record net wire special_wire
  odb::dbSWire_destroy $special_wire
  $net clearSpecial
  $wire attach $net
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ==============================================================================
# Checks
# ==============================================================================

if {[check_antennas -report_file $eco_build/5_3_antenna.rpt] != 0} {
  error "eco: antenna violations, see 5_3_antenna.rpt"
}
foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    error "eco: net [$net getName] has no wires"
  }
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $eco_build/5_3_eco_round$round.odb
