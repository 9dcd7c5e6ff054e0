# ------------------------------------------------------------------------------
# ci_report.tcl     constraint, macro and supply checks after placement
# ------------------------------------------------------------------------------

set stage_input $::env(TIMC_REPORT_DB)
source $::env(TIMC_ROOT)/flow/setup.tcl

set mode     $::env(TIMC_MODE)
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ==============================================================================
# Constraints that match nothing
# ==============================================================================

# Each object query of the SDC is wrapped, so that one returning nothing is
# recorded with its arguments.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::ci_$command
  proc $command {args} [format {
    set found [::ci_%1$s {*}$args]
    if {![llength $found]} { lappend ::unmatched [list %1$s {*}$args] }
    return $found
  } $command]
}

read_sdc $root/constraints/timc_$mode.sdc

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::ci_$command $command
}
foreach query $unmatched {
  lappend failures "$mode: constraint matches nothing: $query"
}

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================

# check_setup also lists the reset synchronizers' first stages, which only a
# max-delay exception bounds. An endpoint counts as constrained when a path
# to it is reported with a slack.
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]

foreach line [split $listing "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Warning:*" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { set pin [get_ports -quiet $pin_name] }
  if {![llength $pin]} {
    lappend failures "$mode: unparsed check_setup line: $line"
    continue
  }
  sta::redirect_string_begin
  report_checks -to $pin -format end
  set paths [sta::redirect_string_end]
  if {![regexp {\((MET|VIOLATED)\)} $paths]} {
    lappend failures "$mode: unconstrained endpoint $pin_name"
  }
}

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 4} {
  lappend failures "expected 4 SRAMs, found [llength $macros]"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps row [$row getName]"
      break
    }
  }
}

# ==============================================================================
# Supply pins
# ==============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# M8 and M9 have no resistance in the platform, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} result] || $result != 1} {
    lappend failures "grid $net_name fails check_power_grid: $result"
  }
}

# The SRAMs' supply stripes are reached only through vias from the M5 straps.
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "macro [$inst getName] has no via on its $net_name stripes"
    }
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach failure [lrange $failures 0 99] {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  error "ci report ($mode): [llength $failures] failures"
}
puts "ci report ($mode): clean"
