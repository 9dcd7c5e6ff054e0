# ------------------------------------------------------------------------------
# eco_route.tcl     one routing round of the ECO's changed nets
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set eco_dir  $::env(TIMC_ECO_DIR)
set round    $::env(TIMC_ECO_ROUND)

set_thread_count $::env(TIMC_THREADS)

# The session starts from the DEF. From the database the router reuses the
# stored access points of the routed pins, and stops with DRT-0300 once most
# nets are special.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $eco_dir/placed.def

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The DEF carries no global connection rules, so those of the power grid
# stage are set again.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

proc read_names {file} {
  if {![file exists $file]} { return {} }
  set handle [open $file]
  set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $names
}

# ==============================================================================
# Nets to route
# ==============================================================================

# The stage lists the nets whose pins it changed. Each must be without wires
# here, and no other net may be. The neighbours that earlier rounds could not
# route around lose their wires and are routed with them.
set edit_nets {}
foreach name [read_names $eco_dir/nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: listed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: listed net $name still has wires"
  }
  lappend edit_nets $net
}
foreach name [read_names $eco_dir/ripped.txt] {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  lappend edit_nets $net
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$net ni $edit_nets} {
    error "eco: net [$net getName] has no wires but is not listed"
  }
}
if {[llength $edit_nets] == 0} {
  error "eco: no nets to route"
}

# One window around the pins of each net, 2 um wider on each side, and
# overlapping windows merged, for the check of each round
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set windows {}
foreach net $edit_nets {
  set box {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set edge [$term getBBox]
    set edges [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                    [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] \
                    [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $windows {
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      lassign [lindex $result $i] a0 b0 a1 b1
      lassign $box x0 y0 x1 y1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset result $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                             [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set windows $result
}
set file [open $eco_dir/windows.txt w]
puts $file [join $windows "\n"]
close $file
puts "eco: round $round, [llength $edit_nets] nets to route in [llength $windows] windows"

# ==============================================================================
# Held wiring
# ==============================================================================

# The router sweeps the whole block even for a few nets. Every other net is
# therefore made special for the routing, with its shapes as fixed special
# wires, and gets its own wiring back afterwards unchanged. The router does
# not check corner and end-of-line spacing against special wires, so a signal
# net that a new wire violated in an earlier round stays regular, with its
# wires, in this one. A clock net stays special, because the router writes a
# regular clock net back without its taper, and its marker becomes a routing
# obstruction on its layer instead.
set regular {}
foreach net $edit_nets {
  dict set regular [$net getName] 1
}
foreach name [read_names $eco_dir/regular.txt] {
  dict set regular $name 1
}

set obstructions {}
set tech [[ord::get_db] getTech]
foreach line [read_names $eco_dir/blocked.txt] {
  lassign $line layer_name x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
}

# Nets with no shape within 10 um of a window are taken out of the session
# altogether. The router then finds empty regions over most of the block,
# where it walked every region with every held wire before (two minutes a
# pass).
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set regions [lmap box $windows {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
}]

# Shapes of a wire, each a via with its place or a box on a layer, and
# their bounding box last
proc wire_shapes {wire} {
  global path_iterator path path_shape
  set shapes {}
  set box {}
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
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                      [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] \
                      [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
  }
  return [list $shapes $box]
}

proc overlaps {box regions} {
  lassign $box a0 b0 a1 b1
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
      return 1
    }
  }
  return 0
}

set held {}
set removed {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $regular [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [wire_shapes $wire] shapes box
  $wire detach
  $net setSpecial
  if {$box eq "" || ![overlaps $box $regions]} {
    lappend removed [list $net $wire]
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $special_wire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  lappend held [list $net $wire $special_wire]
}
puts "eco: round $round, [llength $held] nets held as special wiring, [llength $removed] set aside, [dict size $regular] regular, [llength $obstructions] obstructions"

# ==============================================================================
# Routing
# ==============================================================================

global_route -verbose

# A marker that an obstruction cannot clear stays through every iteration,
# so each round stops after eight and the window check judges it.
detailed_route \
  -droute_end_iter 8 \
  -output_drc $eco_dir/route_drc_round$round.rpt \
  -verbose 1

foreach record $held {
  lassign $record net wire special_wire
  odb::dbSWire_destroy $special_wire
  $net clearSpecial
  $wire attach $net
}
foreach record $removed {
  lassign $record net wire
  $net clearSpecial
  $wire attach $net
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ==============================================================================
# Checks
# ==============================================================================

# The kit has no antenna rules, so this check guards against a changed kit.
if {[check_antennas -report_file $eco_dir/antenna_round$round.rpt] != 0} {
  error "eco: antenna violations, see antenna_round$round.rpt"
}
foreach net $edit_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: net [$net getName] has no wires"
  }
  lassign [lindex [wire_shapes $wire] 1] a0 b0 a1 b1
  set inside 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    error "eco: net [$net getName] was routed outside the held wiring"
  }
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db  $eco_dir/round$round.odb
write_def $eco_dir/round$round.def
