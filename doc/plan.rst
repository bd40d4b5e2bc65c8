Vouvray-FEC specification
=========================

Design
------

Vouvray-FEC adds in-band forward error correction to one STM-64 port. Each
of the 192 STM-0 tributaries is coded per row-triplet as one shortened
RS(244,240) codeword over GF(2^9), and the four parity symbols of every
codeword ride in unused section overhead (SOH) of the next triplet, so the
line rate does not change. The code and the triplet scheme follow
"Inband-FEC as a Low-Cost Performance Upgrade to Already-Deployed SDH/SONET
Optical Communication Channels", section 2.1.2. The parity positions, the
receive delay, the failure rules and everything about the hardware are our
own.

The block has two levels. The top level ``vouvray_fec`` holds the line logic,
the receive delay buffer, the transmit parity generator and the register
block. Four copies of the hardened partition ``decoder_slice`` (``u_slice0``
to ``u_slice3``) compute the corrections, 48 tributaries each. Tributary t
goes to slice t mod 4. Because 192 is a multiple of 4, once the frame is
aligned with byte 0 in lane 0, byte lane j of every 32-bit word belongs to
slice j, and each slice sees one byte of every word.

Receive, in order:

- ``rx_clk``: input registers, aligner, descrambler, B1 and B2 checks, fine
  delay, and the write side of the receive FIFO.
- ``core_clk``: lane distribution to the four slices, the buffer writer
  (eight words into one 256-bit entry), twelve 256x256 RAMs used as a ring,
  the buffer reader with its AND-OR read mux and paced serializer, the
  correction round trip through the slices, the correction merge and the
  output FIFO to the pointer processor (``pp_rx_*``).
- Each slice accumulates syndromes as the triplet passes, decodes every
  codeword once its parity has arrived, and returns an XOR mask for each
  byte when that byte leaves the ring 98,304 byte times later.

Transmit, in order:

- ``core_clk``: the ``pp_tx_*`` input at one word per two cycles at most, the
  frame counters, the parity generator behind the ninth regional gate with
  its four 128x64 parity RAMs, the parity inserter and the write side of the
  transmit FIFO.
- ``tx_clk``: B2 computation and insertion, B1 insertion, the scrambler, the
  BIP-8 of the scrambled frame for the next B1, and the output registers.

The register block runs on ``reg_clk`` and completes every access in its own
registers. Settings move to the core on a host write, status moves to the
register block continuously, and counters move on a snapshot.

Frame and code
--------------

Frame
~~~~~

An STM-64 frame is 9 rows of 17,280 bytes (155,520 bytes, 38,880 words of
32 bits). Lane 0 (bits 31:24) of a word is the earliest byte on the line.
Row r, column c (both from 0) is byte 17,280 r + c of the frame. The terms
below are used everywhere in this document.

=====================  ======================================================
Term                   Definition
=====================  ======================================================
tributary              t = c mod 192
lane, slice            j = c mod 4 = t mod 4
local index            i = t div 4, also the word index within the row mod 48
SOH                    columns 0 to 575 of every row (words 0 to 143)
triplet                rows 3p to 3p + 2 of a frame, position p = 0, 1, 2
triplet size           51,840 bytes, 12,960 words
byte time              one byte on the line, 0.804 ns (8 / 9.95328 GHz)
=====================  ======================================================

A1 (0xF6) fills row 0 columns 0 to 191 and A2 (0x28) columns 192 to 383.
B1 is row 1 column 0. The 192 B2 bytes are row 4 columns 0 to 191, K1 and
K2 are row 4 columns 192 and 384.

Scrambler, B1 and B2
~~~~~~~~~~~~~~~~~~~~

The scrambler is the frame-synchronous 1 + x^6 + x^7 generator, set to all
ones at the first bit of row 0 column 576 and running to the end of the
frame. Bits go MSB first, so the mask starts 0xFE, 0x04, 0x18, 0x51, 0xE4.
Row 0 columns 0 to 575 are not scrambled.

B1 is the BIP-8 over every byte of scrambled frame f. It is written into
frame f + 1 before scrambling, so the receiver compares the BIP-8 of the
scrambled frame f with the descrambled B1 of frame f + 1. B2 byte n is the
BIP-8 over the bytes of STS-1 n (columns with c mod 192 = n) of frame f
before scrambling, except rows 0 to 2 columns 0 to 575, and is written into
frame f + 1. B2 of frame f covers the frame's own B2 bytes and any parity
inserted in rows 4, 5, 7 and 8. B1 and B2 errors are counted in bits.

Codeword
~~~~~~~~

The field is GF(2^9) with the primitive polynomial x^9 + x^4 + 1 and
alpha = 2. The generator is g(x) = (x + a)(x + a^2)(x + a^3)(x + a^4),
whose constant term is a^10. The code is systematic, with the parity
data(x) x^4 mod g(x).

