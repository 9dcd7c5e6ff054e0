# ------------------------------------------------------------------------------
# ports.tcl     registers at the block's ports
# ------------------------------------------------------------------------------

# The first registers behind a port through combinational logic, forward from
# an input or backward from an output. A register with a synchronous reset
# sits behind a gate, so buffers alone would miss it.
proc port_registers {net direction} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set io [[$iterm getMTerm] getIoType]
      if {$direction eq "in" && $io ne "INPUT"} continue
      if {$direction eq "out" && $io ne "OUTPUT"} continue
      if {[string match SDFH* $master_name]} {
        lappend found $inst
        continue
      }
      if {[$master isBlock] || [string match ICG* $master_name]} continue
      foreach other [$inst getITerms] {
        set other_io [[$other getMTerm] getIoType]
        if {$direction eq "in" && $other_io eq "OUTPUT"} { lappend queue [$other getNet] }
        if {$direction eq "out" && $other_io eq "INPUT"} { lappend queue [$other getNet] }
      }
    }
  }
  return [lsort -unique $found]
}

# Sign-off wants a buffer between every port and the logic behind it, so
# each stage from the placement on ends with this check. Every cell on a
# port's net must be a buffer. A port that no cell reads or drives needs none,
# and the clock ports, whose trees the clock tree stage builds, are left out
# before it.
proc check_port_buffers {block {exempt {}}} {
  set bare {}
  set buffered 0
  set unused 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $exempt} continue
    set buffers 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        incr other
      }
    }
    if {$other} {
      lappend bare [$bterm getName]
    } elseif {$buffers} {
      incr buffered
    } else {
      incr unused
    }
  }
  if {[llength $bare]} {
    error "ports: [llength $bare] ports without a port buffer: [lrange [lsort $bare] 0 19]"
  }
  puts "ports: $buffered ports behind buffers, $unused unused, [llength $exempt] left out"
}
