source flow/common.tcl

# slow corner for setup, fast corner for hold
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
read_db $build/place.odb
set_parasitic_estimates
read_constraints

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# tree root
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  error "cts: no clock mux u_clock_mux.u_mux"
}
set mux_output [$mux findITerm Y]
set port_net [[$block findBTerm chan_clk] getNet]
if {[$mux_output getNet] ne $port_net} {
  error "cts: chan_clk is not on the clock mux output"
}

# The clock pins and the mux output move from the port's net to a root net of their own, so that the port
# gets a branch of its own.
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}

# The SRAM clock pins leave the root too, because the tree builder gives macros a tree of their own and
# clocks them well ahead of the registers. They are hung on the register tree's leaves afterwards.
set sram_pins {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the root"


# chan_clk branch
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
lassign [$mux getLocation] mux_x mux_y
set port_box [[$block findBTerm chan_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set port_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $port_x))}]
set port_y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], $port_y))}]
set branch_insts {}
set branch_nets {}

# a chain of the tree's buffer, evenly spaced from the mux to the port
proc build_branch {count} {
  foreach inst $::branch_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $::branch_nets {
    odb::dbNet_destroy $net
  }
  set ::branch_insts {}
  set ::branch_nets {}
  set input $::root_net
  for {set i 1} {$i <= $count} {incr i} {
    set inst [odb::dbInst_create $::block $::buffer_master chan_clk_branch_$i]
    set fraction [expr {double($i) / $count}]
    $inst setLocation [expr {round($::mux_x + ($::port_x - $::mux_x) * $fraction)}] \
      [expr {round($::mux_y + ($::port_y - $::mux_y) * $fraction)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if {$i == $count} {
      set output $::port_net
    } else {
      set output [odb::dbNet_create $::block chan_clk_branch_net_$i]
      $output setSigType CLOCK
      lappend ::branch_nets $output
    }
    [$inst findITerm Y] connect $output
    lappend ::branch_insts $inst
    set input $output
  }
}

# tree
# The tree builder's latency balancing between the clock gate's tree and the register tree crashes here
# (signal 11 in dbBTerm::getBBox), so it is left out with -no_insertion_delay.
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# the tree's buffers under a net, and the buffers whose output drives no other buffer (the leaves)
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]
        && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc tree_leaves {net} {
  set leaves {}
  foreach buffer [buffer_loads $net] {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[llength [buffer_loads $output]]} {
      set leaves [concat $leaves [tree_leaves $output]]
    } else {
      lappend leaves $buffer
    }
  }
  return $leaves
}

# the names of the cells that the tree under a net clocks
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet]]]
      }
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

# the nets from a net down to a leaf, taking at each level the buffer nearest to a point
proc tree_path {net x y} {
  set path [list $net]
  while {[llength [set loads [buffer_loads $net]]]} {
    set nearest {}
    set shortest {}
    foreach buffer $loads {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$shortest eq "" || $distance < $shortest} {
        set shortest $distance
        set nearest $buffer
      }
    }
    set net [[$nearest findITerm Y] getNet]
    lappend path $net
  }
  return $path
}

# mean insertion, in ps, of the registers named in a set less that of the others, at each corner
proc group_offset {names} {
  estimate_parasitics -placement
  set inside [dict create]
  set outside [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    set name [string map {\\ ""} [sta::get_full_name [$pin instance]]]
    dict for {corner time} $corners {
      if {[dict exists $names $name]} {
        dict lappend inside $corner $time
      } else {
        dict lappend outside $corner $time
      }
    }
  }
  set offsets {}
  foreach corner {ss ff} {
    if {![dict exists $inside $corner] || ![dict exists $outside $corner]} {
      error "cts: no clocked registers on one side of a clock gate at $corner ([dict size $names] gated names,\
        [llength [dict keys $inside]] and [llength [dict keys $outside]] corners inside and outside)"
    }
    set a [dict get $inside $corner]
    set b [dict get $outside $corner]
    lappend offsets [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$a] / [llength $a] - [tcl::mathop::+ {*}$b] / [llength $b]}]]
  }
  return $offsets
}

# The tree builder makes each clock gate a sink of the register tree, with a tree of its own behind it, so
# its registers come about 250 ps late at SS. Each gate is moved up the register tree, along the path towards
# it, to the level that puts its registers' mean insertion nearest to the others'.
set gate_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gate_pins [$inst findITerm CLK]
  }
}
set handle [open $reports/cts_gates.txt w]
foreach iterm $gate_pins {
  $iterm disconnect
  set gate [$iterm getInst]
  set gated [dict create]
  foreach name [tree_sinks [[$gate findITerm GCLK] getNet]] {
    dict set gated [string map {\\ ""} $name] 1
  }
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  set best_error {}
  set level 0
  foreach net [tree_path $root_net $gate_x $gate_y] {
    $iterm connect $net
    lassign [group_offset $gated] ss_offset ff_offset
    set line [format "cts: gate %s on %s (level %d): gated registers %+.1f ps at ss, %+.1f ps at ff" \
      [$gate getName] [$net getName] $level $ss_offset $ff_offset]
    puts $line
    puts $handle $line
    set worst [expr {max(abs($ss_offset), abs($ff_offset))}]
    if {$best_error eq "" || $worst < $best_error} {
      set best $net
      set best_error $worst
    }
    $iterm disconnect
    incr level
  }
  $iterm connect $best
  set line [format "cts: gate %s (%d registers) hung on %s, %.1f ps off at worst" [$gate getName] [dict size $gated] \
    [$best getName] $best_error]
  puts $line
  puts $handle $line
}
close $handle

