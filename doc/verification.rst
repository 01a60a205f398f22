Verification
============

The block is verified at its pins by one self-checking testbench, ``tb_mrc`` (``tb/tb_mrc.sv``), against a
cycle-accurate reference model, ``mrc_model`` (``tb/mrc_model.sv``). The model is written from the
specification and the Interface document alone. The testbench instantiates ``mrc`` once as ``dut`` with its
default ``LAGS``, and reaches no signal inside it. It uses no DPI and writes no file.

Testbench
---------

``ref_clk`` runs at the period given by ``+period_ns`` (40 ns by default), and the synthesizer model makes the
block clock from it. Every input is driven 100 ps after a rising edge of ``chan_clk`` and every output is
sampled on the falling edge, so the testbench runs unchanged on the RTL and on a zero-delay netlist. In scan
mode the same timing holds on ``scan_clk`` (10 ns). Loss of lock is forced through
``freq_synth_control_pkg::force_unlock`` of the synthesizer model.

The model is stepped once for every rising edge of ``chan_clk`` with the inputs sampled at that edge, and
predicts ``llr_valid``, ``llr_resp``, ``llr_tag`` and ``llr_data`` after the edge. It runs 12 edges behind
the pins, which lets the testbench find the first accepted beat after a reset from the pins before the
model reaches it. Every output is compared in every cycle, empty slots and cycles in reset included. The
model holds the alignment history by cycle, the flag store, the 12 tables, both banks of every reader, the
history and its matching, the correlator windows, the calibration engine and every register.

The testbench also models the decoder: it returns the true bits of every LLR word after a set latency, with
``dec_good`` constant over a codeword, and it can stall, hold its returns, lose a beat, add a beat or return
inverted bits. The reader error model makes each reader's sign wrong with its own probability, which depends
on the bin and on the two signs before.

A run ends with ``BENCH PASS`` only if no comparison failed and the stimulus stayed inside the envelope below.
A run stops after 10 failures, and a watchdog ends it at 20 ms of simulated time. Every run that carries LLR
words prints ``FIGURE latency_cycles``, the largest pin-to-pin latency less the alignment offset q = D1/4,
measured from the cycle in which a beat is on ``det_data`` to the cycle in which its word is on
``llr_data``. The workload run prints ``FIGURE bits_per_cycle``: four times the LLR words out over the
cycles that carried an LLR beat in.

Runs
----

======================================================= =============================================================== ==============
Plusargs                                                Checks                                                          Review rows
======================================================= =============================================================== ==============
``+test=workload``                                      32 sectors of 2048 beats at full rate with 60-cycle servo        R2
                                                        gaps, delays 36, 32 and 29 bits, reader error model, decoder
                                                        latency 5000, an engine update with automatic weights every
                                                        eight sectors, status reads in the gaps; throughput and
                                                        activity for power
``+test=reset`` with random start plusargs              random start state, ``rst_n`` at its minimum from power-up,      R3, R6, C4
                                                        ``chan_clk`` period before and after, no relock, identity map
                                                        on the first beats, every register at reset, ``rst_n`` alone
                                                        in mid-traffic with returns in flight (returns ignored,
                                                        counts 0 until armed), minimum ``rst_n`` at six phases and
                                                        again at eight steps of the release, first-cycle access of
                                                        each kind after every reset
``+test=config``                                        every register written and read with tagged responses,           R2
                                                        read-only, write-only and unmapped addresses, opcodes 0 and 3,
                                                        both flags, a read and a write to one register at every
                                                        distance around the sampling edge for q = 0, 10 and 63, two
                                                        writes to one register, swaps with the engine off, 1,000
                                                        table writes seen through LLR words, saturation of
                                                        ``PROTOCOL_ERRORS``
``+test=align`` and ``+test=align +seed=2``             D_r = 0 with a gap of every beat kind after every burst length   R1, C1
                                                        from 1 to 40, ten delay sets at any bit offset up to 1012 and
                                                        above (clamp), every delay from 0 to 16 bits, erasures and
                                                        masked context signs, every D_r = 32 with 1 to 9 beats and a
                                                        1000-cycle gap, the first words after ``rst_n``
