Run lp-second
=============

The second routed layout of release 1.2, from the tree stage ``second`` of runs/lp-tree.rst at commit
d1ff6b2 (BUFx8 leaves and SRAM buffers, the root buffer, SRAM buffers trimmed with their leaves, scan
chains in clock order, power recovery), built in a build folder of its own from the same placed database
as lp-first: ``make lp-route`` (THREADS = 10, 66 minutes, no router violation) and ``make lp-finish``. Global
route after repair read setup -16.7 ps and hold -1.8 ps. Because the session's time was short, the sign-off
ran only the layout groups (``signoff run signoff/mrc_lp.toml --only slack,electrical,clocks,power,goals,
frozen,placement,corners,parasitics,routing``, 8 jobs), so its verdict is a failure of those groups and not
a full run. Design, bench, mutants, equivalence, DRC, LVS, IR drop and the record were not run on this
layout; lp-first passed all of them on the same netlist and floorplan.

The layout groups failed slack, clocks, electrical and goals::

    fail setup/func/SS: -0.0076 ns (at least 0), det_cfg to u_ingress.beat_llr_reg/D; 3 of 14808 endpoints miss
    fail slew/func/TT: 68.171 ps (at most 60), u_ingress.bypass_data_1[95]_reg/CLK; 45 of 6110 pins over
    fail slew/func/SS: 81 pins over; worst _45912_/A 0.3716 ns (at most 0.32), _51498_/A 0.3673 ns (at most 0.32)
    fail hold_slack_ns: 0.00026 (at least 0.005)

=============================================== ============== ============== ============== ============
Figure                                          Release 1.1    lp-first       lp-second      Target
=============================================== ============== ============== ============== ============
``power_mw`` at TT, locked workload             185.29         181.75         181.76         182.5
``clock_power_mw``                              8.04           4.43           4.65           5.5
``sequential_power_mw``                         9.98           9.91           10.01          \-
``combinational_power_mw``                      7.80           7.94           7.63           \-
``leakage_power_mw``                            2.94           2.93           2.88           \-
``setup_slack_ns`` at SS (ps)                   +16.0          +18.7          -7.6           +10
``hold_slack_ns``, every mode and corner (ps)   +8.1           -8.4           +0.3           +5
``clock_slew_ps`` at TT                         26.8           80.8           68.2           60 (limit)
``clock_latency_ns``                            0.429          0.582          0.493          \-
register skew, routed (own), SS / FF (ps)       63.9 / 53.4    60.7 / 30.3    43.0 / 33.2    35 / 30
gated less free mean insertion, SS / FF (ps)    -15.7 / -10.3  +21.2 / +0.2   +3.4 / -5.0    \-
``chan_clk`` less mean insertion, SS / FF (ps)  -16.4 / -1.2   -8.0 / +6.2    +12.4 / +6.4   within 25
hold buffers (instance names)                   1,698          1,614          941            900
cell area (um2)                                 6,533          6,474          6,404          \-
=============================================== ============== ============== ============== ============

Both power targets hold again. The scan order and the recovery cut the hold buffers from 1,614 to 941
(174 on scan links against 738) and the logic power by 0.31 mW, and the BUFx8 leaves cost 0.22 mW of clock
power. The hold misses of lp-first are gone, and the tie nets no longer break the slew limit.

What remains has three causes. The recovery step chose slower flavours and smaller drivers on the
placement estimate, and on routed wires 81 data pins exceed the 320 ps slew limit at SS. The input port
paths from ``det_cfg`` into ``u_ingress`` lost the setup that their budget left them, because the trim and
the root buffer moved the mean register insertion, from which the budgets count, against their capture
registers. The 45 register clock pins over 60 ps at TT sit on the leaves under the trunk around (80, 90) um,
whose long leaf wires the TT session on the tree stage checkpoint had already shown. Each can be mended by
sizing on the routed database, which the level has no scripted step for yet.

The routed skew (``make report-clock-tree`` on the level's SPEF views, ``make views-lp``) is 43.0 ps at SS
and 33.2 ps at FF, over both targets. The gated branch now lands within 5 ps of the free registers at both
corners, and the spread is among the free registers (416.9 to 459.9 ps at SS). ``check-clock-pin`` passed
(+12.4 ps at SS, +6.4 ps at FF). The other own checks were not run on this layout.

Pictures: runs/lp-second.png (``make gds-picture``) and runs/lp-second-tree.png (``make clock-tree-picture``)
of the routed database.
