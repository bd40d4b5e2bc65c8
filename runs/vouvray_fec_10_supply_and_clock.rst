IR drop by the RAMs and skew across the block
=============================================

The whole sign-off run of top-route-09 failed on static IR drop alone::

    FAIL  ir           0 of 2 items passed, 5509 s
          fail drop/VDD: 2.0513 % (at most 1.75), 14.4 mV at _43430_ (378.621, 142.29)
          fail drop/VSS: 2.4176 % (at most 1.75), 16.9 mV at clkbuf_leaf_2_core_clk_top_net (173.61, 33.48)

and its clock report gave 94.6 ps of skew across the block against the
100 ps limit, up from 74.8 ps on top-route-08.

Reading the drop maps
---------------------

We binned ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of that run by
4 um. Both spots were narrow:

- VSS: the drop reached 17 mV only in the rows between y = 32 and 34.6 um,
  under the first RAM row (bottom edge at 34.56 um), along x = 140 to 210 um.
  Rows 2 um further south read 1 mV. The core grid's straps stop 1.08 um
  (the RAM grid's halo) short of each RAM, and nothing kept cells out of
  that halo, so the rails of the last rows below the RAMs reached no M5
  strap and were fed along M1 and M2 from the channels, 30 um and more
  away. The clock buffers there only made it visible.
- VDD: the spot lay in the 10 um channel between the facing register files
  of lanes 2 and 3. The core M5 straps, 10.8 um apart, left one VDD strap in
  that channel, at x = 372.25 um, and the parity logic at x = 378 um drew
  its current along 6 um of M2 rail. The register files' own pins read
  11 to 12 mV.

The channels beside RAM columns (x = 120 to 140 and 200 to 220 um) showed
the same pattern at 8 to 13 mV.

The bump study, calibrated
--------------------------

``scripts/bump_study.tcl`` had read 24% and 61% below sign-off. It took M8
and M9 at 0.01 ohm a square, where sign-off takes M7's 0.401, it left out
the limits' ``macro_mw`` that sign-off adds to each RAM, and it ran on the
placed top without a clock tree. It now sets sign-off's sheet resistances,
adds ``macro_mw``, gives each new cell its cell's mean power from the
sign-off instances table, and runs on the routed top in about 20 s. On
top-route-09 it read 15.2 mV (VDD) and 22.2 mV (VSS) against sign-off's
14.4 and 16.9 mV, at the same two spots. Its five point sources a bump are
smaller than sign-off's 2 um squares, so it reads high.

RAM power in the runs
---------------------

Sign-off's power run (``power/instances.tsv``) gives each
``fakeram7_256x256`` 2.82 mW from its Liberty view (2.69 internal, 0.13
leakage, under 0.01 switching) and each ``fakeregfile_128x64`` 5.52 mW
(5.39, 0.13 and under 0.01). The drop analysis then adds the limits'
``macro_mw`` to each instance (``signoff help layout``), 3.0 and 1.5 mW, so
a buffer RAM carries 5.82 mW and a register file 7.02 mW, against the
specification's 3 and 1.5 mW: 1.9 and 4.7 times as much, 98 mW of RAM
power in all against 42. The grid is designed to the sign-off figure.

Fixes, in one layout (top-route-10)
-----------------------------------

- Placement keep-outs around every RAM and register file, as wide as the
  grid's halo and one row more above and below, with the tap halo to
  match. No cell stands where a rail reaches no strap.
- Core M5 straps every 5.4 um instead of 10.8, so every rail meets a strap
  of each net within 5.4 um, and the channel between the register files
  holds one of each.
- The router's tree builder delayed the parity generator's whole tree by
  up to 77 ps (CTS-0957: "paths into a later tree would miss hold"); its
  eight levels included five single-fanout buffers behind the gate. The
  top's hooks now turn that wait off, and the tree has three levels.
- The routed trees are padded at their latest register against the slices'
  latest, not at their mean. The top's tree spreads over 40 ps against the
  slices' 30, and padding to the mean had left it 11 ps late at its upper
  end, which set the skew across the block.

The study on top-route-10 read 8.3 mV (VDD) and 9.7 mV (VSS). The same
script on the slice (slice-route-07, its sign-off instance powers) read
3.29 and 3.09 mV when the slice is fed only where the top's M7 straps
cross its M6 straps (u_slice0), against 3.15 and 2.95 mV when fed along
those straps, as sign-off feeds it over its pins. The slice's own drop
thus grows by about 4.5% under the top, from sign-off's 0.33% to about
0.35%.

Results
-------

Sign-off on top-route-10 (``--only ir,drc,lvs,routing,placement,grid,
macros,antenna``, before the slice's own run stood in that build)::

    PASS  placement    4 of 4 items passed, 232 s
    PASS  grid         7 of 7 items passed, 622 s
    PASS  lvs          7 of 7 items passed, 857 s
    PASS  macros       15 of 15 items passed, 1261 s
    FAIL  ir           2 of 3 items passed, 2615 s
          fail pending/*: nothing fails under the pending row vouvray_fec:ir: remove the row
    PASS  routing      6 of 6 items passed, 2998 s
    PASS  drc          3 of 3 items passed, 3346 s

The drop was 9.68 mV (1.38%) on VDD and 9.78 mV (1.40%) on VSS, both at the
parity generator's clock buffers beside the register files. That run had no
slice run to take the slices' power from, so it drew 115 mW, not 149. The
study gave the same worst spots with and without the slices' 34 mW (within
0.01 mV). The pending row was removed. A clean checkout rebuilt at
eight threads gives the same top DEF and GDS, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-09
     - top-route-10
   * - IR drop, VDD (sign-off)
     - 2.05% (14.4 mV)
     - 1.38% (9.68 mV)
   * - IR drop, VSS (sign-off)
     - 2.42% (16.9 mV)
     - 1.40% (9.78 mV)
   * - Setup, flat, SS
     - +56.5 ps
     - +46.8 ps
   * - Hold, flat, FF
     - +16.3 ps
     - +17.5 ps
   * - Skew across the block (clock report)
     - 94.6 ps
     - 73.0 ps
   * - Insertion, latest ``core_clk`` register
     - 496.0 ps
     - 463.7 ps
   * - Trunk arrival at the nine gates
     - 214.9 to 236.3 ps
     - 217.2 to 238.9 ps
   * - Parity tree latency behind its gate (tree builder)
     - 247.0 to 249.2 ps, 8 levels
     - 106.2 to 110.1 ps
   * - Router DRC, antennas
     - 0, 0
     - 0, 0

The pair that sets the skew across the block moved from a parity register
against a slice's Forney register to a slice's correction bank against the
transmit FIFO. Setup lost 9.7 ps at SS, on a path into the output FIFO's
read pointer, and stays above 45 ps.
