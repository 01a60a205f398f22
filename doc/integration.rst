Integration
===========

The ``mrc`` block merges the soft outputs of three read heads into one stream of 32-bit LLR words for the LDPC
decoder and recalibrates its lookup tables from the decoder's corrected bits. The SoC holds two copies, one
for each actuator, and every copy stands alone. Its own frequency synthesizer makes the 1.1 GHz block clock
from a 25 MHz reference, the block forwards that clock on ``chan_clk`` to its detector and decoder, and
flip-chip bumps land directly on its M9 grid. The function is given in the specification and the ports,
registers and packets in the Interface document.

Every figure below belongs to the routed layout of run ``third-pass`` or to the sign-off command's run on that
layout, ``third-pass-signoff``, which ended in SIGNOFF PASS (run record Third pass). Run ``closure`` rebuilt
that layout from a clean clone byte for byte, the same DEF and netlist, and signed it off again (run record
Closure). ``LAGS`` is 96 in this build.

Release 1.1, signed off by run ``release-1.1`` (run record Release 1.1), is an ECO on that layout: it keeps
every port, pin, pin position, the outline, the place of every cell of release 1.0 that it keeps (193 dead
gates of the old read multiplexer are removed) and the clock tree,
as the sign-off's frozen check holds, and adds the ``LOCK_LOSSES`` register. Its own views come from its own
build folder (below). The figures of this document are release 1.0's; release 1.1's sign-off figures are
setup +16.0 ps at SS and hold +8.1 ps (FF, an SRAM address pin).

Views
-----

``make finish`` writes the routed database, the netlist, the abstract and the GDS to build/mrc/.
``make views`` then extracts the routed design once per corner and writes the hand-off views to
build/mrc/views/, together with copies of the netlist, the abstract and the GDS. ``make views-eco1`` writes
the same set for the release 1.1 ECO from its own build folder, build/mrc_eco1/, to build/mrc_eco1/views/.

======================================== ============ ===================================================
File                                     Written by   Contents
======================================== ============ ===================================================
build/mrc/final.odb, final.def           make finish  routed database with fill
build/mrc/final.v                        make finish  netlist of the routed design, scan chains stitched
build/mrc/final.gds                      make finish  layout, SRAM and synthesizer cells empty
build/mrc/mrc.lef                        make finish  abstract
build/mrc/views/mrc_ss.lib, _tt, _ff     make views   timing model of the block, one per corner
build/mrc/views/mrc_ss.spef, _tt, _ff    make views   parasitics of the routed design
build/mrc/views/mrc.sdc                  make views   functional constraints, with the input drive
build/mrc/views/mrc_func_ss.sdc, ...     make views   constraints of each mode resolved at each corner
                                                      (see Constraints for the top)
build/mrc/views/final.v, final.gds,      make views   copies of the files of make finish
mrc.lef
======================================== ============ ===================================================

====== ========= =========== =================================================
Corner Voltage   Temperature Use
====== ========= =========== =================================================
SS     0.63 V    100 C       setup, port budgets
TT     0.70 V    25 C        power, IR drop, clock slew
FF     0.77 V    0 C         hold
====== ========= =========== =================================================

The three SPEF files come from one set of extraction rules and differ only in their date line, so the corners
differ by cell delay alone. The timing models are written at nominal delay. They carry neither the 5% on-chip
variation nor the clock uncertainty of the sign-off, which the top applies itself.

The synthesizer is the analog team's black box. Its views are the project's own and live in the checkout:
views/freq_synth.lef and views/freq_synth_ss.lib, _tt.lib and _ff.lib, with its simulation model under
models/. The check-views step of run third-pass found its LEF, Liberty and model in agreement. The kit's SRAMs
and the synthesizer have no layout, so their cells in final.gds are empty and must be filled with the real
macros' layouts at chip assembly.

Estimates
~~~~~~~~~

The kit's SRAM views are typical only. The sign-off uses the same typical Liberty at SS and FF and derates the
cell delay of the four SRAM macros by 10% (0.90 early, 1.10 late), so every SRAM timing arc and the SRAM share
of power and IR drop are estimates. The hold margin of 1.2 ps at FF ends on an SRAM data pin and is one of
them. Every timed path from an input port ends at a flop and every path to an output port starts at one, so
the port timing below does not rest on the SRAM views. The synthesizer's timing, power (6 mW) and supply pins
rest on the project's own views.

Outline and pins
----------------

The block is a rectangle of 204.228 x 181.710 um (37,110.3 um2, aspect 1.12, run third-pass) with its origin
at the lower left corner. The core stands 0.54 um inside the outline. The abstract is a ``CLASS BLOCK`` macro
with no ``SYMMETRY`` statement, so the orientation of each copy is set in the top's floorplan. It has 168
signal pins, each a shape of 0.024 x 0.24 um at the edge, on the tracks of M4 (west and east) and M5 (south).
Positions are the pin centres of the abstract of run third-pass, in micrometres from the origin, in R0.