The codeword of tributary t in a triplet is the tributary's 270 bytes in
the three rows, in line order (byte n is row 3p + n div 90, column
t + 192 (n mod 90)). The bytes are packed MSB first into 2,160 bits, which
are 240 nine-bit symbols. Data symbol s (0 to 239) holds bits 9s to 9s + 8,
the first as its MSB, and is the coefficient of x^(243 - s). The parity
symbols r3, r2, r1, r0 are the coefficients of x^3 to x^0. Position m of a
symbol is its power of x, so data lies at positions 4 to 243 and parity at
0 to 3.

Because a byte holds fewer bits than a symbol, a byte completes at most one
symbol. Bytes 0, 9, 18 and so on (30 of the 270) complete none.

Bytes taken as zero
~~~~~~~~~~~~~~~~~~~

B1, all B2 bytes and the parity bytes of the previous triplet are written on
transmit after the parity generator has read them, so both coder and decoder
take them as zero. A correct decode never touches them, so they pass to
``pp_rx_data`` as received unless a miscorrection falls on them. The parity map below puts no parity in
local index 0, which gives this table of codeword bytes (n) taken as zero.

========  ==========================  ==========================  ============================
Position  i = 0                       i = 1 to 28                 i = 29 to 47
========  ==========================  ==========================  ============================
0         90 for t = 0 (B1), else     90, 91, 92, 180, 181        90, 91, 92, 180
          none
1         90 (B2)                     90, 91, 92, 180, 181, 182   90, 91, 92, 180, 181
2         none                        90, 91, 92, 180, 181        90, 91, 92, 180
========  ==========================  ==========================  ============================

Decoder
~~~~~~~

The decoder corrects up to two symbol errors. Syndromes S1 to S4 are
S_j = c(a^j), computed by Horner's rule as the symbols arrive. A codeword
whose four syndromes are zero is clean and is not passed to the engine.
Otherwise Berlekamp-Massey runs one iteration per cycle, four per codeword,
in the reformulated inversionless form. That form yields the error locator
Lambda up to a non-zero factor, which changes neither its roots, nor the
Lambda1 test, nor the error values. L is the final register length, that is
the linear complexity of S1 to S4, which every formulation computes alike.

The Chien search evaluates Lambda(a^-m) for positions m = 0 to 243 at
``CHIEN_POSITIONS`` positions per cycle (8). At 8 positions it covers 248
slots in 31 cycles, and the four slots beyond 243 never count as roots.
The error value at a root X = a^m is e = X^-4 Omega(X^-1) / Lambda1, where
Omega = w0 + w1 x is the evaluator that the reformulated form leaves in its
first two discrepancy registers. This is Forney's value Omega_c(X^-1) /
Lambda1 for the classical evaluator Omega_c = S(x) Lambda(x) mod x^4 with
S(x) = S1 + S2 x + S3 x^2 + S4 x^3, because Lambda' equals Lambda1 for a
locator of degree two or less. Lambda1 is inverted once per codeword.

A codeword fails, and is left exactly as received, when any of these holds:

- L is greater than 2.
- Lambda1 is zero while Lambda2 is not (a double root).
- The number of roots found in positions 0 to 243 differs from L.

The last rule compares against L and not against the degree of Lambda. The
syndromes (0, X, X^2, X^3) give Lambda = 1 + X x with L = 2, one root and
degree 1, so a degree test would accept this uncorrectable pattern and
miscorrect one symbol. Note that a double root is counted once by the
search, so the root-count rule catches it too. The Lambda1 test is kept
because it is known before the search starts.

Errors found at parity positions count as corrected symbols and change no
output byte. A correction whose bits fall on a byte taken as zero can only
come from a miscorrection, and the merge applies it like any other.

About 11% of random patterns beyond two errors look correctable and are
miscorrected. A triplet
whose failed codewords exceed ``THRESHOLD`` (96 of 192 at reset) therefore
gets no corrections at all. This keeps a far end that sends no parity from
causing mass miscorrection.

Parity map
----------

Triplet k's parity travels in triplet k + 1, in that triplet's second and
third rows (for position 2 of frame f, in position 0 of frame f + 1). Only
SOH words are used, and a word is used whole or not at all. SOH word w of a
row (w = 0 to 143) is usable unless w mod 48 = 0, or the row is row 4 and
w < 48 (B2). The words with w mod 48 = 0 hold the first byte of each
column group, where B1, E1, F1, K1, K2 and the D bytes sit. Usable words are numbered u = 0, 1, 2 and so on in line order
across the two rows, and u = 0 to 215 carry parity (216 words, 864 bytes).

========  ==========  ===========  ============  ============================  ======================
Carrier   Row         Usable       u             Words used                    Owner's last parity
========  ==========  ===========  ============  ============================  ======================
0         1           141          0 to 140      1-47, 49-95, 97-143
0         2           141          141 to 215    1-47, 49-76                   row 2, column 307;
                                                                               byte time 86,707
1         4           94           0 to 93       49-95, 97-143
1         5           141          94 to 215     1-47, 49-95, 97-124           row 5, column 499;
                                                                               byte time 86,899
2         7           141          0 to 140      1-47, 49-95, 97-143
2         8           141          141 to 215    1-47, 49-76                   row 8, column 307;
                                                                               byte time 86,707