``+test=track``                                         bursts of 256 beats with aligned correlator windows, peaks and   R1
                                                        counts, a tie between lags, threshold above every count,
                                                        corrections both ways, the lower clamp (zone 0, residual -3)
                                                        and the upper clamp (1008, residual +8), ``CLAMPS``, and a
                                                        correction applied in a single non-LLR beat between LLR words,
                                                        with steps of up to 2 beats and, at two gap positions one
                                                        beat apart, of 3 to 8 beats; in release 1.1 a correction in
                                                        a continuous track whose first idle beat comes 3 to 6 words
                                                        after the search, both outer readers and reader 2 alone,
                                                        and a write of ``ZONE_OFFSET_1``, ``_2`` or ``_0`` with its
                                                        current value while both corrections wait
``+test=history``                                       arm refused with words in flight at q = 0 and q = 8, accepted    R4, R5, C2
                                                        once they have left, counts and history cleared on arming,
                                                        decoder latency at all eight phases, 20,000 words with no
                                                        return then returns and back to latency 300, lost and extra
                                                        return beats (one and eight), 2,048 samples discarded in one
                                                        search, every count checked through an engine update after
                                                        every phase
``+test=calib`` and ``+test=calib +seed=2``             calibration end to end on the reader error model, firmware       R3
                                                        table writes during an update, two requests merged while an
                                                        update runs, minimum count 0 and 0x1FFFF, automatic weights
                                                        including both clamps (inverted returns, scale 255)
``+test=saturate``                                      one bin of every reader driven past 65,535: both counts halved,  R8
                                                        ``HALVINGS`` = 3, the engine's entries from the halved counts
``+test=synth``                                         ``SYNTH_CONTROL`` rewritten with the same value, a trim change,  R7, C3
                                                        a divider of 40 (period 1.0 ns) and back, forced loss of lock
                                                        in mid-traffic, ``rst_n`` and loss of lock together in both
                                                        orders, ``rst_n`` during the hold after a write, a divider out
                                                        of range recovered by ``rst_n``
``+test=scan``                                          functional capture on ``scan_clk`` with ``SYNTH_CONTROL``        R9
                                                        writes blocked, shift with random stimulus and write packets,
                                                        the synthesizer still at 1.1 GHz with no relock afterwards
======================================================= =============================================================== ==============

Every run reads every register and counter back through response packets at quiet points. Row C5 and rows
R10 to R13 are physical and are covered by the flow's own checks.

First accepted beat
-------------------

After every reset the testbench offers a beat in every cycle (LLR beats, reads or writes, by turns) and takes
the first answered one as the first accepted beat. No earlier beat may be answered, and every later one must
be. The Interface document leaves the depth of the synchronizers open, so the first accepted beat is checked
against these windows, counted in edges of ``chan_clk``:

============================================== ===================================
Release reference                              First accepted beat
============================================== ===================================
first edge after ``rst_n`` rises (R)           R + 257 to R + 300
first edge after the clock restarts (S)        S + 286 to S + 300
edge in which a ``SYNTH_CONTROL`` write acts   P + 384 to P + 428
============================================== ===================================

When two references apply, the later window holds.

Cycles left to the design
-------------------------

Where the specification gives no cycle, the model leaves the affected bits unchecked for a few cycles and
checks them again once they are settled. The testbench prints how many words and responses were left out.

======================================== ==============================================================
Item                                     Unchecked
======================================== ==============================================================
firmware ``TABLE`` or ``WEIGHT`` write   LLR word data with its table read from 4 cycles before to 6
                                         after the write
engine update                            LLR word data from the swap until a ``STATUS`` read shows the
                                         engine idle; ``WEIGHT_r`` with automatic weights; ``STATUS``
                                         bits 2 to 4 outside 16 to 250 cycles after the swap
correction                               ``DELAY_r`` and ``CLAMPS`` until the correction is applied;
                                         ``PEAK_r`` during the peak search (at most 2 LAGS + 32 cycles);
                                         an LLR word after a non-LLR word that may carry the correction
                                         is accepted with either delay until one such word shows which
correlator window phase                  each possible window start is counted, and ``PEAK_r`` is
                                         accepted from any of them (up to eight different peaks);
                                         once the phase is lost, ``PEAK_r`` after a window may have
                                         ended and, if tracking is on, the data of LLR words,
                                         ``DELAY_r`` and ``CLAMPS`` as well
counters                                 a read within 24 cycles of an event that changes the counter
``WORD_COUNT``, ``RETURN_COUNT``         above 65,535 (wrap or saturation is not stated)
``ZONE_OFFSET_1`` write that changes q   the write's own response may be at either delay, at both or
                                         missing
change of D_r                            in the first LLR word that uses the new delay, the lanes and
                                         signs of beats c - 1 and c + 1 of a corrected reader, each of
                                         which may read as erasures (every combination is accepted)
