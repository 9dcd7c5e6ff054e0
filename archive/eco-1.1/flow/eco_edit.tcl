# ------------------------------------------------------------------------------
# eco_edit.tcl     hand-mapped edit that frees stale snapshot banks
# ------------------------------------------------------------------------------

# Each bank's state clock gate also opens at the end of a swap pulse when the
# bank is full and available, so that a stale bank is freed there:
#
#   free_stale = swap_fire & full & ~bank_read & (~full | tag != generation)
#
# The last term is the capture unit's own net, so neither the generation nor
# the tag nets gain a pin. The edit only adds cells. The flops have only a
# QN output, so swap_fire and full enter inverted.

proc eco_bare {name} {
  return [string map {\\ {}} $name]
}

proc eco_find_inst {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [eco_bare [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco_find_insts {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [eco_bare [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [eco_bare [$inst getName]]/$pin is unconnected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_sequential {inst} {
  return [regexp {^(SDFH|DFFH|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}

# Registers in the combinational fan-in of a net
proc eco_support {net} {
  set support {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $visited [$current getName]]} continue
    dict set visited [$current getName] 1
    set driver [eco_driver $current]
    if {$driver eq ""} {
      dict set support "port:[$current getName]" 1
      continue
    }
    set inst [$driver getInst]
    if {[eco_sequential $inst]} {
      dict set support [eco_bare [$inst getName]] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $support]]
}

proc eco_new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_new_inst {block master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# ==============================================================================
# Edit
# ==============================================================================

# Returns the new instances, two lists of one per bank: the instance that
# should sit beside the bank's state flops and those beside its clock gate.
proc free_stale_edit {block flavour} {
  set swap_fire      [eco_find_inst $block {u_array.swap_fire$*}]
  set engine_bank    [eco_find_inst $block {u_adapt.u_engine.engine_bank$*}]
  set engine_reading [eco_find_inst $block {u_adapt.u_engine.engine_reading$*}]

  set swap_fire_n      [eco_pin_net $swap_fire QN]
  set engine_bank_n    [eco_pin_net $engine_bank QN]
  set engine_reading_n [eco_pin_net $engine_reading QN]

  # engine_bank itself, from the inverter that the capture unit already has,
  # behind any buffers on ~engine_bank
  set engine_bank_p ""
  set pending [list $engine_bank_n]
  while {$engine_bank_p eq "" && [llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match INVx* $master_name]} {
        set engine_bank_p [eco_pin_net [$iterm getInst] Y]
        break
      } elseif {[string match BUFx* $master_name]} {
        lappend pending [eco_pin_net [$iterm getInst] Y]
      }
    }
  }
  if {$engine_bank_p eq ""} {
    error "eco: no inverter on [$engine_bank_n getName]"
  }

  set generation [lmap inst [eco_find_insts $block {u_adapt.u_master.generation\[*\]$*}] {
    eco_bare [$inst getName]
  }]
  if {[llength $generation] != 8} {
    error "eco: [llength $generation] generation registers"
  }

  set added {}
  foreach bank {0 1} {
    set prefix "u_adapt.u_capture.g_bank\\\[$bank\\\]"
    set full [eco_find_inst $block "u_adapt.u_capture.g_bank\\\[$bank\\\].full\$*"]
    set full_n [eco_pin_net $full QN]
    set tags [lmap inst [eco_find_insts $block "u_adapt.u_capture.g_bank\\\[$bank\\\].tag\\\[*\\\]\$*"] {
      eco_bare [$inst getName]
    }]
    set icg [eco_find_inst $block "u_adapt.u_capture.g_bank\\\[$bank\\\].u_state_gate.u_icg"]

    # The net that reads ~full | tag != generation: a load of ~full whose
    # fan-in is exactly the bank's full and tag registers and the generation
    set wanted [lsort [concat [list [eco_bare [$full getName]]] $tags $generation]]
    set stale {}
    foreach iterm [$full_n getITerms] {
      set inst [$iterm getInst]
      if {[eco_sequential $inst] || ![string match OR* [[$inst getMaster] getName]]} continue
      set output [eco_pin_net $inst Y]
      if {[eco_support $output] eq $wanted} {
        lappend stale $output
      }
    }
    if {[llength $stale] != 1} {
      error "eco: bank $bank has [llength $stale] stale-tag nets"
    }
    set stale [lindex $stale 0]

    # ~bank_read: engine_bank selects bank 1, so bank 0 takes it true
    set engine_bank_term [expr {$bank == 0 ? $engine_bank_p : $engine_bank_n}]

    set enable [eco_pin_net $icg ENA]
    set swap_full_net  [eco_new_net $block "${prefix}.swap_full"]
    set free_stale_net [eco_new_net $block "${prefix}.free_stale"]
    set gate_net       [eco_new_net $block "${prefix}.u_state_gate.free_enable"]

    set swap_full [eco_new_inst $block NOR2x1_ASAP7_75t_$flavour "eco_bank${bank}_swap_full" \
      [list A $full_n B $swap_fire_n Y $swap_full_net]]
    set free_stale [eco_new_inst $block OA211x2_ASAP7_75t_$flavour "eco_bank${bank}_free_stale" \
      [list A1 $engine_bank_term A2 $engine_reading_n B $swap_full_net C $stale Y $free_stale_net]]
    set gate_enable [eco_new_inst $block OR2x2_ASAP7_75t_$flavour "eco_bank${bank}_gate_enable" \
      [list A $enable B $free_stale_net Y $gate_net]]

    set icg_enable [$icg findITerm ENA]
    $icg_enable disconnect
    $icg_enable connect $gate_net

    puts "eco: bank $bank stale net [$stale getName], enable [$enable getName]"
    lappend added [list $full [list $swap_full $free_stale] $icg [list $gate_enable]]
  }
  return $added
}
