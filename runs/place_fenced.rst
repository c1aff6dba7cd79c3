Fenced columns and strong drivers
=================================

The first placement left the top unroutable: 37,652 tracks of global-route overflow near the quarters' inner edges.
This run record follows the cause and the changes, on netlists synthesized from the current RTL (30,516 cells in the quarter, 35,641 in the replay partition and 22,779 at the top).

Cause
-----

Two things put cells where the wires had no room:

* The placer pulled a third of the boundary registers and their inverters out of the 4.3 um columns toward the quarter pins that they drive or read (1,397 of 3,968 in the west, 1,743 of 3,970 in the east), leaving long wires from the edge pins across the die.
* A lane word's wire from its column to the quarter's inner edge is up to about 370 um long, over a quarter where no repeater can stand. At 11.9 ohm and 0.176 fF a micron on M6 even a ``BUFx12f`` gives about 350 ps of slew at its far end, over the 320 ps limit, so repair put its repeaters into the pair channels, which also hold 4,392 quarter pins each.

Changes
-------

* The boundary registers, with the buffers and inverters between them and the ports and the partitions, are fenced into their columns from the pins stage on; the scan swap keeps them in their fence. The columns are sized from the same cells, which makes them 4.752 um wide.
* A ``BUFx6f`` is placed at every driver of a wire between levels and kept from repair: on every output port of a partition, and after every top cell that drives a partition input.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, pin plan
     - setup WNS (ps)
     - cells
     - repeaters added at the top
     - global route
   * - quarter, lanes below their windows
     - +29.0
     - 34,095
     -
     - no overflow
   * - replay partition
     - +34.1
     - 37,846
     -
     - no overflow
   * - top, first placement
     - +44.0
     - 46,226
     - 10,896
     - 36% of the die over 115% of capacity
   * - top, fenced, timing-driven, drivers free to shrink
     - +98.8
     - 54,632
     - 11,429
     - 43% of the die over, 32,347 gcell edges short
   * - top, fenced, timing-driven, drivers kept
     - +72.1
     - 56,886
     - 11,397
     - 42% of the die over, 16,407 gcell edges short
   * - top, fenced, not timing-driven (first top netlist)
     - -198.6
     - 44,913
     - 16,805
     - not routed
   * - quarter, inputs west and outputs east
     - +41.0
     - 36,541
     -
     - 25% of the die over, 3,927 gcell edges short
   * - top over those quarters, timing-driven
     - +88.7
     - 38,065
     - 7,840
     - 25% of the die over, 24,571 gcell edges short
   * - top over those quarters, not timing-driven
     - -324.1
     - 38,528
     - 12,608
     - 22% of the die over, 13,435 gcell edges short

The fence holds every boundary register in its column, and the placed timing of every level meets.
The first trials let repair shrink the top's new driver buffers, because their names were looked up wrongly; once they were kept, the gcell edges short of tracks halved, though the crowded area stayed.
Blocking the pair channels for cells, so that repeaters would land in the columns, made the top worse (56% of the die over), and a length limit on repair only added repeaters (13,901 against 10,896).

Moving each quarter's lane inputs to the west half of its inner edge and its outputs to the east half shortens the longest wire to about 260 um, within one driver's reach, and cut the crowded share of the top from 43% to 25% in the trials with drivers free to shrink.
It moves the same traffic into the quarter, whose 41 um band then carries every lane's wires sideways and crowds in turn.
We keep the planned order, each lane below its own window, in the flow, since the quarter routes with it.

Not checked, or failed
----------------------

* The top does not route. Its wires between levels need another plan before routing: wider wires for the longest lanes, pins on a second layer of the inner edge, or the lane split with a taller band in the quarter.
* Global routing was run outside the flow, on each placed database, with the layers of its level.
* The early sign-off run passed lock, placement, sdc, constrained and exceptions on both placed partitions (SIGNOFF PARTIAL). It was not run on this top, because the top's configuration reads the partitions' views from the main build folder, which still held the first netlists' views.
