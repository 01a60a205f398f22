source flow/common.tcl

# Release 1.0's synthesis sized the outline at the specification's start utilization, and the level keeps
# that outline. Before the floorplan, this step gives the utilization at which the level's own netlist yields
# the same core. After it, the start area stored for the checks is release 1.0's, and the level's own is kept
# beside it.
proc netlist_area {path} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s+\($} $line -> master_name name] && $master_name ne "module"} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "outline: no master $master_name for $name in $path"
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cells
    }
  }
  close $handle
  if {$cells == 0} {
    error "outline: no instances in $path"
  }
  puts [format "outline: %s, %d instances, %.3f um2" $path $cells $area]
  return $area
}

if {$::env(LP_OUTLINE_STEP) eq "utilization"} {
  read_libraries
  set start_area [netlist_area $::env(LP_OUTLINE_NETLIST)]
  set own_area [netlist_area $build/synth.v]
  set utilization [expr {$::env(CORE_UTILIZATION) * $own_area / $start_area}]
  puts [format "outline: utilization %.6f for the level's netlist" $utilization]
  set handle [open $build/outline_utilization.txt w]
  puts $handle [format %.9f $utilization]
  close $handle
} else {
  read_db $build/floorplan.odb
  set block [ord::get_db_block]
  set start_area [netlist_area $::env(LP_OUTLINE_NETLIST)]
  set property [odb::dbDoubleProperty_find $block synthesis_instance_area]
  odb::dbDoubleProperty_create $block level_synthesis_instance_area [$property getValue]
  $property setValue $start_area
  write_db $build/floorplan.odb
}
