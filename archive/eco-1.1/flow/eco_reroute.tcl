# ------------------------------------------------------------------------------
# eco_reroute.tcl     routing rounds of the ECO until its window is clean
# ------------------------------------------------------------------------------

# Each round and each check runs in an OpenROAD session of its own, because
# the router keeps its view of the nets from the first command that built it.
set eco_build $::env(TIMC_ECO_BUILD)
set openroad  [list taskset -c $::env(TIMC_CPUS) openroad -exit -no_init -threads 8]
set log_dir   $eco_build/logs

proc session {script log args} {
  global openroad
  foreach {name value} $args {
    set ::env($name) $value
  }
  if {[catch {exec {*}$openroad $script > $log 2>@1} message]} {
    error "eco: $script failed, see $log"
  }
}

# Violations as drt::check_drc reports them, one line each
proc violations {file} {
  set found {}
  set report [open $file]
  set entry ""
  foreach line [split [read $report] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set entry $line
    } elseif {[string match "srcs:*" $line]} {
      append entry " | $line"
    } elseif {[string match "bbox*" $line]} {
      lappend found "$entry | $line"
    }
  }
  close $report
  return [lsort -unique $found]
}

set blocked_file [open $eco_build/5_3_blocked.txt w]
close $blocked_file
set regular_file [open $eco_build/5_3_regular.txt w]
close $regular_file
set blocked {}
set regular {}

for {set round 1} {$round <= 4} {incr round} {
  session $::env(TIMC_ROOT)/flow/eco_route.tcl $log_dir/5_3_eco_route_round$round.log \
    TIMC_ECO_ROUND $round

  # The window before any routing, from the placed design
  if {$round == 1} {
    session $::env(TIMC_ROOT)/flow/eco_window.tcl $log_dir/5_3_window_before.log \
      TIMC_ECO_CHECK $eco_build/5_3_eco_placed.def \
      TIMC_ECO_REPORT $eco_build/5_3_window_before.rpt
    set before [violations $eco_build/5_3_window_before.rpt]
    set file [open $eco_build/5_3_window.txt]
    set edit_nets [lrange [split [string trim [read $file]] "\n"] 1 end]
    close $file
    puts "eco: [llength $before] violations in the window before routing"
  }

  session $::env(TIMC_ROOT)/flow/eco_window.tcl $log_dir/5_3_window_round$round.log \
    TIMC_ECO_CHECK $eco_build/5_3_eco_round$round.odb \
    TIMC_ECO_REPORT $eco_build/5_3_window_round$round.rpt

  # A violation is new if the window did not have it before, or if it
  # involves a net of the edit, whose pins sat there unrouted before
  set new_violations {}
  foreach violation [violations $eco_build/5_3_window_round$round.rpt] {
    set edit_net 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {$name in $edit_nets} {
        set edit_net 1
      }
    }
    if {$edit_net || $violation ni $before} {
      lappend new_violations $violation
    }
  }
  puts "eco: round $round, [llength $new_violations] new violations in the window"
  if {[llength $new_violations] == 0} break

  # The signal nets of each marker stay regular in the next round. A marker
  # with a clock net, 30 nm wider on each side, is kept clear instead.
  foreach violation $new_violations {
    puts "eco:   $violation"
    set clock 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {$name in $edit_nets} continue
      if {[regexp {clk|clock} $name]} {
        set clock 1
      } elseif {$name ni $regular} {
        lappend regular $name
      }
    }
    if {!$clock} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $violation -> x0 y0 x1 y1 layer]} {
      error "eco: unparsed violation: $violation"
    }
    lappend blocked [list $layer [expr {round($x0 * 1000) - 30}] [expr {round($y0 * 1000) - 30}] \
                                 [expr {round($x1 * 1000) + 30}] [expr {round($y1 * 1000) + 30}]]
  }
  set blocked_file [open $eco_build/5_3_blocked.txt w]
  puts $blocked_file [join [lsort -unique $blocked] "\n"]
  close $blocked_file
  set regular_file [open $eco_build/5_3_regular.txt w]
  puts $regular_file [join $regular "\n"]
  close $regular_file
}

if {[llength $new_violations] != 0} {
  error "eco: [llength $new_violations] new violations in the window after four rounds"
}
file copy -force $eco_build/5_3_eco_round$round.odb $eco_build/5_3_eco.odb
puts "eco: routed in $round rounds, [llength $regular] nets kept regular ([join $regular { }]), [llength [lsort -unique $blocked]] clock markers kept clear"
