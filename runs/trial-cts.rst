First clock tree and global route
=================================

The first run of the clock tree and routing scripts on the LAGS = 96 placement, with ``make route`` at 8
threads in a build folder of its own (commit 284d2f1 with flow/cts.tcl, flow/route.tcl and flow/finish.tcl
as committed after it). The clock tree and global route finished. Detailed routing stopped at pin access,
and flow/finish.tcl has not been run.

Results
-------

=================== ======== ======== ========= ======== =========================================
Stage               WNS (ps) TNS (ps) Hold (ps) Overflow Note
=================== ======== ======== ========= ======== =========================================
placement           +20.1    0        -6.8      \-       ideal clocks
clock tree, SS      -29.4    \-       -6.4      \-       SS loaded alone, after hold repair
clock tree, FF      +91.6    \-       +1.6      \-       FF loaded alone
global route, SS    -26.8    -432.1   -2.5      0        estimated parasitics
detailed route      \-       \-       \-        \-       stopped: DRT-0073
=================== ======== ======== ========= ======== =========================================

====== ============================= ======== =================================
Corner Register insertion (ps)       Skew     ``chan_clk`` less mean insertion
====== ============================= ======== =================================
SS     378 min, 481 mean, 639 max    261 ps   -5.5 ps
FF     187 min, 243 mean, 328 max    140 ps   +5.9 ps
====== ============================= ======== =================================

The ``chan_clk`` branch (ten BUFx12 from the clock mux to the west pin) matches the mean register insertion
within 25 ps at both corners, judged with one corner loaded at a time. The latency is taken at the output
of the buffer that drives the port, so the short wire to the pin is left out. Global routing used 328,573
um of wire with no overflow, M2 at 22% and M3 at 20%. Hold repair added 4,269 buffers, and the block grew
to 56,529 cells at 55% utilization.

Diagnosis
---------

Detailed routing stopped with::

    [ERROR DRT-0073] No access point for u_synth/ref_clk (freq_synth)

The synthesizer's LEF draws its signal pins as short M4 rectangles that lie under the obstruction covering
M1 to M8 of the whole macro, so the router finds no way onto them. The pins need a cut in the obstruction
around each pin shape, as the M9 supply pins already have. There were also over 1,000 DRT-0418 warnings
("no pins on routing grid") on SRAM pins, which points at macro origins off the routing grid.

The tree builder's latency balancing crashed (signal 11 in ``dbBTerm::getBBox``), so the tree was built with
``-no_insertion_delay``. The 2,286 registers behind the correlator's clock gate then arrive about 300 ps
after the rest, which gives most of the 261 ps of skew and most of the 1,918 hold misses (the worst at
-236 ps before repair). Setup repair could not fix the last misses (RSZ-0062), the worst ending at
``u_ingress.beat_error_reg``. The script that hangs the SRAM clock pins on the register tree also counts the
buffer that drives the clock gate as a leaf, so some banks are clocked early (``u_hist_2.u_bank_0`` at
162 ps against about 380 ps for the registers).

Next
----

Cut the synthesizer's obstruction around its signal pins and check the macros' origins against the routing
grid, place the clock gate's input early in the tree (or balance the gated branch by hand), exclude the
gate's driver from the SRAM leaf search, and run the tree again before routing. No DRC, antenna, IR, GDS or
sign-off figure exists yet.
