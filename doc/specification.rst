Dibrugarh-MRC specification
===========================

The multi-reader combiner (``mrc``) merges the soft outputs of three read heads that fly over one track of
a two-dimensional magnetic recording disk into one stream of LLR words for the LDPC decoder. It
recalibrates the LLR mapping of every head online from the decoder's corrected bits. The SoC holds two
copies, one for each actuator. The block is built flat in ASAP7 for a 909 ps clock (1.1 GHz) at the SS
corner, with 22 SRAM macros and the frequency synthesizer ``freq_synth`` as a black box. The ports,
registers, packet formats and resets are given in the Interface document.

Data flow
---------

Each cycle the detector sends one beat of 96 bits: four LLRs of 8 bits for each of the readers 0 (upper),
1 (center) and 2 (lower). The readers see a given track bit at different times, so each reader's stream is
delayed by D_r bits in its alignment buffer. The aligned LLRs index per-reader, per-lane lookup tables with
a 6-bit bin and a 3-bit context. The corrected LLRs are weighted, summed over the readers and sent to the
decoder as one 32-bit word per cycle (4.4 Gb/s at 1.1 GHz).

One word in eight is sampled into a history FIFO, lane 0 of every reader. When the decoder returns the
corrected bit of a sampled word, the agree and disagree counts of each reader's (context, bin) are updated
in the active one of two histogram banks. The calibration engine reads the idle banks after each swap,
writes new table entries from the log ratio of the counts and sets the reader weights.

Alignment
---------

The alignment buffers are indexed by cycle. The write pointer advances in every cycle, including idle and
packet beats and initialization, and reader r is read at the write pointer less its delay D_r. A beat that
is not an LLR beat is written as zeros (an erasure) into the buffers of readers 0 and 2. Reader 1 stores
the packet's bits [63:32] for a packet beat and zeros for an idle beat. The 256-cycle initialization
therefore leaves every buffer entry written.

D_r = zone offset + tracked correction, clamped to 0 to 1012 bits, and every clamp is counted. The
correction is held in the clamped delay itself, so it does not grow while D_r sits at a clamp, and a zone
offset above 1012 is also counted as a clamp. Reader 1 is
the reference: its delay is its zone offset, always a multiple of 4 bits, and it is never corrected.
Firmware sets the least zone offset to at least LAGS/2 bits, so that tracking can move both ways without a
clamp. Writing a zone offset clears that reader's tracked correction. Zone offsets are changed only with
the stream idle for at least 300 cycles before and after the write, apart from the write itself. A change
of D1 moves the output slots, so the response of a ``ZONE_OFFSET_1`` write can be lost or sent twice.

Word w uses the delay held in cycle w - 2. A zone write first governs the word four cycles after its beat,
and a correction is applied no earlier than two cycles after its strobe. The buffer has one read port, and
the funnel keeps the word it read last, so in the first word after a change of D_r a lane whose beat is in
neither buffered word reads 0 (an erasure). Reader 1's delay is a multiple of 4, so its lanes are never
affected, and at most one of its context signs reads 0. A correction is applied at a non-LLR word g as it
leaves the funnel, and the first word with the corrected delay is word g + 5. That word can be an LLR word,
so an outer reader can lose up to three lanes of one word to erasures at a correction.

An LLR word's validity follows reader 1. The word formed in cycle w carries reader 1's beat w - q with
q = D1/4, and it is an LLR word exactly when that beat was an LLR beat. A flag store of 256 entries, written
in every cycle with the beat type, gives the flags at the same delay. Words of readers 0 and 2 whose window
reaches into a non-LLR beat read zeros there. A context sign of reader 1 that falls on a beat that is not an
LLR beat is taken as 0, and so is every sign read from an erasure.

Pipeline and latency
--------------------

Latency is counted at the pins. A beat on ``det_data`` sampled at edge 0 gives its word on ``llr_data`` in
the cycle after edge 7 + q, which is 8 cycles for D1 = 0. The limit is 10 cycles, and the alignment delay q
is not counted.

