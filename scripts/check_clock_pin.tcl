source flow/common.tcl
source scripts/spec_limits.tcl

proc stop {text} {
  puts "FAIL $text"
  puts "CLOCK_PIN FAIL"
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni $spec_chan_clk_corners} {
  stop "CHECK_CORNER is '$corner', not one of $spec_chan_clk_corners"
}
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/final.odb"}]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set tag [string toupper $corner]
set libraries [concat $::env(${tag}_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_${tag})]
foreach path [concat $database $rules $libraries] {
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
puts "check_clock_pin: $database at $corner"

# parasitics
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
if {$routed && $unrouted} {
  stop "$corner: the database is partly routed, $unrouted connected signal nets have no wires"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  file mkdir $build
  set spef $build/check_clock_pin_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from $routed routed nets"
} elseif {[info exists ::env(ALLOW_ESTIMATES)] && $::env(ALLOW_ESTIMATES) eq "1"} {
  set_parasitic_estimates
  estimate_parasitics -placement
  set parasitics "estimated from placement, the database has no routing"
} else {
  stop "$corner: the database has no routing (ALLOW_ESTIMATES=1 accepts placement estimates)"
}

set ::clock_tree_built 1
source $::env(FUNC_SDC)

# mean register insertion of clk
lassign [::clock_arrival::measure clk] name pins means
if {![dict exists $means $corner]} {
  stop "$corner: clk reaches no register"
}
set mean [picoseconds [dict get $means $corner]]
set latencies [lsort -real [lmap {pin corners} $pins {picoseconds [dict get $corners $corner]}]]
puts [format "     %d register clock pins, insertion %.1f to %.1f ps, mean %.1f ps" [llength $latencies] \
  [lindex $latencies 0] [lindex $latencies end] $mean]

# chan_clk at the port, where the neighbours take it
set port_pin [sta::get_port_pin [get_ports chan_clk]]
set at_port [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise 0]
if {![dict exists $at_port chan_clk $corner]} {
  stop "$corner: chan_clk has no propagated arrival at its port"
}
set latency [picoseconds [dict get $at_port chan_clk $corner]]
set difference [expr {$latency - $mean}]
set within [expr {abs($difference) <= $spec_chan_clk_tolerance_ps}]
puts [format "%-4s %s chan_clk latency %.1f ps at the port, %+.1f ps from the mean, limit %s ps, %s" \
  [expr {$within ? "ok" : "FAIL"}] $corner $latency $difference $spec_chan_clk_tolerance_ps $parasitics]

# the branch's last cell, for information
set port_net [[$block findBTerm chan_clk] getNet]
set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
if {[llength $drivers] == 1} {
  set driver [lindex $drivers 0]
  set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $driver_name] vertices] 0] rise 1]
  if {[dict exists $arrivals clk $corner]} {
    set at_driver [picoseconds [dict get $arrivals clk $corner]]
    puts [format "     %s %.1f ps, %+.1f ps from the mean" $driver_name $at_driver [expr {$at_driver - $mean}]]
  }
} else {
  puts "     chan_clk has [llength $drivers] drivers"
}

# tolerance setting of the tree stage
set mismatch [setting_against_spec CHAN_CLK_TOLERANCE_PS $spec_chan_clk_tolerance_ps]
if {$mismatch ne ""} {
  puts "FAIL setting $mismatch"
}

set ok [expr {$within && $mismatch eq ""}]
puts [expr {$ok ? "CLOCK_PIN PASS" : "CLOCK_PIN FAIL"}]
exit [expr {$ok ? 0 : 1}]
