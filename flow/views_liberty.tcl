# ------------------------------------------------------------------------------
# views_liberty.tcl     timing view of the routed block at one corner
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set build     $::env(TIMC_BUILD)
set corner    $::env(TIMC_CORNER)

source $root/flow/views_common.tcl

# ==============================================================================
# Libraries
# ==============================================================================

source $platform/liberty_suppressions.tcl

# One corner a session. With both loaded, the fast view takes the slow
# clock-to-output, which hides hold misses at the top.
set process [dict get {ss SS ff FF} $corner]
set conditions [dict get {ss "SS, 0.63 V, 100 C" ff "FF, 0.77 V, 0 C"} $corner]

foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}

# The SRAM has a typical view only, which serves both corners.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ==============================================================================
# Design and parasitics
# ==============================================================================

read_db $build/6_final.odb
read_spef $build/6_final.spef

# ==============================================================================
# Constraints
# ==============================================================================

# The hand-off functional constraints without the port drivers and loads,
# which the top brings. A driving cell's delay would enter every arc from its
# port, the clocks' included. The output load stays in the extracted nets even
# after write_timing_model sets it aside, and would be counted twice at the top.
set sdc_in [open $build/views/timc_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in

set removed [regsub -all -line {^(set_driving_cell|set_load) .*$} $sdc_text {} sdc_text]
if {$removed == 0} {
  error "views_liberty: no port driver or load found in the functional constraints"
}

set model_sdc $build/views_func_$corner.sdc
set sdc_out [open $model_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out

set ::clock_tree_built 1
read_sdc $model_sdc

# ==============================================================================
# Timing model
# ==============================================================================

# write_timing_model sets the derates aside, so each view holds its corner's
# nominal delays without the on-chip variation that sign-off adds.
set model $build/views/timc_$corner.lib.model
write_timing_model -library_name timc_$corner -cell_name timc $model

# ==============================================================================
# Early clock-to-output
# ==============================================================================

# write_timing_model keeps only the latest clock-to-output of each output, so
# a parent's hold check would see the outputs change too late. The early view
# is the same model with each clock-to-output table lowered by the flat spread
# between the latest and the earliest arrival at that load, and each output
# transition by the spread of the slews at the port. Every other group is
# copied, because OpenSTA pairs a -min library with the -max one arc by arc.
set in [open $model]
set lines [split [string trimright [read $in] \n] \n]
close $in

set tables {}
set loads {}
set pin ""
set related ""
set type ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$type eq "falling_edge"} {
      error "views_liberty: $pin has a falling_edge arc, which the early view does not cover"
    }
  } elseif {$type eq "rising_edge"
            && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index_line [lindex $lines $number+1]
    set values_line [lindex $lines $number+2]
    if {![regexp {^\s*index_1\("([^"]+)"\);$} $index_line -> index]
        || ![regexp {^\s*values\("([^"]+)"\);$} $values_line -> values]} {
      error "views_liberty: the $table table of $pin at line [expr {$number + 1}] has no index_1 and values"
    }
    set index [regsub -all {\s} $index {}]
    set values [split $values ,]
    if {[llength [split $index ,]] != [llength $values]} {
      error "views_liberty: the $table table of $pin has [llength $values] values for its index"
    }
    lappend tables [list [expr {$number + 2}] $pin $related $table [split $index ,] $values]
    foreach load [split $index ,] {
      dict set loads $load 1
    }
  }
}
if {![llength $tables]} {
  error "views_liberty: the model has no clock-to-output table"
}

# Flat arrivals and slews at each load of the tables, with the nominal delays
# that write_timing_model used
unset_timing_derate

set ports {}
foreach entry $tables {
  lassign $entry number pin related
  dict lappend ports $related $pin
}

set spread {}
foreach load [lsort -real [dict keys $loads]] {
  set_load $load [all_outputs]
  dict for {related names} $ports {
    set clock [get_clocks -quiet $related]
    if {[llength $clock] != 1 || [get_full_name [get_property $clock sources]] ne $related} {
      error "views_liberty: no clock has its source at the pin $related"
    }
    set names [lsort -unique $names]
    foreach rf {rise fall} {
      set arrival {}
      foreach side {max min} {
        foreach end [find_timing_paths -rise_from $clock -${rf}_to [get_ports $names] \
                       -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          dict set arrival [get_full_name [$end pin]],$side [sta::time_sta_ui [$end data_arrival_time]]
        }
      }
      foreach name $names {
        if {![dict exists $arrival $name,max] || ![dict exists $arrival $name,min]} {
          error "views_liberty: no max and min $rf path from $related to $name at $load fF"
        }
        set late [dict get $arrival $name,max]
        set early [dict get $arrival $name,min]
        if {$early > $late + 0.01} {
          error "views_liberty: $name $rf at $load fF arrives at $early ps in min and $late ps in max analysis"
        }
        dict set spread $name,$load,cell_$rf [expr {$late - $early}]

        # The slews of both analyses can cross by less than 1 fs where the
        # driver's table is flat, so their spread is taken as it is.
        set slew_late [get_property [get_ports $name] slew_max_$rf]
        set slew_early [get_property [get_ports $name] slew_min_$rf]
        dict set spread $name,$load,${rf}_transition [expr {$slew_late - $slew_early}]
      }
    }
  }
}

foreach entry $tables {
  lassign $entry number pin clock table index values
  set lowered {}
  foreach load $index value $values {
    set early [expr {$value - [dict get $spread $pin,$load,$table]}]
    if {$early <= 0} {
      error "views_liberty: the early $table of $pin at $load fF would be $early ps"
    }
    lappend lowered [format %.5f $early]
  }
  set line [lindex $lines $number]
  lset lines $number [regsub {values\(".*"\)} $line "values(\"[join $lowered ,]\")"]
}

set library_line [lsearch -all -regexp $lines "^library \\(timc_$corner\\) \\{\$"]
if {[llength $library_line] != 1} {
  error "views_liberty: the model names its library [llength $library_line] times"
}
lset lines $library_line "library (timc_${corner}_early) {"

set early_model $build/views/timc_${corner}_early.lib.model
set out [open $early_model w]
puts $out [join $lines \n]
close $out

# ==============================================================================
# Views
# ==============================================================================

set header [view_header /* [list \
  "timc_$corner.lib     timing view of the routed timc block at $conditions" \
  [view_source] \
  "Nominal delays without the 5% on-chip variation of sign-off, from constraints" \
  "without port drivers and loads. The SRAMs are timed with their typical view." \
  "Latest clock-to-output, for setup: read_liberty -max beside timc_${corner}_early.lib."]]
write_view $build/views/timc_$corner.lib $header $model
file delete $model

set header [view_header /* [list \
  "timc_${corner}_early.lib     early timing view of the routed timc block at $conditions" \
  [view_source] \
  "timc_$corner.lib with the earliest clock-to-output and output transition," \
  "for hold: read_liberty -min beside timc_$corner.lib. Every other arc is equal."]]
write_view $build/views/timc_${corner}_early.lib $header $early_model
file delete $early_model
