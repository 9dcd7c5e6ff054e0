# ------------------------------------------------------------------------------
# eco_window.tcl     routing check of the ECO's window
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set eco_build $::env(TIMC_ECO_BUILD)
set checked   $::env(TIMC_ECO_CHECK)

set_thread_count 8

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

set file [open $eco_build/5_3_window.txt]
set window [gets $file]
close $file

drt::check_drc -output_file $::env(TIMC_ECO_REPORT) -box $window
