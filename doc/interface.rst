Vouvray-FEC interface
=====================

This is what is seen at the ports and registers of ``vouvray_fec`` and of
``decoder_slice``. Frame terms (row, column, tributary, lane, triplet,
position, byte time) and the parity map are those of the specification.

Top-level ports
---------------

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.
Budgets marked "mean" count from the mean clock arrival at the port
registers, because the pointer processor and the register host share the
chip's balanced clocks. Budgets marked "pin" count from the clock pin,
because the SerDes sends ``rx_clk`` with its data and takes ``tx_clk`` from
the block's own reference. Ports without a budget of their own take 50% of
their clock's period.

===================  ====  =====  ============  =====================================  ============
Port                 Dir   Width  Clock         Budget (ns)                            Edge
===================  ====  =====  ============  =====================================  ============
``core_clk``         in    1                                                           south, middle
``rx_clk``           in    1                                                           west
``tx_clk``           in    1                                                           west
``reg_clk``          in    1                                                           south
``core_reset_n``     in    1      asynchronous  synchronized in the block              south
``rx_reset_n``       in    1      asynchronous  synchronized in the block              south
``tx_reset_n``       in    1      asynchronous  synchronized in the block              south
``reg_reset_n``      in    1      asynchronous  synchronized in the block              south
``rx_data``          in    32     ``rx_clk``    valid 0.10 min, 1.29 max, pin          west
``rx_frame``         in    1      ``rx_clk``    valid 0.10 min, 1.29 max, pin          west
``tx_data``          out   32     ``tx_clk``    output delay 1.29 max, 0 min, pin      west
``pp_rx_data``       out   32     ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_rx_frame``      out   1      ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_rx_valid``      out   1      ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_rx_ready``      in    1      ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_tx_data``       in    32     ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_tx_frame``      in    1      ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_tx_valid``      in    1      ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``pp_tx_ready``      out   1      ``core_clk``  0.5 max, 0 min, mean                   east, lower leg
``reg_req``          in    1      ``reg_clk``   4.5 max, 0 min, mean                   south
``reg_write``        in    1      ``reg_clk``   4.5 max, 0 min, mean                   south
``reg_addr``         in    16     ``reg_clk``   4.5 max, 0 min, mean                   south
``reg_wdata``        in    32     ``reg_clk``   4.5 max, 0 min, mean                   south
``reg_ack``          out   1      ``reg_clk``   4.5 max, 0 min, mean                   south
``reg_rdata``        out   32     ``reg_clk``   4.5 max, 0 min, mean                   south
``reg_irq``          out   1      ``reg_clk``   4.5 max, 0 min, mean                   south
``scan_en``          in    1      all, shift    50% of 10                              south
``scan_in``          in    48     all, shift    50% of 10                              south
``scan_out``         out   48     all, shift    50% of 10                              south
===================  ====  =====  ============  =====================================  ============

``scan_en`` is 0 in ``func``. Scan chain 8s + c (c = 0 to 7) is chain c of
slice s, and chains 32 to 47 are the top's. A chain holds flops of one clock
domain only. Chain lengths and the shift procedure are in Vouvray-FEC
integration notes, section Scan.

Every output is driven straight from a register of its clock. Outputs are
unknown from power-up until their reset has been applied, and take the
values below at the first edge that samples the synchronized reset (see
Resets).

==================  ==========================================  =============================================
Output              Reset                                       Value in reset
==================  ==========================================  =============================================
``pp_rx_valid``     ``core_reset_n``                            0
``pp_rx_frame``     ``core_reset_n``                            0
``pp_rx_data``      none                                        last word loaded (unknown before the first)
``pp_tx_ready``     ``core_reset_n``, or ``tx_reset_n`` as      0
                    seen in ``core_clk``
``tx_data``         ``tx_reset_n``                              0xF6F6_F6F6 once the pipeline has run out
                                                                (see Resets)
``reg_ack``         ``reg_reset_n``                             0
``reg_rdata``       ``reg_reset_n``                             0
``reg_irq``         ``reg_reset_n``                             0
``scan_out``        none                                        last flop of each chain (0 in the RTL, where
                                                                the chains are not yet stitched)
==================  ==========================================  =============================================

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until ``reg_ack``. ``reg_ack`` is a
one-cycle pulse, and ``reg_rdata`` is valid with it for a read. The host
then drops ``reg_req`` for at least one cycle. The block starts an access
at a rising edge of ``reg_clk`` where it samples ``reg_req`` high after
having sampled it low (its input register resets low, so a request held
through ``reg_reset_n`` starts once the block leaves reset). Every access
completes in ``reg_clk`` registers, whatever the other domains are doing.

=======  ==========================================  ==========================================
Edge     Host                                        Block
=======  ==========================================  ==========================================
n - 1    drives ``reg_req`` 1 with the request
n                                                    samples ``reg_req`` 1 after a 0; the access
                                                     starts
n + 1                                                ``reg_ack`` 1; ``reg_rdata`` holds the read
                                                     data; a write has taken effect
n + 2    samples ``reg_ack`` 1, drops ``reg_req``    ``reg_ack`` 0
n + 3                                                samples ``reg_req`` 0
n + 4    earliest edge for the next access to start
=======  ==========================================  ==========================================

A read returns the registers' state at edge n. ``reg_rdata`` is loaded only
by a read and keeps that data until the next read. It is 0 after
``reg_reset_n`` and carries meaning only with the ``reg_ack`` of a read.
``reg_ack`` is never high while the synchronized ``reg_reset_n`` is
asserted. ``reg_addr[1:0]`` is ignored, and the whole of ``reg_addr[15:2]``
is decoded, so no register appears at a second address.
An unmapped address reads 0 and ignores writes, and is acknowledged like
any other. Writes to read-only registers are ignored. An access in progress
when the synchronized ``reg_reset_n`` is asserted gets no ``reg_ack`` and a
write in it has no effect. If the host still holds ``reg_req``, the access
is made again once the block leaves reset. ``reg_irq`` is a
register, high from the edge after any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``.

Register map
------------

