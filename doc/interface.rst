Interface
=========

The block is seen from outside through three port groups and one register file. The detector block sends
LLR beats and configuration packets on one stream, the block answers on the LLR output, and the decoder
returns its corrected decisions. Every port is sampled or launched on the rising edge of ``clk`` except
``ref_clk``, ``rst_n`` and the test pins.

Ports
-----

========================= ===== ======= ===================================================================
Port                      Dir   Side    Function
========================= ===== ======= ===================================================================
``det_data[95:0]``        in    west    detector beat: LLR field of reader r lane k at bits [32r+8k+7:32r+8k]
``det_valid``             in    west    the beat carries LLRs
``det_cfg``               in    west    the beat carries a configuration packet
``chan_clk``              out   west    forwarded block clock for the detector and the decoder
``llr_data[31:0]``        out   east    LLR word (lane k at bits [8k+7:8k]) or response data
``llr_valid``             out   east    ``llr_data`` holds an LLR word
``llr_resp``              out   east    ``llr_data`` holds a response
``llr_tag[7:0]``          out   east    tag of the response
``dec_bits[3:0]``         in    east    corrected bits of one LLR word, lane k on bit k
``dec_valid``             in    east    a decision beat
``dec_good``              in    east    the codeword of this decision passed its parity checks
``ref_clk``               in    south   25 MHz reference of the synthesizer
``rst_n``                 in    south   block reset, asynchronous assertion, active low
``scan_clk``              in    south   scan shift clock, 100 MHz
``scan_mode``             in    south   selects ``scan_clk`` as the block clock and blocks synthesizer writes
``scan_en``               in    south   scan shift enable
``scan_in[7:0]``          in    south   scan chain inputs
``scan_out[7:0]``         out   south   scan chain outputs (low in the RTL, driven after stitching)
========================= ===== ======= ===================================================================

LLRs are 8-bit two's complement numbers. The sign bit is the hard decision, so a negative LLR decides a 1.
Lane k of a beat carries bit 4m + k of the reader's stream, where m counts beats.

Detector stream
---------------

A beat with ``det_valid`` carries LLRs, a beat with ``det_cfg`` carries a configuration packet, and a beat
with neither is idle. A beat with both is a protocol error: it is dropped, treated as idle and counted in
``PROTOCOL_ERRORS``. The stream cannot stall. No beat is accepted while the block is in reset or
initializing (see Resets), and such beats are ignored without a count.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

================ ==================================================================================
Bits             Field
================ ==================================================================================
[31:0]           write data
[47:32]          register address
[55:48]          tag, returned with the response
[57:56]          opcode: 0 no operation, 1 write, 2 read, 3 reserved
[95:58]          reserved, ignored
================ ==================================================================================

Cycles are counted in edges of ``clk``: the edge that samples a beat into the input registers is edge 0 of
that beat, and the next is edge 1. A write updates its register at edge 1 of its beat. A read and a write
both get a response. Opcode 0 gets none, and opcode 3 is counted as a protocol error and otherwise ignored.

LLR output and responses
------------------------

The output repeats the cadence of the input. An LLR beat sampled in cycle n leaves as one LLR word in cycle
n + 8 + D1/4, where D1 is the center reader's delay in bits (always a multiple of 4). Every beat that is not
an LLR beat leaves an empty slot at the same distance, and a packet that asks for a response gets it in the
slot that it left itself. Responses therefore never queue and never meet an LLR word.

============= ============ =========== ========================================================
``llr_valid`` ``llr_resp`` ``llr_tag`` ``llr_data``
============= ============ =========== ========================================================
1             0            0           combined LLR word
0             1            packet tag  value of the addressed register when the response leaves
0             0            0           0
============= ============ =========== ========================================================

The response data is sampled from the registers at edge q + 3 of the packet's beat, where q = D1/4, and
not when the packet arrives. A response therefore sees every write whose beat came no more than q + 2
cycles after its own packet, including writes that followed the read on the stream. Firmware that needs the value from
before a write must wait for the read's response before it sends the write. A write's response returns the
register after the write. Reads of write-only and unmapped addresses return 0, and writes to them are
ignored.

The latency limit of 10 cycles from pin to pin counts the 8 pipeline stages. The alignment delay D1/4 is
the alignment offset and is not counted.

Decision return
---------------

The decoder returns one decision beat for every LLR word, in the order of the words. ``dec_good`` is
constant over a codeword. ``dec_valid`` is ignored while the block is in reset or initializing and while
sampling is disarmed.

