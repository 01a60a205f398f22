ECO first routed run
====================

Run ``eco-first`` was the first routed run of the release 1.1 ECO stage (commit f9880cc), on the routed
database of release 1.0 rebuilt from a clean clone of commit 40b9640. It routed clean but missed the
setup target, so its layout was not kept.

The patch step found 34 registers with a changed cone: the 18 new ones (``LOCK_LOSSES`` and its two flags)
and the 16 low bits of ``u_cfg.read_value_4``, which now read the count. One register outside the patched
units, ``u_corr.best_count_2[10]_reg``, came out of the new synthesis with other cone leaves (30 against
10) and kept its gates. The step copied 650 gates, removed 267 dead gates and buffers of the old read
multiplexer, and placement moved no start cell (largest move of a new cell 10.5 um). The routing step
repaired hold on the extracted wires::

    eco: 1147 nets changed by the patch and the placement
    eco_placed: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -2.0 ps
    [INFO RSZ-0046] Found 72 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 61 hold buffers.
    eco_repaired: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS 10.0 ps
    eco: 0 detailed route violations, 729 cells added, 267 removed, 0 resized, 1268 nets routed again
    eco_routed: setup WNS 7.5 ps, TNS 0.0 ps, hold WNS 8.5 ps

Detailed routing took 29.6 minutes at 8 threads (peak 24.7 GB), with 821, 52, 45, 4, 4 and 0 violations
by pass. A first try of the step had stopped at the repair with ``[ERROR EST-0104] inconsistent parasitics
state``, because it estimated every net and then read the SPEF over the estimate; the step now reads the
SPEF alone, and the nets without a wire carry only their pins in the repair.

Cause of the setup loss. The worst path after routing was the one of release 1.0, from
``u_calib.active_bank_reg`` to ``u_calib.agree_0[14]_reg``, now 7.5 ps against 17.1 ps. Extracted in a
session of its own, the two databases differ on that path only at the start: the register's QN delay rose
from 91.4 to 96.8 ps and the next inverter's from 41.4 to 43.7 ps. ``STATUS[3]`` reads ``active_bank``, so
a gate of the copied read multiplexer had been hung on that net, with a wire across to the configuration
logic, and the repair could not see that wire before routing.

=========================== ============== ===============
Figure                      release 1.0    eco-first
=========================== ============== ===============
setup, SS, extracted        +17.1 ps       +7.5 ps
hold, flow session          -2.0 ps        +8.5 ps
detailed route violations   0              0
cells added / removed       \-             729 / 267
nets routed again           \-             1,268
=========================== ============== ===============

The hold figure of the flow's session times both modes at once with ``scan_en`` free, so it is not the
sign-off's (+0.1 ps for release 1.0). Fix: the copied cones now read every existing net through a tap
buffer of their own, placed at that net's driver, so a critical net gains one buffer input and none of the
new wire.
