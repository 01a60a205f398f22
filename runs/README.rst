Runs
====

Each run that decided something has a record beside this table. Timing is at SS with the SRAMs' typical
view derated by 10%, 5% OCV on cells and nets, 27 ps of setup uncertainty, scan flops and clock gates in,
and ideal clocks before the tree. Figures that rest on the SRAM views are estimates. The first-pass row is
the sign-off command's own: setup at SS, hold the worst of every mode and corner (TT in shift), DRC the
router's checker and the KLayout deck.

=================== ======== ============ ======== ======== ========= ========= ===== ========== =========
Run                 Commit   Stage        WNS (ps) TNS (ps) Hold (ps) Overflow  DRC   Area (um2) Cells
=================== ======== ============ ======== ======== ========= ========= ===== ========== =========
trial-place-lags64  69562ad  placement    +23.6    0        -6.8      not run   \-    18,838     45,771
trial-place-lags96  cc0e90b  placement    +20.1    0        -6.8      not run   \-    19,636     51,016
trial-cts           284d2f1  global route -26.8    -432.1   -2.5      0         \-    20,147     56,529
first-pass          6ceec86  sign-off     -11.1    -11.1    -9.4      0         0     19,994     54,404
second-pass         c2dad89  sign-off     -7.7     -21.4    -1.9      0         0     19,979     \-
third-pass          b9871e6  sign-off     +17.1    0        +0.1      0         0     19,976     \-
closure             b75dfdf  sign-off     +17.1    0        +0.1      0         0     19,976     \-
release-1.0         64336b9  sign-off     +17.1    0        +0.1      0         0     19,976     \-
eco-first           f9880cc  ECO route    +7.5     0        +8.5      \-        0     \-         \-
eco-tap             1f2d8d4  sign-off     +9.8     0        +8.5      \-        0     \-         \-
release-1.1-attempt 0e52aeb  ECO route    -316.4   -1017.7  +9.2      \-        0     \-         \-
eco-matched         562435c  sign-off     +14.3    0        +7.7      \-        0     \-         \-
release-1.1         09a311a  sign-off     +16.0    0        +8.1      \-        0     \-         \-
correlator-first    e507c0b  sign-off     +17.5    0        +7.8      \-        0     \-         \-
correlator-leaf     f739859  ECO route    +16.5    0        +8.4      \-        0     \-         \-
correlator-eco      1e14b3f  sign-off     +17.2    0        +7.9      \-        0     \-         \-
release-1.1.1       ac65739  sign-off     +17.2    0        +7.9      \-        0     \-         \-
lp-first            fbbe1e9  sign-off     +18.7    0        -8.4      0         0     \-         46,982
lp-second           d1ff6b2  sign-off     -7.6     -11.9    +0.3      0         \-    \-         46,403
lp-second-fix       11365d0  sign-off     +14.7    0        +4.0      \-        \-    \-         46,523
lp-third            8fecfa3  sign-off     -46.1    -46.1    +4.8      0         0     \-         46,668
=================== ======== ============ ======== ======== ========= ========= ===== ========== =========

The ECO rows give the flow session's figures after routing (both modes at once, hold not the sign-off's)
except eco-tap, whose figures are the sign-off command's on a layout with the patch nets unrouted, and
eco-matched, release-1.1, correlator-first, correlator-eco and release-1.1.1, whose figures are the sign-off command's
(eco-matched failed electrical on a rerouted constant net; release-1.1 passed every check with the release
bars, as did release-1.1.1; correlator-first passed the command and failed check-final-floorplan on a flop outside the scan
chains; correlator-leaf, stopped before its sign-off, failed the same check on unbalanced chains). The lp rows are the sign-off
command's figures on release 1.2's layouts, whose cells are its placed_cells figure. Area is
all instance area (cells, taps and macros). Cells count every instance, with 7,135, 7,151 and
7,152 taps and 23 macros; fill and decap cells are left out. Hold is read before any hold repair, which belongs to the clock tree stage. The LAGS = 64
run was made from the same flow before the parameter was set, in a build folder of its own.

runs/signoff.csv holds the sign-off command's main figures, written by ``signoff run --record`` on the
closure-signoff run; later runs are compared with it.

Records:

- trial-place.rst: the first full-size synthesis and placement, the choice of LAGS, and the placed timing.
- trial-cts.rst: the first clock tree and global route, and the pin access fault that stopped detailed
  routing.
- first-pass.rst: the first route to GDS, the pin access and clock gate fixes, the first whole sign-off
  run in both modes, the own checks, the ECO stage that did not route, and what to fix first.
- second-pass.rst: the grid over the SRAMs, SRAM clock buffers and port buffers, one make signoff from a
  clean clone, the remaining VSS drop and detector input misses, and the ECO stage that now routes.
- third-pass.rst: the denser grid and the hold repair that keeps the setup margin; every check passes.
- thin-hold.rst: why the 10 ps hold margin of the flow did not survive routing on the two thinnest paths.
- clock-tree.rst: the routed clock tree at SS and FF, the hold buffers, and the tree builder's crash.
- closure.rst: the locked outline goal, a clean-clone rebuild that repeated the layout byte for byte with
  lock passing, and the corrected hand-off models.
- release-1.0.rst: the release run with the release bars, from a clean clone of the release commit.
- eco-first.rst: the first routed run of the release 1.1 ECO, which lost setup on a net that the copied
  read multiplexer loaded.
- eco-tap.rst: the second, with tap buffers, whose patch nets were left unrouted by the incremental router.
- release-1.1-attempt.rst: the first release run of both levels, in which the routed patch nets failed
  setup, and the two repairs before routing that stopped the resizer.
- eco-matched.rst: the patch step's matched nets (and the equivalence failure that made them compare
  leaves), setup repair on the placement estimate, the fixing step on the routed database, and the slew of
  a rerouted constant net that the sign-off found.
- release-1.1.rst: the ECO built in the release clone, its record run, and the release run that signed
  off both levels with the release bars.
- correlator-eco.rst: the correlator repair built as an ECO on release 1.0 (levels and builds
  correlator-first and correlator-leaf, which failed check-final-floorplan, and the third build that passed
  the sign-off with its record run and every own check).
- release-1.1.1.rst: one release run of release 1.0 and release 1.1.1 from a clean clone with an empty build
  folder, which signed off both levels with the release bars and repeated correlator-eco's layout byte for
  byte.
- lp-tree.rst: release 1.2's tree trials on one placed database (clustering, latency balancing with the
  crash worked round, the delay trim) and its four tree stages (scan order, slew fixes, power recovery).
- lp-first.rst: the first routed release 1.2 layout, which met both power targets and failed hold, clock
  slew and a tie net's slew.
- lp-second.rst: the layout of the tree stage with every fix of lp-first, judged by the layout checks of the
  sign-off.
- lp-second-fix.rst: the fixing step on lp-second's routed database, the port budgets' reference register
  that the step first read on the placement estimate, and the hold left on scan links out of moved leaves.
- lp-third.rst: the level rebuilt at the release run's thread count with the fixing stage, the whole sign-off
  (setup broken by hold buffers on a long input wire, hold short of its goal), and the stale stitching
  record that check-scan found.