========================================== ===== ===== ==================================================
Ports                                      Side  Layer Position
========================================== ===== ===== ==================================================
``chan_clk``                               west  M4    y 56.988
``det_data[95:0]``                         west  M4    y 58.236 (bit 95) to 177.228 (bit 0), reader 2
                                                       lowest
``det_valid``, ``det_cfg``                 west  M4    y 178.476, 179.724
``dec_bits[3:0]``                          east  M4    y 85.068 (bit 3) to 89.868 (bit 0)
``dec_valid``, ``dec_good``                east  M4    y 91.452, 93.036
``llr_data[31:0]``                         east  M4    y 97.068 (bit 31) to 159.564 (bit 0)
``llr_valid``, ``llr_resp``                east  M4    y 161.580, 163.596
``llr_tag[7:0]``                           east  M4    y 165.612 (bit 7) to 179.724 (bit 0)
``ref_clk``                                south M5    x 52.524, beside the synthesizer
``rst_n``, ``scan_clk``, ``scan_mode``,    south M5    x 143.868, 144.828, 145.788, 146.748
``scan_en``
``scan_in[7:0]``                           south M5    x 147.660 (bit 7) to 154.332 (bit 0)
``scan_out[7:0]``                          south M5    x 155.244 (bit 7) to 161.916 (bit 0)
``VDD``, ``VSS``                           \-    M9    straps across the block, see Supplies
``VDDA``, ``VSSA``                         \-    M9    bars over the synthesizer, see Supplies
========================================== ===== ===== ==================================================

The north edge has no pins. Signals are routed on M2 to M7 and the clock tree on M4 and above. M7 holds only
425 um of signal wire, and M1 none (run third-pass-signoff). M8 and M9 carry the supply mesh and no signal. M8
holds 2 um straps of VDD and VSS in turn every 2.5 um, and M9 holds 2 um straps every 10 um, under which the
bumps land. The abstract obstructs M1 to M9 over the whole width from y 0 to 181.193 um, which leaves a strip
of 0.517 um at the north edge that holds no geometry of the block. The top routes no signal and no supply over
the block, because the block uses every metal layer and its bumps need M9.

The synthesizer ``u_synth`` is placed at (5.000, 4.992) and measures 45 x 45 um. Its keep-out is the corner
from (0, 0) to (55.000, 54.992), which holds no cell, no digital grid and no foreign signal wire
(check-keepout, run third-pass). On the west and south the keep-out is the gap between the macro and the
outline, 5.000 um and 4.992 um wide. A neighbour that abuts the block along the first 55 um of the south edge
must therefore keep its cells, grid and wires at least 0.008 um off that edge to hold the required 5 um, and
one that abuts the west edge below y 55 may come up to the edge itself.

Orientation
-----------

Both copies may be placed in R0, MY, MX or R180. No orientation turned by 90 degrees is allowed, because the
kit's rows, gates and preferred routing directions are fixed. The keep-out lies wholly inside the outline in
every allowed orientation, and the timing views and parasitics do not depend on orientation.

============ ============== ====================================== ==================== ====================
Orientation  Synthesizer    Keep-out (x, y in um)                  ``det_*``,           ``llr_*``, ``dec_*``
                                                                   ``chan_clk``
============ ============== ====================================== ==================== ====================
R0           southwest      0 to 55.000, 0 to 54.992               west                 east
MY           southeast      149.228 to 204.228, 0 to 54.992        east                 west
MX           northwest      0 to 55.000, 126.718 to 181.710        west                 east
R180         northeast      149.228 to 204.228, 126.718 to 181.710 east                 west
============ ============== ====================================== ==================== ====================

In MX and R180 the reference, reset and test pins move to the north edge. MX and R180 reverse the order of the
pins along the west and east edges, and MY and R180 along the south edge. The keep-out rule of the previous
section moves with the synthesizer. A point (x, y) of the R0 outline lies at (204.228 - x, y) in MY and at
(x, 181.710 - y) in MX.

A mirrored copy (MY) is allowed. It puts the synthesizer in the southeast corner, 5.000 um from the east edge
and 4.992 um from the south edge, with ``ref_clk`` at x 151.704 on the south edge and ``chan_clk`` with the
detector pins on the east edge. Its east and south neighbours then see what the west and south neighbours of
an R0 copy see: pins on M4 and M5, no keep-out beyond the outline, and the 0.008 um clearance on the south
edge next to the synthesizer's corner. Two points need the top's care.

