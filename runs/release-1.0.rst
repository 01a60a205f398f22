Release 1.0
===========

Run ``release-1.0`` is one ``make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` from a clean
clone of commit 64336b9, placed beside the project's checkout so that lock found the locked limits. It took
131 minutes from an empty build folder to the last own check. Commit 64336b9 is release 1.0. Against commit
b75dfdf of run closure it changes the views script, the documents and the report scripts, and no stage input
of the layout.

The layout repeated to the byte once more: final.def and final.v equal those of runs closure and third-pass,
and final.gds differs only in the time fields of its headers. Detailed routing took 64 minutes at 8 threads
(peak 23.4 GB) and ended with 0 violations and 250,592 um of wire. The views were written by the corrected
script, and their Liberty files equal those that ``make views`` wrote with it on the closure build. The view
check passed at SS, TT and FF, with ``llr_valid`` 222.6, 140.1 and 95.8 ps after ``chan_clk``.

The command with the release bars, on an empty pending list::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every one of the fifteen figures equal to runs/signoff.csv, so that file was not
renewed. Every own check passed (check-views, check-final-floorplan, check-keepout, check-clock-pin,
check-cells, check-scan, check-four-state).

=========================================== ============================ ============================
Figure                                      closure                      release-1.0
=========================================== ============================ ============================
verdict                                     PASS, 29 passed              PASS, 29 passed, release bars
setup, func, SS                             +17.1 ps                     +17.1 ps
hold, every mode and corner                 +0.1 ps                      +0.1 ps
IR drop VSS (worst rail)                    1.55%                        1.55%
power, TT                                   185.2 mW                     185.2 mW
wire                                        250,592 um                   250,592 um
die area                                    37,110.3 um2                 37,110.3 um2
``llr_valid`` after ``chan_clk``, SS model  231.2 ps (old views)         222.6 ps
minutes, clean clone                        122                          131
=========================================== ============================ ============================

Not checked: the views' Liberty against a flat analysis at TT, and the scan ports' arcs (doc/integration.rst,
Port timing).
