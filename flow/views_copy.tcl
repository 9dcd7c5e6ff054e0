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

  default {
    error "views_copy: unknown view kind '$kind'"
  }
}
