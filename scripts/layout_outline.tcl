foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]

proc corners {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

puts $handle "database $::env(CHECK_DB)"
puts $handle "design [$block getName]"
set die [$block getDieArea]
puts $handle "die [corners $die]"
puts $handle "core [corners [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  puts $handle "keepout [corners [$blockage getBBox]]"
}
foreach row [$block getRows] {
  puts $handle "row [corners [$row getBBox]]"
}

# macros with the extent of their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {![llength $pins]} {
      set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $pins x0 y0 x1 y1
    set pins [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set pins [format "%.3f %.3f %.3f %.3f" {*}[lmap value $pins {expr {$value / double($dbu)}}]]
  puts $handle "macro [$inst getName] [$master getName] [$inst getOrient] [corners [$inst getBBox]] $pins"
}

# block pins by die edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
      puts $handle "pin [$bterm getName] $side [[$box getTechLayer] getName] [corners $box]"
    }
  }
}
close $handle
