# ------------------------------------------------------------------------------
# check_views.tcl     hand-off views against the routed block
# ------------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set root      $::env(TIMC_ROOT)
set build     $::env(TIMC_BUILD)
set part      $::env(CHECK_VIEWS_PART)
set views     $build/views

set misses    {}
set figures   0

proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc note {text} {
  puts "check_views $::part: $text"
}

# ==============================================================================
# Pin table of the interface specification
# ==============================================================================

# Each bit of every port, with its direction, clock and edge, from the port
# table in section 1 of the timc interface specification
proc read_pin_table {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set heading [lsearch -regexp $lines {^1\. Ports$}]
  if {$heading < 0} {
    error "no section '1. Ports' in $file"
  }
  set border [lsearch -start $heading -regexp $lines {^=+( +=+)+$}]
  if {$border < 0} {
    error "no table in section 1 of $file"
  }

  # Column spans from the runs of '=' in the border
  set rule [lindex $lines $border]
  set columns {}
  foreach run [regexp -all -inline -indices {=+} $rule] {
    lappend columns [lindex $run 0]
  }
  set title [regexp -all -inline {\S+} [lindex $lines $border+1]]
  if {[lrange $title 0 4] ne {Port Dir Width Clock Edge}
      || [lindex $lines $border+2] ne $rule} {
    error "the pin table of $file does not start with Port, Dir, Width, Clock and Edge"
  }

  set pins {}
  set ended 0
  for {set index [expr {$border + 3}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$line eq $rule} {
      set ended 1
      break
    }
    set cells {}
    for {set column 0} {$column < 5} {incr column} {
      set from [lindex $columns $column]
      set to [expr {[lindex $columns $column+1] - 1}]
      lappend cells [string trim [string range $line $from $to]]
    }
    lassign $cells name direction width clock edge
    if {![regexp {^[a-z_]+$} $name] || $direction ni {in out}
        || ![string is integer -strict $width] || $clock ni {"" clk cfg_clk}
        || $edge ni {west east north south}} {
      error "unparsed row [expr {$index + 1}] of the pin table: '$line'"
    }
    if {$width == 1} {
      dict set pins $name [list $direction $clock $edge]
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict set pins "$name\[$bit\]" [list $direction $clock $edge]
      }
    }
  }
  if {!$ended} {
    error "the pin table of $file has no closing border"
  }
  return $pins
}

# ==============================================================================
# Source line of every view
# ==============================================================================

set view_names {timc.gds timc.lef timc.v timc_func.sdc timc_shift.sdc
                timc_ss.lib timc_ff.lib timc_ss_early.lib timc_ff_early.lib
                timc_ss.spef timc_ff.spef timc_scan.txt}

proc view_source {file} {
  set in [open $file r]
  fconfigure $in -translation binary
  if {[file extension $file] eq ".gds"} {
    set head [read $in 512]
  } else {
    set head ""
    for {set line 0} {$line < 12 && [gets $in text] >= 0} {incr line} {
      append head $text \n
    }
  }
  close $in
  if {![regexp {made from (\S+) at commit ([0-9a-f]{7,40}(-dirty)?)} $head -> folder commit]} {
    return ""
  }
  return "$folder $commit"
}

# ==============================================================================
# LEF
# ==============================================================================

