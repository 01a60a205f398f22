source flow/common.tcl

proc stop {text} {
  puts "FAIL $text"
  puts "CLOCK_TREE FAIL"
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : ""}]
if {$corner ni {ss ff}} {
  stop "CLOCK_TREE_CORNER is '$corner', not ss or ff"
}
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/final.odb"}]
set spef_dir [expr {[info exists ::env(CLOCK_TREE_SPEF_DIR)] && $::env(CLOCK_TREE_SPEF_DIR) ne "" ?
  $::env(CLOCK_TREE_SPEF_DIR) : "[file dirname $database]/views"}]
set spef $spef_dir/${top}_$corner.spef
set tag [string toupper $corner]
set libraries [concat $::env(${tag}_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_${tag})]
foreach path [concat $database $spef $libraries] {
  if {![file exists $path]} {
    stop "$corner: missing $path"
  }
}

# one corner per session, so that every clock tag belongs to it
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners $corner
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
source $::env(FUNC_SDC)

file mkdir $reports
set report [open $reports/clock_tree_$corner.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "report_clock_tree: $database at $corner, parasitics from $spef"

# tree from the clock mux output, with the buffer level of every sink
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  stop "$corner: no clock mux u_clock_mux.u_mux"
}
set root [[$mux findITerm Y] getNet]
set tree_nets [list $root]
set buffers {}
set inverters {}
set dummy_loads 0
set dummy_masters [dict create]
set gates {}
set sinks [dict create]
set sink_nets [dict create]
set fanout_nets [dict create]
set pending [list [list $root 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net level gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      incr dummy_loads
      dict incr dummy_masters $master
    } elseif {[regexp {^BUF} $master]} {
      set output [$output getNet]
      lappend buffers [list $inst [expr {$level + 1}] $gated]
      dict set fanout_nets $net 1
      lappend tree_nets $output
      lappend pending [list $output [expr {$level + 1}] $gated]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [$output getNet]
      lappend inverters [list $inst [expr {$level + 1}] $gated]
      dict set fanout_nets $net 1
      lappend tree_nets $output
      lappend pending [list $output [expr {$level + 1}] $gated]
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      lappend gates [list $inst $net $level]
      dict set fanout_nets $net 1
      lappend tree_nets $output
      lappend pending [list $output $level 1]
    } else {
      dict set sinks $iterm [list $level $gated]
      dict set sink_nets $iterm $net
    }
  }
}
if {![llength $buffers]} {
  stop "$corner: no buffer under [$root getName]"
}

# every tree net must carry parasitics from the SPEF
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach word [regexp -all -inline {\S+} [string map {\\ ""} [sta::redirect_string_end]]] {
  dict set unannotated $word 1
}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  set name [string map {\\ ""} [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[dict exists $unannotated $name]} {
    stop "$corner: $spef gives no parasitics for the tree net [$net getName]"
  }
}

# chan_clk branch, from the port back to the root
set net [[$block findBTerm chan_clk] getNet]
set branch 0
set branch_buffers [dict create]
while {$net ne $root} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    stop "$corner: chan_clk is not driven by a buffer chain from [$root getName]"
  }
  if {!$branch} {
    set port_driver $driver
  }
  incr branch
  dict set branch_buffers [$driver getInst] 1
  set net [[[$driver getInst] findITerm A] getNet]
}

# buffers by part of the tree
# Each buffer is counted in one part only, the first of branch, SRAM clock and gated that it belongs to, so
# that a gated buffer driving an SRAM is not taken off the register tree twice.
set sram_buffers 0
set gated_buffers 0
set masters [dict create]
foreach item $buffers {
  lassign $item inst level gated
  dict incr masters [[$inst getMaster] getName]
  if {[dict exists $branch_buffers $inst]} {
    continue
  }
  set drives_sram 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_sram 1
      break
    }
  }
  if {$drives_sram} {
    incr sram_buffers
  } elseif {$gated} {
    incr gated_buffers
  }
}
set register_buffers [expr {[llength $buffers] - $sram_buffers - $gated_buffers - $branch}]

