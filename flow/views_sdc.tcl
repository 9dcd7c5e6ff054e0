# ------------------------------------------------------------------------------
# views_sdc.tcl     hand-off constraints of the routed block in one mode
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set build     $::env(TIMC_BUILD)
set mode      $::env(TIMC_MODE)

source $root/flow/views_common.tcl

# ==============================================================================
# Libraries, design and parasitics
# ==============================================================================

source $platform/liberty_suppressions.tcl

# Both corners, so that the reference register suits each of them
define_corners slow fast

foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] {
    read_liberty -corner slow $lib
  }
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2\[12\]*.lib*]] {
    read_liberty -corner fast $lib
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib

read_db $build/6_final.odb
read_spef $build/6_final.spef

# ==============================================================================
# Mean clock arrival
# ==============================================================================

# The block's SDC finds the register nearest the mean clock arrival with the
# sign-off tool's helper, which a parent's tools do not have. The view names
# that register's clock pin instead, as the helper chose it on this layout.
set sdc_file $root/constraints/timc_$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc_file

set in [open $sdc_file]
set text [read $in]
close $in

set count [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $text {} text]
if {$count != 1} {
  error "views_sdc: $sdc_file sources the helper $count times"
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if {[dict exists $references $clock]} {
    error "views_sdc: $clock has two reference pins"
  }
  set pattern [string map {[ \\[ ] \\]} $label]
  if {[llength [get_pins $pattern]] != 1} {
    error "views_sdc: the reference pin $label of $clock is not unique"
  }
  set call "\[at_mean_arrival $clock\]"
  set words "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
  set text [string map [list $call $words] $text]
  dict set references $clock $label
}

if {[string first at_mean_arrival $text] >= 0 || [string first /opt/signoff $text] >= 0} {
  error "views_sdc: $sdc_file still calls the helper after the substitution"
}

# ==============================================================================
# View
# ==============================================================================

set mode_name [dict get {func functional shift "scan shift"} $mode]
set lines [list \
  "timc_$mode.sdc     $mode_name mode constraints of the routed timc block" \
  [view_source] \
  "Port delays count from the clock pin of the register nearest the mean clock" \
  "arrival at SS and FF in this layout:"]
dict for {clock label} $references {
  lappend lines "  $clock at $label"
}

set out [open $build/views/timc_$mode.sdc.part w]
puts -nonewline $out "[view_header # $lines]\n$text"
close $out
file rename -force $build/views/timc_$mode.sdc.part $build/views/timc_$mode.sdc
