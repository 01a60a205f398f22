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
set buffer_master [[ord::get_db] findMaster $::env(LP_CTS_ROOT_BUFFER)]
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
# The synthesizer's LEF marks clk_out as USE CLOCK, and the tree builder's latency balancing then finds no
# driver on synth_clk and crashes (tests/cts_crash). The pin is shown to the builder as a signal while it
# runs, and marked as a clock again before anything is saved.
set source_pin [[[ord::get_db] findMaster freq_synth] findMTerm clk_out]
if {$source_pin eq "NULL" || [$source_pin getSigType] ne "CLOCK"} {
  error "cts: freq_synth/clk_out is not a clock pin"
}
$source_pin setSigType SIGNAL
clock_tree_synthesis -root_buf $::env(LP_CTS_ROOT_BUFFER) -buf_list $::env(LP_CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_buffer $::env(LP_CTS_LEAF_BUFFER) {*}$::env(LP_CTS_ARGS)
$source_pin setSigType CLOCK
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The builder leaves the mux driving the tops of the gated tree and the register tree, and later the branch,
# over a long net, which gave 180 to 195 ps edges at TT. A root buffer at the centre of those loads drives
# them, and the branch starts from it.
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set root_master [[ord::get_db] findMaster $::env(LP_CTS_ROOT_BUFFER)]
set root_buffer [odb::dbInst_create $block $root_master clock_root_driver]
set mux_net [odb::dbNet_create $block clock_mux_out]
$mux_net setSigType CLOCK
$mux_output disconnect
$mux_output connect $mux_net
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
set sum_x 0
set sum_y 0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set mux_x [expr {$sum_x / [llength $loads]}]
set mux_y [expr {$sum_y / [llength $loads]}]
$root_buffer setLocation $mux_x $mux_y
$root_buffer setPlacementStatus PLACED
puts "cts: root buffer at ([expr {$mux_x / [$block getDbUnitsPerMicron]}], [expr {$mux_y / [$block getDbUnitsPerMicron]}]) for [llength $loads] loads"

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

# The builder placed five leaf buffers 13 to 22 um from the registers that they clock, four of them in one
# row at y = 96.9 um, and their far registers saw 66 to 68 ps edges at TT (run lp-second). A leaf buffer
# that stands more than 5 um from the centre of its sinks' pins moves there before legalization.
set dbu [$block getDbUnitsPerMicron]
set leaves_moved 0
foreach leaf [$block getInsts] {
  set output [$leaf findITerm Y]
  if {![string match clkbuf_* [$leaf getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
      || [llength [buffer_loads [$output getNet]]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  lassign [$leaf getLocation] x y
  set centre_x [expr {$sum_x / $count - [[$leaf getMaster] getWidth] / 2}]
  set centre_y [expr {$sum_y / $count - [[$leaf getMaster] getHeight] / 2}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > 5 * $dbu} {
    $leaf setLocation $centre_x $centre_y
    incr leaves_moved
  }
}
puts "cts: $leaves_moved leaf buffers moved to the centre of their sinks"

detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1

# port budgets against the built tree
read_constraints

# The registers' arrivals came out about 90 ps early, and unevenly so, while chan_clk had no driver, so a
# branch of 8 buffers stands in until the branch is trimmed.
build_branch 8
estimate_parasitics -placement

# The builder balances the tree with its own delay model, and on the placement estimate its branches still
# spread by about 75 ps at ss and the gated registers come about 45 ps early. Each subtree that is early at
# both corners gets delay buffers at its input, from the top of the tree down, so that few are needed.
set delay_master [[ord::get_db] findMaster $::env(LP_CTS_DELAY_BUFFER)]

proc tree_children {inst} {
  set children {}
  set net [[lindex [tree_output $inst] 0] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG)} [[$load getMaster] getName]]
        && [[lindex [tree_output $load] 0] getNet] ne "NULL"} {
      lappend children $load
    }
  }
  return $children
}

proc tree_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc tree_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# latest register arrival under each tree cell, in ps, by corner
proc subtree_latest {inst arrivals} {
  upvar $arrivals times
  set latest [dict create ss -1e9 ff -1e9]
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $times $name]} {
      foreach corner {ss ff} {
        dict set latest $corner [expr {max([dict get $latest $corner], [dict get $times $name $corner])}]
      }
    }
  }
  foreach child [tree_children $inst] {
    set below [subtree_latest $child times]
    foreach corner {ss ff} {
      dict set latest $corner [expr {max([dict get $latest $corner], [dict get $below $corner])}]
    }
  }
  dict set ::latest_under $inst $latest
  return $latest
}

