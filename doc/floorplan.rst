Top-level floorplan
===================

The top, ``vouvray_fec``, is an L-shaped block. The section-overhead processor
owns the northeast notch, 40% of the die width by 45% of its height, and the
block keeps no rows, cells, pins or wires there. The upper-left leg holds the
four decoder slices. The lower leg holds the line logic, the twelve buffer
RAMs, the read-out and transmit logic and the register block.

The scripts are ``flow/vouvray_fec/floorplan.tcl``, ``pdn.tcl`` and
``place.tcl``, with their settings in ``flow/vouvray_fec/config.tcl``. Macros
are found by their masters, and slice and RAM sizes and pin sides are read
from their LEF views. The slice's views are the slice flow's own abstract and
timing models (``build/decoder_slice/views``), which the top's build brings up
to date first.

The picture shows run top-place-03 after placement, with the supply grid
over the cells.

.. image:: images/vouvray_fec.png
   :width: 600

Numbers
-------

The sizes below are those of the floorplan script. The utilization, slack and
route figures come from run top-place-03 (see Runs).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 434.16 x 443.88 um
   * - Core margin
     - 2.16 um on every side
   * - Notch (northeast)
     - x 260.496 to 434.16, y 244.08 to 443.88 (173.66 x 199.80 um)
   * - Upper-left leg
     - 260.50 x 199.80 um
   * - Lower leg
     - 434.16 x 244.08 um
   * - Slice outline
     - 117.072 x 87.75 um (slice abstract)
   * - Slice array
     - 246.12 x 187.46 um, x 7.20 to 253.32, y 250.27 to 437.74
   * - Slice channels
     - 11.976 um (vertical), 11.964 um (horizontal)
   * - Buffer RAM block
     - 241.50 x 184.03 um, x 96.33 to 337.83, y 34.56 to 218.59
   * - Pair channel, row channel
     - 14 um, 16 um
   * - West and east strips
     - 94.17 um each
   * - South strip
     - 32.40 um
   * - North strip (RAM block to upper leg)
     - 25.49 um
   * - Parity RAMs
     - two facing pairs, 26.72 x 69.36 um, 24 um east of the RAM block
   * - L-shaped core
     - 155,044 um2
   * - Utilization (plan's definition)
     - 53.8% after the scan swap, 54.0% placed

Derivation
----------

The slice flow gives a slice of 117.072 x 87.75 um, 27% more area than the
106 x 76 um of the plan, and the top's synthesis gives 39,379 cells with
13,728 registers. After the scan swap the top's cells take 7,133 um2 and its
taps 476 um2. With the twelve ``fakeram7_256x256`` and four
``fakeregfile_128x64`` (34,640 um2) and the four slice outlines (41,092 um2)
the used area is 83,341 um2, and 83,733 um2 once placed with its port
buffers, repair buffers and the ``scan_en`` tree.

We fix the height first, from the slice array. Two slices and a 12 um
channel make 187.5 um. With the 2.16 um core margin at the top and rows above
and below the array (4.0 um and 6.2 um as placed), the upper leg is 199.8 um,
which is 45% of 443.88 um. At that height the width follows from the area: the plan
asks for 54% at the start, and 434.16 um gives an L-shaped core of
155,044 um2 and 54.0% placed. The upper leg is then 260.5 um wide, which
leaves 5.0 um west of the 246.1 um array and 7.2 um east of it.

Both sizes sit on the kit's grid. The core height is 1,628 rows of 0.27 um
and the notch's south edge lies on a row boundary. The core width and the
distance from the core's west edge to the notch are whole numbers of
0.054 um sites (7,960 and 4,784), so the rows cut back at the notch end on a
site edge.

Utilization is measured by ``scripts/utilization_top.tcl``: top cells, taps,
RAMs and slice outlines over the core less the notch. The sign-off figure
counts the bounding box and reads lower.

The plan's first estimate was 390 x 405 um. Two earlier placements, with
stand-in slice views of 106.1 x 76.1 um and 108.1 x 78.0 um, gave 59.1% at
390 x 405 um and 54.4% at 410 x 426 um. With the slice abstract the array
alone is 187.5 um high, which no longer fits a 426 um die at 45%.

Slice array
-----------

The array is centred in the upper-left leg. The slice master has its pins and
clock pin at its northeast corner, and each slice is turned so that this
corner meets the array centre: R0 (``u_slice0``, southwest), MY
(``u_slice1``, southeast), MX (``u_slice2``, northwest) and R180
(``u_slice3``, northeast). The script derives the orientations from the
centre of the master's signal pins.

``place_macro`` rounds a slice up to its pin grid. The northeast slice is
placed first and the others are set to the south and west of it, so rounding
can only narrow a channel. The script stops if a channel comes out wider than
12 um. The vertical channel runs south into the lower leg and carries the
lane and correction buses.

Buffer RAMs
-----------

The RAM block is centred on the die, so the middle pair channel lines up with
``core_clk`` at the middle of the south edge, where the clock trunk starts.
RAMs ``2p`` and ``2p+1`` form pair ``p``, as in the read mux. Pairs 0 to 2
make the south row and pairs 3 to 5 the north row, with pairs 2 and 5 at the
east end. The ``fakeram7_256x256`` pins lie on one edge on M4. The west RAM of
each pair is mirrored (MY) so that both face the 14 um pair channel, which
holds the pair's write buffers and read AND-OR. The backs of neighbouring
pairs abut. The 16 um row channel carries one write bus and one read bus per
row.

The parity RAMs (``fakeregfile_128x64``) stand as two facing pairs in the east
strip, at the height of the row channel, where the clock branch to the
parity generator arrives.

Strips and pins
---------------

No region or guide is used, and timing-driven placement decides where each
unit goes. In top-place-03 the receive line (``rx_clk``) fills the northwest
of the lower leg, from the west edge to x = 150 um and up to the slice
array, between the SerDes pins and the slices. The transmit line
(``tx_clk``), whose wide B2 accumulator is fed from the transmit FIFO, sits
around the two east RAM pairs and in the east strip, near the transmit core,
and only its 32 output bits run west to the SerDes pins. The reader, merge,
output FIFO and parity generator take the east strip, and the register block
(``reg_clk``) lies in and around the west pair channel.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
   * - SerDes (``rx_*``, ``tx_*``)
     - west, lower leg
     - M4
   * - Pointer processor (``pp_*``)
     - east, lower leg
     - M4
   * - Register port, resets, scan
     - south
     - M5
   * - ``core_clk``
     - south, at x = 217.08 um
     - M5

Pins keep 10 um from the die corners and from the notch. The top edge and the
west edge of the upper leg take no pins. Each chain's ``scan_in`` and
``scan_out`` stand side by side.

Scan chains
-----------

The top has 48 chains, one clock domain each. Chain ``8s+c`` is chain ``c``
of slice ``s``: ``scan_in[8s+c]`` enters the slice, and the slice's chain
output runs on through a segment of eight ``core_clk`` flops of the top
before it reaches ``scan_out[8s+c]``. The slices' chain outputs lie at the
array centre, about 300 um from the south pins, and the segment carries the
chain there in hops of about 40 um. Each segment flop is the free flop
nearest to its share of the way from the slice pin to the scan output, and
the last one is the flop nearest the pin, so that ``scan_out`` leaves a top
flop beside the pin in both modes.

Chains 32 to 47 hold the rest of the top's flops, in shares of each domain's
count. Every chain ends on one of its domain's southmost flops. The rest of
the domain is cut by x into strips of equal count, and each strip is joined
in columns of about 10 um, north and then south, with an even number of
columns, so that the chain leaves and returns to the south edge. The place
stage moves the scan pins of these chains beneath their last flops, on free
tracks of the south edge.

No chain ends on a synchronizer's first stage. The stitching takes a flop
whose data comes straight from a port or from another domain's flop,
through buffers and inverters alone, for a first stage, and never ends a
chain on one. SDFH has only QN, so every stage inverts the shifted data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Top flops each
   * - 0 to 31
     - ``core_clk`` (slice chain and top segment)
     - 8
   * - 32 to 36
     - ``rx_clk``
     - 831 to 832
   * - 37
     - ``reg_clk``
     - 483
   * - 38 to 43
     - ``core_clk``
     - 896 to 897
   * - 44 to 47
     - ``tx_clk``
     - 863 to 864

The chain numbers of the top's own chains follow the x order of their last
flops, so a new placement may renumber them. The place stage writes the
chains with the distance from each last flop to its pin to
``reports/scan_chains.txt``. ``scan_en`` gets its buffer tree from the
placement repair, with the functional case analysis lifted for that step.

Clock trees
-----------

The ``core_clk`` trunk is built by the clock stage (``flow/vouvray_fec/cts.tcl``)
from large buffers (``BUFx16f``) at most 160 um apart. It starts at a buffer
beside the south mid-edge pin, rises through the middle pair channel to the
row channel, continues to the strip north of the RAM block, turns west to
the vertical slice channel and ends at the array centre, where one buffer
drives the four slice clock pins, each about 7 um away. At the row channel a
branch runs east to the parity generator's gate, and the root of the top's
own tree leaves from the same node. The trunk's nets carry a double-width,
double-spacing rule and are routed on M6 and M7 alone. Other clock nets use
M4 to M7.

The tree builder makes the local trees below the top's root, below the
parity gate and below the port buffers of ``rx_clk``, ``tx_clk`` and
``reg_clk``. Each RAM clock pin loads 25 fF, about fifty register clock
pins, so it gets a buffer of its own beside it, driven by the net that
feeds the nearest leaf buffer. The parity gate, the parity tree and the
top's tree are padded with buffers at their roots to the slices' gates and
registers. The clock stage pads on global routes, and the route stage pads
the two trees again once they are extracted, as an ECO, because global
routes put them 35 to 55 ps late.

Figures of top-route-06 from the project's clock report (``make flat-clocks``,
slow corner, sign-off derates; nominal without them):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Trunk arrival at the eight slice gates
     - 231.3 to 231.4 ps (220.3 nominal)
     - 250 ps
   * - Trunk arrival at the parity gate
     - 215.8 ps (205.6 nominal)
     - 250 ps
   * - Spread of the nine gates
     - 15.6 ps
     - 30 ps
   * - Insertion to any ``core_clk`` register
     - 477.0 ps
     - 595 ps
   * - Skew within a slice
     - 40.4 ps
     - 80 ps
   * - Skew across the block
     - 80.1 ps
     - 100 ps
   * - ``slice_enable`` after the edge at the slice pin, FF
     - 193.1 to 195.0 ps
     - at least 150 ps

