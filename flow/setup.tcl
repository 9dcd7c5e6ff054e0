# ------------------------------------------------------------------------------
# setup.tcl     libraries, corners and database of each stage
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set build     $::env(TIMC_BUILD)

set_thread_count $::env(TIMC_THREADS)

# ==============================================================================
# Corners
# ==============================================================================

source $platform/liberty_suppressions.tcl

# Setup is judged at the slow corner and hold at both. The SRAM has one
# typical view, which serves both corners under its own derate.
define_corners slow fast

foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty -corner slow $lib
  }
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]] {
    read_liberty -corner fast $lib
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib

# ==============================================================================
# Design
# ==============================================================================

if {$stage_input eq "1_synth.v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $build/1_synth.v
  link_design timc
} else {
  read_db $build/$stage_input
}

source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, which is M2's. The tree is
# routed on M4 to M7, so clock nets are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The platform's list without SDF* and ICG*, so that the resizer may size the
# scan flops and clock gates that the netlist already holds.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}]