===========  =========================  ======  ==============  ============  =========================================
Address      Name                       Access  Reset           Held in       Fields
===========  =========================  ======  ==============  ============  =========================================
0x0000       ``ID``                     RO      0x5646_0102     constant      see Revisions
0x0004       ``CONTROL``                RW      0x0000_0000     ``core_clk``  bit 0 ``RX_FEC_ENABLE``, bit 1
                                                                              ``TX_FEC_ENABLE``
0x0008       ``THRESHOLD``              RW      0x0000_0060     ``core_clk``  bits 7:0, failed codewords allowed per
                                                                              triplet (96)
0x000C       ``STATUS``                 RO      0x0000_000E     ``reg_clk``   bit 0 ``RX_IN_FRAME``, bit 1
                                                                              ``RX_STALE``, bit 2 ``TX_STALE``, bit 3
                                                                              ``CORE_STALE``, bit 4 ``SNAPSHOT_BUSY``
0x0010       ``IRQ_STATUS``             RW1C    0x0000_0000     ``reg_clk``   bit 0 ``OUT_OF_FRAME``, bit 1
                                                                              ``RX_OVERFLOW``, bit 2 ``TX_UNDERRUN``,
                                                                              bit 3 ``SNAPSHOT_DONE``, bit 4
                                                                              ``TRIPLET_SUPPRESSED``, bit 5
                                                                              ``B1_ERROR``, bit 6 ``B2_ERROR``, bit 7
                                                                              ``FRAME_REGAINED``
0x0014       ``IRQ_ENABLE``             RW      0x0000_0000     ``reg_clk``   same bits as ``IRQ_STATUS``
0x0018       ``SNAPSHOT``               WO      reads 0         ``reg_clk``   write bit 0 = 1 to take a snapshot
0x0020       ``CORRECTED_SYMBOLS``      RO      0               ``reg_clk``   snapshot, symbols corrected
0x0024       ``CORRECTED_CODEWORDS``    RO      0               ``reg_clk``   snapshot, codewords with a correction
0x0028       ``FAILED_CODEWORDS``       RO      0               ``reg_clk``   snapshot, codewords failed
0x002C       ``SUPPRESSED_TRIPLETS``    RO      0               ``reg_clk``   snapshot, triplets suppressed
0x0030       ``B1_ERRORS``              RO      0               ``reg_clk``   snapshot, B1 bit errors
0x0034       ``B2_ERRORS``              RO      0               ``reg_clk``   snapshot, B2 bit errors
0x0038       ``OOF_EVENTS``             RO      0               ``reg_clk``   snapshot, in frame to out of frame
0x003C       ``RX_OVERFLOWS``           RO      0               ``reg_clk``   snapshot, output FIFO overflows
0x0040       ``TX_UNDERRUNS``           RO      0               ``reg_clk``   snapshot, transmit stream losses
0x0050       ``DECODE_CYCLES_LAST``     RO      0               ``core_clk``  bits 15:0, live
0x0054       ``DECODE_CYCLES_MAX``      RO      0               ``core_clk``  bits 15:0, live, cleared by a snapshot
0x0058       ``CODEWORD_CYCLES_MAX``    RO      0               ``core_clk``  bits 7:0, live, cleared by a snapshot
===========  =========================  ======  ==============  ============  =========================================

Unlisted bits read 0 and ignore writes. ``STATUS`` reads 0x0000_000E right
after ``reg_reset_n`` because the three stale bits stay set until each
domain's first status refresh. The fields of the control and status
registers are:

==================  =====  ========================  ======  ======  ==========================================
Register            Bits   Field                     Access  Reset   Meaning
==================  =====  ========================  ======  ======  ==========================================
``ID``              31:16  ``DEVICE``                RO      0x5646  block code (ASCII ``VF``)
``ID``              15:8   ``MAJOR``                 RO      0x01    major revision
``ID``              7:0    ``MINOR``                 RO      0x02    minor revision
``CONTROL``         0      ``RX_FEC_ENABLE``         RW      0       receive FEC on
``CONTROL``         1      ``TX_FEC_ENABLE``         RW      0       transmit FEC on
``THRESHOLD``       7:0    ``THRESHOLD``             RW      96      failed codewords allowed per triplet
``STATUS``          0      ``RX_IN_FRAME``           RO      0       receive line in frame, live copy
``STATUS``          1      ``RX_STALE``              RO      1       receive copies not refreshed
``STATUS``          2      ``TX_STALE``              RO      1       transmit copies not refreshed
``STATUS``          3      ``CORE_STALE``            RO      1       core copies not refreshed
``STATUS``          4      ``SNAPSHOT_BUSY``         RO      0       a snapshot is in progress
``IRQ_STATUS``      7:0    one bit per event         RW1C    0       see Interrupts
``IRQ_ENABLE``      7:0    one bit per event         RW      0       ``reg_irq`` enable per bit
``SNAPSHOT``        0      take                      WO      0       1 starts a snapshot, 0 does nothing
==================  =====  ========================  ======  ======  ==========================================

The reset column is the value after ``reg_reset_n``. ``CONTROL`` and
``THRESHOLD`` also return to 0 and 96 in the core on ``core_reset_n`` (see
Resets).

Revisions
~~~~~~~~~

``ID`` tells the releases apart. Software must read it before it relies on
a field that not every revision has.

========  ===============  ==============================================================
Release   ``ID``           Change
========  ===============  ==============================================================
1.0       0x5646_0100      first release
1.1       0x5646_0101      ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 7, ``FRAME_REGAINED``
1.2       0x5646_0102      transmit parity of triplet position 0 computed over A1 and A2
                           as sent; after a stopped ``rx_clk`` the later triplets of the
                           frame are corrected and counted
========  ===============  ==============================================================

In revision 1.0, bit 7 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and
ignores writes, as every unlisted bit does, and a host must poll
``STATUS.RX_IN_FRAME`` to learn that the line is back in frame.

Revisions 1.0 and 1.1 compute the parity of triplet position 0 over the
bytes that the pointer processor sends at A1 and A2, not over 0xF6 and
0x28 as sent, so a far end finds every codeword of that position in error
at two symbols unless the pointer processor itself sends 0xF6 and 0x28
there. They also stop flagging triplets after a gap of 12 core cycles
without a word, whatever its cause, until the next frame-start word, so
after a stopped ``rx_clk`` the rest of that frame is read out uncorrected
and uncounted.

