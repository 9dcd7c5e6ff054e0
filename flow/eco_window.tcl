# ------------------------------------------------------------------------------
# eco_window.tcl     routing check of the ECO's windows
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set eco_dir  $::env(TIMC_ECO_DIR)
set checked  $::env(TIMC_ECO_CHECK)
set report   $::env(TIMC_ECO_REPORT)

set_thread_count $::env(TIMC_THREADS)

if {[file extension $checked] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $checked
} else {
  read_db $checked
}

set file [open $eco_dir/windows.txt]
set windows [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file

set index 0
foreach window $windows {
  drt::check_drc -output_file $report.$index -box $window
  incr index
}