proc register_arrivals {} {
  estimate_parasitics -placement
  set times [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    set name [string map {\\ ""} [sta::get_full_name $pin]]
    dict for {corner time} $corners {
      dict set times $name $corner [sta::time_sta_ui $time]
    }
  }
  return $times
}

# k delay buffers ahead of a tree cell's clock input, beside it
set delay_buffers 0
proc insert_delay {inst count} {
  set input [tree_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::delay_master clock_delay_$::delay_buffers]
    set output [odb::dbNet_create $::block clock_delay_net_$::delay_buffers]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::delay_buffers
  }
  $input disconnect
  $input connect $net
}

# top-down: a subtree whose latest register comes nearer the target at both corners with delay buffers
# ahead of it
proc balance_subtree {inst target step} {
  set latest [dict get $::latest_under $inst]
  if {[dict get $latest ss] < 0} {
    return 0
  }
  set count 0
  set best [expr {max([dict get $target ss] - [dict get $latest ss], [dict get $target ff] - [dict get $latest ff])}]
  for {set buffers 1} {$buffers <= 8} {incr buffers} {
    set residual [expr {max(abs([dict get $target ss] - [dict get $latest ss] - $buffers * [dict get $step ss]),
      abs([dict get $target ff] - [dict get $latest ff] - $buffers * [dict get $step ff]))}]
    if {$residual < $best} {
      set best $residual
      set count $buffers
    }
  }
  if {$count >= 1} {
    insert_delay $inst $count
    return $count
  }
  set added 0
  foreach child [tree_children $inst] {
    incr added [balance_subtree $child $target $step]
  }
  return $added
}

set tree_tops {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
      && ![string match chan_clk_branch_* [$inst getName]]} {
    lappend tree_tops $inst
  }
}
# mean delay of the delay buffers placed so far, in ps, by corner
proc delay_step {} {
  set total [dict create ss 0.0 ff 0.0]
  for {set i 0} {$i < $::delay_buffers} {incr i} {
    set input [::clock_arrival::at_vertex [lindex [[get_pins clock_delay_$i/A] vertices] 0] rise 1]
    set output [::clock_arrival::at_vertex [lindex [[get_pins clock_delay_$i/Y] vertices] 0] rise 1]
    foreach corner {ss ff} {
      dict set total $corner [expr {[dict get $total $corner] + [dict get $output clk $corner] - [dict get $input clk $corner]}]
    }
  }
  return [dict map {corner time} $total {sta::time_sta_ui [expr {$time / $::delay_buffers}]}]
}

set step [dict create ss $::env(LP_CTS_DELAY_SS_PS) ff $::env(LP_CTS_DELAY_FF_PS)]
set target {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set arrivals [register_arrivals]
  set ::latest_under [dict create]
  set latest_all [dict create ss -1e9 ff -1e9]
  foreach top $tree_tops {
    set latest [subtree_latest $top arrivals]
    foreach corner {ss ff} {
      dict set latest_all $corner [expr {max([dict get $latest_all $corner], [dict get $latest $corner])}]
    }
  }
  if {$target eq ""} {
    set target $latest_all
  }
  if {$::delay_buffers} {
    set step [delay_step]
  }
  set added 0
  foreach top $tree_tops {
    incr added [balance_subtree $top $target $step]
  }
  puts [format "cts: balancing pass %d, latest register %.1f ps at ss, %.1f ps at ff, step %.1f and %.1f ps,\
    %d delay buffers added" $pass [dict get $latest_all ss] [dict get $latest_all ff] [dict get $step ss] \
    [dict get $step ff] $added]
  if {!$added} {
    break
  }
}
set leaves [tree_leaves $root_net]
if {![llength $leaves]} {
  error "cts: the tree has no leaf buffer"
}

