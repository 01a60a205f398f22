set build $::env(BUILD_DIR)
set reports $build/reports
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_SS)] {
    read_liberty $lib
  }
}

proc set_parasitic_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the kit gives M8 and M9 no resistance, which stops the grid analysis; values of the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

  # the clock is routed on M5 and above, far below the kit's estimate of 51 ohm/um
  set_wire_rc -clock -layer M5
}

# the flow times both modes in one session: scan_mode and scan_en stay free
proc read_constraints {} {
  set ::flow_scan_enable_free 1
  source $::env(FUNC_SDC)
}

proc load_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  set_parasitic_estimates
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc report_stage {stage} {
  set file $::reports/$stage.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $summary
  set handle [open $::reports/$stage.summary w]
  puts $handle $summary
  close $handle
  report_design_area
  sta::redirect_file_append_begin $file
  report_design_area
  sta::redirect_file_end
}

# Bumps of each rail on a 40 um grid, the two rails offset by half a pitch in x and y, centred on the die:
# returns {net x y} for every bump whose pad lies inside the die and clear of the keep-out.
proc bump_sites {width height keepout_x keepout_y} {
  set half [expr {$::env(BUMP_PITCH_UM) / 2.0}]
  set pad [expr {$::env(BUMP_PAD_UM) / 2.0}]
  set columns [expr {int(floor(($width - 2 * $pad) / $half)) + 1}]
  set rows [expr {int(floor(($height - 2 * $pad) / $half)) + 1}]
  set x0 [expr {($width - ($columns - 1) * $half) / 2.0}]
  set y0 [expr {($height - ($rows - 1) * $half) / 2.0}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row [expr {$column % 2}]} {$row < $rows} {incr row 2} {
      set x [expr {$x0 + $column * $half}]
      set y [expr {$y0 + $row * $half}]
      if {$x - $pad < $keepout_x && $y - $pad < $keepout_y} {
        continue
      }
      lappend sites [expr {$column % 2 ? "VSS" : "VDD"}] $x $y
    }
  }
  return [list $x0 $sites]
}

# input ports that reach logic with no buffer, each given one at the port; the clock ports are the tree's
proc buffer_input_ports {prefix} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || $name in $clock_ports || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || ([llength $loads] == 1
        && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    set clean [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -net [$net getName] -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] \
      -buffer_name ${prefix}_$clean -net_name ${prefix}_net_$clean
    lappend buffered $name
  }
  return $buffered
}

proc keepout_box {block} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
      return [list [$box xMax] [$box yMax]]
    }
  }
  error "no keep-out blockage at the die corner"
}
