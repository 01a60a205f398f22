include = ["signoff/mrc_eco1.limits.toml", "signoff/mrc_eco1.frozen.toml", "signoff/patched.toml"]
design = "eco/design.json"
patience = 4

[vars]
build = "build/mrc_eco1"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# release 1.1 targets: the ECO keeps every start cell in place and restores the margins of release 1.0
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

