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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous assertion and release through mrc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_synth/lock"]
reason = "the synthesizer's lock flag is asynchronous to clk"
