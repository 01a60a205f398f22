Run lp-first
============

The first routed layout of release 1.2 (level ``mrc_lp``), from the tree stage ``first`` of runs/lp-tree.rst
at commit fbbe1e9: ``make lp-route`` (THREADS = 10, 61 minutes, no router violation), ``make lp-finish``,
``make views-lp``, and ``signoff run signoff/mrc_lp.toml -D build=build/mrc_lp`` with 5 jobs in a work tree
of that commit. The work tree has no locked limits beside it, so lock was not applicable there; the same
files pass ``signoff lock`` in the checkout. Global route after repair read setup +12.8 ps and hold +3.3 ps.

The verdict was SIGNOFF FAIL, 24 checks passed and slack, clocks, electrical, goals and record failed::

    fail hold/shift/SS: -0.008445 ns (at least 0), det_cfg to u_ingress.beat_cfg_reg/D; 5 of 20881 endpoints miss
    fail hold/func/FF: -0.002561 ns (at least 0), det_valid to u_ingress.beat_cfg_reg/D; 4 of 14807 endpoints miss
    fail slew/func/TT: 80.825 ps (at most 60), u_align_2.slot_half[0]_reg/CLK; 111 of 6110 pins over
    fail slew/func/TT: 35 pins over; worst u_combine.llr_resp_reg/SETN 0.8084 ns (at most 0.32)
    fail hold_slack_ns: -0.008445 (at least 0.005)
    error run: runs/signoff.csv has no row for mrc_lp: run once with --record, and commit it

=============================================== ============== ============== ============
Figure                                          Release 1.1    lp-first       Target
=============================================== ============== ============== ============
``power_mw`` at TT, locked workload             185.29         181.75         182.5
``clock_power_mw``                              8.04           4.43           5.5
``sequential_power_mw``                         9.98           9.91           \-
``combinational_power_mw``                      7.80           7.94           \-
``macro_power_mw``                              159.47         159.47         \-
``leakage_power_mw``                            2.94           2.93           \-
``setup_slack_ns`` at SS (ps)                   +16.0          +18.7          +10
``hold_slack_ns``, every mode and corner (ps)   +8.1           -8.4           +5
``clock_slew_ps`` at TT                         26.8           80.8           60 (limit)
``clock_latency_ns``                            0.429          0.582          \-
``clock_skew_ns`` (the sign-off's)              0.064          0.061          \-
register skew, routed (own), SS / FF (ps)       63.9 / 53.4    60.7 / 30.3    35 / 30
gated less free mean insertion, SS / FF (ps)    -15.7 / -10.3  +21.2 / +0.2   \-
``chan_clk`` less mean insertion, SS / FF (ps)  -16.4 / -1.2   -8.0 / +6.2    within 25
hold buffers (instance names)                   1,698          1,614          900
hold buffer power (mW, instance table)          0.361          0.334          \-
cell area (um2)                                 6,533          6,474          \-
=============================================== ============== ============== ============

The tree met both power targets on its first routed run: the clock network fell from 8.04 to 4.43 mW and
the block from 185.29 to 181.75 mW, although the fresh synthesis of the patched RTL added 0.14 mW of logic
against the ECO of release 1.1. The three failures have one cause each, all fixed in the tree stage of run
lp-second:

- The clock slew: BUFx6f leaves of 30 registers gave 111 register clock pins over 60 ps at TT, as the TT
  session on the tree stage checkpoint had predicted (review row P1). Leaves are BUFx8 from commit d1d45c0.
- The slew of 35 SETN pins: they hang on one TIEHI net that spans the block, the fault that the ECO's
  fixing step mended in release 1.1. The tree stage splits tie nets from commit d1ff6b2.
- The hold misses on ``det_valid`` and ``det_cfg`` to ``u_ingress.beat_cfg_reg``: these ports' budgets
  count from the mean register insertion, which the delay trim raised to 521 ps at SS against 395 ps in
  release 1.1, and the repair at global route left them 1.8 to 3.3 ps short of the margin on the estimate.

The scan chains of this run are placement-ordered, and its 1,614 hold buffers (738 on scan links) miss the
target of 900. The scan order of commit a010e3e is in lp-second.

On the routed, extracted database (``make report-clock-tree`` on the level's SPEF views) the tree has 405
cells: 57 BUFx12, 211 BUFx6f leaves of 29 registers on average, 100 BUFx2 delay buffers, 37 BUFx4 SRAM
buffers, and 39 cells without an output (dummy loads and two buffers). The FF skew meets its target, but at
SS the gated registers come 21.2 ps after the free ones, and the free registers alone spread by 39.7 ps.
The delay trim's BUFx2 are 36 ps at SS and 18 ps at FF, so a step that evens out FF overshoots SS.

``make report-hold-buffers`` counts 1,614 hold buffers: 750 on scan links, 840 functional and 24 shared.

The own checks ran on this layout after the sign-off (check-views, check-final-floorplan, check-keepout,
check-clock-pin, check-cells with 18.9% SLVT, check-scan and check-four-state) and all passed. They are
not counted as the release's.

Pictures: runs/lp-first.png (``make gds-picture BUILD_DIR=build/mrc_lp``) and runs/lp-first-tree.png (``make
clock-tree-picture CHECK_DB=build/mrc_lp/final.odb``), the tree's buffers by master, its leaf clusters and
its trunk nets over the floorplan.