- Tracks. The outline is not a whole number of 0.048 um track pitches in either direction, so a mirrored
  copy must be placed at an origin that puts its mirrored pins back on the top's M5 tracks (MY) or M4 tracks
  (MX).
- Bumps. Mirroring swaps the x positions of the VDD and VSS bump columns. Relative to an R0 copy, an MY
  copy that shares one bump array must have its origin 20 um off in x (modulo 40 um). Together with the
  track rule this leaves a residue of 0.004 um, which the bump positions take.

The synthesizer's layout is not held by the project, so its owners must confirm that it may be mirrored. Its
abstract declares ``SYMMETRY X Y``.

Supplies
--------

The block is fed through flip-chip bumps that land on its M9 straps. VDD and VSS bumps form two 40 um grids,
offset by 20 um in x and in y and centred on the outline, with 16 um pads. A bump whose pad would reach into
the synthesizer's keep-out is left out, which removes four VDD bumps and one VSS bump. There are 21 VDD and 19
VSS bumps. Positions are pad centres in R0, as the sign-off of run third-pass-signoff fed them.

===== ================================================ ================================================
Net   Columns (x, um)                                  Rows (y, um)
===== ================================================ ================================================
VDD   12.114, 52.114, 92.114, 132.114, 172.114         10.855, 50.855, 90.855, 130.855, 170.855
VSS   32.114, 72.114, 112.114, 152.114, 192.114        30.855, 70.855, 110.855, 150.855
===== ================================================ ================================================

Left out are the VDD bumps at (12.114, 10.855), (12.114, 50.855), (52.114, 10.855) and (52.114, 50.855) and
the VSS bump at (32.114, 30.855). The sign-off fed each bump at five points 3 um apart along the M9 strap
under its pad, as the power sources of the sign-off configuration give them (written by
``make power-sources``).

The synthesizer has its own supply, at core voltage, from dedicated bumps. Its pins are M9 bars that run
across the macro from y 4.992 to 49.992 um, and the abstract shows them as the block's ``VDDA`` and ``VSSA``
pins.

===== ======================================== ====================================================
Net   Bars (x, um)                             Sign-off feed points
===== ======================================== ====================================================
VDDA  11.436 to 13.036, 19.436 to 21.036       x 12.236 and 20.236, y 21.492 to 33.492 in 3 um steps
VSSA  33.916 to 35.516, 41.916 to 43.516       x 34.716 and 42.716, y 21.492 to 33.492 in 3 um steps
===== ======================================== ====================================================

A 16 um pad centred between the two bars of a net covers both, at (16.236, 27.492) for VDDA and
(38.716, 27.492) for VSSA. These positions are off the 40 um grids, and the two pads stand 22.48 um apart,
closer than the 28.28 um between neighbouring VDD and VSS bumps of the core, so the package's bump rules must
allow them.

IR drop
~~~~~~~

The static drop was computed with ideal supplies at the feed points, at TT (0.70 V), with the power of the
sign-off's power analysis (run third-pass-signoff).

====== ==================== ==============================================
Net    Drop                 Worst point (um)
====== ==================== ==============================================
VDD    1.20% (8.39 mV)      a lookup-table SRAM, (117.998, 139.008)
VSS    1.55% (10.9 mV)      ``sram_clock_buffer_13``, (101.358, 178.740)
VDDA   0.0006% (0.004 mV)   ``u_synth``, (16.236, 27.492)
VSSA   0.0006% (0.004 mV)   ``u_synth``, (38.716, 27.492)
====== ==================== ==============================================

The specification's limit of 2% per rail (14 mV) is taken by the block alone, because no SoC grid lies between
bump and block. The drop of the package and bumps is not in these figures and adds to them, so a top that
holds 2% at the cells has 0.80% (5.6 mV) left for VDD and 0.45% (3.1 mV) for VSS. The VDDA and VSSA figures
cover only the pin bars, because the feed points lie on the bars themselves and the synthesizer's own supply
network is not modelled. The digital figures lean high, because the analysis counts every SRAM twice, by its
Liberty power and again by the specification's figure (Floorplan, section Power grid).

Clocking
--------

``ref_clk`` (25 MHz) reaches only the synthesizer. The synthesizer's output passes the clock mux, where
``scan_mode`` selects ``scan_clk`` instead, and one tree clocks every register and SRAM. A branch from the mux
output, built from the tree's buffer type, drives ``chan_clk`` on the west pin, where the detector and the
decoder take their clock. ``clk``, ``ref_clk`` and ``scan_clk`` are asynchronous to each other, and the two
copies' ``chan_clk`` are asynchronous to each other. ``chan_clk`` is held low whenever the synthesizer is
unlocked, so the neighbours lose their clock from power-up until lock and after every loss of lock or
synthesizer write (see Reset, initialization and firmware). In shift mode ``chan_clk`` carries ``scan_clk``.