Settings
~~~~~~~~

``CONTROL`` and ``THRESHOLD`` live in ``core_clk`` registers, reset by
``core_reset_n`` alone. A host write is acknowledged at once and kept in a
``reg_clk`` register for its own transfer to the core, so a write to one
never changes the other. The register block exchanges a request and an
answer with each domain in rounds of 4 ``reg_clk`` cycles, and a write
rides on the next request to the core. The core takes it at most 8
``reg_clk`` cycles after ``reg_ack`` while it is out of reset.

A write that arrives while an earlier value of the same register is on its
way does not delay the acknowledge. The earlier value reaches the core, the
later one follows on the next request, and an intermediate value that never
left may be skipped, so the last written value always wins. A write that
meets the core in reset, or is answered from reset, is sent again in every
round until the core, out of reset, takes it.

A read of ``CONTROL`` or ``THRESHOLD`` returns the last value written until
the core has taken it, and the core's value from then on.

Status
~~~~~~

Every round brings a copy of each domain's status to ``reg_clk``
registers. The core sends ``CONTROL``, ``THRESHOLD`` and the three cycle
registers, the receive line sends ``RX_IN_FRAME``, and the transmit line
sends only its answer. The live registers therefore lag the domain by up to
about two rounds (about 40 ns each). A domain in reset answers at once and
marks its answer as given from reset, which sets its stale bit and leaves
its copies and snapshot registers as they were. The stale bit is set:

- after ``reg_reset_n``, until the domain's first answer,
- by an answer given from reset, within 8 ``reg_clk`` cycles of the
  domain's reset pin falling while its clock runs,
- after 63 ``reg_clk`` cycles without an answer, which only a stopped
  domain clock causes.

The first answer that the domain gives out of reset clears it. While it is
set, the domain's copies read as their last value (after ``reg_reset_n``,
their reset values).

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

The nine counters count in their own domains: ``CORRECTED_SYMBOLS``,
``CORRECTED_CODEWORDS``, ``FAILED_CODEWORDS``, ``SUPPRESSED_TRIPLETS`` and
``RX_OVERFLOWS`` on ``core_clk``, ``B1_ERRORS``, ``B2_ERRORS`` and
``OOF_EVENTS`` on ``rx_clk``, ``TX_UNDERRUNS`` on ``tx_clk``. Each is 32
bits and saturates at 0xFFFF_FFFF. The four decode counters
(``CORRECTED_SYMBOLS`` to ``SUPPRESSED_TRIPLETS``) count only flagged
triplets. A corrected codeword adds its corrected symbols (parity positions
included) and one codeword, and a failed codeword adds one failure. A
suppressed triplet adds one suppressed triplet and nothing else: neither
its corrections nor its failures are counted.

``B1_ERRORS`` and ``B2_ERRORS`` add the mismatched bits of every checked
frame, with or without FEC. A frame is checked only when every one of its
words and the next frame's B1 word (for B1) or B2 words (for B2) were
received in frame, so the frame in which the line comes into frame, and any
frame cut by ``rx_reset_n``, is not checked.

A write of 1 to ``SNAPSHOT`` bit 0 sets ``SNAPSHOT_BUSY`` from the
acknowledge edge, and the snapshot rides on the next request to each
domain. In the cycle a domain takes the request, it copies each live
counter to a hold register and restarts the counter from that cycle's own
events. The core also clears ``DECODE_CYCLES_MAX`` and
``CODEWORD_CYCLES_MAX`` in that cycle. Each domain's snapshot registers
load when that domain's answer arrives, so while ``SNAPSHOT_BUSY`` is 1 a
read returns the old value of a domain that has not answered yet and the
new value of one that has. All nine are new once ``SNAPSHOT_BUSY`` falls,
and ``SNAPSHOT_DONE`` is set in the following cycle. A domain that answers
from reset leaves its snapshot registers unchanged, and the snapshot still
completes. With every clock running a snapshot takes at most 16 ``reg_clk``
cycles. A domain that has not answered for 63 ``reg_clk`` cycles has
lost its clock, so it is left out: its snapshot registers keep their values
and the snapshot completes. When its clock returns, the domain may still
take a request that went out before the time-out, and its counts since its
previous snapshot are then lost. Otherwise the next snapshot captures them.
The domains take their copies at different instants, so counts of different
domains do not refer to one instant.

``DECODE_CYCLES_LAST`` is the number of core cycles from the last parity
byte of the latest decoded triplet at the slice ports (``lane_valid`` with
``lane_parity``) to the last of its four ``status_done`` pulses at the slice
ports, plus 6 for the top's registers on the way. ``DECODE_CYCLES_MAX`` is
the largest since the last snapshot. ``CODEWORD_CYCLES_MAX`` is the largest
``status_codeword_cycles`` reported for a decoded triplet since the last
snapshot. A snapshot leaves ``DECODE_CYCLES_LAST`` as it is. Both cycle
counts saturate at their width. A decoded triplet is
one that was flagged, not discarded, and reported done by all four slices.

Interrupts
~~~~~~~~~~

An event sets its ``IRQ_STATUS`` bit at most 8 ``reg_clk`` cycles after it
happens in its domain, on the answer of the round after it. Events of one
kind within one round set the bit once, while the counters still count
each. Writing 1 to a bit clears it, and writing 0 leaves it. An event that
sets a bit in the cycle a write clears it wins. Events of several kinds in
one cycle set all their bits. ``IRQ_STATUS`` and ``IRQ_ENABLE`` change at
the acknowledge edge of a write, and ``reg_irq`` follows one edge later.

=======================  ===========================================================
Bit                      Event
=======================  ===========================================================
``OUT_OF_FRAME``         the receive line goes from in frame to out of frame
``RX_OVERFLOW``          the output FIFO starts discarding (once per discard)
``TX_UNDERRUN``          the transmit line loses its stream (once per loss)
``SNAPSHOT_DONE``        a snapshot has loaded
``TRIPLET_SUPPRESSED``   a flagged triplet that was not discarded starts read-out with
                         more failed codewords than ``THRESHOLD``, or before all four
                         slices reported it decoded
