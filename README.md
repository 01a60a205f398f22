# Dibrugarh-MRC

The multi-reader LLR combiner of a two-dimensional magnetic recording disk SoC. Three read heads fly over
one track. The block aligns their soft outputs, corrects each head's LLRs through lookup tables, weights
and sums them into one stream of 32-bit LLR words for the LDPC decoder, and recalibrates the tables and
weights online from the decoder's corrected bits. It is one hardened block in ASAP7 at 1.1 GHz (909 ps),
with 22 SRAM macros and the frequency synthesizer `freq_synth` as a black box, and the SoC holds two copies.

![routed layout, M3 to M7](runs/third-pass.png)

The design is described in doc/specification.rst (the specification, with clocking), doc/interface.rst
(ports, registers, packets and resets), doc/floorplan.rst, doc/verification.rst and doc/design_review.rst.

## Status

The block is **signed off**: `signoff run signoff/mrc.toml` ended in SIGNOFF PASS on the layout of run
third-pass (runs/third-pass.rst), with an empty pending list. That layout was built by one `make signoff`
from a clean clone of commit b9871e6, whose flow is that of this commit, in 125 minutes; its own sign-off
step still read the pending rows of the second pass, which then met nothing, so the command was run again
whole, in both modes and with `--record`, on the same build (run third-pass-signoff). The figures below
come from those two runs.

The RTL is frozen at commit a05b9f9, the last commit that changed rtl/. Later RTL changes need a reason from
a report, a review row or a failing test.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 4 bits per cycle | 4.000 | signoff bench, test=workload |
| latency, pin to pin, less the alignment offset | at most 10 cycles | 8 in every run | signoff bench |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.3% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | pass; 10 and 18 survive, 12 and 14 set aside by rule | signoff mutants |
| cells at synthesis | about 50,000 | 45,809 at LAGS = 96 (the largest allowed) | signoff size |
| setup at SS, routed and extracted | 909 ps | WNS +17.1 ps | signoff slack |
| hold, every mode and corner | 0 | +0.1 ps (scan_in[4] in shift at FF) | signoff slack |
| clock slew | 60 ps at TT | 26.8 ps | signoff clocks |
| port buffers | every input | pass | signoff electrical |
| outline area (goal) | at most 37,200 um2 | 37,110.3 um2 (204.2 x 181.7 um) | signoff goals, run third-pass-signoff |
| outline aspect | at most 1.25 | 1.12 (204.2 x 181.7 um) | signoff placement |
| utilization | 52% at the first synthesis | 51.9% at synthesis, 54.4% routed | check-cells |
| SLVT share | at most 35% | 19.6% | check-cells |
| synthesizer keep-out | 5 um, no cells, grid or foreign signal wires | clean | check-keepout |
| chan_clk latency match | within 25 ps, SS and FF | -16.4 ps at SS, -1.2 ps at FF | check-clock-pin |
| static IR drop | 2% per rail | 1.20% VDD, 1.55% VSS | signoff ir |
| routing, DRC, LVS | clean | 0 router markers, DRC and traced LVS pass | signoff routing, drc, lvs |
| power at TT | figure | 185.2 mW | signoff power |
| scan shift through every chain | all 8 chains | pass on the final netlist | check-scan |
| no unknown control output after reset | none | pass, 457 cycles after release | check-four-state |

Closed: the specification and review tables, the RTL (frozen), the testbench, the synthesizer's views,
constraints in both modes, the flow from synthesis to GDS, the hand-off views (Liberty and SPEF per corner,
SDC, LEF, netlist, GDS), the project's own checks on the routed design, `make signoff` from a clean
checkout, and the whole sign-off. Open or thin: hold passes by 0.1 ps on a scan input in shift and by
1.2 ps at an SRAM data pin at FF, and the SRAM figures rest on typical views. The ECO stage (flow/eco.tcl,
`make eco`) routes only the nets it touches, but no routed run of its current form exists, so it is not in
the flow's chain. Lock is not applicable in a clean clone, which has no copy of the locked limits beside it;
it passes in the project's checkout. Mutants 10 and 18 survive, as doc/verification.rst (Mutants) explains.
The cell count is 8% short of the estimate of 50,000 with every unit at full size, and the specification's
locked size of 100,000 cells is twice the estimate. The block's Liberty models relate every arc to the
`chan_clk` output, because the block's clock starts inside it at the synthesizer; OpenSTA reads such arcs
with a warning, and other tools may not.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff run signoff/mrc.toml` counts as signed off.

## Test

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants`, the synthesizer views
check, the flow through global placement with its constraint and floorplan checks (`make ci-flow`), and
`signoff run --early` on the placed database. It takes about 25 minutes. Routing and the whole sign-off
take about three hours and are not part of CI.

## Build

    make place          # synthesis, floorplan, power grid and placement, checkpoints in build/mrc/
    make finish         # clock tree, routing, fill and GDS (make eco runs the ECO stage on its own)
    make views          # Liberty and SPEF per corner, SDC, LEF and netlist in build/mrc/views/
    make signoff        # the above, the sign-off command in both modes, then every own check
    make gds-picture    # layout picture of the GDS

`make signoff` writes the command's report to build/signoff/mrc/ and the own checks' logs to
build/mrc/logs/, and fails if any of them failed. The own checks are `check-views` (the synthesizer's LEF,
Liberty and model agree), `check-final-floorplan`, `check-keepout` (no cell, grid wire or foreign signal
wire in the synthesizer's keep-out), `check-clock-pin` (`chan_clk` against the mean register insertion,
SS and FF in sessions of their own), `check-cells` (SLVT share and utilization), `check-scan` (a shift
through every chain of the final netlist) and `check-four-state`.

`LAGS` is taken from the RTL's default; `make LAGS=64 BUILD_DIR=build/lags64` builds another size in a
folder of its own. A stage reruns when the content of its inputs changes.
