Run lp-third
============

Release 1.2 built again from the ECO's netlist at THREADS = 8 in every stage, the thread count of the
release run, with the flow of commit 8fecfa3 (the tree stage of lp-second, then the fixing step with a hold
margin of 15 ps), in a build folder of its own: ``make lp-route`` (the tree stage in 20 minutes, the route
stage in 62 minutes once it held the routing lock), ``make lp-fix`` (47 minutes) and ``make lp-finish``. The
whole sign-off ran with ``--record`` (7 jobs), beside ``make views-lp`` and the own checks.

The tree stage printed the same figures as lp-second's, line for line, and the route stage ended with no
router violation. The fixing step moved and upsized the same six leaf buffers::

    fix_start: setup WNS -8.7 ps, TNS -15.4 ps, hold WNS 1.7 ps
    fix_start: clock slew at tt 67.9 ps, 124 clock pins over 54 ps; data slew violations ss 91, tt 0, ff 24
    fix_end: setup WNS -46.1 ps, TNS -46.1 ps, hold WNS 4.8 ps
    fix_end: clock slew at tt 52.9 ps, 0 clock pins over 54 ps; data slew violations ss 0, tt 0, ff 0
    fix: 0 detailed route violations, 316 cells new, moved or resized, 579 nets routed again

Slew repair inserted 79 buffers on 41 nets, setup repair resized 46 cells (43 to a faster flavour), and hold
repair added 186 buffers at the 15 ps margin, against 43 at 10 ps in run lp-second-fix, and again reported
that it could not reach the margin everywhere. Clock and data slew were mended, but setup broke on one input
path and hold stayed under its goal. The sign-off agreed with the step's own end figures to the tenth::

    fail setup/func/SS: -0.046113 ns (at least 0), det_valid to u_ingress.beat_llr_reg/D; 1 of 14808 endpoints miss

``det_valid`` enters at the west edge near the top (its port buffer stands at (0.6, 178.5) um), and
``u_ingress.beat_llr_reg`` stands at (36.5, 107.5) um, so the path crosses about 107 um. Hold repair split
that wire with two BUFx2 (``hold5367`` at (10.0, 160.9) um and ``hold5350`` at (12.6, 143.4) um), and on the
routed wires the second drives 9.6 fF to the AND gate beside the register in 57.8 ps with a 79 ps edge at SS.
The step's estimate of those two buffers was about 60 ps too fast. The legalizer moved no new cell more than
9.9 um, so the estimate of the long wire itself, not the placement, was wrong.

check-scan failed on this layout::

    scan_shift_sim: chain 0: netlist has 759 flops, u_align_2.plan_half[1]_reg to u_corr.bank_2[43][8]_reg,
      the report 759, u_align_2.keep_data[47]_reg to u_align_2.plan_half[1]_reg
    scan_shift_sim: FAIL chain trace

The tree stage stitches the chains again in clock order (from commit a010e3e), but the stitching record
reports/scan_chains.txt is still the global placement's, so the check's comparison of the netlist's chains
with the record fails. No layout since lp-first had run check-scan, so the fault went unseen in lp-second.
============================================== ============== ============== ============== ============
Figure                                         lp-second      lp-second-fix  lp-third       Target
============================================== ============== ============== ============== ============
``power_mw`` at TT, locked workload            181.76         181.80         181.82         182.5
``clock_power_mw``                             4.65           4.66           4.66           5.5
``sequential_power_mw``                        10.01          10.00          10.00          \-
``combinational_power_mw``                     7.63           7.68           7.70           \-
``leakage_power_mw``                           2.88           2.88           2.88           \-
``setup_slack_ns`` at SS (ps)                  -7.6           +14.7          -46.1          +10
``hold_slack_ns``, every mode and corner (ps)  +0.3           +4.0           +4.8           +5
``clock_slew_ps`` at TT                        68.2           53.0           52.9           60 (limit)
register skew, routed (own), SS / FF (ps)      43.0 / 33.2    43.6 / 33.3    42.5 / 33.1    35 / 30
gated less free mean insertion, SS / FF (ps)   +3.4 / -5.0    \-             +2.6 / -5.4    \-
``chan_clk`` less mean insertion, SS / FF (ps) +12.4 / +6.4   +11.9 / +6.1   +12.2 / +6.3   within 25
hold buffers (instance names)                  941            984            1,127          900
placed cells                                   46,403         46,523         46,668         \-
============================================== ============== ============== ============== ============

The whole sign-off ended in SIGNOFF FAIL with 27 groups passed (lock, design, bench, coverage, mutants,
gatesim, size, equivalence, structure, crossings, frozen, placement, macros, grid, routing, power, IR drop,
DRC, LVS, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rtl) and slack and goals
failed::

    fail setup_slack_ns: -0.046113 (at least 0.01)
    fail hold_slack_ns: 0.004756 (at least 0.005)

Own checks: check-views, check-final-floorplan, check-keepout, check-clock-pin, check-cells and
check-four-state passed, check-scan failed (above). Without the record, on a copy of the database, the shift
simulation passed every chain (``scan_shift_tb: PASS 1559 shift cycles``). ``make lp-reports`` failed both
targets (42.5 ps at SS, 33.1 ps at FF, 1,127 hold buffers). The clock tree report counts 39 dummy loads
against 16 at the tree stage; the difference was not looked into.

What the run decided: the fixing step's hold repair on the routed database costs more than it gains, both
through its estimate of new buffers on long wires and through the leaves that it moves, so the leaves now
move in the tree stage (commit a921e21, at the tree stage 11 leaves moved, skew 40.0 ps at SS and 35.1 ps
at FF, setup +20.9 ps), where the route stage's repair sees them. That tree stage has not been routed yet.

Pictures: runs/lp-third.png (``make gds-picture``) and runs/lp-third-tree.png (``make clock-tree-picture``)
of the routed database.

The record rows that ``--record`` wrote to runs/signoff.csv for ``mrc_lp`` were not kept, because the
layout failed; the record group was not applicable on this first write.
