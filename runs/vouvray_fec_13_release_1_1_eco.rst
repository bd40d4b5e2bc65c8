Release 1.1: the FRAME_REGAINED ECO on the released top
=======================================================

Release 1.1 adds ``IRQ_STATUS`` bit 7, ``FRAME_REGAINED``, and reads ``ID``
as 0x5646_0101 (Vouvray-FEC interface, sections Revisions and Interrupts).
Release 1.0's RTL is locked, so the change is ``eco/rtl.patch`` and
``eco/tb.patch`` on a copy, and the layout is release 1.0's routed top
changed by script (``flow/vouvray_fec/eco.tcl``). The slice does not
change.

Runs in this record:

- top-eco-01: the ECO's trials in the working tree (the trials below, and
  the first whole sign-off, which found the flops' names).
- release-02: ``make signoff SIGNOFF_RECORD=--record MUTANT_CORES=6`` in a
  fresh clone of commit de5c6e6 with an empty build folder, at
  ``THREADS=8``, from 13:33 to 15:51 UTC. Both sign-off runs passed and 25
  of its 26 steps; ``make handoff`` failed on a quoting error.
- release-03: the same command on commit 7ef5b3b, which quotes the
  apostrophe. Its figures are those of release-02 (the same DEF and GDS at
  every level), and its outcome is under Whole run below.
- release-04 and release-05: the same command on commit b22970d, stopped
  in the slice's sign-off when the bench gained a check, and on commit
  a8dfd3e, which holds that check. Release-05 passed all 26 steps (Whole
  run below).
- The release runs of both levels, under Release runs.

Unless a run is named, the figures below are from release-02.

Rebuilt release 1.0
-------------------

``make signoff`` first rebuilds both levels of release 1.0 from ``rtl/``
and the unchanged scripts. ``make check-release-1.0`` holds them to release
1.0's manifest (``runs/release_1_0_manifest.txt``, from the clean build of
a673d05 in run release-01); release-02 to release-05 each printed::

    PASS decoder_slice/decoder_slice.def d5ab0c21df5c1ad67dddae869f767e2a9a9be0c59e164a857df491c8f07cbae3
    PASS decoder_slice/decoder_slice.gds e608b010ca79cb515e986c03ded63295732c278bfe4e4ed00414f3d64b7c2820
    PASS vouvray_fec/vouvray_fec.def 3cb0946939faf85322abdb2fc74c234a7644478a306a64eaac2cfe5ca8847acc
    PASS vouvray_fec/vouvray_fec.gds a73a685eef72a5f6ffe198e9c0881d5d2e00e1059e744e004bcf1ecb75660b50

Its case, the same manifest with one checksum changed, fails on exactly
that file.

Changed registers
-----------------

The patched copy is synthesized with the top's script and constraints. Its
netlist differs from release 1.0's all over in gate choice, since synthesis
optimizes the whole top again, so the changed registers are found by
function: the equivalence checker compares the two netlists with the
registers paired by name and lists every register whose next state
differs (``make`` rule of ``changes/changes.json``; the checker's own lines
stand in ``tools/README.rst``, Log excerpts). It found three registers
whose data input differs, ``reg_rdata[0]`` and ``reg_rdata[7]`` of the
register port and ``reg_irq``, and two registers that release 1.0 lacks,
``irq_status[7]`` and ``irq_enable[7]``.

``flow/vouvray_fec/eco_cones.py`` adds the registers that read a new one
and takes the fan-in cones of all five from the new netlist: 111 gates,
starting at 79 register outputs. A first try in the checker's strict
comparison stopped at the first difference, ``reg_rdata[0]``, because the new registers left the
others without a partner.

The layout ECO
--------------

The script reads release 1.0's ``8_finish.odb`` and, in one session:

- cuts the data input of each changed register and adds the cone gates;
- adds each new flop as the scan twin of its synthesized flop, on its
  neighbour's ``reg_clk`` leaf and scan enable, just ahead of that
  neighbour in scan chain 37, which rewires one scan input pin each. The
  flops join the chain so that every flop of the top stays in a chain, as
  after the scan swap, at the cost of two rewired pins;
- sweeps the 24 gates left without a load (23 of the old cones and a
  rebuffer);
- clears the fillers within 20 sites and 3 rows of each new cell's start,
  holds every other cell and filler fixed, places the new cells and routes
  the nets whose pins changed, with global-route adjustments of 1.0 on M6
  and M7;
