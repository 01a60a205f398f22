Release 1.1 ECO
===============

Release 1.1 adds ``LOCK_LOSSES`` (Interface document, Losses of lock) and changes ``ID`` to 0x4D524302.
Release 1.1.1 is the same ECO with the correlator's wait mended as well: the window waits for the non-LLR
word at which the alignment units apply a correction, and a zone offset write of any reader drops a
correction that waits (Specification, Tracking). Both are built as an ECO on the routed database of release
1.0, which stays signed off and is rebuilt by make exactly as before. The checkout's rtl/ and tb/ hold release 1.0. The changes of release 1.1 are the patches
eco/rtl.patch (RTL) and eco/tb.patch (testbench and reference model), which make applies to a copy under
build/mrc_eco1/src. eco/design.json points the sign-off at that copy, and signoff/mrc_eco1.toml is the
release's sign-off configuration, with the same locked limits as release 1.0, a ``[frozen]`` table and the
targets below.

Stage
-----

Each step is a session of its own with a checkpoint in build/mrc_eco1, and runs again when the content of
its inputs changes.

=============== ======================= ==============================================================
Step            Script                  Work
=============== ======================= ==============================================================
eco-sources     eco/eco.mk              copy of rtl/ and tb/ with the patches applied
eco-synth       flow/synth.tcl,         the frozen synthesis script on the patched copy, then the
                eco/rename.py           start netlist's names for a register array that synthesis
                                        named otherwise
eco-patch       eco/patch.tcl           changed register cones copied into the routed database of
                                        release 1.0, dead gates removed
eco-place       eco/place.tcl           new cells placed with every start cell locked, new registers
                                        hung on the nearest clock leaves, new scan flops linked into
                                        a chain
eco-route       eco/route.tcl           setup repair on the placement estimate, hold repair on
                                        extracted wires, the touched nets routed again
eco-fix         eco/fix.tcl             new cells sized against the routed database's extracted
                                        wires, their nets routed again
eco-finish      flow/finish.tcl         the frozen finish script: fill, supply pins, DEF, netlist,
                                        abstract and GDS
=============== ======================= ==============================================================

No tool computes a functional patch, so the patch step compares the two netlists register by register.
Registers keep their names through synthesis, and a register that synthesis names by number is a copy of a
named register with the same inputs, so it is named after that register. A register array is the exception:
synthesis names it either by entry and bit (``bank_2[10][0]_reg``) or by chunks of 32 entries and a flat bit
(``bank_2[0][110]_reg``), and the choice changed for ``u_corr.bank_2`` when the correlator changed. The
synthesis step therefore gives such an array the start netlist's names, and accepts the pairing only if every
register of the array then reads the same registers of the array as its counterpart in the start netlist.
A register is changed when it is new, or when it lies in a unit that the patch changes (``u_cfg``,
``u_synth_ctrl``, ``u_align_0`` to ``u_align_2``, ``u_corr``) and the leaves of its
input cones (registers, macro pins, ports and constants) differ. The gates of each changed register's cones
are copied from the new netlist into the database under new names (``eco1_cell_*``, nets ``eco1_net_*``),
with each leaf taken from the database: a register's or macro's own output, an input port after its port
buffer, or a new tie cell. Outside the patched units the new synthesis can keep or drop a redundant input
of a cone; such a register keeps its gates, and the sign-off's equivalence check compares it with the new
netlist.

The copy stops wherever the database already computes a net of the cone. eco/match.py simulates both
netlists from the same random values at the same leaves (16,384 patterns, each gate evaluated from its
Liberty function) and lists each net of the new netlist whose values equal, or are the complement of, those
of a net of the start netlist that reaches the same leaves. A net that keeps its RTL name in both netlists
is matched by that name where values and leaves agree, even when its values stay constant over the patterns,
as a rarely true decode such as the control-write strobe ``synth_write`` does. Equal values are evidence
and not a proof, so the equivalence check of the sign-off decides; before the leaves were compared, a
match of a net that a rare decode gates to a net without that decode made the check fail on six registers
(run eco-matched). The copied cones read every existing net through a tap cell of their own
(``eco1_tap_*``), so that their wires load the tap and not the net. The tap is taken where the net's
buffers and inverters give the most loads, with an inverter for a tap point of the other polarity, because
a register's own output is often weak and on a critical path (run records ECO first routed run and ECO tap
run). A cell that then drives no load is removed, and its inputs are looked at in turn.