internal reset                           data and tag for 8 cycles after it is asserted; flags for 3
                                         cycles after a forced loss of lock and 2 after a synthesizer
                                         write
======================================== ==============================================================

Stimulus envelope
-----------------

The model stops a run as a testbench fault when the stimulus leaves what the specification defines. The
testbench keeps to it: zone offsets change with no beat for 300 cycles before, and ``ZONE_OFFSET_1`` with no
packet either; an arm write is at least 8 + q cycles after the last LLR beat (or clearly within its flight
to test refusal) and no LLR beat or decision is within two cycles of an arm or disarm; the decoder is empty
when the block is armed and holds its returns for 40 cycles around a swap and through a waiting swap; the
decoder latency is at least 24 cycles; no firmware write meets an entry that a running update writes; and
``CONTROL`` is not written with bit 0 set while armed.

Status on the current RTL
-------------------------

The runs were built with Verilator 5.046 through ``signoff run signoff/mrc.toml --only
design,bench,coverage,mutants``. All twelve runs pass, with a latency of 8 cycles in every run and 4.000 bits
per cycle in the workload, and together they take about 16 s. Coverage is 99.7% of lines and 99.3% of
branches. The runs are recorded in runs/.

The history keeps 2,048 samples and one more in its push register, as the specification states, so a
latency of 16,384 words causes no drop.

Mutants
-------

In run mutants-recheck (``signoff run signoff/mrc.toml --only design,bench,coverage,mutants`` with the default
draw) the twelve runs catch 28 of the 30 mutants drawn over all modules and 20 of the 20 drawn in control
logic. Mutant 29 is proved equivalent, and mutants 12 and 14 are set aside by rule and redrawn. Two mutants
survive:

====== ========================================= ======================================================================
Number Module and line                           Change
====== ========================================= ======================================================================
10     ``mrc_ingress``, rtl/mrc_ingress.sv:30    ``u_synth_ctrl.reset_n`` stuck at 1 in ``if (!reset_n) begin``, in the
                                                 logic of ``u_ingress.beat_llr``
18     ``mrc_ram_1r1w_128x64``,                  ``u_align_1.pointer[0]`` stuck at 1 at pin ``wmask_in`` of
       rtl/mrc_ram_1r1w_128x64.sv:12             ``u_align_1.u_buffer.u_macro``
====== ========================================= ======================================================================

Mutant 10 removes the synchronous reset of the LLR flag behind the input registers. The flag can then differ
only after the first edge of an internal reset, because ``accept`` is still high at that edge, and the next
edge loads it from the cleared ``accept``. Every unit that reads the flag in that one cycle is itself in
reset, the buffer and flag store entries that it writes are written again in the next cycle, and the output
flags are already low, so the difference never reaches a pin. The reset, synth, align and track runs assert
the internal reset in mid-traffic with LLR beats on the stream, by ``rst_n``, by a ``SYNTH_CONTROL`` write
and by a loss of lock.

Mutant 18 holds a single bit of the center buffer's write mask (bit 47, in the upper half word) at 1. An
even beat then also writes its bit 15 into bit 47 of the same buffer word, and the odd beat overwrites that
bit in the next cycle. The read plan never addresses the word under write, because the newest beat taken
from the buffer is two beats behind the write pointer (the RTL asserts this), so the wrong bit is never
read. While reset holds the write pointer at 0 the bit stays wrong in word 0, but the 256-cycle
initialization writes every entry again before the first beat is accepted. The align runs (D1 from 0 to
1012 bits) and the runs with resets in mid-traffic reach both conditions, and no test at the pins can show
the change.

Both reasons rest on the design's structure, not on a proof; the command's own equivalence proof did not
decide either mutant within its time. A scratch comparison of the command's mutated netlist against the
unmutated RTL, pin by pin in every cycle, over about 25 million cycles of random traffic with resets of any
length and phase and forced losses of lock, showed no difference for either mutant and a difference at once
for a mutant that the bench catches. That comparison is not part of the repository.

Release 1.1
-----------

The testbench of release 1.1 is the same testbench with eco/tb.patch applied, and it runs against the
patched RTL through signoff/mrc_eco1.toml. It keeps the twelve runs. The reference model keeps the count,
a flag for a reset asserted by ``rst_n`` or a ``SYNTH_CONTROL`` write, and its own view of the
synthesizer's lock, and the bench tells it of ``rst_n`` falling and rising, clock restarts and forced losses
of lock. Every run reads ``LOCK_LOSSES`` with the other registers, the unmapped-address list reads 0x0042 in
place of 0x0041, and every check of the count also compares it with a literal value.

