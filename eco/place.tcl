source flow/common.tcl
source eco/session.tcl

read_libraries
read_db $build/patched.odb
set block [ord::get_db_block]

set new_cells {}
set clock_peers [dict create]
set handle [open $build/eco_cells.txt]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    register - added {
      lappend new_cells [lindex $line 1]
    }
    clock {
      dict set clock_peers [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $handle

# Each new cell starts at the mean of the placed pins that it connects to, taken again until every cell has a
# place, and a tap buffer at the driver of the net that it taps; the legalizer then moves each to the nearest
# free site.
proc pin_neighbours {inst} {
  set points {}
  if {[string match eco1_tap_* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
      return [list [[$driver getInst] getLocation]]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lappend points [$peer getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}
set unplaced [lmap name $new_cells {$block findInst $name}]
for {set round 0} {[llength $unplaced] && $round < 20} {incr round} {
  set waiting {}
  set placed {}
  foreach inst $unplaced {
    set points [pin_neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend placed $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }
  foreach {inst x y} $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# only the new cells move
set is_new [dict create]
foreach name $new_cells {
  dict set is_new $name 1
}
proc is_kept {name} {
  return [expr {![dict exists $::is_new $name]}]
}
legalize_with_locked is_kept

# New registers hang on the leaf of the nearest register on the same clock net of the patched netlist, at
# most four on one leaf, so that no leaf's slew and delay move far from the tree's.
set leaf_loads [dict create]
dict for {name peers} $clock_peers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach peer $peers {
    set other [$block findInst $peer]
    if {$other eq "NULL" || ([dict exists $leaf_loads [[$other findITerm CLK] getNet]]
        && [dict get $leaf_loads [[$other findITerm CLK] getNet]] >= 4)} {
      continue
    }
    lassign [$other getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of $name's clock is in the database"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_loads $leaf
  puts "eco: $name on [$leaf getName], beside [$best getName] ([expr {$best_distance / 1000.0}] um)"
}
# A new scan flop goes into one of the shortest chains, so that the chains stay within one flop of each other,
# just ahead of the scan flop of that chain nearest to it on its clock leaf, or else nearest anywhere: it takes
# that flop's scan input and feeds it from its own output, as the chains' links do. Chains are traced from
# each scan_in through the links' buffers and inverters.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  dict set chain_length $chain 0
  while {[llength [set loads [scan_loads $net]]] == 1} {
    set flop [lindex $loads 0]
    if {[dict exists $chain_of [$flop getName]]} {
      error "eco: scan chain $chain meets [$flop getName] twice"
    }
    dict set chain_of [$flop getName] $chain
    dict incr chain_length $chain
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $loads] > 1} {
    error "eco: scan chain $chain forks"
  }
}
puts "eco: scan chain lengths [dict values $chain_length]"

foreach name $new_cells {
  set inst [$block findInst $name]
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  lassign [$inst getLocation] x y
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {![dict exists $chain_of $other_name] || [dict get $chain_length [dict get $chain_of $other_name]] != $shortest} {
      continue
    }
    lassign [$other getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set on_leaf [expr {[[$other findITerm CLK] getNet] eq $leaf}]
    if {$best eq "" || $on_leaf > $best_on_leaf || ($on_leaf == $best_on_leaf && $distance < $best_distance)} {
      set best $other
      set best_distance $distance
      set best_on_leaf $on_leaf
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop to link $name ahead of"
  }
  set chain [dict get $chain_of [$best getName]]
  set link [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  $scan_in connect $link
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chain_of $name $chain
  dict incr chain_length $chain
  puts "eco: $name linked into scan chain $chain ahead of [$best getName] ([expr {$best_distance / 1000.0}] um,\
    [expr {$best_on_leaf ? "same" : "another"} ] clock leaf), from [$link getName]"
}
global_connect

write_db $build/placed.odb
