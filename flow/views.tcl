# plain sta keeps set_thread_count in its own namespace
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source flow/common.tcl
set views $::env(HANDOFF_DIR)
set copies $build/views_constraints
file mkdir $views $copies

proc liberty_pins {cell} {
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $iterator finish
  return [lsort $pins]
}

proc arrival {vertex edge side} {
  return [[sta::vertex_worst_arrival_path_rf $vertex $edge $side] arrival]
}

# plain sta reads no LEF and has its own command for the kit's suppressed warning
proc read_corner_libraries {corner} {
  if {[info commands read_lef] ne ""} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  } else {
    suppress_msg 1212
  }
  foreach lib [concat $::env(${corner}_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_$corner)] {
    read_liberty $lib
  }
}

# latest or earliest arrival of the clock's rising edge at a register clock pin, in ps
proc clock_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "views: no rising edge of $clock reaches [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# setup and hold WNS, and the worst setup and hold slack of the paths from each input and to each output, in ps
proc port_figures {} {
  set figures [dict create setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach port [get_ports *] {
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay]
      if {[llength $ends]} {
        lappend slacks [format %.3f [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]]
      } else {
        lappend slacks none
      }
    }
    dict set figures port [get_full_name $port] $slacks
  }
  return $figures
}

if {[info exists ::env(VIEW_CHECK_CORNERS)]} {
  # the block's abstract
  foreach lef [concat $::env(CELL_LEFS) $views/$top.lef] {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "views: $views/$top.lef has no macro $top"
  }
  set signals {}
  set supplies {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    lappend signals [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getName] ne "chan_clk"} {
      lappend outputs [$mterm getName]
    }
  }
  set signals [lsort $signals]

  # the corners' models side by side, as the top reads them: the abstract's pins, and an arc from chan_clk
  # to every output
  set corners $::env(VIEW_CHECK_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    set name ${top}_[string tolower $corner]
    read_liberty -corner $corner $views/$name.lib
    set cell [get_lib_cells $name/$top]
    set pins [lmap pin [liberty_pins $cell] {if {$pin in $supplies} continue; set pin}]
    if {$pins ne $signals} {
      error "views: $name.lib has the signal pins $pins, $top.lef the signal pins $signals"
    }
    set clocked {}
    foreach arcs [$cell timing_arc_sets] {
      if {[[$arcs to] name] eq "chan_clk"} {
        error "views: $name.lib has an arc to chan_clk"
      }
      if {[$arcs role] eq "Reg Clk to Q" && [[$arcs from] name] eq "chan_clk"} {
        lappend clocked [[$arcs to] name]
      }
    }
    set unclocked [lmap output $outputs {if {$output in $clocked} continue; set output}]
    if {[llength $unclocked]} {
      error "views: $name.lib has no arc from chan_clk to [join $unclocked {, }]"
    }
    puts "views: $name.lib has the [llength $pins] signal pins of $top.lef and arcs from chan_clk to all [llength $outputs] outputs"
  }

  # one instance of the block, clocked at its chan_clk pin
  set netlist $build/views_check.v
  set handle [open $netlist w]
  puts $handle "module views_check (chan_clk, llr_valid);"
  puts $handle "  output chan_clk;"
  puts $handle "  output llr_valid;"
  puts $handle "  $top u_block (.chan_clk(chan_clk), .llr_valid(llr_valid));"
  puts $handle "endmodule"
  close $handle
  read_verilog $netlist
  link_design views_check
  create_clock -name chan_clk -period $::env(CLOCK_PERIOD_PS) [get_pins u_block/chan_clk]
  set_load 10 [get_ports llr_valid]
  set_output_delay 0 -clock chan_clk [get_ports llr_valid]

  # the clock-to-output delay must fall from corner to corner
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin [get_ports llr_valid]] vertices] 0]
  set delay {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    dict set delay [lindex [$path tag] 1] [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  set previous ""
  foreach corner $corners {
    if {![dict exists $delay $corner]} {
      error "views: no clock-to-output delay of llr_valid at $corner"
    }
    puts [format "views: llr_valid rises %.1f ps after chan_clk at %s" [dict get $delay $corner] $corner]
    if {$previous ne "" && [dict get $delay $corner] >= [dict get $delay $previous]} {
      error "views: llr_valid is not faster at $corner than at $previous"
    }
    set previous $corner
  }
} elseif {[info exists ::env(VIEW_SDC_CHECK)]} {
  set file $::env(VIEW_SDC_CHECK)
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  set name ${top}_${mode}_[string tolower $corner]
  set committed [file tail $::env([string toupper $mode]_SDC)]

  # plain SDC: known commands, object queries and numbers, with no reference pin
  set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay set_input_transition
    set_driving_cell set_load set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units}
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read -nonewline $handle]]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set bare [regsub -all {\[get_(ports|pins|clocks|cells|nets|lib_cells) \{[^\}]*\}\]} $line {}]
    if {[lindex [split [string trim $line]] 0] ni $commands || [regexp {[][$;]|-reference_pin} $bare]} {
      error "views: $file is not plain SDC: $line"
    }
  }

  # the hand-off netlist and parasitics, then the file, whose every warning fails
  read_corner_libraries $corner
  read_verilog $views/final.v
  link_design $top
  read_spef $views/${top}_[string tolower $corner].spef
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "views: $file: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $messages warning]} {
    error "views: $file: $warning"
  }

  # timing against that of the original constraints
  set resolved [port_figures]
  set handle [open $copies/$name.figures]
  set original [read -nonewline $handle]
  close $handle
  set tolerance 0.1
  set worst 0.0
  set worst_at ""
  set pairs {}
  foreach check {setup hold} {
    lappend pairs $check [dict get $original $check] [dict get $resolved $check]
  }
  dict for {port slacks} [dict get $resolved port] {
    if {![dict exists $original port $port]} {
      error "views: no timing of $port with $committed"
    }
    foreach check {setup hold} was [dict get $original port $port] now $slacks {
      lappend pairs "$port $check" $was $now
    }
  }
  foreach {what was now} $pairs {
    if {$was eq $now} {
      continue
    }
    if {![string is double -strict $was] || ![string is double -strict $now]} {
      error "views: $name.sdc gives $what a slack of $now, $committed $was"
    }
    if {abs($now - $was) >= $worst} {
      set worst [expr {abs($now - $was)}]
      set worst_at $what
    }
  }
  puts [format "views: %s.sdc read by plain sta on final.v at %s: setup WNS %s ps, hold WNS %s ps (with %s: %s, %s)" \
    $name $corner [dict get $resolved setup] [dict get $resolved hold] $committed \
    [dict get $original setup] [dict get $original hold]]
  foreach port {det_data[0] det_valid dec_valid llr_data[2] llr_valid scan_in[4] scan_out[3]} {
    lassign [dict get $original port $port] setup hold
    lassign [dict get $resolved port $port] resolved_setup resolved_hold
    puts [format "views: %s.sdc %-12s setup %9s ps (%s), hold %9s ps (%s)" $name $port \
      $resolved_setup $setup $resolved_hold $hold]
  }
  if {$worst_at eq ""} {
    set worst_at "every slack equal"
  }
  puts [format "views: %s.sdc largest slack difference %.3f ps (%s) over %d ports and the WNS" $name $worst $worst_at \
    [dict size [dict get $resolved port]]]
  if {$worst > $tolerance} {
    error "views: $name.sdc differs from $committed by more than $tolerance ps"
  }
} elseif {[info exists ::env(VIEW_MODE)]} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  set name ${top}_${mode}_[string tolower $corner]
  set sdc $::env([string toupper $mode]_SDC)

  # the corner's libraries and the parasitics that its own session extracted
  read_corner_libraries $corner
  read_db $build/final.odb
  read_spef $views/${top}_[string tolower $corner].spef

  # the mode's constraints as the sign-off reads them, on the propagated tree
  set ::clock_tree_built 1
  source $sdc
  write_sdc -no_timestamp $copies/$name.written.sdc

  # A port delay with a reference pin counts from the clock's arrival at that register, the latest arrival
  # for -max and the earliest for -min. The arrival is added to input delays and taken off output delays, so
  # that the file names neither the register nor the procedure that chose it.
  sta::worst_slack_cmd max
  set handle [open $copies/$name.written.sdc]
  set written [string map [list "\\\n" ""] [read -nonewline $handle]]
  close $handle
  set lines {}
  set references {}
  foreach line [split $written \n] {
    if {![string match "*-reference_pin*" $line]} {
      lappend lines $line
      continue
    }
    set pattern {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{([^\}]*)\}\].*)}
    append pattern { -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
    if {![regexp $pattern $line -> direction delay options clock reference ports]
        || [regexp {\-clock_fall|_latency_included} $options]} {
      error "views: $copies/$name.written.sdc has a port delay that is not resolved: $line"
    }
    set sides {}
    foreach side {min max} {
      if {[regexp " -$side\\M" $options]} {
        lappend sides $side
      }
    }
    set both [expr {![llength $sides]}]
    if {$both} {
      set sides {min max}
    }
    foreach side $sides {
      set latency [clock_arrival [get_pins $reference] $clock $side]
      dict set references $clock $reference $side [format %.1f $latency]
      set value [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
      set words [expr {$both ? "$options -$side" : $options}]
      lappend lines [format "set_%s_delay %.4f %s %s" $direction $value $words $ports]
    }
  }
  set handle [open $views/$name.sdc w]
  puts $handle "# $sdc at $corner on $build/final.odb, resolved by flow/views.tcl (make views)"
  dict for {clock pins} $references {
    dict for {reference arrival} $pins {
      puts $handle "# port delays of $clock include its arrival at $reference, in ps: [dict get $arrival max] latest,\
        [dict get $arrival min] earliest"
    }
  }
  puts $handle [join $lines \n]
  close $handle

  # timing with the original constraints, for the check of the file
  set handle [open $copies/$name.figures w]
  puts $handle [port_figures]
  close $handle
  puts "views: $views/$name.sdc written"
} else {
  set corner $::env(VIEW_CORNER)
  set name ${top}_[string tolower $corner]

  # the corner's libraries alone
  read_corner_libraries $corner
  read_db $build/final.odb
  set block [ord::get_db_block]

  # parasitics
  if {[info exists ::env(VIEW_ESTIMATED_PARASITICS)] && $::env(VIEW_ESTIMATED_PARASITICS)} {
    # placement estimate, only to try the views on a database that is not routed yet
    set_parasitic_estimates
    estimate_parasitics -placement -spef_file $views/$name.spef
  } else {
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted} {
      error "views: $unrouted nets of $build/final.odb have no routing"
    }

    # the extractor leaves its own files in the working folder
    set here [pwd]
    cd $views
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    cd $here
    write_spef $views/$name.spef
    read_spef $views/$name.spef
  }

  # Constraints are read from a copy without set_driving_cell, because write_timing_model would count the
  # input drive into the input arcs, where the top counts it again. The output load is left on chan_clk alone
  # for the same reason: write_timing_model adds its load index to the load already on the port. The
  # integration SDC gets the drive and the load back.
  set drive {}
  foreach file [glob constraints/*] {
    set handle [open $file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend drive $line
      } elseif {[regexp {^\s*set_load\s.*\[all_outputs\]} $line]} {
        lappend drive $line
        lappend kept [string map {{[all_outputs]} {[get_ports chan_clk]}} $line]
      } else {
        lappend kept [string map [list "source constraints/" "source $copies/"] $line]
      }
    }
    set handle [open $copies/[file tail $file] w]
    puts $handle [join $kept \n]
    close $handle
  }
  set ::clock_tree_built 1
  source $copies/[file tail $::env(FUNC_SDC)]

  write_sdc -no_timestamp $copies/$name.sdc
  set handle [open $copies/$name.sdc]
  set written [read $handle]
  close $handle
  if {[string match "*set_driving_cell*" $written]} {
    error "views: an input drive is left in $copies/$name.sdc"
  }
  if {[regexp {set_load[^\n]*get_ports \{(?!chan_clk\})} $written]} {
    error "views: an output load is left in $copies/$name.sdc"
  }
  if {$corner eq "SS"} {
    set handle [open $views/$top.sdc w]
    puts $handle $written
    puts $handle [join $drive \n]
    close $handle
  }

  # write_timing_model relates arcs only to clocks that start on a port, and clk starts on the synthesizer's
  # pin. The chan_clk pin is made a second source of clk, and the wire from the synthesizer is given minus
  # the branch latency, so that every arc counts from the edge that the neighbours see at chan_clk. The
  # model is written at nominal delay in any case, so the derates are dropped before the branch is measured.
  unset_timing_derate
  delete_generated_clock [get_clocks chan_clk]
  unset_output_delay [get_ports chan_clk]
  set clock [get_clocks clk]
  set source [$clock sources]
  set loads [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]
  sta::worst_slack_cmd max
  set port_vertex [lindex [[sta::get_port_pin [get_ports chan_clk]] vertices] 0]
  foreach load $loads {
    set load_vertex [lindex [$load vertices] 0]
    set fork_vertex [lindex [[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] vertices] 0]
    foreach edge {rise fall} {
      # The early register edge is taken against the late chan_clk edge and the late one against the early,
      # as a flat analysis does, less the spread up to the clock mux output that both paths share. Pairing
      # early with early would credit the branch and the tree with a spread that they do not share.
      set shared [expr {[arrival $fork_vertex $edge max] - [arrival $fork_vertex $edge min]}]
      set early [expr {[arrival $load_vertex $edge min] - [arrival $port_vertex $edge max] + $shared}]
      set late [expr {[arrival $load_vertex $edge max] - [arrival $port_vertex $edge min] - $shared}]
      set_assigned_delay -net -$edge -min -from $source -to $load [sta::time_sta_ui $early]
      set_assigned_delay -net -$edge -max -from $source -to $load [sta::time_sta_ui $late]
    }
  }
  set period [sta::time_sta_ui [$clock period]]
  set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
  create_clock -name clk -period $period -waveform $waveform [concat $source [get_ports chan_clk]]
  set_propagated_clock [get_clocks clk]
  puts [format "views: clk reaches its registers %.1f ps after chan_clk on average at %s" [mean_clock_arrival clk] $corner]

  write_timing_model -library_name $name $views/$name.lib

  # As a source of clk, the chan_clk pin gets arcs to itself, which the model must not keep.
  set handle [open $views/$name.lib]
  set model [read $handle]
  close $handle
  set start [string first "    pin(\"chan_clk\") \{\n" $model]
  set end [string first "\n    \}\n" $model $start]
  set arcs [string first "      timing() \{" $model $start]
  if {$start < 0 || $arcs < 0 || $arcs > $end} {
    error "views: no arcs on chan_clk in $name.lib"
  }
  set handle [open $views/$name.lib w]
  puts -nonewline $handle [string replace $model $arcs $end]
  close $handle
}
