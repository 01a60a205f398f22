Release 1.1.1 from a clean clone
================================

Run ``release-1.1.1`` was one ``make -j3 signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` in a
fresh clone of commit ac65739 beside the locked limits, with an empty build folder. It built release 1.0
through the flow, the ECO of release 1.1.1 on release 1.0's routed database, the views of both, and judged
both levels with the release bars and every own check. make ended with exit status 0 after 6,844 s
(114 minutes).

Steps (make's own times): synthesis 93 s, route 1,800 s (0 detailed route violations), ECO routing 1,398 s,
ECO fixing 1,243 s (0 detailed route violations), views 344 s for release 1.0 and 479 s for release 1.1.1.

The command::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=8 bench_bits_per_cycle=4 synth_cells=45809 ... power_mw=185.23 ...
      setup_slack_ns=0.017078 hold_slack_ns=0.000109 ...
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=8 bench_bits_per_cycle=4 synth_cells=44997 ... power_mw=185.32 ...
      setup_slack_ns=0.017188 hold_slack_ns=0.007936 ...
    SIGNOFF PASS mrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release`` true, lock passed on both (0 of 5 locked files missing or changed, 0 pending
rows), and frozen passed on ``mrc_eco1``. The own checks passed on both levels: check-views,
check-final-floorplan, check-keepout, check-clock-pin, check-cells, check-scan and check-four-state. The
ECO's fixing step reported ``eco_fixed: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 7.9 ps`` and 1,113 cells
added, 401 removed, 0 resized against the start.

The synthesis netlist, the routed netlists and the DEFs of both levels are byte for byte those of run
correlator-eco (same SHA-256), so its layout picture (runs/correlator-eco.png) shows this layout too.