Layers and power grid
---------------------

Top signals use M2 to M7, and clock nets M4 to M7. The slices obstruct M1 to
M6, so only M7 crosses them. M8 and M9 carry the supply mesh alone.

* M1 and M2 rails follow the rows.
* M5 straps (0.12 um) at a 5.4 um pitch and M6 straps (0.288 um) at
  10.8 um feed the top's cells. The rails reach M5 only where a strap
  crosses them, so every rail meets a strap of each net within 5.4 um.
* The core grid's straps stop 1.08 um (the RAM grids' halo) short of each
  RAM, so placement keep-outs cover that halo and one row more above and
  below, and no cell stands on a rail that reaches no strap.
* The RAMs' M4 supply rails join M5 straps of their own: every 5.4 um over a
  buffer RAM, and every 2.16 um over a parity register file, which also gets
  M6 and M7 straps at 2.16 um joined to M8. A register file draws 5.5 mW on
  8.36 x 33.6 um.
* M7 straps (0.544 um, 5.4 um pitch) also cross the slices and join their
  M6 supply straps.
* The M8 and M9 mesh (2.0 um straps at a 10 um pitch) brings the supply in
  from above and is the block's supply pin layer.
* Vias from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um and
  0.114 um to keep the via spacing rules above M6.

The notch has placement blockage and routing obstructions on every layer, so
no strap enters it. The row just below the notch is cut back as well,
because its upper rail would lie on the notch's edge.