========  ==========  ===========  ============  ============================  ======================

The carrier is the triplet position that holds the parity, and the owner is
the triplet before it. Byte times in the last column count from byte 0 of
the owner. The latest parity word of any triplet is u = 215 in row 5, usable
word 121 of that row (word 124). The first parity byte follows its triplet's
last byte by more than a row.

In every usable word u, lane j carries byte b = u mod 9 of parity group
g = u div 9 (0 to 23) of slice j. Group g holds
the slice's local indices 2g and 2g + 1 (tributaries 8g + j and 8g + 4 + j).
The 72-bit group is {P(2g), P(2g + 1)} with P = {r3, r2, r1, r0} (36 bits),
and byte b is bits 71 - 8b down to 64 - 8b. Bytes 0 to 3 and the high
nibble of byte 4 belong to 2g, the low nibble of byte 4 and bytes 5 to 8 to
2g + 1. Each lane carries 24 groups of 9 bytes per triplet.

Receive path
------------

The aligner keeps a frame counter of input words. While the line is out of
frame, an ``rx_frame`` pulse that disagrees with the counter reloads it to
word 0. The byte offset comes from the A1 to A2 boundary at word 48 of row 0,
where the framing pattern, frame bytes 190 to 193 (A1 A1 A2 A2), is looked
for at each of the four offsets. The line is in frame after the pattern has
been found at the same offset in two consecutive frames, and out of frame
after four consecutive errored patterns. In frame, ``rx_frame`` is ignored.
The aligner rotates the byte lanes so that frame byte 0 is in lane 0. While
out of frame the counter and the last offset keep running, and words keep
flowing at the same rate.

The receive FIFO (16 entries) carries {frame start, in frame, word} into
``core_clk``, one entry per ``rx_clk`` cycle. The core counts frames itself
from the first frame-start bit and treats a frame start elsewhere, an
out-of-frame word or 12 core cycles without a word as a break in the stream.
Lane distribution sends every byte to its slice with flags for byte 0 of a
triplet, parity bytes of the previous triplet and B1/B2 bytes. Byte lane j
(word bits 31 - 8j down to 24 - 8j) goes to slice j. The buffer writer gathers eight words into a 256-bit entry and
writes it into the ring, which reads the old entry at the same address
before writing. The serializer releases one old word for each word written,
so the delay does not depend on the word's place in its group. For each
read-out byte the reader steps its slice, which returns an XOR mask at a
fixed latency. A queue of four triplet entries carries each triplet's flag,
bank and frame start from the lanes to the read-out. The merge applies the
mask when the byte's triplet carries the receive FEC flag, its four slices
reported the triplet decoded before its read-out started, its failed count
does not exceed ``THRESHOLD``. A flagged
triplet that misses either of the last two conditions is read out
uncorrected and counted as suppressed. The output FIFO holds 32 words ahead
of the ``pp_rx_data`` register.

Transmit path
-------------

The pointer processor delivers whole frames with ``pp_tx_frame`` on word 0.
``pp_tx_ready`` is low in the cycle after a word moves, so at most one word
is taken every two cycles and the parity RAM's read port has a free slot for
the inserter in every other cycle. A word reaches the transmit FIFO (16
entries) 4 core cycles after it moves. The parity
generator keeps the running parity of triplet k and the held parity of
triplet k - 1 side by side in two banks of 48 tributaries in each lane's
parity RAM. The inserter prefetches a tributary pair's held parity into a
register and writes it at the parity map positions of the next triplet,
only for a triplet whose parity was computed from its byte 0. The parity
RAM address is {bank, local index}. On ``tx_clk`` the line keeps its own
frame counter, overwrites A1 and A2, and inserts B2 and then B1, both
before the scrambler.

Latency budget
--------------

The latency from ``rx_data`` to ``pp_rx_data`` is 98,304 byte times (24,576
``rx_clk`` periods, about 79.0 us), with FEC on or off. The twelve RAMs hold
3,072 entries of 32 bytes, exactly 98,304 bytes, so the ring is shortened to
3,072 - k entries and a fine delay of F whole ``rx_clk`` words (0 to 7)
makes up the rest. In the RTL k is ``RING_SHORTENING`` of ``rx_core`` and F
is ``FINE_DELAY`` of ``rx_line``.

The ring reads an entry one group before it writes it. Old word m leaves
the serializer in the cycle after word m + 8 (3,072 - k) enters the word
stage, so the ring adds exactly 8 (3,072 - k) ``rx_clk`` periods. The rest
of the latency is the path of the newer word from the pin to the serializer
and the path of the old word from the serializer to the port:

====  ================================================  ============  =============
Step  Stage                                             Clock         Count
====  ================================================  ============  =============
1     input register, word history, lane rotation,      ``rx_clk``    4
      descrambler, each 1 (pin sample to FIFO write)
2     fine delay                                        ``rx_clk``    F
3     ring                                              ``rx_clk``    8 (3,072 - k)
4     FIFO synchronizer (2 stages, from the first       ``core_clk``  2 + p
      edge after the write) to the input register
