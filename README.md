# Dibrugarh-MRC

The multi-reader LLR combiner of a two-dimensional magnetic recording disk SoC. Three read heads fly over
one track; the block aligns their soft outputs, corrects each head's LLRs through lookup tables, weights
and sums them into one stream of 32-bit LLR words for the LDPC decoder, and recalibrates the tables and
weights online from the decoder's corrected bits. It is one hardened block in ASAP7 at 1.1 GHz (909 ps),
with 22 SRAM macros and the frequency synthesizer `freq_synth` as a black box, and the SoC holds two copies.

The design is described in doc/specification.rst (the specification, with clocking), doc/interface.rst
(ports, registers, packets, resets), doc/floorplan.rst, doc/verification.rst and doc/design_review.rst.

## Status

Not signed off. The figures below are estimates from the trial flow.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| bench throughput | 4 bits per cycle | pending | |
| latency, pin to pin | at most 10 cycles | pending | |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff run signoff/mrc.toml` counts as signed off.

## Test

The test command, which CI runs from `.ci/run`:

    make ci

## Build

    make synth floorplan pdn place      # trial flow through placement, checkpoints in build/mrc/
