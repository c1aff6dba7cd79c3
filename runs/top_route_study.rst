Top routing study
=================

The fenced top placed and met setup at SS, but its global route left 16,407 gcell edges short of tracks, with 41.8% of the die above what detailed routing can fill.
We measured where the wires go and why, and tried fixes at global route only.
Every figure below comes from the router's global route on a placed top (M2 to M7, 0.57 um gcells), with the partitions' abstracts, and no run went on to detailed routing.

Supply and demand
-----------------

Over a quarter strip the top has only M6 across and M7 up and down.

.. list-table::
   :header-rows: 1

   * - cut
     - tracks
     - wires that must cross
   * - vertical cut over one quarter (M6, 127.44 um)
     - 1,991
     - 960 lane wires, wherever the cut stands, because inputs whose pins lie east of it and outputs whose pins lie west of it add up to one quarter's width of lanes
   * - horizontal cut at a quarter's inner edge (M7, 252.7 um)
     - 3,948
     - 2,196, one a pin
   * - pair channel, 10.8 um (M2, M4, M6 across)
     - about 280, 225 and 168
     - local traffic only, if the lane wires stay over the quarters

So the plan fits on paper, with M6 about half used and M7 at the inner edge at 56%.
The router does not count the top's via stacks from M5 to M8 under each M8 strap (its derated M6 and M7 resources equal the raw ones), which block about 15% of M6 and 7% of M7.
Cutting those layers by that much in a trial did not raise the overflow of the final placement.

Cause
-----

The overflow did not come from the lane wires over the quarters (M6 at a vertical cut over Q1 carried 512 to 667 nets against 1,991 tracks).
It came from three things that turned the lane wires through the channels:

* Repair put 20,288 buffers on the 7,680 lane wires, up to seven on one wire, 11,397 of them in repair and the rest kept from the timing-driven placement. They can stand only in the columns (3,248), the pair channels (6,555), the middle channels (5,087), the replay strip's flanks (3,455) and the bands (1,943). A Q1 wire whose repeater stood in the middle channel then climbed the whole quarter on M7 to its pin, so a horizontal cut 8 um inside Q1's outer edge carried 3,032 nets on M7 (1,997 of them lane wires), and the pair channels carried 253 nets on M4 against 225 tracks.
* The column fence spans the whole height, so 30% of each quarter's lane registers sat outside their strip, up to 128 um away, and their wires ran up and down inside the 4.8 um column. The tightest gcell of the die, (257.6, 372.8), was such a stretch of the east column.
* Each east register has a synchronous reset, which synthesis builds as an AND gate between the quarter pin and the register. The 3,840 gates are not boundary cells, so the placer pulled them to the quarter pins in the pair channels, and the reset tree that feeds them crossed the quarters on M7 (130 to 230 nets in each 31.6 um of the inner edge of Q1).

Overflow of the first top, by place:

.. list-table::
   :header-rows: 1

   * - place
     - gcell edges short
     - share
   * - over Q1 and Q2, mostly their outer 16 um beside the middle channels, east of x = 188 um
     - 4,554
     - 52%
   * - within 2.3 um of the inner edges
     - 1,553
     - 18%
   * - over Q0 and Q3
     - 997
     - 11%
   * - east column
     - 682
     - 8%
   * - pair and middle channels
     - 785
     - 9%

Nearly all of it (8,046 of 8,703 listed gcells) was vertical, on M3, M5 and M7.

Pin access
----------

The router reaches a quarter's M5 pins only from the channel side, along the gcell row on the edge, and never drops onto them from M6 or M7 over the quarter.
Where M7 at the inner edge was full, a Q1 input wire ran past the quarter's east end into the east column, down to the pair channel and back west on M2 and M4 to its pin (468 um routed for a box of 382 um).
In the final placement this is what is left of the overflow: nothing is short, but the gcells within 15 um of the MX quarters' inner edges east of x = 150 um, where lanes 5 to 7 climb to their pins, are the crowded ones (at most 133% of what detailed routing can fill).

Slew without repeaters
----------------------

With repair kept off the lane wires, the routed slew at the far end of a lane wire from a ``BUFx12f`` was:

.. list-table::
   :header-rows: 1

   * - routed length (um)
     - wires
     - mean slew (ps)
     - wires over 320 ps
   * - 200 to 250
     - 575
     - 202
     - 9
   * - 250 to 300
     - 544
     - 291
     - 132
   * - 300 to 350
     - 462
     - 394
     - 397
   * - 350 to 400
     - 301
     - 502
     - 300

Wires that run along a pair channel on M2 and M4 reach less far, because those layers have two to four times the resistance of M6.
The geometry sets the longest wires: the inputs of lanes 5 to 7 of an MX quarter (pin far east, port far from the inner edge) and the outputs of lanes 0 and 1 of an R0 quarter, up to about 380 um.

