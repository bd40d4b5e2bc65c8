Loopback campaign and model cross-check
=======================================

The specification's acceptance asks that an encoder-to-decoder loopback
corrects every pattern of up to two symbol errors per codeword. Three runs
check it, each outside CI, on commit 5e3d878 (the bench and RTL of the
sign-off run):

- ``make model-exhaustive``: the reference model decodes every single
  error (244 positions times 511 values) and every pair of the 29,646
  position pairs, with values from a fixed seed. 487 tests passed in 28 s. A
  copy of the model whose root search skipped position 163 failed 165 of
  them.
- ``make bench-golden`` and its case: the bench's ``golden`` run sends the
  model's 40 golden codewords (``tests/cases/golden_codewords.txt``) through
  the receive path, four a frame in tributaries 0 to 3 of triplet 2, and
  checks the bench's encoder and decoder, the design's output bytes and its
  counters against the file: 284 checks passed in 23 s, with 40 corrected
  symbols, 25 corrected codewords and 13 failed codewords, as the file
  gives. The case (a copy with one mask bit and one symbol count changed,
  and a copy cut short) fails on exactly those four checks and on parsing.
- ``make loopback-campaign``: the bench's ``loopback_campaign`` run feeds
  the transmit path's parity back to the receive path and plants errors
  until every pair of positions has occurred across the block and every
  position alone in both correction banks of every slice.

Campaign figures::

    CAMPAIGN length: 89 frames, 266 triplets planted, 51072 patterns, 11329.6 us simulated (11203.3 us from the first plant)
    CAMPAIGN patterns: 1920 single data, 32 single parity, 28680 data pairs, 960 data and parity pairs, 6 parity pairs, 19474 random
    CAMPAIGN pairs of positions: 29646 of 29646
    CAMPAIGN slice 0: 244 and 244 of 244 positions alone in the two banks, 244 of 244 in any pattern
    CAMPAIGN slice 3: 244 and 244 of 244 positions alone in the two banks, 244 of 244 in any pattern
    CAMPAIGN judged: 51072 patterns on read-out (2365 in parity alone, which only the counters show), 0 missed
    CAMPAIGN triplets: 266 read out, 266 counted, 0 with counters other than planted, 0 clean codewords changed

It took 193 s. No pattern was missed, so the list of misses is empty.
Positions 83 and 161 to 163 carry plain data only in tributaries 0 to 3,
and they set the campaign's length. The same fault of the root search
(position 163), planted in a scratch copy of the RTL, made the campaign
list 251 missed patterns and 123 triplets with wrong counters and end in
BENCH FAIL.

With that fault, the eleven runs of the sign-off bench and the golden run
all passed at first, because they almost never planted errors at positions
83 and 161 to 163. The ``loopback`` run now plants each of the four alone
and each pair of them in tributaries 0 to 3 of three triplets, and the
fault ends the sign-off bench in BENCH FAIL (609 wrong bytes, 157
corrected symbols against 786), with coverage and mutant verdicts unchanged.
