Closure
=======

The locked limits gained a goal at RTL freeze: the outline at most 37,200 um2, the specification's 52%
starting utilization at ``LAGS`` = 96. Commit b75dfdf carries them (signoff/mrc.limits.toml equal byte for
byte to the locked file, ``signoff validate`` and ``signoff lock`` passing). Run ``closure`` is one ``make
signoff`` (THREADS = 8, SIGNOFF_CORES = 10) from a clean clone of b75dfdf placed beside the project's
checkout, so that the lock check found the locked limits; the clean clones of the second and third passes had
none. It took 122 minutes from an empty build folder to the last own check. Run ``closure-signoff`` is the
whole command again on that build from the project's checkout, with ``--record``, which renewed
runs/signoff.csv.

Layout
------

No stage input changed between b9871e6 and b75dfdf, and the layout repeated to the byte: final.def and
final.v of run closure equal those of run third-pass, final.gds differs only in the time fields of its
library and structure headers, and the route log gives the same 250,592 um of wire,
482,184 vias and 0 violations after 57 minutes of detailed routing at 8 threads (peak 23.6 GB). Every
stage's log gave the same timing summaries, so runs/third-pass.png shows this layout too.

Sign-off
--------

The command in ``make signoff``, with lock applicable for the first time in a clean clone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (check-views, check-final-floorplan, check-keepout, check-clock-pin, check-cells,
check-scan, check-four-state).

Run closure-signoff, the whole command with ``--record`` from the project's checkout on the same build, wrote
the same fifteen figures to runs/signoff.csv, which therefore did not change::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============================ ============================
Figure                          third-pass-signoff           closure
=============================== ============================ ============================
verdict                         PASS, 28 passed              PASS, 29 passed
lock                            n/a in the clean clone       pass
outline goal, die area          not a limit yet              37,110.3 um2 (at most 37,200)
setup, func, SS                 +17.1 ps                     +17.1 ps
hold, shift, FF                 +0.1 ps (``scan_in[4]``)     +0.1 ps (``scan_in[4]``)
hold, func, FF                  +1.2 ps (SRAM ``wdata_in``)  +1.2 ps (SRAM ``wdata_in``)
output setup, SS                +146.3 ps                    +146.3 ps
port skew, func                 38.6 to 39.6 ps              38.6 to 39.6 ps (at most 45.45)
clock slew, TT                  26.8 ps                      26.8 ps
IR drop VDD, VSS                1.20%, 1.55%                 1.20%, 1.55%
IR drop VDDA, VSSA              0.0006%, 0.0006%             0.0006%, 0.0006%
power, TT                       185.2 mW                     185.2 mW
wire                            250,592 um                   250,592 um
cells at synthesis              45,809                       45,809
=============================== ============================ ============================

Findings
--------

- Mutants 10 and 18 still survive; doc/verification.rst (Mutants) gives each one's module, line and change
  and the reason no test at the pins can show it (run mutants-recheck, the same draw).
- IR drop on all four rails, and the macro power that the analysis counts twice, are in doc/floorplan.rst
  (Power grid).
- The clock tree and the hold buffers were measured on the routed, extracted database (runs/clock-tree.rst,
  and doc/floorplan.rst, Clock tree). The tree builder's crash was reduced to five cells (tests/cts_crash):
  the latency balancer reads the box of a block terminal that does not exist when the clock source pin is
  ``USE CLOCK``, a fault of the tool.
- The thin hold margins were lost between the global-route estimate and extraction (runs/thin-hold.rst).

Views
-----

After this run the hand-off models were found to count the 10 fF output load twice (``write_timing_model``
adds its load index to the load already on the port) and to pair early register edges with the early
``chan_clk`` edge. The first made outputs driven by small cells up to 106 ps late, which is safe, and the
second made inputs ask about 10 ps too little setup, which is not. flow/views.tcl was corrected (commit
afaa0fe); ``make views`` with it on the closure build passed its check at SS, TT and FF, and ``llr_valid``
now rises 222.6 ps after ``chan_clk`` at SS (231.2 ps before). The views of run closure are those of the old
script; run release-1.0 rebuilds them. The layout is not affected.

Not checked
-----------

TT was not measured by the clock-tree report. The remaining differences between the models and a flat
analysis are given in doc/integration.rst (Port timing).
