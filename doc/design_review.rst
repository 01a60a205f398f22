Design review
=============

The plan was reviewed against the requirements before design work began, and reviewed again once the
first cases of the second round had been worked through. Each row gives the failing case, its severity, the
change made to the design or the reason for none, and the test or run that covers it. Run names are the
testbench's plusargs (for example ``test=workload``). The outcome of each covering run is recorded in the
run table under runs/.

First review
------------

===== ======== ================================================ ============================================= ==============================
Row   Severity Failing case                                     Change                                        Covered by
===== ======== ================================================ ============================================= ==============================
R1    serious  At D_r = 0 the next sign of lane 3 is not yet    The next sign comes from the input register   test=align, test=track
               stored, and at a servo gap it is packet data. A  and is 0 when that beat is not an LLR beat.
               negative correction from offset 0 would read     D_r is clamped to 0 to 1012 bits and every
               data 1021 bits old, and tracking never recovers. clamp counted. The least zone offset is at
                                                                least LAGS/2.
R2    serious  Latency counted from register to register was 8, Latency is defined at the pins, and the       every run (FIGURE latency_cycles)
               but 9 at the pins, and two reserved stages made  response multiplexer sits in the output
               11 against the limit of 10.                      register's D input, so L = 8 at the pins.
R3    serious  Tables and banks hold random data at power-up,   A 256-cycle initialization writes banks to    test=reset, test=calib
               and a first calibration writes log2(1) - log2(1) zero and tables to the identity map. Bins
               = 0 everywhere, so every LLR word becomes 0.     under the minimum count keep their entry.
R4    serious  A push dropped on a full history shifts every    Samples carry a 12-bit number (word count /   test=history
               later sample against its return. A 12-bit beat   8). The head is read without a pop, behind
               number sampled every 8 beats has 512 values and  heads are discarded and ahead heads kept as
               cannot tell ahead from behind.                   a miss.
R5    minor    With a decoder latency that is a multiple of 8,  The pop takes the port and the push waits in  test=history
               push and pop meet on the single-port history     a one-entry register.
               every 8 cycles.
R6    serious  ``rst_n`` alone in mid-traffic restarts both     Sampling and return counting stay disarmed    test=reset
               counters while the decoder still returns old     after every reset until firmware arms them.
               words, so every sample meets a bit about 10,000
               words away.
R7    serious  A synthesizer write unlocks the loop under       A synthesizer write and a synchronized loss   test=synth
               traffic, and loss of lock leaves the block       of lock assert the internal reset, released
               clocked by an unlocked loop without a reset.     after 32 cycles of lock.
R8    minor    Agree saturates while disagree keeps counting,   Both counts of a bin are halved when either   test=saturate
               so the log ratio drifts toward 0.                would overflow.
R9    minor    Scan shift toggles the synthesizer's write       The write enable is blocked while             test=scan
               enable and leaves its pins random when           ``scan_mode`` is high.
               ``scan_mode`` falls.
R10   serious  The south band could not hold the keep-out, six  Four lane columns of three tables, two bank   floorplan run, runs/
               banks and the history column, and table columns  pairs on the south edge and the third in the
               of four with channels did not fit above the      calibration region.
               banks.
R11   serious  One feed point per 40 um bump at 2.08 W/mm2      Flip-chip bumps on the block's M9, fed along  signoff ir: passes,          
               gave about 2.4% drop against 2%.                 the strap under each 16 um pad; M5 straps     1.20% on VDD, 1.55% on VSS
                                                                over each SRAM and a denser M5 to M9 grid.    (runs/third-pass.rst)
R12   serious  The synthesizer's LEF obstructed M8 and M9       VDDA and VSSA are M9 pin shapes, with the     signoff routing, lvs, grid
               where its own supply straps run.                 obstruction cut around them; M4 and M5 keep   and macros, check-keepout and
                                                                an access window at each signal pin.          check-views (runs/first-pass)
R13   minor    A delay line of cells tracks the tree at SS but  The ``chan_clk`` branch uses the tree's       check-clock-pin on the routed
               not its wire delay at FF.                        buffer type and a routed length like the      design, SS and FF in sessions
                                                                                                              of their own (runs/first-pass)
                                                                mean path, trimmed one corner at a time.
===== ======== ================================================ ============================================= ==============================

Second review
-------------

===== ======== ================================================ ============================================= ==============================
Row   Severity Failing case                                     Change                                        Covered by
===== ======== ================================================ ============================================= ==============================
C1    serious  Buffers indexed by LLR beat stop at a servo gap, The buffers advance in every cycle, non-LLR    test=align
               so with every D_r at 32 bits the last 8 words of beats are stored as erasures, and validity
               a read leave after the gap, or never. After      and response slots follow reader 1 through
               reset, stale buffer words leave marked valid.    a flag store written in every cycle.
