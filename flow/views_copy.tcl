# ------------------------------------------------------------------------------
# views_copy.tcl     netlist, SPEF and GDS views with their headers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views_common.tcl]

lassign $argv kind source target
set name [file tail $target]

switch -- $kind {
  netlist {
    set lines [list \
      "$name     final netlist of the routed timc block, without fillers and taps" \
      [view_source]]
    write_view $target [view_header // $lines] $source
  }

  spef {
    if {![regexp {^timc_(ss|ff)\.spef$} $name -> corner]} {
      error "views_copy: no corner in $name"
    }

    # The platform has one RC set, which the flow and sign-off extract alike.
    # Both Liberty views are timed with it, so the SS and FF files are equal.
    set lines [list \
      "$name     parasitics of the routed timc block for the [string toupper $corner] view" \
      [view_source] \
      "The platform has a single RC set, so timc_ss.spef and timc_ff.spef hold the" \
      "same extraction, the one that both Liberty views were timed with."]
    write_view $target [view_header // $lines] $source
  }

  gds {
    # GDSII has no comment record, so the source line goes into the library
    # name. The records ahead of it are copied as they are, and so is the rest.
    set in [open $source r]
    fconfigure $in -translation binary
    set head ""
    while {1} {
      set record [read $in 4]
      if {[string length $record] < 4} {
        error "views_copy: $source ends before its library name"
      }
      binary scan $record SuSu length type
      if {$length < 4} {
        error "views_copy: $source has a record of length $length"
      }
      set body [read $in [expr {$length - 4}]]
      if {$type == 0x0206} break
      append head $record $body
    }

    set libname "timc [view_source]"
    if {[string length $libname] % 2} { append libname "\0" }
    append head [binary format SS [expr {[string length $libname] + 4}] 0x0206] $libname

    set out [open $target.part w]
    fconfigure $out -translation binary
    puts -nonewline $out $head
    fcopy $in $out
    close $in
    close $out
    file rename -force $target.part $target
  }

  scan {
    # The chain order as scan_stitch wrote it: chain, position from scan_in,
    # instance. Each flop is a scan flop whose QN drives the next SI, so the
    # data inverts at every stage. Inverters that repair put on a chain would
    # add to that, so the view gives lengths, and the scan shift simulation of
    # the final netlist gives each chain's polarity.
    set in [open $source r]
    set lengths {}
    set body ""
    set number 0
    while {[gets $in line] >= 0} {
      incr number
      if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position inst]} {
        error "views_copy: line $number of $source is not 'chain position instance': $line"
      }
      set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
      if {$position != $expected} {
        error "views_copy: chain $chain has position $position where $expected was due"
      }
      dict set lengths $chain [expr {$expected + 1}]
      append body "$chain $position $inst\n"
    }
    close $in
    if {[dict size $lengths] != 8} {
      error "views_copy: $source holds [dict size $lengths] chains, not 8"
    }
    set lines [list \
      "$name     scan chain order of the routed timc block" \
      [view_source] \
      "Each line: chain, position counted from scan_in\[chain\], flop instance." \
      "Every flop's QN drives the next SI, so the data inverts at each stage; the" \
      "scan shift simulation of the final netlist gives each chain's polarity." \
      "Shift with scan_en = 1 on clk, which also opens every clock gate; chain N" \
      "runs from scan_in\[N\] to scan_out\[N\]."]
    foreach chain [lsort -integer [dict keys $lengths]] {
      set length [dict get $lengths $chain]
      lappend lines "chain $chain: $length flops"
    }
    set part $target.body
    set out [open $part w]
    puts -nonewline $out $body
    close $out
    write_view $target [view_header # $lines] $part
    file delete $part
  }

  default {
    error "views_copy: unknown view kind '$kind'"
  }
}
