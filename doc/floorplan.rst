Batik-FRB floorplan
===================

The block is a rectangle of five strips between the top's west and east boundary-register columns.
From north to south they hold quarter 0 (R0), quarter 1 (MX), the replay partition, quarter 2 (R0) and quarter 3 (MX).
Each quarter pair faces one channel with its lane, command, clock and scan pins, and each quarter keeps its SRAM row on its outer edge, so the replay strip is bordered by SRAMs on both sides.
The layout flow derives every outline below from the data flow and from the cell area that it measures in the netlist, so the figures follow the netlist.
The figures here are those of the netlists of the current RTL, as recorded in the run record on fenced columns and strong drivers.

.. image:: img/frb_top_placed.png
   :width: 30%

Common rules
------------

* Outlines snap to a grid of 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows, 45 M4 tracks), so every copy of a partition lands on the top's M4 and M5 tracks whatever its orientation.
* The die is the core plus a margin of 0.864 um in x and 1.08 um in y. The pins sit in the margin, clear of the supply straps, which end at the core.
* Macro origins keep to the 48 nm pitch of the SRAM pins on M4, rounded into the core.
* Utilisation counts cells, taps and macros over the core. The floorplan sizes the core for the netlist with every plain flop counted at its scan twin's size, since the swap follows the floorplan.
* No macro is turned by 90 degrees. R0, MX and MY are used.
* Partitions route M1 to M5, and the top routes M2 to M7.

Lane quarter
------------

The quarter's outline comes from its utilisation of 56% and a width of twice its height:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells at scan size
     - 6,061 um2 (30,516 cells, 10,610 flops)
   * - SRAMs
     - 11,236 um2 (8 x 16.72 x 84 um)
   * - core
     - 250.992 x 125.280 um
   * - die
     - 252.720 x 127.440 um
   * - utilisation after placement
     - 56.7%

The core is split into eight lane windows of 31.4 um.
Lane l owns window l, counted from the west, and its SRAM stands at the window's east end against the north edge of the core, in R0, with its pins facing west.
Each lane's pipeline, encoder, SRAM port, corrector and merge therefore sit in the 14.7 um gap west of its own SRAM.
The band south of the SRAM row is 41.3 um tall over the whole width and holds the shared logic (command registers, page grouping and regrouping) and the pin fan-out.
The flow finds each SRAM's lane from the generate index in its instance name, and stops if any lane is missing.

Every pin is on the inner (south) edge on M5, because the SRAMs cover M1 to M4 over 84 of the 125 um.
The row runs west to east in this order:

#. lanes 0 to 3, each as ``lane_in`` then ``lane_out`` of that lane in bit order,
#. the command, mask, clock, reset, scan, correction, page and grouping ports,
#. lanes 4 to 7.

The 2,196 pins are spread evenly, 0.115 um apart, which is one pin in every 2.4 M5 tracks.
MX keeps x, so the mirrored copies keep this order and no column or channel has to reorder bits.

Replay partition
----------------

The header SRAM is 84 um tall and may not turn, so it sets the height at 90.72 um, which leaves 6.72 um of rows beside it.
The width then comes from the utilisation of 62%:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells at scan size
     - 5,640 um2 (35,641 cells, 8,043 flops)
   * - SRAMs
     - 2,117 um2
   * - core
     - 139.536 x 90.720 um
   * - die
     - 141.264 x 92.880 um
   * - utilisation after placement
     - 63.3%

.. image:: img/frb_replay_placed.png
   :width: 60%

The macros stand at the west and east edges, so that none of them splits the logic:

* The header SRAM is placed in R0 against the east edge at the north, with its pins facing west into the logic.
* The ring SRAM (128x64) is placed MY in the north-west corner and the link SRAM (256x32) MY in the south-west corner, with their pins facing east.

The header enters on the west edge on M4, between the ring and link SRAMs, with ``core_clk`` and ``rst_n`` in the middle of the row.
It cannot leave on the east edge, because the header SRAM covers M1 to M4 there over 84 of the 90.7 um and a partition has no horizontal layer above M4.
The output header (``out_valid``, ``out_replay``, ``out_header``) therefore leaves on the north edge, at its east end beside the header SRAM, and the top carries it east over the SRAM on M6.
The other pins follow the quarters they serve:

.. list-table::
   :header-rows: 1

   * - edge
     - ports, west to east
   * - west (M4)
     - ``in_valid``, ``in_header[63:0]``, ``core_clk``, ``rst_n``, ``in_header[127:64]``, ``slot_req``
   * - north (M5)
     - register port, scan, ``xfer_*``, slot command and mask controls, quarter 0 and 1 slices of the mask, correction and page buses, output header
   * - south (M5)
     - quarter 2 and 3 slices of the mask, correction and page buses, ``park_*``, ``release_*``

Top
---

The strips are stacked from the south band up, each centred between the columns:

.. list-table::
   :header-rows: 1

   * - piece
     - height (um)
     - note
   * - south band
     - 4.32
     - wave scheduler registers and pins
   * - quarter 3 (MX)
     - 127.44
     -
   * - channel
     - 10.80
     - inner edges of quarters 2 and 3
   * - quarter 2 (R0)
     - 127.44
     -
   * - channel
     - 4.32
     - SRAM row of quarter 2
   * - replay strip
     - 92.88
     - flanks of 55.7 um on each side
   * - channel
     - 4.32
     - SRAM row of quarter 1
   * - quarter 1 (MX)
     - 127.44
     -
   * - channel
     - 10.80
     - inner edges of quarters 0 and 1
   * - quarter 0 (R0)
     - 127.44
     -
   * - north band
     - 4.32
     - AHB-Lite, interrupt, fabric clock and reset, scan