=================================================== ============================================================ =========
Case                                                Run and step                                                 Expected
=================================================== ============================================================ =========
one loss in mid-traffic, read after the             test=synth, forced loss, then every register read            1
re-initialization
writes that change the setting                      test=synth, the trim change, and 0x528 and back to 0x42C     0 added
``rst_n`` alone                                     test=synth, ``rst_n`` with the count at 7                    0
``rst_n`` with a loss while it is low, and a loss   test=synth, both orders                                      0
then ``rst_n``
two losses in a row                                 test=synth, the second 8 edges after the relock              +2
a loss in the initialization after a loss, and      test=synth, 150 edges after the relock or the release        +2, 1
after ``rst_n``
a loss in the hold after a write of the same        test=synth, 40 edges after the write                         0 added
setting
the first accepted beat reads the count             test=synth, a read of 0x0041 in every cycle of reset and     with the
                                                    initialization; only the first accepted one is answered      loss
saturation                                          test=synth, last step: 65,534 losses, then 1, then 3 more,   65534,
                                                    then ``rst_n``                                               65535,
                                                                                                                 65535, 0
a loss with ``scan_mode`` high                      test=scan, in functional capture                             0
a loss placed at the release, after a write, after  test=synth: a first trial finds the release edge R from the  see below
``rst_n`` and after a trim change                   first accepted beat (R + 257); an identical second trial
                                                    makes the synchronized lock first low at R - lead + 2
=================================================== ============================================================ =========

Saturation needs a relock after each loss, about nine reference periods, so it adds 23.6 ms of simulated
time and about 0.88 million clock edges to test=synth, whose watchdog is 30 ms. It runs in CI as part of
test=synth, and can also run alone as ``+test=lock_saturate``. The twelve runs took 25.2 s together at
``-j 4`` (11.8 s before the change), within the 40 s that the sign-off allows.

Every trial of the release case starts 0.1 ns after the clock edge that lines up with a rising ``ref_clk``
edge, so that a relock takes the same number of edges in every trial. The release came 160 edges after
edge 1 of a write of the same setting, 33 edges after the first edge after ``rst_n`` rises, and 67 edges
after the clock restarts following a trim change. ``lock`` is forced low 0.3 ns after edge R - lead, and
the model is told the outcome only where both synchronizer delays give the same answer: lead 4 is not
counted, lead 3 may go either way (the RTL does not count it), and leads 2 and 1 count and reset the block
again (the next first beat comes 290 edges after the following clock restart). This case was added because
a hand-made mutant that let the deliberate-reset flag block a count after the release survived the other
runs; it fails on that mutant (test=synth: ``LOCK_LOSSES after a loss 2 cycles before the release of a
write is 1, expected 2``) and passes on the RTL.

The sign-off's own mutant draw on the release 1.1 configuration (run eco-mutants: 28 of 30 and 20 of 20,
the same survivors 10 and 18 as release 1.0) placed no mutant in the new logic, so the counter was also
mutated by hand, one change at a time, and each copy was run through the bench:

============================================ ================================================================
Change to ``mrc_synth_ctrl``                 Result
============================================ ================================================================
the flag's clear takes priority over its set caught, test=synth: ``LOCK_LOSSES after a trim change is 1,
                                             expected 0``
a write does not set the flag                caught, test=synth, the same check
no ``scan_mode`` term in the fall test       caught, test=scan: ``LOCK_LOSSES after a loss of lock with
                                             scan_mode high is 1, expected 0``
no saturation                                caught, test=synth: ``LOCK_LOSSES after three more losses is
                                             2, expected 65535``
the count also cleared by the internal reset caught, test=synth, the read after one loss (expected 1,
                                             seen 0)
the flag blocks a count after the release    survived the first bench; caught by the release case above
no synchronized-reset term in the fall test  survived: the previous-value flop is already 0 while that
                                             reset lasts, so the term was redundant and was removed from
                                             the RTL
the previous-value flop not cleared while    survives: the flag blocks every count while that reset lasts,
the synchronized reset lasts                 so no test at the pins can show it; the clear stays, because
                                             it makes the flop's D input equal its reset value when
                                             ``rst_n`` is released, as for the other flops on ``rst_n``
============================================ ================================================================

