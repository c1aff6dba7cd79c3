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
     - 145.152 x 90.720 um (13,168 um2)
   * - die
     - 146.880 x 92.880 um (13,642 um2)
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
     - flanks of about 55 um on each side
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

That gives a core of 272.592 x 641.520 um and a die of 274.320 x 643.680 um.
Every channel is within the 12 um limit.

The columns are sized from their cells.
The flow traces the west input ports and the east output ports through at most two buffers or inverters to their registers and on to the partitions, takes in the AND gates of the east registers' synchronous reset, and adds one drive buffer (``BUFx12f``) for each wire into a partition.
The larger column takes 2,661 um2 at scan size, which at 55% over the core's height is 7.54 um, so a column is 7.776 um wide on the 0.432 um grid, with a gap of 2.16 um to the strips.

West inputs run in the coalescer's order on M4, lane 0 at the north end.
Each quarter's 960 lane bits lie within its own strip, 0.133 um apart, and the header lies within the replay strip with ``core_clk`` and ``core_rst_n`` at its middle.
East outputs follow the same order.
The AHB-Lite ports, the interrupt, the fabric clock and reset and the scan inputs are on the north edge on M5, and the scheduler outputs and scan outputs on the south edge.

Fences
------

Each column is fenced in five stretches, one for each strip, from the middle of the gap below the strip to the middle of the gap above.
The boundary cells of a port and the drive buffers behind them are held in the stretch beside the port's strip, so that every lane wire starts and ends beside its own quarter.
Without the fences the placer pulls a third of these cells toward the quarter pins that they drive or read, and a fence over the whole column height let 30% of the lane registers sit beside the wrong strip.

.. list-table::
   :header-rows: 1

   * - stretch
     - span (um)
     - west registers and buffers
     - east registers and buffers
   * - beside quarter 0
     - 505.44 to 642.60
     - 960 and 960
     - 960 and 1,920
   * - beside quarter 1
     - 370.44 to 505.44
     - 960 and 960
     - 960 and 1,920
   * - beside the replay partition
     - 273.24 to 370.44
     - 128 and 128
     - 130 and 260
   * - beside quarter 2
     - 138.24 to 273.24
     - 960 and 960
     - 960 and 1,920
   * - beside quarter 3
     - 1.08 to 138.24
     - 960 and 960
     - 960 and 1,920

The regrouping link (``u_regroup``) reads the grouping pins of all four quarters and drives the replay partition's transfer pins.
Left to the placer, its cells were split between the pair channels and the middle channel, and its deepest path, from the head of the entry queue (``fifo_head_q``) to the transfer mask (``xfer_mask``), crossed quarter 1 four times.
The link is therefore fenced beside the replay partition, level with its centre, which lies halfway between the two pair channels.
The fence holds the link's registers and every cell whose loads all lie in the link, at 50%, in a square against the replay partition's east edge.
The east flank is nearer the quarters' grouping pins (x = 135 to 153 um) than the west one.
For the current netlist that is 492 registers and 1,113 other cells (299.5 um2 at scan size) in a fence of 24.52 x 24.57 um at (208.76, 309.42) um.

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
The wires between levels cross whole partitions, where no repeater can stand.
A partition drives each output port through a strong buffer that repair keeps (``BUFx16f`` in the quarter, ``BUFx6f`` in the replay partition).
At the top a ``BUFx12f`` is put in before global placement after every top cell that drives a partition pin.
It drives the partition pins alone, so that the driver keeps its other loads nearby, and it joins its driver's fence.
During placement repair keeps off the lane wires, and detailed placement gives every lane wire longer than 170 um one ``BUFx12f`` in the channel or band beside its column end, at the point that halves the wire.
Repair then fixes slew, capacitance and fan-out, and setup with ideal clocks, using only the Vt families that synthesis chose.
The lane wires stay whole after placement too, on ``lane_layers`` (M4 to M7), and are opened only while hold is repaired. Released to the repairs, they took 9,000 buffers at the clock tree stage and 36,000 on the global routes, nearly all for margins that no limit asks for, and those buffers filled the pair channels.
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
   * - ``frb_quarter``
     - +27.4
     - 0
     - +29.5
     - 34,181
     - 6,623
   * - ``frb_replay``
     - +44.3
     - 0
     - +27.8
     - 37,791
     - 5,947
   * - ``frb_top``
     - +98.3
     - 0
     - +35.0
     - 34,614
     - 6,654

Hold is shown with ideal clocks and is not repaired before the clock tree.

Routability of the top
----------------------

The top's global route uses M2 to M7 with the flow's layer adjustments (0.5 on M2, 0.3 on M3 and 0.25 above).
It leaves no gcell edge short of free tracks, but 34,925 edges carry more than their adjusted capacity (50,495 tracks in all), so only detailed routing will tell whether the top closes.
Setup on the global routes is +101.1 ps at SS with ideal clocks.
124 pins are over the 320 ps slew limit on the global routes, nearly all of them lane repeaters and lane pins (worst 542 ps at ``u_quarter2/lane_in[725]``), which the repair on global routes could then buffer. That text describes the placement before the clock trees; the outcome after them is in the run records.