That gives a core of 266.544 x 641.520 um and a die of 268.272 x 643.680 um.
Every channel is within the 12 um limit.
The columns are sized from their cells: the flow traces the west input ports and the east output ports through at most two buffers or inverters to their registers, and on to the partitions, and these take 1,620 um2 a column at scan size.
At 55% over the core's height a column is 4.752 um wide, and a gap of 2.16 um separates it from the strips.
The same cells are fenced into their column (3,968 registers and 3,968 buffers and inverters in the west, 3,970 and 3,970 in the east), because the placer would otherwise pull a third of them toward the quarter pins that they drive or read, and leave their port wires to cross the die.

West inputs run in the coalescer's order on M4, lane 0 at the north end.
Each quarter's 960 lane bits lie within its own strip, 0.133 um apart, and the header lies within the replay strip with ``core_clk`` and ``core_rst_n`` at its middle.
East outputs follow the same order.
The AHB-Lite ports, the interrupt, the fabric clock and reset and the scan inputs are on the north edge on M5, and the scheduler outputs and scan outputs on the south edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - shape
   * - M1, M2
     - all
     - rails of 0.018 um on every row boundary, 0.54 um pitch
   * - M5
     - all
     - pairs of straps 0.12 um wide, 0.072 um apart, 5.4 um pitch, in the core only
   * - M4 to M5
     - partitions
     - each SRAM's M4 supply rails joined to the M5 straps above it
   * - M8, M9
     - top
     - straps 1.6 um wide, 1.6 um apart, 21.6 um pitch, over the whole die
   * - M5 to M8
     - top
     - via stacks onto the columns' straps and onto the partitions' M5 supply pins

The partitions bring their M5 straps out as supply pins, and the top reaches them through M6 and M7 with stacks under each M8 strap.
The vias above M5 get a cut pitch of 0.114 um, because pdngen's default arrays there break the via spacing rules.
M8 and M9 have no resistance in the platform, so the flow gives them 8.4 and 8.9 ohm a micron for timing.
The static drop has not been analysed yet.

Scan
----

After the floorplan every plain flop is swapped for its scan twin of the same drive and Vt (``DFFHQNx1`` to ``SDFHx1``, ``DFFLQNx1`` to ``SDFLx1``).
D, CLK and QN keep their nets, SE joins ``scan_en`` and SI stays open until the chains are stitched after global placement.
A flop with no twin (``DFFHQx4``, or any flop with an asynchronous reset) stops the flow.

Placement and timing
--------------------

Global placement is timing- and routability-driven, at a density of 0.50 in the quarter, 0.65 in the replay partition and 0.55 at the top.
The wires between levels cross whole partitions, where no repeater can stand, so before repair a strong buffer (``BUFx6f``) is placed at each of their drivers and kept: on every output port of a partition, and after every top cell that drives a partition input.
Repair then fixes slew, capacitance and fan-out, and setup with ideal clocks, using only the Vt families that synthesis chose.
The placed timing is taken at SS with the SDC's 30 ps of setup uncertainty and derates of 5% on cells and wires and 10% on the SRAMs, whose views are typical only.
The top times the partitions by their own SS views, written from the placed partitions with the placement's wire estimate and without derates or the port driver, so paths through them are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells placed
     - cell area (um2)
     - global route
   * - ``frb_quarter``
     - +29.0
     - 0
     - +29.4
     - 34,095
     - 6,417
     - no overflow
   * - ``frb_replay``
     - +34.1
     - 0
     - +44.4
     - 37,846
     - 5,858
     - no overflow
   * - ``frb_top``
     - +72.1
     - 0
     - +40.7
     - 56,886
     - 7,603
     - 42% of the die over capacity

Hold is shown with ideal clocks and is not repaired before the clock tree.

The top does not route yet.
A lane word's wire from its column to the quarter's inner edge is up to about 370 um long, and no single driver keeps that within the 320 ps slew limit on M6, so repair adds some 11,000 repeaters, which can stand only in the channels and columns, and those repeaters and the pin rows of the quarters crowd M6 and M7 near the inner edges.
In a trial, moving each quarter's lane inputs to the west half of the inner edge and its outputs to the east half shortened the longest wire to about 260 um.
That cut the crowded share of the top from 43% to 25%, but crowded 25% of the quarter's own band with the lanes' horizontal wires instead, so the lane order below each window stays as planned until the top's wiring is settled.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed DEF with the flow's own settings and holds it to this note.
``make check-floorplan`` runs it on every level, and ``make check-floorplan-bad`` shows it rejecting ``tests/cases/frb_quarter_bad_floorplan.def``, a quarter with a turned SRAM, lane pins on the wrong edge and layer, and a plain flop.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - utilisation
     - within 2 points below and 6 points above the target of a partition, since repair adds cells
   * - macros
     - None is turned by 90 degrees or overlaps another, and each lies inside the core. The quarter's SRAMs are R0 against the north edge, each inside its lane window, and the replay partition's stand in their planned corners and orientations.
   * - strips
     - in order from north to south with the planned orientations, centred, channels of at most 12 um
   * - keep-outs
     - no cell within the halo of a macro (1.08 um in a partition, 0.54 um at the top)
   * - pins
     - every port on its planned edge, layer and span, in plan order along the edge
   * - routing layers
     - signal pins up to M5 in a partition and M7 at the top, supply pins on M5 in a partition and M9 at the top, no supply shape above them
   * - scan
     - no plain flop left, every scan enable reaching ``scan_en`` through buffers only