set leaves [tree_leaves $root_net]
if {![llength $leaves]} {
  error "cts: the tree has no leaf buffer"
}

# A leaf that drove an SRAM clock pin beside its registers gave those registers 128 ps edges at TT, so each
# SRAM pin gets a tree buffer of its own, driven from the net ahead of the nearest leaf and placed beside the
# pin, which keeps it at the leaves' level.
set sram_buffers 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set shortest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$shortest eq "" || $distance < $shortest} {
      set shortest $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_buffers]
  set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] <= [$macro xMin] + 1000 ? [$macro xMin] - 2000 : [$macro xMax] + 1000}]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], $pin_y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
}
puts "cts: $sram_buffers SRAM clock pins on buffers of their own, beside [llength $leaves] leaf buffers"

detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1

# the port's clk latency less the mean register insertion, in ps, at each corner
proc branch_error {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  # at the output of the buffer that drives the port, since the port itself carries no clock tag
  set pin [get_pins [[lindex $::branch_insts end] getName]/Y]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    error "cts: clk does not reach the chan_clk port"
  }
  set errors {}
  foreach corner {ss ff} {
    lappend errors [sta::time_sta_ui [expr {[dict get $arrivals clk $corner] - [dict get $means $corner]}]]
  }
  return $errors
}

proc try_branch {count} {
  build_branch $count
  lassign [branch_error] ss_error ff_error
  puts [format "cts: chan_clk branch of %d buffers, %+.1f ps at ss, %+.1f ps at ff" $count $ss_error $ff_error]
  set worst [expr {max(abs($ss_error), abs($ff_error))}]
  if {$::best_error eq "" || $worst < $::best_error} {
    set ::best_count $count
    set ::best_error $worst
  }
  return $ss_error
}

# The branch is trimmed by its length in buffers, stepping by the slope of the last two tries until it is
# late at ss, then closing in on the length between. Its latency is measured against the master clock at each
# corner, because a generated clock's latency mixes the corners of a session.
set best_count 0
set best_error {}
set tried [dict create]
set count 1
while {1} {
  dict set tried $count [try_branch $count]
  if {[dict get $tried $count] >= 0 || $count >= $::env(CHAN_CLK_MAX_BUFFERS)} {
    break
  }
  set slope 30.0
  if {[dict size $tried] > 1} {
    set last [lindex [dict keys $tried] end-1]
    set slope [expr {max(5.0, ([dict get $tried $count] - [dict get $tried $last]) / double($count - $last))}]
  }
  set count [expr {min($::env(CHAN_CLK_MAX_BUFFERS), $count + max(1, int(round(-[dict get $tried $count] / $slope))))}]
}
set low [tcl::mathfunc::max 0 {*}[dict keys [dict filter $tried script {key value} {expr {$value < 0}}]]]
set high $count
while {$low > 0 && [dict get $tried $high] >= 0 && $high - $low > 1} {
  set slope [expr {([dict get $tried $high] - [dict get $tried $low]) / double($high - $low)}]
  set count [expr {$low + max(1, min($high - $low - 1, int(round(-[dict get $tried $low] / $slope))))}]
  dict set tried $count [try_branch $count]
  if {[dict get $tried $count] < 0} {
    set low $count
  } else {
    set high $count
  }
}
build_branch $best_count
global_connect
detailed_placement
foreach inst $branch_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $branch_nets {
  set_dont_touch [get_nets [$net getName]]
}

# port budgets against the built tree
read_constraints
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -setup_margin $::env(SETUP_SLACK_MARGIN_PS)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
foreach inst $branch_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach net $branch_nets {
  unset_dont_touch [get_nets [$net getName]]
}

# reports
report_stage cts
lassign [branch_error] ss_error ff_error
set file [open $reports/cts_clock.txt w]
foreach corner {ss ff} {
  set latencies {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    lappend latencies [sta::time_sta_ui [dict get $corners $corner]]
  }
  set latencies [lsort -real $latencies]
  set line [format "%s: %d register clock pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end] [mean_clock_arrival clk $corner] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  puts $file $line
  puts "cts: $line"
  puts $file [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set line [format "chan_clk: %d buffers, latency less mean insertion %+.1f ps at ss, %+.1f ps at ff" \
  $best_count $ss_error $ff_error]
puts $file $line
puts "cts: $line"
close $file
sta::redirect_file_begin $reports/cts_skew.txt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1
report_cts
sta::redirect_file_end
sta::redirect_file_begin $reports/cts_cells.txt
report_cell_usage
sta::redirect_file_end

if {max(abs($ss_error), abs($ff_error)) > $::env(CHAN_CLK_TOLERANCE_PS)} {
  save_stage cts_unmatched
  error "cts: chan_clk latency is off the mean insertion by more than $::env(CHAN_CLK_TOLERANCE_PS) ps"
}
save_stage cts
