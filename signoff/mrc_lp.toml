include = ["signoff/mrc_lp.limits.toml", "signoff/patched.toml"]
design = "eco/design.json"
patience = 4

[vars]
build = "build/mrc_lp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# a drop-in replacement for release 1.1: a top swaps the views of one release for the other's
[frozen]
start = "build/mrc_eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the release 1.1 RTL, with placement and clock tree free"

# release 1.2 targets, derived in the Floorplan document's section on release 1.2
[[goal]]
figure = "power_mw"
max = 182.5

[[goal]]
figure = "clock_power_mw"
max = 5.5

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