Placement runs
--------------

Figures at the slow corner with 5% OCV and ideal clocks, with the RAMs'
typical-only views and the slice's timing model, so they are estimates. The
first two runs used stand-in slice views and left the chains unstitched.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-01, 390 x 405 um
     - top-place-02, 410 x 426 um
     - top-place-03, 434.16 x 443.88 um
   * - Slice view
     - stand-in, 106.1 x 76.1 um
     - stand-in, 108.1 x 78.0 um
     - slice abstract, 117.07 x 87.75 um
   * - Utilization (placed)
     - 59.1%
     - 54.4%
     - 54.0%
   * - Worst slack, core_clk (placed)
     - -85.8 ps
     - -90.3 ps
     - -11.3 ps
   * - Total negative slack
     - -1,830 ps
     - -2,072 ps
     - -11.3 ps
   * - Worst hold slack (before hold repair)
     - -12.6 ps
     - -12.0 ps
     - -8.1 ps
   * - Worst slack after a trial global route
     - -34.4 ps
     - -49.1 ps
     - -38.1 ps
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Nets across the RAM block's east edge
     - 174
     - 178
     - 153

In the first two runs every failing endpoint was a slice chain output
(``scan_out[31:0]``) in the functional mode, which has half the period from
the slice's clock to the south pins, about 300 um away. In top-place-03 the
chains run on through top flops, and the worst ``scan_out`` path has
+172.8 ps. The one failing endpoint is the buffer read mux: ``read_select[5]``
of the buffer writer fans out along a RAM row into ``row_data[182]`` of the
read mux in one cycle (-11.3 ps). The next worst paths, at +58 ps, are the
slice chain inputs, which run 300 um from the south pins to the array centre
on half the period.

The trial global route uses 4.9% of the routing resources, 13.2% on M6, with
no overflow on any layer. The per-pair AND-OR keeps the row buses inside the
RAM block: 153 nets cross its east edge, against the 1,536 read nets of a
row that a read mux in the east strip would bring. Of them, 36 leave the
transmit line and 15 the transmit FIFO, since the transmit path runs from
the pointer-processor pins to the SerDes pins across the lower leg.