Fix
---

* The column fence is split into one stretch a strip, from the middle of the gap below it to the middle of the gap above.
* The AND gate of a boundary register's synchronous reset on the partition side is a boundary cell and joins the fence.
* The top's drive buffers are put in before global placement and join their driver's fence, and the columns are sized with them (7.776 um instead of 4.752 um, so the die is 274.320 um wide instead of 268.272 um).
* Repair keeps off the lane wires. Detailed placement gives every lane wire longer than 170 um one ``BUFx12f`` in the channel or band beside the wire's column end, at the point that splits the wire into halves, and keeps it.
* The quarter drives its output ports with ``BUFx16f`` (its placed setup slack is +31.1 ps, its cell area 6,611 um2, and it still routes with no overflow).

Results
-------

.. list-table::
   :header-rows: 1

   * - top
     - repeaters on lane wires
     - placed WNS (ps)
     - cells
     - gcell edges short
     - die above 100%
     - lane wires over 320 ps
   * - first top (fenced columns, ``BUFx6f`` drivers)
     - 20,288
     - +72.1
     - 56,886
     - 16,407
     - 42%
     - not measured
   * - same, lane repeaters removed (trial)
     - 0
     -
     -
     - 1,208
     - 20%
     - 1,524
   * - stretch fences, ``BUFx12f`` before placement, repair off the lane wires
     - 0
     - +63.8
     - 34,252
     - 649
     - 15%
     - 1,736
   * - same, ``BUFx16f`` at the quarters' outputs
     - 0
     - +79.3
     - 33,279
     - 5,331
     - 14%
     - 1,492
   * - one repeater on wires over 230 um
     - 1,662
     - +57.9
     - 36,390
     - 2,099
     - 16%
     - 546
   * - one repeater on wires over 170 um
     - 3,106
     - +59.2
     - 37,846
     - 2,891
     - 19%
     - 109
   * - same, reset gates fenced (the flow now)
     - 3,853
     - -98.6
     - 35,546
     - 0
     - 11%
     - 2

The flow's global route of the last top reported::

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 133% near (151.6, 495.9) um.
   With 5238 tracks over 115% and 0 gcell edges short of free tracks (0.1 tracks a crowded gcell), most such dies close.

Tried and dropped
-----------------

* A wide rule on M6 and M7 (0.064 um wide, 0.032 um apart) on every lane wire left 533 gcell edges short but made the slews worse (796 inputs over 320 ps, worst 1,939 ps), because the wide wires no longer fit at the inner edges and the router took them round through the channels on M2 to M5. On the longest 1,701 wires only (0.096 um wide) it did the same (928 over).
* Layer adjustments of 0.5 on M2 to M4 and 0.3 on M5 raised the overflow from 649 to 991 gcell edges and from 2,891 to 4,949, and an adjustment of 0.8 on M2 and M4 in the pair channels alone raised it to 3,050.
* A stronger driver alone does not help: the wire's own resistance sets the slew beyond about 270 um.

Not checked, or failed
----------------------

* The last top misses setup at placement by 98.6 ps (TNS -1,345 ps) in the regrouping link (``u_regroup.fifo_head_q`` to ``u_regroup.xfer_mask``), whose cells moved once the reset gates left the channels. Its global-route setup was -54.3 ps. This must be closed before the change is taken as done, for example by keeping the link beside the replay strip.
* 123 slew and capacitance violations remain at global route, two of them on lane wires (worst 356 ps); the rest were not sorted. On a wire with a repeater the slew was measured at the quarter's end of an input and at the repeater of an output, so the other half of each such wire is counted only among those 123.
* Global routing was run outside the flow, on each placed database, and the router's capacity on M6 and M7 ignores the supply via stacks, so a detailed route may find less room at the MX quarters' inner edges than shown here.
* Pins on M3 beside M5, and pins placed on each wire's natural path, were not tried. The overflow that is left sits where lanes 5 to 7 of the MX quarters climb to their pins, and these would be the next things to try there.
* The floorplan note and the floorplan check still give the old column width.

What would need an architecture change
--------------------------------------

A lane wire from a column to the inner edge is up to about 380 um long by the strip geometry (lane order, R0 and MX copies, pins at the inner edge), beyond what one driver can take within the slew limit on M6 at minimum width.
Wide wires do not fit, so some 3,900 lane wires need one repeater each, and these can stand only in the channels and bands.
If the channels and bands cannot take them once the clock tree and hold buffers arrive, the quarter would have to pass the far lanes through itself (feed-through buffers in the quarter's band) or the lanes would have to leave the inner edge for the outer one on the far side, and either changes the plan's floorplan and the quarter's interface.
