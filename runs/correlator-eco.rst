Release 1.1.1: the correlator repair as an ECO
===============================================

Runs ``correlator-first``, ``correlator-leaf`` and ``correlator-eco`` built release 1.1.1 in a new
build folder of the working checkout at THREADS = 8. ``make finish`` built release 1.0 from an empty folder
(its stage inputs unchanged since release 1.0), and ``make eco-finish`` built the ECO from the patched copy
of the repaired RTL: the first build at commit e507c0b, then from the patch step at f739859 and from the
placement step at 1e14b3f (later commits change only the testbench and documents, and the renaming and
synthesis steps stayed up to date). ``make -j3 signoff SIGNOFF_LEVELS="1.0 1.1" THREADS=4 SIGNOFF_CORES=6
SIGNOFF_ECO_FLAGS=--record`` judged the first build beside release 1.0, and ``make -j2 signoff
SIGNOFF_LEVELS=1.1 THREADS=5 SIGNOFF_CORES=10 SIGNOFF_ECO_FLAGS=--record`` the last, writing the rows of
mrc_eco1 to runs/signoff.csv, with the views and every own check.

Cause and repair
----------------

The correlator ended its wait after a correction at the first non-LLR word after the strobe cycle
(``gap = !word_llr && !step_valid_0 && !step_valid_2``), while each alignment unit registers the step as
``step_loaded`` and holds it as ``step_pending`` only from the second cycle after the strobe. A non-LLR word
in the cycle right after the strobe restarted the window, and the change was applied at the next non-LLR
word, inside the new window. At LAGS = 32 that mixed window corrected reader 2 a second time (``DELAY_2``
411 for 403); at 96 the mixed windows read 882 to 886 where a clean one reads 1,020 to 1,024. The
correlator now keeps a registered copy of the strobes out of its gap condition (``step_strobed``). A zone
offset write of reader 1 or of the other outer reader restarted the windows but left a waiting step of an
outer reader to be applied inside the refill; the alignment units now drop a waiting step on a zone write
of any reader (``zone_write_any``).