``B1_ERROR``             a frame's B1 check finds at least one bit error
``B2_ERROR``             a B2 word of a checked frame has a bit error (one frame can
                         set the bit in several rounds)
``FRAME_REGAINED``       the receive line comes back into frame (revision 1.1)
=======================  ===========================================================

``FRAME_REGAINED`` (bit 7) is set at the ``reg_clk`` edge that takes a
receive answer, given out of reset, which reports the line in frame while
either the copy ``RX_IN_FRAME`` reads 0 and ``RX_STALE`` reads 0, or the
same answer carries an ``OUT_OF_FRAME`` event. The bit is set in the
``reg_clk`` domain, on the answer of the round after the line came into
frame (at most 8 ``reg_clk`` cycles later, as for every event). In the
first case the copy changes to 1 at the same edge, so a ``STATUS`` read
that starts at that edge already shows ``RX_IN_FRAME`` 1. The first
alignment after power-up, or after ``rx_reset_n``, from which the line
restarts out of frame, is a regain too. The rules for the other bits hold
for it as well: a write of 1 clears it, an answer that sets it in the cycle
a write clears it wins, and ``reg_irq`` follows one edge after it is set
with ``IRQ_ENABLE`` bit 7 at 1.

The copy is refreshed every round, and the line needs four frames to lose
frame and two to regain it (about 750 us), so while ``reg_clk`` runs and
the receive domain answers, a loss and a regain never fall between two
answers. Where they do (``reg_clk`` stopped, or ``reg_reset_n`` held across
both), the next answer carries the ``OUT_OF_FRAME`` event with the line in
frame, and both bits are set at the same edge. A stale copy is never taken
for a loss: the first answer after ``reg_reset_n``, after ``RX_STALE`` was
set by answers from ``rx_reset_n``, or after a stopped receive clock sets
``FRAME_REGAINED`` only if it carries an ``OUT_OF_FRAME`` event. A reset of
the register clock domain alone therefore never reports a regain that the
line did not make. The price is that a regain whose loss was already in
the copy is missed when the receive clock stops after the loss and the
line is in frame by the first answer after the clock returns, which needs
the aligner to find frame within that first round.

Receive stream
--------------

``rx_data`` carries 32 bits of the scrambled line per ``rx_clk`` cycle,
lane 0 earliest. ``rx_frame`` is high for one cycle with the word that
holds frame byte 0 (the first A1), at any byte offset. The aligner keeps a
frame counter of input words, in which the word sampled at the first
``rx_clk`` edge after the synchronized release of ``rx_reset_n`` is word 2.
While the line is out of frame, an ``rx_frame`` pulse on a word that is not
the counter's word 0 reloads the counter there and restarts the search. In
frame, ``rx_frame`` is ignored. At word 48 of row 0
the aligner looks for the framing pattern, frame bytes 190 to 193 (A1 A1 A2
A2), at each of the four byte offsets. The line is in frame once the
pattern is found at the same offset in two consecutive frames, and out of
frame after four consecutive frames in which it is not found at that
offset. The search for a new offset begins with the frame that follows the
loss. ``RX_IN_FRAME`` and the in-frame mark of the words change at
aligned word 50 of row 0. Out of frame, the counter keeps running, and the
words keep the last offset until the pattern is found again. The words take
a new offset at the first frame in which the pattern is found there, one
frame before the line is in frame, and an ``rx_frame`` reload leaves the
offset as it is. Where the pattern is found at several offsets in one
frame, the lowest is taken. Before any offset is found the words pass with
offset 0, descrambled against the counter.

``pp_rx_data`` carries the aligned, descrambled and corrected stream, one
word per ``rx_data`` word, with B1, B2 and the parity bytes as received
unless a miscorrection falls on them.
A word moves when ``pp_rx_valid`` and ``pp_rx_ready`` are both high at a
``core_clk`` edge. Once ``pp_rx_valid`` is high it stays high, with
``pp_rx_data`` and ``pp_rx_frame`` stable, until the word moves.
``pp_rx_data`` and ``pp_rx_frame`` carry no meaning while ``pp_rx_valid`` is
low. ``pp_rx_frame`` is high with word 0 of every frame that the core
counts. The core takes its frame timing from the receive line's counter,
in frame or not, so ``pp_rx_frame`` also marks frames received out of
frame. A triplet start is not queued for read-out while four earlier starts
that were queued are less than one ring delay (24,568 words) old, and a
frame that an ``rx_frame`` reload begins there has no ``pp_rx_frame``
mark. Only reloads out of frame can bring starts that close together, and
the words are still delivered in order. Words arrive at the line rate
(one per 3.215 ns), so ``pp_rx_valid`` is high in about one cycle in three
when ``pp_rx_ready`` is held high.

Latency. With ``pp_rx_ready`` held high and ``rx_clk`` running, FEC on or
off, a word moves at ``pp_rx_data`` 24,576.04 to 24,576.35 ``rx_clk``
periods after the ``rx_clk`` edge that samples it at ``rx_data``. When the
frame's byte offset is not 0, the bytes that the rotation takes from the
next input word are sampled one period later and show 24,575.04 to
24,575.35 periods. Every byte therefore moves 24,576 periods (79,012 ns)
after it is sampled, within one period. The word is loaded into
``pp_rx_data``, with ``pp_rx_valid`` high, one core cycle before it moves.

A byte is corrected when its triplet was flagged (see FEC on and off), was
not discarded, was reported decoded by all four slices in time, had no more
failed codewords than ``THRESHOLD`` at its read-out. The mask then applies
to every byte of the triplet, including those that the codewords take as
zero, which only a miscorrection can reach. In time means that the last of the four
``status_done`` pulses is at the slice ports at least 7 cycles before the
triplet's ``readout_start``. A flagged triplet that misses either of the
last two conditions is suppressed: it is read out uncorrected, raises
``TRIPLET_SUPPRESSED`` and counts one suppressed triplet. A triplet is
discarded when any word of it, or of the next triplet up to that triplet's
last parity word, is out of frame, carries a frame start where the core's
count has none, or follows a gap of 12 core cycles without a word (which
``rx_reset_n`` or a stopped ``rx_clk`` causes). The core keeps its count of
words through a gap; at ``rx_reset_n``, whose flush restarts the line's
count, it drops it and takes a count again at the next frame-start word.
A triplet whose first word is out of frame is not
flagged. A discarded triplet loses its flag. It is read out uncorrected,
raises no event and adds to no counter.