- puts back the cleared fillers that no new cell covers under their own
  names, fills the gaps beside the new cells, checks placement, supplies,
  wiring and rules, and extracts.

It takes about 40 s at 8 threads (the whole make step, with the GDS
merge, 174 s) and repeats byte for byte: release-02 and release-03 wrote
the same DEF and GDS (SHA-256 43b0deb3... and 7db4f205...). Its report
(``reports/eco.txt`` and ``eco_slack.txt`` of the ECO's build)::

    cells added by the cones and new flops: 113
    cells swept: 24
    nets whose pins changed: 221
    fillers cleared around the new cells: 4628, put back: 4230
    clock sink u_register_block.u_irq.irq_enable\[7\]$_DFFE_PP_ -> clknet_leaf_3_reg_clk_port_net beside u_register_block.u_irq.irq_enable[6]$_DFFE_PP_
    clock sink u_register_block.u_irq.irq_status\[7\]$_DFF_P_ -> clknet_leaf_5_reg_clk_port_net beside u_register_block.u_irq.irq_status[6]$_DFF_P_
    worst slack max 58.7
    worst slack min 17.9

The slack is the router's own estimate at the slow corner after the
edit; sign-off's figures are below.

The layout has no spare cells, so this is an all-layer ECO. Two trials came
before it. The first left the fillers to the router's ECO command, which
cleared all of them, moved nine neighbouring cells into the room and gave
every filler a new name on refill; sign-off's frozen check counted the
moves (``cells_moved=9``). The second set the routing layers to M2 to M5
for the edit, which also lowered the detailed router's top layer, so every
net with wire above M5 was routed again: 27 minutes and 17,622 violations.
The script now holds every cell fixed and leaves the routing layers as
released. A third trial named the new flops ``irq_enable[7]`` beside
``irq_enable\[0\]``: the netlist reader keeps an escaped name's
brackets with their backslashes, so the parasitics written from the DEF
named a net that sign-off's power and IR checks could not find in the
layout, and both failed. The script now gives the new flops their
neighbours' form (commit de5c6e6), and the frozen check matches the names
of ``except`` in either form.

.. image:: ../doc/images/vouvray_fec_eco.png
   :width: 260

The picture (``make vouvray_fec_eco-picture``, from release-02's ECO)
shows the cells within x = 95 to 160 um and y = 0 to 145 um as outlines,
the 111 added gates in red and the two new flops in blue, on the register
block's flops near the left and along the column of the register port.

The frozen check
----------------

``signoff/vouvray_fec_eco.toml`` keeps ports, pins, pin order, outline,
placement and clock tree, and the wires of M8, M9, V7 and V8, against
release 1.0's routed DEF. ``except`` names the two new flops (one new sink
on each of two clock leaves) and the 24 swept gates. M6 and M7 are not
kept: the nets whose pins changed had wire there and were routed again,
and the router added wire to cone inputs there (38 changes on M6 and 12 on
M7 and V6 on a trial with the same edit, before the script's names were
settled; M2 to M5 are not compared). Its goals are the ECO's
own targets, each with its reason in the configuration: no start cell
moves; the patch adds the two flops and the 111 gates of the changed
registers' cones and removes the 24 gates that fed only their old data
inputs; and the nets routed again are those whose pins changed and the
neighbours that the router moved aside. Release-02's sign-off::

    PASS  frozen       11 of 11 items passed, 498 s
          note: placement: frozen.except allows 24 changes
          note: clock_tree: frozen.except allows 2 changes
    PASS  goals        7 of 7 items passed, 0 s
          pass cells_moved: 0 (at most 0)
          pass cells_added: 113 (at most 113)
          pass cells_removed: 24 (at most 24)
          pass nets_rerouted: 256 (at most 256)

Sign-off counts 256 nets whose wiring differs from the start. The ECO
changed the pins of 221 nets (the new ones, the cone inputs, the cut data
inputs, the two clock leaves and the two scan inputs), and the rest are
neighbours that the detailed router moved aside.

Checks on the ECO's top
-----------------------

The project's own checks, run by ``make signoff`` on the ECO's netlist and
parasitics, all passed in release-02: flat timing in both modes, the clock
report, the ``slice_enable`` budget, the port report, the SLVT share, the scan shift
through all 48 chains (13,730 scan flops of the top, chain 37 485 long),
the four-state reset check on the patched RTL and the final netlists, the
utilization check and the GDS merge. The patched testbench fails against
release 1.0's RTL (19 of 45 checks of ``frame_regained``, 5 of
``registers``), and ``make eco-fault-cases`` catches all four faults
planted in the new logic. In release-02 the fourth, the ``OUT_OF_FRAME``
clause dropped, was a listed miss: it matters only when a loss and a
regain of frame fall between two receive answers, and the run held
``reg_reset_n`` for 300 ns only. Commit a8dfd3e ends the run with
``reg_reset_n`` held across four bad framing patterns and the regain that
follows (750 us of line time) and checks that the first answer after the
release sets ``OUT_OF_FRAME`` and ``FRAME_REGAINED`` together. Release-05
printed::

    PASS stale_copy: caught by 'reg_reset_n alone: no FRAME_REGAINED from the first receive answer' (13 s, 6 checks failed)
    PASS loss_in_answer: caught by 'reg_reset_n across a loss and a regain: the first receive answer sets OUT_OF_FRAME and FRAME_REGAINED at the same edge' (12 s, 2 checks failed)
    PASS enable_width: caught by 'IRQ_ENABLE bit 7 written 1 with FRAME_REGAINED set: reg_irq rises' (13 s, 17 checks failed)
    PASS edge_inverted: caught by 'loss of frame: RX_IN_FRAME 0, OUT_OF_FRAME set, FRAME_REGAINED clear' (13 s, 21 checks failed)

