Trial netlist and placement
===========================

The first synthesis of the full design and its placement on the designed floorplan, at 909 ps from the
start. Both runs used ``make place`` at 8 threads (6 for the second) in a build folder of their own, the
first with ``LAGS=64`` on make's command line and the second with the RTL's default of 96.

Cell count and LAGS
-------------------

The count at synthesis, by unit, from ``reports/synth_units.txt`` (cells include buffers and ties, and no
column counts macros):

============== ========= =========
Unit           LAGS = 64 LAGS = 96
============== ========= =========
u_corr         10,694    16,101
u_combine      5,810     5,810
u_align_1      5,524     5,524
u_calib        5,130     5,049
u_cfg          2,060     2,079
u_align_0, 2   1,965     1,941
u_lookup       1,571     1,571
u_hist_0..2    1,358     1,358
u_history      1,303     1,303
u_ingress      702       702
u_synth_ctrl   162       162
total          40,965    46,266
============== ========= =========

The correlator grows by about 168 cells a lag, so 50,000 cells would need about 118 lags. The largest
allowed value, 96, comes nearest and gives 46,266 cells, 7.5% short of the estimate. Nothing was padded to
close the gap. Reader 1's alignment unit is three times the others because its flag store of 256 x 2 bits
is built from flip-flops, which puts the three alignment units at 9,400 cells against a first estimate
of 4,000.

After placement the block holds 43,842 standard cells (1,737 of them timing repair buffers), 7,151 taps and
23 macros, 51,016 instances in all. SLVT cells were 25% of the synthesized cells at LAGS = 64, under the
35% limit.

Floorplan
---------

The outline came out at 204.2 x 181.7 um (aspect 1.12) from 52% of the 19,060 um2 of instance area at
synthesis, and the placed utilization is 53.5%. The synthesizer sits at (5, 5) um inside its 55 x 55 um
corner. The floorplan check passed all 13 of its items on the placed database (aspect, utilization,
keep-out cells, rows and grid, pin sides, macro count, orientation and spacing, routing layers, supplies,
and eight scan chains of 759 or 760 flops).

.. image:: trial-place.png
   :width: 600

The picture shows the alignment column at the west edge beside the correlator, the twelve tables in four
lane columns with the multipliers in the channels between them, the banks along the south edge and the
history column in the east. The detector input registers sit against the west pins.

Timing
------

=================== ======== ======== ========= ======================================================
Run                 WNS (ps) TNS (ps) Hold (ps) Worst path
=================== ======== ======== ========= ======================================================
LAGS = 64, global   -40.2    -152.3   -6.8      before repair
LAGS = 64, placed   +23.6    0        -6.8      table byte to the weight multiplier
LAGS = 96, global   +18.2    0        -6.8
LAGS = 96, placed   +20.1    0        -6.8      ``u_calib.active_bank_reg`` to ``u_calib.agree_0[*]``
=================== ======== ======== ========= ======================================================

The placed design meets 909 ps at SS with scan, the clock gate, 5% OCV and 27 ps of uncertainty, so it is
inside the 5% mark of the trial. The worst path at LAGS = 96 starts at the calibration engine's bank select,
which fans out to the bank multiplexers of all three readers. The next ones are the table byte to the
multipliers (the byte flops in the lookup columns drive the channel) and the three-reader sum. The
detector inputs have at least +65.8 ps against their 590 ps input delay, the LLR outputs +222 ps and the
decision inputs +406 ps (LAGS = 64 run).

Own checks seen to fail
-----------------------

The floorplan check (``make check-floorplan``) failed 3 of its items and exited non-zero on a copy of the
placed database with the history macro turned to R90 and one flop moved into the synthesizer's keep-out.
The synthesizer views' check (``scripts/check_views.tcl``) failed with 6 faults on a broken copy of the
views (a pin off the M4 tracks, the M9 obstruction touching VDDA, a time unit of ns, ``clk_out`` as an
input, a missing ``lock`` and an extra pin in the model), and on a Liberty syntax error, a missing file and
an unset ``FLOW_HOME``. ``make ci-flow`` stops on any warning while the constraints are read.

What failed or was not checked
------------------------------

Hold (-6.8 ps) is not repaired before the clock tree. No clock tree, routing, IR or DRC has been run. The
synthesizer's control pins have no timing check in its view, so the paths to them are not bounded. The
first attempt to share one build folder between two runs mixed their checkpoints, and its figures were
discarded.

The first things to fix before the tree are the fan-out of ``u_calib.active_bank`` (one copy for each
reader) and the history's match compare that drives the update fields through an AND of fan-out 54.