The later draw on the delivered release 1.1 RTL left mutant 17 alive in the new tracking logic. The case
that now catches it is described under Tracking in release 1.1.

Outside the release case, the model stops a run as a testbench fault where the specification allows either
outcome: a loss of lock inside the window in which the internal reset is released after ``rst_n`` or a
write, and a ``SYNTH_CONTROL`` write within four edges of a counted loss. Each was seen to stop a run on
stimulus made for it. Not exercised, because the outcome is open or the cycle cannot be placed from the pins: a fall in
the cycle that ends at edge 1 of a write, a fall in the first two edges after ``rst_n`` rises or inside a
release window, and the count straight after scan shift.

On the release 1.0 RTL the patched testbench fails, first on ``ID`` (test=synth, output after edge 1343:
expected 4d524302, seen 4d524301) and, with the old ``ID`` expected, on the new register (test=synth, the
read of 0x0041 sampled at edge 7770: expected 1, seen 0). On the release 1.1 RTL, ``signoff run
signoff/mrc_eco1.toml --only lock,design,bench,coverage`` passes: all twelve runs, 99.7% of lines and 99.3%
of branches, and nothing in ``mrc_synth_ctrl`` is left uncovered.

Tracking in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

A correction must be applied exactly once, and the next window must start after it (Specification, Tracking).
The release 1.1 testbench checks this in test=track with a continuous track from one clean source. Let w be
the last word of the first window and LEAD as in the Specification, Tracking (4 at LAGS 32 and 12 at 96). One
idle beat is placed at word w + LAGS + LEAD + 3, + 4, + 5 or + 6, followed by 150 LLR beats, a second idle
beat, 2 LAGS + 336 LLR beats and 300 idle cycles. The case runs with two sets of zone offsets, and the
registers are then compared with literal values as well as with the model:

================================ ======================= ===================== ===========================
Zone offsets 0, 1, 2 (bits)      Track of readers 0, 2   ``DELAY_0, DELAY_2``  ``PEAK_0``, ``PEAK_2``
================================ ======================= ===================== ===========================
414, 400, 219                    406, 231                406, 231              lag 0, count 1,020 or more
374, 400, 395                    374, 403                374, 403              lag 0, count 1,020 or more
================================ ======================= ===================== ===========================

The specification leaves the cycle of the correction strobe to the design, so the model takes every
non-LLR word after the search as a possible gap for the change, up to the first one from 2 LAGS + 33 words
after the window. The LLR words that follow a possible gap are accepted with the old or the new delay, and
the first one that tells them apart decides where the change was made. After the change the model counts a
window from every start between LAGS - LAGS/8 - 3 and LAGS + LAGS/8 + 3 words after the gap, and after a
window without a correction from every start between LAGS + 1 and 2 LAGS + 33 words after it. A zone offset
write restarts the window in the same way as a correction. A peak at lag 0 changes no delay and is not
taken as a correction. The window phase is given up when more than 64 starts are possible or when the
candidate windows end LAGS - LAGS/8 - 4 or more words apart. So that the older cases stay exact at any
``LAGS``, the bursts of test=track are followed by 3 LAGS + 60 idle cycles, and the single idle beat of the
single-beat corrections comes 2 LAGS + 42 words after the window.

The testbench has a parameter ``LAGS``, 96 by default as in the design, which sizes the model and places the
idle beats. The sign-off bench overrides no parameter and runs at 96. ``make bench-track-lags`` covers both
ends of the range: it builds the patched testbench with Verilator (4 threads) at ``LAGS`` = 32 and 96 in
build/bench-lags, each with a copy of ``mrc.sv`` whose default is changed, and runs test=track. ``BENCH_RTL``
names another RTL folder and ``BENCH_LAGS`` the values.

On the release 1.1 RTL before the correlator was mended, the case with the idle beat at + 4 fails at both
ends of the range, and the other positions pass:

====== ===================================================================================================
LAGS   test=track, idle beat at + 4
====== ===================================================================================================
32     ``PEAK_0`` and ``PEAK_2`` at lag 0 with 781 and 778 (first set); ``DELAY_2`` 411 and ``PEAK_2`` at
       lag -8 with 768 (second set), the second correction coming from a window that mixes signs
96     ``PEAK_0`` and ``PEAK_2`` at lag 0 with 882 and 885 (first set), ``PEAK_2`` 886 (second set)
====== ===================================================================================================

