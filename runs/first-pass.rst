First full pass
===============

The LAGS = 96 design taken from synthesis to a routed database and GDS, and the sign-off command run whole
in both modes. The flow ran in a build folder of its own with make at 7 and 8 threads, on the stage inputs of
commit 2f7d601, which stay unchanged through commit 6ceec86. The RTL is that of commit a05b9f9, at which it
is now frozen. The sign-off run on it is named
``first-pass`` below; the ECO stage and the run after it are in the second half of this record.

Results
-------

=================== ======== ======== ========= ======== ====== =====================================
Stage               WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Note
=================== ======== ======== ========= ======== ====== =====================================
placement           +46.2    0        -6.8      \-       \-     ideal clocks
clock tree          +2.5     0        +3.8      \-       \-     SS and FF loaded, after hold repair
global route        -33.6    -808.0   -3.4      0        \-     estimated from the global routes
global route, fixed -3.6     -6.4     +7.1      0        \-     after repair and incremental route
detailed route      -11.1    -11.1    -3.4      \-       0      extracted, SS and FF
=================== ======== ======== ========= ======== ====== =====================================

====== ============================= ======== =================================
Corner Register insertion (ps)       Skew     ``chan_clk`` less mean insertion
====== ============================= ======== =================================
SS     386 min, 408 mean, 498 max    112 ps   -14.7 ps
FF     190 min, 204 mean, 251 max    60 ps    +2.2 ps
====== ============================= ======== =================================

Global routing used 322,646 um of wire with no overflow, so the congestion report lists no box::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              636321        136284           21.42%             0 /  0 /  0
    M3              817851        162321           19.85%             0 /  0 /  0
    M4              632197         46482            7.35%             0 /  0 /  0
    M5              726071         26160            3.60%             0 /  0 /  0
    M6              570889         48256            8.45%             0 /  0 /  0
    M7              575586          1147            0.20%             0 /  0 /  0

The layout picture (first-pass.png, ``make gds-picture``) shows M3 to M7 and the cell outlines of the
GDS; the synthesizer's corner holds no wire.
Detailed routing took 66 minutes at 7 threads and 19.6 GB, with 13,489, 1,364, 853, 16 and 0 violations
after its five passes, and left 249,991 um of wire and 482,039 vias. No antenna rule applies in the kit.
Hold repair after the tree added 2,083 buffers and the repair at global route 115 more.

Diagnosis
---------

Pin access. The first detailed route stopped with ``[ERROR DRT-0073] No access point for u_synth/ref_clk``.
Cutting the synthesizer's M4 obstruction around its pins was not enough. A one-macro test (the synthesizer
alone in a 60 um die, with three nets to ports) stopped at the same error. The router reaches a macro pin
through a via to M5, as it does on the SRAMs, whose LEFs obstruct only M1 to M4. With M5 open 0.2 um
around each pin the test routed, and with M4 obstructions 0.048 um from the pins it left spacing faults,
because an obstruction counts as wide metal (0.072 um spacing). The LEF now keeps M4 windows of 0.096 um
and M5 windows of 0.2 um, each 0.3 um deep from the east edge. Over a thousand DRT-0418 warnings came from
SRAM origins off the M4 track grid. Every macro origin now lies on a multiple of 0.048 um, and none is left.

Clock gate. With the gate as a sink of the register tree, the 2,112 registers behind it came a whole second
tree late. The tree stage now moves the gate up the built tree, level by level towards its place, and keeps
the level whose registers' mean insertion is nearest the others'::

    cts: gate u_corr.u_bank_gate.u_icg on clock_root (level 0): gated registers -68.3 ps at ss, -33.0 ps at ff
    cts: gate u_corr.u_bank_gate.u_icg on clknet_0_clock_root (level 1): gated registers -11.9 ps at ss, -7.6 ps at ff
    cts: gate u_corr.u_bank_gate.u_icg on clknet_1_0_0_clock_root (level 2): gated registers +34.0 ps at ss, +15.2 ps at ff
    cts: gate u_corr.u_bank_gate.u_icg on clknet_leaf_173_clock_root (level 6): gated registers +234.9 ps at ss, +123.0 ps at ff

Skew at SS fell from 261 to 112 ps, setup after the tree from -29.4 to +2.5 ps, and hold buffers from
4,269 to 2,083.

Sign-off, first-pass
--------------------