The latency of ``chan_clk`` must equal the mean register insertion within 25 ps at SS and at FF. The clock-pin
check of run third-pass measured, on extracted wires:

====== ======================= =============================== ================= ==================
Corner Mean register insertion ``chan_clk`` at its driver      At the port       Limit
====== ======================= =============================== ================= ==================
SS     393.8 ps                377.4 ps, -16.4 ps from mean    378.1 ps, -15.7   within 25 ps
FF     207.9 ps                206.7 ps, -1.2 ps from mean     207.4 ps, -0.5    within 25 ps
====== ======================= =============================== ================= ==================

The run record Clock tree gives the same figures on the same database.

The block's Liberty relates every arc to the ``chan_clk`` output, because the block's clock starts inside the
block at the synthesizer and the neighbours see its edge at ``chan_clk``. ``make views`` models this by making
the ``chan_clk`` pin a second source of ``clk`` and taking the branch latency off the wire from the
synthesizer. In the models the registers are clocked on average 15.5 ps (SS), 5.0 ps (TT) and 0.4 ps (FF)
after ``chan_clk`` (run third-pass). The ``chan_clk`` pin itself has no arc, and the model has no arc from
``ref_clk`` to ``chan_clk``. The top creates the clock on the instance's ``chan_clk`` pin (909 ps) and
propagates it to the detector and the decoder. OpenSTA 3.1.0 reads such arcs with one warning for each of the
269 timing groups related to ``chan_clk`` in a model, and keeps them::

    Warning 1212: build/mrc/views/mrc_ss.lib line 85, timing group from output port.

Other tools may refuse an arc from an output pin.

Boundary budgets
~~~~~~~~~~~~~~~~

The port budgets are the specification's and stand in the sign-off limits. They count from the mean register
clock arrival, which the neighbours see at ``chan_clk`` within the match above. Setup uncertainty is 27 ps and
hold uncertainty 8 ps on every clock.

============== ========================================== ================================= ===============
Ports          Neighbour's budget at the block pin        Left to the block                 Basis
============== ========================================== ================================= ===============
``det_*``      valid at most 590 ps after the edge,       292 ps to the input registers     909 - 590 - 27
               unchanged until the edge
``dec_*``      valid at most 365 ps after the edge,       517 ps                            909 - 365 - 27
               unchanged until the edge
``llr_*``      captured with at most 410 ps of setup      valid at most 472 ps after the    909 - 410 - 27
               before the next edge and no hold time      edge
``chan_clk``   latency equal to the mean register         \-                                \-
               insertion within 25 ps
============== ========================================== ================================= ===============

The detector's traceback output is unregistered, so its 590 ps include its own logic and wire to the west
edge. ``chan_clk`` leads the mean register arrival by 16.4 ps at SS and 1.2 ps at FF. Data launched from
``chan_clk`` therefore reach the block's registers that much earlier than the budget assumes, which adds to
setup and takes from hold at ``det_*`` and ``dec_*``, and the ``llr_*`` outputs reach the decoder that much
later against its own clock.

Port timing
-----------

The block was signed off with every input driven by BUFx4_ASAP7_75t_R and every output loaded with 10 fF, in
both modes. The models leave the input drive out of their arcs, so that the top adds its own drivers. The
figures below are read from the models that ``make views`` writes at the release commit on the layout of run
``closure``, relative to the ``chan_clk`` edge at the block pin, at nominal delay. Setup and hold are the
larger of rise and fall. Output delays are read from the tables at 10 fF. A tool adds the pin's own
capacitance to the load (up to 3.92 fF on ``llr_data``, 6.24 fF on ``llr_valid`` and 27.3 fF on
``scan_out``), which puts ``llr_valid`` at 222.6 ps at SS (view check, run ``closure``).

========================== =========== ========== =========== ========== ===============================
Input                      Setup SS    Hold SS    Setup FF    Hold FF    Pin capacitance at SS
========================== =========== ========== =========== ========== ===============================
``det_data``, worst bit    187.8 ps    -97.1 ps   92.9 ps     -48.3 ps   0.56 to 0.91 fF
``det_valid``              159.3 ps    -54.0 ps   108.6 ps    -39.8 ps   0.68 fF
``det_cfg``                174.7 ps    -78.5 ps   112.8 ps    -53.2 ps   0.69 fF
``dec_bits[0]``            135.0 ps    -77.6 ps   78.6 ps     -48.6 ps   0.58 fF
``dec_valid``              129.1 ps    -49.3 ps   76.2 ps     -37.1 ps   0.59 fF
``dec_good``               134.5 ps    -77.0 ps   78.0 ps     -48.1 ps   0.63 fF
``rst_n``                  121.1 ps    \-         92.6 ps     \-         0.58 fF
``scan_in``, worst bit     206.4 ps    -71.5 ps   126.7 ps    -37.8 ps   0.56 to 0.60 fF
========================== =========== ========== =========== ========== ===============================