# register insertion
lassign [::clock_arrival::measure clk] name pins means
if {![dict exists $means $corner]} {
  stop "$corner: clk reaches no register"
}
set mean [picoseconds [dict get $means $corner]]
set registers [dict create]
set groups [dict create all {} free {} gated {}]
set levels [dict create all {} free {} gated {}]
dict for {pin times} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $sinks $iterm]} {
    stop "$corner: register clock pin [sta::get_full_name $pin] is not under [$root getName]"
  }
  lassign [dict get $sinks $iterm] level gated
  dict set registers $iterm 1
  set time [picoseconds [dict get $times $corner]]
  foreach group [list all [expr {$gated ? "gated" : "free"}]] {
    dict lappend groups $group $time
    dict lappend levels $group $level
  }
}

proc statistics {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

say [format "tree: %d buffers (%s), %d dummy loads, root [$root getName]" [llength $buffers] \
  [join [lmap {master count} $masters {format "%d %s" $count $master}] ", "] $dummy_loads]
say [format "tree: %d register tree, %d behind the clock gate, %d SRAM clock, %d chan_clk branch" \
  $register_buffers $gated_buffers $sram_buffers $branch]
foreach item $gates {
  lassign $item gate net level
  say [format "gate: %s hung on %s at buffer level %d" [$gate getName] [$net getName] $level]
}
say [format "%-8s %6s %8s %8s %8s %8s %8s" group pins min mean max skew levels]
foreach group {all free gated} {
  if {![llength [dict get $groups $group]]} {
    if {$group eq "gated" && ![llength $gates]} {
      continue
    }
    stop "$corner: no $group registers"
  }
  lassign [statistics [dict get $groups $group]] count low average high
  set depth [lsort -integer [dict get $levels $group]]
  say [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %5d-%d" $group $count $low $average $high [expr {$high - $low}] \
    [lindex $depth 0] [lindex $depth end]]
  dict set means_by_group $group $average
  dict set skews $group [expr {$high - $low}]
}
if {[dict exists $means_by_group gated]} {
  say [format "gated less free mean insertion %+.1f ps" \
    [expr {[dict get $means_by_group gated] - [dict get $means_by_group free]}]]
}

# SRAM clock pins
set sram_times {}
set sram_levels {}
set sram_lines {}
dict for {iterm item} $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    stop "$corner: clk does not reach [sta::get_full_name $pin]"
  }
  set time [picoseconds [dict get $arrivals clk $corner]]
  lappend sram_times $time
  lappend sram_levels [lindex $item 0]
  lappend sram_lines [list $time [format "  %-52s %8.1f %+8.1f" [sta::get_full_name $pin] $time [expr {$time - $mean}]]]
}
if {![llength $sram_times]} {
  stop "$corner: no SRAM clock pin under [$root getName]"
}
lassign [statistics $sram_times] count low average high
set depth [lsort -integer $sram_levels]
say [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %5d-%d" sram $count $low $average $high [expr {$high - $low}] \
  [lindex $depth 0] [lindex $depth end]]
say [format "SRAM clock pins less mean register insertion %+.1f to %+.1f ps, %+.1f ps on average" \
  [expr {$low - $mean}] [expr {$high - $mean}] [expr {$average - $mean}]]
foreach line [lsort -real -index 0 $sram_lines] {
  puts $report [lindex $line 1]
}

# sinks that are neither timed registers nor SRAM pins
set others {}
dict for {iterm item} $sinks {
  if {![dict exists $registers $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
say [format "sinks: %d registers, %d SRAM clock pins, %d others" [dict size $registers] [llength $sram_times] \
  [llength $others]]
foreach name $others {
  puts $report "  $name"
}

# chan_clk, at the output of the buffer that drives the port, which carries the clk tag
set driver_name [[$port_driver getInst] getName]/[[$port_driver getMTerm] getName]
set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $driver_name] vertices] 0] rise 1]
if {![dict exists $arrivals clk $corner]} {
  stop "$corner: clk does not reach $driver_name"
}
set latency [picoseconds [dict get $arrivals clk $corner]]
say [format "chan_clk: %.1f ps at %s, %+.1f ps from the mean register insertion %.1f ps" $latency $driver_name \
  [expr {$latency - $mean}] $mean]
