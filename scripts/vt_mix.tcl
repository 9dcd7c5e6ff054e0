# ------------------------------------------------------------------------------
# vt_mix.tcl     threshold-voltage mix of the standard cells
# ------------------------------------------------------------------------------

set input          $::env(VT_INPUT)
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set max_slvt_share 0.32

# ==============================================================================
# Design
# ==============================================================================

if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_verilog $input
  link_design timc
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "no design in $input"
}

# ==============================================================================
# Count
# ==============================================================================

# Taps, fill and decaps have no logic, so they stay out of the share.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

array set count {LVT 0 SLVT 0 RVT 0 macro 0 physical 0}
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
  } elseif {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_SL$} $name]} {
    incr count(SLVT)
  } elseif {[regexp {_ASAP7_75t_L$} $name]} {
    incr count(LVT)
  } elseif {[regexp {_ASAP7_75t_R$} $name]} {
    incr count(RVT)
  } else {
    lappend unknown $name
  }
}

if {[llength $unknown] > 0} {
  error "cells of no known threshold voltage: [lsort -unique $unknown]"
}

set logic_count [expr {$count(LVT) + $count(SLVT) + $count(RVT)}]
if {$logic_count == 0} {
  error "no standard cells in $input"
}
set slvt_share [expr {double($count(SLVT)) / $logic_count}]

# ==============================================================================
# Report
# ==============================================================================

puts ""
puts "Threshold-voltage mix of the standard cells in [file tail $input]"
puts ""
foreach kind {LVT SLVT RVT} {
  puts [format "%-10s %8d  %6.2f %%" $kind $count($kind) [expr {100.0 * $count($kind) / $logic_count}]]
}
puts [format "%-10s %8d" total $logic_count]
puts [format "%-10s %8d  (not counted)" macros $count(macro)]
puts [format "%-10s %8d  (not counted)" physical $count(physical)]
puts [format "SLVT share %.2f %% (at most %.0f %%)" [expr {100.0 * $slvt_share}] [expr {100.0 * $max_slvt_share}]]
puts ""

if {$slvt_share > $max_slvt_share} {
  puts "VT FAIL"
  exit 1
}
puts "VT PASS"