``dec_bits[3:1]`` reach no logic, because the history samples lane 0 only, and have no arc. ``scan_clk``
presents 15.8 fF and ``ref_clk`` 1.84 fF. Every hold requirement is negative, so no port needs data held past
the ``chan_clk`` edge. The worst setup bits are ``det_data[51]`` at SS and ``det_data[88]`` at FF, and the
worst hold bits ``det_data[62]`` and ``det_data[65]``. ``rst_n`` has no hold check, because it is asserted
asynchronously and released through the reset synchronizer.

========================== ============================ ============================
Output, 10 fF              Latest after the edge, SS    Earliest after the edge, FF
========================== ============================ ============================
``llr_data``               334.7 ps (``llr_data[2]``)   72.0 ps (``llr_data[30]``)
``llr_valid``              219.4 ps                     92.6 ps
``llr_resp``               283.1 ps                     117.3 ps
``llr_tag``                290.3 ps (``llr_tag[7]``)    105.2 ps (``llr_tag[3]``)
``scan_out``               268.5 ps (``scan_out[3]``)   82.2 ps (``scan_out[5]``)
========================== ============================ ============================

The earliest figures come from the same tables as the latest, which are built from the late path, so they
are later than the block's real earliest output (see the comparison below).

The sign-off itself timed the flat netlist with its parasitics, 5% on-chip variation and the clock
uncertainty. Each row below is the worst path of its check at that corner, and each of them is a boundary path
(run third-pass-signoff).

================================== =========== ==============================================
Check                              Margin      Path
================================== =========== ==============================================
output setup, SS                   +146.3 ps   ``u_combine.llr_data[2]_reg`` to ``llr_data[2]``
output hold, FF                    +54.2 ps    ``u_combine.llr_data[30]_reg`` to ``llr_data[30]``
hold, SS                           +11.9 ps    ``dec_valid`` to ``u_history.return_valid_reg``
hold, TT                           +6.6 ps     ``dec_valid`` to ``u_history.return_valid_reg``
setup, TT                          +117.7 ps   ``det_data[0]`` to ``u_ingress.beat_data[0]_reg``
================================== =========== ==============================================

The models were compared with a flat OpenSTA analysis of the same views at SS and FF, at nominal delay and
without uncertainty. The flat analysis read final.v with the corner's SPEF, the kit's cell and SRAM libraries
and the synthesizer's Liberty. It created the clocks of constraints/func.sdc, with ``chan_clk`` generated on
its port and propagated, so that clock reconvergence pessimism removal credits the part of the tree that the
branch and the registers share. The model was timed in a wrapper, with ``chan_clk`` created on the instance
pin. Both analyses drove the inputs with BUFx4_ASAP7_75t_R, loaded the outputs with 10 fF and timed every port
against ``chan_clk`` with zero delay. Setup and hold are the larger of rise and fall, and the latest and
earliest output the later and the earlier edge. The model's pin capacitance adds to the load here, so its
output figures are a little later than the tables above.

============================== =========== =========== =========== =========== =========== ===========
Figure                         SS, model   SS, flat    SS, model   FF, model   FF, flat    FF, model
                                                       less flat                           less flat
============================== =========== =========== =========== =========== =========== ===========
``det_data[0]`` setup          188.4 ps    193.5 ps    -5.1 ps     93.5 ps     95.5 ps     -2.0 ps
``det_data[0]`` hold           -123.9 ps   -128.4 ps   +4.5 ps     -63.1 ps    -65.1 ps    +2.0 ps
``det_valid`` setup            160.7 ps    163.6 ps    -2.9 ps     109.3 ps    110.4 ps    -1.1 ps
``det_valid`` hold             -55.3 ps    -58.5 ps    +3.2 ps     -40.5 ps    -41.9 ps    +1.4 ps
``dec_valid`` setup            130.3 ps    135.1 ps    -4.8 ps     76.8 ps     78.8 ps     -2.0 ps
``dec_valid`` hold             -50.4 ps    -55.1 ps    +4.7 ps     -37.7 ps    -39.6 ps    +1.9 ps
``llr_data[2]`` latest         335.6 ps    335.9 ps    -0.3 ps     139.8 ps    140.3 ps    -0.5 ps
``llr_data[2]`` earliest       324.5 ps    304.1 ps    +20.4 ps    138.5 ps    128.0 ps    +10.5 ps
``llr_valid`` latest           222.7 ps    232.1 ps    -9.4 ps     95.8 ps     107.1 ps    -11.3 ps
``llr_valid`` earliest         205.9 ps    186.0 ps    +19.9 ps    94.0 ps     90.5 ps     +3.5 ps
``llr_resp`` latest            283.9 ps    284.4 ps    -0.5 ps     121.6 ps    122.1 ps    -0.5 ps
``llr_resp`` earliest          273.0 ps    250.1 ps    +22.9 ps    117.6 ps    106.5 ps    +11.1 ps
============================== =========== =========== =========== =========== =========== ===========

