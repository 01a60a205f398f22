source flow/common.tcl
source scripts/spec_limits.tcl

set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/place.odb"}]
if {![file exists $database]} {
  puts "check_floorplan: FAIL no database $database"
  exit 1
}
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc result {name ok text} {
  incr ::checks
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $text]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
puts "check_floorplan: $database, die [format %.3f $width] x [format %.3f $height] um"

# flow settings
foreach {variable figure} [list KEEPOUT_UM $spec_keepout_um MAX_ASPECT $spec_max_aspect CORE_UTILIZATION $spec_utilization] {
  set mismatch [setting_against_spec $variable $figure]
  result "setting $variable" [expr {$mismatch eq ""}] [expr {$mismatch eq "" ? "$figure, the specification's figure" : $mismatch}]
}

# outline and utilization
set aspect [expr {max($width / $height, $height / $width)}]
result aspect [expr {$aspect <= $spec_max_aspect}] [format "%.3f, at most %s" $aspect $spec_max_aspect]
set property [odb::dbDoubleProperty_find $block synthesis_instance_area]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$property eq "NULL"} {
  result utilization 0 "the floorplan stored no synthesized area"
} else {
  set start [expr {100.0 * [$property getValue] / $core_area}]
  set least [expr {100.0 * $spec_utilization_least}]
  set most [expr {100.0 * $spec_utilization}]
  result utilization [expr {$start >= $least - 1e-6 && $start <= $most + 1e-6}] \
    [format "%.2f%% at synthesis (%.0f um2 over %.0f um2 of core), from %.1f%% to %.1f%%" $start \
      [$property getValue] $core_area $least $most]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "     now %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $placed_area / $core_area}]]

# synthesizer and its keep-out
set synth [$block findInst u_synth]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0 && ![$blockage isSoft]} {
    set keepout $box
  }
}
if {$synth eq "NULL" || $keepout eq ""} {
  result keep-out 0 "no u_synth or no hard blockage at the die corner"
} else {
  set box [$synth getBBox]
  set margin $spec_keepout_um
  set pitch 0.048
  set inside [expr {[microns [$box xMin]] >= $margin - $pitch && [microns [$box yMin]] >= $margin - $pitch && \
    [microns [$keepout xMax]] - [microns [$box xMax]] >= $margin - 1e-3 && \
    [microns [$keepout xMax]] - [microns [$box xMax]] < $margin + $pitch && \
    [microns [$keepout yMax]] - [microns [$box yMax]] >= $margin - 1e-3 && \
    [microns [$keepout yMax]] - [microns [$box yMax]] < $margin + $pitch}]
  result synthesizer $inside [format "u_synth at %.3f %.3f %s, keep-out to %.3f %.3f" [microns [$box xMin]] \
    [microns [$box yMin]] [$synth getOrient] [microns [$keepout xMax]] [microns [$keepout yMax]]]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $synth && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  result "keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      incr rows
    }
  }
  result "keep-out rows" [expr {$rows == 0}] "$rows rows inside"
  set wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getName] in {VDDA VSSA}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $keepout]} {
          incr wires
        }
      }
    }
  }
  result "keep-out grid" [expr {$wires == 0}] "$wires digital grid shapes inside"
}

# pins by side
set sides {west {det_* chan_clk} east {llr_* dec_*} south {ref_clk rst_n scan_*}}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  set wanted ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $candidate
      }
    }
  }
  incr pins
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name:$side"
  }
  if {$name eq "ref_clk" && $keepout ne "" && [microns [$box xMin]] > [microns [$keepout xMax]] + $spec_keepout_um} {
    lappend misplaced "ref_clk:far from the synthesizer"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "$pins signal ports, misplaced: [lrange $misplaced 0 5]"

# macros: orientation, place, spacing
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ne $synth} {
    lappend macros $inst
  }
}
set expected {fakeregfile_128x64 3 fakeregfile_64x64 12 fakeram_256x64 6 fakeram7_2048x39 1}
set found {}
set turned {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend turned "[$inst getName]:$orient:[$inst getPlacementStatus]"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && $orient ne "MY"} {
    lappend turned "[$inst getName]:pins not east"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && $orient ne "R0"} {
    lappend turned "[$inst getName]:pins not west"
  }
}
set counts_ok 1
foreach {master count} $expected {
  if {![dict exists $found $master] || [dict get $found $master] != $count} {
    set counts_ok 0
  }
}
result "macro count" $counts_ok "found $found"
result orientation [expr {[llength $turned] == 0}] "[llength $macros] SRAMs in R0 or MY, fixed; wrong: [lrange $turned 0 4]"

