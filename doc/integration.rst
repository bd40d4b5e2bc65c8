Vouvray-FEC integration notes
=============================

``vouvray_fec`` is a hard block of 434.16 x 443.88 um, L-shaped, with one
supply pair (VDD and VSS, 0.7 V nominal, 0.63 V at the slow corner). It holds
four hardened ``decoder_slice`` instances and sixteen RAMs. The chip feeds it
from bumps over the block onto its M8 and M9 supply mesh, and reaches its
signal pins on the west, south and east edges of the lower leg. These notes
give what chip integration needs. Port timing is specified in Vouvray-FEC
interface, section Top-level ports, and the floorplan in Top-level
floorplan. Figures of the top come from run release-01 (the layout
top-route-10, release 1.0) and those of the slice from slice-route-07,
which release-01 rebuilt byte for byte (Runs), unless a section says
otherwise. Release 1.1 changes the top by an ECO, and release 1.2 by a
second ECO on release 1.1's top. Release 1.1 leaves these figures within
0.6 ps and 0.01 mW (section Release 1.1); release 1.2's are in section
Release 1.2.

Outline and notch
-----------------

The northeast notch, x 260.496 to 434.16 and y 244.08 to 443.88 (173.66 x
199.80 um), belongs to the section-overhead processor. The block has no
cells, rows, pins or wires there, on any layer. Its supply mesh stops short
of the notch: the M9 straps under it end at y = 243.08 and the M8 straps
beside it at x = 256.94. The block's DEF gives the bounding box as its die
and marks the notch with a placement blockage and routing blockages on M1 to
M9, which the block's own tools obey. A chip tool that places the section-overhead
processor there needs the coordinates above.

The top's LEF obstructs M1 to M9 over both legs and leaves the notch open,
so chip wires can cross the block only in the notch. It has no overlap
layer, so a placer that reads the size alone must be given the notch's
coordinates. The block's rows start 2.16 um inside the outline, and no pin
stands within 10 um of a die corner or of the notch. Each slice's LEF
obstructs M1 to M6 over its whole outline, which is why only M7 carries the
top's signals over the slice array.

Supply and bumps
----------------

The top's grid, from the bottom up:

- M1 and M2 rails on every row;
- M5 straps at a pitch of 5.4 um and M6 straps at 10.8 um over the top's
  cells;
- M7 straps (0.544 um) at 5.4 um over the whole block, the slices included,
  which join each slice's own M6 supply straps;
- over each buffer RAM, M5 straps at 5.4 um joined to M6; over each parity
  register file, M5, M6 and M7 straps at 2.16 um joined to the mesh;
- the mesh, M8 across and M9 up, 2.0 um straps with one VDD and one VSS strap
  every 10 um. The M9 VDD straps stand at x = 10.76 + 10k and the VSS straps
  at x = 7.16 + 10k (centres); M8 repeats these offsets in y.

The core grid's straps stop 1.08 um short of each RAM, so no cell stands in
that halo or in the row beyond it above and below a RAM (placement
keep-outs). A rail there reaches no strap.

Every M9 strap is a VDD or VSS pin. The block is fed at bumps, never over
all of its straps. We ask for a square bump array of 40 um pitch with VDD
and VSS in a checkerboard:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value (x from west, y from south, um)
   * - Bump columns
     - x = 48.76 + 40i, i = 0 to 9
   * - Bump rows
     - y = 21.94 + 40j, j = 0 to 10
   * - Rail
     - VDD where i + j is even, VSS where it is odd
   * - Left out
     - every bump whose pad reaches into the notch (i = 6 to 9 with j = 6 to
       10), 20 in all
   * - Bumps
     - 90, 45 on each rail
   * - Pad
     - 16 um, landing on the M9 strap of its own rail: VDD 2.0 um east of the
       column, VSS 1.6 um west of it

