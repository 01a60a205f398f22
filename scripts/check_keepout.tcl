source flow/common.tcl
source scripts/spec_limits.tcl

proc stop {text} {
  puts "FAIL $text"
  puts "KEEPOUT FAIL"
  exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/final.odb"}]
if {![file exists $database]} {
  stop "no database $database"
}
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check_keepout: $database"

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc report {name offenders text} {
  if {[llength $offenders]} {
    incr ::failures
  }
  puts [format "%-4s %-16s %d %s" [expr {[llength $offenders] ? "FAIL" : "ok"}] $name [llength $offenders] $text]
  foreach offender [lrange $offenders 0 4] {
    puts "       $offender"
  }
}

# keep-out setting
set mismatch [setting_against_spec KEEPOUT_UM $spec_keepout_um]
report setting [expr {$mismatch eq "" ? {} : [list $mismatch]}] \
  "flow settings that differ from the specification's keep-out of $spec_keepout_um um"

# synthesizer and keep-out
set synth [$block findInst u_synth]
if {$synth eq "NULL" || [$synth getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
  stop "u_synth missing or not placed"
}
set synth_box [list [[$synth getBBox] xMin] [[$synth getBBox] yMin] [[$synth getBBox] xMax] [[$synth getBBox] yMax]]
set die [$block getDieArea]
set margin [expr {round($spec_keepout_um * $dbu)}]
lassign $synth_box x0 y0 x1 y1
set keepout [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
  [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
puts "     u_synth [box_text $synth_box], $spec_keepout_um um keep-out [box_text $keepout]"

# cells and macros
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$inst ne $synth && [overlaps $box $keepout]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName]) [box_text $box]"
  }
}
report instances $intruders "instances other than u_synth in the keep-out"

# supply grid
set grid_shapes {}
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getName] in {VDDA VSSA}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      incr supply_shapes
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[overlaps $box $keepout]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getBlockVia] getName]}]
          lappend grid_shapes "[$net getName] via $via [box_text $box]"
        } else {
          lappend grid_shapes "[$net getName] [[$shape getTechLayer] getName] [box_text $box]"
        }
      }
    }
  }
}
if {$supply_shapes == 0} {
  puts "FAIL supply grid      no special wiring outside VDDA and VSSA, nothing to judge"
  incr failures
} else {
  report "supply grid" $grid_shapes "special wires and vias of nets other than VDDA and VSSA in the keep-out ($supply_shapes shapes checked)"
}

# Each signal pin of u_synth may be reached from the east edge: up to 0.3 um into the macro and one M4 track
# above or below the pin shape, which is the opening that its M4 obstruction leaves.
set depth [expr {round(0.3 * $dbu)}]
set track [[[[ord::get_db] getTech] findLayer M4] getPitch]
set windows [dict create]
foreach iterm [$synth getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [$iterm getBBox]
  lassign $synth_box sx0 sy0 sx1 sy1
  if {[$pin xMax] == $sx1} {
    set window [list [expr {$sx1 - $depth}] [expr {[$pin yMin] - $track}] $sx1 [expr {[$pin yMax] + $track}]]
  } elseif {[$pin xMin] == $sx0} {
    set window [list $sx0 [expr {[$pin yMin] - $track}] [expr {$sx0 + $depth}] [expr {[$pin yMax] + $track}]]
  } elseif {[$pin yMax] == $sy1} {
    set window [list [expr {[$pin xMin] - $track}] [expr {$sy1 - $depth}] [expr {[$pin xMax] + $track}] $sy1]
  } elseif {[$pin yMin] == $sy0} {
    set window [list [expr {[$pin xMin] - $track}] $sy0 [expr {[$pin xMax] + $track}] [expr {$sy0 + $depth}]]
  } else {
    puts "FAIL u_synth/[[$iterm getMTerm] getName] is on no edge of the macro"
    incr failures
    continue
  }
  dict lappend windows [[$iterm getNet] getName] $window
}
puts "     [dict size $windows] nets on the signal pins of u_synth, access windows [microns $depth] um deep, track [microns $track] um"

# signal routing over the synthesizer
set routed 0
set access_shapes 0
set crossings {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set unrouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr routed
  set name [$net getName]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![overlaps $box $synth_box]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      lassign $synth_box sx0 sy0 sx1 sy1
      set part [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
      set allowed 0
      if {[dict exists $windows $name]} {
        foreach window [dict get $windows $name] {
          if {[inside $part $window]} {
            set allowed 1
          }
        }
      }
      if {$allowed} {
        incr access_shapes
        continue
      }
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
        lappend crossings "$name via $via [box_text $box]"
      } else {
        lappend crossings "$name [[$shape getTechLayer] getName] [box_text $box]"
      }
    }
  }
}
if {$routed == 0} {
  puts "FAIL signal routing   the database has no signal routing, nothing to judge"
  incr failures
} else {
  if {[llength $unrouted]} {
    puts "FAIL routing          [llength $unrouted] connected signal nets have no wires, for example [lrange $unrouted 0 2]"
    incr failures
  }
  report "signal routing" $crossings "signal wires and vias over u_synth outside its pin access windows ($routed routed nets, $access_shapes shapes in the windows)"
}

puts [expr {$failures ? "KEEPOUT FAIL" : "KEEPOUT PASS"}]
exit [expr {$failures ? 1 : 0}]
