# ------------------------------------------------------------------------------
# eco_reroute.tcl     routing rounds of the ECO until its windows are clean
# ------------------------------------------------------------------------------

# Each round and each check runs in an OpenROAD session of its own, because
# the router keeps its view of the nets from the first command that built it.
set eco_dir  [file normalize [lindex $argv 0]]
set root     $::env(TIMC_ROOT)
set openroad [list openroad -exit -no_init -threads $::env(TIMC_THREADS)]
set start    [clock seconds]

proc session {script log args} {
  global openroad eco_dir
  set ::env(TIMC_ECO_DIR) $eco_dir
  foreach {name value} $args {
    set ::env($name) $value
  }
  if {[catch {exec {*}$openroad $script > $log 2>@1}]} {
    puts [exec tail -n 20 $log]
    error "eco: [file tail $script] failed, see [file tail $log]"
  }
  if {[regexp -line {^\[ERROR [^\]]+\].*$} [read_text $log] message]} {
    error "eco: [file tail $log]: $message"
  }
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Markers as drt::check_drc reports them, one line each, from the reports of
# every window
proc violations {report} {
  set found {}
  set reports [glob -nocomplain $report.*]
  if {[llength $reports] == 0} {
    error "eco: no report $report.*"
  }
  foreach file $reports {
    set entry ""
    foreach line [split [read_text $file] "\n"] {
      set line [string trim $line]
      if {$line eq ""} continue
      if {[string match "violation type:*" $line]} {
        set entry $line
      } elseif {[string match "srcs:*" $line]} {
        append entry " | $line"
      } elseif {[string match "bbox*" $line]} {
        lappend found "$entry | $line"
      } elseif {![string match "congestion information:*" $line]} {
        error "eco: unparsed line in [file tail $file]: $line"
      }
    }
  }
  return [lsort -unique $found]
}

proc router_markers {report} {
  return [regexp -all {violation type:} [read_text $report]]
}

write_lines $eco_dir/blocked.txt {}
write_lines $eco_dir/regular.txt {}
write_lines $eco_dir/ripped.txt {}
set blocked {}
set regular {}
set ripped {}
set checked_windows ""
set edit_nets [lsearch -all -inline -not [split [read_text $eco_dir/nets.txt] "\n"] {}]

for {set round 1} {$round <= 5} {incr round} {
  session $root/flow/eco_route.tcl $eco_dir/route_round$round.log TIMC_ECO_ROUND $round

  # The windows before any routing, on the placed design, again whenever a
  # net routed again has widened them
  set windows [read_text $eco_dir/windows.txt]
  if {$round == 1 || $windows ne $checked_windows} {
    foreach file [glob -nocomplain $eco_dir/window_before.rpt.*] {
      file delete $file
    }
    session $root/flow/eco_window.tcl $eco_dir/window_before.log \
      TIMC_ECO_CHECK $eco_dir/placed.def \
      TIMC_ECO_REPORT $eco_dir/window_before.rpt
    set before [violations $eco_dir/window_before.rpt]
    set checked_windows $windows
    puts "eco: [llength $before] markers in the windows before routing"
  }

  session $root/flow/eco_window.tcl $eco_dir/window_round$round.log \
    TIMC_ECO_CHECK $eco_dir/round$round.odb \
    TIMC_ECO_REPORT $eco_dir/window_round$round.rpt

  # A marker is new if the windows did not have it before, or if it involves
  # a net of the edit, whose pins sat there unrouted before.
  set new_violations {}
  foreach violation [violations $eco_dir/window_round$round.rpt] {
    set edit_net 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {$name in $edit_nets || $name in $ripped} {
        set edit_net 1
      }
    }
    if {$edit_net || $violation ni $before} {
      lappend new_violations $violation
    }
  }
  puts [format "eco: round %d, %d router markers against held wiring, %d new markers in the windows" \
    $round [router_markers $eco_dir/route_drc_round$round.rpt] [llength $new_violations]]
  if {[llength $new_violations] == 0} break

  # The signal nets of each marker stay regular in the next round. A net met
  # a second time, in the same round or a later one, is routed again with the
  # edit, since its wires then lie across the access to a new pin. A marker
  # with a clock net, 30 nm wider on each side, is kept clear instead.
  foreach violation $new_violations {
    puts "eco:   $violation"
    set clock 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {$name in $edit_nets || $name in $ripped} continue
      if {[regexp {clk|clock} $name]} {
        set clock 1
      } elseif {$name ni $regular} {
        lappend regular $name
      } else {
        lappend ripped $name
      }
    }
    if {!$clock} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $violation -> x0 y0 x1 y1 layer]} {
      error "eco: unparsed marker: $violation"
    }
    lappend blocked [list $layer [expr {round($x0 * 1000) - 30}] [expr {round($y0 * 1000) - 30}] \
                                 [expr {round($x1 * 1000) + 30}] [expr {round($y1 * 1000) + 30}]]
  }
  write_lines $eco_dir/blocked.txt [lsort -unique $blocked]
  write_lines $eco_dir/regular.txt $regular
  write_lines $eco_dir/ripped.txt $ripped
}

if {[llength $new_violations] != 0} {
  error "eco: [llength $new_violations] new markers in the windows after five rounds"
}

file copy -force $eco_dir/round$round.odb $eco_dir/routed.odb
file copy -force $eco_dir/round$round.def $eco_dir/routed.def
puts [format "eco: %d nets routed in %d rounds and %d s, %d nets kept regular (%s), %d of them routed again (%s), %d clock markers kept clear" \
  [llength $edit_nets] $round [expr {[clock seconds] - $start}] [llength $regular] [join $regular { }] \
  [llength $ripped] [join $ripped { }] [llength [lsort -unique $blocked]]]