Stalls. The output FIFO holds 32 words ahead of the ``pp_rx_data``
register. With ``pp_rx_ready`` high the FIFO
is nearly empty, so ``pp_rx_ready`` may stay low for up to 31 word times
(99 ns) without loss. Over a long time it must be high in at least one core
cycle in three. When a word finds the FIFO full, ``RX_OVERFLOW`` is raised,
``RX_OVERFLOWS`` counts one, and that word and every following word are
discarded up to the next frame-start word. The frame-start word is written if
there is room, and output resumes with it, ``pp_rx_frame`` high. If there is
no room the discard runs on to the following frame start without another
event. Discarding does not change what the ring and slices do.

Transmit stream
---------------

The pointer processor sends whole STM-64 frames, descrambled, lane 0
earliest, with ``pp_tx_frame`` high on word 0 of every frame. A word moves
when ``pp_tx_valid`` and ``pp_tx_ready`` are both high at a ``core_clk``
edge. ``pp_tx_ready`` is a register. It is high in a cycle only when, in
the cycle before, both ``core_reset_n`` and ``tx_reset_n`` were released
as seen in ``core_clk``, the transmit FIFO (16 words) had room, no word
moved, and at most 3 words were held between the input and the FIFO. It
is therefore low in the cycle after every transfer, and at most one word
moves every two cycles. The pointer processor must offer words at the line
rate on average, and once it raises ``pp_tx_valid`` it holds the word until
it moves.

The transmit core counts the words it takes and restarts its count at every
``pp_tx_frame`` word. It marks frames and computes parity only after the
first ``pp_tx_frame`` word since ``core_reset_n``. A word is written into
the transmit FIFO 4 core cycles after it moves.

The block writes A1 and A2 (row 0 columns 0 to 383), B1, B2 and, for every
triplet whose predecessor was computed with FEC on, the parity map
positions. Every other byte goes to ``tx_data`` as sent, scrambled. Parity
is computed over each codeword as it goes on the line: A1 and A2 as 0xF6
and 0x28, whatever the pointer processor sends there, and B1, B2 and the
parity map positions as zero (Vouvray-FEC specification, section Bytes
taken as zero).
``tx_data`` carries one word every ``tx_clk`` cycle, and a word taken from
the FIFO at a ``tx_clk`` edge appears at ``tx_data`` 4 edges later.

The transmit line keeps its own frame counter, which starts at word 0 of a
frame in the first ``tx_clk`` cycle after the synchronized ``tx_reset_n``
is released and then never realigns. It is in step when it sends the
pointer processor's frames word for word, one FIFO word per cycle, with
each frame-start word at its own word 0. It loses step when a word is due
and the FIFO is empty (an underrun), when the word at the head is a frame
start and the counter is not at word 0, or when the counter is at word 0
and the word at the head is not a frame start. On losing step it raises
``TX_UNDERRUN`` once and ``TX_UNDERRUNS`` counts one.

Out of step, every word sent is a fill word. A fill word is zero except for
A1 and A2, with B1 and B2 inserted and computed as in any frame, and
scrambled. It carries no parity. Meanwhile the line discards each word at
the head of the FIFO that is not a frame start, holds a frame-start word at
the head, and sends it when its own counter reaches word 0, in step again.
While the word is held the FIFO fills, so ``pp_tx_ready`` can stay low for
up to one frame (125 us). The fill begins with the word that found the FIFO
empty, so the frame on the line is cut there. After ``tx_reset_n`` the line
starts out of step without raising an event, and its first frame start in
step raises none. ``core_reset_n`` alone makes a line that was in step lose
step with one event.

Transmit stall limit. With the FIFO kept full, the pointer processor may
pause for up to 12 word times (38 ns) without an underrun, and it must then
refill at its full rate of one word per two cycles.

FEC on and off
--------------

Both enables are sampled at triplet starts, in the core, from the value the
core holds. A write reaches the core at most 8 ``reg_clk`` cycles after
``reg_ack``, so a write more than 1 us away from any triplet start takes
effect at a known triplet.

The outcomes, with k the last receive triplet flagged before a switch-off:

- Receive on, with the slices idle: the bank gates open, the slices are
  reset for 4 cycles starting 2 cycles later, the gates then stay open for
  4 more cycles while the slices leave reset, and the first triplet flagged
  is the first to start after that. Core reset ends the same way: the
  slices are reset for 4 cycles and settle for 4 before a gate can close.
- Receive off: the first triplet to start after the write reaches the core
  is not flagged. Every triplet already flagged is decoded, corrected in
  full and counted.
- Receive on while a drain is running: the slices were never gated, so no
  reset is given. The first triplet to start after the write reaches the
  core is flagged, which is triplet k + 2 at the earliest.
- Transmit on: the first triplet to start after the write reaches the core
  has its parity computed from byte 0, and the next triplet carries it. No
  triplet that started before the write gets parity. A triplet cut short by
  a ``pp_tx_frame`` word out of place, or by ``tx_reset_n``, has its parity
  dropped.
- Transmit off: the first triplet to start after the write gets no parity,
  and the parity computed for the triplet before it is still inserted.

Resets
------

Each reset is asynchronous at its pin and enters its domain through the
domain's own two-flop synchronizer, which samples the pin as data. Counting
the first edge of the domain clock that samples the pin low as edge 1, the
synchronized reset is asserted after edge 2 and the domain's registers take
their reset values at edge 3. Release is counted the same way from the
first edge that samples the pin high, and the registers run again from
edge 3. A sample taken as the pin changes may resolve either way, which
moves either figure by one edge. The domain clock must run for a reset to act,
and a pin held low for two periods of its clock is always seen. Each reset
acts on its own domain, and beyond it only as listed below.

