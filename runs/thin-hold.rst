Thin hold margins at FF
=======================

The third-pass sign-off passes hold at FF by 0.1 ps from ``scan_in[4]`` to
``u_hist_0.modify_data[8]_reg/SI`` in shift mode, and by 1.2 ps from ``u_ingress.beat_data[6]_reg`` to
``u_align_0.u_buffer.u_macro/wdata_in[38]`` in func mode. Both paths were timed again in OpenROAD on the
signed-off ``route.odb`` of run third-pass at FF. The first timing reproduces the route stage's last hold repair
and uses the two corners of ``flow/route.tcl``, ``read_constraints`` and parasitics from the stage's own
global routes, which the database keeps as guides. The second is a fresh global route with the stage's
settings, as a check on the first. The third reads ``parasitics/FF.spef`` in a session of one corner with the
mode's own SDC. The extracted sessions give 0.11 ps and 1.25 ps, as the sign-off does, and the session on the
stage's guides gives a hold WNS of 8.48 ps where ``route.log`` printed 8.4 ps.

The route stage timed both paths. Its ``read_constraints`` leaves ``scan_mode`` and ``scan_en`` free, so
``scan_clk`` is defined beside ``clk`` and ``constraints/scan.sdc`` gives ``scan_in[*]`` a minimum input
delay of 0 from the mean arrival of ``scan_clk``. The FF corner, the 5% derates and the SRAM views are those
of the sign-off, whose cell libraries differ only in the clock gates' ``when`` conditions. The 10% SRAM
derate applies to SRAM cell delays, and none lies on either path. The requirement at ``wdata_in`` is the
typical view's flat 50 ps hold in both analyses. Shift mode alone changes
nothing on the scan path apart from the register that the port delay counts from (see below).

Results
-------

``scan_in[4]`` to ``u_hist_0.modify_data[8]_reg/SI``, FF (ps). The launch is the early clock arrival at the
register that ``at_mean_arrival`` chose as the port's reference pin. That register is
``u_align_1.plan_refill_above[3]_reg`` in the route stage's session and ``u_hist_2.modify_data[52]_reg`` in
the sign-off's.

================================== ================ ============== ==============
Item                               Stage's routes   Fresh route    Extracted
================================== ================ ============== ==============
launch clock                       233.07           237.64         203.74
data path, port to SI              104.67           104.78         88.62
data arrival                       337.74           342.42         292.36
capture clock (late)               310.25           313.06         277.82
capture less launch                77.18            75.42          74.08
slew at SI                         39.85            40.01          16.52
hold requirement                   2.80             2.69           6.44
required (with 8 ps uncertainty)   321.04           323.75         292.25
slack                              16.69            18.66          0.11
================================== ================ ============== ==============

``u_ingress.beat_data[6]_reg`` to ``u_align_0.u_buffer.u_macro/wdata_in[38]``, FF (ps). The two clock paths
share the tree down to ``clkbuf_5_10_0_clock_root``.

================================== ================ ============== ==============
Item                               Stage's routes   Fresh route    Extracted
================================== ================ ============== ==============
launch clock (early)               235.64           240.51         206.69
data path                          85.19            85.70          80.17
data arrival                       320.83           326.21         286.86
capture clock at wclk (late)       282.68           289.16         255.00
clock reconvergence pessimism      -29.93           -30.14         -27.39
hold requirement                   50.00            50.00          50.00
required (with 8 ps uncertainty)   310.75           317.02         285.61
slack                              10.08            9.19           1.25
================================== ================ ============== ==============

Cause
-----

