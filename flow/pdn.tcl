# ------------------------------------------------------------------------------
# pdn.tcl     power grid from M1 rails to M9 block pins
# ------------------------------------------------------------------------------

set stage_input 2_2_scan_swap.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# M6 and M8 both run east to west, so M8 is fed from M5 by stacked vias. Each
# stack needs an M6 pad where it passes, and pdngen drops every stack whose pad
# would touch an M6 strap. The M6 pair of each 10.8 um period therefore lies
# in the gap between that period's M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 10.8 -offset 5.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 10.8 -offset 0.244
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V7 arrays at the default pitch break the via spacing rule, and V8 at
# its default breaks the GDS merge, so each stack gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# SRAM grid
# ==============================================================================

# Upright, each SRAM's M4 supply stripes run east to west and the core's M5
# straps cross them over the whole macro, so the macro grid joins M4 to M5.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells fakeram_256x128 -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}

add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/2_3_pdn.odb
