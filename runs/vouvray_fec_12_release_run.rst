Run release-01: make signoff from a clean checkout
==================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
a673d05 with an empty build folder, at ``THREADS=8`` and ``-j 8`` for the
sign-off runs, from 00:53 to about 03:10 UTC. Each step is a make call of
its own. The slice came out byte for byte as slice-route-07 (DEF and GDS),
and the top as top-route-10, the same DEF and GDS as the layout that was
judged in ``runs/vouvray_fec_10_supply_and_clock.rst``.

Sign-off of the slice::

    SIGNOFF PASS decoder_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off of the top::

    PASS  crossings    6 of 6 items passed, 3141 s
    PASS  drc          3 of 3 items passed, 3340 s
    PASS  slack        36 of 36 items passed, 3572 s
    PASS  power        6 of 6 items passed, 3923 s
    PASS  clocks       28 of 28 items passed, 4786 s
    PASS  ir           2 of 2 items passed, 5649 s
          pass drop/VDD: 1.3829 % (at most 1.75), 9.68 mV at clkbuf_2_1__f__17169_ (373.356, 136.89)
          pass drop/VSS: 1.3976 % (at most 1.75), 9.78 mV at clkbuf_2_2__f__17169_ (375.354, 115.56)
    PASS  routing      6 of 6 items passed, 6030 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vouvray_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood outside the folder that holds the locked limits, so the
lock check was not applicable in this run. It passes on the same commit in
the working tree and in both release runs below, and CI runs it on every
landing. With ``--record`` the record check writes ``runs/signoff.csv``
(commit cf52c37) and compares nothing.

The project's own checks, each a step of ``make signoff``, all passed,
with the failing case of each, and the closing line read
``21 passed, 0 failed`` after 135 minutes::

    === flat passed in 241 s
    === flat-cases passed in 145 s
    === scan-shift-decoder_slice passed in 6 s
    === scan-shift-vouvray_fec passed in 36 s
    === reset-xcheck-final passed in 78 s
    === check-floorplan-decoder_slice passed in 4 s
    === check-utilization-vouvray_fec passed in 4 s
    === check-start-utilization-decoder_slice passed in 3 s
    === check-start-utilization-vouvray_fec passed in 4 s

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-09 (whole run)
     - release-01
   * - Top setup, hold (sign-off)
     - +43.4 ps, +17.4 ps
     - +55.4 ps, +17.7 ps
   * - Slice setup, hold (sign-off)
     - +93.0 ps, +15.4 ps
     - +93.0 ps, +15.4 ps
   * - Flat setup (SS), hold (FF)
     - +56.5 ps, +16.3 ps
     - +46.8 ps, +17.5 ps
   * - IR drop, top, VDD and VSS
     - 2.05%, 2.42%
     - 1.38%, 1.40%
   * - Skew across the block
     - 94.6 ps
     - 73.0 ps
   * - Insertion, latest ``core_clk`` register
     - 496.0 ps
     - 463.7 ps
   * - Top power on the workload
     - 149.4 mW
     - 149.3 mW
   * - Top cell area, wire length
     - 8,266.9 um2, 595,011 um
     - 8,210.2 um2, 584,352 um
   * - Mutants, top and slice (all; control)
     - 26/30, 28/30; 18/20, 17/20
     - 26/30, 28/30; 18/20, 17/20
   * - Coverage, top and slice (lines; branches)
     - 99.6%, 99.0%; 99.2%, 99.0%
     - 99.6%, 99.0%; 99.2%, 99.0%

``make handoff`` then gathered 32 files and wrote the manifest::

    Hand-off of vouvray_fec from commit a673d05156125e547794974555bc235f6ed2a7dd, with 1 files changed or added in the checkout
    Layout of decoder_slice: finish stamp 9c0611267b1f88f4820f9dd2bd1337f2ba610ccb56d1ad63f5fba52f45237fb4
    Layout of vouvray_fec: finish stamp 5ba0faf49dc48e0e1524a41948ff3b7b906d685a18518e899b00b194eb535311

The one changed file is ``runs/signoff.csv``, which the record had just
written.

Each corner's Liberty view of the slice is written in a session of its
own, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. In the views of this run
the arc from ``core_clk`` to ``status_done`` starts at 367.7 ps in the slow
view, 265.2 ps in the typical and 206.1 ps in the fast one, so the fast
view carries its own corner's delays.

Release runs
------------

``signoff run --release`` compares the figures with the record and lets
nothing stay open. It cannot record in the same run, so it ran after
release-01, on its build, from a checkout beside the locked limits:

- ``signoff/decoder_slice.toml`` at commit a673d05 (the slice's record did
  not change)::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS decoder_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

- ``signoff/vouvray_fec.toml`` at commit 1de872b, which differs from
  a673d05 in documents, run records, the routed picture and the record
  only (97 minutes at ``-j 8``)::

      PASS  mutants      2 of 2 items passed, 2107 s
      PASS  ir           2 of 2 items passed, 4947 s
      PASS  routing      6 of 6 items passed, 5794 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS vouvray_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures equal release-01's (setup +55.4 ps, hold +17.7 ps, power
  149.34 mW, cell area 8,210.2 um2). An earlier release run of the top, at
  commit cf52c37, was stopped at 93 minutes with every finished check
  passing and routing, levels, goals and record not yet reported. It gave
  no verdict.