# Every line must be one of the statements that an abstract of a block holds.
proc read_lef_view {file dbu} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set lef [dict create pins {} obs {} size {} class {} foreign {}]
  set context top
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue

    set ok 1
    switch -- $context {
      top {
        switch -regexp -- $line {
          {^VERSION \S+ ;$} - {^BUSBITCHARS "\S+" ;$} - {^DIVIDERCHAR "\S+" ;$} {}
          {^UNITS$} { set context units }
          {^MACRO \S+$} { dict set lef macro [lindex $words 1]; set context macro }
          {^END LIBRARY$} { set context done }
          default { set ok 0 }
        }
      }
      units {
        if {[regexp {^\s*DATABASE MICRONS (\d+) ;$} $line -> units]} {
          dict set lef units $units
        } elseif {$line eq "END UNITS"} {
          set context top
        } else {
          set ok 0
        }
      }
      macro {
        if {[regexp {^\s*FOREIGN (\S+) (\S+) (\S+) ;$} $line -> name x y]} {
          dict set lef foreign [list $name $x $y]
        } elseif {[regexp {^\s*CLASS (\S+) ;$} $line -> class]} {
          dict set lef class $class
        } elseif {[regexp {^\s*SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
          dict set lef size [list [to_dbu $width $dbu] [to_dbu $height $dbu]]
        } elseif {[regexp {^\s*PIN (\S+)$} $line -> pin]} {
          if {[dict exists $lef pins $pin]} {
            error "line $number: pin $pin twice"
          }
          dict set lef pins $pin [dict create direction {} use {} shapes {}]
          set context pin
        } elseif {[regexp {^\s*OBS$} $line]} {
          set context obs
          set layer {}
        } elseif {$line eq "END [dict get $lef macro]"} {
          set context top
        } else {
          set ok 0
        }
      }
      pin {
        if {[regexp {^\s*DIRECTION (\S+) ;$} $line -> direction]} {
          dict set lef pins $pin direction $direction
        } elseif {[regexp {^\s*USE (\S+) ;$} $line -> use]} {
          dict set lef pins $pin use $use
        } elseif {[regexp {^\s*PORT$} $line]} {
          set context port
          set layer {}
        } elseif {[regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin} {
          set context macro
        } else {
          set ok 0
        }
      }
      port - obs {
        if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2] && $layer ne ""} {
          set rect [list $layer [to_dbu $x1 $dbu] [to_dbu $y1 $dbu] [to_dbu $x2 $dbu] [to_dbu $y2 $dbu]]
          if {$context eq "port"} {
            set shapes [dict get $lef pins $pin shapes]
            lappend shapes $rect
            dict set lef pins $pin shapes $shapes
          } else {
            dict lappend lef obs $rect
          }
        } elseif {[regexp {^\s*END$} $line]} {
          set context [expr {$context eq "port" ? "pin" : "macro"}]
        } else {
          set ok 0
        }
      }
      done {
        set ok 0
      }
    }
    if {!$ok} {
      error "line $number of $file is not understood: '[string trim $line]'"
    }
  }
  if {$context ne "done"} {
    error "$file ends inside $context"
  }
  return $lef
}

proc to_dbu {value dbu} {
  if {![string is double -strict $value]} {
    error "'$value' is no number"
  }
  set scaled [expr {$value * $dbu}]
  if {abs($scaled - round($scaled)) > 1e-6} {
    error "$value um is off the $dbu-per-micron grid"
  }
  return [expr {round($scaled)}]
}

proc side_of {rect width height} {
  lassign $rect layer x1 y1 x2 y2
  set sides {}
  if {$x1 == 0} { lappend sides west }
  if {$x2 == $width} { lappend sides east }
  if {$y1 == 0} { lappend sides south }
  if {$y2 == $height} { lappend sides north }
  return $sides
}

