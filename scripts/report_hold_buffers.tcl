source flow/common.tcl

proc stop {text} {
  puts "FAIL $text"
  puts "HOLD_BUFFERS FAIL"
  exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/final.odb"}]
set table [expr {[info exists ::env(POWER_TABLE)] ? $::env(POWER_TABLE) : ""}]
foreach path [list $database $table] {
  if {$path eq "" || ![file exists $path]} {
    stop "missing '$path'"
  }
}

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
puts "report_hold_buffers: $database, power from $table"

# cells as the sign-off counts them: no macros, taps, fill or decap
set physical [concat $::env(TAP_CELL) $::env(FILL_CELLS)]
set cells 0
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  # repair_timing -hold names its buffers hold<n>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}
if {!$cells} {
  stop "no cells in $database"
}
if {![llength $holds]} {
  stop "no hold buffer in $database"
}

proc is_buffer {inst} {
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"}]
}

# the pins and ports at the end of a chain of buffers
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set loads [concat $loads [chain_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

proc chain_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list port [lindex $ports 0]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A scan link ends on scan inputs (SI) or scan_out alone and starts at a flop output or a scan_in port. A
# buffer ahead of a fork that feeds both a scan input and logic is counted as shared.
set kinds [dict create scan {} functional {} shared {}]
foreach inst $holds {
  set scan 0
  set other 0
  foreach load [chain_loads [[$inst findITerm Y] getNet]] {
    lassign $load name pin
    if {$pin eq "SI" || ($name eq "port" && [string match scan_out* $pin])} {
      incr scan
    } else {
      incr other
    }
  }
  lassign [chain_source [[$inst findITerm A] getNet]] name pin
  set scan_source [expr {($name eq "port" && [string match scan_in* $pin]) || $pin in {Q QN}}]
  if {$scan && !$other && $scan_source} {
    dict lappend kinds scan $inst
  } elseif {$scan} {
    dict lappend kinds shared $inst
  } else {
    dict lappend kinds functional $inst
  }
}

# power table of the sign-off run, at TT
set handle [open $table]
set header [split [gets $handle] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
  close $handle
  stop "$table has no instance, cell and total_w columns"
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]
set total 0.0
set cell_power 0.0
set power [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields $total_column]
  set total [expr {$total + $watts}]
  if {[lindex $fields $cell_column] ni $macros} {
    set cell_power [expr {$cell_power + $watts}]
  }
  set name [lindex $fields $name_column]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict set power $name $watts
  }
}
close $handle
if {$total <= 0} {
  stop "$table gives no power"
}
foreach inst $holds {
  if {![dict exists $power [$inst getName]]} {
    stop "$table has no row for [$inst getName], so it is of another layout"
  }
}
if {[dict size $power] != [llength $holds]} {
  stop "$table has [dict size $power] hold buffers, $database [llength $holds]"
}

puts [format "cells: %d, %.1f um2; power %.3f mW in the table, %.3f mW of it in cells" $cells $cell_area \
  [expr {$total * 1e3}] [expr {$cell_power * 1e3}]]
puts [format "%-11s %6s %7s %9s %7s %9s %7s %7s" kind buffers "% cells" "area um2" "% area" "power mW" "% total" "% cells"]
foreach kind {scan functional shared all} {
  set members [expr {$kind eq "all" ? $holds : [dict get $kinds $kind]}]
  set area 0.0
  set watts 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    set watts [expr {$watts + [dict get $power [$inst getName]]}]
  }
  puts [format "%-11s %6d %7.2f %9.1f %7.2f %9.3f %7.2f %7.2f" $kind [llength $members] \
    [expr {100.0 * [llength $members] / $cells}] $area [expr {100 * $area / $cell_area}] [expr {$watts * 1e3}] \
    [expr {100 * $watts / $total}] [expr {100 * $watts / $cell_power}]]
}
set sizes [dict create]
foreach inst $holds {
  dict incr sizes [[$inst getMaster] getName]
}
puts "masters: [join [lmap {master count} $sizes {format "%d %s" $count $master}] {, }]"

# a level's target for the count, when one is given, fails the report when missed
if {[info exists ::env(HOLD_BUFFER_TARGET)] && $::env(HOLD_BUFFER_TARGET) ne ""} {
  set target $::env(HOLD_BUFFER_TARGET)
  if {[llength $holds] > $target} {
    puts "target: [llength $holds] hold buffers, at most $target, missed"
    puts "HOLD_BUFFERS FAIL"
    exit 1
  }
  puts "target: [llength $holds] hold buffers, at most $target, met"
}

puts "HOLD_BUFFERS DONE"
exit 0
