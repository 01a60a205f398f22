source flow/common.tcl

proc stop {text} {
  puts "FAIL $text"
  puts "CELLS FAIL"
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
puts "check_cells: $database"

# threshold flavours of the standard cells, without fill, decap and tap cells
set flavours {SL SLVT R RVT L LVT}
set counts [dict create SLVT 0 RVT 0 LVT 0]
set physical 0
set unknown {}
set instance_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set instance_area [expr {$instance_area + $area}]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    incr physical
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^TAPCELL} [$master getName]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] || ![dict exists $flavours $tag]} {
    lappend unknown [$inst getName]:[$master getName]
    continue
  }
  dict incr counts [dict get $flavours $tag]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] cells of no known flavour: [lrange $unknown 0 4]"
  incr failures
}
if {$cells == 0} {
  stop "no standard cells"
}
puts [format "     %d standard cells, %d fill, decap and tap cells left out" $cells $physical]
foreach flavour {RVT LVT} {
  puts [format "     %-4s %6d cells, %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set ok [expr {$share <= 35.0}]
if {!$ok} {
  incr failures
}
puts [format "%-4s SLVT %6d cells, %5.1f%%, at most 35%%" [expr {$ok ? "ok" : "FAIL"}] [dict get $counts SLVT] $share]

# Utilization is the instance area of cells, taps and macros over the core. Only the outline has a target
# (52% at the first synthesis), so the routed figure is reported without a limit. Fill and decap cells are
# left out, because after the finish stage they would count the whole core.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  stop "no core area"
}
puts [format "     utilization %.1f%% (%.0f of %.0f um2, cells, taps and macros, no limit on the routed design)" \
  [expr {100.0 * ($instance_area - $fill_area) / $core_area}] [expr {$instance_area - $fill_area}] $core_area]
if {$fill_area > 0} {
  puts [format "     with fill and decap cells %.1f%%" [expr {100.0 * $instance_area / $core_area}]]
}
set property [odb::dbDoubleProperty_find $block synthesis_instance_area]
if {$property eq "NULL"} {
  puts "     utilization at synthesis not stored in the database"
} else {
  puts [format "     utilization at synthesis %.1f%% (%.0f um2)" [expr {100.0 * [$property getValue] / $core_area}] \
    [$property getValue]]
}

puts [expr {$failures ? "CELLS FAIL" : "CELLS PASS"}]
exit [expr {$failures ? 1 : 0}]
