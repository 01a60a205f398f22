name,figure,value
mrc,bench_bits_per_cycle,4
mrc,bench_latency_cycles,8
mrc,cell_area_um2,6490.2
mrc,core_area_um2,36694.6
mrc,die_area_um2,37110.3
mrc,excepted_endpoints,60
mrc,exceptions,7
mrc,hold_slack_ns,0.000109
mrc,max_delays_ns,0.909
mrc,period_ns,40
mrc,power_mw,185.229
mrc,setup_slack_ns,0.017078
mrc,synth_cells,45809
mrc,timed_endpoints,35786
mrc,wire_length_um,250593
mrc_eco1,bench_bits_per_cycle,4
mrc_eco1,bench_latency_cycles,8
mrc_eco1,cell_area_um2,6549.9
mrc_eco1,core_area_um2,36694.6
mrc_eco1,die_area_um2,37110.3
mrc_eco1,excepted_endpoints,132
mrc_eco1,exceptions,7
mrc_eco1,hold_slack_ns,0.007936
mrc_eco1,max_delays_ns,0.909
mrc_eco1,period_ns,40
mrc_eco1,power_mw,185.316
mrc_eco1,setup_slack_ns,0.017188
mrc_eco1,synth_cells,44997
mrc_eco1,timed_endpoints,35863
mrc_eco1,wire_length_um,256930