5     word stage, serializer register                   ``core_clk``  2
6     read-out retiming (``readout_step``)              ``core_clk``  1
7     slice, ``READOUT_LATENCY``                        ``core_clk``  3
8     mask retiming and receive registers               ``core_clk``  2
9     merge into the output FIFO, ``pp_rx_data``        ``core_clk``  2
      register
10    transfer at the next edge (``pp_rx_ready``        ``core_clk``  1
      high)
====  ================================================  ============  =============

Here p is the phase from the FIFO write to the next ``core_clk`` edge, more
than 0 and at most one core cycle. The data word waits in a 6-stage delay
beside steps 6 to 8, so the merge sees the word and its mask together.
Steps 4 to 10 take 13 ns + p, which is 4.04 to 4.35 ``rx_clk`` periods
(3.215 ns). The total is 4 + F + 8 (3,072 - k) periods plus 4.04 to 4.35,
so it equals 24,576 within one period when 8 k - F = 8. We take k = 1 and
F = 0, a ring of 3,071 entries and no fine delay:

  4 + 0 + 8 x 3,071 + (4.04 to 4.35) = 24,576.04 to 24,576.35 periods.

The word is loaded into ``pp_rx_data`` one core cycle earlier, at
24,575.73 to 24,576.04 periods. When the aligner's byte offset is not 0,
the rotated word takes its last bytes from the next input word, which is
sampled one period later, so those bytes show 24,575.04 to 24,575.35
periods. Every byte therefore meets 24,576 periods within one period at the
edge at which it moves.

The pipeline outside the RAMs takes about 35 byte times of the decode
margin. The lanes reach the slices about 24 byte times after the line, and
read-out starts about 10 byte times before 98,304. The ring advances only on
words received, so while no words arrive (``rx_reset_n`` low) the ring
holds, and a stall of ``pp_rx_ready`` adds its own length.

Banks and decode window
-----------------------

Byte times below count from byte 0 of triplet k at ``rx_data``. The last
parity byte is bounded by the end of row 5's SOH (86,976), which holds for
any position of the map. The map itself ends at 86,899.

=========================================  ============
Event                                      Byte time
=========================================  ============
last data byte of triplet k                51,839
last parity byte of triplet k, bound       86,976
decode complete, 3,000 cycles later        90,708
read-out of byte 0 of triplet k            98,304
first byte of triplet k + 2                103,680
read-out of triplet k complete             150,143
first parity byte of triplet k + 2, bound  155,520
=========================================  ============

