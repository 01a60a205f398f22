source flow/common.tcl

set ::clock_tree_built 1

# slow corner for setup, fast corner for hold
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_FF)] {
  read_liberty -corner ff $lib
}
read_db $build/cts.odb
set_parasitic_estimates
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# global route, which stops on any overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair against the global routes; the cells that it adds or moves are routed again incrementally, and the
# trimmed chan_clk branch is left as the tree stage built it
foreach inst [$block getInsts] {
  if {[string match chan_clk_branch_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -setup_margin $::env(SETUP_SLACK_MARGIN_PS)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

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
