# ------------------------------------------------------------------------------
# scan_swap.tcl     swap every flop for its scan twin
# ------------------------------------------------------------------------------

set stage_input 2_1_floorplan.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Swap
# ==============================================================================

# scan_replace can't map the ASAP7 flops, so each DFFHQN is rebuilt as the SDFH
# of the same drive and Vt under the same name, which equivalence relies on.
# Both have only QN, so the function is unchanged while SE is low.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set name [$inst getName]
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  incr swapped
}

# ==============================================================================
# Full scan
# ==============================================================================

# Any other register type would break full scan, so the stage stops on one.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

puts "timc scan swap: $swapped flops"

write_db $build/2_2_scan_swap.odb