The run now simulates 1,878 us instead of 1,127 us and makes 48 checks
instead of 45; the eleven other runs gave the same logs before and after
the change.

Before and after
----------------

Release 1.0 is run release-01 (its record and its own checks) and, where
it gave no such figure, the same layouts rebuilt in release-02 (finished
utilization and the flat clock report at both corners). Release 1.1 is
release-02. Flat figures come from ``make flat`` on both levels' netlists
and SPEF; sign-off's timing is the top alone with the slice's views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Cells added, removed, moved (sign-off, frozen)
     - 
     - 113, 24, 0
   * - Nets routed again (sign-off; nets whose pins changed)
     - 
     - 256 (221)
   * - Top cells placed, top flops
     - 52,358, 13,728
     - 52,447, 13,730
   * - Top cell area, finished utilization of the L-shaped core
     - 8,210.2 um2, 54.4%
     - 8,217.4 um2, 54.5%
   * - Top wire length
     - 584,352 um
     - 587,454 um
   * - Setup, top (sign-off, SS)
     - +55.4 ps
     - +55.5 ps
   * - Hold, top (sign-off, FF)
     - +17.7 ps
     - +17.7 ps
   * - Setup, hold, slice (sign-off)
     - +93.0 ps, +15.4 ps
     - +93.0 ps, +15.4 ps (the same layout)
   * - Flat setup (SS), hold (FF), both modes
     - +46.8 ps, +17.5 ps
     - +46.8 ps, +17.5 ps
   * - Static IR drop, top, VDD and VSS (sign-off)
     - 1.38%, 1.40%
     - 1.38%, 1.40%
   * - Top power on the workload (sign-off)
     - 149.34 mW
     - 149.34 mW
   * - ``core_clk`` insertion, trunk spread at the nine gates (SS)
     - 463.7 ps, 21.7 ps
     - 463.7 ps, 21.7 ps
   * - Skew in each slice, across the block (SS)
     - 40.4 ps, 73.0 ps
     - 40.4 ps, 73.0 ps
   * - ``reg_clk``: registers, insertion, skew (SS; FF)
     - 483, 158.5 ps, 17.3 ps; 98.4 ps, 12.4 ps
     - 485, 158.7 ps, 17.3 ps; 98.5 ps, 12.5 ps
   * - ``rx_clk``, ``tx_clk`` insertion and skew (SS)
     - 214.3 and 27.8 ps, 269.5 and 30.1 ps
     - 214.8 and 28.4 ps, 269.7 and 30.1 ps
   * - ``slice_enable`` after the slice's clock pin (SS; FF)
     - 361.7 to 377.3 ps; 190.6 to 197.6 ps
     - 361.7 to 377.3 ps; 190.6 to 197.6 ps
   * - SLVT share, flat
     - 0.40% (836 of 208,442)
     - 0.40% (836 of 208,531)
   * - Scan: chains, top scan flops, chain 37
     - 48, 13,728, 483
     - 48, 13,730, 485
   * - Coverage, top (lines, branches)
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Mutants, top (all; control)
     - 26 of 30; 18 of 20
     - 26 of 30; 18 of 20 (the same survivors 13, 15, 23, 29 and 97, 101)