set port_pin [sta::get_port_pin [get_ports chan_clk]]
set at_port [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise 0]
if {[dict exists $at_port chan_clk $corner]} {
  set latency [picoseconds [dict get $at_port chan_clk $corner]]
  say [format "chan_clk: %.1f ps at the port, %+.1f ps from the mean" $latency [expr {$latency - $mean}]]
}

# tree cells by level and master, clock gates at the level of the net they hang on
set stages [concat $buffers $inverters]
set stage_masters [lsort -dictionary -unique [lmap item $stages {[[lindex $item 0] getMaster] getName}]]
set stage_levels [lsort -integer -unique [concat [lmap item $stages {lindex $item 1}] [lmap item $gates {lindex $item 2}]]]
set cells_by_level [dict create]
foreach item $stages {
  lassign $item inst level
  dict incr cells_by_level $level,[[$inst getMaster] getName]
  dict incr cells_by_level $level,total
  dict incr cells_by_level total,[[$inst getMaster] getName]
  dict incr cells_by_level total,total
}
foreach item $gates {
  dict incr cells_by_level [lindex $item 2],gates
  dict incr cells_by_level total,gates
}
set columns [concat $stage_masters gates total]
say [format "%-6s %s" level [join [lmap column $columns {format "%6s" $column}] " "]]
foreach level [concat $stage_levels total] {
  set cells [lmap column $columns {
    set count [expr {[dict exists $cells_by_level $level,$column] ? [dict get $cells_by_level $level,$column] : 0}]
    format "%[expr {max(6, [string length $column])}]d" $count
  }]
  say [format "%-6s %s" $level [join $cells " "]]
}

# leaf clusters: the tree cells whose output nets reach register clock pins
set leaf_registers [dict create]
set leaf_levels [dict create]
dict for {iterm flag} $registers {
  set net [dict get $sink_nets $iterm]
  dict incr leaf_registers $net
  dict set leaf_levels $net [lindex [dict get $sinks $iterm] 0]
}
set leaf_masters [dict create]
set leaves_by_level [dict create]
set mixed_leaves 0
dict for {net count} $leaf_registers {
  dict incr leaf_masters [[[[$net getFirstOutput] getInst] getMaster] getName]
  dict incr leaves_by_level [dict get $leaf_levels $net]
  if {[dict exists $fanout_nets $net]} {
    incr mixed_leaves
  }
}
lassign [statistics [lmap count [dict values $leaf_registers] {expr {double($count)}}]] count low average high
say [format "leaves: %d (%s), registers per leaf min %.0f, mean %.1f, max %.0f" $count \
  [join [lmap master [lsort -dictionary [dict keys $leaf_masters]] {
    format "%d %s" [dict get $leaf_masters $master] $master
  }] ", "] $low $average $high]
say [format "leaves by level: %s" [join [lmap level [lsort -integer [dict keys $leaves_by_level]] {
  format "%d at level %d" [dict get $leaves_by_level $level] $level
}] ", "]]
if {$mixed_leaves} {
  say [format "leaves: %d also drive further tree cells" $mixed_leaves]
}

# dummy loads, inverters and buffers left without an output net
say [format "dummy loads: %d of %d masters" $dummy_loads [dict size $dummy_masters]]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $dummy_masters]] {
  say [format "  %-28s %5d" $master $count]
}

# A level's skew target, when one is given as corner and picoseconds (for example "ss 35 ff 30"), fails
# the report when missed.
set targets [expr {[info exists ::env(CLOCK_TREE_SKEW_TARGET_PS)] ? $::env(CLOCK_TREE_SKEW_TARGET_PS) : ""}]
set missed 0
if {[llength $targets]} {
  if {![dict exists $targets $corner]} {
    stop "CLOCK_TREE_SKEW_TARGET_PS gives no target at $corner"
  }
  set target [dict get $targets $corner]
  set missed [expr {[dict get $skews all] > $target}]
  say [format "target: register skew %.1f ps at %s, at most %s ps, %s" [dict get $skews all] $corner $target \
    [expr {$missed ? "missed" : "met"}]]
}

close $report
if {$missed} {
  puts "CLOCK_TREE FAIL"
  exit 1
}
puts "CLOCK_TREE DONE"
exit 0