No port accepts a transfer while the logic behind it is in reset:
``pp_tx_ready`` and ``pp_rx_valid`` are low, and ``reg_ack`` depends on
``reg_reset_n`` alone.

Effect on the registers, "no change" meaning the register and its reads are
unaffected:

====================================  ======================================  ======================================  ======================================  ======================================
Register                              ``core_reset_n`` alone                  ``rx_reset_n`` alone                    ``tx_reset_n`` alone                    ``reg_reset_n`` alone
====================================  ======================================  ======================================  ======================================  ======================================
``ID``                                no change                               no change                               no change                               no change
``CONTROL``, ``THRESHOLD``            core values to 0 and 96, then any host  no change                               no change                               core values unchanged but for a write
                                      write still on its way; reads give the                                                                                  already sent; reads give 0 and 96
                                      last value while ``CORE_STALE`` is 1,                                                                                   until the first core answer, then the
                                      then the core values                                                                                                    core values
``STATUS.RX_IN_FRAME``                no change                               last value while ``RX_STALE`` is 1,     no change                               0 until the first receive refresh
                                                                              then 0 until in frame again
``STATUS`` stale bits                 ``CORE_STALE`` 1 from the first answer  ``RX_STALE`` likewise                   ``TX_STALE`` likewise                   all three 1 until each domain first
                                      given in reset to the first answer                                                                                      answers
                                      after release
``STATUS.SNAPSHOT_BUSY``              a snapshot in progress completes; the   likewise for the receive snapshot       likewise for ``TX_UNDERRUNS``           0; a snapshot in progress is abandoned
                                      core snapshot registers keep their      registers                                                                       without ``SNAPSHOT_DONE``, and the
                                      values                                                                                                                  counts of a domain that had taken it
                                                                                                                                                              are lost
``IRQ_STATUS``                        no change; no core events during        no change; no receive events            no change; no transmit events           0; the first receive answer sets
                                      reset                                   during reset; ``FRAME_REGAINED`` once                                           ``FRAME_REGAINED`` only with an
                                                                              the line is in frame again                                                      ``OUT_OF_FRAME`` event
``IRQ_ENABLE``                        no change                               no change                               no change                               0
core counters                         snapshot registers kept; counts since   no change                               no change                               snapshot registers 0; live counts go
                                      the last snapshot lost                                                                                                  on
receive counters                      no change                               snapshot registers kept; counts since   no change                               as for the core counters
                                                                              the last snapshot lost
``TX_UNDERRUNS``                      one more if the line was in step        no change                               snapshot kept; counts since the last    as for the core counters
                                                                                                                      snapshot lost
cycle registers                       core values 0; reads give the last      no change                               no change                               0 until the first core refresh
                                      value while ``CORE_STALE`` is 1
====================================  ======================================  ======================================  ======================================  ======================================

Effect on the ports and the traffic:

- ``core_reset_n`` alone. ``pp_rx_valid`` and ``pp_tx_ready`` are low. Both
  FIFOs are flushed and held flushed. The slices are reset with their gates
  open. Receive and transmit FEC come up off, and a host write still on its
  way is taken once the core is out of reset. The receive line runs and
  checks B1 and B2, but its words are dropped. After the reset,
  ``pp_rx_valid`` stays low until the first word received after the reset
  leaves the ring, 24,576 ``rx_clk`` periods later, so no RAM contents from
  before the reset are output. The transmit core takes no frame timing
  until the next ``pp_tx_frame`` word. The transmit line loses step and
  sends fill frames (``TX_UNDERRUN`` if it was in step) until the pointer
  processor's next frame lines up.
- ``rx_reset_n`` alone. The receive line restarts out of frame, its checks
  and counters cleared. The receive FIFO is flushed. After 12 core cycles
  without a word the core discards the triplet in progress and the one
  whose parity it carried (``lane_discard``). No words reach the ring while the reset lasts, so
  ``pp_rx_valid`` falls once the output FIFO is empty. Afterwards the words
  received before the reset leave as new words arrive, delayed by the
  reset's length and by one period for each word dropped after the release,
  and words received after it keep the fixed latency.
  Triplets received before the reset and fully decoded are still corrected.
- ``tx_reset_n`` alone. While the reset is held, ``tx_data`` carries the
  unscrambled A1 word 0xF6F6_F6F6 from edge 8 in the numbering above (the
  sixth edge after the synchronized reset is asserted). Before that it
  carries the words already in the line pipeline, then zeros. The transmit
  FIFO is flushed and ``pp_tx_ready`` is low until the ``tx_clk`` side is
  out of reset. Words accepted before the reset
  and not yet sent are lost, up to 4 held in the core and those in the
  FIFO, and so are the parity of the triplet in progress and the held
  parity. The line starts out of step with its frame counter at word 0,
  sending fill frames, and the first frame of the pointer processor to line
  up is sent whole. B1 and B2 of the first frame after the reset are
  inserted as zero. The transmit core keeps its frame count.
- ``reg_reset_n`` alone. ``reg_ack`` and ``reg_irq`` are low. The traffic
  and the live counts in the domains are not touched, except that a domain
  which had already taken a snapshot request restarts its counters as for
  any snapshot. A ``CONTROL`` or ``THRESHOLD`` write whose request has
  already gone to a running core is still taken. One that has not left yet,
  or that is being sent again to a core in reset, is lost. Events that a
  domain records between its last answered round and its first round after
  the reset may be lost to ``IRQ_STATUS``, while its counters keep them.

A first access after a reset ends:

- After ``reg_reset_n``: a request raised in the first ``reg_clk`` cycle after
  the pin rises, or held through the reset, starts when the block leaves
  reset and is acknowledged at the third edge after the first edge that
  samples the pin high (one edge later if that sample is metastable). It
  sees the register block's reset values.
- After ``core_reset_n`` or ``tx_reset_n``: a word offered at ``pp_tx_data`` in
  the first cycle after the pin rises is not taken, because ``pp_tx_ready``
  is still low. It moves at the first edge with ``pp_tx_ready`` high, if it
  is still offered. Words before the first frame-start word are discarded by
  the transmit line.