The new flops add one sink to each of two ``reg_clk`` leaves, 0.2 ps on
that tree's insertion at SS. The ``rx_clk`` tree moved by 0.5 ps and its
skew by 0.6 ps although none of its cells changed: some of the nets that
the router moved aside lie beside it. Nothing moved by more.

Sign-off
--------

Release-02, ``signoff run signoff/decoder_slice.toml --record -j 6`` (26
minutes)::

    SIGNOFF PASS decoder_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/vouvray_fec_eco.toml --record -j 6`` (102 minutes),
its last lines::

    PASS  ir           2 of 2 items passed, 4470 s
    PASS  clocks       28 of 28 items passed, 5090 s
    PASS  sdc          23 of 23 items passed, 5090 s
    PASS  lvs          7 of 7 items passed, 5346 s
    PASS  macros       15 of 15 items passed, 5798 s
    PASS  routing      6 of 6 items passed, 6110 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vouvray_fec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its IR items::

    pass drop/VDD: 1.3829 % (at most 1.75), 9.68 mV at clkbuf_2_1__f__17169_ (373.356, 136.89)
    pass drop/VSS: 1.3976 % (at most 1.75), 9.78 mV at clkbuf_2_2__f__17169_ (375.354, 115.56)

The clone stood outside the folder that holds the locked limits, so lock
was not applicable there; both release runs below passed it. With
``--record`` the record check wrote ``runs/signoff.csv`` and compared
nothing: the slice's rows did not change, and the ECO's rows were added
(commit 6e111d4). The bench's twelve runs took 76 s of simulation in the
ECO's sign-off.

The project's own steps of release-02 (times of the longer ones)::

    === check-release-1.0 passed in 1 s
    === check-release-1.0-case passed in 2 s
    === vouvray_fec_eco-gds passed in 174 s
    === flat-eco passed in 183 s
    === flat-cases-eco passed in 176 s
    === scan-shift-vouvray_fec_eco passed in 46 s
    === reset-xcheck-eco passed in 102 s
    === eco-bench-case passed in 14 s
    === eco-fault-cases passed in 44 s
    === check-utilization-vouvray_fec_eco passed in 45 s
    === handoff FAILED in 63 s
    25 passed, 1 failed

