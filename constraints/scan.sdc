# scan ports against the shift clock, read by the shift mode and by the flow
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set shift_edge [at_mean_arrival scan_clk]
set_input_delay {*}$shift_edge -max 4000 $scan_inputs
set_input_delay {*}$shift_edge -min 0 $scan_inputs
set_output_delay {*}$shift_edge -max 4000 $scan_outputs
set_output_delay {*}$shift_edge -min 0 $scan_outputs
