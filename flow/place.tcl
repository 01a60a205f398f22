source flow/common.tcl

load_stage global_place
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set buffered [buffer_input_ports port_buffer]
puts "place: [llength $buffered] input ports buffered: $buffered"

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_stage place
sta::redirect_file_begin $reports/place_cells.txt
report_cell_usage
sta::redirect_file_end
save_stage place
