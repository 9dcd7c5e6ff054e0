# ------------------------------------------------------------------------------
# views_lef.tcl     abstract LEF of the routed block
# ------------------------------------------------------------------------------

set root  $::env(TIMC_ROOT)
set build $::env(TIMC_BUILD)

source $root/flow/views_common.tcl

read_db $build/6_final.odb

file mkdir $build/views
set abstract $build/views/timc.lef.abstract

write_abstract_lef -bloat_occupied_layers $abstract

# ==============================================================================
# Grid layers
# ==============================================================================

# The writer blocks every layer that holds a shape over the whole outline, M8
# and M9 too, where the block holds only its supply straps. A parent grid
# could then not reach the VDD and VSS pins without overlapping an
# obstruction, so the M8 and M9 obstructions are removed and the pins stand
# alone there. Signals use M1 to M7, which stay blocked.
set in [open $abstract]
set lines [split [string trimright [read $in] \n] \n]
close $in

set kept {}
set in_obs 0
set skip 0
set removed 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
    incr removed $skip
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {$removed != 2} {
  error "views_lef: expected M8 and M9 obstructions in the abstract, removed $removed"
}

# ==============================================================================
# Header
# ==============================================================================

set header [view_header # [list \
  "timc.lef     abstract of the routed timc block" \
  [view_source] \
  "M1 to M7 are blocked over the whole outline. M8 and M9 hold only the supply" \
  "straps, which are the VDD and VSS pins, and are otherwise left open."]]

set out [open $build/views/timc.lef.part w]
puts -nonewline $out $header
puts $out [join $kept \n]
close $out
file rename -force $build/views/timc.lef.part $build/views/timc.lef
file delete $abstract
