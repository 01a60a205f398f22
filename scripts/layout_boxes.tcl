# boxes of a database for its picture: die, keep-out, cells, macros, pins and the M9 straps, in um
set database $::env(CHECK_DB)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]

proc emit {kind box} {
  puts $::handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

emit die [$block getDieArea]
foreach blockage [$block getBlockages] {
  emit keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    emit flop [$inst getBBox]
  } elseif {![string match TAPCELL* [$master getName]]} {
    emit cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        emit pin $box
      }
    }
  }
}
foreach net {VDD VSS VDDA VSSA} {
  set net [$block findNet $net]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        emit strap $shape
      }
    }
  }
}
close $handle
