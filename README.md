# Dibrugarh-MRC

The multi-reader LLR combiner of a two-dimensional magnetic recording disk SoC. Three read heads fly over
one track. The block aligns their soft outputs, corrects each head's LLRs through lookup tables, weights
and sums them into one stream of 32-bit LLR words for the LDPC decoder, and recalibrates the tables and
weights online from the decoder's corrected bits. It is one hardened block in ASAP7 at 1.1 GHz (909 ps),
with 22 SRAM macros and the frequency synthesizer `freq_synth` as a black box, and the SoC holds two copies.

![placed layout](runs/trial-place.png)

The design is described in doc/specification.rst (the specification, with clocking), doc/interface.rst
(ports, registers, packets and resets), doc/floorplan.rst, doc/verification.rst and doc/design_review.rst.

## Status

The block is **not signed off**. The RTL is complete at full size and passes its testbench under `signoff`,
and the design has been placed. The clock tree and global route have run once, and detailed routing stops at
a pin access fault in the synthesizer's LEF (its signal pins lie under its own M4 obstruction). No GDS and
no whole sign-off run exist yet. The figures come from commits cc0e90b and 284d2f1 (runs/README.rst,
runs/trial-place.rst and runs/trial-cts.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 4 bits per cycle | 4.000 | bench, test=workload |
| latency, pin to pin, less the alignment offset | at most 10 cycles | 8 in every run | bench, all 12 runs |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.3% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff mutants |
| cells at synthesis | about 50,000 | 46,266 at LAGS = 96 (the largest allowed) | trial-place-lags96 |
| setup at SS, placed, ideal clocks | 909 ps | WNS +20.1 ps, TNS 0 | trial-place-lags96 |
| hold | 0 | -6.8 ps, repaired only at the clock tree | trial-place-lags96 |
| outline aspect | at most 1.25 | 1.12 (204.2 x 181.7 um) | trial-place-lags96 |
| starting utilization | 52% | 51.9% at synthesis, 53.5% placed | trial-place-lags96 |
| synthesizer keep-out | 5 um, no cells or grid | clean on the placed database | check-floorplan |
| SLVT share | at most 35% | 25% at synthesis (LAGS = 64) | trial-place-lags64 |
| scan shift through every chain | all 8 chains | pass, chains of 759 and 760 flops | make check-scan on trial-place-lags96 |
| no unknown control output after reset | none | pass, 457 cycles after release | make check-four-state |
| chan_clk latency match | within 25 ps, SS and FF | -5.5 ps at SS, +5.9 ps at FF | trial-cts |
| setup at SS after the tree | 0 | -29.4 ps (skew 261 ps from the gated branch) | trial-cts |
| static IR drop | 2% per rail | not run | |
| routing, DRC, LVS, antennas | clean | not run | |

Closed: the specification and the review table, the full RTL, the reference model and testbench, the
synthesizer's views, the constraints in both modes, and the flow through placement with its checks.
Open: the clock tree's skew and setup, the synthesizer LEF's pin access, detailed routing, fill and GDS,
the hand-off views, the project's
own clock-pin, keep-out and SLVT scripts on the routed design, and the whole sign-off run. Three mutants
survive that no pin-level test can show (doc/verification.rst, Mutants). The cell count is 7.5% short of
the estimate of 50,000 with every unit at full size.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff run signoff/mrc.toml` counts as signed off.

## Test

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with its constraint and floorplan checks (`make ci-flow`), and `signoff run --early` on the
placed database. It takes about 20 minutes.

## Build

    make place          # synthesis, floorplan, power grid and placement, checkpoints in build/mrc/
    make cts route      # clock tree and routing (routing does not finish yet)
    make picture        # layout picture of the placed database

`LAGS` is taken from the RTL's default; `make LAGS=64 BUILD_DIR=build/lags64` builds another size in a
folder of its own. A stage reruns when the content of its inputs changes.