The models of run third-pass differed from this analysis by far more, for two causes in ``make views``, both
since fixed. write_timing_model added its own load index to the 10 fF that the constraints already set on the
outputs, so an output driven by a small cell was read at about twice its load (``llr_data[2]`` 106 ps late at
SS). The register clock was also modelled with the early edge of the registers against the early edge of
``chan_clk``, which credited the branch and the tree with a spread that they do not share, and the inputs
asked about 10 ps too little setup. The model session now keeps the load off the outputs, and it takes the
early register edge against the late ``chan_clk`` edge less the spread up to the clock mux output, which both
share, as clock reconvergence pessimism removal does in a flat analysis.

Three differences remain, and they are limits of write_timing_model. It writes setup and hold as scalars
characterized at zero input slew, while the BUFx4 drive gives about 15 ps at SS. Over the 101 timed inputs
the models therefore ask 2.9 to 5.2 ps less setup than the flat analysis at SS and 1.1 to 2.1 ps less at FF,
and 2.6 to 4.8 ps more hold at SS and 1.0 to 2.1 ps more at FF. It characterizes the wire from an output's
driver to the pin without the external load, so ``llr_valid`` comes out 9.4 ps early at SS and 11.3 ps early
at FF, while the other LLR outputs are within 3.2 ps. It also writes one table per output, built from the late
path, so the earliest output of every LLR port reads 18.1 to 25.0 ps later than the flat analysis at SS and
3.5 to 12.3 ps later at FF. The earliest LLR output at FF is ``llr_data[30]``, at 60.5 ps in the flat
analysis and 72.3 ps in the model, so a hold check of the decoder against the models is optimistic by up to
12.3 ps at FF. The models also leave out the on-chip variation of the block's clock tree, about 20 ps at SS on
each side of a boundary path, which the sign-off margins above include.

The top closes hold at the boundary with the detector and the decoder on the flat views (final.v with the
corner's SPEF and the corner's functional SDC of the next section), as the block was signed off. A top that
times the boundary on the models instead adds the measured differences as margin. It adds 6 ps to the setup
of every ``det_*`` and ``dec_*`` input, takes the latest ``llr_valid`` 12 ps later, and takes the earliest
output of every ``llr_*`` port 25 ps earlier at SS and 13 ps earlier at FF.

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

For a flat analysis of final.v with a corner's SPEF, ``make views`` writes the constraints of both modes at
every corner. They are plain SDC, with numbers in place of the sign-off's procedures, so that OpenSTA reads
them without the sign-off installation.

=================================== ========== ======
File                                Mode       Corner
=================================== ========== ======
build/mrc/views/mrc_func_ss.sdc     functional SS
build/mrc/views/mrc_func_tt.sdc     functional TT
build/mrc/views/mrc_func_ff.sdc     functional FF
build/mrc/views/mrc_shift_ss.sdc    shift      SS
build/mrc/views/mrc_shift_tt.sdc    shift      TT
build/mrc/views/mrc_shift_ff.sdc    shift      FF
=================================== ========== ======

Each file holds its mode as the sign-off applied it. The functional files hold ``clk`` on ``u_synth/clk_out``
at 909 ps, ``ref_clk`` at 40 ns, ``chan_clk`` generated on its port, the uncertainty and derates,
``scan_mode`` and ``scan_en`` at 0, the exceptions for ``rst_n`` and the synthesizer's ``lock``, the port
budgets, the 10 fF loads and the BUFx4 input drive. The shift files hold ``scan_clk`` at 10 ns, ``scan_mode``
at 1 and the 4.0 ns port budgets of the Scan section. The sign-off counts each port budget from the clock
arrival at one register near the mean register arrival, and it chooses that register in each corner's
session. The resolved files carry the arrival itself, taken in an OpenROAD session with the routed database,
the corner's extracted parasitics and the propagated tree. It is added to every input delay and taken off
every output delay, the latest arrival for ``-max`` and the earliest for ``-min``, and the first lines of the
file name the register and both arrivals. A file is therefore right at its own corner only, and the top
reads the file of the corner that it times. The files name the block's internal pins, so they serve the flat
analysis and not the Liberty models.

