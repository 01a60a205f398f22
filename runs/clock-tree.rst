Clock tree
==========

The clock tree and the hold buffers of the routed database of run ``third-pass`` (final.odb of its build
folder), measured after sign-off by ``make report-clock-tree`` and ``make report-hold-buffers``. The figures
belong to that database and are measured again on any later rebuild. The commands were::

    make report-clock-tree CHECK_DB=<third-pass build>/final.odb BUILD_DIR=<scratch> CHECK_THREADS=2
    make report-hold-buffers CHECK_DB=<third-pass build>/final.odb BUILD_DIR=<scratch> CHECK_THREADS=2 \
      POWER_TABLE=build/signoff/third-pass/power/instances.tsv

The same two reports on the database of run closure, which rebuilt this layout byte for byte, gave the same
figures to the last digit.

The tree report runs one OpenROAD session per corner (``-threads 2``, about 50 s each). Each session reads
the corner's Liberty as the flow loads it, the database, the corner's hand-off SPEF from the views folder
beside the database, and the functional SDC with the tree built and the clocks propagated. Insertion is the
arrival of ``clk`` at a register clock pin, midway between early and late, as the port budgets count it.
Skew is the largest insertion less the smallest.

Clock tree
----------

=============================================== ======================== ========================
Figure                                          SS (ps)                  FF (ps)
=============================================== ======================== ========================
registers (6,092): min, mean, max               372.1, 393.8, 436.1      193.6, 207.9, 247.0
registers: skew                                 63.9                     53.4
free registers (3,980): min, mean, max          381.4, 399.2, 436.1      197.8, 211.5, 247.0
free registers: skew                            54.7                     49.2
gated registers (2,112): min, mean, max         372.1, 383.5, 393.1      193.6, 201.2, 207.1
gated registers: skew                           20.9                     13.5
gated less free, mean                           -15.7                    -10.3
SRAM clock pins (37): min, mean, max            396.0, 425.4, 453.2      206.7, 227.6, 249.0
SRAM pins less register mean                    +2.2 to +59.5 (+31.6)    -1.2 to +41.1 (+19.7)
``chan_clk`` at its driver less register mean   -16.4                    -1.2
``chan_clk`` at the port less register mean     -15.7                    -0.5
=============================================== ======================== ========================

=============================================== ==========
Tree                                            Count
=============================================== ==========
BUFx12 buffers                                  724
register tree, with the root buffer             453
behind the correlator's clock gate              227
SRAM clock buffers                              37
``chan_clk`` branch                             7
dummy loads (inverters without output)          552
buffer levels, free registers and SRAM pins     6
buffer levels, gated registers (1 + 4)          5
=============================================== ==========

The SS report::

    tree: 724 buffers (724 BUFx12_ASAP7_75t_R), 552 dummy loads, root clock_root
    tree: 453 register tree, 227 behind the clock gate, 37 SRAM clock, 7 chan_clk branch
    gate: u_corr.u_bank_gate.u_icg hung on clknet_0_clock_root at buffer level 1
    group      pins      min     mean      max     skew   levels
    all        6092    372.1    393.8    436.1     63.9     5-6
    free       3980    381.4    399.2    436.1     54.7     6-6
    gated      2112    372.1    383.5    393.1     20.9     5-5
    gated less free mean insertion -15.7 ps
    sram         37    396.0    425.4    453.2     57.2     6-6
    chan_clk: 377.4 ps at chan_clk_branch_7/Y, -16.4 ps from the mean register insertion 393.8 ps

The clock gate hangs one buffer below the root, where the tree stage's estimate put the gated registers
11.9 ps early at SS and 7.6 ps early at FF. On extracted wires they are 15.7 and 10.3 ps early, and the
skew runs from the earliest gated register to the latest free one at both corners. The ``chan_clk`` figures
repeat those of the clock-pin check on this database, within 25 ps at both corners. The SRAM clock pins come
after the register mean, except the two pins of one lookup table at FF (-1.2 and -0.7 ps), and the tables
of readers 0 and 1 in lanes 0 and 1 come latest.

Hold buffers
------------

Hold repair names its buffers ``hold<n>``. A buffer belongs to a scan link when the buffer chain through it
ends only on scan inputs (SI) and starts at a flop output or a ``scan_in`` port. A buffer ahead of a fork to
both a scan input and logic is counted as shared. Cells exclude macros, taps, fill and decap, as the sign-off
counts them (46,897 cells, 6,490.2 um2). Power is the TT table of the sign-off run, whose rows sum to
137.73 mW, 25.76 mW of it in cells.

