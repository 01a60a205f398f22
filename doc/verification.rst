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
                                                        a continuous track whose first idle beat is word
                                                        w + LAGS + LEAD + 3 to + 6, both outer readers and reader 2
                                                        alone,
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
correction                               ``CLAMPS`` in a response sampled up to 6 cycles after the
                                         edge that applies a correction with a clamp, because the
                                         cycle in which a clamp is counted is not given
correlator window phase                  nothing; stimulus whose outcome the specification leaves
                                         open stops the run (Tracking in release 1.1)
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

The model follows the correlator to the cycle as the Specification, Tracking and Alignment give it. Let w be
the last LLR word of a window, g the non-LLR word that applies a correction and LEAD = (LAGS/2 + 2)/4 (4 at
``LAGS`` = 32 and 12 at 96):

================================== ========================================================================
Event                              Model
================================== ========================================================================
window                             the 256 LLR words from its first LLR word on; a word is counted once
                                   the outer signs LEAD words ahead of it are known
``PEAK_0`` and ``PEAK_2``          change at edge w + LAGS + LEAD + 5, and a read sampled at that edge sees
                                   the new value
next window, no correction         starts with the first LLR word from w + LAGS + 2
correction                         judged at the report on ``CONTROL`` and ``TRACK_THRESHOLD`` as they were
                                   before its edge, and never for a peak at lag 0; applied at the first
                                   non-LLR word g from w + LAGS + LEAD + 5, so ``DELAY_r`` changes at edge
                                   g + 3 and word g + 5 is the first to use it
next window after a correction     starts with the first LLR word from g + LAGS - LEAD
zone offset write in beat p        a change at word p - 1, because word p + 4 is the first to use the new
                                   delay; both windows restart from the first LLR word from
                                   p + LAGS - LEAD - 1, and a waiting correction is dropped
================================== ========================================================================

There is therefore one window phase at any time, and ``DELAY_r``, ``PEAK_r`` and the LLR words are compared
in every cycle. ``CLAMPS`` is
not compared for 6 cycles after a correction with a clamp, because the cycle in which a clamp is counted is
not given. ``DELAY_r`` of the written reader and ``CLAMPS`` are not compared for 6 cycles after a zone offset
write, and the first word after a change of D_r is accepted with the erasures described above.

The model does not follow three cases and stops a run on them as a testbench fault, so they are not
checked:

- a zone offset write during a peak search, which drops the window's report;
- a zone offset write in beat p when word p - 2 or p - 1 is a non-LLR word that would apply a waiting
  correction, because word p - 1 meets the write's own change;
- a ``CONTROL`` or ``TRACK_THRESHOLD`` write at the edge of a report whose outcome it would change.

Each was seen to stop a run of test=track on stimulus made for it, and the same run without it passes.

test=track checks the timing with a continuous track from one clean source. One idle beat is placed at word
w + LAGS + LEAD + 3, + 4, + 5 or + 6, so that the first two positions leave the correction waiting for a
second idle beat 150 words later. 2 LAGS + 336 LLR beats and 300 idle cycles follow. Within them ``PEAK_2``
is read twice, sampled at the edge before the report of the window after the correction and at that edge,
which fixes the refill to the cycle. The case runs with two sets of zone offsets, and the registers are also
compared with literal values:

================== ================ ===================== ========================= =======================
Zone offsets       Track of         ``DELAY_0``,          ``PEAK_0``, ``PEAK_2``    ``PEAK_2`` before and
0, 1, 2 (bits)     readers 0, 2     ``DELAY_2``           after 300 idle cycles     at the report
================== ================ ===================== ========================= =======================
414, 400, 219      406, 231         406, 231              lag 0, count 1,000 or     lag -12, then lag 0
                                                          more
374, 400, 395      374, 403         374, 403              lag 0, count 1,000 or     lag -8, then lag 0
                                                          more
================== ================ ===================== ========================= =======================

The exact counts, 1,018 to 1,024, are the model's. The single idle beat of the single-beat corrections comes
2 LAGS + 42 words after the window, and the bursts of test=track are followed by 3 LAGS + 60 idle cycles, so
that every burst starts a window at any ``LAGS``.