Registers
---------

Registers are 32 bits wide. Bits that are not listed read 0. Counters are 16 bits, saturate at 65535 and
are cleared only by reset.

=========== ==================== ====== ============ ========================================================
Address     Name                 Access Reset        Fields
=========== ==================== ====== ============ ========================================================
0x0000      ``ID``               RO     0x4D524302   block identifier and release (0x4D524301 in release
                                                     1.0)
0x0001      ``CONTROL``          RW     0            [0] armed, [1] tracking enable, [2] engine enable,
                                                     [3] automatic weights
0x0002      ``STATUS``           RO     \-           [0] lock (synchronized), [1] armed (changes at edge 2
                                                     of an arming or disarming write's beat, one edge
                                                     after ``CONTROL[0]``), [2] engine busy,
                                                     [3] active bank, [4] swap pending (set from edge 2 of
                                                     the ``SWAP`` write's beat until the swap takes
                                                     effect, so a swap requested with the engine idle
                                                     shows for at least one cycle)
0x0003      ``SWAP``             WO     \-           any write requests a bank swap
0x0010+r    ``ZONE_OFFSET_r``    RW     0            [9:0] zone offset of reader r in bits; reader 1
                                                     ignores bits [1:0], which read 0
0x0014+r    ``DELAY_r``          RO     0            [9:0] delay D_r in use
0x0018      ``TRACK_THRESHOLD``  RW     640          [10:0] least peak count for a correction
0x0019      ``PEAK_0``           RO     0            [7:0] last peak lag of reader 0 (signed),
                                                     [26:16] its count
0x001A      ``PEAK_2``           RO     0            as ``PEAK_0`` for reader 2
0x0020+r    ``WEIGHT_r``         RW     64           [7:0] weight of reader r, 64 is unity
0x0028      ``CALIB_MIN_COUNT``  RW     64           [16:0] least agree + disagree for a table write
0x0029      ``CALIB_SCALE``      RW     16           [7:0] table scale
0x002A      ``WEIGHT_SCALE``     RW     16           [7:0] weight scale
0x0030      ``PROTOCOL_ERRORS``  RO     0            beats with both flags and reserved opcodes
0x0031      ``CLAMPS``           RO     0            delay clamps, all readers (reader 1 clamps
                                                     when its zone offset passes 1012)
0x0032      ``HISTORY_DROPS``    RO     0            samples dropped on a full history or push register
0x0033      ``RETURN_MISSES``    RO     0            eighth returns with no matching sample
0x0034      ``HISTORY_DISCARDS`` RO     0            samples discarded as behind their return
0x0035      ``ARM_REFUSED``      RO     0            arm writes refused with LLR words in flight
0x0036      ``HALVINGS``         RO     0            count pairs halved on overflow, all readers
0x0037      ``WORD_COUNT``       RO     0            [15:0] LLR words since arming, wraps
0x0038      ``RETURN_COUNT``     RO     0            [15:0] decision beats since arming, wraps
0x0040      ``SYNTH_CONTROL``    RW     0x0000042C   [5:0] feedback divider, [10:8] charge-pump trim;
                                                     reset only by ``rst_n``; a write resets the block
0x0041      ``LOCK_LOSSES``      RO     0            [15:0] falls of synchronized lock that reset the
                                                     block (see Losses of lock); reset only by ``rst_n``;
                                                     from release 1.1
0x8000+     ``TABLE``            WO     identity     one table byte, see below
=========== ==================== ====== ============ ========================================================

Table addresses are 0x8000 + {reader[1:0], lane[1:0], bin[5:0], context[2:0]} and write data bits [7:0]
into one table entry. Reader 3 is unmapped.

Arming
~~~~~~

Writing ``CONTROL`` with bit 0 set arms sampling and return counting, but only when the block holds no LLR
word between its input and output pins. Otherwise the arm is refused and counted in ``ARM_REFUSED``, and
``STATUS[1]`` stays 0. Arming clears the word count, the return count and the history together. Firmware
arms only when the decoder holds no LLR word at all, from before or after a reset, because the block cannot
see the decoder's contents. Writing bit 0 as 0 disarms, and writing 1 while armed changes nothing. The other ``CONTROL`` bits are
written as given. The count of words in flight is registered, so an arm is refused until 8 + q cycles after
the last LLR beat.

Meeting requests
----------------

