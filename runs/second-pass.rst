Second pass
===========

The design rebuilt by one ``make signoff`` (THREADS = 7, SIGNOFF_CORES = 8) from a clean clone of commit
c2dad89, in 161 minutes from an empty build folder to the last own check. The run is named ``second-pass``
below. Against the first pass it changes the power grid, the SRAM clock pins and the input ports, and sets a
setup margin of 20 ps. The RTL is that of commit a05b9f9.

Changes
-------

Power grid. The first pass dropped 6.0% (VDD) and 6.9% (VSS) at the lookup tables, twelve SRAMs of about
7.5 mW each in one block of the floorplan. OpenROAD's grid analysis, run on the first-pass layout with the
grid rebuilt and the sign-off's instance powers, read 5.96% on VDD for the old grid, and showed the drop
spread over every level from M4 to M8. Each SRAM now has M5 straps of its own every 1.08 um, M6 straps stand
every 2.7 um, M7 every 5.4 um, and the M8 mesh is 2 um wide every 5 um (doc/floorplan.rst, Power grid).
The same analysis then read 1.34% on VDD and 1.71% on VSS.

Clock tree. Each of the 37 SRAM clock pins has a BUFx12 of its own beside the pin, driven from the net
ahead of the nearest leaf, so that no leaf carries both registers and an SRAM. At the tree stage the worst
register clock pin slew at TT fell from 123 to 48 ps with placement estimates, and SS skew from 112 to 73.5 ps.

Ports. Every input port that reaches logic other than a single buffer gets a BUFx2 at placement, before
repair (112 ports).

Results
-------

=================== ======== ======== ========= ======== ====== =====================================
Stage               WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Note
=================== ======== ======== ========= ======== ====== =====================================
placement           +32.1    0        +20.0     \-       \-     after repair, 20 ps margin
clock tree          +9.1     0        +9.2      \-       \-     SS and FF loaded, 1,617 hold buffers
global route        -31.9    -847.0   -8.3      0        \-     estimated from the global routes
global route, fixed -6.5     -9.7     +6.8      0        \-     124 more hold buffers
detailed route      -7.7     -21.4    -1.9      \-       0      extracted, sign-off figures
=================== ======== ======== ========= ======== ====== =====================================

Detailed routing took 67 minutes at 7 threads (peak 21.3 GB), with 13,496, 1,394 and 747 violations after
its first three passes and 0 at the end, 250,206 um of wire and 480,234 vias. The stage times were: synthesis
226 s, floorplan 25 s, grid 139 s, global placement 743 s (the machine was shared), placement 84 s, tree
793 s, routing 4,790 s, finish 76 s, views 287 s.

The sign-off command ran whole in both modes::

    SIGNOFF FAIL mrc (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults

=========== ============================================================== =====================================
Check       Tool's line                                                    Cause and what followed
=========== ============================================================== =====================================
electrical  nothing fails under the pending row port_buffers               passes; the row is removed
clocks      nothing fails under the pending row slew/*                     passes; the row is removed
ir          nothing fails under the pending row drop/VDD (1.52%);          VDD passes; the VSS row now gives
            drop/VSS 2.0106%, 14.1 mV at sram_clock_buffer_18              the new figure
            (133.11, 178.74)
slack       setup/func/SS -7.7 ps, det_data[50] to                         open under the rows for setup and
            u_ingress.beat_data[50]_reg, 5 endpoints; hold/func/FF and     hold, with the new figures
            hold/shift/FF -1.9 ps, u_align_0.funnel_llr[14]_reg to an
            SRAM's raddr_in[4]
=========== ============================================================== =====================================

Lock is not applicable in a clean clone, which has no copy of the locked limits beside it. Every other check
passed, record among them (the main figures lie within 2% of runs/signoff.csv): placement, size, design,
structure, parasitics, corners, equiv, grid, crossings, coverage, lvs (traced metal), bench, routing, power
(185.2 mW), exceptions, constrained, sdc, macros, gatesim, drc (80 of 399 windows), mutants, rtl and goals.
With signoff/pending updated, a run of ir, slack, clocks and electrical on the same build ended::

    SIGNOFF PARTIAL mrc (not signed off): 2 passed; open: ir, slack

The own checks, run by ``make signoff`` on the final database and netlist, all passed:

=================== ==================================================================== ======
Check               Result                                                               Status
=================== ==================================================================== ======
check-views         the synthesizer's LEF, Liberty and model agree                       pass
check-final-        13 of 13 items                                                       pass
floorplan
check-keepout       no cell, grid shape or foreign signal wire in the keep-out           pass
check-clock-pin     ``chan_clk`` -15.8 ps from the mean insertion at SS, -1.3 ps at FF,  pass
                    extracted, each corner in a session of its own
check-cells         SLVT 9,167 cells (19.5%), utilization 54.4% (51.9% at synthesis)     pass
check-scan          6,075 scan flops on 8 chains, 1,559 shift cycles on the final        pass
                    netlist
check-four-state    no unknown control output 457 cycles after release                   pass
views               ``llr_valid`` 283.1, 182.6 and 129.3 ps after ``chan_clk`` at SS,     pass
                    TT and FF
=================== ==================================================================== ======

Diagnosis
---------

The remaining VSS drop lies at the top edge of the die, beside the top row of lookup tables, where the
nearest VSS bumps are 20 um away. The grid analysis on this layout, set to give single layers no resistance,
put about 0.8 points of the drop in the M5 straps and 1.2 in M6 and M7. With M5 and M7 straps every 2.7 um
and one more M9 strap of each net between the bump columns it read 1.60% (2.06% for the grid as built, which
the sign-off read as 2.01%).

The setup misses run from ``det_data`` through the port buffer and seven hold buffers to
``u_ingress.beat_data``. The same path has +39.8 ps of hold at FF and +107.7 ps at SS, so the hold repair
at the tree stage, which was free to spend setup slack, added more delay than the sign-off needs. The hold
miss of 1.9 ps at an SRAM address pin is new after routing.

The ECO stage (flow/eco.tcl) no longer reroutes every net: the extractor rewrote the wires that it read in
a form that the detailed router took for broken, so extraction now runs in a session of its own. On the
first-pass routed database it rerouted 133 nets with 436, 58, 50, 1 and 0 violations by pass in 60 minutes
at 4 threads, and hold went from -3.4 to +0.7 ps. Setup fell to -41.8 ps in that run, because the repair
saw no wire on the nets that it added; the estimate that now covers them was checked only up to the end of
the repair (+21.0 ps, 53 cells), and no routed run of it exists. The stage stays out of the chain.

What to fix next
----------------

1. Grid: M5 and M7 straps every 2.7 um and M9 straps between the bump columns, for the VSS drop.
2. Hold repair that keeps the setup margin (repair_timing -setup_margin in the hold repair), for the
   detector inputs.
3. The ECO stage in the chain after routing, once a routed run of it holds setup, for the last hold miss.
