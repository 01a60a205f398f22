# shared by both modes, read after the clocks and case analysis

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the kit's SRAMs have a typical view only
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# rst_n is asserted asynchronously and released through the reset synchronizer, so its paths are bounded
# to one clock period and have no hold requirement.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The synthesizer's lock flag is asynchronous and enters a two-stage synchronizer, so its path is bounded
# to one clock period and has no hold requirement.
set_max_delay 909 -ignore_clock_latency -through [get_pins u_synth/lock]
set_false_path -hold -through [get_pins u_synth/lock]