C2    serious  Arming once the decoder holds no word from       Arming is refused while the block holds an    test=history
               before the reset still pairs later returns with  LLR word, clears both counts and the history
               the wrong samples when newer words are held.     together, and firmware arms only with the
                                                                decoder empty.
C3    serious  After a synthesizer write, 32 cycles of the old  The internal reset is held 128 cycles after   test=synth
               lock flag end the reset before the synthesizer   the write, longer than the synthesizer's
               has compared the new frequency.                  longest time to drop lock, before counting.
C4    serious  Random flop state at power-up can write the      The write enable is also gated by a flag      test=reset (random start)
               synthesizer controls, which only ``scan_mode``   that ``rst_n`` clears asynchronously and the
               blocks, and stop the clock for good.             end of initialization sets.
C5    serious  With the synthesizer at the die corner, its      The synthesizer sits at (5, 5) um inside a    floorplan check script
               keep-out on the west and south lies outside the  reserved 55 x 55 um corner.
               block, where the block cannot hold it.
===== ======== ================================================ ============================================= ==============================

Release 1.1 review
------------------

``LOCK_LOSSES`` was specified first and read against the rest of the specification before its RTL was
written. Each row gives the case worked through and the change made to the text, which the RTL then
followed.

===== ======== ================================================ ============================================= ==============================
Row   Severity Failing case                                     Change                                        Covered by
===== ======== ================================================ ============================================= ==============================
L1    serious  The deliberate-reset flag was set by a taken     The set takes priority over the clear.        test=synth
               write and cleared where the reset is released,
               both in the write's own cycle. Had the clear
               won, every write that changes the setting would
               count one loss.
L2    minor    Read literally, the flag blocked a count in the  The flag blocks a count only while the        test=synth
               first cycle after a release, which the Interface internal reset is asserted.
               document counts.
L3    minor    "The last event that asserted the reset" made a  A fall is not counted while the reset has     test=reset, test=synth
               second fall during the relock after ``rst_n``    not been released since the last ``rst_n`` or
               count, against the next sentence.                taken ``SYNTH_CONTROL`` write.
L4    minor    "The very cycle of a write" was tied to no edge. A fall in the cycle that ends at edge 1        test=synth
                                                                counts and a later one does not; a ``lock``
                                                                that falls two to three cycles before edge 1
                                                                may go either way.
L5    minor    The register row said "losses that asserted the  The row counts falls of synchronized lock     test=synth
               reset" and the purpose "``chan_clk`` stopped",   that reset the block, with the section's
               but two losses in a row count two and a short    rule.
               dip counts without stopping the clock.
L6    minor    After scan shift the fall-detecting flops hold   The count is defined only after an ``rst_n``  test=scan
               shifted data, so "defined again after ``rst_n``" pulse that begins after ``scan_mode`` falls,
               could be met by a pulse during test, and "held"  and ``rst_n`` clears it in scan mode too.
               clashed with the asynchronous clear.
L7    minor    Release 1.0 reads 0 at 0x0041, so firmware could ``ID`` is 0x4D524302 from release 1.1.        every run (register reads)
               not tell an absent register from no loss.
L8    minor    The 128-cycle hold after a write was justified   The text gives 88 cycles at 1.1 GHz; 128      test=synth
               by 64 cycles at 800 MHz; 80 ns is 88 cycles at   still covers 92 with the synchronizer.
               1.1 GHz.
===== ======== ================================================ ============================================= ==============================

Release 1.1.1 review
--------------------

Release 1.1 was read again against the Tracking rule that no window mixes signs from before and after a
correction, and its checks against the requirements. Each row gives the case and the change.

===== ======== ================================================ ============================================= ==============================
Row   Severity Failing case                                     Change                                        Covered by
===== ======== ================================================ ============================================= ==============================
T1    serious  A non-LLR word in the cycle right after a        The correlator keeps the strobes of the       test=track (idle beat at
               correction's strobe ended the correlator's wait, previous cycle out of its gap condition, so   w + LAGS + LEAD + 3 to + 6),
               but the alignment units apply the change only    its wait ends where the change is applied.    make bench-track-lags,
               from the second cycle after it: the new window                                                 make proof-track
               mixed signs and could correct a reader twice.
T2    serious  A zone offset write of reader 1 or of the other  A zone offset write of any reader drops a     test=track (zone writes while
               outer reader restarted the windows but left a    waiting correction of both outer readers.     corrections wait),
               waiting correction to be applied in the refill.                                                make proof-track
T3    minor    The reference model ended its wait without the   The model follows the correlator to the       test=track, every run
               change too, and took windows from a set of       cycle as the Specification gives it.
               possible starts.
T4    minor    CI ran coverage and mutants on release 1.0's     CI runs both on the patched copy and the      make ci
               RTL only, not on the RTL that is delivered.      bench alone on release 1.0.
