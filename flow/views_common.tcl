# ------------------------------------------------------------------------------
# views_common.tcl     source line and header of each view
# ------------------------------------------------------------------------------

# TIMC_VIEW_SOURCE holds the build folder and the commit (with -dirty for a
# changed tree), as the Makefile finds them. No view is written without both.
proc view_source {} {
  set source [expr {[info exists ::env(TIMC_VIEW_SOURCE)] ? $::env(TIMC_VIEW_SOURCE) : ""}]
  if {![regexp {^(\S+) ([0-9a-f]{7,40}(-dirty)?)$} $source -> build commit]} {
    error "views: TIMC_VIEW_SOURCE must hold the build folder and the commit, not '$source'"
  }
  return "made from $build at commit $commit"
}

# The lines behind the comment marker of the view's format
proc view_header {marker lines} {
  if {$marker eq "/*"} {
    set text "/*\n"
    foreach line $lines { append text " * $line\n" }
    return "$text */\n"
  }
  set text ""
  foreach line $lines { append text "$marker $line\n" }
  return $text
}

# A text view is written beside its target and renamed, so that a failed run
# leaves no view without its header.
proc write_view {target header source} {
  set out [open $target.part w]
  fconfigure $out -translation binary
  puts -nonewline $out $header
  set in [open $source r]
  fconfigure $in -translation binary
  fcopy $in $out
  close $in
  close $out
  file rename -force $target.part $target
}
