Release 1.2: A1/A2 parity and the receive count across a stopped rx_clk
=======================================================================

Release 1.2 mends two faults that releases 1.0 and 1.1 share, and reads
``ID`` as 0x5646_0102 (Vouvray-FEC interface, sections Transmit stream,
Receive stream and Revisions). The RTL and bench changes are
``eco/rtl_1_2.patch`` and ``eco/tb_1_2.patch`` on top of release 1.1's
patches, and the layout is release 1.1's routed top changed by the same
ECO script. The slice does not change.

Runs in this record:

- top-eco12-01: the ECO's trials in the working tree (below).
- release-06: ``make signoff SIGNOFF_RECORD=--record MUTANT_CORES=6`` in a
  fresh clone of commit 27f1b71 beside the locked limits, with an empty
  build folder, at ``THREADS=8``. Its outcome is under Whole run.
- release-07: the same command in a fresh clone of commit 15f1205 (trial
  6's ECO, with no pending row), with an empty build folder, at
  ``THREADS=8``. Its outcome is under Whole run.

The faults
----------

The transmit core handed the pointer processor's word to the parity
generator unchanged, and the line wrote A1 and A2 over row 0 columns 0 to
383 only later, on ``tx_clk``. Every codeword of triplet position 0 thus
had parity over bytes that never went on the line, unless the pointer
processor itself sent 0xF6 and 0x28. Our pointer-processor model did
exactly that, which is why no run showed it. The frame counter's position
stage now substitutes 0xF6F6_F6F6 for row 0 words 0 to 47 and 0x2828_2828
for words 48 to 95. The other bytes that the line writes after the parity
generator (B1, B2, the parity map positions) are already taken as zero by
the code.

The receive word position cleared its count on a gap of 12 core cycles,
and took a count again only at the next frame-start word, so after a
stopped ``rx_clk`` no triplet start was seen until the next frame. The
gap now only raises ``stream_break`` (the two triplets of the gap are
still discarded), and the count is dropped when the receive FIFO's flush
request, which ``rx_reset_n`` starts, reaches ``core_clk``. Keeping the
count alone would leave it wrong after ``rx_reset_n``, where the line's
count restarts at word 0.

The bench's pointer-processor model now sends other bytes at A1 and A2,
``fec_transmit`` checks triplet 0's inserted parity against the codewords
as sent, and ``fec_random`` ends with two ``rx_clk`` gaps (437 ns in
triplet 0, 61 ns in triplet 1) and an ``rx_reset_n`` cut. On release
1.1's RTL (``make rel12-bench-case``)::

    CHECK tx_framing: parity of triplet 0 computed over A1 and A2 as on the line (0 of 192 codewords; 192 computed over the pointer processor's zeros): FAIL
    CHECK rx_clock_gap, gap in triplet 0: triplets 1 and 2 of frame 103 corrected (227 wrong bytes, 227 left uncorrected, 0 corrected): FAIL
    CHECK rx_clock_gap, gap in triplet 1: triplet 2 of frame 104 corrected (95 wrong bytes, 95 left uncorrected, 0 corrected): FAIL

The check that ``pp_rx_frame`` marks no frame start at old boundaries
after ``rx_reset_n`` passes on release 1.1 as well: it guards the repair
against a count kept through the reset, and detects neither fault.

The two scenarios first stood as runs of their own, which made 14 runs,
and sign-off's design check allows 12 ("bench/runs: 14 runs (at most
12)"). They now ride in ``fec_transmit`` and ``fec_random``; the 12 runs
took 114 s in the sign-off's simulator, against 110 s for the 14.

Changed registers
-----------------

The comparison of release 1.1's netlist with release 1.2's ran in mode
``settled`` first. On this machine it stopped at the first difference that
reached a RAM pin, listed 34 registers (``position_data[31:0]``,
``position_valid``, ``stream_break``) and left 31,482 compare points
undecided, among them the two ``reg_rdata`` bits of the new ``ID``; the
same mode on release 1.1's pair left 0 undecided on one run and 1,477 on
another. The ECO built from those 34 lacked the ``ID`` change. The
comparison now pairs registers by name and sweeps every point, and
``eco_cones.py`` stops on any undecided point. It lists 36 registers,
and release 1.1's pair gives the same cones as before, byte for byte.

Layout trials
-------------

Each trial is one run of ``flow/vouvray_fec/eco.tcl`` on release 1.1's
``9_eco`` (a few minutes), judged by the router's extraction and a
comparison of the two DEFs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Added / removed
     - Start cells moved
     - Setup (ps)
     - Hold (ps)
   * - 1 (commit 780e928)
     - cones as synthesized, each gate at the mean of all its neighbours
     - 162 / 75
     - not compared
     - -602.8 (TNS -15,600)
     - not read
   * - 2
     - repair of the new gates, released cells dont_touch
     - 196 / 36
     - 129
     - +58.7
     - +17.9
   * - 3
     - as 2, released cells also FIRM during the repair
     - 101 / 36
     - 0
     - -50.0 (TNS -141.4)
     - +17.9
   * - 4
     - as 3, gates placed from placed neighbours over nets of up to 8 pins
     - 90 / 36
     - 0
     - +58.7
     - +17.9
   * - 5
     - as 4, with all 36 changed registers
     - 178 / 75
     - 0
     - +58.7
     - +17.9
   * - 6
     - as 5, every net with a pin on a new gate left free for repair
     - 193 / 75
     - 0
     - +58.7
     - +17.9

Trials 2 to 4 had the 34 registers of the ``settled`` comparison. In trial
1 the 32 ``position_data`` gates sat at minimum size on long wires. Repair
alone (trial 2) met timing but let the legalizer move 129 held cells by a
few sites. With those cells FIRM (trial 3), the worst path showed why the
gates were slow: each AOI21 sat 250 um from its registers, because its
place was averaged over the shared decode net, whose other 32 loads still
stood at the start point::

    333.0  777.0 ^ u_tx_core.u_input.word_data[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    472.7 1249.7 v eco12_cell_48/Y (AOI21x1_ASAP7_75t_SL)
    112.1 1361.8 v u_tx_core.u_frame_counter.position_data[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            -50.0   slack (VIOLATED)

Placed from their placed neighbours (trial 4), the gates sit beside their
registers and repair adds 8 cells instead of 30. Trial 5 is the layout
that release-06 judged: 157 cone gates and 21 repair cells (20 buffers and
inverters, one rebuilt gate), 75 gates swept, 342 nets with changed pins,
433 nets rerouted in all by sign-off's count, 0 routing violations after
detailed routing, and one global-route edge over its adjusted capacity
with free tracks. The worst setup path (+58.7 ps) is release 1.1's; the
worst through a new cell has 63.2 ps of hold and 297.0 ps of setup.

Whole run
---------

Release-06 rebuilt the slice and release 1.0's top to release 1.0's
checksums, and release 1.1's top to release 1.1's (``make
check-release-1.1``, and its case failed on the one changed checksum
only), applied the release 1.2 ECO (the same DEF as the working build,
SHA-256 0e42c5c6...), and gave ``SIGNOFF PASS`` on ``decoder_slice`` (27
checks passed, 2,026 s). On ``vouvray_fec_1_2`` the frozen, goals, slack,
rtl, equiv, gatesim, bench, coverage, mutants, crossings, power and the
other checks passed that had ended when this record was written;
``electrical`` failed::

    FAIL  electrical   9 of 13 items passed, 4050 s
            fail slew/func/SS: 70 pins over; worst eco12_cell_53/B 0.5532 ns (at most 0.32), eco12_cell_63/A 0.5531 ns (at most 0.32)
            fail slew/func/TT: 47 pins over; worst eco12_cell_27/D 0.3655 ns (at most 0.32), eco12_cell_59/B 0.3648 ns (at most 0.32)

The pins are inputs of the new ``reg_rdata`` gates on the net of
``u_register_block.u_port.access_address[3]``, whose flop drove 7 loads
in release 1.1 and 17 after the ECO. The repair step held every released
net, so it could not buffer that one. Trial 6 leaves every net with a pin
on a new gate free: repair then added 32 buffers. The router's slew report
(``report_check_types -max_slew -violators`` on the ECO's database and
SPEF, run by hand) listed the failing pins on release-06's layout, 559 ps
at worst, and none on trial 6's. Sign-off's frozen and goals checks pass
on trial 6; the whole sign-off has not been run on it.

The ``make handoff`` step of release-06 fails: the hand-off rules are
expanded when the Makefile is read, before release 1.2's build folder was
defined (commit 35bc8ce defines it at the top). ``make handoff`` of the
working build at that commit, on trial 5's layout, gathered the set with
a manifest naming release 1.2.

The run was still in the top's sign-off (drc, lvs, routing, ir and the
checks after them) when this record was written; its remaining steps,
and the record it renews, are not part of it.

Release-07 ran from 00:17 to 03:33 UTC (11,810 s) and ended ``30 passed,
0 failed``. It rebuilt the slice, release 1.0's top and release 1.1's top
to their checksums again, and applied the release 1.2 ECO: DEF SHA-256
aba3a1ef..., the same as the working build's. Its sign-off runs::

    SIGNOFF PASS decoder_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 4317 s
            slew/func/SS: 0 pins over; worst rebuffer8266/Y 0.2668 ns (at most 0.32)
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=8227.9 ... power_mw=149.34 period_ns=1 setup_slack_ns=0.054701 hold_slack_ns=0.017709 ...
    SIGNOFF PASS vouvray_fec_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

(``slew/func/SS`` is an item of the top's ``report.json``.) Sign-off's
goals held the layout to the ECO's counts: 0 cells moved or resized, 193
added, 75 removed, 451 nets rerouted. IR drop read 1.383% (VDD) and
1.398% (VSS), against 1.75%. Before it, ``signoff run --only
slack,electrical`` on the working build (same DEF, with the pending row
still in place) passed every slew item and failed only on that row, which
sign-off refuses once nothing fails under it; commit 15f1205 removed it.

The project's steps after the top's sign-off, on release 1.2's layout:

- ``make flat-1_2``: setup +46.6 ps (SS, ``core_clk``, at
  ``u_rx_core.u_output_fifo.read_pointer[3]``), hold +17.5 ps (FF), in
  both modes; the slices' ``slice_enable`` at 190.6 ps (FF) and more; the
  clock report with 463.7 ps insertion, 72.9 ps skew across the block,
  21.7 ps spread among the nine regional gates.
- ``make check-utilization-vouvray_fec_1_2``: 54.5%, channels 11.976 and
  11.964 um.
- scan shift, reset X check, the bench cases (release 1.1's bench on
  release 1.0's RTL, release 1.2's on release 1.1's), release 1.1's fault
  cases and each check's failing case: passed.
- ``make handoff`` gathered the set with a manifest naming release 1.2
  (the slice's 15 files the same as release 1.0's, 15 of the top's 17
  changed). The manifest names commit 37bb5a7: the clone was moved to that
  commit, which adds only this run's record to ``runs/signoff.csv``, while
  the run was in its last steps, after the layouts and sign-off runs.

``--record`` added the 15 figures of ``vouvray_fec_1_2`` to
``runs/signoff.csv`` (commit 37bb5a7) and left the slice's unchanged.

Release run
-----------

``signoff run signoff/vouvray_fec_1_2.toml --release -j 6`` on
release-07's build, from a checkout of commit 37bb5a7 (which holds
release-07's record), 03:22 to 05:41 UTC::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vouvray_fec_1_2: 31 passed; not applicable: antenna, rebuilt, faults

It applied the release bars with nothing open and compared the record.
The slice's release run stands from commit de5c6e6: the slice has not
changed since, byte for byte.

What was not run or not met
---------------------------

- Sign-off's rtl check settled 5 of 45,196 compare points
  (``u_rx_line.u_b2_check.error_count`` bits) by 20,000 random cycles,
  not by proof ("not a full proof"); release-06 printed the same note.

- The ``settled`` comparison's undecided points were seen on this machine
  only; why its search ends differently from run to run was not looked
  into.
- The bench's 12 runs took 137 s in release-07's sign-off, against an aim
  of 40 s.
- The new logic's scan and reset behaviour is covered by the scan shift
  and reset X checks of ``make signoff``; no new flop was added.
- The interoperation of a release 1.2 receiver with a release 1.0 or 1.1
  transmitter (two symbol errors in every position-0 codeword unless the
  pointer processor sends 0xF6 and 0x28) follows from the code and was
  not simulated.
