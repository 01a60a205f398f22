Release 1.2 tree trials
=======================

The tree stage of level ``mrc_lp`` (lp/cts.tcl) was tried on one placed database of the level, built at
commit fbbe1e9's flow scripts from the ECO's netlist (``make lp-place``, placement setup WNS +31.3 ps). A
trial runs the stage with ``LP_CTS_TRIAL=1`` and stops before timing repair; it reports the registers'
insertion on the placement estimate at SS and FF, the chan_clk branch, the tree's buffers by master and the
clock group of ``report_power`` at SS with the default activity. That power figure only ranks the trials.
The same report on the tree stage checkpoint of release 1.0 gives 2.93 mW.

=========== ============================================= ========== ========== ====== ======== ======= =========
Trial       Settings                                      Skew SS    Skew FF    Leaves Dummies  Delay   Clock mW
=========== ============================================= ========== ========== ====== ======== ======= =========
A, D        clusters of 30 within 40 um, BUFx6f leaves    100.8      72.0       211    14       0       1.56
B           clusters of 20 within 30 um, BUFx4 leaves     121.9      70.6       \-     21       0       1.55
C           the builder's own clustering                  76.5       64.1       635    254      0       2.64
E           as C, trim of early subtrees                  51.0       40.2       635    254      399     \-
F           as A, trim against a moving target            52.5       41.7       211    14       183     \-
G           as A, trim against a fixed target             49.3       48.7       211    14       78      1.61
H           as G, chan_clk driven while measuring         59.5       24.9       211    14       \-      \-
stage       as H, count chosen for both corners           36.5       29.8       211    14       100     1.61
=========== ============================================= ========== ========== ====== ======== ======= =========

Skew is in ps, among all 6,110 register clock pins; the last row is the whole tree stage (``make
lp-cts``) after timing repair, whose power figure was read on its checkpoint with the same report.

With latency balancing on, the builder splits ``clock_root`` into the clock gate's tree and a register
tree, and without ``-no_insertion_delay`` it ran to the end once the synthesizer's ``clk_out`` was shown to
it as a signal (no crash in any trial). The leaf clusters decide the power: the builder's own clustering
gave 635 leaves with 254 dummy loads and 70% more clock power than clusters of 30. Smaller clusters with
BUFx4 leaves did not lower the power further and spread the free registers by 122 ps.

In every trial the builder's branches were spread by 60 to 80 ps at SS on the placement estimate, the far
west column and the correlator's north-east corner latest, and the gated registers came 45 ps early. The
stage therefore adds BUFx2 ahead of each subtree whose latest register is early, from the top down. Three
faults of that step were found and fixed in turn. Against a target that was raised every pass (F), the step
chased its own overshoot. Measured while the ``chan_clk`` port had no driver (G and the first full stage),
the registers' arrivals were about 90 ps off those of the finished stage and the gated registers still
came 18 to 25 ps early, so a provisional branch of eight buffers now drives the port while the tree is
measured. With the buffer count taken from the SS step alone (H), the gated tree was pushed 26 ps late at
SS, because one BUFx2 there is 36 ps at SS and 18 ps at FF while the gaps were alike at both corners. The
count is now the one that leaves the smaller of the two corners' errors.

Tree stage figures of the last row (build/mrc_lp/reports/cts_clock.txt)::

    ss: all 6110 register clock pins, insertion 534.8 to 571.3 ps, mean 556.0 ps, skew 36.5 ps
    ss: free 3998 register clock pins, insertion 534.8 to 567.3 ps, mean 554.1 ps, skew 32.5 ps
    ss: gated 2112 register clock pins, insertion 543.0 to 571.3 ps, mean 559.6 ps, skew 28.4 ps
    ff: all 6110 register clock pins, insertion 258.0 to 287.9 ps, mean 272.3 ps, skew 29.8 ps
    chan_clk: 10 buffers, latency less mean insertion +2.0 ps at ss, +15.8 ps at ff
    tree buffers: BUFx12 56, BUFx2 100, BUFx4 37, BUFx6f 211, dummy loads 14

The SS skew at the tree stage was 1.5 ps over the 35 ps target for the routed design, and FF met its
30 ps. This checkpoint was routed as run lp-first, because a better trim needs a finer delay step than one
BUFx2.

Tree stages
-----------

Four tree stages were built on the same placed database, each in a build folder of its own, from the
commit named. Hold buffers are counted in the checkpoint by instance name; slew is the worst clock input pin
at TT on the placement estimate, in a session with the TT libraries alone.

======= ======== ================================================ ========= ========= ====== ======== ==========
Stage   Commit   Change                                           Skew SS   Skew FF   Hold   TT slew  Routed as
======= ======== ================================================ ========= ========= ====== ======== ==========
first   fbbe1e9  as above                                         36.5      29.8      1,538  \-       lp-first
scan    a010e3e  scan chains stitched again in clock order        36.1      29.9      1,026  194.8    not routed
review  d1d45c0  BUFx8 leaves and SRAM buffers, root buffer,      71.0      41.1      883    \-       not routed
                 SRAM buffers hung after the trim
second  d1ff6b2  SRAM buffers above their leaf's delay buffers,   43.6      34.2      722    81.5     lp-second
                 power recovery
======= ======== ================================================ ========= ========= ====== ======== ==========

The scan order cut the hold buffers of the tree stage by a third, 678 to 202 on scan links, with the tree
unchanged. The TT session on that checkpoint found 57 clock pins over the sign-off's 60 ps, three of them
177 to 195 ps on the root net, which the mux drove to the tops of the two trees 50 to 140 um apart, and the
rest on BUFx6f leaves and BUFx4 SRAM buffers. The review stage fixed those and hung the SRAM buffers after
the trim, on their leaf's input net. Where that leaf had a delay buffer, the BUFx2 then drove the wire to
the macro and its registers came up to 50 ps late, the latest by 74 ps at SS. The second stage hangs each
SRAM buffer above its leaf's delay buffers with a chain of its own, and adds the power recovery step:

    lp_split_ties: 2 tie nets, 11 tie cells added, farthest load 211.7 um before, 14.5 um after
    lp_recover_power: 7315 cells changed, area 19903.3 -> 19833.4 um2, SLVT cells 8797 -> 3369
    lp_recover_power: setup WNS at ss 20.4 -> 20.1 ps, hold WNS at ff 10.0 -> 10.1 ps, hold WNS at ss 15.2 -> 15.2 ps
    lp_remove_needless_buffers: 224 candidates, 145 removed (112 BUFx2_ASAP7_75t_R, 23 BUFx2_ASAP7_75t_L, ...)

Its skew is still over the targets at the tree stage, 43.6 ps at SS and 34.2 ps at FF. The latest leaves lie
under the trunk buffers around (80, 90) um, whose long leaf wires also leave 35 clock pins over 60 ps at TT
on the estimate (81.5 ps at worst, an SRAM clock buffer's input). It was routed as run lp-second because the
session allowed one more routed run, and those figures are judged there on extracted wires.
