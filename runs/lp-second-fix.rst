Run lp-second-fix
=================

The first run of the fixing step (lp/fix.tcl as committed in 11365d0, but with a hold margin of 10 ps, which
this run raised to 15) on the routed database of run lp-second, in the same build folder: ``make lp-fix``
(THREADS = 8, 53 minutes, most of them in the detailed route) and ``make lp-finish``. The sign-off ran the
layout groups only (``--only
slack,electrical,clocks,power,goals,frozen,placement,corners,parasitics,routing``, 6 jobs), so the goals group
also reports the bench's figures as unmeasured.

The first try of the step read setup +4.1 ps and hold -4.6 ps at its start, against the sign-off's -7.6
and +0.3 ps on the same wires, and was stopped. The extracted parasitics were equal to the sign-off's (one
net's resistances compared line by line, and the TT clock slew of the worst pin was 68.171 ps in both). The
difference was the port budgets' reference register, which the constraints take from the clock arrivals
that the session sees when they are read: read on the placement estimate it was
``u_corr.bank_0[2][171]_reg`` at 461.1 ps, and the sign-off's, read on extracted wires, was
``u_calib.agree_low[1][6]_reg`` at 472.8 ps. The step now reads the constraints after the parasitics, and
its start figures came out at -6.9 and +0.3 ps.

The step's summary::

    fix_start: setup WNS -6.9 ps, TNS -9.6 ps, hold WNS 0.3 ps
    fix_start: clock slew at tt 68.2 ps, 112 clock pins over 54 ps; data slew violations ss 81, tt 1, ff 27
    fix_end: setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 4.0 ps
    fix_end: clock slew at tt 53.0 ps, 0 clock pins over 54 ps; data slew violations ss 0, tt 0, ff 0
    fix: 0 detailed route violations, 167 cells new, moved or resized, 291 nets routed again

Six leaf buffers had far sinks over 54 ps at TT. Four of them (leaves 0, 1, 3 and 4 of the register tree)
stood in one row at y = 96.9 um, 17 to 22 um above their clusters, leaf 65 stood 9 um from its sinks' centre,
and leaf 64 stood at it. Each became a BUFx12 at its sinks' centre. Slew repair inserted 77 buffers on 40 nets
and resized one cell, setup repair moved 39 cells to a faster flavour and upsized one, and hold repair added
43 buffers but reported that it could not reach the 10 ps margin everywhere.

============================================== ============== ============== ============
Figure                                         lp-second      lp-second-fix  Target
============================================== ============== ============== ============
``power_mw`` at TT, locked workload            181.76         181.80         182.5
``clock_power_mw``                             4.65           4.66           5.5
``setup_slack_ns`` at SS (ps)                  -7.6           +14.7          +10
``hold_slack_ns``, every mode and corner (ps)  +0.3           +4.0           +5
``clock_slew_ps`` at TT                        68.2           53.0           60 (limit)
data slew misses (SS, TT, FF)                  81, 1, 27      0, 0, 0        none
register skew, routed (own), SS / FF (ps)      43.0 / 33.2    43.6 / 33.3    35 / 30
``chan_clk`` less mean insertion, SS / FF (ps) +12.4 / +6.4   +11.9 / +6.1   within 25
hold buffers (instance names)                  941            984            900
============================================== ============== ============== ============

Every layout group passed except goals, which failed on hold alone::

    fail hold_slack_ns: 0.003973 (at least 0.005)

The worst hold path is a scan link from ``u_ingress.bypass_data_1[76]_reg`` on leaf 0, which the step
moved and upsized, to ``u_align_2.keep_data[28]_reg`` on leaf 2, which stayed 12.7 um from its cluster
(SI arrives 0.6 ps after QN, and the capture clock comes 50 ps later than the launch at FF). The moved
leaves' nets are estimated until they are routed again, and the launch came earlier than the estimate, so
the hold margin is now 15 ps. The skew and hold buffer reports (``make lp-reports``, their targets new in
commit 5b8bfcb) failed on this layout: 43.6 ps at SS, 33.3 ps at FF and 984 buffers.

The tree builder's placement of the leaves in that row (leaf 2 among them) is the cause, and moving them in
the tree stage would let the route stage's repair see them. That change would have needed the tree stage and
the route again, which did not fit beside the level's release run, so it stays open.

Not run on this layout: design, bench, mutants, equivalence, DRC, LVS, IR drop, the record and the own
checks other than check-clock-pin, which passed (+11.9 ps at SS, +6.1 ps at FF).
