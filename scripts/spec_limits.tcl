# synthesizer keep-out (Floorplan, Regions)
set spec_keepout_um 5

# outline (Floorplan, Outline)
set spec_max_aspect 1.25
set spec_utilization 0.52

# The die is rounded up to whole rows (0.27 um) and sites (0.054 um) after the core is sized at 52%, which
# lowers the start by at most 0.52 x (0.27 / 180.46 + 0.054 / 191.13) = 0.093 points on the least core that
# the west stack and the south band allow. The start must therefore lie from 51.9% to 52.0%.
set spec_utilization_least 0.519

# chan_clk latency against the mean register insertion (Specification, Clocks and resets)
set spec_chan_clk_tolerance_ps 25
set spec_chan_clk_corners {ss ff}

# The flow builds from its own settings, so a setting that differs from the specification's figure is
# reported apart from the measurement. An empty result means that they agree.
proc setting_against_spec {variable figure} {
  if {![info exists ::env($variable)]} {
    return "$variable is not set, the specification's figure is $figure"
  }
  set value $::env($variable)
  if {![string is double -strict $value] || abs($value - $figure) > 1e-9} {
    return "$variable is $value in the flow's settings, the specification's figure is $figure"
  }
  return ""
}
