Floorplan
=========

The block is a rectangle whose height is set by its macros and whose width by its area. Data enters at the
west edge, passes the alignment buffers, the correlator and the lookup tables, and leaves at the east edge.
The frequency synthesizer sits in the southwest corner. Every coordinate below is in micrometres from the
die's lower left corner. The floorplan script derives them from the synthesized netlist and the macro views
on every run, so the figures given here are those of the synthesis at ``LAGS`` = 96.

Outline
-------

The core stands 0.54 um (two rows) inside the die, so that the outermost rails keep their vias. The height
is the larger of two figures: the core area at the target utilization over the planned aspect of 1.13, and
the west stack, which is the tallest column of fixed parts:

======================================== =========
Item                                     Height
======================================== =========
synthesizer keep-out (5 + 45 + 5)        55.00
calibration bank pair                    42.00
three lookup tables                      84.00
core margin at the top                   0.54
west stack                               181.54
======================================== =========

The width is the core area at 52% utilization over the core height, counted as all instance area (cells
and macros) of the synthesized netlist, and at least the south band:

=========================================== =========
Item                                        Width
=========================================== =========
synthesizer keep-out                        55.00
two bank pairs (2 x (16.72 + 10 + 16.72))   86.88
channel west of the history                 10.00
history macro                               20.33
east strip                                  20.00
south band                                  192.21
=========================================== =========

Both figures are rounded up to the row height (0.27) and the site width (0.054). With ``LAGS`` = 96 the
synthesized instance area was 19,060 um2, which gave a die of 204.228 x 181.710 um, an aspect of 1.124 and
51.9% utilization of the core. The west stack set the height, only 0.4 um above the area's own figure.
With ``LAGS`` = 64 the area was 18,323 um2 and the die 196.344 x 181.710 um. An outline wider than 1.25 times
its height, or one in which a channel below falls under its minimum, stops the script.

Regions
-------

=================== =================================== ====================================================
Region              x, y                                Contents
=================== =================================== ====================================================
synthesizer         0 to 55, 0 to 55                    ``u_synth`` at (5.000, 4.992), 5 um keep-out
west strip          0 to 15, 55 to top                  ``det_*`` and ``chan_clk`` pins, input registers
alignment column    15 to 23.36, top - 100.8 to top     three buffers stacked and abutted, pins east
correlator          23.36 to the lookup block, 97 up    funnels and correlator
calibration         west of the lookup block, 55 to 97  third bank pair, histogram and calibration logic
south bank row      55 to 141.88, bottom                two bank pairs with facing pins
lookup block        history - 10 - 63.44 to history     four lane columns of three tables
                    - 10, 97 to top
history column      west of the east strip, 0.54 to      sample history, pins west
                    167.14
east strip          last 20 um                          ``llr_*`` and ``dec_*`` pins, output registers
=================== =================================== ====================================================

Rows stop 1 um from every macro and are kept down to 5 um of width, so the west strip, the multiplier
channels and the channels in front of SRAM pins hold cells. Every row segment ends in a tap cell, so no
cell lies more than 25 um from a tap. The keep-out is a hard placement blockage with no rows. While the grid is built it is obstructed on every
layer, so no digital grid wire enters it. Signal routing reaches the synthesizer's pins on its east edge
through the keep-out's east side. The synthesizer's LEF obstructs M1 to M8 over the whole macro, except an
access window on M4 around each signal pin, 0.3 um deep from the east edge and one track above and below
the pin. With the whole of M4 obstructed the router found no access point on any of its pins.

Macros
------

Every SRAM has its pins on one vertical edge, on the west edge in R0 and on the east edge in MY. No macro
is turned by 90 degrees. Every macro pin lies on M4 at 0.012 um plus a multiple of 0.048 um from the
macro's origin, so each origin is put on a multiple of the M4 pitch (0.048 um) to bring the pins onto the
router's tracks: downwards for macros hung from the top edge, upwards for those on the bottom edge. The
table columns are stacked at 28.032 um, the next multiple of the pitch, which leaves 32 nm between tables. Macros sit flush with the core edge, abut on their pinless sides, or keep channels
of at least 10 um. They obstruct M1 to M4, so signals cross them on M5 to M7.