``make views`` reads every file back in a plain OpenSTA session on final.v with the corner's SPEF. It fails
on a command that is not SDC, a Tcl variable or procedure, a reference pin or a warning while the file is
read. It also fails when a setup or hold slack differs by more than 0.1 ps from the slack that the committed
constraints (constraints/func.sdc or constraints/shift.sdc) give on the routed database at that corner. The
slacks compared are the WNS and the worst slack of the paths from every input and to every output. On the
release 1.0 layout, rebuilt from a clean clone, every file agreed with its committed constraints within
0.001 ps over the 170 ports at SS, TT and FF in both modes (functional setup WNS +17.08 ps at SS, shift hold
WNS +0.11 ps at FF).

build/mrc/views/mrc.sdc keeps the functional constraints of the SS session with the register as a reference
pin, which is right at SS only. A top that uses the Liberty models instead creates ``chan_clk`` on the
instance pin and sets the neighbours' real paths against it.

Reset, initialization and firmware
----------------------------------

The rules below are those of the Interface document (sections Resets, Arming, Detector stream and Decision
return) and of the specification (sections Clocks and resets, Synthesizer, Alignment, and History and
histograms).

- ``rst_n`` is asserted asynchronously and must stay low for at least 32 ``ref_clk`` periods (1.28 us). It
  sets ``SYNTH_CONTROL`` to 0x0000042C (1.1 GHz) and does not reset the synthesizer, which runs from
  power-up.
- The internal reset is released after 32 consecutive cycles of synchronized ``lock``, at power-up too.
  The block then initializes for exactly 256 cycles and accepts its first beat in the cycle after. A beat
  sent earlier is ignored without a count, and ``dec_valid`` is ignored as well. The block has no ready
  output, so firmware learns that beats are accepted from the response to a read (of ``ID``, for example).
  The testbench accepts the first beat in a window of 257 to 300 ``chan_clk`` edges after the first edge
  that follows the rise of ``rst_n`` (Verification, section First accepted beat).
- A write to ``SYNTH_CONTROL`` resets the block in the cycle in which it takes effect and is sent only with
  the stream idle. Beats in flight and their responses are lost. The internal reset is then held for at
  least 128 ``clk`` cycles, longer than the synthesizer takes to drop ``lock`` (80 ns), and is released after
  32 cycles of lock and followed by the 256-cycle initialization. When the write changes the setting,
  ``lock`` falls and ``clk_out`` stops at least 8 cycles later, so ``chan_clk`` stops for both neighbours
  until the synthesizer relocks. The testbench's window for the first accepted beat is 384 to 428 edges
  after the edge in which the write acts.
- ``SYNTH_CONTROL`` accepts a write only once the initialization after the last ``rst_n`` has ended, never
  while ``scan_mode`` is high, and a second write only after the initialization that follows the first.
- A loss of lock asserts the internal reset two to three cycles after ``lock`` falls, with the same release
  and initialization.
- From release 1.1, ``LOCK_LOSSES`` (0x0041) counts the falls of synchronized lock that
  reset the block, saturates at 65535, survives the internal reset and is cleared only by ``rst_n``; ``ID``
  reads 0x4D524302 (0x4D524301 in release 1.0, where 0x0041 reads 0). Firmware reads it after the
  initialization that follows a loss, to learn that the neighbours lost ``chan_clk`` and that beats and
  responses were lost. The relock after a ``SYNTH_CONTROL`` write is not counted. After a scan test the
  count is defined only after an ``rst_n`` pulse that begins once ``scan_mode`` has fallen (Interface
  document, Losses of lock).
- Sampling and return counting are disarmed after every reset. Firmware arms them (``CONTROL`` bit 0) only
  when the decoder holds no LLR word at all, from before or after the reset, because the block cannot see
  the decoder's contents. The block refuses an arm until 8 + D1/4 cycles after the last LLR beat, counts the
  refusal in ``ARM_REFUSED`` and leaves ``STATUS[1]`` at 0.
- Zone offsets are changed only with the stream idle for at least 300 cycles before and after the write,
  and the least zone offset is at least LAGS/2 bits (48 bits in this build).
- The decoder returns one decision beat for every LLR word, in order, with ``dec_good`` constant over a
  codeword. The history holds enough samples for a decoder latency of up to 16,384 words without a drop.

Scan
----

Scan shift runs at 100 MHz on ``scan_clk`` with the synthesizer bypassed. ``scan_mode`` high makes
``scan_clk`` the block clock and blocks synthesizer writes, and ``scan_en`` high shifts. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]``. SDFH flops have only QN, so a chain of odd length inverts. The chains
hold 6,075 of the 6,092 registers. Flops with an asynchronous reset and the first stage of every synchronizer
are left out. The scan shift simulation shifted through every chain of the final netlist without a mismatch
(check-scan, run third-pass).

