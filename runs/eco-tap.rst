ECO tap run
===========

Run ``eco-tap`` was the second routed run of the release 1.1 ECO stage (commit 1f2d8d4), on the same
start database as run eco-first. The copied cones read each existing net through a tap buffer placed at the
net's driver. It routed with 0 detailed route violations, but it missed the setup target again and left the
patch step's nets open, so its layout was not kept.

The patch step added 933 cells, 283 of them tap buffers, and removed the same 267 dead cells::

    eco: 1430 nets changed by the patch and the placement
    eco_placed: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS -2.0 ps
    eco_repaired: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 10.0 ps
    eco: 0 detailed route violations, 1012 cells added, 267 removed, 0 resized, 1551 nets routed again
    eco_routed: setup WNS 9.8 ps, TNS 0.0 ps, hold WNS 8.5 ps

The routing step took 33 minutes at 8 threads. The worst path was still the one from
``u_calib.active_bank_reg``: extracted in a session of its own, the register's QN delay was 96.5 ps against
91.4 ps in release 1.0, and the next inverter's 43.7 against 41.4 ps. The QN of an SDFHx1 is weak, and one
BUFx2 input on it, with its wire, cost 5.1 ps. The tap is now taken downstream where the net's buffers give
the most loads (here the output of ``place3206``, 146 loads, through an inverter), and 96 of the 283 taps
moved so.

A sign-off run on this layout (``--out build/signoff/eco-dev``, not kept) found the second fault::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 951 of 48557 loaded nets have no or partial parasitics (unrouted or open?): eco1_net_520, ...
    FAIL  lvs          6 of 7 items passed
            fail opens: 951 of 48596 nets open: eco1_net_845 (u_synth_ctrl.relock_requested_reg/RESETN ...
    FAIL  frozen       6 of 7 items passed
            fail listed: 1 frozen.except names that match no change: eco1_*

The 951 open nets are exactly the nets that the patch step created in its own session. The incremental
global router had routed only the nets that changed in the routing step's session (the hold buffers'), so
those nets had no guides, and the detailed router left them alone without a warning; reconnecting one pin
of each did not mark them. The routing step now builds every touched net again under its own name before
the incremental route and stops if a touched net has no guides; a trial of that step up to the global
route found guides on all 1,491 touched nets. Added cells are not changes to the placement check, so the
exceptions no longer name them. Every other check of that run that had finished passed, among them equiv,
structure, crossings, electrical, slack, clocks, sdc, grid, power, bench and coverage.

=========================== ============== =============== ===============
Figure                      release 1.0    eco-first       eco-tap
=========================== ============== =============== ===============
setup, SS, extracted        +17.1 ps       +7.5 ps         +9.8 ps
cells added / removed       \-             729 / 267       1,012 / 267
nets routed again           \-             1,268           1,551 (951 left open)
routing step minutes        \-             37              33
=========================== ============== =============== ===============