proc check_lef {} {
  global build views root misses figures

  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]

  set lef [read_lef_view $views/timc.lef $dbu]
  set table [read_pin_table $root/doc/interface.rst]

  # Outline
  if {[dict get $lef units] != $dbu} {
    miss "LEF units [dict get $lef units] per micron, database $dbu"
  }
  if {[dict get $lef size] ne [list $width $height] || [$die xMin] != 0 || [$die yMin] != 0} {
    miss "LEF size [dict get $lef size], database die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  }
  if {[dict get $lef class] ne "BLOCK" || [dict get $lef foreign] ne {timc 0 0}} {
    miss "LEF class '[dict get $lef class]' and foreign '[dict get $lef foreign]'"
  }
  incr figures 2

  # Signal pins against the database and the pin table
  set database {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set database [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }

  set signal_pins {}
  dict for {pin fields} [dict get $lef pins] {
    if {[dict get $fields use] eq "SIGNAL"} {
      lappend signal_pins $pin
    }
  }
  set table_pins [dict keys $table]
  foreach pin [lsort $table_pins] {
    if {$pin ni $signal_pins} {
      miss "pin $pin of the interface specification is not a signal pin of the LEF"
    }
  }

  set layer_sides {}
  foreach pin [lsort $signal_pins] {
    set fields [dict get $lef pins $pin]
    set shapes [lsort [dict get $fields shapes]]
    if {$pin ni $table_pins} {
      miss "LEF pin $pin is not in the interface specification"
      continue
    }
    if {![dict exists $database $pin]} {
      miss "LEF pin $pin is not in the database"
      continue
    }
    lassign [dict get $database $pin] io_type signal_type db_shapes
    lassign [dict get $table $pin] direction clock edge
    set lef_direction [dict get $fields direction]
    if {$lef_direction ne $io_type || $lef_direction ne [dict get {in INPUT out OUTPUT} $direction]} {
      miss "pin $pin: LEF $lef_direction, database $io_type, specification $direction"
    }
    if {$shapes ne $db_shapes} {
      miss "pin $pin: LEF shapes $shapes, database $db_shapes"
    }
    if {[llength $shapes] != 1} {
      miss "pin $pin has [llength $shapes] shapes"
      continue
    }
    set shape [lindex $shapes 0]
    set layer [lindex $shape 0]
    set sides [side_of $shape $width $height]
    if {$sides ne [list $edge]} {
      miss "pin $pin on the [join $sides { and }] edge of the LEF, specification $edge"
    }
    set tech_layer [$tech findLayer $layer]
    set across [dict get {west HORIZONTAL east HORIZONTAL north VERTICAL south VERTICAL} $edge]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7} || [$tech_layer getDirection] ne $across} {
      miss "pin $pin on $layer, which is no signal layer running across its $edge edge"
    }
    set along [expr {$edge in {west east} ? [lindex $shape 2] : [lindex $shape 1]}]
    dict lappend layer_sides "$edge $layer" $along
    incr figures 4
  }

  dict for {key positions} $layer_sides {
    lassign $key edge layer
    set positions [lsort -integer $positions]
    note [format "%s edge, %d pins on %s, from %.3f to %.3f um" $edge [llength $positions] \
      $layer [expr {[lindex $positions 0] / double($dbu)}] [expr {[lindex $positions end] / double($dbu)}]]
  }

  # Supply pins against the grid's M8 and M9 straps
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef pins $net]} {
      miss "no supply pin $net in the LEF"
      continue
    }
    set fields [dict get $lef pins $net]
    if {[dict get $fields use] ne $use || [dict get $fields direction] ne "INOUT"} {
      miss "supply pin $net: use [dict get $fields use], direction [dict get $fields direction]"
    }
    set grid {}
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      miss "no net $net in the database"
      continue
    }
    foreach swire [$db_net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        if {$layer in {M8 M9}} {
          lappend grid [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set shapes [lsort [dict get $fields shapes]]
    set grid [lsort $grid]
    foreach layer {M8 M9} {
      set on_layer [lsearch -all -inline -index 0 $grid $layer]
      if {![llength $on_layer]} {
        miss "the grid has no $layer strap of $net"
      }
      note "$net, [llength $on_layer] straps on $layer"
    }
    if {$shapes ne $grid} {
      miss "supply pin $net: [llength $shapes] LEF shapes against [llength $grid] M8 and M9 straps in the database, or in other places"
    }
    incr figures 2
  }

  # Obstructions
  set obs [dict get $lef obs]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach rect [lsearch -all -inline -index 0 $obs $layer] {
      lassign $rect name x1 y1 x2 y2
      if {$x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "$layer is not blocked over the whole outline"
    }
    incr figures
  }
  foreach layer {M8 M9} {
    if {[llength [lsearch -all -index 0 $obs $layer]]} {
      miss "$layer carries an obstruction, which would cover the supply pins"
    }
    incr figures
  }

  # Source line of every view, and nothing else in the folder
  set sources {}
  foreach name $::view_names {
    if {![file exists $views/$name]} {
      miss "no view $name"
      continue
    }
    set source [view_source $views/$name]
    if {$source eq ""} {
      miss "$name names no build folder and commit"
    } else {
      dict lappend sources $source $name
    }
    incr figures
  }
  # A view is remade only when its own script changes, so the commits may
  # differ, but every view must come from this one build folder.
  set folders {}
  dict for {source names} $sources {
    lassign $source folder commit
    dict set folders $folder 1
    note "made from $folder at commit $commit: [join $names {, }]"
  }
  if {[dict size $folders] > 1} {
    miss "the views come from more than one build folder: [dict keys $folders]"
  }
  foreach file [glob -nocomplain -tails -directory $views *] {
    if {$file ni $::view_names} {
      miss "$file in the views folder is no view"
    }
  }
}

# ==============================================================================
# Liberty
# ==============================================================================

# Every line must be a group, an attribute, a closing brace or a comment.
# Timing groups are kept by pin, with their tables.
proc read_liberty_view {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set view [dict create library {} cell {} attributes {} pins {} caps {}]
  set stack {}
  set comment 0
  set number 0
  foreach line $lines {
    incr number
    if {$comment} {
      if {[string first */ $line] >= 0} { set comment 0 }
      continue
    }
    if {[regexp {^\s*/\*} $line]} {
      set comment [expr {[string first */ $line] < 0}]
      continue
    }
    if {[string trim $line] eq ""} continue

    set depth [llength $stack]
    set group [lindex $stack end 0]
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> type argument]} {
      lappend stack [list $type $argument]
      switch -- $type {
        library { dict set view library $argument }
        cell    { dict set view cell $argument }
        pin     { set pin $argument }
        timing  { set arc [dict create related_pin {} timing_type {} tables {}] }
        default {
          if {$group eq "timing"} {
            set table [dict create index_1 {} values {}]
          }
        }
      }
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      if {!$depth} {
        error "line $number of $file closes a group that was not opened"
      }
      set type [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      if {$type eq "timing"} {
        set arcs [expr {[dict exists $view pins $pin] ? [dict get $view pins $pin] : {}}]
        lappend arcs $arc
        dict set view pins $pin $arcs
      } elseif {[llength $stack] && [lindex $stack end 0] eq "timing"} {
        dict set arc tables $type $table
      }
    } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> name value]} {
      if {$depth == 1} {
        dict set view attributes $name $value
      } elseif {$group eq "pin" && $name eq "capacitance"} {
        dict set view caps $pin $value
      } elseif {$group eq "timing" && $name in {related_pin timing_type}} {
        dict set arc $name $value
      }
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name argument]} {
      if {[llength $stack] > 1 && [lindex $stack end-1 0] eq "timing" && $name in {index_1 values}} {
        set numbers {}
        foreach item [split [string map {\" ""} $argument] ,] {
          set item [string trim $item]
          if {![string is double -strict $item]} {
            error "line $number of $file holds '$item' in a table"
          }
          lappend numbers $item
        }
        dict set table $name $numbers
      }
    } else {
      error "line $number of $file is not understood: '[string trim $line]'"
    }
  }
  if {$comment || [llength $stack]} {
    error "$file ends inside [expr {$comment ? {a comment} : [lindex $stack end 0]}]"
  }
  return $view
}

