# ------------------------------------------------------------------------------
# eco_free.tcl     stale-bank ECO on the released routed block
# ------------------------------------------------------------------------------

set stage_input 6_final.odb
source $::env(TIMC_ROOT)/flow/setup.tcl
source $root/flow/rvt.tcl
source $root/flow/eco_edit.tcl

set eco_build $::env(TIMC_ECO_BUILD)
set block     [ord::get_db_block]

# Each signal net with its pins and their places
proc pin_records {block} {
  set records {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Puts a new cell on the free sites nearest a reference cell. Only fillers
# give up their sites, so no placed cell moves.
proc place_beside {block inst reference} {
  set width [[$inst getMaster] getWidth]
  lassign [$reference getLocation] ref_x ref_y
  # Fillers near the reference, by row
  set by_row {}
  foreach candidate [$block getInsts] {
    if {![is_filler $candidate]} continue
    lassign [$candidate getLocation] x y
    if {abs($y - $ref_y) > 5000 || abs($x - $ref_x) > 10000} continue
    dict lappend by_row $y [list $x [expr {$x + [[$candidate getMaster] getWidth]}] $candidate]
  }

  set best ""
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {![dict exists $by_row $row_y]} continue
    set fillers [lsort -integer -index 0 [dict get $by_row $row_y]]

    # Runs of touching fillers wide enough for the cell
    set run {}
    foreach filler [concat $fillers [list {-1 -1 {}}]] {
      if {[llength $run] && [lindex $filler 0] == [lindex $run end 1]} {
        lappend run $filler
        continue
      }
      if {[llength $run] && [lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set run_x [lindex $run 0 0]
        set cost [expr {abs($run_x - $ref_x) + abs($row_y - $ref_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $run_x $row_y [$row getOrient] $run]
        }
      }
      set run [expr {[lindex $filler 0] >= 0 ? [list $filler] : {}}]
    }
  }
  if {$best eq ""} {
    error "eco: no free sites beside [$reference getName]"
  }

  lassign $best cost x y orient run
  foreach filler $run {
    if {[lindex $filler 0] < $x + $width} {
      odb::dbInst_destroy [lindex $filler 2]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at (%.3f, %.3f) um, %.3f um from %s" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}] [$reference getName]]
}

# ==============================================================================
# Start
# ==============================================================================

set cells_before [llength [$block getInsts]]
set pins_before [pin_records $block]

# Every placed cell is locked, so that nothing but the new cells can move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ==============================================================================
# Edit and placement
# ==============================================================================

set added [free_stale_edit $block L]
foreach bank $added {
  lassign $bank full state_cells icg gate_cells
  foreach inst $state_cells {
    place_beside $block $inst $full
  }
  foreach inst $gate_cells {
    place_beside $block $inst $icg
  }
}
check_placement -verbose

# ==============================================================================
# Nets to route again
# ==============================================================================

# Only nets whose pins changed lose their wires. Every other wire stays.
set changed_nets 0
dict for {name pins} [pin_records $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: net $name is routed again"
  incr changed_nets
}
puts "eco: $changed_nets nets with changed pins"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ==============================================================================
# Results
# ==============================================================================

set added_cells 0
foreach inst [$block getInsts] {
  if {![is_filler $inst] && [string match eco_* [$inst getName]]} {
    incr added_cells
  }
}
puts "eco: $added_cells cells added, [expr {$cells_before - [llength [$block getInsts]]}] fillers fewer in all"

# The router runs in a session of its own from the DEF (eco_route.tcl)
write_db  $eco_build/5_3_eco_placed.odb
write_def $eco_build/5_3_eco_placed.def
