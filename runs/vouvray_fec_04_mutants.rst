Mutants of both levels
======================

The first mutant run of the top could not start: with no mutant switched on,
the workload run failed on the design as the mutation tool reads it, and
every frame reached ``pp_rx`` with an unknown number. Two faults stood
behind it.

- The kit's model of the 256x256 RAM tests ``^we_in === 1'bx``, which the
  two-state simulator reads as a test for zero, so every read corrupted the
  whole array. The sign-off configuration now names our own model, which
  writes by replacement and returns unknown data after an edge without
  chip enable, like the kit's.
- The buffer writer gathered words with a variable part-select on the left
  side of an assignment. The tool's netlist writes it as a negative-offset
  select of a 287-bit window, which the simulator reads as zero, so the ring
  held only zeros. One plain mux per slot gives the same function in both
  readings.

With both fixed, the first complete run caught 25 of 30 in the draw over all
modules and 16 of 20 in control logic. Directed checks were then added to
the testbench: ``IRQ_ENABLE`` read back after other accesses, the decode
and codeword cycle registers held to their rules with errors in one slice
per bank, double-root patterns, ``THRESHOLD`` set to the exact failed count,
and triplets whose correction counts differ by bank.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules (at least 26)
     - Control (at least 14)
   * - first complete run
     - vouvray_fec
     - 25 of 30
     - 16 of 20
   * - with the directed checks
     - vouvray_fec
     - 26 of 30
     - 18 of 20
   * - with the directed checks
     - decoder_slice
     - 25 of 30, 4 proved equivalent
     - 14 caught, 4 proved equivalent, 1 set aside

Survivors at the top, and why no test reaches them:

- ``readout_remaining`` reset value: the flag and enable it counts down for
  are reset to 0 as well, so the countdown only reloads zeros.
- one bit of the B2 held copy inverted on its way round the register file:
  the copy passes the inversion 360 times between loading and comparison,
  an even number, so it cancels.
- ``row_valid`` reset value stuck at 1: the reload it causes during reset
  loads the value the register already holds.
- the transmit input's word count off by one while the FIFO is full: no
  port shows it, and no stall pattern made it lose a word.
- two control survivors need a bank's last completion in the very cycle the
  next triplet's first byte arrives, or leave an entry that reads exactly as
  a clean one.

In the slice, the two survivors of the double-root flag cannot change an
output, because a locator with Lambda1 = 0 has one distinct root and the
length test fails the codeword anyway. The engine-write compares of bank 0
need a triplet with mixed correction counts in that bank, which the
workload run does not yet give, and the longest-cycles and first-round
survivors were not analysed. The slice's draw stays in the pending list.

Survivors analysed again
------------------------

The draws of both levels were run again after the bench gained value checks
of the line and FIFO event counters in every snapshot (``signoff run
--only mutants -j 4``, same draw). The verdicts are unchanged, 26 of 30 and
18 of 20 at the top and 28 of 30 and 17 of 20 in the slice, and coverage is
unchanged (99.59% of lines and 99.17% of branches at the top, 98.97% and
99.01% in the slice). The top mutant of an inverted ``OOF_EVENTS`` bit in
``stat_counters`` is now caught by its value (read 2048, expected 0) in the
first run that takes a snapshot, where before only the cycle parity of one
register read in ``line_checks`` caught it. The new checks were seen to
fail on that mutant, and on a scratch copy of the bench with a 2 us stall
on both pointer-processor ports, which the counters must report.

None of the survivors below was proved equivalent by sign-off. Each was
analysed from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no port shows it
   * - top 13, ``tx_core.sv:57``, word count off by one while the transmit
       FIFO is full
     - When the undercount raises ``pp_tx_ready``, the FIFO frees a slot and
       the queue pops a word in the same cycle, so at most four words are
       held and none is lost. Only the cycles in which ready rises change,
       and the interface specification gives ready an "only when" rule, not
       a cycle. It is not equivalent, because ``pp_tx_ready`` differs.
   * - top 97, slice 91 and 97, a correction bank's clean write dropped for
       one entry
     - An entry is always invalidated before any clean write in a bank's
       use, and an entry left undecoded reads exactly as a clean one (no
       mask, neither corrected nor failed).
   * - top 101, ``decoder_slice_scheduler.sv:169``, ``!bank_switch`` stuck
       at 1
     - The bank switch comes at the next triplet's first byte, about 13,600
       core cycles after the last parity word, and every decode ends within
       the 3,000-cycle window (496 measured). Only a reframe could bring a
       triplet start early, and reframing takes four errored frames.
   * - slice 0 and 23, the double-root flag
     - With Lambda1 = 0 and Lambda2 nonzero the locator has one double root
       and a length of at least 2, so the found count (0 or 1) already
       differs from the length and fails the codeword. The flag feeds only
       the failure.
   * - slice 111, ``first_round`` reset value
     - It changes the slice's ``status_valid`` only between a slice reset
       and the next read-out start, for a triplet that is not flagged, whose
       status the top ignores. Every flagged read-out begins with a start,
       which sets ``first_round``. The slice's own output differs, but the
       top-level bench cannot reach it.
   * - top 15, 23 and 29
     - As above: the countdown reloads zeros, the B2 inversion cancels over
       360 passes (17,280 words / 48), and the extra load in reset is
       overwritten long before ``pp_rx_valid`` returns.

The slice's longest-cycles mutants (28 and 92) are caught by ``workload``. A
workload that made every bank entry go from corrected to clean was tried: it
caught a fault planted in a scratch copy of the RTL but none of the
clean-write survivors, and it cut the measured decode window from 496 to 316
cycles, so the workload no longer ran at full load. It was not kept.
