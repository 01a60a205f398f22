ECO with matched nets
=====================

Run ``eco-matched`` was the third routed run of the release 1.1 ECO stage, on the release 1.0 database of
run release-1.1-attempt (the clone's build folder, linked into a development build folder). It changed the
patch step so that a copied cone stops wherever the database already computes one of its nets, and the
routing step so that setup is repaired on the placement estimate; it added the fixing step. It was made
with THREADS = 8 from the working tree that became commit 562435c, before the fixing step had its rule for
constant nets (below).

Patch step
----------

eco/match.py simulates the start and the patched netlists on the same 16,384 random patterns at the same
leaves and lists the nets of the patched netlist that the start netlist computes already. The first version
matched on the values alone (and on the RTL name for a net whose values stayed constant). The patched,
placed database was then put through the sign-off's equivalence check alone (``signoff run
signoff/mrc_eco1.toml --only equiv`` with the build variable pointed at a folder that held the placed
database as final.odb; not kept)::

    FAIL  equiv        5 of 6 items passed, 78 s
            fail registers: 6 of 6110 registers' next states differ from the synthesised netlist:
              u_cfg.read_value_4[1]_reg, u_cfg.read_value_4[2]_reg, u_cfg.read_value_4[3]_reg,
              u_cfg.read_value_4[6]_reg, u_cfg.read_value_4[7]_reg and 1 more

The sixth was ``u_synth_ctrl.relock_requested_reg``. Its cone holds ``_44270_``, a NAND of the reset
synchronizer's output with an OR that includes the inverted control-write strobe. That strobe is a decode
of 19 packet bits and was 0 on every pattern, so the NAND took the values of the synchronizer's output
alone and matched that net. A match now also needs the same leaves in both cones; the same net then
matched ``_43015_``, an OA31 of the same signals in the start netlist, and the check passed::

    PASS  equiv        6 of 6 items passed, 49 s

::

    match: 48500 driven nets in the patched netlist, 34000 computed by the start netlist
    eco: 34 registers with a changed cone, 18 of them new
    eco: 583 cells added (300 of them tap buffers), 193 dead gates removed, 601 nets added,
         278 nets taken from the database

The copy of the packet decode that failed run release-1.1-attempt is gone: the new flag reads
``synth_write`` from the database through a tap.

Routing step
------------

::

    eco: 941 nets changed by the patch and the placement
    eco_placed: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS -2.0 ps
    eco_estimated: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 3.4 ps
    eco: 0 start cells given their own master back
    eco_estimated_repaired: setup WNS 15.6 ps, TNS 0.0 ps, hold WNS 3.4 ps
    eco_repaired: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS 10.1 ps
    eco: 0 detailed route violations, 661 cells added, 193 removed, 0 resized, 1060 nets routed again

The step took 40 minutes at 8 threads. Its last lines, the extraction of the routed database, stopped on
a Tcl error: the script had been edited (a comment) while the step ran, and OpenROAD reads its script as
it goes. The database had been written before that, so the same extraction and report were run in a
session of their own on it::

    eco_routed: setup WNS -7.4 ps, TNS -14.2 ps, hold WNS 7.8 ps

The estimate had given the worst path 23 ps more than its routed wires did. It runs from
``u_cfg.read_address_3[0]_reg`` through the start database's address decode to a tap
(``eco1_tap_18``, a BUFx2 driving 10.7 fF in 83.2 ps), then the copied decode (``eco1_cell_52``, AND4x1,
74.0 ps; ``eco1_cell_96``, BUFx2 with 10 loads, 90.1 ps) and three multiplexer gates to
``u_cfg.read_value_4[13]_reg``; bit 15 follows at -6.9 ps.

Fixing step
-----------

The fixing step (eco/fix.tcl) reads the routed database's extracted wires, holds every start cell by
dont_touch, and sizes new cells to the 12 ps margin::

    eco_fix_start: setup WNS -7.4 ps, TNS -14.2 ps, hold WNS 7.8 ps
    eco_fix_sized: setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 7.8 ps
    eco: 1 new cells sized, 2 nets routed again
    eco_fix: 0 detailed route violations, 1 new cells sized, 2 nets routed again; against the start:
             661 cells added, 193 removed, 0 resized
    eco_fixed: setup WNS 14.3 ps, TNS 0.0 ps, hold WNS 7.7 ps

The step took 39 minutes, nearly all of it in the detailed router, which works over the whole block in
each of its passes however few nets changed (51 violations after the first pass, then 11, 11 and 0). The
worst setup path is now one of release 1.0's own, from ``u_calib.active_bank_reg`` to
``u_calib.agree_0[14]_reg`` (+17.1 ps in release 1.0); the read multiplexer follows at +18.4 ps.

Sign-off
--------

The whole sign-off command ran on this layout (``signoff run signoff/mrc_eco1.toml --record``, 8 jobs, 31
minutes; the rows that it wrote to runs/signoff.csv were not kept) beside the own checks::

    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=47115 ... power_mw=185.29 ... setup_slack_ns=0.014331 hold_slack_ns=0.007681 ...
    SIGNOFF FAIL mrc_eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt,
      levels, faults, record

Setup was +14.3 ps at SS and hold +7.7 ps (FF), so the three targets were met, and every own check (views,
floorplan, keep-out, clock pin, cells, scan, four-state) passed. Electrical failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 32 pins over; worst _79784_/A2 0.4334 ns (at most 0.32), ...

Every pin over the limit is a load of ``_00001_``, the constant net of the start database's ``_43056_``
(TIELOx1), which lost 14 of its 53 loads to the dead-gate sweep and so was routed again; release 1.0's
route of it had passed. The fixing step now gives every cell that such a net reaches farther than 20 um
from its tie cell a tie cell of its own (33 on this database, in a trial of the step without the detailed
route), and that layout is the one of run release-1.1.

Before and after
----------------

=========================== ============== ===================== ===================== =================
Figure                      release 1.0    release-1.1-attempt   eco-matched, routed   eco-matched, fixed
=========================== ============== ===================== ===================== =================
setup, SS, extracted        +17.1 ps       -316.4 ps             -7.4 ps               +14.3 ps
hold, flow session          \-             +9.2 ps               +7.8 ps               +7.7 ps
cells added / removed       \-             1,012 / 267           661 / 193             661 / 193
start cells resized, moved  \-             0, 0                  0, 0                  0, 0
nets routed again           \-             1,491                 1,060                 2 more
step minutes at 8 threads   \-             35 (detailed route)   40 (routing step)     39 (fixing step)
=========================== ============== ===================== ===================== =================

The layout picture of this run's GDS is runs/eco-matched.png (make gds-picture on the ECO build folder).