With the correlator mended, test=track passes at 32 and 96 and the twelve runs pass at 96. Run one after
another outside the sign-off, in turns with the testbench before these cases on a machine carrying other
work, the twelve runs took 17.0 and 17.9 s against 16.7 and 21.0 s, so the difference is within that
machine's noise. The track run alone takes 1.4 to 2.4 s against 1.2 s.

A zone offset write must drop a correction that waits (Specification, Tracking). The sign-off's mutant draw
on the delivered RTL left mutant 17 alive: ``zone_write_0 || zone_write_1`` stuck at 0 in the logic of
``u_align_0.zone_write_any`` (rtl/mrc.sv:305 of the patched copy). With it, a write of ``ZONE_OFFSET_0`` or
``ZONE_OFFSET_1`` leaves a waiting correction of either outer reader in place. The bench did not reach this,
because the firmware rule of 300 idle cycles around a zone write lets every waiting correction be applied
before the write.

The last case of test=track therefore breaks that rule on purpose. With the first set of zone offsets
(q = 100) and tracking on, a continuous track runs on past the first window, so both corrections wait for a
gap. A write of ``ZONE_OFFSET_1``, ``ZONE_OFFSET_2`` or ``ZONE_OFFSET_0`` with its current value, which
moves no delay, comes 2 LAGS + 40 beats after the window's last beat. The write acts a few cycles after its
beat, and its own word, the first non-LLR word after the search, leaves the funnel 100 cycles later, so the
write must drop both corrections. The track then goes on with reads sent as single packets, counted in beats
after the write:

=================== ============================================ ================================================
Beats               Read                                         Expected
=================== ============================================ ================================================
151, 152            ``DELAY_0``, ``DELAY_2``: the first gap      414, 219 (no correction applied)
                    after the write
2 LAGS + 200, + 201 ``PEAK_0``, ``PEAK_2``: the first gap after  lag 8 and -12, count 1,000 or more
                    the strobe of the window that the write
                    restarted
2 LAGS + 222, + 223 ``DELAY_0``, ``DELAY_2``                     406, 231
3 LAGS + 802 on     ``PEAK_0``, ``PEAK_2``, ``DELAY_0``,         lag 0, count 1,020 or more; 406, 231
                    ``DELAY_2`` after 300 idle cycles
=================== ============================================ ================================================

The second window holds the non-LLR words of the write and of the first reads, so its counts are 1,016 to
1,021. The model accepts a zone write inside traffic only when it moves no delay and does not change q, a
correction waits, the write comes at least 4 cycles after the latest strobe that the model allows (word
w + 2 LAGS + 33), q is at least 8, and the words from 5 before to 1 after the write's cycle are LLR words.
Any other zone write inside traffic still stops the run. The model drops both corrections at the write and
compares ``DELAY_0`` and ``DELAY_2`` again from 6 cycles after it. At ``LAGS`` = 96, a write LAGS + 20 beats
earlier, before that strobe, and a write of ``ZONE_OFFSET_1`` with a value 4 higher were each seen to stop
the run.

The case passes at ``LAGS`` = 32 and 96, and all twelve runs pass at 96. On a copy of the patched RTL with
the mutant (``assign zone_write_any = 1'b0 || zone_write_2;``), ``make bench-track-lags
BENCH_RTL=<copy> BENCH_LAGS_DIR=build/bench-lags-mutant`` fails at both ends of the range. The first
failures are the LLR words from the one that first uses the corrected delay of the write's own word (LAGS =
96: ``output after edge 117668: expected valid 1 resp 0 tag 00 data 7f7fa69a (mask ffffffff), seen 1 0 00
7f5a7f80``, and 9 more). With the model's comparison of the pins turned off in a scratch copy, the literal
checks fail too, for ``ZONE_OFFSET_1`` and ``ZONE_OFFSET_0``: ``DELAY_0 406 and DELAY_2 231 after the write,
expected 414 and 219``, and the window after the write peaks at lag 0 with 982 and 980. The
``ZONE_OFFSET_2`` write passes on the mutant, because ``zone_write_2`` stays in the term.

Run one after another outside the sign-off, the twelve runs took 14.9 and 15.0 s in two passes, and
test=track takes 1.55 to 1.59 s against 1.40 to 1.46 s without this case.

Not covered
-----------

The abandoned history search (a search still running at the next eighth beat) is not provoked, because the
search speed is not specified. The push register full while the history is not full is not provoked. The
engine's table writes are compared only after the update ends, not cycle by cycle. ``scan_out`` and the scan
chains are left to the scan shift simulation. Gate-level runs are made by the sign-off tool, not here.
