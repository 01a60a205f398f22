Release 1.1, first attempt
==========================

Run ``release-1.1-attempt`` was one ``make -j3 signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
SIGNOFF_ECO_FLAGS="--release --record"`` in a clone of the project beside the locked limits. The clone was
made from commit 40b9640 at the start of the work on release 1.1, and ``make finish`` built release 1.0 in
it from an empty build folder (route stage 66 minutes, detailed route 0 violations). It was then fast-forwarded
to commit 0e52aeb. No stage input of release 1.0 changed between the two commits, and make printed "up to
date" for every release 1.0 stage. It did not sign off release 1.1.

Release 1.0. The views were written again by the new views script and passed their check at SS, TT and FF;
the resolved constraints agreed with the original ones within 0.001 ps on every port. doc/layout.svg,
generated from this database, differs from the one of release 1.0 only in its comment line.

The ECO. The routing step, now with every touched net built again before the incremental global route,
routed all 1,491 touched nets with 0 detailed route violations in 35 minutes (2,076 violations after the
first pass, peak 24.9 GB). Once the patch step's nets had wires, setup failed::

    eco_repaired: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS 10.0 ps
    eco: 0 detailed route violations, 1012 cells added, 267 removed, 0 resized, 1491 nets routed again
    eco_routed: setup WNS -316.4 ps, TNS -1017.7 ps, hold WNS 9.2 ps

The worst path runs from ``u_ingress.beat_cfg_reg`` through a tap and the copied packet decode (a chain of
unsized gates: ``eco1_cell_880``, an AND5x1, drives 20.7 fF with a 333.8 ps slew) to
``u_synth_ctrl.relock_requested_reg``; the next ones end at ``u_cfg.read_value_4`` (-94.6 ps). The repair
before routing saw no wire on these nets, because the resizer refuses the placement estimate once a SPEF
has been read. In run eco-tap the same nets had looked fast only because they had no wire at all.

The command. The sign-off of release 1.1 stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``--record`` cannot go with ``--release``, and runs/signoff.csv needs rows for mrc_eco1 from a run of
their own before a release run. The ECO's own checks were stopped, since they judged a layout that failed
setup.

Release 1.0 was judged beside it, with the release bars, and signed off again with the figures of run
release-1.0 to the digit::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.017078 hold_slack_ns=0.000109 ... power_mw=185.23 ...
    SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed on it (check-views, check-final-floorplan, check-keepout, check-clock-pin,
check-cells, check-scan, check-four-state). make then failed on the release 1.1 level, as it must.

Two repairs of setup before the detailed route were tried on the same database after this run, in the
routing step after the hold repair and the first incremental route, and neither got as far as a route:

- every net estimated from its global route: ``eco_global_route: setup WNS -380.8 ps``, then
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire996/Y' and net 'net996' ...
  found route to 1 pins, expected 32``, because the incremental router holds whole routes only for the nets
  that it routed in its session;
- every net given the placement estimate, with the start cells held by dont_touch so that none is resized:
  ``eco_estimated: setup WNS -479.1 ps, TNS -1199.0 ps, hold WNS 5.7 ps``, then ``[ERROR RSZ-3006] Failed
  to insert buffer before loads for net net3104`` after ``Load pin '_47546_/A1' is dont_touch``.

A third try let the resizer size and buffer freely on the placement estimate and then gave every resized
start cell its own master back (19 of them)::

    eco_estimated: setup WNS -479.1 ps, TNS -1199.0 ps, hold WNS 5.7 ps
    eco: 19 start cells given their own master back
    eco_estimated_repaired: setup WNS -189.6 ps, TNS -196.1 ps, hold WNS 5.7 ps

The read multiplexer then met setup (+27.8 ps to ``u_cfg.read_value_4[8]_reg``), but the path from
``u_ingress.beat_data[56]_reg`` to ``u_synth_ctrl.relock_requested_reg`` stayed at -189.6 ps, and
``det_valid`` to ``u_ingress.beat_error_reg`` fell to -6.5 ps. That run was stopped before the detailed
route, and all three tries were taken out of the stage again. The flag's D input is the taken-write
decode, which the database already holds as the D input of ``u_synth_ctrl.write_taken_reg`` and which met
timing there in release 1.0; the patch step copied a second, slower copy of it across the block. The next
round should let the patch step use an existing register's D net wherever the new netlist has the same net
in a changed cone, and then size only the new cells before the detailed route.

The layout picture of this run's ECO GDS is runs/release-1.1-attempt.png (make gds-picture on build/mrc_eco1).