=================================== ================== ====== =================================================
Instances                           Macro              Orient Place
=================================== ================== ====== =================================================
``u_align_0..2`` ``u_buffer``       fakeregfile_128x64 MY     alignment column, reader 0 on top, flush with the
                                                              top edge
``u_lookup`` ``g_reader[r]``        fakeregfile_64x64  MY, R0 column per lane k, reader r at row r from the
``g_lane[k]`` ``u_table``                                     top; lanes 0 and 2 MY, lanes 1 and 3 R0, so that
                                                              each lane pair faces a 15 um multiplier channel
                                                              and lanes 1 and 2 abut back to back
``u_hist_0..1`` ``u_bank_0..1``     fakeram_256x64     MY, R0 south row: bank 0 MY, 10 um channel, bank 1 R0
``u_hist_2`` ``u_bank_0..1``        fakeram_256x64     MY, R0 calibration region, same pair, under the lane 0
                                                              column and abutting its west edge
``u_history`` ``u_fifo``            fakeram7_2048x39   R0     history column, flush with the bottom edge, which
                                                              leaves 14 um above it and a channel of at least
                                                              10 um on its west side
``u_synth``                         freq_synth         R0     (5.000, 4.992)
=================================== ================== ====== =================================================

The lookup block stands 10 um west of the history, because the history's pins face that channel over the
whole macro height. The calibration pair's top is level with the lowest table, and it must stay above the
keep-out and at least 10 um above the south row, which is what fixes the west stack.

Like every macro, the synthesizer's y origin is rounded down to the M4 track grid, so it stands 4.992 um
above the south edge. Its 5 um keep-out therefore reaches 0.008 um beyond the block's south edge, which the
top must keep clear.

Pins
----

Pins lie on the tracks of M4 on the west and east edges and of M5 on the south edge, spread evenly over
their ranges.

=========================================== ====== ==========================================================
Ports                                       Side   Range
=========================================== ====== ==========================================================
``chan_clk``, ``det_data[95:0]``,           west   from 2 um above the keep-out to 2 um below the top, reader
``det_valid``, ``det_cfg``                         2 lowest like the alignment column
``llr_data``, ``llr_valid``, ``llr_resp``,  east   beside the lookup block, from its bottom edge to the top
``llr_tag``
``dec_bits``, ``dec_valid``, ``dec_good``   east   from 12 to 4 um below the lookup block
``ref_clk``                                 south  in the keep-out's east side, next to the synthesizer, or
                                                   under its pin where that faces south
``rst_n``, ``scan_*``                       south  in the gap between the south bank row and the history
=========================================== ====== ==========================================================

Power grid
----------

The block is fed through flip-chip bumps on M9. VDD and VSS bumps each form a 40 um grid, the two offset by
20 um in x and in y, centred on the die; a bump whose 16 um pad would reach into the synthesizer's keep-out
is left out. Every M9 strap stands under a column of bumps.

====== ============ ====================== ========================================================
Layer  Width (um)   Pitch (um)             Use
====== ============ ====================== ========================================================
M1, M2 0.018        0.54                   rails along the rows
M5     0.12         2.7                    straps between the SRAMs
M5     0.12         1.08                   straps over each SRAM, joined to its M4 pins
M6     0.288        2.7                    straps
M7     0.544        2.7                    straps
M8     2.0          5 (2.5 between nets)   mesh
M9     2.0          20 (10 between nets)   mesh, every other strap under a bump column
====== ============ ====================== ========================================================