===== ========================================================================== ==================
Edge  Stage                                                                      Unit
===== ========================================================================== ==================
0     input registers at the west edge sample beat n                             ``mrc_ingress``
1     buffer write (32-bit half word by write mask), buffer read of the words    ``mrc_align``
      holding the delayed beats, flag store write
2     funnel: 4 LLRs, 2 past and 1 next sign at any bit offset, registered        ``mrc_align``
3     table read, address = bin (LLR[7:2])                                       ``mrc_lookup``
4     byte select by context, registered                                         ``mrc_lookup``
5     weight multiply, 12 x (8 x 8)                                              ``mrc_combine``
6     three-reader sum, round, saturate to 8 bits                                ``mrc_combine``
7     output register, with the response multiplexer in its D input              ``mrc_combine``
===== ========================================================================== ==================

The funnel register loaded at edge 2 of cycle w holds, for reader r, the LLRs of stream bits
4w - D_r to 4w - D_r + 3 (lanes 0 to 3), and the signs of bits 4w - D_r - 2, 4w - D_r - 1 and
4w - D_r + 4, where bit 4m + k is lane k of the beat sampled at edge 0 of cycle m. A read of the buffer
during a write returns the old data, so for the newest beats the funnel takes its window from the two
bypass registers behind the input registers and, for the next sign at D_r = 0, from the input register.

The context of lane k is {sign(i-1), sign(i+1), sign(i-2)} of the same reader, where i is the lane's bit.
The table of reader r, lane k holds 64 words (one per bin) of 8 bytes (one per context). A table entry is
8-bit two's complement.

The combiner computes, for each lane, s = t0 w0 + t1 w1 + t2 w2 with the table outputs t_r (signed) and
the weights w_r (unsigned, 64 is unity). The word's lane is (s + 32) >> 6, arithmetic, saturated to -128 to
127.

Tracking
--------

``mrc_corr`` correlates the signs of readers 0 and 2 against reader 1 over ``LAGS`` lags, l = -LAGS/2 to
LAGS/2 - 1. Over a window of 256 LLR words (1024 bits) it counts, for each lag, the bits i for which the
outer reader's sign at bit i + l equals reader 1's sign at bit i. Only LLR words are counted. Reader 1's
signs are compared LEAD words late, where LEAD (``LEAD`` in ``mrc_corr``) is LAGS/8 rounded to the nearest
whole number, a half rounded up. At the end of a window it finds the lag with the largest count (the one of
least absolute l on a tie, then the lower l), reports it in ``PEAK_0`` and ``PEAK_2``, and restarts. The
search scans the counters in LAGS cycles and reports in one more, and words that arrive meanwhile are not
counted. With w the window's 256th LLR word, ``PEAK_0`` and ``PEAK_2`` change at edge LAGS + LEAD + 5 of
cycle w. Without a correction the next window starts with the first LLR word from w + LAGS + 2.

If tracking is enabled and the peak count reaches ``TRACK_THRESHOLD`` at a lag other than 0, the outer
reader's delay changes by -l. The change waits for a non-LLR word leaving the funnel and is applied there,
at word w + LAGS + LEAD + 5 at the earliest. The conditions are judged at the report, with the settings in
force before the edge at which ``PEAK_0`` and ``PEAK_2`` change, so a change that waits is applied at the
next non-LLR word even if tracking has been turned off or the threshold raised since then, including at the
word of the packet that does so.

After a correction the correlator counts nothing until the non-LLR word g at which the change is applied,
then refills its sign history for LAGS cycles. The next window starts with the first LLR word from
g + LAGS - LEAD, so that no window mixes signs from before and after the change. While no gap comes,
tracking pauses. Both outer readers share the window, so a correction of either and a zone offset write of
any reader restart it for both. A zone offset write in beat p restarts the window at once with the refill,
so that the next window starts with the first LLR word from p + LAGS - LEAD - 1, and it drops a correction
of either outer reader that has not yet been applied. A zone offset write during the peak search drops that
window's report, and ``PEAK_0`` and ``PEAK_2`` keep their values.