The proof tests/track_handshake (``make proof-track``, abc pdr, 3 s) shows on the correlator and both
outer alignment units, with every other input and the peak search's results free, that the wait ends
exactly when a step is applied and that no step is held outside the wait. On the unmended correlator it
fails in frame 323 (the first report's strobe and a non-LLR word right after it); with alignment units
that drop only their own reader's step it fails too.

ECO build
---------

The frozen synthesis script named the register array ``u_corr.bank_2`` by chunks of 32 entries in the
patched netlist and by entry and bit in release 1.0's, and the first patch step stopped on
``u_corr.bank_2[10][0]_reg``. The synthesis step now gives such an array the start netlist's names and
checks every register's reads of the array against its counterpart (eco/rename.py)::

    rename: \u_corr.bank_2, 1056 registers named by entry and bit as in the start netlist
    eco-synth: done in 66 s
    match: 46382 driven nets in the patched netlist, 32396 computed by the start netlist
    eco: 95 registers with a changed cone, 19 of them new
    eco: 999 cells added (449 of them tap buffers), 401 dead gates removed, 1018 nets added,
         362 nets taken from the database
    eco: u_corr.step_strobed_reg on clknet_leaf_188_clock_root, beside u_align_0.step_held\[5\]_reg (0.702 um)
    eco_placed: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS -2.0 ps
    eco_repaired: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 10.1 ps
    eco: 0 detailed route violations, 1078 cells added, 401 removed, 0 resized, 1626 nets routed again
    eco_routed: setup WNS -24.5 ps, TNS -166.7 ps, hold WNS 7.7 ps
    eco-route: done in 1232 s
    eco_fix_sized: setup WNS 16.1 ps, TNS 0.0 ps, hold WNS 7.7 ps
    eco_fix: 0 detailed route violations, 2 new cells sized, 30 tie cells added, 55 nets routed again;
             against the start: 1108 cells added, 401 removed, 0 resized
    eco_fixed: setup WNS 17.5 ps, TNS 0.0 ps, hold WNS 7.8 ps
    eco-fix: done in 1197 s

The frozen synthesis script gives the repaired RTL 44,997 cells by the sign-off's count (release 1.1's
patched netlist had 47,115 and release 1.0's 45,809); the counts of units whose RTL did not change moved
too (``u_combine`` 5,810 to 5,644), so the figure follows the synthesis run more than the repair. The
layout keeps release 1.0's cells and adds only the copied cones. The detailed routes peaked at 24.4 GB.

First build: a flop outside the scan chains
-------------------------------------------

The sign-off of this first build (run correlator-first) (``--record`` on mrc_eco1, 6 jobs, 33 minutes) passed, and so did every own
check but one::

    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: mrc_eco1 check-final-floorplan FAILED
    FAIL scan chains              lengths 759 759 760 759 759 760 759 760; wrong: {u_corr.step_strobed_reg not swapped}

============================== ============= ============================== ===========================
Figure                         Release 1.1   First build (no scan link)     Target
============================== ============= ============================== ===========================
``setup_slack_ns`` (SS)        +16.0 ps      +17.5 ps                       at least +10 ps
``hold_slack_ns``              +8.1 ps       +7.8 ps (FF, both modes)       at least +5 ps
``cells_moved``                0             0                              0
cells added, removed, resized  694, 193, 0   1,108, 401, 0                  figures
``power_mw`` (TT)              185.29 mW     185.32 mW                      figure
lines, branches                99.7%, 99.3%  99.7%, 99.3%                   90%
mutants                        28/30, 20/20  28/30, 20/20                   26/30, 14/20
============================== ============= ============================== ===========================

The patch step had copied the new register as the plain flop of the patched netlist. Unlike the
registers of ``LOCK_LOSSES``, it has no asynchronous reset, so the floorplan check requires it on a chain.

Second build: chains out of balance
-----------------------------------

The patch step then created the scan twin of a new plain flop with the scan enable, and the placement step
linked it ahead of the nearest scan flop on its clock leaf (run correlator-leaf, commit f739859). The
estimate gave the new link -90.1 ps of hold, which the routing step's repair mended (+10.1 ps), and the
fixing step ended at +16.5 ps setup and +8.4 ps hold with 1,113 cells added. The floorplan check, run on the
routed database before the sign-off, failed again::

    FAIL scan chains              lengths 759 759 760 759 759 760 759 761; wrong:

The flop on the leaf belonged to one of the two chains of 760, and the check allows the chains to differ by
one flop at most. The sign-off of this build was stopped. The placement step now traces the chains and
links a new flop into one of the shortest, ahead of that chain's nearest flop, on the same clock leaf where
the chain has one::

    eco: scan chain lengths 759 759 760 759 759 760 759 760
    eco: u_corr.step_strobed_reg linked into scan chain 6 ahead of u_hist_1.modify_data\[6\]_reg
         (26.838 um, another clock leaf), from _37940_

Third build: release 1.1.1
--------------------------

Run correlator-eco, from the placement step at commit 1e14b3f::

    eco: 1509 nets changed by the patch and the placement
    eco_placed: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS -79.1 ps
    eco_repaired: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 10.1 ps
    eco: 0 detailed route violations, 1083 cells added, 401 removed, 0 resized, 1633 nets routed again
    eco_routed: setup WNS -11.5 ps, TNS -53.4 ps, hold WNS 7.4 ps
    eco-route: done in 1695 s
    eco_fix_sized: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 7.4 ps
    eco_fix: 0 detailed route violations, 2 new cells sized, 30 tie cells added, 55 nets routed again;
             against the start: 1113 cells added, 401 removed, 0 resized
    eco_fixed: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 7.9 ps

The placement estimate's hold miss is mended by the routing step's repair, which added five more cells
than in the first build, where the new flop had no scan links. The sign-off (10 jobs, ``--record``)::

    SIGNOFF PASS mrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ok   scan chains              lengths 759 759 760 759 759 760 760 760; wrong:
    ok   ss chan_clk latency 382.4 ps at the port, -15.9 ps from the mean, limit 25 ps
    ok   ff chan_clk latency 209.8 ps at the port, -0.3 ps from the mean, limit 25 ps

============================== ============= ============================== ===========================
Figure                         Release 1.1   Release 1.1.1                  Target
============================== ============= ============================== ===========================
``setup_slack_ns`` (SS)        +16.0 ps      +17.2 ps                       at least +10 ps
``hold_slack_ns``              +8.1 ps       +7.9 ps                        at least +5 ps
``cells_moved``                0             0                              0
cells added, removed, resized  694, 193, 0   1,113, 401, 0                  figures
``power_mw`` (TT)              185.29 mW     185.32 mW                      figure
``clock_power_mw`` (TT)        8.04 mW       8.04 mW                        figure
lines, branches                99.7%, 99.3%  99.7%, 99.3%                   90%
mutants                        28/30, 20/20  28/30, 20/20                   26/30, 14/20
``synth_cells``                47,115        44,997                         about 50,000
============================== ============= ============================== ===========================

The worst setup path is release 1.0's own, ``u_calib.active_bank_reg`` to ``u_calib.agree_0[14]_reg``, and
the worst hold is at FF in both modes on ``u_hist_0.modify_address[0]_reg`` to the address pin of
``u_hist_0.u_bank_1``, an SRAM whose view is typical only. Every own check passed on the routed database
(views, floorplan, keep-out, clock pin at both corners, cells, scan shift and four-state). The mutant draw
left survivors 10 and 18, as for release 1.0; survivor 17 of the draw on the first testbench
(``zone_write_any`` without readers 0 and 1) is caught by the zone-write case of test=track.

Release run
-----------

Run ``correlator-release``, at commit a2498ea (the rows above committed), in the same build folder:
``make -j3 signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` found every stage and both views up
to date and judged both levels with the release bars, then ran every own check on each::

    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

Both reports give ``release`` true with nothing unrun, and the figures equal those of run correlator-eco.

Not checked here: the release was judged in steps on one build, not in one run from a clean clone.
