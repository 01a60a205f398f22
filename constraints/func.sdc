# block clock, from the synthesizer's output pin
create_clock -name clk -period 909 [get_pins u_synth/clk_out]

# reference clock, reaching the synthesizer only
create_clock -name ref_clk -period 40000 [get_ports ref_clk]

# forwarded clock on the west pin, taken from the clock mux output
create_generated_clock -name chan_clk -source [get_pins u_clock_mux.u_mux/Y] -master_clock clk -divide_by 1 \
  [get_ports chan_clk]

if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]

  # The flow leaves scan_mode and scan_en free, so that the chains get their hold repair in the same session.
  # The two clocks then meet only behind the clock mux, where one of them runs at a time.
  set_clock_groups -physically_exclusive -group {clk chan_clk} -group scan_clk
} else {
  # functional mode: the mux passes the synthesizer's clock
  set_case_analysis 0 [get_ports scan_mode]

  # functional mode: no scan shift, so the flops load their functional data
  set_case_analysis 0 [get_ports scan_en]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/common.sdc

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# detector stream
set detector_inputs [get_ports {det_data[*] det_valid det_cfg}]
set_input_delay {*}$outside -max 590 $detector_inputs
set_input_delay {*}$outside -min 0 $detector_inputs

# decision return
set decision_inputs [get_ports {dec_bits[*] dec_valid dec_good}]
set_input_delay {*}$outside -max 365 $decision_inputs
set_input_delay {*}$outside -min 0 $decision_inputs

# forwarded clock: its latency is matched to the mean register insertion, and this delay only gives the
# port a check of its own
set_output_delay {*}$outside 0 [get_ports chan_clk]

# LLR output
set llr_outputs [get_ports {llr_data[*] llr_valid llr_resp llr_tag[*]}]
set_output_delay {*}$outside -max 410 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  source constraints/scan.sdc
} else {
  # scan ports: quiet while scan_en is low, given a budget like the other ports so that their endpoints keep a check
  set scan_inputs [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -max 400 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set scan_outputs [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -max 400 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