History and histograms
----------------------

Sampling and return counting are disarmed after every reset, with the history empty, until an arming write
(see Arming in the Interface document). Armed, the block counts LLR words. Word w with w mod 8 = 0 pushes
one sample: for each reader the bin (6 bits) and the context (3 bits) of lane 0, and the sample number
(w / 8) mod 4096 (12 bits), 39 bits in all.

Armed, the block counts decision beats. Beat c with c mod 8 = 0 expects sample number e = (c / 8) mod 4096.
Its ``dec_bits[0]`` and ``dec_good`` are held, and the history head is read without a pop. With the head's
number h and d = (h - e) mod 4096:

- d = 0: the head is popped and used.
- 2048 <= d <= 4095: the head is behind; it is popped, discarded, counted in ``HISTORY_DISCARDS``, and the
  next head is read.
- 1 <= d <= 2047: the head is ahead; it stays, and the return is counted in ``RETURN_MISSES``.
- An empty history is a miss. A search that has not ended when the next eighth beat arrives is abandoned
  and counted as a miss.

A used sample with ``dec_good`` set updates each reader's count pair at (context, bin) in its active bank:
agree when the reader's sign (bin bit 5) equals the corrected bit, disagree otherwise. Counts are 16 bits.
When either count of the bin would pass 65535, both are halved and the increment is added to the halved
count in the same write, and ``HALVINGS`` counts it. A bank word holds two bins of one context at address
{context, bin[5:1]}: bits [15:0] agree and [31:16] disagree of the even bin, [47:32] agree and [63:48]
disagree of the odd bin.

The history holds 2048 samples and the push register one more, so the decoder's latency may reach 16,384
LLR words without a drop. Head reads take the single port first, unless the push has already waited one
cycle, and a pop only moves the pointer. A sample that finds the history full waits in the push register,
and a sample that arrives while the register is still full is dropped and counted in ``HISTORY_DROPS``.

A search reads one head a cycle, starting in the cycle after the eighth beat is registered, so it can
discard up to five behind heads before the next eighth beat can arrive. Arming clears the pointers, the
push register, a running search and both counts. Counting starts with the decision beat sampled at edge 3
of the arming write's beat, and the beats sampled at edges 1 and 2 are not counted. For a disarming write
in beat p, the LLR beats up to p - q - 2 are counted and sampled and later ones are not. Decision beats are
counted up to the one sampled at edge 2 of beat p. A running push or search still finishes after a disarm.
A lost decision beat is not detected: every later return is then paired with the sample of the word before
its own, until firmware re-arms. Extra decision beats show as misses and then discards once they outrun the
decoder's latency.

Calibration
-----------

A swap request (``SWAP``) exchanges the active and idle banks of all three readers between two
read-modify-writes. With the engine enabled, the engine then reads every word of the three idle banks
(256 words each, in address order, the three readers in parallel), writes each word back with both counts
of both bins halved, and for each bin whose agree + disagree, as read before the halving, reaches
``CALIB_MIN_COUNT`` writes

    v = sat127((CALIB_SCALE x (L(agree + 1) - L(disagree + 1))) >>> 4), negated when bin bit 5 is set

into the entry (context, bin) of all four lane tables of the reader, one byte by mask. Other entries keep
their value. L(x) is a log2 in sixteenths: 16 e + f, where e is the position of the leading one of x and f
the next four bits below it (zeros past bit 0). sat127 clamps to -127 to 127, so the negation cannot
overflow. The engine takes 7 cycles a word, about 1,815 cycles for an update.