``make handoff`` stopped with ``unexpected EOF while looking for matching
`'``: the top's origin text, "on release 1.0's finished top", closed the
shell's quoted string. Commit 7ef5b3b quotes apostrophes in an origin, and
``make handoff`` in the same clone then passed (68 s) and wrote release
1.1's manifest.

Hand-off
--------

The manifest names release 1.1 and, for each file, whether release 1.0's
hand-off had the same file. The slice's 15 files are the same, byte for
byte. All 17 of the top's are changed except its two project SDCs: the
database, DEF, netlist, SPEF and GDS by the ECO, the Liberty views,
standalone SDCs and clock reports by the changed timing, and the LEF
abstract by 170 added and 50 removed rectangles of its threshold-voltage
implant layers over the new cells; its 326 pins and its routing-layer
blockages are those of release 1.0 (compared with the LEF of release 1.0
written again from the rebuilt layout, whose SHA-256 equals release 1.0's
manifest).

Whole run
---------

Release-03, the same command in a fresh clone of commit 7ef5b3b from 15:53
UTC, rebuilt release 1.0 byte for byte again (``check-release-1.0`` and its
case passed), wrote the same ECO DEF and GDS as release-02, and gave::

    SIGNOFF PASS decoder_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Its sign-off of the ECO's top had passed 16 checks (size, structure,
design, equiv, bench, frozen, coverage, grid, rtl, gatesim, power,
placement, crossings, lvs, mutants, macros) and failed none when it was
stopped at 17:26 UTC, 61 minutes into that run. The release run of the
ECO's top, started beside it at 15:42, had been killed by the kernel for
want of memory at 16:30 (each sign-off of the top held about 17 GB), and
both could not run to the end within the session, so release-03 was
stopped to let the release run finish alone. Up to release-03 no single
``make signoff`` had passed all 26 steps in one go: release-02 passed 25
and the 26th, ``make handoff``, after the quoting fix in the same clone.

Release-04 (commit b22970d, from 19:23 UTC) rebuilt release 1.0 byte for
byte (``check-release-1.0`` and its case passed) and the ECO's GDS, whose
checksum was not taken, and was stopped in the slice's sign-off at 19:48
when the bench gained the check of a loss and regain under ``reg_reset_n``
(commit a8dfd3e), so that the whole run would be of the final bench.

Release-05 is ``make signoff SIGNOFF_RECORD=--record MUTANT_CORES=6`` in a
fresh clone of commit a8dfd3e with an empty build folder, at
``THREADS=8``, from 19:49 to 21:43 UTC, alone on the machine. ``check-release-1.0`` printed the four
checksums above, and its case failed on the changed file. The ECO wrote
the same ``9_eco.def`` (SHA-256 43b0deb3...) and merged GDS (7db4f205...)
as release-02. Its sign-off runs::

    SIGNOFF PASS decoder_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  bench        18 of 18 items passed, 507 s
            note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       11 of 11 items passed, 452 s
    PASS  routing      6 of 6 items passed, 4376 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vouvray_fec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

and its steps::

    === signoff-run-decoder_slice passed in 1382 s
    === signoff-run-vouvray_fec_eco passed in 4395 s
    === flat-eco passed in 134 s
    === flat-cases-eco passed in 125 s
    === scan-shift-vouvray_fec_eco passed in 29 s
    === reset-xcheck-eco passed in 29 s
    === eco-bench-case passed in 13 s
    === eco-fault-cases passed in 53 s
    === handoff passed in 78 s
    26 passed, 0 failed

The record check wrote ``runs/signoff.csv`` again and left it unchanged
(``git status`` clean in the clone), so release-05's sign-off figures are
release-02's. The flat figures are the same too: setup +46.8 ps (SS) and
hold +17.5 ps (FF), and the clock report as in the table above.

Release runs
------------

``signoff run --release`` compares the figures with the record and lets
nothing stay open. Each ran from a checkout beside the locked limits, the
first two on copies of release-02's layouts and the third on release-05's,
which are the same files:

- ``signoff/decoder_slice.toml --release -j 4`` at commit de5c6e6 (27
  minutes)::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS decoder_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

- ``signoff/vouvray_fec_eco.toml --release -j 6`` at commit 6e111d4, which
  holds the ECO's record. A first try, beside release-03's sign-off, was
  killed by the kernel for want of memory after 48 minutes with every
  finished check passing. The second, from 17:26 UTC with release-03
  stopped,
  took 100 minutes, beside CI for its first 19::

      PASS  ir           2 of 2 items passed, 5190 s
      PASS  routing      6 of 6 items passed, 6006 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS vouvray_fec_eco: 31 passed; not applicable: antenna, rebuilt, faults

  Its figures equal release-02's record, which it compared.

- ``signoff/vouvray_fec_eco.toml --release -j 6`` at commit a8dfd3e, on
  release-05's layouts, from 21:43 to 22:57 UTC, beside CI for its first
  15 minutes::

      PASS  lock         1 of 1 items passed, 0 s
      PASS  bench        18 of 18 items passed, 234 s
              note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
      PASS  routing      6 of 6 items passed, 4414 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS vouvray_fec_eco: 31 passed; not applicable: antenna, rebuilt, faults

  The slice's release run was not repeated: nothing that its configuration
  reads changed after commit de5c6e6, since the new check is in the ECO's
  patched bench only.

Weak points
-----------

- ``M6`` and ``M7`` are not frozen: the ECO routed the changed nets there
  again. M2 to M5 are not compared either.
- A loss and a regain of frame between two answers is simulated with
  ``reg_reset_n`` held, not with ``reg_clk`` stopped. Under
  ``reg_reset_n`` the copy is stale, so ``RX_IN_FRAME`` is checked to read
  1 after the answer rather than to stay 1 through it.
- The mutant draw over the patched RTL (52 mutants in release-02's
  ``mutants.csv``) placed none in the new event rule of the register
  block; one control mutant hit the enable register that now holds bit 7
  (number 106, caught by ``registers``). The four fault cases stand in for
  the draw there, all four caught since commit a8dfd3e.
- The bench now has twelve runs; they took 76 s of simulation in
  release-02's sign-off of the ECO's top and 74 s in release-05's, with
  the longer new run, against the 40 s aim.