===== ====== ============== =====================================================================
Chain Flops  Polarity       First and last flop
===== ====== ============== =====================================================================
0     759    inverting      ``u_ingress.beat_data[83]_reg`` to ``u_align_2.keep_data[42]_reg``
1     759    inverting      ``u_align_2.keep_data[47]_reg`` to ``u_ingress.bypass_data_2[87]_reg``
2     760    non-inverting  ``u_cfg.read_address_3[1]_reg`` to ``u_corr.bank_0[0][153]_reg``
3     759    inverting      ``u_hist_2.modify_data[3]_reg`` to ``u_hist_0.modify_data[12]_reg``
4     759    inverting      ``u_hist_0.modify_data[8]_reg`` to ``u_calib.disagree_low[0][2]_reg``
5     760    non-inverting  ``u_calib.disagree_low[1][3]_reg`` to ``u_calib.disagree_low[1][6]_reg``
6     759    inverting      ``u_hist_1.modify_data[3]_reg`` to ``u_hist_1.modify_data[5]_reg``
7     760    non-inverting  ``u_hist_0.modify_agree_reg`` to ``u_history.head[1]_reg``
===== ====== ============== =====================================================================

In shift mode every input and output is timed at 4.0 ns against the mean arrival of ``scan_clk``, with a
minimum of 0. The hold margin in shift is thin, +0.1 ps at ``scan_in[4]`` at FF (run third-pass-signoff), so
``scan_in`` must not change before the mean arrival of the shift clock's edge. ``rst_n`` is held high during
shift.

In functional mode ``scan_mode`` and ``scan_en`` must both be held low. The models and mrc.sdc assume them at
0. With ``scan_en`` low ``scan_in`` reaches no register, and ``scan_out`` follows the last flop of its chain
with a budget of 400 ps. Because ``scan_mode`` clears the synthesizer's write permission and the registers
hold scan data afterwards, ``rst_n`` is asserted before functional use.

Power and clock tree
--------------------

The power at TT is 185.2 mW (run third-pass-signoff), from the testbench's workload run (``test=workload``) on
the routed netlist without cell delays, with ``ref_clk`` at 40 ns over 68.6 us of simulated time. The workload
carries 32 sectors of 2048 beats at full rate with 60-cycle servo gaps, reader delays of 36, 32 and 29 bits, a
decoder latency of 5000 words and an engine update every eight sectors. All 172,589 instance pins were
annotated, and glitch power is left out.

=================================== ==========
Part                                Power (mW)
=================================== ==========
clock tree and clock gates          8.03
sequential cells                    9.96
combinational cells                 7.77
22 SRAMs                            153.46
synthesizer                         6.01
total                               185.23
=================================== ==========

The SRAM figure is an estimate. It counts each SRAM by the kit's typical Liberty (about 112 mW) and again by
the specification's figure (41.5 mW), as the IR analysis does (Floorplan, section Power grid). The
synthesizer's share is the specification's figure of 6 mW.

Clock tree
~~~~~~~~~~

The run record Clock tree measured the tree of the third-pass database on the hand-off SPEF. The tree holds
724 BUFx12 buffers: 453 in the register tree with its root, 227 behind the correlator's clock gate, 37 SRAM
clock buffers and 7 in the ``chan_clk`` branch, with 552 dummy loads. A free register or an SRAM pin is 6
buffer levels from the root and a gated register 5.

======================================== ========================== ==========================
Figure                                   SS                         FF
======================================== ========================== ==========================
register insertion: min, mean, max       372.1, 393.8, 436.1 ps     193.6, 207.9, 247.0 ps
register skew                            63.9 ps                    53.4 ps
gated registers less free, mean          -15.7 ps                   -10.3 ps
SRAM clock pins less register mean       +2.2 to +59.5 ps           -1.2 to +41.1 ps
``chan_clk`` less register mean          -16.4 ps                   -1.2 ps
======================================== ========================== ==========================

The clock slew is at most 26.8 ps at TT against a limit of 60 ps, and the tree draws 8.0 mW at TT (run
third-pass-signoff).

Not checked
-----------

The block has not been placed in a top, so no orientation, abutment or bump map was tried. The mirrored
synthesizer layout, the package's rules for the synthesizer's bumps and the drop of the package were not
checked. The models were compared with the flat analysis at SS and FF on the functional ports only, not at
TT and not on the scan ports, and the differences that remain were measured, not removed. The models were
read by OpenSTA only, and so were the resolved SDC files. Shift-mode timing at the top was not exercised.
