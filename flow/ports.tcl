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
