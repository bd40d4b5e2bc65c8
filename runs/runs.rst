Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner with 5% OCV; "ideal" means before the clock tree. Cell area excludes
macros. Each run that decided something has a record beside this file, and
the mutant runs of both levels are recorded in ``vouvray_fec_04_mutants.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - slice-unit-p8
     - decoder_slice
     - unit synthesis
     - +6 (estimate)
     -
     -
     -
     -
     -
     - 28,779 cells, 8,897 flops at CHIEN_POSITIONS = 8; P = 16 gave 29,792 cells
   * - slice-synth-01
     - decoder_slice
     - synthesis
     - -22.2 (estimate)
     - -67.5
     -
     -
     -
     - 5,114
     - 35,197 cells, 8,918 registers, registers kept and same polarity
   * - slice-place-01
     - decoder_slice
     - global placement
     - +74.9 (ideal)
     - 0
     - +6.4 (before repair)
     - 5,695 (trial global route)
     -
     - 6,189
     - 117.07 x 87.75 um die, 61.6% utilization by our definition; see decoder_slice_01_place.rst
   * - slice-place-02
     - decoder_slice
     - global placement, trial global route
     - +123.6 (ideal)
     - 0
     - +6.4 (before repair)
     - 0
     -
     - 5,987
     - scan chains stitched row by row; see decoder_slice_02_scan_chains.rst
   * - slice-cts-01
     - decoder_slice
     - clock tree, repair
     - +76.1
     - 0
     - +4.3
     -
     -
     -
     - three tree buffers ahead of the engine gate; see decoder_slice_03_clock_gates.rst
   * - slice-cts-02
     - decoder_slice
     - clock tree, repair
     - +80.0
     - 0
     - +3.2
     -
     -
     - 6,094
     - both gates on the clock pin; local trees 211.3 and 207.0 ps, spread 3.7 and 4.3 ps
   * - slice-route-01
     - decoder_slice
     - routed, filled, GDS
     - +103.4 (extracted)
     - 0
     - +3.0
     - 0
     - 0 (router)
     - 6,122
     - from slice-cts-02; whole sign-off OPEN, see decoder_slice_04_route.rst
   * - slice-route-02
     - decoder_slice
     - routed, filled
     - +114.1 (extracted)
     - 0
     - -9.8
     - 0
     - 0 (router)
     - 6,113
     - clock pin buffered (slice-cts-03: +87.5, hold -11.5); dropped, see decoder_slice_05_clock_port_buffer.rst
   * - slice-route-03
     - decoder_slice
     - routed, filled, GDS
     - +79.8 (extracted)
     - 0
     - +5.9
     - 0
     - 0 (router)
     - 6,120
     - RTL of 287c22e (placed -63.7 ideal, +56.8 after the tree); 9 scan-enable pins at 0.44 ns slew in sign-off
   * - slice-route-04
     - decoder_slice
     - routed, filled, GDS
     - +77.6 (extracted)
     - 0
     - +5.9
     - 0
     - 0 (router)
     - 6,120
     - scan enable repaired on global routes; whole sign-off: setup +97.1, hold +5.9, IR 0.27%, open items electrical (core_clk port buffer) and mutants; see decoder_slice_04_route.rst
   * - slice-route-05
     - decoder_slice
     - routed, filled, GDS
     - +77.3 (extracted)
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 6,113
     - clock pin buffered again (slice-cts-04: +56.8, hold +13.7) with a 150 ps minimum on slice_enable; whole sign-off OPEN (mutants, and the configuration's minimum of 0 for slice_enable): setup +96.8, hold +7.6, IR 0.39%; see the record of the fourth slice clock tree run
   * - top-synth-01
     - vouvray_fec
     - synthesis
     - -136.0 (estimate)
     - -39,016
     -
     -
     -
     - 7,228
     - 39,288 cells, 13,728 registers; slices as black boxes
   * - top-place-01
     - vouvray_fec
     - global placement
     - -85.8 (ideal)
     - -1,830
     - -12.6 (before repair)
     - 0 (trial global route)
     -
     - 7,977
     - 390 x 405 um die, stand-in slice view of 106.1 x 76.1 um, 59.1% utilization, chains unstitched; see vouvray_fec_01_place_390.rst
   * - top-place-02
     - vouvray_fec
     - global placement
     - -90.3 (ideal)
     - -2,072
     - -12.0 (before repair)
     - 0 (trial global route)
     -
     - 8,033
     - 410 x 426 um die, stand-in slice view of 108.1 x 78.0 um, 54.4%; 32 slice scan outputs fail; see vouvray_fec_02_place_410.rst
   * - top-synth-02
     - vouvray_fec
     - synthesis
     - -226.1 (estimate)
     - -30,951
     -
     -
     -
     - 6,133
     - 39,379 cells, 13,728 registers; slices by their slow timing model from the finished slice
   * - top-place-03
     - vouvray_fec
     - global placement
     - -11.3 (ideal)
     - -11.3
     - -8.1 (before repair)
     - 0 (trial global route, -38.1 ps there)
     -
     - 8,001
     - 434.16 x 443.88 um die, slice abstract, 54.0%; 48 chains stitched; early sign-off PARTIAL with all five groups passing; see vouvray_fec_03_place.rst
   * - slice-route-06
     - decoder_slice
     - GDS, views, whole sign-off
     - +93.0
     - 0
     - +15.4
     - 0
     - 0 (15,176 stock-rule markers, not judged)
     - 6,146
     - repair once more on the extracted routed design; SIGNOFF PASS; see vouvray_fec_07_first_full_pass.rst
   * - top-cts-01 to 03
     - vouvray_fec
     - clock tree (stopped)
     -
     -
     -
     -
     -
     -
     - hand-built trunk: slice pins at 304.8 and then 231.8 ps, stops on unconstrained inputs and a dont-touch; see vouvray_fec_06_clock_tree.rst
   * - top-route-01
     - vouvray_fec
     - detailed route
     - +53.8 (router, one corner extracted)
     - 0
     - +8.9 (router)
     - 0
     - 628 (mirrored register files' pins)
     -
     - first routed top; see vouvray_fec_06_clock_tree.rst
   * - top-route-02
     - vouvray_fec
     - finish
     - +40.6 (flat)
     - 0
     - +2.2 (flat, FF)
     - 0
     - 0
     -
     - register files clear of M5 tracks; skew across the block 127.9 ps, slice_enable 139 ps at FF
   * - top-route-04
     - vouvray_fec
     - finish
     - +60.9 (flat, func SS)
     - 0
     - -3.1 (flat, FF, four scan outputs)
     - 0
     - 0
     -
     - RAM clock buffers, slice_enable minimum in the SDC; block skew 97.7 ps
   * - top-route-05
     - vouvray_fec
     - finish, GDS
     - +68.5 (flat)
     - 0
     - +3.2 (flat, FF)
     - 0
     - 0
     -
     - repair on the extracted routed design; block skew 110.6 ps
   * - top-route-06
     - vouvray_fec
     - finish, GDS, whole sign-off
     - +60.9 (flat)
     - 0
     - +17.5 (flat, FF)
     - 0
     - 0
     - 8,709 (top cells and taps)
     - trees padded again on extraction; every flat check passes (block skew 80.1 ps); sign-off in vouvray_fec_07_first_full_pass.rst
   * - slice-route-07
     - decoder_slice
     - finish, GDS, whole sign-off
     - +93.0 (sign-off)
     - 0
     - +15.4 (sign-off, FF)
     - 0
     - stock rules only
     - 6,145.7
     - slice-route-06's layout, GDS now written without timestamps; SIGNOFF PASS, 26 passed
   * - top-route-08
     - vouvray_fec
     - finish, GDS, whole sign-off
     - +69.8 (sign-off); +70.5 (flat)
     - 0
     - +17.7 (sign-off); +14.0 (flat, FF)
     - 0
     - 0
     - 8,263.4
     - lane_discard for every discard (vouvray_fec_08_unflagged_discard.rst); SIGNOFF FAIL, 27 passed: IR drop 5.48%, and a stale pending row for parasitics
   * - top-grid-01 to 04
     - vouvray_fec
     - placement, IR study
     -
     -
     -
     -
     -
     -
     - supply grid trials, VDD drop 4.40% to 1.27% in the study; see vouvray_fec_09_supply_grid.rst
   * - top-route-09
     - vouvray_fec
     - finish, GDS, whole sign-off
     - +43.4 (sign-off); +56.5 (flat)
     - 0
     - +17.4 (sign-off); +16.3 (flat, FF)
     - 0
     - 0
     - 8,266.9
     - stronger supply grid; SIGNOFF FAIL, 28 passed: IR drop 2.05% (VDD) and 2.42% (VSS); see vouvray_fec_09_supply_grid.rst
   * - top-route-10
     - vouvray_fec
     - finish, GDS, sign-off of the layout checks
     - +46.8 (flat)
     - 0
     - +17.5 (flat, FF)
     - 0
     - 0
     - 8,210.2
     - RAM keep-outs, M5 every 5.4 um, no tree wait, trees padded at their latest register; IR drop 1.38% (VDD) and 1.40% (VSS), skew across the block 73.0 ps; see vouvray_fec_10_supply_and_clock.rst
   * - release-01
     - both
     - make signoff from a clean checkout (slice-route-07 and top-route-10 rebuilt)
     - +93.0 slice, +55.4 top (sign-off); +46.8 (flat)
     - 0
     - +15.4 slice, +17.7 top (sign-off); +17.5 (flat, FF)
     - 0
     - 0
     - 6,145.7 slice, 8,210.2 top
     - SIGNOFF PASS at both levels, own checks 21 of 21; signoff run --release SIGNOFF PASS on both levels; see vouvray_fec_12_release_run.rst
   * - top-eco-01
     - vouvray_fec_eco
     - ECO trials on release 1.0's finished top, first whole sign-off
     - +58.7 (router, after the edit)
     - 0
     - +17.9 (router)
     - 0
     - 0
     - 8,217.4
     - fillers left to the router moved nine cells; M2 to M5 only rerouted every net above M5 (17,622 violations); unescaped flop names failed power and IR; see vouvray_fec_13_release_1_1_eco.rst
   * - release-02
     - both
     - make signoff from a clean checkout of de5c6e6 (release 1.0 rebuilt, the ECO applied)
     - +93.0 slice, +55.5 ECO top (sign-off); +46.8 (flat)
     - 0
     - +15.4 slice, +17.7 ECO top (sign-off); +17.5 (flat, FF)
     - 0
     - 0
     - 6,145.7 slice, 8,217.4 top
     - SIGNOFF PASS on decoder_slice and vouvray_fec_eco; 113 cells added, 24 removed, 0 moved, 256 nets rerouted; own checks 25 of 26 (make handoff failed on a quoting error); see vouvray_fec_13_release_1_1_eco.rst
   * - release-03
     - both
     - make signoff from a clean checkout of 7ef5b3b, stopped in the ECO top's sign-off
     - (as release-02)
     -
     - (as release-02)
     - 0
     - 0
     - 6,145.7 slice, 8,217.4 top
     - release 1.0 byte for byte, the same ECO DEF and GDS as release-02; SIGNOFF PASS on decoder_slice; 16 checks of vouvray_fec_eco passed when it was stopped to free memory for the release run; see vouvray_fec_13_release_1_1_eco.rst
   * - release-04
     - both
     - make signoff from a clean checkout of b22970d, stopped in the slice's sign-off
     - (as release-02)
     -
     - (as release-02)
     - 0
     - 0
     - 6,145.7 slice, 8,217.4 top
     - release 1.0 byte for byte; stopped when the bench gained a check; see vouvray_fec_13_release_1_1_eco.rst
   * - release-05
     - both
     - make signoff from a clean checkout of a8dfd3e (release 1.0 rebuilt, the ECO applied)
     - +93.0 slice, +55.5 ECO top (sign-off); +46.8 (flat)
     - 0
     - +15.4 slice, +17.7 ECO top (sign-off); +17.5 (flat, FF)
     - 0
     - 0
     - 6,145.7 slice, 8,217.4 top
     - SIGNOFF PASS on decoder_slice and vouvray_fec_eco; own checks 26 of 26 in one run, four of four ECO fault cases caught; record unchanged, the same ECO DEF and GDS as release-02; see vouvray_fec_13_release_1_1_eco.rst
   * - top-eco12-01
     - vouvray_fec_1_2
     - release 1.2 ECO trials on release 1.1's top
     - +58.7 (router, after the edit)
     - 0
     - +17.9 (router)
     - 1 edge, free tracks
     - 0
     - 8,217.4 (release 1.1) + the ECO's cells
     - first trial -602.8 ps on the position_data cone; repair with the released cells FIRM and placement from placed neighbours met it; the settled comparison had missed the ID bits; see vouvray_fec_14_release_1_2_eco.rst
   * - release-06
     - both
     - make signoff from a clean checkout of 27f1b71 (releases 1.0 and 1.1 rebuilt, the release 1.2 ECO applied)
     - +58.7 (router, ECO top); +46.8 (flat, working build)
     - 0
     - +17.9 (router, ECO top); +17.5 (flat, FF)
     - 0
     - 0
     - 6,145.7 slice
     - releases 1.0 and 1.1 byte for byte; SIGNOFF PASS on decoder_slice; vouvray_fec_1_2 failed electrical (70 pins over the slew limit on an address net that repair held), the run still going when recorded; make handoff cannot pass on an unset build folder; see vouvray_fec_14_release_1_2_eco.rst
   * - release-07
     - both
     - make signoff from a clean checkout of 15f1205 (releases 1.0 and 1.1 rebuilt, the release 1.2 ECO applied, the hand-off gathered)
     - +54.7 (sign-off, ECO top); +46.6 (flat)
     - 0
     - +17.7 (sign-off, ECO top); +17.5 (flat, FF)
     - 0
     - 0
     - 6,145.7 slice, 8,227.9 top
     - releases 1.0 and 1.1 byte for byte; SIGNOFF PASS on decoder_slice (27) and vouvray_fec_1_2 (30); 30 of 30 steps; see vouvray_fec_14_release_1_2_eco.rst