Each column stands between a VSS and a VDD strap. The array may move by a
multiple of 10 um in x and by any amount in y and still land, but the drop
figures below hold for these positions. Sign-off sees each bump as five points along its
strap, 4 um apart, under the pad (``[power]`` sources of the top's sign-off
configuration).

The top's share of the static drop is 1.75% of each rail (12.25 mV at 0.7 V),
and each slice holds 0.75% from its own pins (Vouvray-FEC specification,
section Power). The bump pitch was chosen with an early power estimate of
84 mW and a drop study of the placed top (run top-bumps-01), in which 40 um
gave 1.36% and 60 um already 2.04%.

Sign-off's power run on the finished top, on the testbench's workload at
the typical corner, gives each RAM instance its Liberty view's power plus
the limits' ``macro_mw``, which sign-off adds to each instance:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Liberty (internal, switching, leakage)
     - ``macro_mw``
     - Sign-off figure
     - Specification
   * - ``fakeram7_256x256`` (12)
     - 2.82 mW (2.69, 0.004, 0.13)
     - 3.0 mW
     - 5.82 mW
     - 3 mW
   * - ``fakeregfile_128x64`` (4)
     - 5.52 mW (5.39, 0.004, 0.13)
     - 1.5 mW
     - 7.02 mW
     - 1.5 mW

The Liberty views are placeholders, so the sign-off figure overstates the
specification's RAM power by 1.9 times for a buffer RAM and 4.7 times for a
register file: 98 mW of RAM power in the run against 42 mW. The grid is
designed to the sign-off figure. Each slice adds its own run's 8.47 mW, and
the whole block draws about 149 mW.