# The arc of a pin with the given related pin and type, or an empty dict
proc find_arc {view pin related type} {
  if {![dict exists $view pins $pin]} {
    return {}
  }
  set found {}
  foreach arc [dict get $view pins $pin] {
    if {[dict get $arc related_pin] eq $related && [dict get $arc timing_type] eq $type} {
      if {[llength $found]} {
        error "pin $pin has two $type arcs from $related"
      }
      set found $arc
    }
  }
  return $found
}

# A scalar table's value, or a load table's value interpolated at the load
proc table_value {arc name {load {}}} {
  if {![dict exists $arc tables $name values]} {
    error "no table $name"
  }
  set values [dict get $arc tables $name values]
  set index [dict get $arc tables $name index_1]
  if {$load eq ""} {
    if {[llength $values] != 1 || [llength $index]} {
      error "table $name is not scalar"
    }
    return [lindex $values 0]
  }
  if {[llength $index] < 2 || [llength $values] != [llength $index]} {
    error "table $name has [llength $index] load points and [llength $values] values"
  }
  for {set point 1} {$point < [llength $index]} {incr point} {
    set x0 [lindex $index $point-1]
    set x1 [lindex $index $point]
    if {$load >= $x0 && $load <= $x1} {
      set y0 [lindex $values $point-1]
      set y1 [lindex $values $point]
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
  }
  error "load $load lies outside table $name"
}

# Kit library of the corner, for its nominal conditions
proc kit_conditions {process} {
  set file [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_2*.lib.gz] 0]
  set in [open $file rb]
  zlib push gunzip $in
  set head [read $in 20000]
  close $in
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    error "no nominal conditions in $file"
  }
  return [list $voltage $temperature]
}

