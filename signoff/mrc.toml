include = "signoff/mrc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mrc/synth.v"
odb = "build/mrc/final.odb"
gds = "build/mrc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode: scan_en is held low, so scan_in reaches no register and scan_out only
# follows the last flop of its chain; they keep a budget of 400 ps against the mean clock arrival
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous assertion and release through mrc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_synth/lock"]
reason = "the synthesizer's lock flag is asynchronous to clk"

[[macro]]
name = "freq_synth"
lef = "views/freq_synth.lef"
lib = { slow = "views/freq_synth_ss.lib", typical = "views/freq_synth_tt.lib", fast = "views/freq_synth_ff.lib" }
model = ["models/freq_synth_pkg.sv", "models/freq_synth.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched into eight chains after the floorplan; the RTL ties scan_out low"