The twelve lookup tables stand together in one block of the floorplan. With the core straps alone over
them (M5 at 5.4 um, M6 at 5.4, M7 at 10.8 and an M8 mesh of 1.6 um every 20), the first-pass layout dropped
6.0% on VDD and 6.9% on VSS there. With the macro straps on M5 and denser M6, M7 and M8 the second pass
still dropped 2.01% on VSS at the top edge, 20 um from the nearest VSS bump column. With M5 and M7 every
2.7 um and an M9 strap of each net midway between the bump columns, the third pass dropped as follows
(static analysis by the sign-off command, run third-pass-signoff on the layout of run third-pass):

====== ========== ======== =========================================================
Rail   Drop (%)   mV       Worst point
====== ========== ======== =========================================================
VDD    1.20       8.39     a lookup-table SRAM, (118.0, 139.0)
VSS    1.55       10.9     ``sram_clock_buffer_13``, (101.4, 178.7)
VDDA   0.0006     0.004    the synthesizer's VDDA bar, (16.2, 27.5)
VSSA   0.0006     0.004    the synthesizer's VSSA bar, (38.7, 27.5)
====== ========== ======== =========================================================

The synthesizer's rails drop almost nothing because its 6 mW enters at feed points on its own pin bars.

The digital drop is pessimistic. The analysis charges each macro with its Liberty power at TT plus the
figure that the specification's limits give as ``macro_mw``, so the two are counted together. A 128x64 or
64x64 register file then counts 7.53 mW (6.03 mW from Liberty and 1.5 mW from the limits), a 256x64 RAM
5.58 mW (3.08 and 2.5) and the 2048x39 RAM 7.09 mW (3.09 and 4.0). The 22 SRAMs draw 153.5 mW in the
analysis, where the specification gives them 41.5 mW, so about 112 mW of the 179 mW that the analysis
puts on VDD and VSS comes from the kit's SRAM Liberty alone. The power figure at TT (185.2 mW) counts the
macros the same way.

The grid takes about a quarter of M5, M6 and M7 over the core; M7 carries almost no signal wire.
The M5 straps over an SRAM start 1 um inside its west edge and end 0.6 um short of its east
edge, so that its pins keep their access on M5.

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between M8 and M9 0.114 um, which
keeps the cut spacing of the kit's rules. M8 and M9 carry no signal. The synthesizer has its own supply
nets VDDA and VSSA on its M9 pin bars, on which its dedicated bumps land, and no digital grid wire enters
its keep-out. The sign-off feed points are written by ``make power-sources``: five points along the M9 strap
under each pad, and five along each of the synthesizer's pin bars.

Clock tree
----------

``clk`` leaves the synthesizer and passes the clock mux ``u_clock_mux.u_mux``, whose output net
``clock_root`` is the root of one tree for every register and SRAM. Before the tree is built, the clock pins
and the mux output move from the port's net to ``clock_root``, so that ``chan_clk`` gets a branch of its own.
The 37 SRAM clock pins are taken off the root as well, because the tree builder would give the macros a tree
of their own and clock them well ahead of the registers.

The tree is built from BUFx12 alone: a root buffer and a clustered tree below it, with dummy loads
(inverters without output) that the builder adds to even out the leaves. It is built with
``-no_insertion_delay``, because the builder's latency balancing between the clock gate's tree and the
register tree crashes, so the builder does not balance the gated branch against the free branch. The crash
is a fault of the tree builder. The synthesizer's ``clk_out`` is declared ``USE CLOCK`` in its LEF, so the
database finds no driver on ``synth_clk``, and the balancer then reads the box of the net's first block
terminal, which does not exist (a null pointer in ``dbBTerm::getBBox``). The five-cell case in
tests/cts_crash shows it.