- After ``rx_reset_n``: of the words sampled at ``rx_data`` from the first
  ``rx_clk`` edge after the synchronized release, up to the first six are
  dropped while the receive FIFO finishes its flush handshake with the core,
  however short the reset. The seventh is the first that always enters the
  FIFO, 4 edges after it is sampled, and words enter one per cycle from then
  on. The dropped words are out of frame, as the line restarts out of frame.
- After ``core_reset_n``: a register read of a core register in the first
  cycle returns the last copy, with ``CORE_STALE`` set if a round was
  answered during the reset. A core reset shorter than a round (40 ns) may
  meet no request, and then ``CORE_STALE`` is never set and the copies
  keep their values from before the reset until the next answer, at most
  two rounds later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a host write to a counter, snapshot or cycle register as the hardware updates it
     - the write is ignored, because the host can only read these registers, and the update takes place
   * - a host read of any register in the cycle the register changes
     - the value as it stands after the edge at which the access starts, and a change at the next edge shows in the next read
   * - a counter event in the cycle its domain takes a snapshot
     - counted in the new interval, once
   * - a read of a snapshot register while ``SNAPSHOT_BUSY`` is 1
     - the previous value until that register's domain has answered, then the new one; each domain separately, all new once ``SNAPSHOT_BUSY`` is 0
   * - a ``SNAPSHOT`` write while ``SNAPSHOT_BUSY`` is 1
     - acknowledged and ignored
   * - a ``CONTROL`` or ``THRESHOLD`` write while an earlier value is crossing
     - acknowledged at once; the values reach the core in order, the last always, an intermediate one possibly skipped; reads give the last value written until the core has taken it, then the core's value
   * - a ``CONTROL`` or ``THRESHOLD`` write while ``core_reset_n`` holds the core
     - acknowledged at once and sent again every round until the core, out of reset, takes it
   * - an ``IRQ_STATUS`` write of 1 in the ``reg_clk`` cycle an event sets that bit
     - the event wins and the bit stays 1; other bits written 1 are cleared
   * - a read of ``IRQ_STATUS`` as an event arrives
     - the state at the edge the access starts; the event shows in the next read
   * - events of different domains
     - the order of their ``IRQ_STATUS`` bits is free
   * - a host access in the first ``reg_clk`` cycle after ``reg_reset_n`` rises
     - taken when the block leaves reset, acknowledged at the third edge after the pin is first sampled high
   * - a ``pp_tx`` word in the first cycle after ``core_reset_n`` or ``tx_reset_n`` ends
     - not taken; moves when ``pp_tx_ready`` rises, if still offered
   * - a ``THRESHOLD`` write during a triplet
     - the value held by the core when the triplet's read-out starts is used; a value that reaches the core within 3 cycles of that start may or may not be used
   * - ``RX_FEC_ENABLE`` or ``TX_FEC_ENABLE`` reaching the core in the cycle of a triplet start
     - the enable is sampled at the triplet's first byte; within two cycles of it either outcome is allowed
   * - the last ``status_done`` for a flagged triplet less than 7 cycles before its ``readout_start`` at the slice ports
     - the triplet is not decoded in time: read out uncorrected, ``TRIPLET_SUPPRESSED`` raised, one suppressed triplet counted and nothing else
   * - a snapshot while a domain is in reset
     - that domain's snapshot registers keep their values and the snapshot completes
   * - a snapshot while a domain's clock is stopped
     - after 63 ``reg_clk`` cycles without an answer that domain is left out, its snapshot registers keep their values and ``SNAPSHOT_BUSY`` falls
   * - a counter at 0xFFFF_FFFF in the cycle its domain takes a snapshot
     - the snapshot holds 0xFFFF_FFFF and the counter restarts from that cycle's events
   * - a decode-time sample in the core cycle that takes a snapshot
     - the sample belongs to the new interval, so ``DECODE_CYCLES_MAX`` and ``CODEWORD_CYCLES_MAX`` read after the snapshot include it
   * - a ``SNAPSHOT`` write as an earlier snapshot ends
     - ignored if a ``STATUS`` read starting at the same edge would show ``SNAPSHOT_BUSY`` 1, and accepted otherwise. When it is accepted in the first cycle after ``SNAPSHOT_BUSY`` falls, ``SNAPSHOT_DONE`` is still set for the earlier snapshot
   * - a ``SNAPSHOT`` write with bit 0 clear
     - acknowledged, no effect
   * - a settings write and a snapshot waiting for the same core request
     - both ride on it and the core takes both in one cycle. Its answer carries the new settings and the cleared maxima
   * - events of different kinds in one ``reg_clk`` cycle
     - all their ``IRQ_STATUS`` bits are set at the same edge
   * - a loss and a regain of frame in the interval of one receive answer
     - ``OUT_OF_FRAME`` and ``FRAME_REGAINED`` are set at the same edge, and ``RX_IN_FRAME`` stays 1
   * - a write of 1 to ``IRQ_STATUS`` bit 7 in the cycle the receive answer sets ``FRAME_REGAINED``
     - the event wins and the bit stays 1
   * - an ``IRQ_ENABLE`` write in the cycle an event sets a bit
     - both take effect at the acknowledge edge, and ``reg_irq`` follows at the next edge
   * - ``reg_reset_n`` asserted during an access
     - no ``reg_ack`` is given and a write has no effect. A ``reg_req`` still held starts the access again after the reset
   * - ``lane_discard`` in the cycle of a ``lane_start`` (slice ports)
     - the discard wins, and both banks ignore parity, the starting bank included, until the next ``lane_start``
   * - a correction entry written as a ``readout_step`` reads it (slice ports)
     - a step at the port in cycle c sees an entry written at the end of cycle c, and a step in cycle c - 1 does not
   * - an engine or clean write to an entry in the cycle its bank is invalidated (slice)
     - the write wins for that entry, which reads as decoded. The bank's other entries are invalidated
   * - ``readout_start`` during a read-out (slice ports)
     - the byte count restarts at r = 0 in the bank given with the new start

Decoder slice ports
-------------------