A lane wire is up to about 380 um long by the strip geometry (lane order, R0 and MX copies, pins at the inner edge), beyond what one driver keeps within the slew limit on M6.
About 3,850 lane wires therefore carry one repeater each, which can stand only in the channels and bands.
If the channels and bands cannot take them once the clock tree and hold buffers arrive, the quarter would have to pass the far lanes through itself, or the lanes would have to leave by the outer edge on the far side, and either changes the plan's floorplan and the quarter's ports.

Clock trunk
-----------

The top builds its own trunk for ``core_clk`` at the start of the clock tree stage, and every trunk buffer stands at a place computed from the partitions, channels and fences.
The clock enters at the middle of the west edge and reaches the block centre on M6, and M7 trunks run over quarters 1 and 2 to the centres of the pair channels.
Every trunk cell is an SLVT ``BUFx24``, because buffer delay is most of the trunk's time at SS.
An earlier trunk with a buffer at the replay partition's west edge and a relay halfway along each arm took about 460 ps to its taps, against about 335 ps now.

.. list-table::
   :header-rows: 1

   * - buffer
     - place
     - drives
   * - ``trunk_root``
     - at the ``core_clk`` port
     - both centre buffers, over the replay partition on M6
   * - ``trunk_centre_north``, ``trunk_centre_south``
     - middle channels, straight north and south of the block centre
     - the pair buffer of their half over a quarter on M7, and one flank of the replay strip
   * - ``trunk_pair_north``, ``trunk_pair_south``
     - centre of each pair channel
     - the split and the two arms
   * - ``trunk_split_*``
     - centre of each pair channel
     - the two quarters' taps and the band's tap (the two-way split)
   * - ``trunk_arm_*``
     - where a pair channel meets a column
     - the taps of the column stretches beside the two quarters
   * - ``trunk_strip_west``, ``trunk_strip_east``
     - centre of each flank of the replay strip
     - the replay partition's tap, the flank's tap and the tap of the column stretch beside the replay partition

Each partition has one tap, a buffer just off the partition edge nearest its clock pin.
The top's own registers have a tap for each column stretch, each flank and each band, at its centre, and every register joins the tap nearest to it.
A tap that would get fewer than 16 registers is dropped, since the tree builder may leave so small a clock without a tree.
The tree builder then runs on the nets of the top's taps, on the nets behind their clock gates and on the other clocks' port nets, and leaves the trunk as it stands.
While it runs, the column fences are exclusive, which keeps each column's buffers inside it; otherwise they stood at the column's ends and the column trees had 50 to 100 ps of skew.

The taps are matched at their buffers' inputs, because there the arrival does not depend on the tree that later hangs on each tap.
The placement estimate prices the long trunk nets far from their routes, so the matching runs on a trial global route.
The latest tap without delay sets the aim, and each earlier tap gets delay cells in front of its buffer (SLVT ``BUFx2``, then ``HB1xp67`` to ``HB4xp67``) until it lies within 4 ps of the aim.
The trunk nets up to the taps are routed first and kept within 1.2 times their span, so that the later routes keep the delays that the taps were matched on.

Below its tap, each tree of the top's own registers gets a delay chain: a fixed SLVT ``BUFx4`` in front of the tree and delay cells of the same ladder ahead of it.
The chain brings the mean clock arrival of the tap's registers to the partitions' flops, that is, to the mean over the partitions of their pin's arrival plus their own mean register latency (from each partition's final summary).
The west column stretches are aimed 15 ps early and the east ones 15 ps late, because the west columns capture the lane inputs, whose hold budget is 30 ps, and the east columns launch the lane outputs, whose hold budget is 0.
The constraints are read again after this matching, since port delays count from the register nearest the mean arrival.
The nets between trunk buffers get a rule of twice the width and spacing on M6 and M7, and every trunk cell, and at the top every cell of the trees, is fixed and kept from repair.
These nets reach no register, so at the top the clock layer range of routing must start at M6 (``set_routing_layers -clock M6-M7``) to keep them on M6 and M7.

Tap figures come from ``scripts/report_taps.tcl``, one corner a session (``make report-taps``).
A partition's flops are its tap arrival plus the early and late latencies of its timing view, measured at its clock pin, and the derates are left out, as in the clock target script.

The plan's clock tree section derives the H-tree that is to replace this trunk (``flow/clock_htree.tcl``, chosen by ``clock_distribution`` in the top's settings).
Its taps lie within 16.2 ps at SS on the placement estimate, but its first detailed route left 23 router violations at the west column, where the trees of three column leaves crowd the boundary of quarters 2 and 3, so the trunk stays until that is mended (``runs/top_clock_htree.rst``).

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
   * - fences
     - at the top the ten column stretches and the regrouping link, and at every level each fence's cells inside it
