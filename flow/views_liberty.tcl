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

set header [view_header /* [list \
  "timc_$corner.lib     timing view of the routed timc block at $conditions" \
  [view_source] \
  "Nominal delays without the 5% on-chip variation of sign-off, from constraints" \
  "without port drivers and loads. The SRAMs are timed with their typical view."]]
write_view $build/views/timc_$corner.lib $header $model
file delete $model
