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
The rounding can only lower the starting utilization, by at most one row over the core height and one site
over its width, which is 0.093 points on the least core that the west stack and the south band allow. The
floorplan check therefore accepts a start from 51.9% to 52.0%.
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

Release 1.2 clock tree and power
--------------------------------

Release 1.2 (level ``mrc_lp``) is a new layout of the release 1.1 RTL for less power. It keeps the outline,
the macro places, the keep-out, the power grid and every pin of releases 1.0 and 1.1, so that a top can swap
its views for those of release 1.1. Synthesis is the frozen script on the patched copy, whose instance area
differs from release 1.0's 19,060 um2. The flow sizes the core from that area, so lp/outline.tcl runs the
level's floorplan at 52% times the ratio of its own area to release 1.0's, which gives the same
204.228 x 181.710 um outline, and stores release 1.0's area as the start that the floorplan check judges.
Placement, the clock tree and every later stage are free, and every stage except the tree runs the flow's own
script.

Power budget
~~~~~~~~~~~~

At TT on the locked workload release 1.1 draws 185.3 mW, of which the SRAMs and the synthesizer take
159.5 mW and the cells 25.8 mW. The cells' part splits into 8.04 mW of clock network, 9.98 mW of registers
and 7.80 mW of logic. The target of 182.5 mW asks for 2.8 mW, 11% of what the layout decides, and the clock
network must give at least 2.5 mW of it (at most 5.5 mW).

The sign-off's instance table of release 1.1 puts 7.77 mW of the clock network in its 730 BUFx12 (3.90 mW
internal, 3.86 mW switching of the nets that they drive). A clock net costs C V^2 f, 0.54 mW for each pF at
0.7 V and 1.1 GHz. The pins that the tree must drive set a floor:

=============================== ======= ============== ============ ==========
Load                            Count   Pin (fF)       Total (pF)   Power (mW)
=============================== ======= ============== ============ ==========
register clock pins (SDFHx1)    6,110   0.48           2.93         1.58
SRAM clock pins                 37      25             0.93         0.50
clock gate (ICGx1)              1       about 1        0.00         0.00
=============================== ======= ============== ============ ==========

Wire and buffer inputs come on top. The saving therefore has to come from the buffers themselves (fewer of
them, and smaller ones), from the 552 dummy loads and from shorter leaf wiring, not from the sinks.

Tree plan
~~~~~~~~~

The tree is built by the tree builder with its latency balancing on, from one root at the clock mux output
(``clock_root``), with the following structure:

=============================== ================= ===================================================
Part                            Cell              Sizing
=============================== ================= ===================================================
root buffer                     BUFx12            at the centre of the builder's two tree tops
trunk and inner levels          BUFx12            the builder's choice from BUFx4 to BUFx12
leaf clusters                   BUFx8             at most 30 registers within 40 um
SRAM clock pins                 BUFx8             one a pin, beside the pin
delay trim                      BUFx2             ahead of early subtrees, after the builder
``chan_clk`` branch             BUFx12            a chain from ``clock_root``, trimmed to the mean
=============================== ================= ===================================================

The sign-off holds every clock pin to 60 ps at TT, and that binds long before any capacitance limit. A leaf
of 30 registers within 40 um drives 14 fF of clock pins and the wire between them. In the kit's TT tables a
BUFx6f rises in 38 ps into 23 fF and 73 ps into 46 fF, and at the tree stage 57 clock pins of BUFx6f leaves
and BUFx4 SRAM buffers were over 60 ps at TT on the placement estimate. BUFx8 (0.85 fF input, 369 fF limit)
is the leaf and the SRAM pin's buffer. At 30 registers a leaf, the 6,110 registers need about 210 leaves
against 612 in release 1.1, and every level above drives fewer and smaller inputs. Clusters larger than 30
or wider than 40 um put the far registers' wire delay into the skew.

The builder picked BUFx12 for every inner level in every trial, each driving about four buffers, so the
inner levels are not sized by the plan. At the tree stage they are 56 to 58 cells.

The builder leaves the mux driving the tops of the gated tree and of the register tree over one net, and in
the level's first layout those lay 50 to 140 um apart, with edges of 180 to 195 ps at TT on the weak AO22x2.
A BUFx12 root buffer (``clock_root_driver``) is therefore placed at the centre of those loads, and the
``chan_clk`` branch starts from it.

The SRAM clock pins leave the root before the builder runs, as in releases 1.0 and 1.1, because the builder
would give the macros a tree of their own. After the delay trim, each pin gets its own BUFx8, driven from
the net ahead of the nearest leaf, above that leaf's delay buffers, with as many delay buffers of its own.
The SRAM is then clocked at its leaf's time. A 25 fF pin on a leaf would slow that leaf's registers, and a
buffer hung below a leaf's delay buffer made that BUFx2 drive the wire to the macro and brought its
registers up to 50 ps late.