``engine_enable`` is read when the swap takes effect, at edge 3 of the ``SWAP`` write's beat at the
earliest, so a ``CONTROL`` write in the next beat still decides it. ``CALIB_SCALE`` and
``CALIB_MIN_COUNT`` are read as the update runs, and automatic weights and ``WEIGHT_SCALE`` at its end. The
tables' read ports are busy in every LLR beat, so the engine never reads a table. A firmware table write is
used first by the LLR word formed in the cycle after its beat. Where it meets an engine table write of the
same reader, it goes first and the engine stalls for that cycle.

The engine sums each reader's agree counts A_r and disagree counts D_r over the whole bank, before the
halving. With automatic weights on, at the end of the update it loads
w_r = clamp((WEIGHT_SCALE x (L(A_r + 1) - L(D_r + 1))) >>> 4, 0, 255) into ``WEIGHT_r``.

Clocks and resets
-----------------

``clk`` leaves the synthesizer, passes ``mrc_clock_mux`` (``scan_mode`` selects ``scan_clk``) and one tree
clocks every register and macro. ``ref_clk`` reaches only the synthesizer. The three clocks are
asynchronous. A branch from the mux output drives ``chan_clk``, built from the tree's buffer type and
trimmed after the tree so that its latency equals the mean register insertion within 25 ps at SS and FF.
Port budgets count from that mean arrival.

The synthesizer runs from power-up and is not reset by ``rst_n``. Its control pins come from
``SYNTH_CONTROL``, reset asynchronously by ``rst_n`` alone, kept out of scan, and written only after
initialization and never with ``scan_mode`` high. The reset rules are given in the Interface document.
Registers that need a reset value take the internal reset synchronously, so that they can be scanned. The
exceptions, reset asynchronously, are ``SYNTH_CONTROL``, its write permission flag, ``LOCK_LOSSES`` and
its two flops that see a fall (from release 1.1), the internal reset flop, the reset synchronizer and the output flags ``llr_valid`` and
``llr_resp``. The ``SYNTH_CONTROL`` flops, the permission flag and ``LOCK_LOSSES`` are cleared by the
``rst_n`` pin itself rather than through the synchronizer, because a synchronizer that powers up low gives
no edge to reset them from.

``LOCK_LOSSES`` sees a fall of the synchronized lock by comparing it with its value one cycle earlier. A flag
tells a deliberate reset from one that a loss of lock asserted. It is set while the synchronized ``rst_n``
is low and by a taken ``SYNTH_CONTROL`` write, which take priority, and cleared at any other edge at which
the internal reset is released. The flag blocks a count only while the internal reset is asserted. The
previous-value flop and the flag are reset asynchronously by ``rst_n`` like the count, and take the value
that they hold at the release from the synchronized ``rst_n``, so the release changes none of them. The
counting rule is given in the Interface document (Losses of lock).

A ``SYNTH_CONTROL`` write is taken at edge 1 of its beat, where the internal reset is asserted, and the
synthesizer pins change at edge 2. The write permission is also cleared by a taken write and while
``scan_mode`` is high, so a second write needs a new initialization. The initialization flags are set during
reset, so the units rewrite address 0 of the banks and tables while reset lasts.

Synthesizer
-----------

========== === ==========================================================================================
Pin        Dir Function
========== === ==========================================================================================
ref_clk    in  25 MHz reference
fb_div     in  [5:0] feedback divider N, ``clk_out`` = N x ``ref_clk``, 32 to 44
cp_trim    in  [2:0] charge-pump current trim
clk_out    out block clock, held low while unlocked
lock       out lock flag, asynchronous
VDDA, VSSA \-  analog supply and ground, M9 pin shapes for dedicated bumps
========== === ==========================================================================================

Any change on ``fb_div`` or ``cp_trim`` restarts acquisition. ``lock`` falls at most two reference periods
(80 ns) after the change, and ``clk_out`` runs at least 8 more cycles after ``lock`` falls before it is held
low. The block assumes no upper bound on the lock time.

Units
-----

The top ``mrc`` holds instances only. Instance names are those used by the floorplan and the constraints.