The margin was lost between the global-route estimate and the extraction, and mostly on the data wires. On
the scan path the data delay fell by 16.1 ps and the sharper edge at ``SI`` raised the hold requirement by
3.6 ps, while the clocks gave 3.1 ps back. Almost all of it sits on the last net (``hold4034/Y`` to ``SI``),
which runs about 40 um along the south edge. The hold buffers of this path lie between the port buffer at
x = 151 um and the flop at x = 78 um, so the path carries about 73 um of wire. On the SRAM path the data delay
fell by 5.0 ps and the launch branch below ``clkbuf_5_10_0_clock_root`` became 4.2 ps faster, while the
capture branch gave 0.4 ps back. The shared part of the tree cancels through reconvergence pessimism.
Estimate, then extraction::

     1    9.07   28.61   19.97  328.85 v hold4034/Y (BUFx2_ASAP7_75t_R)
                 39.85    8.89  337.74 v u_hist_0.modify_data[8]_reg/SI (SDFHx1_ASAP7_75t_R)
     1    3.84   14.25   15.83  289.56 v hold4034/Y (BUFx2_ASAP7_75t_R)
                 16.52    2.81  292.36 v u_hist_0.modify_data[8]_reg/SI (SDFHx1_ASAP7_75t_R)

     2    7.52   24.44   14.27  289.09 v _81129_/Y (INVx2_ASAP7_75t_R)
                 41.60    7.08  210.39 ^ clkbuf_leaf_127_clock_root/A (BUFx12_ASAP7_75t_R)
     2    5.83   19.79   11.89  256.69 v _81129_/Y (INVx2_ASAP7_75t_R)
                 35.32    4.59  183.13 ^ clkbuf_leaf_127_clock_root/A (BUFx12_ASAP7_75t_R)

The estimate keeps the kit's signal-layer values (M2 0.185 fF/um). The extraction gives ``net4034`` 3.3 fF of
wire where the estimate puts about 8.5 fF, and it gives the other nets on both paths less load as well, so
every hold figure in the flow is optimistic by an amount that grows with the wire on the path. Hold repair
only brings a path up to the margin. In the route stage's own view the SRAM path sat at 10.1 ps, which is the
margin itself, and routing took 8.8 ps of it. The stage's report lists clk paths down to 9.3 ps and does not
contain it. The scan path sat at 16.7 ps and lost 16.6 ps.

This does not come from a path that the flow failed to time. Mode, corner, port delay and derates were all in
the route stage's session. The loss is the gap between estimate and extraction, which the 10 ps margin does
not cover on long, buffered wires. The flow leaves the signal-layer RC at the kit's values, and only the ECO
stage repairs against extracted parasitics. That stage is not part of the chain, because finish follows
route, so nothing after global route corrects the error.

Note that the port's reference register depends on the parasitics present when the constraints are read.
``flow/route.tcl`` reads them in a two-corner session before any estimate, and it chose
``u_align_1.plan_refill_above[3]_reg``. That register is 2.1 ps earlier than the sign-off's
``u_hist_2.modify_data[52]_reg``, so the flow's figure for this path was the more pessimistic one. An FF-only
session that reads the flow's constraints before the SPEF chooses ``u_calib.weight_value_2[1]_reg`` and reports
-6.0 ps for the same path with the same SPEF. The sign-off reads the SPEF first.

Not checked
-----------

The global routes at the moment of repair, before the incremental reroute and detailed placement, no longer
exist. The guides in ``route.odb`` were used in their place. When they were read, the estimator reported more
than 1,000 pins with no route (EST-0026), mostly ``SE`` pins of the scan-enable nets. The nets on the two paths
are not affected, because they carry the same load as in the fresh global route. On three of the paths that the
stage's report lists, the guides give figures within 0.7 ps of it and the fresh route within 4 ps, the
difference lying mostly in clock branches. SS and TT were not timed again,
and no repair was tried.

Commands
--------

Each session ran in the clean clone of run third-pass with ``openroad -threads 2`` and the flow's variables
from its Makefile. The session scripts were scratch files and are not kept in the repository; their steps
were::

    # estimate, as in flow/route.tcl
    read_db route.odb; set_parasitic_estimates; set ::clock_tree_built 1; read_constraints
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -global_routing                  ;# on the stored guides
    # fresh route: clearGuides and dbWire_destroy on every signal net, then
    set_global_routing_layer_adjustment M2-M7 0.25; global_route -verbose; estimate_parasitics -global_routing

    # extraction, one corner
    read_liberty (FF cells, SRAM, freq_synth_ff); read_db route.odb
    read_spef FF.spef; set ::clock_tree_built 1; source constraints/shift.sdc; read_spef FF.spef

    report_checks -path_delay min -from [get_ports {scan_in[4]}] -to [get_pins {u_hist_0.modify_data[8]_reg/SI}] \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
    report_checks -path_delay min -from [get_pins {u_ingress.beat_data[6]_reg/CLK}] \
      -to [get_pins {u_align_0.u_buffer.u_macro/wdata_in[38]}] -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2

Further sessions with the mode's SDC on the estimate, and with the flow's constraints on the SPEF read before
and after them, separated the reference register from the parasitics.