3,000 cycles are 3,732 byte times. A syndrome bank is busy from byte 0 of
its triplet to the end of the decode and is next needed by triplet k + 2, so
two banks suffice with 103,680 - 90,708 = 12,972 byte times to spare. A
correction bank is busy from the decode to the end of read-out and is next
written by triplet k + 2's decode, which cannot start before 155,520, so two
banks suffice with 155,520 - 150,144 = 5,376 byte times to spare. In the
slice a correction bank's entries return to "not decoded" at the first
parity byte (u = 0) of the next parity stream for that bank, which is that
of triplet k + 2. The slice
never counts banks: ``lane_start`` and ``readout_start`` carry the bank with
them (the top's triplet count mod 2), so gating, discards and resets cannot
leave the write and read banks a triplet apart.

Decode window. A slice clears a codeword in ceil(244 / P) cycles for
P = ``CHIEN_POSITIONS``, 31 at P = 8, with Berlekamp-Massey of the next
codeword overlapped. A codeword that finds the engine free has its
correction entry written 47 cycles after its last parity byte at the slice
port, and ``status_done`` follows one cycle later: 17 cycles of pipeline
(syndrome update, queue, bank read, four Berlekamp-Massey iterations,
evaluation and Forney) around its 31 Chien cycles. Each codeword queued
ahead of it adds 31 cycles, so the 48 codewords of a triplet take at most
48 x 31 + 17 = 1,505 cycles, against 3,000 cycles from the triplet's last
parity byte at the slice port. In practice the parity groups arrive over
two rows, so most codewords are decoded before the last parity byte. P below
8 misses 31 cycles per codeword, so P is set within 8 to 16 at the first
cell count. The window from the last parity byte to read-out is about 9,000
cycles, so the 3,000-cycle limit leaves a margin of about 6,000 cycles
beyond it.

FEC switching
-------------

FEC is switched on or off only at a triplet start, separately on receive and
on transmit. ``CONTROL`` lives in ``core_clk`` registers, so ``reg_reset_n``
alone never changes it.

Receive. At every triplet start the core samples ``RX_FEC_ENABLE`` and marks
the triplet flagged or not. The flag travels with the triplet to read-out,
and every mask and every slice status event is ANDed with it, so a slice
that was gated or has just been enabled never touches live data.

- Switching on: when the slices are gated, the top raises ``slice_enable``,
  drives the slices' ``reset_n`` low 2 cycles later for 4 cycles, keeps the
  gates open for 4 cycles after that so the slices' own registers (the
  engine gate's enable among them) leave reset, and flags the first triplet
  that starts after that. The end of core reset follows the same sequence,
  because a gate that closed while a slice was still in reset would leave
  its engine gate open.
- Switching off: the core stops flagging new triplets. ``slice_enable``
  stays high, and parity is still accepted, until the last flagged triplet
  has been read out (its last mask has returned). Only then, about 20 core
  cycles after the last flagged word has left the ring, does
  ``slice_enable`` fall. Every flagged triplet is decoded and corrected in
  full, including the one being read out and the one behind it.
- Switching on again while flagged triplets are still draining: the bank
  gates never closed and the slices have taken every byte, so no reset is
  given. The first triplet to start after the setting reaches the core is
  flagged. With k the last triplet flagged before the switch-off, that is
  triplet k + 2 at the earliest.

While ``slice_enable`` is high the slices take every byte of every triplet,
flagged or not. The flag alone decides what reaches the output and the
counters.

Transmit. At every triplet start the core samples ``TX_FEC_ENABLE``. A
triplet sampled with the bit set has its parity computed from byte 0, and
that parity is inserted in the next triplet. A triplet sampled clear gets no
parity, and the parity positions of the next triplet pass as the pointer
processor sent them. After a switch-off the last computed parity is still
inserted. The ninth gate is open while ``core_reset_n`` is asserted, while
``TX_FEC_ENABLE`` is set, and while a running or held parity is flagged. No reset is needed on transmit,
because the first byte of a triplet writes the running parity rather than
updating it.

Resets
------

The four resets are asynchronous, active low, and each enters its domain
through its own two-flop synchronizer, which samples the pin as data, so
both assertion and release take two edges of a running clock. All other
flops reset synchronously, because the ASAP7 scan flops have no reset pin.
While ``core_reset_n`` is asserted every regional gate is held open so that
the synchronous reset reaches every register. Each reset alone has this
effect in the plan's terms, and the interface specification gives the
effect on every register and port.

- ``core_reset_n``: the core side restarts with FEC off and ``THRESHOLD`` at
  96, unless a host write was still on its way, which the register block
  sends again until the core takes it. Both FIFOs are flushed. The receive
  output stays idle until the first word received after the reset leaves
  the ring, so RAM contents from before the reset never reach
  ``pp_rx_data``. The transmit core waits for the next ``pp_tx_frame``
  before it marks frames or computes parity, and the transmit line sees an
  underrun and sends fill frames until that frame lines up.
- ``rx_reset_n``: the aligner restarts out of frame with its counter at word
  0. The receive FIFO is flushed. The core sees no word for 12 cycles, takes
  that as a break in the stream, and marks the triplet being received and
  the one whose parity it was carrying as discarded (``lane_discard``), so
  no correction is applied to data from another alignment. The ring holds
  while no words arrive, then continues.
- ``tx_reset_n``: the transmit line restarts with its own frame counter at 0
  and sends fill frames until the pointer processor's next frame lines up.
  The transmit FIFO is flushed, the transmit core drops the up to 4 words it
  holds and the running and held parity, and ``pp_tx_ready`` stays low until
  the ``tx_clk`` side is out of reset.
- ``reg_reset_n``: the register block restarts. Traffic, FEC state and the
  counters in the domains are not touched.

Clocks
------

====================  ==========  ==========  ======================  ======================
Clock                 ``func``    ``shift``   Uncertainty setup/hold  Source
====================  ==========  ==========  ======================  ======================
``core_clk``          1.000 ns    10 ns       30 / 10 ps              fabric PLL, south
                                                                      mid-edge
``rx_clk``            3.215 ns    10 ns       100 / 10 ps             SerDes recovered
``tx_clk``            3.215 ns    10 ns       100 / 10 ps             timing reference
``reg_clk``           10 ns       10 ns       300 / 10 ps             host
====================  ==========  ==========  ======================  ======================

The four clocks are asynchronous in both modes. In ``shift`` every clock
runs at 100 MHz and ``scan_en`` drives the test enable of every clock gate,
so all regional gates are open. Chains never mix clock domains.

Each slice has two regional gates, both inside the slice within 5 um of its
clock pin. The bank gate clocks the lane input, syndrome banks, scheduler,
correction banks and read-out, and is enabled by ``slice_enable``. The
engine gate clocks Berlekamp-Massey, Chien and Forney, and is enabled by the
scheduler for each triplet's decode window, so it toggles every triplet.
The ninth gate is at the top and clocks the parity generator and its RAMs.

Clock tree budget at SS, 0.63 V, 100 C, with the sign-off's 5% early and
late derates:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Segment
     - Budget
     - Note
   * - trunk, ``core_clk`` pin to each of the nine gates
     - at most 250 ps
     - aim 225 ps; the nine within 20 ps, against the 30 ps limit
   * - regional gate (``ICGx2``)
     - about 35 ps
     - 
   * - slice local tree, gate to flop
     - at most 230 ps
     - spread at most 45 ps
   * - top leaves (ungated and parity generator)
     - same window
     - as the slice leaves
   * - insertion to any ``core_clk`` flop
     - at most 515 ps
     - expected near 500 ps, against the 595 ps limit

Skew with common-path pessimism removed:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Within a slice
     - Across the block
   * - gate arrival spread
     - under 5 ps
     - 20 ps
   * - local tree spread
     - 45 ps
     - 45 ps
   * - derates on the unshared path, 5% of each side (265 + 265 ps in a slice, 365 + 290 ps between a slice leaf and a top leaf)
     - about 27 ps
     - about 33 ps
   * - total
     - about 77 ps
     - about 98 ps
   * - limit
     - 80 ps
     - 100 ps

Both totals close with little margin. The local spread is the term to tighten
first, and the parity branch leaves the trunk at the row channel rather than
at the root, so that top and slice leaves share about 150 ps of trunk. The
trunk runs on M6 and M7 with large buffers and double-width,
double-spacing wires, which gives about 160 ps over 390 um against about
290 ps with the default clock wire.

Regional-gate enables. Every enable (``slice_enable``, the engine enable and
the parity generator's) is a dedicated register with no logic after it,
placed beside its gate. It launches from a leaf clock and is captured by the
gate's early clock:

==================================  ========
Term                                ps
==================================  ========
period                              1,000
gate clock arrival (early, trunk)   + 235
leaf clock arrival at the register  - 500
clock to output                     - about 70
gate setup at SS                    - 57 to 67
setup uncertainty                   - 30
left for the wire                   about 565
==================================  ========

Hold at the gate has about 180 ps of margin, because the launch clock is
later than the gate clock by about 250 ps. The slice times ``slice_enable``
with a minimum arrival of 150 ps after the clock edge at its clock pin, about
half of what a leaf launch gives, and the top must meet that minimum in its
own constraints or in flat timing.

Power
-----

Static IR drop is limited to 2.5% of each rail in total, split 1.75% at the
top and 0.75% inside a slice, because the drops of the two levels add. The
top's share is measured from the feed points to every cell and every slice
supply pin. The feed points are the bumps over the block, at the pitch that
the integration notes give, not every top strap. The slice's share is
measured from its own supply pins. Macro power is 3 mW per
``fakeram7_256x256`` and 1.5 mW per ``fakeregfile_128x64``, 42 mW for the
sixteen. Slices use M1 to M6 for signals and supplies, with M6 straps. The
top's supply mesh is on M8 and M9 and joins the slices' M6 straps.

Floorplan
---------

This is the first floorplan, derived from the estimates in this document. It
is derived again from the first synthesis and fixed at RTL freeze.

=====================================  =============================================
Item                                   First floorplan (x from west, y from south, um)
=====================================  =============================================
die                                    about 390 x 405
notch                                  northeast, 156 x 182 (40% of width, 45% of
                                       height): x 234 to 390, y 223 to 405, holding
                                       no cell, row or wire
upper-left leg                         234 x 182, x 0 to 234, y 223 to 405
lower leg                              390 x 223, y 0 to 223
slice                                  about 106 x 76 (8,056 um2 at 58%)
slice array                            2 x 2, 224 x 164 with 12 um channels, about
                                       x 5 to 229, y 232 to 396; center about
                                       (117, 314)
lower leg, west strip                  receive and transmit line logic beside the
                                       SerDes pins, about 66 wide
lower leg, RAM block                   twelve ``fakeram7_256x256`` (33.25 x 84.0) in
                                       two rows of three facing pairs; pairs 80.5
                                       wide with a 14 um pair channel; 16 um row
                                       channel; about x 70 to 320, y 32 to 216
lower leg, east strip                  buffer reader, correction merge, output FIFO,
                                       pointer-processor pins, parity generator and
                                       the four ``fakeregfile_128x64`` (8.36 x 33.6);
                                       the lower leg's far end
lower leg, south strip                 register block, about 30 high
=====================================  =============================================

The slices are mirrored so that every slice's clock pin and ports meet at
the array center, where the trunk ends in four equal branches. The vertical
channel between the slices leads south into the lower leg. In the RAM block
the two RAMs of a facing pair turn their pins toward the pair channel, which
holds the pair's write buffers and its read AND-OR. The AND-OR is chained
along each row, so one 256-bit read bus per row reaches the east strip
through the row channel, which also carries one write bus per row.

``core_clk`` enters at the middle of the south edge. The trunk runs north
through the middle pair channel to the row channel, where one branch turns
east to the parity generator's gate (padded to match) and the other
continues north, turns west along the top of the lower leg and runs up the
vertical slice channel to the array center, about 390 um in all. The
corrections travel about 440 um from the array center to the reader, so that
path has registers at both ends and a retiming stage between.

The SerDes ports are on the west edge of the lower leg, the
pointer-processor ports on its east edge, and the register port, clocks,
resets and scan on the south edge. Slices route on M1 to M6. Top signals use
layers up to M7, and only M7 over the slices. M8 and M9 carry the top's
supply mesh.

Utilization is measured by the project's own script, because the sign-off
figure counts the bounding box. At the top it is the top's cells, taps, RAMs
and slice outlines over the L-shaped core. In a slice it is cells and taps
over the slice's core. The first estimate, with the sizes from the kit's
abstracts and the slice's average cell area:

=============================================  ============
Item                                           um2
=============================================  ============
four slice outlines, 106 x 76                  32,224
twelve ``fakeram7_256x256``                    33,516
four ``fakeregfile_128x64``                    1,124
top cells, 20,000 at about 0.195 um2           3,900
taps, about 25,000 at 0.029 um2                about 700
total                                          about 71,500
L-shaped die, 390 x 405 less 156 x 182         129,558
=============================================  ============

This gives about 55% against the planned start of 54%, or about 56% if the
top comes out near 26,000 cells. In a slice, 8,500 scan flops take 3,098
um2 and 15,500 other cells about 1,550 um2, which is about 58% of
8,056 um2.

The first synthesis (see Sizes) moves these figures. At the same average
areas, 8,897 flops take 3,243 um2 and 19,882 other cells about 1,990 um2,
so a slice needs about 9,020 um2 at 58%, 12% more than 106 x 76 um. The
top's 33,253 cells take about 6,480 um2. Four such slices, the macros and
the top then fill about 78,000 um2, about 60% of the L-shaped die, against
the planned start of 54%. These are estimates from average cell areas, and
the outline is derived again from the flow's synthesis before RTL freeze.

RTL freeze
----------

The RTL is frozen. Its last change is the guarded syndrome-bank read of
commit 4045a91, and the first full pass (top-route-06, slice-route-06) was
built from it. The outline below is fixed from the placed databases of that
pass, with utilization as the project's scripts measure it
(``scripts/utilization_top.tcl`` at the top, ``scripts/check_floorplan.tcl``
in the slice). Every later RTL change needs a reason from a report, a review
or a failing test, written in its commit.

Changes after the freeze:

- The slice's read-out latency assertion waits for the slice's first reset.
  The sign-off gate simulation starts from random register values and fired
  it before any reset. The slice's netlist did not change.
- The top sends ``lane_discard`` for every discard, flagged or not. The
  four-state reset check on the final netlists found that a realignment
  during an unflagged triplet left the slices decoding syndromes that were
  never written, which the RTL run hid. The outline did not change.

Release 1.0 (commit a673d05) fixed the RTL in ``rtl/`` for good. Release
1.1 adds the ``FRAME_REGAINED`` interrupt and a new ``ID`` (Vouvray-FEC
interface, sections Revisions and Interrupts) as an ECO: the RTL and
testbench changes are the patches in ``eco/``, which make applies to a copy,
and the routed top of release 1.0 takes the change by script
(``flow/vouvray_fec/eco.tcl``). The slice does not change.

=====================================  =============================================
Item                                   Value
=====================================  =============================================
die                                    434.16 x 443.88 um
bounding box                           192,714.9 um2
notch                                  173.66 x 199.80 um, x 260.496 to 434.16,
                                       y 244.08 to 443.88
L-shaped core                          155,044.4 um2 (core box 188,940.5 um2 less
                                       33,896.1 um2 of notch)
slice outline                          117.072 x 87.75 um (10,273.1 um2), core
                                       116.0 x 86.7 um
top utilization, placed                54.0%: top cells and taps 8,022.6 um2, RAMs
                                       34,639.6 um2, slice outlines 41,092.3 um2
slice utilization, placed              60.1% of the slice core (58% at the
                                       floorplan, band 55 to 64%)
channels between slices                11.976 um (vertical), 11.964 um (horizontal)
=====================================  =============================================

Sizes
-----

======================================  ==========================================
Item                                    Size
======================================  ==========================================
receive buffer                          12 x 256 x 256 bits = 98,304 bytes
parity RAMs                             4 x 128 x 64 bits; per lane two banks of
                                        48 x 44 bits (parity and the previous
                                        byte), address {bank, local index}
syndrome banks, per slice               2 x 48 x (4 x 9 + 8 residue) = 4,224 flops
correction banks, per slice             2 x 48 x (2 x (8 + 9) + 4 status) =
                                        3,648 flops
B2, receive and transmit                accumulator and held copy, 1,536 bits
                                        each, 6,144 flops in all
parity per triplet                      192 x 36 bits = 864 bytes = 216 words
receive FIFO, transmit FIFO             16 entries each
output FIFO                             32 words and the ``pp_rx_data`` register
slice                                   planned about 24,000 cells, 8,500 flops;
                                        first synthesis below
top                                     planned 20,000 cells, near 26,000 with
                                        both B2 copies; first synthesis below
======================================  ==========================================

The first synthesis figures come from unit runs at the slow corner with
registers kept in their own polarity. The counts of whole levels come from
the flow's synthesis.

==========================================  ============  ============
Unit (first synthesis, unit runs)           Cells         Flops
==========================================  ============  ============
``decoder_slice``, ``CHIEN_POSITIONS`` = 8  28,779        8,897
of which syndrome banks                     11,920        4,224
of which correction banks                   10,513        3,648
``rx_core``                                 11,069        3,562
``rx_line``                                 7,485         3,522
``tx_line``                                 7,027         3,355
``tx_core``                                 3,360         1,055
``register_block``                          1,710
``stat_core``                               1,618
``stat_rx``                                 734
``stat_tx``                                 250
==========================================  ============  ============

The top's units come to 33,253 cells, before the two FIFOs and the reset
synchronizers that sit in ``vouvray_fec`` itself. About 3,100 cells in each
line direction are inverters, because the kit's flops have only an inverted
output and the registers keep their polarity. A larger P adds only about 125
cells per Chien position, so P = 8 stays nearest the 24,000-cell estimate,
and the slice is 20% above it, with 22,433 of its cells in the two kinds of
bank. The slice and top sizes
in the floorplan are derived again from the flow's synthesis.

SLVT cells are at most 25% of the cells in each level, and LVT is used
first.

Verification
------------

The reference model in ``model/`` is written from this specification in
Python. It holds the field, the encoder and decoder with the failure rules
above, symbol packing, the parity map, the scrambler, BIP-8 and B2, a
transmitter that builds STM-64 frames and a receiver that descrambles,
checks, decodes and corrects them. ``python3 -m pytest model/tests`` runs its tests.
``model/make_cases.py`` generates ``tests/cases/golden_codewords.txt``, a set
of codewords with their error patterns, decoder outputs, byte masks and
failure flags. The testbench's ``golden`` run reads it, sends its
codewords through the receive path and checks the design's output bytes and
counters, and its own reference encoder and decoder, against it. The model's
own tests decode every single-symbol error and every pair of positions
(``make model-exhaustive``), and the ``loopback_campaign`` run plants one
and two symbol errors in the encoder-to-decoder loopback until every pair of
positions, and every position in both banks of each slice, has occurred
(``make loopback-campaign``). Both long runs stay outside CI.

The self-checking testbench is written from this specification and the
interface specification. Each run drives the line or the pointer-processor
stream with frames that the bench builds itself and checks every output
byte against its own reference. Its runs:

====================  ==========================================================
Run                   Pass condition
====================  ==========================================================
``workload``          two symbol errors in many codewords over at least three
                      triplets: every byte corrected; prints
                      ``FIGURE decode_cycles N`` (at most 3,000) and
                      ``FIGURE codeword_cycles N`` (at most 31); gives the
                      activity for power
``loopback``          encoder-to-decoder loopback with every class of up to two
                      symbol errors per codeword, at data and parity positions,
                      and each of positions 83 and 161 to 163 (plain data only
                      in tributaries 0 to 3) alone and in pairs: every data
                      byte corrected, counters as expected
``uncorrectable``     three or more errors: codewords counted as failed and
                      their bytes left as received; the syndrome pattern
                      (0, X, X^2, X^3) made by four wrong parity symbols counts
                      as failed and leaves the data symbol at X alone
``resets``            each reset alone in mid-traffic, with an access or a word
                      in the first cycle after it ends; ``tx_reset_n`` low for
                      2 us with ``pp_tx_valid`` high; ``reg_reset_n`` alone
                      leaves FEC running; ``rx_reset_n`` held low while the host
                      reads and writes registers
``fec_toggle``        receive FEC off at 10,000 and on at 50,000 byte times into
                      a triplet, then two-error triplets all corrected (two
                      triplets, not ten, to keep the run short); FEC off at a
                      triplet start while two flagged triplets are read out:
                      both corrected in full
``fec_random``        receive FEC toggled at random byte positions in a
                      two-error loopback: every output byte equals the sent or
                      the received byte, counters as expected
``fec_transmit``      far end with transmit FEC off and receive on, clean line:
                      zero bytes changed; transmit FEC enabled mid-triplet: no
                      parity for that triplet and zero bytes changed
``latency``           words stamped at each of the eight places of a group,
                      FEC on and off: 24,576 ``rx_clk`` periods within one
``line_checks``       ``tx_data`` descrambled and checked by the bench's own
                      BIP-8 and B2; zero B1 and B2 errors in loopback; planted
                      bit errors counted; out of frame and back
``backpressure``      ``pp_rx_ready`` stalls below and above the output FIFO's
                      limit (no loss, then overflow, discard and resumption at a
                      frame start); ``pp_tx_valid`` held high from an empty FIFO
                      for several frames with every codeword's syndromes zero
                      at the receiver; a transmit underrun and its recovery
``registers``         the request/acknowledge protocol, every register's reset
                      value and access type, ``IRQ_STATUS`` write-one-to-clear
                      and ``reg_irq``, snapshots, and the outcomes where
                      requests meet
====================  ==========================================================

Layout runs cover the rest. They are the port report at SS and FF (setup and hold on
``pp_*``, ``reg_*``, ``rx_*``, ``tx_*``), the clock report (arrival at each of
the nine gates, minimum and maximum insertion, skew per slice and across
the block), global-route overflow and the nets crossing the RAM block's east
edge, the flop count by unit in the first synthesis, and the utilization
script on the placed slice and top.