=================== ============================ ===========================================================
Instance            Module                       Function
=================== ============================ ===========================================================
``u_synth``         ``freq_synth``               frequency synthesizer (black box)
``u_clock_mux``     ``mrc_clock_mux``            functional or scan clock
``u_synth_ctrl``    ``mrc_synth_ctrl``           ``SYNTH_CONTROL``, lock synchronizer, internal reset,
                                                 ``LOCK_LOSSES``
``u_ingress``       ``mrc_ingress``              input registers, bypass registers, beat classification,
                                                 protocol error count
``u_cfg``           ``mrc_cfg``                  packet decode, registers, response data, initialization,
                                                 arming, words in flight
``u_align_0..2``    ``mrc_align``                buffer ``u_buffer``, pointers, delay and clamp, funnel;
                                                 reader 1 also holds the flag store
``u_corr``          ``mrc_corr``                 lag correlation, peak search, corrections
``u_lookup``        ``mrc_lookup``               12 tables ``g_reader[r].g_lane[k].u_table``, byte
                                                 select, sample tap, identity sweep
``u_combine``       ``mrc_combine``              weights, multipliers, sum, saturation, output register
``u_history``       ``mrc_history``              return registers, counts, history ``u_fifo``, matching
``u_hist_0..2``     ``mrc_hist``                 banks ``u_bank_0`` and ``u_bank_1``, read-modify-write
``u_calib``         ``mrc_calib``                bank select, engine, table write arbitration
=================== ============================ ===========================================================

The wrappers are ``mrc_ram_1r1w_128x64``, ``mrc_ram_1r1w_64x64``, ``mrc_ram_sp_256x64``,
``mrc_ram_sp_2048x39`` (each around the kit macro ``u_macro``), ``mrc_clock_gate`` (ICGx1 with its test
enable on ``scan_en``), ``mrc_clock_mux``, ``mrc_sync`` (two stages) and ``mrc_reset_sync``.

Unit connections
~~~~~~~~~~~~~~~~

Every unit has ``clk`` and the internal reset ``reset_n`` (active low, used synchronously). Signals are
named from the producer's side. Stage k means the register loaded at edge k.

=========================== ============= ======= ======================================================
Signal                      From          Stage   Meaning
=========================== ============= ======= ======================================================
``beat_data[95:0]``         ingress       0       input register, raw
``beat_llr``, ``beat_cfg``  ingress       0       accepted LLR beat, accepted packet beat
``bypass_data_1/2[95:0]``   ingress       0       beats n-1 and n-2 while the input register holds n
``bypass_llr_1/2``,         ingress       0       their flags
``bypass_cfg_1/2``
``protocol_errors[15:0]``   ingress       \-      counter
``funnel_llr[31:0]``        align r       2       4 aligned LLRs of reader r
``funnel_signs[2:0]``       align r       2       signs of bits -2, -1 and +4 around the word
``word_llr``, ``word_cfg``  align 1       2       the word is an LLR word, a packet's slot
``delay[9:0]``,             align r       \-      D_r in use, clamp count
``clamps[15:0]``
``step_0/2[7:0]``,          corr          \-      signed delay change for reader 0 or 2, one-cycle strobe
``step_valid_0/2``
``peak_0/2[31:0]``          corr          \-      ``PEAK_0``, ``PEAK_2`` contents
``table_llr[95:0]``         lookup        4       corrected LLR of reader r lane k at [32r+8k+7:32r+8k]
``word_llr_4``,             lookup        4       flags delayed to stage 4
``word_cfg_4``
``sample_strobe``           lookup        3       an LLR word; with ``sample_bins[17:0]`` and
                                                  ``sample_contexts[8:0]``, lane 0 of readers 0 to 2
