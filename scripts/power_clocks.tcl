# ------------------------------------------------------------------------------
# power_clocks.tcl     propagated clocks where a clock tree is built
# ------------------------------------------------------------------------------

# A clock whose source net drives a buffer or an inverter has a tree, and is
# propagated, so that each clock pin sees the slew of its tree and wires. A
# clock that drives only registers and clock gates keeps its ideal edge.
# POWER_CLOCKS=ideal keeps every edge ideal, for a comparison with earlier
# figures. Returns the clocks that were propagated.
proc propagate_built_clocks {} {
  set mode auto
  if {[info exists ::env(POWER_CLOCKS)] && $::env(POWER_CLOCKS) ne ""} {
    set mode $::env(POWER_CLOCKS)
  }
  if {$mode ni {auto ideal}} {
    error "POWER_CLOCKS is '$mode', not auto or ideal"
  }
  if {[llength [all_clocks]] == 0} {
    error "the constraints define no clock"
  }

  set propagated {}
  foreach clock [all_clocks] {
    set tree 0
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet [get_name $source]]
      if {$net eq ""} {
        error "no net on the source [get_full_name $source] of clock [get_name $clock]"
      }
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          set tree 1
        }
      }
    }
    if {$tree && $mode eq "auto"} {
      set_propagated_clock $clock
      lappend propagated [get_name $clock]
    }
  }
  return $propagated
}