The correlator's clock gate (``u_corr.u_bank_gate.u_icg``, 2,112 registers) is balanced by the builder. Its
latency balancing crashes on the synthesizer's ``USE CLOCK`` output pin (tests/cts_crash), so the tree stage
marks the pin of the synthesizer's master as a signal while the builder runs and as a clock again before
anything is saved. The views handed off are not changed. The builder balances with its own delay model, and
on the placement estimate its branches were still spread by about 75 ps at SS with the gated registers about
45 ps early. Delay buffers are therefore added ahead of a subtree whose latest register is early, from the
top of the tree down, so that a whole early branch takes one chain. The count is the one, up to eight, that
leaves the smaller error at the worse of SS and FF, and the step is the measured delay of the buffers
placed so far (about 34 ps at SS and 17 ps at FF). The target is the latest register, so the trim raises the
mean insertion. While the tree is measured, a provisional ``chan_clk`` branch of eight buffers drives the
port, because without it the registers' arrivals came out about 90 ps off those of the finished stage.

The builder adds a few dummy loads (inverters without output) to even out the loads of leaves at one level.
They are kept, because they are few (14 to 16 against 552 in release 1.1) and each is one inverter input.

The clock is routed on M4 to M7 with the builder's default rule (double spacing) on its root nets, as in
release 1.1, and its wires are estimated on M5 before routing. The ``chan_clk`` branch is built and trimmed
as in release 1.1, against the mean register insertion after the delay trim.

Other recovery
~~~~~~~~~~~~~~

Every register is already the smallest scan flop (SDFHx1) in RVT, so nothing is left to recover there.
Release 1.1's hold repair added 1,698 BUFx2: 567 on scan links, 1,117 on functional paths and 14 ahead of
a fork to both. Most functional chains start at a register.

A scan link is a flop's QN wired to the next flop's SI, so its hold slack at FF is about the clock-to-output
delay less the SI hold time and the 10 ps margin, less the amount by which the second flop's clock comes
later than the first's. The placement-ordered chains cross leaves in no particular order, so a link whose
clocks differ by more than a few picoseconds the wrong way needs a buffer. After the tree, the tree stage
therefore stitches each chain again: the chain keeps its flops, its ports and its scan-out buffer, the
flops are taken in bins of 5 ps of FF clock arrival, latest first, and within a bin by height, up and down
in turn. Every link then runs from a later clock to an earlier one, or within 5 ps. A chain crosses its
stripe once for each bin (four to six), so the scan wiring grows by about a stripe's height a bin.

The functional hold buffers follow the skew between registers of different leaves, and a tree with half
the skew of release 1.1 needs fewer.

After hold repair the tree stage recovers power on the placement estimate (lp/recover.tcl). Each tie net's
loads are split into groups no wider than 20 um, each with a tie cell beside it. Cells off the clock
network move to a slower flavour (SLVT to LVT to RVT) and repair buffers to a smaller size where every
path through the cell keeps the 20 ps setup margin and the hold margin, and repair buffers with one load and
slack both ways are removed. Clock cells, hold buffers, port buffers, scan-out buffers and the ``chan_clk``
branch are never touched. Each change that breaks a limit or worsens the worst slack is undone.

Fixing step on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layout is mended by a stage of its own (lp/fix.tcl, ``make lp-fix``) between routing and
finish, on wires extracted from the routed database with the kit's rules. Its session holds SS, TT and FF,
and it reads the constraints after the parasitics, so that the port budgets count from the same reference
register as the sign-off's. Read on the placement estimate, that register came 11.7 ps later on the routed
database of run lp-second, and setup read 11.7 ps better than the sign-off's.

The step works in this order:

1. Every tree buffer that drives a clock pin over 54 ps at TT, 6 ps inside the sign-off's limit, moves to
   the centre of its sinks and becomes a BUFx12. The tree builder placed five leaf buffers 13 to 22 um from
   their clusters, four of them in one row at y = 96.9 um, and their far registers saw 66 to 68 ps.
2. Slew and capacitance are repaired with a 10% margin. The power recovery chose slower flavours and
   smaller drivers on the placement estimate, and 81 data pins were over 320 ps at SS on the routed wires.
3. Setup is repaired to a 15 ps margin, against the goal of 10 ps.
4. Hold is repaired to a 15 ps margin, against the goal of 5 ps. The moved leaves' nets are estimated until
   they are routed again, and with a 10 ps margin the step left 4.0 ps on scan links out of a moved leaf.
   At 15 ps (run lp-third) it left 4.8 ps, and two of its buffers on a 107 um input wire came out about
   60 ps slower than estimated and broke setup by 46.1 ps.

Since run lp-third the tree stage moves every leaf buffer that stands more than 5 um from the centre of its
sinks there before legalization, so that the route stage's repair sees the leaves where they end up and the
fixing step should find no clock pin to mend. That tree stage has not yet been routed.

The changed and new cells are legalized with every other cell locked, and only their nets are routed again.
The step's summary (reports/fix.summary) gives its figures before and after, each on fresh extraction.
