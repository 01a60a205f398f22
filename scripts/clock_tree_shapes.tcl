if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL missing $::env(CHECK_DB)"
  puts "CLOCK_TREE_SHAPES FAIL"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(CLOCK_TREE_SHAPES) w]

proc corners {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc centre {box} {
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# floorplan
puts $handle "die [corners [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $handle "keepout [corners [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "macro [[$inst getMaster] getName] [corners [$inst getBBox]]"
  }
}

# tree from the clock mux output: buffers, inverters and clock gates carry it on, and a cell whose output
# is left open is a dummy load
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  puts "FAIL no clock mux u_clock_mux.u_mux in $::env(CHECK_DB)"
  puts "CLOCK_TREE_SHAPES FAIL"
  exit 1
}
set root [[$mux findITerm Y] getNet]
puts $handle "cell mux [[$mux getMaster] getName] 0 [centre [$mux getBBox]]"
set pending [list [list $root 0]]
set leaf 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net level
  set source [centre [[$net getFirstOutput] getBBox]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set place [centre [$inst getBBox]]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      puts $handle "cell dummy $master $level $place"
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set kind [expr {[string match BUF* $master] ? "buffer" : "inverter"}]
      puts $handle "cell $kind $master [expr {$level + 1}] $place"
      puts $handle "wire $level $source $place"
      lappend pending [list [$output getNet] [expr {$level + 1}]]
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      puts $handle "cell gate $master $level $place"
      puts $handle "wire $level $source $place"
      lappend pending [list [[$inst findITerm GCLK] getNet] $level]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sinks "sram [centre [$iterm getBBox]]"
    } else {
      lappend sinks "register [centre [$iterm getBBox]]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      puts $handle "wire $level $source [centre [$bpin getBBox]]"
      puts $handle "port [$bterm getName] [centre [$bpin getBBox]]"
    }
  }

  # the registers and SRAM pins of one net form a leaf cluster
  if {[llength $sinks]} {
    incr leaf
    puts $handle "leaf $leaf $level $source"
    foreach sink $sinks {
      puts $handle "$sink $leaf"
    }
  }
}
close $handle
puts "clock tree from [$root getName] in $::env(CLOCK_TREE_SHAPES)"
puts "CLOCK_TREE_SHAPES DONE"