proc compare {label view_value flat_value} {
  incr ::figures
  set difference [expr {$view_value - $flat_value}]
  set allowed [expr {max(2.0, 0.02 * abs($flat_value))}]
  if {abs($difference) > $allowed} {
    miss [format "%s: view %.2f ps, flat %.2f ps, difference %.2f ps, allowed %.2f" \
      $label $view_value $flat_value $difference $allowed]
  }
  return $difference
}

# Largest difference of each port group, for the summary
proc record {group port what difference} {
  global largest
  dict incr largest $group,count
  if {![dict exists $largest $group,worst] || abs($difference) > abs([dict get $largest $group,worst])} {
    dict set largest $group,worst $difference
    dict set largest $group,where "$port $what"
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc check_liberty {corner} {
  global platform root build views largest
  set largest {}
  set process [dict get {ss SS ff FF} $corner]

  set view [read_liberty_view $views/timc_$corner.lib]
  set early_view [read_liberty_view $views/timc_${corner}_early.lib]
  set table [read_pin_table $root/doc/interface.rst]

  lassign [kit_conditions $process] voltage temperature
  foreach {library checked} [list timc_$corner $view timc_${corner}_early $early_view] {
    if {[dict get $checked library] ne $library || [dict get $checked cell] ne "timc"} {
      miss "library '[dict get $checked library]' with cell '[dict get $checked cell]', not $library with timc"
    }
    foreach {name kit} [list nom_voltage $voltage nom_temperature $temperature] {
      if {![dict exists $checked attributes $name] || abs([dict get $checked attributes $name] - $kit) > 1e-6} {
        miss "$name of $library is not the kit's $kit at $process"
      }
      incr ::figures
    }
  }
  same_arcs $view $early_view

  # Flat timing of the routed block at this corner alone
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_db $build/6_final.odb

  # The functional constraints without port drivers, loads and delays. Each
  # checked port gets a delay of 0 on its own clock, and each output the
  # load at which the view's tables are read.
  set in [open $root/constraints/timc_func.sdc]
  set text [read $in]
  close $in
  regsub -all -line {^(set_driving_cell|set_load|set_input_delay|set_output_delay) .*$} $text {} text
  set sdc_file $build/check_views_$corner.sdc
  set out [open $sdc_file w]
  puts -nonewline $out $text
  close $out
  set ::clock_tree_built 1
  read_sdc $sdc_file

  set load 10
  set inputs {}
  set outputs {}
  dict for {port fields} $table {
    lassign $fields direction clock edge
    if {$clock eq ""} continue
    if {$direction eq "in"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      lappend inputs $port
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
      lappend outputs $port
    }
  }
  unset_timing_derate
  read_spef $build/6_final.spef

  # Setup and hold at each clocked input
  foreach port $inputs {
    set clock [lindex [dict get $table $port] 1]
    set group [regsub {\[\d+\]$} $port {}]
    foreach side {max min} {
      set type [dict get {max setup_rising min hold_rising} $side]
      set margins {}
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1] {
          if {!([$end is_check] || [$end is_gated_clock])} {
            miss "$port: a $side path ends at [get_full_name [$end pin]], which is no register or gate check"
            continue
          }
          set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
          set end_type [string map [list rising $edge] $type]
          set key "[get_name [$end target_clk]] $end_type $rf"
          set arrival [ps [$end data_arrival_time]]
          set latency [ps [$end target_clk_delay]]
          set check [ps [$end margin]]
          set margin [expr {$side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
      if {![dict size $margins]} {
        if {[llength [find_arc $view $port $clock $type]]} {
          miss "$port: the view has a $type arc that no flat path matches"
        } else {
          note "$port: no $side path in the flat timing and no $type arc in the view"
        }
        continue
      }
      dict for {key margin} $margins {
        lassign $key related end_type rf
        set arc [find_arc $view $port $related $end_type]
        if {![llength $arc]} {
          miss "$port: no $end_type arc from $related in the view"
          continue
        }
        set difference [compare "$port $end_type $rf" [table_value $arc ${rf}_constraint] $margin]
        record $group $port "$end_type $rf" $difference
      }
    }
  }

  # Clock to output at each clocked output, at the load
  foreach port $outputs {
    set group [regsub {\[\d+\]$} $port {}]
    set found 0
    foreach clock_object [all_clocks] {
      set clock [get_name $clock_object]
      foreach rf {rise fall} {
        set arrival {}
        foreach end [find_timing_paths -from $clock_object -${rf}_to [get_ports $port] -path_delay max \
                       -group_path_count 100 -endpoint_path_count 100] {
          set time [ps [$end data_arrival_time]]
          if {$arrival eq "" || $time > $arrival} {
            set arrival $time
          }
        }
        if {$arrival eq ""} continue
        set found 1
        set arc [find_arc $view $port $clock rising_edge]
        if {![llength $arc]} {
          miss "$port: no clock-to-output arc from $clock in the view"
          continue
        }
        set view_value [table_value $arc cell_$rf $load]
        set difference [compare "$port $rf from $clock" $view_value $arrival]
        record $group $port "$rf from $clock" $difference

        # The early view against the earliest flat arrival
        set earliest {}
        foreach end [find_timing_paths -from $clock_object -${rf}_to [get_ports $port] -path_delay min \
                       -group_path_count 100 -endpoint_path_count 100] {
          set time [ps [$end data_arrival_time]]
          if {$earliest eq "" || $time < $earliest} {
            set earliest $time
          }
        }
        if {$earliest eq ""} {
          miss "$port: no min path from $clock in the flat timing"
          continue
        }
        set early_arc [find_arc $early_view $port $clock rising_edge]
        if {![llength $early_arc]} {
          miss "$port: no clock-to-output arc from $clock in the early view"
          continue
        }
        set early_value [table_value $early_arc cell_$rf $load]
        set difference [compare "$port $rf from $clock early" $early_value $earliest]
        record "$group early" $port "$rf from $clock" $difference
        record "$group late minus early" $port "$rf from $clock" [expr {$view_value - $early_value}]
      }
    }
    if {!$found} {
      miss "$port: no path from a clock in the flat timing"
    }
  }

  # Clock insertion, against the view's clock tree arcs
  foreach clock {clk cfg_clk} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set text [sta::redirect_string_end]
    foreach {rf name} {rise "rise -> rise" fall "fall -> fall"} {
      set at [string first $name $text]
      if {$at < 0 || ![regexp -start $at {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text -> early late]} {
        miss "no $name latency of $clock in the flat report"
        continue
      }
      foreach {type flat} [list min_clock_tree_path $early max_clock_tree_path $late] {
        set arc [find_arc $view $clock "" $type]
        if {![llength $arc]} {
          miss "$clock: no $type arc in the view"
          continue
        }
        compare "$clock $type $rf" [table_value $arc cell_$rf] $flat
      }
      if {$rf eq "rise"} {
        set mean [mean_clock_arrival $clock]
        note [format "%s insertion at %s: %.1f to %.1f ps over its sinks, register mean %.1f ps" \
          $clock [string toupper $corner] $early $late $mean]
      }
    }
  }

  summary
  file delete $sdc_file
}

proc summary {} {
  global largest
  foreach key [lsort [dict keys $largest *,count]] {
    set group [lindex [split $key ,] 0]
    note [format "%s: %d figures, largest difference %.2f ps (%s)" $group \
      [dict get $largest $group,count] [dict get $largest $group,worst] [dict get $largest $group,where]]
  }
}

# OpenSTA pairs the -min library with the -max one arc by arc, so the early
# view must hold the late view's pins and arcs in the same order. Only the
# clock-to-output tables may differ, and they keep their loads.
proc same_arcs {late early} {
  if {[dict get $late caps] ne [dict get $early caps]} {
    miss "the early view's pins or pin capacitances differ from the late view's"
  }
  if {[dict keys [dict get $late pins]] ne [dict keys [dict get $early pins]]} {
    miss "the early view times other pins than the late view"
    return
  }
  dict for {pin arcs} [dict get $late pins] {
    set early_arcs [dict get $early pins $pin]
    if {[llength $arcs] != [llength $early_arcs]} {
      miss "$pin has [llength $arcs] arcs in the late view and [llength $early_arcs] in the early view"
      continue
    }
    foreach arc $arcs early_arc $early_arcs {
      incr ::figures
      set related [dict get $arc related_pin]
      set type [dict get $arc timing_type]
      if {$related ne [dict get $early_arc related_pin] || $type ne [dict get $early_arc timing_type]} {
        miss "$pin: the $type arc from '$related' of the late view is a [dict get $early_arc timing_type] arc in the early view"
        continue
      }
      set tables [dict get $arc tables]
      set early_tables [dict get $early_arc tables]
      if {$type eq "rising_edge"} {
        set same [expr {[dict keys $tables] eq [dict keys $early_tables]}]
        foreach name [dict keys $tables] {
          if {$same && [dict get $tables $name index_1] ne [dict get $early_tables $name index_1]} {
            set same 0
          }
        }
        if {!$same} {
          miss "$pin: the clock-to-output tables from $related have other names or loads in the early view"
        }
      } elseif {$tables ne $early_tables} {
        miss "$pin: the $type arc from '$related' differs between the views"
      }
    }
  }
}

# ==============================================================================
# Parent
# ==============================================================================

# A parent that holds the block as a cell reads the late view with -max and
# the early one with -min. Its clock-to-output at each clocked output and its
# setup and hold at each clocked input must be the matching view's figure.
proc check_parent {corner} {
  global platform root build views largest
  set largest {}

  set late [read_liberty_view $views/timc_$corner.lib]
  set early [read_liberty_view $views/timc_${corner}_early.lib]
  set table [read_pin_table $root/doc/interface.rst]

  # Netlist with every port of the block on a parent port of the same name
  set widths {}
  dict for {pin fields} $table {
    if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} $pin -> name bit]} {
      error "no port name in $pin"
    }
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $widths $name] || $width > [lindex [dict get $widths $name] 1]} {
      dict set widths $name [list [lindex $fields 0] $width]
    }
  }
  set declarations {}
  set connections {}
  dict for {name fields} $widths {
    lassign $fields direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get {in input out output} $direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set netlist $build/check_views_parent_$corner.v
  set out [open $netlist w]
  puts $out "module timc_parent ([join [dict keys $widths] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  timc u_timc ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  set tech [glob $platform/lef/asap7_tech_*.lef]
  if {[llength $tech] != 1} {
    error "[llength $tech] technology LEF files in the platform"
  }
  read_lef $tech
  read_lef $views/timc.lef
  read_liberty -max $views/timc_$corner.lib
  read_liberty -min $views/timc_${corner}_early.lib
  read_verilog $netlist
  link_design timc_parent
  file delete $netlist

  # Propagated clocks, as after the parent's clock tree. With ideal clocks
  # OpenSTA moves the arcs by the views' clock tree arcs.
  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
  set_propagated_clock [all_clocks]

  set load 10
  set inputs {}
  set outputs {}
  dict for {port fields} $table {
    lassign $fields direction clock
    if {$clock eq ""} continue
    if {$direction eq "in"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      lappend inputs $port
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
      lappend outputs $port
    }
  }

  # The views' own figures, so the allowance covers rounding only
  set allowed 0.05
  foreach port $outputs {
    lassign [dict get $table $port] direction clock
    set group [regsub {\[\d+\]$} $port {}]
    set pin_load [expr {$load + [dict get $late caps $port]}]
    foreach {view side name} [list $late max late $early min early] {
      set arc [find_arc $view $port $clock rising_edge]
      if {![llength $arc]} {
        miss "$port: no clock-to-output arc from $clock in the $name view"
        continue
      }
      foreach rf {rise fall} {
        set ends [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to [get_ports $port] \
                    -path_delay $side -endpoint_path_count 1]
        if {[llength $ends] != 1} {
          miss "parent $port: no $side $rf path from $clock"
          continue
        }
        set parent [ps [[lindex $ends 0] data_arrival_time]]
        set expected [table_value $arc cell_$rf $pin_load]
        agree "parent $port $rf from $clock, $side" $parent $expected $name $allowed
        record "$group $name" $port "$rf from $clock" [expr {$parent - $expected}]
      }
    }
  }

  foreach port $inputs {
    lassign [dict get $table $port] direction clock
    set group [regsub {\[\d+\]$} $port {}]
    foreach {view side type name} [list $late max setup_rising late $early min hold_rising early] {
      set arc [find_arc $view $port $clock $type]
      if {![llength $arc]} continue
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -endpoint_path_count 1]
        if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
          miss "parent $port: no $side $rf check in the block"
          continue
        }
        set parent [ps [[lindex $ends 0] margin]]
        set expected [table_value $arc ${rf}_constraint]
        agree "parent $port $type $rf" $parent $expected $name $allowed
        record "$group $name" $port "$type $rf" [expr {$parent - $expected}]
      }
    }
  }

  summary
}

proc agree {label parent expected name allowed} {
  incr ::figures
  if {abs($parent - $expected) > $allowed} {
    miss [format "%s: parent %.3f ps, %s view %.3f ps" $label $parent $name $expected]
  }
}

# ==============================================================================
# Run
# ==============================================================================

if {[catch {
  switch -- $part {
    lef     { check_lef }
    ss - ff { check_liberty $part }
    parent_ss - parent_ff { check_parent [string range $part 7 end] }
    default { error "unknown part '$part'" }
  }
} error]} {
  puts $::errorInfo
  miss "the check could not run: $error"
}

note "$figures figures compared, [llength $misses] misses"
if {[llength $misses] || !$figures} {
  note FAIL
  exit 1
}
note PASS
exit 0