# pins lie on the west edge in R0 and the east edge in MY
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
}
# Macro origins go on the M4 pitch and tables stack 32 nm apart, so a gap under 0.1 um counts as flush.
set channel $::env(MACRO_CHANNEL_UM)
set flush 0.1
set spacing {}
foreach a $macros {
  set box_a [$a getBBox]
  foreach gap [list [expr {[$box_a xMin] - [$core xMin]}] [expr {[$box_a yMin] - [$core yMin]}] \
      [expr {[$core xMax] - [$box_a xMax]}] [expr {[$core yMax] - [$box_a yMax]}]] {
    set gap [microns $gap]
    if {$gap >= $flush && $gap < $channel - 1e-3} {
      lappend spacing "[$a getName]:[format %.2f $gap] from the core edge"
    }
  }
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set box_b [$b getBBox]
    if {[overlaps $box_a $box_b]} {
      lappend spacing "[$a getName]:overlaps [$b getName]"
      continue
    }
    # b east of a, facing it over some height
    set y_overlap [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$y_overlap > 0 && [$box_b xMin] >= [$box_a xMax]} {
      set gap [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
      set pins_facing [expr {[pin_edge $a] eq "east" || [pin_edge $b] eq "west"}]
      if {($gap < $flush && $pins_facing) || ($gap >= $flush && $gap < $channel - 1e-3)} {
        lappend spacing "[$a getName]|[$b getName]:[format %.2f $gap]"
      }
    }
    set x_overlap [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    if {$x_overlap > 0 && [$box_b yMin] >= [$box_a yMax]} {
      set gap [microns [expr {[$box_b yMin] - [$box_a yMax]}]]
      if {$gap >= $flush && $gap < $channel - 1e-3} {
        lappend spacing "[$a getName]|[$b getName]:[format %.2f $gap]"
      }
    }
  }
}
result "macro spacing" [expr {[llength $spacing] == 0}] "abutted on pinless sides or at least $channel um apart; wrong: [lrange $spacing 0 3]"

# routing layers: the macros block M1 to M4, so signals cross them on M5 to M7 only
set layer_problems {}
set tech [[ord::get_db] getTech]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {[$max_layer getRoutingLevel] != 7 || [$block getMaxRoutingLayer] > 7} {
  lappend layer_problems "signal layers up to $::env(MAX_ROUTING_LAYER), block [$block getMaxRoutingLayer]"
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  set master [[ord::get_db] findMaster $master]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    # a strip along the pin edges may stay open for pin access
    if {[$obstruction getDX] >= [$master getWidth] - 0.25 * $::dbu && [$obstruction getDY] == [$master getHeight]} {
      lappend blocked $layer
    }
  }
  foreach layer {M1 M2 M3 M4} {
    if {$layer ni $blocked} {
      lappend layer_problems "[$master getName] open on $layer"
    }
  }
  foreach layer {M5 M6 M7} {
    if {$layer in $blocked} {
      lappend layer_problems "[$master getName] closed on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        lappend layer_problems "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          lappend layer_problems "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
result "routing layers" [expr {[llength $layer_problems] == 0}] "signals M2 to M7, M8 and M9 supply only; wrong: [lrange $layer_problems 0 3]"

# supplies
set open_pins {}
set synth_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[$net getName] in {VDDA VSSA} && $inst ne $synth} {
      lappend open_pins "[$inst getName] on [$net getName]"
    }
  }
}
if {$synth ne "NULL"} {
  foreach pin {VDDA VSSA} {
    set iterm [$synth findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      lappend open_pins u_synth/$pin
    }
  }
}
result supplies [expr {[llength $open_pins] == 0}] "every supply pin on its net, VDDA and VSSA on u_synth alone; wrong: [lrange $open_pins 0 4]"

# scan chains, traced from each scan_in through buffers and inverters
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [next_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_problems "chain $chain forks"
      break
    }
    set last [lindex $loads 0]
    if {![dict exists $scan_flops [$last getName]] || [dict get $scan_flops [$last getName]]} {
      lappend chain_problems "chain $chain meets [$last getName] twice"
      break
    }
    dict set scan_flops [$last getName] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_problems "chain $chain ends on a synchronizer first stage"
  }
}
set missing [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
if {$missing} {
  lappend chain_problems "$missing scan flops in no chain"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![string match *stage1* [$inst getName]]} {
    lappend chain_problems "[$inst getName] not swapped"
  }
}
set balanced [expr {[llength $lengths] == $::env(SCAN_CHAINS) && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result "scan chains" [expr {$balanced && [llength $chain_problems] == 0}] "lengths $lengths; wrong: [lrange $chain_problems 0 3]"

puts "check_floorplan: $checks checks, [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
