source flow/common.tcl

set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# global route, which stops on any overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# antennas
# The kit has neither antenna rules nor a diode cell, so repair runs only where the check finds a violation.
set antenna_violations [check_antennas -report_file $reports/route_antennas_global.txt]
if {$antenna_violations} {
  repair_antennas -iterations 5
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/route_antennas.txt
save_stage route

set handle [open $reports/route.summary w]
puts $handle "route: $violations detailed route violations, $antenna_violations antenna violations at global route"
close $handle
puts "route: $violations detailed route violations"