# A leaf that drove an SRAM clock pin beside its registers gave those registers 128 ps edges at TT, so each
# SRAM pin gets a tree buffer of its own, driven from the net ahead of the nearest leaf and placed beside the
# pin, which keeps it at the leaves' level. They are hung after the delay trim from the net above the leaf's
# delay buffers, with as many of their own, so that an SRAM follows the trim of its leaf without loading a
# delay buffer with the wire to the macro.
set sram_buffers 0
set sram_master [[ord::get_db] findMaster $::env(LP_SRAM_CLOCK_BUFFER)]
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
  # above the leaf's delay buffers, if it has any, with a chain of its own as long
  set source [[$nearest findITerm A] getNet]
  set delays 0
  while {[set driver [$source getFirstOutput]] ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
    incr delays
  }
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$sram_buffers]
  set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] <= [$macro xMin] + 1000 ? [$macro xMin] - 2000 : [$macro xMax] + 1000}]
  set x [expr {max([$core xMin], min([$core xMax] - [$sram_master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$sram_master getHeight], $pin_y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$delays} {
    insert_delay $buffer $delays
  }
  incr sram_buffers
}
puts "cts: $sram_buffers SRAM clock pins on buffers of their own, beside [llength $leaves] leaf buffers"

detailed_placement
estimate_parasitics -placement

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

# insertion and skew of the registers, free and behind the clock gate, the chan_clk branch, the tree's
# buffers by master and the clock power at ss (an estimate with the default activity)
proc report_tree_figures {path} {
  set file [open $path w]
  set gated [dict create]
  foreach name [tree_sinks [[[$::block findInst u_corr.u_bank_gate.u_icg] findITerm GCLK] getNet]] {
    dict set gated [string map {\\ ""} $name] 1
  }
  foreach corner {ss ff} {
    set groups [dict create all {} free {} gated {}]
    dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      set name [string map {\\ ""} [sta::get_full_name [$pin instance]]]
      dict lappend groups all $time
      dict lappend groups [expr {[dict exists $gated $name] ? "gated" : "free"}] $time
    }
    dict for {group latencies} $groups {
      set latencies [lsort -real $latencies]
      set line [format "%s: %s %d register clock pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $corner $group [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
      puts $file $line
      puts "cts: $line"
    }
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $file $line
    puts "cts: $line"
  }
  lassign [branch_error] ss_error ff_error
  set line [format "chan_clk: %d buffers, latency less mean insertion %+.1f ps at ss, %+.1f ps at ff" \
    [llength $::branch_insts] $ss_error $ff_error]
  puts $file $line
  puts "cts: $line"
  set masters [dict create]
  set dummies 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} $master]} {
        dict incr masters $master
      } elseif {[$iterm getIoType] eq "INPUT" && [regexp {^INV} $master] && [[[$iterm getInst] findITerm Y] getNet] eq "NULL"} {
        incr dummies
      }
    }
  }
  set line "tree buffers: [lsort -stride 2 -index 0 $masters], dummy loads $dummies"
  puts $file $line
  puts "cts: $line"
  close $file
  sta::redirect_file_begin [file rootname $path]_power.txt
  report_power -corner ss -digits 3
  sta::redirect_file_end
}

# scan chains stitched again in clock order
source lp/scan_order.tcl
foreach line [scan_reorder $::env(SCAN_CHAINS) $::env(LP_SCAN_BIN_PS) [register_arrivals]] {
  puts $line
}

# a trial of the tree settings stops here, with the tree's figures before timing repair
if {[info exists ::env(LP_CTS_TRIAL)] && $::env(LP_CTS_TRIAL)} {
  report_tree_figures $reports/cts_trial.txt
  save_stage cts_trial
  exit
}

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -setup_margin $::env(SETUP_SLACK_MARGIN_PS)

# power recovery: tie cells beside their loads, slower flavours and smaller repair buffers where the slack
# allows, needless repair buffers removed
source lp/recover.tcl
lp_split_ties $::env(LP_TIE_DISTANCE_UM)
lp_recover_power $::env(SETUP_SLACK_MARGIN_PS)
lp_remove_needless_buffers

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
report_tree_figures $reports/cts_clock.txt
sta::redirect_file_begin $reports/cts_skew.txt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1
report_cts
sta::redirect_file_end
sta::redirect_file_begin $reports/cts_cells.txt
report_cell_usage
sta::redirect_file_end

lassign [branch_error] ss_error ff_error
if {max(abs($ss_error), abs($ff_error)) > $::env(CHAN_CLK_TOLERANCE_PS)} {
  save_stage cts_unmatched
  error "cts: chan_clk latency is off the mean insertion by more than $::env(CHAN_CLK_TOLERANCE_PS) ps"
}
save_stage cts