``signoff run signoff/mrc.toml`` (the command that ``make signoff`` runs) took 29 minutes at ``-j 8``::

    SIGNOFF FAIL mrc (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

=========== ============================================================== =====================================
Check       Tool's line                                                    Cause and what followed
=========== ============================================================== =====================================
structure   3 unread inputs not listed under [[allow]]: dec_bits[1],       by design: the history samples lane 0
            dec_bits[2], dec_bits[3]                                       only; listed under [[allow]]
crossings   rst_n to u_synth_ctrl.cp_trim[0]_reg: stage 1 of 2 must feed   the synthesizer's settings, permission
            one flip-flop of its own clock (12 such); 14 crossings in      flag and internal reset are cleared by
            shift with no [[crossing]] entry                               rst_n itself; entries added with the
                                                                           reason
electrical  5 ports meet logic with no buffer or pad between: det_cfg,     port buffers in the ECO stage
            det_valid, rst_n, scan_in[1], scan_in[2]
slack       setup/func/SS -11.1 ps, u_calib.active_bank_reg/QN to          setup and hold repair on extracted
            u_calib.disagree_0[14]_reg/D; hold/shift/TT -9.4 ps,           wires in the ECO stage
            det_valid to u_ingress.beat_cfg_reg/D (2 to 4 endpoints in
            each corner)
clocks      slew/func/TT 128.49 ps (at most 60),                           the SRAM clock pins hung on register
            u_lookup.g_reader[0].g_lane[3].context_3[0]_reg/CLK; 59 of     leaves load them; each SRAM pin gets
            6092 pins over                                                 a buffer of its own in the ECO stage
ir          drop/VDD 5.9976% (at most 2), 42 mV at                         open: the SRAMs' M4 bars are fed only
            u_lookup.g_reader[1].g_lane[2].u_table.u_macro; drop/VSS       from the M5 straps
            6.8551%, 48 mV at u_lookup.g_reader[0].g_lane[2]
record      runs/signoff.csv has no row for mrc                            the run after the ECO is recorded
=========== ============================================================== =====================================

Every other check passed: lock, placement, design, size, equiv, parasitics, corners, lvs (traced metal, no
device extraction, since the kit has no LVS deck), grid, routing, coverage, exceptions, constrained, sdc,
bench, power (184.95 mW), gatesim, macros, drc (80 of 399 windows, as the command draws them), mutants, rtl
and goals. The worst setup paths run from ``u_calib.active_bank_reg`` to the calibration counts (+13 to
-11 ps), and the worst hold path from ``det_valid`` to ``u_ingress.beat_cfg_reg`` (-4.4 ps at FF). Figures
that touch the SRAMs are estimates, because their views are typical only.

Own checks
----------

Each ran by its make target on the final database and netlist of this pass (the targets that ``make
signoff`` runs after the command):

=================== ==================================================================== ======
Check               Result                                                               Status
=================== ==================================================================== ======
check-views         12 signal pins, 4 supply stripes, 0 faults                           pass
check-final-        13 of 13 items                                                       pass
floorplan
check-keepout       no instance, no grid shape of another net (72,440 checked), and no   pass
                    signal wire over u_synth outside its 12 pin windows
check-clock-pin     ``chan_clk`` -16.3 ps from the mean insertion (408.2 ps less) at SS, pass
                    -1.9 ps at FF, each extracted in a session of its own
check-cells         SLVT 9,222 of 47,229 cells (19.5%), utilization 54.5% (51.9% at      pass
                    synthesis)
check-scan          8 chains of 759 and 760 flops shifted through the final netlist,     pass
                    800 bits each, no mismatch
check-four-state    no unknown or floating control output 457 cycles after release       pass
views               Liberty and SPEF for SS, TT and FF, each in a session of its own;    pass
                    ``llr_valid`` 230.2, 150.0 and 107.3 ps after ``chan_clk``
=================== ==================================================================== ======

The keep-out check was seen to fail on edited copies of a database (a buffer moved into the keep-out, a VDD
strap across it, a signal wire 6 um into the macro), the clock-pin check on a branch cut short (-290.8 ps),
and the cell check on a copy with half the RVT cells swapped to SLVT (56.4%).

ECO stage
---------

flow/eco.tcl buffers the inputs that meet logic directly (six ports), gives each of the 37 SRAM clock pins
a buffer of its own beside the pin, and repairs setup and hold on extracted wires. On extracted wires before
its changes it read setup -11.1 ps and hold -3.4 ps, the sign-off figures to the tenth. Its repair added 66
hold buffers. Its detailed route, with the wires of the 52 touched nets removed, routed every net again over
the kept wires and stood at 1,076,208 violations after 90% of its first pass, so it was stopped. The stage
is not in the flow's chain (the finish stage reads the routed database), and none of its figures stand.

A second whole sign-off run (``first-pass-2``) on the same layout, with the unread ``dec_bits`` bits listed
under [[allow]] and the synthesizer's reset crossings given their reason, recorded runs/signoff.csv.
It took 21 minutes at ``-j 10``::

    SIGNOFF FAIL mrc (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

structure (7 of 7) and crossings (8 of 8) passed, and the four failures kept the figures of the first run
to the digit. Each now stands in signoff/pending, which a run reads when it starts; a later run of the
electrical check alone reported it as open, and a third whole run (``first-pass-3``, 27 minutes at
``-j 12``) ended::

    SIGNOFF OPEN mrc (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

Two faults of the flow showed in this pass. The finish stage looked for a checkpoint named finish.odb, so it
ran again while the first sign-off run was starting; the two finish runs read the same routed database, and
the second sign-off run read the settled files. The makefile now checks final.odb.

What to fix first
-----------------

1. Clock tree: give each SRAM clock pin its own buffer at the tree stage, driven from the net ahead of its
   leaf, to clear the clock slew misses.
2. ECO: route the touched nets alone (the router keeps the other wires only when they are fixed or the
   change is spliced in from a scratch session), then rerun finish and the sign-off.
3. Port buffers on every input at the floorplan stage, which clears the electrical miss and the ``det_valid``
   hold paths.
4. Power grid over the SRAMs: more M5 straps and an M6 tie across the lookup tables, then judge the drop
   again.
5. Setup margin: the calibration count paths from ``u_calib.active_bank_reg`` lose about 25 ps from the
   tree to routing; set a setup margin of 20 ps at the tree stage.
