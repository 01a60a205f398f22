source flow/common.tcl

load_stage pdn
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl
global_connect

# legal, so that the checks and an early sign-off can read this database
detailed_placement

estimate_parasitics -placement
report_stage global_place
save_stage global_place
