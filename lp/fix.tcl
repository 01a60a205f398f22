source flow/common.tcl
source eco/session.tcl
source lp/recover.tcl

# The last misses of the routed level, fixed on its extracted wires: the clock edges at TT that the sign-off
# limits, the data slews left by power recovery, the setup paths and the hold margin. Only changed and new
# cells move, and only their nets are routed again.
proc read_extracted_corners {odb spef} {
  read_extracted $odb $spef
  read_spef -corner tt $spef
}

# worst slew of a pin at one corner, in ps
proc corner_slew {pin corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0
  foreach vertex [sta::Pin_vertices $pin] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
    }
  }
  return $worst
}

# clock pins of registers, clock gates and SRAMs, by the cell that drives them
proc clock_sinks {} {
  set sinks [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[$inst getMaster] getName]]} {
        dict lappend sinks [$driver getInst] $iterm
      }
    }
  }
  return $sinks
}

proc clock_slews {limit_ps} {
  set over 0
  set worst 0
  set drivers {}
  dict for {driver iterms} [clock_sinks] {
    set driver_worst 0
    foreach iterm $iterms {
      set slew [corner_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] tt]
      set driver_worst [expr {max($driver_worst, $slew)}]
      if {$slew > $limit_ps} {
        incr over
      }
    }
    set worst [expr {max($worst, $driver_worst)}]
    if {$driver_worst > $limit_ps} {
      lappend drivers $driver
    }
  }
  return [list $over $worst $drivers]
}

proc slew_violations {corner} {
  set file $::reports/fix_slew_$corner.txt
  report_check_types -max_slew -scenes $corner -violators > $file
  set handle [open $file]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

proc report_fix {stage} {
  report_stage $stage
  lassign [clock_slews $::env(LP_FIX_CLOCK_SLEW_PS)] over worst
  set line [format "%s: clock slew at tt %.1f ps, %d clock pins over %s ps; data slew violations ss %d, tt %d, ff %d" \
    $stage $worst $over $::env(LP_FIX_CLOCK_SLEW_PS) [slew_violations ss] [slew_violations tt] [slew_violations ff]]
  puts $line
  return $line
}

# The constraints are read after the parasitics, because the port budgets take their reference register
# from the clock arrivals that the session sees (the sign-off's order). Read on the placement estimate, the
# reference register of lp-second's routed database was another one, 11.7 ps later than the sign-off's, and
# setup read 11.7 ps better.
proc fix_session {odb spef} {
  set ::clock_tree_built 1
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_${name})] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  set ::block [ord::get_db_block]
  set_parasitic_estimates
  read_extracted_corners $odb $spef
  read_constraints
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  foreach inst [$::block getInsts] {
    if {[string match chan_clk_branch_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# the fixed database's figures, in a session of its own so that the port budgets are taken again
if {[info exists ::env(LP_FIX_REPORT)]} {
  fix_session $build/route.odb $build/fixed.spef
  set handle [open $reports/fix_end.line w]
  puts $handle [report_fix fix_end]
  close $handle
  file delete $build/fixed.spef
  exit
}

fix_session $build/routed.odb $build/fix.spef
set dbu [$block getDbUnitsPerMicron]
set routed_state [design_state]
set start_line [report_fix fix_start]

global_route -start_incremental

# Clock leaves
# The tree builder left five leaf buffers 13 to 22 um from the registers that they clock, and their far
# sinks saw up to 68 ps edges at TT (run lp-second). Each tree buffer with a sink over the target is moved
# to the centre of its sinks and given the root buffer's size.
lassign [clock_slews $::env(LP_FIX_CLOCK_SLEW_PS)] over worst drivers
set sinks [clock_sinks]
set strong [[ord::get_db] findMaster $::env(LP_CTS_ROOT_BUFFER)]
set moved 0
foreach driver $drivers {
  if {![regexp {^BUF} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    puts "fix: [$driver getName] drives clock pins over the target and is left as it is"
    continue
  }
  incr moved
  set sum_x 0
  set sum_y 0
  set iterms [dict get $sinks $driver]
  foreach iterm $iterms {
    lassign [lp_pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  lassign [$driver getLocation] old_x old_y
  if {[[$driver getMaster] getWidth] < [$strong getWidth]} {
    $driver swapMaster $strong
  }
  if {abs($x - $old_x) + abs($y - $old_y) > 5 * $dbu} {
    $driver setLocation $x $y
  }
  $driver setPlacementStatus PLACED
  puts [format "fix: %s (%d sinks) at (%.1f, %.1f), was (%.1f, %.1f), %s" [$driver getName] [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($old_x) / $dbu}] \
    [expr {double($old_y) / $dbu}] [[$driver getMaster] getName]]
}
puts "fix: $moved clock buffers moved or resized for $over clock pins over $::env(LP_FIX_CLOCK_SLEW_PS) ps"

# data slew, setup and hold
repair_design -slew_margin $::env(LP_FIX_SLEW_MARGIN_PCT) -cap_margin $::env(LP_FIX_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(LP_FIX_SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(LP_FIX_HOLD_MARGIN_PS) -setup_margin $::env(LP_FIX_SETUP_MARGIN_PS)

# legalize what changed, with every other cell locked
proc unchanged {name} {
  set cells [lindex $::routed_state 1]
  set inst [$::block findInst $name]
  return [expr {[dict exists $cells $name]
    && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
legalize_with_locked unchanged
global_connect

set touched [touched_nets $routed_state]
set violations [route_touched $touched fix]
save_stage route

exec env LP_FIX_REPORT=1 [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) lp/fix.tcl \
  >@ stdout 2>@ stderr
set handle [open $reports/fix_end.line]
set end_line [string trim [read $handle]]
close $handle
set changed [llength [lmap inst [$block getInsts] {expr {[unchanged [$inst getName]] ? [continue] : $inst}}]]
write_summary fix "fix: $violations detailed route violations, $changed cells new, moved or resized,\
  [llength $touched] nets routed again\n$start_line\n$end_line"
file delete $build/fix.spef