A zone offset write must drop a correction that waits. The last case of test=track breaks the firmware rule
of 300 idle cycles on purpose. With the first set of zone offsets (q = 100) and tracking on, a continuous
track runs past the first window, so both corrections wait, and ``ZONE_OFFSET_1``, ``ZONE_OFFSET_2`` or
``ZONE_OFFSET_0`` is written with its current value 2 LAGS + 40 beats after the window's last beat. The
write's own word is the first non-LLR word after the report, so the write must drop both corrections. The
track goes on with reads sent as single packets, counted in beats after the write:

=================== ============================================ ================================================
Beats               Read                                         Expected
=================== ============================================ ================================================
151, 152            ``DELAY_0``, ``DELAY_2``: the first gap      414, 219 (no correction applied)
                    after the write
2 LAGS + 157, + 158 ``PEAK_2``, sampled at the edge before the   lag -12 with the first window's count, then
                    report of the window that the write          with the restarted window's (the model's
                    restarted and at that edge                   values)
2 LAGS + 200, + 201 ``PEAK_0``, ``PEAK_2``: the first gap after  lag 8 and -12, count 1,000 or more
                    that report
2 LAGS + 222, + 223 ``DELAY_0``, ``DELAY_2``                     406, 231
3 LAGS + 802 on     ``PEAK_0``, ``PEAK_2``, ``DELAY_0``,         lag 0, count 1,020 or more; 406, 231
                    ``DELAY_2`` after 300 idle cycles
=================== ============================================ ================================================

The restarted window holds the non-LLR words of the write and of the first reads, so its counts are 1,015
to 1,022. The model accepts a zone write inside traffic only when it moves no delay and does not change q, a
correction waits, and q is at least 8. Any other zone write inside traffic still stops the run. This case
catches mutant 17 (``assign zone_write_any = 1'b0 || zone_write_2;`` in rtl/mrc.sv of the patched copy) at
both ends of the range, first on the LLR words from the one that would use the corrected delay of the
write's own word.

The case was also run on two faulty correlators:

========================================== ====== =================================================================
``mrc_corr``                               LAGS   First failures of test=track
========================================== ====== =================================================================
the wait can end at word                   32     idle beat at + 4 only, in both sets: ``PEAK_2`` sampled at the
w + LAGS + LEAD + 4 (no ``step_strobed``)         edge before the report of the window after the correction is
                                                  lag 0 count 776, expected lag -12 count 1,022; that window
                                                  peaks at lag 0 with 778 and 776
\                                          96     idle beat at + 4 only, in both sets: the same read is lag 0
                                                  count 885, expected lag -12 count 1,024; that window peaks at
                                                  lag 0 with 884 and 885
``last_position`` also true at position    32     the windows after the single-beat corrections first:
LAGS - 2 outside the search, so every             ``PEAK_0`` 547, expected 545 (lag -11), and nine more
refill is one cycle short                         ``PEAK_r`` reads
\                                          96     every continuous case: ``PEAK_2`` sampled at the edge before
                                                  the report of the window after the correction is already lag 0
                                                  count 1,024, expected lag -12 count 1,024
========================================== ====== =================================================================

The testbench has a parameter ``LAGS``, 96 by default as in the design, which sizes the model and places the
idle beats and reads. The sign-off bench overrides no parameter and runs at 96. ``make bench-track-lags``
covers both ends of the range: it builds the patched testbench with Verilator (4 threads) at ``LAGS`` = 32
and 96 in build/bench-lags, each with a copy of ``mrc.sv`` whose default is changed, and runs test=track.
``BENCH_RTL`` names another RTL folder and ``BENCH_LAGS`` the values. test=track passes at 32 and 96, and the
twelve runs pass at 96. Run one after another outside the sign-off on a shared machine, test=track takes
about 1.0 s at 96 and the twelve runs 14.7 s.

Not covered
-----------

The abandoned history search (a search still running at the next eighth beat) is not provoked, because the
search speed is not specified. The push register full while the history is not full is not provoked. The
engine's table writes are compared only after the update ends, not cycle by cycle. ``scan_out`` and the scan
chains are left to the scan shift simulation. Gate-level runs are made by the sign-off tool, not here.