T5    minor    The keep-out, floorplan and clock-pin checks     The checks hold the specification's figures,  check-keepout, check-floorplan,
               took their limits from the flow's settings,      fail on a differing setting and judge         check-clock-pin
               judged chan_clk at its driver and accepted any   ``chan_clk`` at its port; the start must lie
               start utilization below 52.5%.                   from 51.9% to 52.0%.
T6    minor    Twelve statements of the Specification and the   Rewritten: firmware table writes, the lost-   the documents
               Interface document were false, reversed or       beat pairing, arming and disarming edges,
               tied to no cycle.                                the correction's first word, the window's
                                                                timing, swap pending, data during reset.
===== ======== ================================================ ============================================= ==============================

Release 1.2 review
------------------

The clock and power plan of release 1.2 (Floorplan document, Release 1.2 clock tree and power) was read
in a fresh review, apart from its writing, against the specification, the integration document and the
level's tree stage. The review came after the first routed run of the level had started, so its changes reach the
layout from run lp-second on. Rows marked open stay on the README's list.

===== ======== ================================================ ============================================= ==============================
Row   Severity Failing case                                     Change                                        Covered by
===== ======== ================================================ ============================================= ==============================
P1    serious  Leaves were sized by the 184 fF limit, which     Leaf and SRAM clock buffers are BUFx8. A      signoff clocks (60 ps at TT),
               never binds. At TT a BUFx6f edge is 73 ps at     session at TT on the second tree stage found  TT slew on the tree stage
               46 fF and a BUFx4 61 ps at one SRAM pin, over    57 clock pins over 60 ps, three of them 177   checkpoint
               the sign-off's 60 ps clock slew.                 to 195 ps on the root net (row P6).
P2    serious  The plan did not add up its own tree. At 44 fF   Open: the budget is taken from the sign-off's signoff power (clock_power_mw)
               a leaf, the leaf nets alone would switch 5.6 mW. figure on the routed level. At the tree stage
                                                                the clock group fell from 2.93 to 1.61 mW
                                                                (SS, default activity).
P3    serious  SRAM clock buffers hung before the delay trim    The SRAM buffers are hung after the trim,     make report-clock-tree (SRAM
               stay on the leaf's input net, so an SRAM whose   from the input net of the nearest leaf as     pins less register mean)
               leaf gets k delay buffers is clocked k steps     trimmed.
               early, at the cost of setup into it.
P4    serious  One BUFx2 (36 ps SS, 18 ps FF) is the only trim  Open: a finer step (leaf drive, sinks moved   make report-clock-tree (skew)
               step, which leaves the 35 ps SS target without   between leaves). The plan now states the
               margin; the script's rule was not the plan's.    rule that the script applies.
P5    serious  The chan_clk branch is all BUFx12, so each       Open: a last branch buffer of another size,   check-clock-pin
               buffer moves the SS and FF errors by 29 and 16   and a tighter tree-stage tolerance.
               ps and only one length fits.
P6    serious  The mux is neither placed nor held; it moved     A BUFx12 root buffer at the centre of the     TT slew on the tree stage
               165 um during the tree stage and drove the tree  root's loads drives them, and the branch      checkpoint, check-clock-pin
               tops and the branch over a long net.             starts from it.
P7    serious  The 900 hold buffers are not derived. Derates    Open: the count is measured, not derived;     make report-hold-buffers
               on the unshared clock path cost a link near the  1,026 at the tree stage after the scan order.
               root about 27 ps at FF whatever its skew order.
P8    serious  Padding early subtrees to the latest raised the  Open: an insertion target and faster late     signoff slack, make
               mean insertion from 394 to 556 ps at SS, about   branches. The integration document gives the  report-clock-tree
               16 ps more OCV pessimism on far register pairs.  level's insertion.
P9    serious  Tie cells, repair buffers and Vt are in the      The tree stage recovers them (lp/recover.tcl, signoff power, signoff
               request but not in the plan or the level.        from run lp-second on), and the fixing step   electrical
                                                                repairs the slews that it left on routed
                                                                wires.
P10   minor    Skew and hold buffer targets have no failing     The two reports fail on a given target, and   make lp-reports
               check.                                           ``make lp-reports`` gives them the level's
                                                                (35 ps SS, 30 ps FF, 900 buffers). Seen
                                                                failing on run lp-second-fix.
P11   minor    The scan order lengthens links within a bin,     Open: order by leaf within a bin and end the  signoff slack (shift, FF),
               and each chain now ends on its earliest clock.   chains near the mean.                         check-scan
P12   minor    Inner levels are all BUFx12 in the trial, not    The plan gives the builder's choice as        make report-clock-tree
               "BUFx4 to BUFx12", and the routing rule and      measured.
               dummy load places are not given.
===== ======== ================================================ ============================================= ==============================
