Third pass
==========

The fixes named at the end of runs/second-pass.rst, rebuilt by one ``make signoff`` (THREADS = 8,
SIGNOFF_CORES = 10) from a clean clone of commit b9871e6, in 125 minutes from an empty build folder to the
last own check. The flow's stage inputs of that commit are those of
the merge 9cd320a and later, which add only the ECO stage, kept out of the chain, and documents. The run
is named ``third-pass``. The RTL is that of commit a05b9f9.

Changes
-------

- Grid: M5 and M7 straps every 2.7 um, and one more M9 strap of each net midway between the bump columns.
  The grid analysis on the second-pass layout with this grid read 1.60% on VSS where the sign-off read 2.01%.
- Hold repair at the tree and global route stages keeps the 20 ps setup margin.

Results
-------

=================== ======== ======== ========= ======== ====== =====================================
Stage               WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Note
=================== ======== ======== ========= ======== ====== =====================================
placement           +32.1    0        +20.0     \-       \-     after repair, 20 ps margin
clock tree          +9.1     0        +9.2      \-       \-     1,617 hold buffers, as in second-pass
global route        -6.9     -28.9    -6.8      0        \-     estimated from the global routes
global route, fixed +13.7    0        +8.4      0        \-     81 more hold buffers, log counts 1
detailed route      +17.1    0        +0.1      \-       0      extracted, sign-off figures
=================== ======== ======== ========= ======== ====== =====================================

The tree stage came out as in the second pass to the buffer, so the gain in setup came at global route,
where the hold repair now keeps the 20 ps setup margin. It added 81 buffers there; the route log reports
one, because its count leaves out the repair's first pass (runs/clock-tree.rst). The second pass's 124 was
not counted on its database. Detailed routing took 54 minutes
at 8 threads (peak 23.6 GB), with 14,142, 1,750, 1,072, 36, 1, 1 and 0 violations after its passes,
250,592 um of wire and 482,184 vias. Global routing used under 22% of any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              636234        135991           21.37%             0 /  0 /  0
    M3              782696        161233           20.60%             0 /  0 /  0
    M4              617644         46204            7.48%             0 /  0 /  0
    M5              641640         29233            4.56%             0 /  0 /  0
    M6              495589         48268            9.74%             0 /  0 /  0
    M7              375508           868            0.23%             0 /  0 /  0

The sign-off command in ``make signoff`` still read the pending list of the second pass, and each of its
rows now met nothing::

    SIGNOFF FAIL mrc (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults

Every item under those four checks passed. The figures that decided them:

=============== ================================================================================
Item            Tool's line
=============== ================================================================================
drop/VDD        1.1986% (at most 2), 8.39 mV at a lookup-table SRAM (117.998, 139.008)
drop/VSS        1.5543% (at most 2), 10.9 mV at sram_clock_buffer_13 (101.358, 178.74)
setup/func/SS   +17.1 ps, u_calib.active_bank_reg/QN to u_calib.agree_0[14]_reg/D
hold/shift/FF   +0.1 ps, scan_in[4] to u_hist_0.modify_data[8]_reg/SI
hold/func/FF    +1.2 ps, u_ingress.beat_data[6]_reg/QN to an alignment buffer SRAM's wdata_in[38]
slew/func/TT    26.8 ps (at most 60), 0 of 6,092 register clock pins over
port_skew       38.6 to 39.6 ps (at most 45.45) in func, 0 of 159 port registers over
port_buffers    0 ports meet logic with no buffer or pad between
=============== ================================================================================

The own checks passed: check-views, check-final-floorplan, check-keepout, check-clock-pin (``chan_clk``
-16.4 ps from the mean insertion at SS, -1.2 ps at FF, extracted), check-cells (SLVT 9,191 cells, 19.6%;
utilization 54.4%), check-scan (6,075 scan flops on 8 chains) and check-four-state. The block's views give
``llr_valid`` 231.2, 149.5 and 105.9 ps after ``chan_clk`` at SS, TT and FF.

The hold margins are thin: 0.1 ps on a scan input in shift and 1.2 ps at an SRAM data pin at FF. The
SRAM figures rest on typical views derated by 10%.

With signoff/pending emptied, the command ran whole again on the same build from the project's checkout,
with ``--record`` (run ``third-pass-signoff``, 23 minutes at ``-j 10``), and renewed runs/signoff.csv::

    SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