=========== ======= ======== ========== ======== ========== ============ ============
Kind        Buffers Cells %  Area (um2) Area %   Power (mW) % of total   % of cells
=========== ======= ======== ========== ======== ========== ============ ============
scan link   567     1.21     41.3       0.64     0.092      0.07         0.36
functional  1,117   2.38     81.4       1.25     0.267      0.19         1.04
shared      14      0.03     1.0        0.02     0.002      0.00         0.01
all         1,698   3.62     123.8      1.91     0.361      0.26         1.40
=========== ======= ======== ========== ======== ========== ============ ============

Every hold buffer is a BUFx2_ASAP7_75t_R. The tree stage's checkpoint holds 1,617 of them, as its log
reports. The other 81 are added by ``repair_timing -hold`` in the route stage (flow/route.tcl), against the
global routes, and no later command adds, removes or renames one. The route log gives ``Inserted 1 hold
buffers`` (RSZ-0032), because that line and the last row of the repair's progress table count only what
the repair adds after its first pass. Held to its first pass (``-max_passes`` 1), the same repair on the
same checkpoint adds 79 buffers and reports 79. This was found by replaying the route stage's commands on a
copy of the rebuilt tree checkpoint and counting instance names after each command; the replay's instance
list equals that of the routed database. The table counts the database, not the logs, so its figures
stand. Against the sign-off's power figure of 185.2 mW the hold buffers are 0.19%.

=========================== ======= ========== ======== ======= ==========
Added by                    Scan    Functional Shared   All     Area (um2)
=========================== ======= ========== ======== ======= ==========
tree stage                  539     1,065      13       1,617   117.9
route stage                 28      52         1        81      5.9
=========================== ======= ========== ======== ======= ==========

The split was measured on the clean rebuild of release 1.0 made for release 1.1, whose totals equal the
table above. The 124 buffers of the second pass and the ECO counts of the first pass come from the same log
line and were not counted again on their databases, which no longer exist.

Tree builder crash
------------------

Without ``-no_insertion_delay`` the tree builder stops with signal 11 in ``odb::dbBTerm::getBBox``, called
from ``cts::LatencyBalancer::balanceLatencies``. On the placed database of run third-pass the crash came
after 56 s, and at the fault the object pointer was null: the balancer had taken the first block terminal of
``synth_clk``, which has none. The synthesizer's LEF declares ``clk_out`` as ``USE CLOCK``, and the database
treats such a pin as clocked, so it finds no driver on ``synth_clk`` and the balancer assumes that the clock
enters at a port. The same crash came with none of the tree stage's rewiring of ``chan_clk`` and the SRAM
pins, and the five-cell design of tests/cts_crash (a macro with a ``USE CLOCK`` output, a buffer, a register
and a clock gate with one register) reproduces it in 5 s. With that output set to ``SIGNAL`` the tree builds.
A plain buffer output flagged as clocked crashes the same way, so the fault is the tool's missing check and
not the macro.

With ``clk_out`` set to ``SIGNAL`` around ``clock_tree_synthesis``, a trial of the whole tree stage on the
same placed database (4 threads, 602 s, not routed) balanced the tree itself better (register spread at SS
68.4 ps against 265.3 ps straight after the builder), but the stage ended worse than the release layout:

=============================================== ================= =================
Tree stage figure                               release layout    balancing on
=============================================== ================= =================
register skew at SS, FF (ps)                    73.5, 49.4        102.0, 72.3
mean register insertion at SS (ps)              408.8             488.4
``chan_clk`` less mean at SS, FF (ps)           -15.2, +1.8       +7.7, +15.6
setup WNS at SS, hold WNS at FF (ps)            +9.1, +9.2        +2.1, +8.4
=============================================== ================= =================

With balancing the builder gives the clock gate a branch of its own off ``clock_root``, and the stage's step
that moves the gate up the tree searches only the register tree, so the gated registers stayed 31 ps early.
The balancing therefore needs that step reworked before it can replace ``-no_insertion_delay``, and it is
left for later work.

Not checked
-----------

TT and the scan shift mode were not measured. The hand-off SPEF files of SS and FF differ only in their
date line, because the views are extracted with one set of rules for every corner, so the corners differ
here by cell delay alone. The report was seen to fail on a missing SPEF (``FAIL ss: missing
.../mrc_ss.spef``) and on a SPEF cut after its first ten nets (``FAIL ss: ... gives no parasitics for the
tree net clock_root``), and the hold buffer report on a missing power table and on the first-pass table
(2,198 hold buffers against 1,698).
