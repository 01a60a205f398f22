# The session of the ECO's routing and fixing steps, and what both do with the start database's cells and
# nets. Sourced after flow/common.tcl.

# slow corner for setup, fast corner for hold, the flow's routing layers, and the start database's record
proc eco_session {odb} {
  set ::clock_tree_built 1
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_SS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_FF)] {
    read_liberty -corner ff $lib
  }
  read_db $odb
  set_parasitic_estimates
  read_constraints
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

  # nets and cells of the start database
  set ::start_nets [dict create]
  set handle [open $::build/start_nets.txt]
  while {[gets $handle line] >= 0} {
    dict set ::start_nets [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set ::start_cells [dict create]
  set handle [open $::build/start_cells.txt]
  while {[gets $handle line] >= 0} {
    dict set ::start_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $handle

  foreach inst [$::block getInsts] {
    if {[string match chan_clk_branch_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# the pins of every signal net, the master and place of every cell: the state that a step compares with
proc design_state {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [list $nets $cells]
}

# Nets that are new or have other pins than in the state given, and the nets of every cell whose master or
# place differs from it, whose wires no longer reach their pins.
proc touched_nets {state} {
  lassign $state nets cells
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend touched $name
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched [$net getName]
        }
      }
    }
  }
  return [lsort -unique $touched]
}

# Extracted parasitics of a database, from a session of its own, because the extractor rewrites the wires
# that it reads, which the detailed router would take for broken.
proc read_extracted {odb spef} {
  file delete $spef
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << "
    read_db $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  " >@ stdout 2>@ stderr
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# start cells whose master differs from the start database's
proc start_masters {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $::start_cells $name] 0]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes with every placed cell for which the command prefix $locked returns 1 held LOCKED, and gives
# those cells their status back afterwards.
proc legalize_with_locked {locked} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [{*}$locked [$inst getName]]} {
      dict set status $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
  check_placement -verbose
}

# Only cells that are new or resized move: the start cells are locked around the legalizer. Cells that a
# repair added then take the stage's prefix, so that the sign-off's exceptions can name them, and the step
# stops if a start cell moved.
proc is_start_cell {name} {
  return [dict exists $::start_cells $name]
}
proc legalize_new_cells {} {
  legalize_with_locked is_start_cell
  global_connect

  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] && ![string match eco1_* $name] && ![string match u_* $name]} {
      $inst rename eco1_$name
    }
  }
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lrange [dict get $::start_cells $name] 1 2] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved: [lrange $moved 0 9]"
  }
}

# The incremental global router routes only the nets that change in its own session, and the detailed router
# skips a net without guides, so each touched net is built again under its own name: its pins move to a new
# net of the same type and rule, and the old net goes with its wire. The router keeps the wires of every
# other net, and their guides too, because without them it could not repair the nets that it rips up near
# the new wires. The step stops if a touched net has no global route. Returns the detailed router's count
# of violations.
proc renew_net {name} {
  set old [$::block findNet $name]
  set net [odb::dbNet_create $::block ${name}_eco1_renewed]
  $net setSigType [$old getSigType]
  if {[$old getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$old getNonDefaultRule]
  }
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm connect $net
  }
  odb::dbNet_destroy $old
  $net rename $name
}
proc route_touched {touched prefix} {
  foreach name $touched {
    renew_net $name
  }
  global_route -end_incremental -congestion_report_file $::reports/${prefix}_congestion.rpt
  set unguided {}
  foreach name $touched {
    set net [$::block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
  }
  detailed_route -output_drc $::reports/${prefix}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  check_antennas -report_file $::reports/${prefix}_antennas.txt
  return $violations
}

# cells added and removed against the start database, and start cells resized
proc cell_counts {} {
  set added [llength [lmap inst [$::block getInsts] {expr {[dict exists $::start_cells [$inst getName]] ? [continue] : $inst}}]]
  set removed [expr {[dict size $::start_cells] - ([llength [$::block getInsts]] - $added)}]
  return [list $added $removed [llength [start_masters]]]
}

# one line for the step's log and its summary report
proc write_summary {name summary} {
  set handle [open $::reports/$name.summary w]
  puts $handle $summary
  close $handle
  puts $summary
}