``response_valid``,         cfg           6       response for the slot at stage 7, its register value
``response_data[31:0]``,                          and tag
``response_tag[7:0]``
``accept``                  cfg           \-      beats and decisions are accepted
``init_active``,            cfg           \-      the 256-cycle initialization, its address
``init_address[7:0]``
``init_done``               cfg           \-      one-cycle strobe at the end of initialization
``arm``, ``disarm``         cfg           \-      one-cycle strobes
``zone_offset_0..2[9:0]``,  cfg           \-      register contents
weights, scales, enables
``zone_write_0..2``         cfg           \-      one-cycle strobe of a zone offset write of reader r
``zone_write_any``          top           \-      a zone offset write of any reader, to align 0 and 2,
                                                  which drop a step that waits
``synth_write``,            cfg           \-      ``SYNTH_CONTROL`` write strobe and data
``synth_write_data[10:0]``
``config_table_write``,     cfg           \-      firmware table write request: reader, lane, bin,
table address and data                            context, byte
``update_valid``,           history       \-      count update for each reader: address
``update_address_r[7:0]``,                        {context, bin[5:1]}, odd bin, agree
``update_odd_r``,
``update_agree_r``
``armed``, counters         history       \-      status
``idle_read_data[63:0]``,   hist r        \-      idle bank read data, read-modify-write in progress,
``busy``, ``halvings``                            halving count
``active_bank``             calib         \-      bank that takes updates
``idle_*``                  calib         \-      idle bank access: enable, write enable, address, data
``table_write_*``           calib         \-      per reader: enable, lane mask, bin, context, byte
``weight_load``,            calib         \-      engine weights for ``WEIGHT_r``
``weight_value_0..2``
``engine_busy``,            calib         \-      status
``swap_pending``
``reset_n``                 synth_ctrl    \-      internal reset
``lock_sync``               synth_ctrl    \-      synchronized lock
``lock_losses[15:0]``       synth_ctrl    \-      ``LOCK_LOSSES`` contents (from release 1.1)
``fb_div``, ``cp_trim``     synth_ctrl    \-      synthesizer control pins
=========================== ============= ======= ======================================================

Memories
--------

================= ================== ===== ============== =================================================
Role              Macro              Count Size (um)      Use
================= ================== ===== ============== =================================================
alignment buffer  fakeregfile_128x64 3     8.36 x 33.6    256 beats of one reader, 2 beats a word
lookup table      fakeregfile_64x64  12    8.36 x 28.0    64 bins x 8 contexts of one reader and lane
sample history    fakeram7_2048x39   1     20.33 x 166.6  2048 samples of 39 bits
histogram bank    fakeram_256x64     6     16.72 x 42.0   ping-pong pair of each reader
================= ================== ===== ============== =================================================

Pins lie on one vertical edge on M4. The kit's SRAM views are typical only, so every figure that rests on
them is an estimate, and they carry a 10% derate. The kit's fakeregfile models have the wrong ports and
fakeram7 ships only a stub, so the project's own models stand behind the wrappers. A 1R1W read of the
address being written returns the old data. A single-port write leaves the read data unchanged.

Test
----

Scan shift runs at 100 MHz with the synthesizer bypassed by ``scan_mode``. Eight chains of about equal
length are stitched by placement, and flops are swapped to SDFH by a script after the floorplan. SDFH has
only QN, so the chains invert. Clock gates take ``scan_en`` on their test enable. Flops with an
asynchronous reset stay out of the chains, and no chain ends on a synchronizer's first stage.

Budgets
-------

======================== ======================= ============================================================
Item                     Figure                  Basis
======================== ======================= ============================================================
detector input path      292 ps                  909 - 590 - 27
decision return path     517 ps                  909 - 365 - 27
output path              472 ps                  909 - 410 - 27
alignment buffer         1024 LLRs per reader    256 beats, D_r at most 1012 bits plus the funnel window
sample history           16,384 words            2048 samples x 8 words
macro area               13,280 um2              3 x 281 + 12 x 234 + 3,387 + 6 x 702 + 2,025
IR drop                  14 mV on each net       2% of 0.7 V at TT
======================== ======================= ============================================================