The correlator's clock gate (``u_corr.u_bank_gate.u_icg``, 2,112 registers) is placed with the correlator's
logic by global placement, and no region or fixed site holds it. The tree stage sets the level of the tree
that drives it. The builder makes the gate a sink of the register tree with a tree of its own behind it,
which brings its registers about 235 ps late at SS. The gate's clock input is then moved up the built tree,
along the path of nearest buffers from the root towards the gate, and it stays at the level where the gated
registers' mean insertion comes nearest to that of the free registers, at the worse of SS and FF with
placement estimates. In the current layout this is the root buffer's output (level 1).

Each SRAM clock pin then gets a BUFx12 of its own, driven from the input net of the nearest leaf buffer and
placed beside the pin (2 um west of a west-edge pin, 1 um east of an east-edge pin). The SRAM pins thus sit
at the leaves' level, and no leaf drives both registers and an SRAM.

The ``chan_clk`` branch is a chain of BUFx12 from ``clock_root``, evenly spaced on the straight line from the
mux to the port. Its length is trimmed after the tree, at most 40 buffers, until the latency at the buffer
that drives the port lies nearest the mean register insertion at the worse corner. Each corner is measured
against the master clock, because a generated clock's latency mixes the corners of a session. The branch is
kept unchanged through repair and routing, and its latency must stay within 25 ps of the mean register
insertion at SS and at FF.

=============================================== ========
Tree                                            Count
=============================================== ========
BUFx12 buffers                                  724
register tree, with the root buffer             453
behind the clock gate                           227
SRAM clock buffers                              37
``chan_clk`` branch                             7
dummy loads                                     552
buffer levels to a free register or SRAM pin    6
buffer levels to a gated register               5
=============================================== ========

The insertion figures below are those of the routed database of run third-pass, measured by ``make
report-clock-tree`` on the hand-off SPEF, one corner per session. Insertion is the arrival of ``clk`` at a
register clock pin, and skew is the largest insertion less the smallest.

=============================================== ========================== ==========================
Figure                                          SS (ps)                    FF (ps)
=============================================== ========================== ==========================
registers (6,092): min, mean, max               372.1, 393.8, 436.1        193.6, 207.9, 247.0
registers: skew                                 63.9                       53.4
free registers (3,980): min, mean, max, skew    381.4, 399.2, 436.1, 54.7  197.8, 211.5, 247.0, 49.2
gated registers (2,112): min, mean, max, skew   372.1, 383.5, 393.1, 20.9  193.6, 201.2, 207.1, 13.5
gated less free, mean                           -15.7                      -10.3
SRAM clock pins (37): min, mean, max            396.0, 425.4, 453.2        206.7, 227.6, 249.0
SRAM pins less register mean                    +2.2 to +59.5              -1.2 to +41.1
``chan_clk`` less register mean                 -16.4                      -1.2
=============================================== ========================== ==========================

With the gate hung by level alone, the gated registers arrive 15.7 ps (SS) and 10.3 ps (FF) ahead of the
free ones on average. The skew runs from the earliest gated register to the latest free one, 63.9 ps at SS
and 53.4 ps at FF, against 54.7 and 49.2 ps among the free registers alone.

Hold repair at the tree stage and at global route added 1,698 BUFx2 (1,617 and 81). They are 3.6% of the
46,897 cells and 123.8 um2 or 1.9% of the cell area. They draw 0.36 mW at TT, 0.26% of the 137.7 mW that
the sign-off's instance power table sums to, and 1.4% of the cells' share of it. Of these, 567 sit on scan
links, 1,117 on functional paths and 14 ahead of a fork to both.

Scan
----

After the floorplan every plain flop becomes the scan flop of the same size (DFFHQNx1 to x3 to SDFHx1 to x3).
Flops with an asynchronous reset and the first stage of every synchronizer stay out of the chains. After
global placement the scan flops are cut into eight vertical stripes of equal count, one chain each, west to
east; a chain runs up the west half of its stripe and down the east half, from ``scan_in[i]`` to
``scan_out[i]``, so the chain lengths differ by at most one.
