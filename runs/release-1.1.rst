Release 1.1
===========

Run ``release-1.1`` built and signed off release 1.1 in the clone of run release-1.1-attempt, which stands
beside the locked limits. That clone was made from commit 40b9640, and ``make finish`` built release 1.0 in
it from an empty build folder; no stage input of release 1.0 has changed since, and make printed "up to
date" for every release 1.0 stage at each step below. The run had three steps, with THREADS = 8:

1. At commit 562435c, ``make eco-finish views-eco1`` built the ECO from the patch step onwards (the patched
   copy and its synthesis were up to date, and equal to those of run eco-matched) and its views.
2. ``signoff run signoff/mrc_eco1.toml --record`` (7 jobs) on that build wrote the rows of mrc_eco1 to
   runs/signoff.csv (run release-1.1-record), since a release run compares its figures with them and the
   command refuses ``--record`` beside ``--release``.
3. At commit 09a311a, which adds those rows, ``make -j3 signoff THREADS=8 SIGNOFF_CORES=7
   SIGNOFF_FLAGS=--release`` found every stage and both views up to date and judged both levels with the
   release bars, then ran every own check on each.

ECO build
---------

::

    eco-patch: done in 51 s
    match: 48500 driven nets in the patched netlist, 34000 computed by the start netlist
    eco: 34 registers with a changed cone, 18 of them new
    eco: 583 cells added (300 of them tap buffers), 193 dead gates removed, 601 nets added,
         278 nets taken from the database
    eco-place: done in 17 s
    eco: 941 nets changed by the patch and the placement
    eco_placed: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS -2.0 ps
    eco_estimated: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 3.4 ps
    eco: 0 start cells given their own master back
    eco_estimated_repaired: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 3.4 ps
    eco_repaired: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS 10.1 ps
    eco: 0 detailed route violations, 661 cells added, 193 removed, 0 resized, 1060 nets routed again
    eco_routed: setup WNS -13.3 ps, TNS -24.0 ps, hold WNS 7.6 ps
    eco-route: done in 2672 s
    eco_fix_start: setup WNS -13.3 ps, TNS -24.0 ps, hold WNS 7.6 ps
    eco_fix_sized: setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 7.6 ps
    eco: 33 tie cells added beside far loads of constant nets that the ECO routed again
    eco: 2 new cells sized, 38 nets routed again
    eco_fix: 0 detailed route violations, 2 new cells sized, 33 tie cells added, 38 nets routed again;
             against the start: 694 cells added, 193 removed, 0 resized
    eco_fixed: setup WNS 16.0 ps, TNS 0.0 ps, hold WNS 8.1 ps
    eco-fix: done in 2474 s

The patch and placement steps repeated run eco-matched exactly. The routing step's detailed route differs
from that run's (-13.3 ps against -7.4 ps on the same path, ``u_cfg.read_address_3[0]_reg`` to
``u_cfg.read_value_4[15]_reg``), because the step now builds the touched nets again in sorted order, and
the router's result follows the order of the nets. Each detailed route took about 31 minutes, peak memory
24.7 GB. After the fixing step the worst setup path is release 1.0's own, ``u_calib.active_bank_reg`` to
``u_calib.agree_0[14]_reg`` (+17.1 ps in release 1.0).

Sign-off
--------

Run release-1.1-record (``--record``, 7 jobs, 34 minutes)::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=47115 ... power_mw=185.29 ... setup_slack_ns=0.016037 hold_slack_ns=0.008108 ...
    SIGNOFF PASS mrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run release-1.1 (``make -j3 signoff`` with ``--release``, both levels side by side, 39 minutes in all)::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.017078 hold_slack_ns=0.000109 ... power_mw=185.23 ...
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.016037 hold_slack_ns=0.008108 ... power_mw=185.29 ...
    SIGNOFF PASS mrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry the release bars (``release`` true, nothing left unrun), and make ended with exit 0
after every own check passed on each level (check-views, check-final-floorplan, check-keepout,
check-clock-pin, check-cells, check-scan, check-four-state). Release 1.0's figures equal those of run
release-1.0. The goals of release 1.1: cells_moved 0, setup +16.0 ps at SS (``u_calib.active_bank_reg`` to
``u_calib.agree_0[14]_reg``), hold +8.1 ps (func and shift at FF, ``u_hist_0.modify_address[0]_reg`` to an
SRAM address pin whose view is typical only). The thinnest hold of release 1.0, ``scan_in[4]`` in shift at
FF (+0.1 ps), lies above that after the routing step's hold repair on extracted wires. Bench 16 of 16 items,
coverage 99.7% of lines and 99.3% of branches, mutants 28 of 30 and 20 of 20 (survivors 10 and 18, as in
release 1.0).

=========================== ============== ===================== ===================== =================
Figure                      release 1.0    eco-matched           release-1.1, routed   release-1.1
=========================== ============== ===================== ===================== =================
setup, SS, sign-off         +17.1 ps       +14.3 ps              -13.3 ps (flow)       +16.0 ps
hold, sign-off              +0.1 ps        +7.7 ps               +7.6 ps (flow)        +8.1 ps
cells added / removed       \-             661 / 193             661 / 193             694 / 193
start cells resized, moved  \-             0, 0                  0, 0                  0, 0
nets routed again           \-             1,060 + 2             1,060                 + 38
electrical                  pass           fail (tie net slew)   \-                    pass
=========================== ============== ===================== ===================== =================

The layout picture of this run's GDS is runs/release-1.1.png (make gds-picture on the ECO build folder).