The new registers of ``LOCK_LOSSES`` have an asynchronous reset, like ``SYNTH_CONTROL``, so they stay out of
the scan chains by the same rule as every such flop. A new plain flop takes its scan twin with the scan
enable in the patch step, as the flow's floorplan stage does, and the placement step links it into one of
the shortest chains, so that the chains stay within one flop of each other. It goes just ahead of that
chain's scan flop nearest to it, on its own clock leaf where the chain has one: it takes that flop's scan
input, and its own output feeds that flop. The correlator's ``u_corr.step_strobed_reg`` is the only such
flop, so one chain of 759 flops becomes 760 long. Each new register hangs on the leaf net of the nearest register of its
clock, at most four on one leaf.

The routing step reads parasitics extracted from the placed database, in a session of its own. Setup is
repaired on the placement estimate, which gives the new nets their wires, to a margin of 12 ps; the
resizer may size and buffer anywhere there, and every start cell that it resized then gets its own master
back, so that only new cells are sized and the buffers that it added stay as new cells. Hold is repaired to
10 ps on the extracted wires again, where the start cells' thin hold paths are measured as the sign-off
measures them; the step stops if that repair resizes a start cell. Cells that the repair adds take the
prefix ``eco1_``. Only new and resized cells are legalized. The incremental global router routes only the
nets that change in its own session, so every touched net is built again there under its own name, with
its pins, type and rule, and the old net goes with its wire. The step stops if a touched net then has no
global route. The detailed router routes those nets over the kept wires of every other net.

The placement estimate undercounts the wires that the new nets get around the kept ones (+15.6 ps on the
estimate, -7.4 ps once routed, in run eco-matched), so the fixing step reads the routed database's
extracted wires and sizes new cells only, to the same 12 ps margin, with every start cell held by
dont_touch. A constant net that the ECO routed again loses the route that release 1.0 gave it, and one tie
cell of the start database drives 39 loads spread over the block: rerouted, its far loads passed the slew
limit of 320 ps (run eco-matched, up to 433 ps at FF). So every cell that such a net reaches farther
than 20 um from its tie cell gets a tie cell of its own beside it (``eco1_tie_*``); tie nets that the ECO
left alone keep their route. The step then legalizes the new cells with the start cells locked and routes
again the nets of every cell that moved or changed master. eco/session.tcl holds what the two steps share: the session, the start
database's record, the extraction in a session of its own, the legalization and the incremental route.

Targets
-------

============================ ========== ==============================================================
Figure                       Target     Basis
============================ ========== ==============================================================
``cells_moved``              0          no start cell moves; the ECO's own cells are named in
                                        ``[frozen] except``
``setup_slack_ns``           +0.010     the margin is not given away: release 1.0 passed setup by
                                        17.1 ps, and 10 ps covers the estimate on the new nets
``hold_slack_ns``            +0.005     release 1.0 passed hold by 0.1 ps and 1.2 ps, on nets where the
                                        global-route estimate was optimistic against extraction; the
                                        ECO repairs on extracted wires to 10 ps, so 5 ps is left for
                                        the estimate on the wires that it adds
============================ ========== ==============================================================

Every locked limit of release 1.0 holds for release 1.1 as well, and every own check runs on the ECO's
database.

Status
------

Release 1.1 is signed off by run release-1.1 (run record Release 1.1): SIGNOFF PASS with the release bars
for both levels, every own check passing on both, cells_moved 0, setup +16.0 ps at SS and hold +8.1
ps. Earlier runs and what each decided: eco-first (the copied read multiplexer loaded a weak register
output, so taps were added), eco-tap (the incremental router left the patch step's nets open, so every
touched net is now built again before it), release-1.1-attempt (once routed, the copied packet decode
failed setup by 316.4 ps), eco-matched (copies stop at nets that the database computes, setup is repaired
on the placement estimate and fixed again after routing, and constant nets that the ECO reroutes get tie
cells beside their far loads).

Left open: the matched nets rest on simulation, and only the sign-off's equivalence check proves them; 300
of the 694 added cells are taps; the fixing step's detailed route works over the whole block, 31 minutes
for 38 nets; the session set-up of eco/session.tcl repeats that of the frozen flow scripts, which cannot
take a shared procedure without rebuilding release 1.0.
