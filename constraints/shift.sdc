# scan shift clock, which the clock mux passes in place of the synthesizer's
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the synthesizer keeps running from its reference while it is bypassed
create_clock -name ref_clk -period 40000 [get_ports ref_clk]

# forwarded clock on the west pin, taken from the clock mux output
create_generated_clock -name chan_clk -source [get_pins u_clock_mux.u_mux/Y] -master_clock scan_clk -divide_by 1 \
  [get_ports chan_clk]

# shift mode: the mux passes the scan clock, and scan_en stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports scan_mode]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/common.sdc

# every port at 4 ns against the shift clock
source /opt/signoff/sdc.tcl
source constraints/scan.sdc
set other_inputs [get_ports {det_data[*] det_valid det_cfg dec_bits[*] dec_valid dec_good}]
set_input_delay {*}$shift_edge -max 4000 $other_inputs
set_input_delay {*}$shift_edge -min 0 $other_inputs
set other_outputs [get_ports {llr_data[*] llr_valid llr_resp llr_tag[*]}]
set_output_delay {*}$shift_edge -max 4000 $other_outputs
set_output_delay {*}$shift_edge -min 0 $other_outputs

# forwarded clock: this delay only gives the port a check of its own
set_output_delay {*}$shift_edge 0 [get_ports chan_clk]