``decoder_slice`` has one parameter, ``CHIEN_POSITIONS`` (default 8), and
the local constant ``READOUT_LATENCY`` = 3. Every input except
``core_clk``, ``slice_enable`` and the scan ports is registered at the port,
and every output is driven by a register. All of them are on ``core_clk``
behind the bank gate, so they are sampled and driven only while
``slice_enable`` holds the gate open, and the outputs hold their values
while it is closed. Every output is 0 in reset. The first edge that samples
``reset_n`` low loads the port register, and the outputs are 0 from the
next. ``scan_out`` is 0 in the RTL, where the chains are not yet stitched.

===========================  ====  =====  ==============================================================
Port                         Dir   Width  Meaning
===========================  ====  =====  ==============================================================
``core_clk``                 in    1      clock, gated inside by the bank gate and the engine gate
``reset_n``                  in    1      synchronous, active low, from a top ``core_clk`` register
``slice_enable``             in    1      bank gate enable, straight to the gate; from a dedicated top
                                          register beside the slice's clock pin
``lane_data``                in    8      the lane's byte, descrambled; for a parity byte, its value
``lane_valid``               in    1      one byte of this lane, at most one per cycle
``lane_start``               in    1      with ``lane_valid``: byte 0 of a triplet in this lane
``lane_bank``                in    1      with ``lane_start``: the write bank, the top's triplet count
                                          mod 2
``lane_parity``              in    1      with ``lane_valid``: a parity byte of the previous triplet,
                                          taken as zero in the current codeword
``lane_zero``                in    1      with ``lane_valid``: a byte taken as zero that is not parity
                                          (B1 in slice 0, B2 in every slice)
``lane_discard``             in    1      ignore further parity for both banks until each is
                                          reopened by a ``lane_start``; high in each cycle that the
                                          top discards
``readout_step``             in    1      one pulse per read-out byte of this lane
``readout_start``            in    1      with ``readout_step``: byte 0 of a triplet's read-out
``readout_bank``             in    1      with ``readout_start``: the bank to read
``correction_mask``          out   8      XOR mask for the byte stepped ``READOUT_LATENCY`` cycles
                                          earlier, else 0
``status_valid``             out   1      pulse with the mask of byte 0 of each local index (i = 0 to
                                          47)
``status_corrected``         out   2      with ``status_valid``: symbols corrected in that codeword,
                                          0 to 2, parity positions included
``status_failed``            out   1      with ``status_valid``: the codeword failed
``status_done``              out   1      pulse: all 48 codewords of a bank decoded
``status_done_bank``         out   1      with ``status_done``: the bank
``status_failed_count``      out   6      with ``status_done``: failed codewords in that bank, 0 to 48
``status_codeword_cycles``   out   8      with ``status_done``: the most cycles any codeword of the bank
                                          held the Chien search (31 at 8 positions; 0 if none needed
                                          the engine)
``scan_en``                  in    1      scan shift enable, also the gates' test enable
``scan_in``                  in    8      scan chain inputs
``scan_out``                 out   8      scan chain outputs, tied low in the RTL until stitching
===========================  ====  =====  ==============================================================

Lane. After ``lane_start`` the lane's bytes are numbered r = 0 to 12,959 by
counting ``lane_valid``, and byte r is codeword byte n = r div 48 of local
index i = r mod 48. The top sends all 12,960 bytes of a triplet in order.
The parity bytes are numbered q = 0 to 215 by counting ``lane_parity`` since
``lane_start``, and byte q is byte q mod 9 of group q div 9 of the bank that
is not the current write bank. ``lane_parity`` and ``lane_zero`` are never
both high. A codeword is decoded once its group's parity bytes have arrived
(byte 4 completes local index 2g, byte 8 completes 2g + 1). A codeword with
zero syndromes is entered as clean at the end of the 5th cycle after its
last parity byte is at the port, and a ``status_done`` that it completes is
high in the 6th. Any other goes to the engine,
which takes one codeword per 31 cycles at 8 Chien positions, lowest local
index first. When the engine is free, the codeword's correction entry is
written at the end of the 47th cycle after its last parity byte is at the
port, and a ``status_done`` that it completes is high in the 48th. Each
codeword ahead of it in the engine adds 31 cycles, and ``status_done`` for a
bank comes within 3,000 cycles of that bank's last ``lane_parity`` byte at
the port.

The top raises ``lane_discard`` for every word that it receives out of
frame or realigned and for every break in the stream, whether or not the
triplet was flagged, because a bank whose bytes stopped early holds
syndromes that were never written.
``lane_discard`` sets both banks to "parity ignored". From then on parity
bytes are not accepted for either bank, until a ``lane_start`` reopens its
own bank, so the parity of the triplet that starts then is accepted in the
next triplet. Codewords already handed to the engine queue are still
decoded and entered, but a bank whose parity was incomplete never reaches
``status_done``. The top keeps sending the parity bytes of a discarded
triplet with ``lane_parity``, and the slice ignores them.

Read-out. After ``readout_start`` the read-out bytes are numbered r = 0 to
12,959 by counting ``readout_step``, with the same mapping. For a step in
cycle c, ``correction_mask`` carries that byte's mask in cycle c + 3, and
``status_valid`` with the codeword's status for r = 0 to 47.
``correction_mask`` is 0 in every cycle without a step three cycles
earlier. A correction entry stays "decoded" from its decode until the first
parity byte (q = 0) of the next parity stream for that bank, which is that
of the triplet two later, so reading a bank twice gives the same result. An
entry that is not decoded gives a zero mask and zero status with
``status_valid`` still pulsing, and a failed codeword gives a zero mask with
``status_failed`` set. The slice does not know which bytes the codewords
take as zero, and gives them a non-zero mask only on a miscorrection.

Gating and reset. While ``slice_enable`` is low the bank gate is closed and
the slice holds its state. It must be reset after the gate opens again
before it is used. ``reset_n`` is registered inside the slice on the bank
clock, so it acts one cycle later and only while ``slice_enable`` is high.
The top holds ``slice_enable`` high while ``core_reset_n`` is asserted and
while it drives ``reset_n`` low, so that the synchronous reset reaches
every flop. The engine gate is open while the slice is in reset and while a
codeword is queued for or inside the engine.
