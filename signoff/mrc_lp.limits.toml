kind = "block"
kit = "asap7"
# ceiling for the size check: twice the specification's estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5, fakeram_256x64 = 2.5, fakeram7_2048x39 = 4.0, freq_synth = 6.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_bits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# outline at the specification's 52% starting utilization, fixed at RTL freeze (37,110 um2 at LAGS = 96)
[[goal]]
figure = "die_area_um2"
max = 37200
