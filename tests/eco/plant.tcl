# ------------------------------------------------------------------------------
# plant.tcl     hold and slew faults planted in a routed block
# ------------------------------------------------------------------------------

set stage_input 5_2_source.odb
source $::env(TIMC_ROOT)/flow/setup.tcl

set block     [ord::get_db_block]
set plant_dir $build/5_2_plant
file delete -force $plant_dir
file mkdir $plant_dir

# ==============================================================================
# Timing on extracted parasitics
# ==============================================================================

# Extracted in a session of its own, as in the ECO stage, since extraction
# drops the router's patches from the database it runs on.
file delete $plant_dir/source.spef
exec openroad -exit -no_init -threads $::env(TIMC_THREADS) << "
  read_db $build/$stage_input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $plant_dir/source.spef
" >@ stdout 2>@ stderr
if {![file exists $plant_dir/source.spef]} {
  error "plant: extraction failed"
}

read_spef -corner slow $plant_dir/source.spef
read_spef -corner fast $plant_dir/source.spef
set ::clock_tree_built 1
source $root/flow/constraints.tcl
read_spef -corner slow $plant_dir/source.spef
read_spef -corner fast $plant_dir/source.spef

report_worst_slack -min
report_worst_slack -max
puts "max slew violations [sta::max_slew_violation_count]"

write_def $plant_dir/before.def

proc pin_arrival {pin edge} {
  return [get_property $pin arrival_min_$edge]
}

# ==============================================================================
# Hold buffer removed
# ==============================================================================

# On the hold paths with least slack, the hold buffer whose removal leaves
# the most negative slack is taken out. Its loads join its input net.

# Each path's pins are read first, because a property read can update the
# timer and free the path ends that find_timing_paths returned. The pins run
# from the endpoint back, so a buffer's input follows its output.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1] {
  set pins [lmap pin [[$path_end path] pins] { get_property $pin full_name }]
  lappend candidates [list [get_property [$path_end pin] full_name] $pins]
}

set best ""
foreach candidate $candidates {
  lassign $candidate endpoint pins
  set slack [get_property [sta::find_pin $endpoint] slack_min]
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set name [lindex $pins $i]
    if {![regexp {^(hold[0-9]+)/Y$} $name -> buffer_name]} continue
    set output [sta::find_pin $name]
    set input  [sta::find_pin [lindex $pins [expr {$i + 1}]]]
    set delay 1e30
    foreach edge {rise fall} {
      set delay [expr {min($delay, [pin_arrival $output $edge] - [pin_arrival $input $edge])}]
    }
    set left [expr {$slack - $delay}]
    if {$best eq "" || $left < [lindex $best 0]} {
      set best [list $left $slack $buffer_name $endpoint]
    }
  }
}
if {$best eq ""} {
  error "plant: no hold buffer on the paths with least hold slack"
}
lassign $best left slack buffer_name endpoint
set buffer  [$block findInst $buffer_name]
set in_net  [[$buffer findITerm A] getNet]
set out_net [[$buffer findITerm Y] getNet]
if {[llength [$out_net getBTerms]] > 0} {
  error "plant: $buffer_name drives a port"
}
foreach iterm [$out_net getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  $iterm disconnect
  $iterm connect $in_net
}
set removed_net [$out_net getName]
odb::dbInst_destroy $buffer
odb::dbNet_destroy $out_net
odb::dbWire_destroy [$in_net getWire]
puts [format "plant: hold buffer %s removed before %s, hold %.2f ps on its path with it, about %.2f ps without" \
  $buffer_name $endpoint $slack $left]
set planted [list [$in_net getName]]

# ==============================================================================
# Slew driver downsized
# ==============================================================================

# The BUFx10 whose net has the load count nearest 60 becomes a BUFx2 on the
# same origin, which leaves its pins within the sites it had.
set best ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![string match BUFx10_* [[[$iterm getInst] getMaster] getName]]} continue
    set distance [expr {abs($loads - 60)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$iterm getInst] $loads]
    }
  }
}
if {$best eq ""} {
  error "plant: no BUFx10 driver"
}
lassign $best distance driver loads
set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set large [[$driver getMaster] getName]
$driver swapMaster $small
foreach pin {A Y} {
  set net [[$driver findITerm $pin] getNet]
  odb::dbWire_destroy [$net getWire]
  lappend planted [$net getName]
}
puts "plant: [$driver getName] from $large to BUFx2_ASAP7_75t_L, $loads loads on [[[$driver findITerm Y] getNet] getName]"

# ==============================================================================
# Routing of the planted nets
# ==============================================================================

check_placement -verbose

set file [open $plant_dir/nets.txt w]
puts $file [join $planted "\n"]
close $file
set file [open $plant_dir/removed.txt w]
puts $file $removed_net
close $file

global_connect
write_def $plant_dir/placed.def

exec tclsh $root/flow/eco_reroute.tcl $plant_dir >@ stdout 2>@ stderr
exec python3 $root/scripts/compare_wiring.py --rerouted $plant_dir/nets.txt \
  --removed $plant_dir/removed.txt --held $plant_dir/regular.txt \
  $plant_dir/before.def $plant_dir/routed.def > $plant_dir/wiring.txt
puts [exec tail -n 2 $plant_dir/wiring.txt]

file copy -force $plant_dir/routed.odb $build/5_2_detail_route.odb