Drop by run, fed at the bumps above (sign-off, ``ir``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - VDD
     - VSS
   * - top-route-08
     - 5.48%
     - 5.28%
   * - top-route-09 (RAM macro grids, denser M7 and mesh)
     - 2.05% (14.4 mV)
     - 2.42% (16.9 mV)
   * - top-route-10 (M5 at 5.4 um, keep-outs by the RAMs)
     - 1.38% (9.68 mV)
     - 1.40% (9.78 mV)

On top-route-10 the worst spots on both rails are at the parity
generator's clock buffers beside the register files in the east strip. The
drop inside a slice is 0.33% (2.34 mV, slice-route-07), fed over all of its
M6 straps. At the top the slice is fed only where the top's M7 straps cross
those straps, every 5.4 um. A study of the slice fed at those crossings
reads 4% to 5% above one fed along its whole straps, so its own drop is
about 0.35%. Even on top of the top's worst drop anywhere the sum is
1.75%, within the 2.5% of each rail. The bump study that chose the grid is
described in ``runs/vouvray_fec_10_supply_and_clock.rst``. The RAM figures
remain estimates, because the RAMs' views are placeholders. Any change to
the mesh (pitch, offsets or the notch's edge) moves the straps, and the
source points must then be written again.

Clocks
------

Every clock enters on a pin of its own. The pins below are those of the
finished top's LEF, and only ``core_clk`` is fixed by the floorplan. The
LEF marks every pin, clock pins included, as ``USE SIGNAL``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 16 20 16

   * - Clock
     - Pin
     - Period (func, shift)
     - Uncertainty (setup, hold)
     - Mean arrival at the port registers, SS / TT / FF (ps)
     - Port budgets count from
   * - ``core_clk``
     - south, x = 217.07, M5
     - 1.000 ns, 10 ns
     - 30 ps, 10 ps
     - 427.4 / 321.3 / 260.7
     - the mean arrival
   * - ``rx_clk``
     - west, y = 127.12, M4
     - 3.215 ns, 10 ns
     - 100 ps, 10 ps
     - 192.0 / 146.3 / 120.6
     - the pin
   * - ``tx_clk``
     - west, y = 125.48, M4
     - 3.215 ns, 10 ns
     - 100 ps, 10 ps
     - 255.3 / 197.6 / 164.2
     - the pin
   * - ``reg_clk``
     - south, x = 141.42, M5
     - 10 ns, 10 ns
     - 300 ps, 10 ps
     - 147.4 / 111.8 / 91.8
     - the mean arrival

The four clocks are asynchronous to each other. The arrivals are those of
sign-off's clock check in release-01. The port registers lie at most
12.9 ps from the mean (sign-off's ``port_skew_ns``). Because the pointer-processor and
register budgets count from the mean arrival, the chip must balance its
``core_clk`` and ``reg_clk`` trees to the pointer processor and the register
host against these arrivals, not against the pins. The SerDes sends
``rx_clk`` with its data and takes ``tx_clk`` from the block, so those
budgets hold at the pins and need no balancing.

Clock entry and trunk
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge. Its trunk starts at a
buffer beside the pin, rises through the middle pair channel of the RAM
block to the row channel, continues to the strip north of the RAM block,
turns west to the vertical slice channel and ends at the centre of the slice
array, where one buffer drives the four slice clock pins. A branch leaves
the row channel east to the parity generator's gate, and the root of the
top's own tree leaves from the same node. The trunk is built from
``BUFx16f`` buffers at most 160 um apart and routed on M6 and M7 alone,
with double width and spacing. The other clocks enter through a port buffer
each and have local trees only. The project's clock report
(``clock_report.txt`` in the hand-off) gives, at the slow corner with
sign-off's derates:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - release-01
     - Limit
   * - Trunk arrival at the eight slice gates
     - 238.9 ps (227.5 nominal)
     - 250 ps
   * - Trunk arrival at the parity gate
     - 217.2 ps (206.8 nominal)
     - 250 ps
   * - Spread of the nine gates
     - 21.7 ps
     - 30 ps
   * - Insertion to any ``core_clk`` register, latest and earliest
     - 463.7 ps, 377.3 ps
     - 595 ps
   * - Skew within a slice
     - 40.4 ps
     - 80 ps
   * - Skew in the parity generator's region, among the top's own leaves
     - 19.7 ps, 49.1 ps
     - 100 ps
   * - Skew across the block
     - 73.0 ps (64.1 ps at FF)
     - 100 ps
   * - Insertion and skew of ``rx_clk``
     - 214.3 ps, 27.8 ps
     -
   * - Insertion and skew of ``tx_clk``
     - 269.5 ps, 30.1 ps
     -
   * - Insertion and skew of ``reg_clk``
     - 158.5 ps, 17.3 ps
     -

Slice gate enable
~~~~~~~~~~~~~~~~~

Each slice's bank gate takes ``slice_enable`` from its pin with no logic on
the way. The slice is timed with ``slice_enable`` arriving from 150 ps to
750 ps after the ``core_clk`` edge at the slice's own clock pin, in the
functional mode. The minimum stands in for the slice model's hold check at
the gate and must hold at both corners. The maximum is the slice model's
setup budget. In the top the enable is launched by a register of the top's
own tree, whose clock arrives later than the slice pins', so the enable is
late enough with margin, and the margin is smallest at the fast corner.

Flat timing of release-01 (``make flat-slice-enable``, routed netlists and
extracted parasitics of both levels, sign-off derates, less the common-path
derate pessimism) gives, in ps after the edge at the slice's clock pin:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slice
     - Slow, earliest enable
     - Fast, earliest enable
     - Setup slack at the gate, slow
   * - ``u_slice0``
     - 373.6
     - 196.0
     - 449.1
   * - ``u_slice1``
     - 361.7
     - 190.6
     - 454.6
   * - ``u_slice2``
     - 377.3
     - 197.6
     - 445.6
   * - ``u_slice3``
     - 364.7
     - 191.8
     - 459.4

The flat run does not report the latest enable arrival against the 750 ps
figure. It checks the same bound as setup at the bank gate, which leaves
445.6 ps at the slow corner and 698.1 ps at the fast one.

Signal pins
-----------

Every signal pin is a shape 0.024 um wide and 0.084 um deep at the die
edge, on M4 on the west and east edges and on M5 on the south edge. The top
has 324 signal pins. The north edge, the west edge of the upper leg and the
notch's edges take none. Positions are in um from the southwest corner
(release-01).

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 30

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - M4
     - ``tx_data[31:0]``
     - y = 121.9 to 126.9
   * - west
     - M4
     - ``tx_clk``
     - y = 125.48
   * - west
     - M4
     - ``rx_frame``, ``rx_clk``, ``rx_data[31:0]``
     - y = 127.0 to 133.0
   * - east
     - M4
     - ``pp_rx_data[31:0]``, ``pp_rx_frame``, ``pp_rx_valid``,
       ``pp_rx_ready``
     - y = 17.5 to 24.4
   * - east
     - M4
     - ``pp_tx_data[31:0]``, ``pp_tx_frame``, ``pp_tx_valid``,
       ``pp_tx_ready``
     - y = 90.3 to 128.7
   * - south
     - M5
     - ``rx_reset_n``
     - x = 96.68
   * - south
     - M5
     - ``scan_in[47:0]`` and ``scan_out[47:0]``, each pair side by side
     - x = 117.0 to 301.0
   * - south
     - M5
     - ``reg_clk``, ``reg_reset_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[15:2]``, ``reg_wdata[7:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``reg_irq``
     - x = 133.3 to 142.0
   * - south
     - M5
     - ``core_reset_n``
     - x = 142.09
   * - south
     - M5
     - ``scan_en``
     - x = 175.50
   * - south
     - M5
     - ``core_clk``
     - x = 217.07
   * - south
     - M5
     - ``tx_reset_n``
     - x = 313.74
   * - south
     - M5
     - unread inputs ``reg_addr[1:0]``, ``reg_wdata[15:10]``
     - x = 10.1 to 10.8
   * - south
     - M5
     - unread inputs ``reg_wdata[31:16]``, ``reg_wdata[9:8]``
     - x = 419.5 to 424.0

The placement sets the positions of every pin but ``core_clk``, so a new
run may move them along their edge. The block reads nothing from the
unread register inputs, which the placement put at the ends of the south
edge.

Decoder slice pins
~~~~~~~~~~~~~~~~~~

The slice (117.072 x 87.75 um) has its pins at its northeast corner, with the
supply on M6. The top turns each slice so that this corner faces the centre
of the array (``u_slice0`` R0, ``u_slice1`` MY, ``u_slice2`` MX,
``u_slice3`` R180). Positions are in the slice's own frame (slice-route-07).

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 30

   * - Edge
     - Layer
     - Pins
     - Position
   * - east
     - M4
     - ``status_*`` (``status_valid`` lowest)
     - y = 68.65 to 75.95
   * - east
     - M4
     - ``lane_*``
     - y = 76.33 to 81.32
   * - east
     - M4
     - ``correction_mask[7:0]``
     - y = 81.71 to 84.40
   * - east
     - M4
     - ``readout_step``, ``readout_start``, ``readout_bank``, ``reset_n``,
       ``slice_enable``, ``core_clk``
     - y = 84.78 to 86.70
   * - north
     - M5
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``
     - x = 109.88 to 116.03
   * - over the slice
     - M6
     - ``VDD`` and ``VSS``, 24 straps each
     - across the outline

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use in the block
   * - M1
     - cell pins and supply rails
   * - M2 to M6
     - top signals and clocks, M5 and M6 supply straps; inside each slice,
       all of its own signals and supply
   * - M7
     - top signals and clocks (the only signal layer over the slices), M7
       supply straps
   * - M8, M9
     - the supply mesh alone

Chip routing can cross the block only above M9, and anywhere in the notch.

Scan
----

The block has 48 scan chains, all on the south edge: ``scan_en``,
``scan_in[47:0]`` and ``scan_out[47:0]``. Each chain holds flops of one
clock domain. Chain 8s + c is chain c of slice s, followed by a segment of
eight ``core_clk`` flops of the top that carries it from the array centre to
its pin. Chains 32 to 47 hold the top's other flops. The lengths below are
those of the routed netlists, traced by the project's shift simulation
(``tests/scan_shift``), which shifted every chain of release-01, with the
slice-route-07 netlist in each slice, without a fault.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - Chains
     - Domain
     - Length (flops)
     - End to end
   * - 8s + c, c = 0 to 6
     - ``core_clk``
     - 1,123 (1,115 in the slice, 8 in the top)
     - inverted
   * - 8s + 7
     - ``core_clk``
     - 1,121 (1,113 in the slice, 8 in the top)
     - inverted
   * - 32, 34
     - ``rx_clk``
     - 831
     - inverted
   * - 33, 35, 36
     - ``rx_clk``
     - 832
     - true
   * - 37
     - ``reg_clk``
     - 485 (483 in release 1.0)
     - inverted
   * - 38 to 42
     - ``core_clk``
     - 896
     - true
   * - 43
     - ``core_clk``
     - 897
     - inverted
   * - 44, 46
     - ``tx_clk``
     - 863
     - inverted
   * - 45, 47
     - ``tx_clk``
     - 864
     - true

The block holds 49,402 scan flops, 13,730 of them in the top and 8,918 in
each slice (release 1.0: 49,400 and 13,728). The longest chain takes 1,123 shifts, 11.23 us at 100 MHz. Every
scan flop has only an inverted output, so each stage inverts and a chain of
odd length returns the complement of what was shifted in.

In shift mode ``scan_en`` is 1, every clock runs at 100 MHz, and
``scan_en`` also opens every clock gate through its test enable. It must be
held at 0 in functional mode. The resets are synchronous and act through
the flops' data inputs, so a reset pin does not disturb the shift. No chain
ends on a synchronizer's first stage. The top's chain numbers follow the x
order of their last flops, so a new placement may renumber chains 32 to 47,
and the order of the flops in each chain is read from the hand-off netlist.
Only the shift has been checked. No test patterns have been generated, and
capture has not been simulated.

Power
-----

Sign-off measures power in the functional mode alone, at the typical
corner, with the activity of the testbench's workload run (``test=workload``,
405.1 us with receive FEC on, planted errors in most codewords, and transmit
traffic with transmit FEC on). The activity comes from a run without cell
delays, so glitch power is left out. No power has been measured in shift
mode.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - mW
     - Source
   * - ``decoder_slice``, each
     - 8.47
     - slice-route-07 sign-off: clock 2.41, registers 5.83, logic 0.23
   * - Top cells
     - 17.5
     - release-01 sign-off: clock 4.81, registers 10.81, logic 1.87
   * - Twelve ``fakeram7_256x256``
     - 33.9
     - their Liberty view, 2.82 mW each, estimate
   * - Four ``fakeregfile_128x64``
     - 22.1
     - their Liberty view, 5.52 mW each, estimate
   * - Block, the four slices included
     - 107.4
     - sum of the rows above
   * - Block as sign-off reports it
     - 149.3
     - release-01 sign-off, 60.5 uJ over the workload

The sign-off figure is 42.0 mW above the sum of its parts. Sign-off adds
the per-macro power of the top's limits (3 mW for each
``fakeram7_256x256``, 1.5 mW for each ``fakeregfile_128x64``) to each RAM
instance on top of its Liberty view, so each RAM counts at both figures
(Supply and bumps). A chip power budget should take one figure per RAM.
Both rest on placeholder views and remain estimates.

Views and what they rest on
---------------------------

Both levels sign off: release-01 gave SIGNOFF PASS on the slice and on the
top from one clean ``make signoff``, with every project check passing, and
release-02 gave SIGNOFF PASS on the slice and on release 1.1's top.

- The RAMs (``fakeram7_256x256``, ``fakeregfile_128x64``) are the kit's
  placeholders. They have a LEF, one typical Liberty view and no layout. The
  slow and fast views of the top take the RAMs' arcs from that typical view,
  so RAM timing at those corners, and RAM power, are estimates.
- The top's Liberty views model it as one cell with the slices' own models
  inside, in the functional mode.
- The project's SDC files source the sign-off command's SDC procedures for
  the budgets that count from the mean clock arrival. The standalone SDCs
  of the hand-off carry the delays that those procedures resolve to, per
  corner (Hand-off files).
- The top's GDS is merged by KLayout from the finished DEF, the kit's cell
  layouts and the slice's own GDS. The kit has no layout for the RAMs, so
  the GDS holds an empty cell of each RAM's name at each placement, and the
  top's wires end at the RAMs' pin positions. The chip's stream-out must
  supply those layouts. Sign-off treats the RAMs as black boxes, judged by
  their LEF. The merge stops when any other placed master has no drawn
  cell, when a given file is missing, when a block's GDS draws one of the
  DEF's vias differently, or when the merged layout holds fewer via cuts on
  V1 to V8 than the DEF.

Hand-off files
--------------

``make handoff`` gathers every view of both levels from the finished
layouts in ``build/handoff/LEVEL/`` and writes ``build/handoff/manifest.txt``,
which gives the release and the commit, the checksum of each layout's
stamp (whose chain of stage stamps covers every input of the layout), and
each file's size, SHA-256, whether release 1.0 had the same file, and its
origin. ``make signoff`` ends with it.

Release 1.2 hands off the slice as release 1.0 did and the top from its
ECO (``build/vouvray_fec_1_2/``): its database, DEF, netlist, SPEF and GDS
come from the ECO stage, and its LEF, Liberty views, standalone SDCs and
clock reports are written from the ECO's database. Release 1.0's manifest
is kept as ``runs/release_1_0_manifest.txt`` and release 1.1's checksums
as ``runs/release_1_1_manifest.txt``, and ``make signoff`` checks that the
rebuilt release 1.0 and 1.1 layouts still equal them. The top's pins and
outline do not change between the releases, and its abstract changes only
in implant shapes (Release 1.1, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - File
     - Contents
     - Made by
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed and filled database, and its DEF
     - finish stage
   * - ``LEVEL.v``
     - final netlist
     - finish stage
   * - ``LEVEL.spef``
     - extracted parasitics; the finish stage extracts once with one rules
       file, which serves every corner
     - finish stage
   * - ``LEVEL.gds``
     - the slice's layout; the top's, merged with the slice's, with the RAMs
       as empty cells
     - ``make LEVEL-gds``
   * - ``LEVEL.lef``
     - abstract; the top's leaves the notch open
     - ``make LEVEL-views``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of each corner, each written in a session of its own,
       functional mode
     - ``make LEVEL-views``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the project's constraints of each mode. They source the SDC
       procedures of the sign-off command, which a chip flow does not have.
     - source
   * - ``LEVEL.MODE.CORNER.sdc`` (func or shift, slow or fast)
     - constraints that stand alone: written by the timer from the routed
       design with propagated clocks, every port delay against a clock's
       arrival resolved to a number at that corner, read back in a fresh
       session without the sign-off procedures. They are more pessimistic
       than the project's constraints by the reconvergence credit that a
       plain number cannot carry, at most 46 ps at the top on top-route-09
       (the check compares every port's slack in each run).
     - ``make LEVEL-handoff-sdc``
   * - ``vouvray_fec/clock_report_slow.txt``
     - arrival at the nine regional gates, minimum and maximum insertion,
       skew in each slice, in the parity generator's region, among the top's
       own leaves and across the block, SS with OCV, limits judged
     - ``make flat-clocks``
   * - ``vouvray_fec/clock_report_fast.txt``
     - the same rows at FF, figures only
     - ``make flat-clocks``

A chip flow should take the standalone SDCs. The project's SDCs are handed
off as the source of the constraints.

Release 1.1
-----------

Release 1.1 adds the ``FRAME_REGAINED`` interrupt (``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 7) and reads ``ID`` as 0x5646_0101 (Vouvray-FEC
interface, sections Revisions and Interrupts). It was made as an ECO on
release 1.0's routed top, so for chip integration:

- Ports, pin shapes and order, outline, notch, keep-outs, supply grid and
  bumps are those of release 1.0. The LEF abstract keeps the same 326 pins
  and routing-layer blockages; only its threshold-voltage implant shapes
  over the new cells differ.
- Every cell of release 1.0 stays where it was. The ECO added 113 cells
  (two scan flops and 111 gates) beside the register block's flops, within
  x = 106 to 145 um and y = 1 to 141 um, and removed 24 gates.
- The two new flops sit on the ``reg_clk`` leaves of their neighbours
  (bits 6) and take their place in scan chain 37, which grows from 483 to
  485 flops and still inverts.
- The slice is unchanged, byte for byte.
- The top's timing, clocks, power and drop are those of release 1.0
  within 0.6 ps and 0.01 mW: setup +55.5 ps and hold +17.7 ps at sign-off,
  flat +46.8 ps (SS) and +17.5 ps (FF), IR drop 1.38% and 1.40%, and
  ``reg_clk`` with two more sinks, 158.7 ps insertion at SS (run record
  "Release 1.1: the FRAME_REGAINED ECO on the released top", section Before
  and after, run release-02).
- Its hand-off manifest names release 1.1 and marks each file as the same
  as, or changed from, release 1.0's.

Release 1.2
-----------

Release 1.2 computes the transmit parity of triplet position 0 over A1
and A2 as they are sent, keeps the receive word count through a stopped
``rx_clk`` so that the later triplets of the frame are corrected and
counted, and reads ``ID`` as 0x5646_0102 (Vouvray-FEC interface, sections
Transmit stream, Receive stream and Revisions). A far end running release
1.0 or 1.1 finds position 0's codewords from a release 1.2 transmitter
clean; a release 1.2 receiver facing a release 1.0 or 1.1 transmitter
sees two symbol errors in every position-0 codeword unless that
transmitter's pointer processor sends 0xF6 and 0x28 at A1 and A2. It was
made as an ECO on release 1.1's routed top, so for chip integration:

- Ports, pin shapes and order, outline, notch, keep-outs, supply grid and
  bumps are those of releases 1.0 and 1.1.
- Every cell of release 1.1 stays where it was. The ECO adds 193 cells
  and removes 75 gates, in two places: the transmit core's
  ``position_data`` cone (x = 371 to 399 um, y = 89 to 131 um), and the
  register block's ``reg_rdata`` cone with the receive word position's
  cone (x = 122 to 140 um, y = 5 to 239 um). No flop is added, so the
  clock trees and scan chains are those of release 1.1.
- The slice is unchanged, byte for byte.
- Timing, clocks, power and drop are those of release 1.1 within 0.8 ps
  and 0.01 mW: setup +54.7 ps and hold +17.7 ps at sign-off, flat +46.6 ps
  (SS) and +17.5 ps (FF), IR drop 1.38% and 1.40%, 149.3 mW, the clock
  report unchanged but for 0.1 ps (463.7 ps insertion, 72.9 ps skew across
  the block), 54.5% utilization (run record "Release 1.2: A1/A2 parity and
  the receive count across a stopped rx_clk", section Whole run, run
  release-07).
- Its hand-off manifest names release 1.2 and marks each file as the same
  as, or changed from, release 1.0's.
