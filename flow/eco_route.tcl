# ------------------------------------------------------------------------------
# eco_route.tcl     routing of the ECO's changed nets only
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set eco_build $::env(TIMC_ECO_BUILD)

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

# ==============================================================================
# Held wiring
# ==============================================================================

# The router sweeps the whole block even for a few nets, and with all nets
# regular it left hundreds of violations on wires that no change touched.
# Every routed net is therefore made special for the routing, with its shapes
# as fixed special wires, and gets its own wiring back afterwards unchanged.
set held {}
set open_nets {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }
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
puts "eco: [llength $held] nets held as special wiring, [llength $open_nets] nets to route"
puts "eco: to route: [join $open_nets { }]"

# ==============================================================================
# Routing
# ==============================================================================

global_route -verbose

detailed_route \
  -output_drc $eco_build/5_3_route_drc.rpt \
  -verbose 1

foreach record $held {
  lassign $record net wire special_wire
  odb::dbSWire_destroy $special_wire
  $net clearSpecial
  $wire attach $net
}

# ==============================================================================
# Checks
# ==============================================================================

set report [open $eco_build/5_3_route_drc.rpt]
set drc_count [regexp -all {violation type:} [read $report]]
close $report
if {$drc_count != 0} {
  error "eco: $drc_count routing violations, see 5_3_route_drc.rpt"
}
if {[check_antennas -report_file $eco_build/5_3_antenna.rpt] != 0} {
  error "eco: antenna violations, see 5_3_antenna.rpt"
}
foreach name $open_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco: net $name has no wires"
  }
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $eco_build/5_3_eco.odb