================================================== ==========================================================
Requests                                           Outcome
================================================== ==========================================================
read and write of one register                     the read returns the value at its response slot (see
                                                   above)
two writes to one register                         the later packet wins
firmware and engine on a reader's table write port a firmware write takes the port first and the engine
                                                   retries next cycle; the engine may later overwrite the
                                                   entry in the same update, so the last write wins
firmware weight write and engine weights           with automatic weights on, the engine loads all three
                                                   weights at the end of each update and overwrites
                                                   firmware values
bank swap and a histogram update                   the swap takes effect between two read-modify-writes
bank swap and a running engine update              the swap waits until the update ends; a second request
                                                   while one waits is merged with it
history push and pop in one cycle                  the pop takes the port, the push waits one cycle in its
                                                   register; a push that finds the register full is
                                                   dropped and counted
synthesizer write and any traffic                  the block resets; beats in flight and their responses
                                                   are lost
================================================== ==========================================================

Resets
------

``rst_n`` asserts the internal reset at once and sets ``SYNTH_CONTROL`` to its reset value. It does not
reset the synthesizer. Its minimum length is 32 ``ref_clk`` periods (1.28 us).

The internal reset is also asserted by a write to ``SYNTH_CONTROL``, in the cycle in which the write takes
effect, and two to three cycles after the synthesizer's ``lock`` falls. After a ``SYNTH_CONTROL`` write it
is held for at least 128 ``clk`` cycles, longer than the synthesizer's longest time to drop ``lock`` after a
control change (two reference periods, 80 ns, which is 88 cycles at the highest setting of 1.1 GHz). It is
then released after 32 consecutive cycles of synchronized ``lock``. The same release rule holds at power-up
and after loss of lock.

While the internal reset is asserted, ``llr_valid`` and ``llr_resp`` are low, ``llr_data`` and ``llr_tag``
are not defined, no beat or decision is accepted, and every register except ``SYNTH_CONTROL`` and
``LOCK_LOSSES`` returns to its reset value. After the release the block initializes for exactly 256 cycles:
every histogram bank word is written to zero and every table word to the identity map. The first beat is
accepted in the cycle after initialization ends. ``SYNTH_CONTROL`` accepts writes only once initialization
has ended after the last ``rst_n``, and never while ``scan_mode`` is high.

The identity map gives every context of bin b the value {b, 2'b10}, the midpoint of the bin.

Losses of lock
~~~~~~~~~~~~~~

``LOCK_LOSSES`` counts the losses of lock that reset the block, so that firmware can tell afterwards that
the block was reset by the synthesizer and that beats and responses were lost. It is present from release
1.1, whose ``ID`` ends in 02. In release 1.0 the address is unmapped and reads 0, and ``ID`` ends in 01.

A fall of the synchronized lock is a cycle in which it is low after a cycle in which it was high. The count
rises by one at the edge that ends such a cycle, and saturates at 65535, unless one of these holds in that
cycle:

- ``scan_mode`` is high.
- The reset from ``rst_n`` has not yet passed the reset synchronizer (the first two edges after ``rst_n``
  rises).
- The internal reset is asserted and has not been released since the last ``rst_n`` or the last taken
  ``SYNTH_CONTROL`` write. The relock after a write, and a fall before the first release after ``rst_n``,
  are therefore never counted.

The count therefore rises for a fall while the block runs, while it initializes (the 256 cycles after a
release), and while the internal reset is still held after an earlier loss of lock, so two losses in a row
count two. A ``SYNTH_CONTROL`` write asserts the internal reset at edge 1 of its beat, so a fall in the cycle
that ends at edge 1 counts, and a fall in any later cycle before the release does not. The synchronizer
takes two to three cycles, so a ``lock`` that falls two to three cycles before edge 1 may be counted or not.
``LOCK_LOSSES`` keeps its value through the internal reset and is cleared only by ``rst_n``,
asynchronously, at once, and it holds 0 while ``rst_n`` is low whatever ``lock`` does. While ``scan_mode``
is high the count holds its value unless ``rst_n`` clears it. Scan shift changes the flops that see a fall,
so after ``scan_mode`` falls the count is defined only after an ``rst_n`` pulse that begins after
``scan_mode`` has fallen.

A read of ``LOCK_LOSSES`` follows the response-slot rule of the other registers (see LLR output and
responses). A loss of lock resets the block, so the read that returns a count is sent after the
initialization that follows the loss has ended. The first beat accepted after that initialization may
already be such a read, and it returns the count including that loss.
