Top power grid
==============

The top's whole sign-off run read a static drop of 16.8% on VDD and 15.7% on VSS against the top's 2%:

.. code-block:: text

   drop/VDD  16.768 % (at most 2), 117 mV at clkbuf_4_6__f_trunk_tap_west_column_u_quarter0_net_11701 (9.558, 513.81)
   drop/VSS  15.686 % (at most 2), 110 mV at clkbuf_4_6__f_trunk_tap_west_column_u_quarter0_net_11701 (9.558, 514.08)

We split that drop by layer, sized a new M8 and M9 mesh from the current and took it through the flow from the grid stage to global route.
The grid that routes as before brings the drop to 5.2% on VDD and 6.0% on VSS, in sign-off's check on the previous routes as in our own solve.
That does not meet 2%, and what is left lies mostly in the rails and stacks at the columns' clock buffers.

Cause
-----

We solved the grid of the final layout again with OpenROAD's static solver, sign-off's instance powers, its 135 feed points a net and the kit's resistances, and got the same 16.77% and 15.69% at the same cell.
We then made groups of layers ideal, from the top down, and took the change at the worst cell as each group's share:

.. list-table::
   :header-rows: 1

   * - part of the path
     - VDD (mV)
     - VSS (mV)
   * - M8 and M9 mesh with V8
     - 54.8
     - 39.0
   * - stacks from M8 down to M5 (V5 to V7, M6 and M7 pads)
     - 16.4
     - 14.8
   * - M5 straps
     - 34.2
     - 41.0
   * - M1 and M2 rails with V1 to V4
     - 12.0
     - 15.0
   * - total at the worst cell
     - 117.4
     - 109.8

The worst cells are the clock buffers where the pair channels meet the west column.
The west column draws 48 mW, and 7.5 mW of it lies in the 21.6 um beside the north pair channel (trunk arm, taps and tree roots), which is most of one bump's current.
The 1.6 um straps of M8 and M9 carry that current about 30 um from the nearest VDD bump, and the column's M5 straps reach an M8 strap only every 21.6 um.
With everything above the rails ideal, the rails alone still read 17.3 mV (2.5%) at a clock buffer in the gap beside the column, 2.8 um from the nearest strap.

Grid C
------

The grid that was carried furthest (grid C) was derived from the current per bump and the resistance of each layer:

* M8 is 1.6 um wide with each net every 5.4 um (was every 21.6 um), phased so that both nets cross the M5 straps of the bands and middle channels.
* M9 is 4.4 um wide with each net every 10.8 um, over the feed points of the chip's bump array.
* A stack stands at every crossing of an M8 strap with a top strap or a partition supply pin, except over the partitions within 40 um of a quarter's pin edge, where every second M8 strap has none.
* The stacks are cut to 4 rows of cuts in the grid stage rather than after routing, so that place and route see 0.40 um pads. The final stage no longer cuts them.

Trials
------

Every trial rebuilt the grid with the grid stage and trial settings on the final placement of the previous layout, with its signal wires removed, and was solved as above.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - as built
     - 16.77%
     - 15.69%
     - west column at the north pair channel
   * - M8 2.0 um every 7.2 um, M9 3.8 um every 10.8 um, top straps every 2.7 um
     - 80.7%
     - not run
     - south band, whose VDD straps reached no M8 strap
   * - M8 1.6 um every 5.4 um on the strips, lane zones every fourth strap, top straps every 2.7 um
     - 3.65%
     - not run
     - south-east corner
   * - the same with M9 4.4 um and lane zones every second strap (A)
     - 3.53%
     - 3.30%
     - south-east corner (VDD), centre of quarter 1 (VSS)
   * - A with 0.216 um top straps
     - 3.18%
     - 3.30%
     - centre of quarter 2 (VDD), quarter 1 (VSS)
   * - A with stacks on every second top strap (B)
     - 4.11%
     - 4.41%
     - clock buffers in the gaps beside the columns
   * - A with top straps every 5.4 um (C, chosen)
     - 5.21%
     - 6.01%
     - clock buffers in the gaps beside the west column
   * - C with a pair of straps in each gap between a column and the strips (D)
     - 4.25%
     - 4.13%
     - clock buffers inside the columns, between straps
   * - C with the straps moved 2.7 um east
     - 7.65%
     - 7.36%
     - east column, which is left with one strap

Split of the chosen grid's drop at its worst cells:

.. list-table::
   :header-rows: 1

   * - place
     - total (mV)
     - M8, M9
     - stacks
     - M5
     - rails
   * - VDD, clock buffer beside the west column at the south band (9.6, 6.8)
     - 36.4
     - 8.4
     - 9.4
     - 4.4
     - 14.3
   * - VDD, clock buffer beside the west column at the north pair channel (9.7, 499.8)
     - 36.2
     - 9.9
     - 8.1
     - 3.6
     - 14.6
   * - VSS, clock buffer beside the west column at the north band (9.7, 637.2)
     - 42.1
     - 10.5
     - 9.3
     - 4.2
     - 18.2
   * - VSS, clock buffer beside the west column at the south band (9.6, 7.0)
     - 36.7
     - 11.1
     - 9.0
     - 0.9
     - 15.7

The mesh is no longer the main part.
What is left:

* The rails at the clock buffers in the 2.16 um gaps between the columns and the strips, 2.8 um from the nearest top strap, give 14 to 18 mV. Top straps every 2.7 um (grid A) or a strap pair in each gap (grid D) bring the drop down, but both cost the route, as the next section shows.
* The stacks give 8 to 9 mV there. Each has one column of 4 cuts on a 0.12 um strap (7.05 ohm).
* With the denser top straps, the partitions' supply pins come next at 22 mV. Sign-off feeds a partition's whole current into each of its M5 supply pins at the partition's centre row, about 2.2 mA a pin on a quarter, and the nearest stacks lie up to 2.4 um from that row, so 11 mV fall along the 0.12 um pin and 6 mV in the stacks. The partitions' own sign-off feeds them over whole pins, so the drop along the pins is counted at both levels.
* The corners far from a bump of their net (VDD at the south-east, VSS at the south-west and north-west) carry 8 to 11 mV in the mesh.

Prototype through global route
------------------------------

The flow ran from the grid stage through global placement, detailed placement, clock tree and global route at 4 threads, with the top's committed netlist and partitions, once for each of grids A, B, C and D.

.. list-table::
   :header-rows: 1

   * - figure
     - previous grid
     - A
     - B
     - C (chosen)
     - D
   * - global placement overflow
     - 0.0894
     - 0.0898
     - 0.0899
     - 0.0884
     - 0.0867
   * - lane repeaters
     - 2,793
     - 2,794
     - 2,793
     - 2,778
     - 2,782
   * - clock tree stage, setup / hold (ps)
     - -144.6 / +10.0
     - -32.9 / +9.9
     - -209.4 / +10.0
     - -70.2 / +10.0
     - -118.2 / +10.0
   * - first global route, edges over adjusted capacity (tracks)
     - 34,112 (44,687)
     - 36,153 (48,400)
     - 33,028 (44,385)
     - 36,532 (47,618)
     - 46,888 (58,153)
   * - repair buffers on global routes
     - 2,237
     - 5,128
     - 2,478
     - 2,508
     - 2,847
   * - hold cells on global routes
     - 7,956
     - 10,756
     - not finished
     - 9,665
     - 8,607
   * - after repair, edges over adjusted capacity (tracks)
     - 35,641 (42,528)
     - 51,729 (71,317)
     - overflow (``GRT-0232``)
     - 37,544 (44,851)
     - 51,664 (73,855)
   * - global route, setup / hold (ps)
     - -26.0 / -1.9
     - -176.8 / +0.3
     - not reached
     - -35.5 / +6.8
     - -52.4 / -5.2
   * - setup TNS (ps)
     - -190.5
     - -3,395.1
     - not reached
     - -107.7
     - -1,613.6

With grid C the route stays free of overflow and setup moves from -26.0 to -35.5 ps, on the same port path as before (``east_lane[1860]`` from ``u_east_column.east_lane_q[1860]``).
Grid A went 151 ps worse: ``south_park_wave[0]``, whose 272 um wire from the middle channel took 20 repair buffers, and ``east_lane[1860]`` behind eight hold cells that the shift-mode hold repair put on the net that also feeds the next scan input.
Grid B ran through many rounds of setup and hold repair and overflowed when the incremental route ended (9,566 nets rerouted, 127,733 tracks of overflow left).
Both have the top's straps every 2.7 um, which take twice the M5 tracks in the columns, gaps and bands, and grid A also twice the M7 tracks under its stacks there.
Grid D routes, but its first global route runs 58,153 tracks over the adjusted capacity (44,687 with the previous grid), and setup falls to -52.4 ps and hold to -5.2 ps, again on ``east_lane`` outputs.
Every lane wire leaves its column across the gap on M6, and the stacks of the gap straps block 15% of the M6 tracks there.
Of the four, grid C routed as the previous grid did, and leave the gap straps (or a placement of the column trees' buffers off the gaps) as the next step.

Sign-off on the prototype
-------------------------

``signoff run --only ir`` on a DEF of the new grid over the stripped placement refused, because the check extracts the routed wires first:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 236 s
           error run: extraction found no routed net

We then rebuilt grids A, C and D with the grid stage on the previous final layout with its signal wires kept, so that sign-off could extract and simulate it, and ran the same check from a copy of the top's configuration that points to that DEF.
The first run (grid A) found no power figure of its own for the partitions and left their 308.9 mW out (``Total power: 1.14e-01 W``), so its 3.32% (VDD) and 2.98% (VSS) count the top's cells alone.
The copies for grids C and D give the partitions the powers of their own runs (``macro_mw``, 71.2 and 24.06 mW), and sign-off then reads 423 mW and agrees with our solve within 0.5 mV:

.. code-block:: text

   fail drop/VDD: 5.1759 % (at most 2), 36.2 mV at clkbuf_4_9__f_trunk_tap_west_column_u_quarter3_net_11699 (9.558, 6.75)
   fail drop/VSS: 5.9476 % (at most 2), 41.6 mV at clkbuf_4_11__f_trunk_tap_west_column_u_quarter0_net_11701 (9.666, 637.2)

.. list-table::
   :header-rows: 1

   * - figure
     - previous grid
     - grid C
     - grid D
   * - sign-off drop, VDD
     - 16.77% (117.4 mV)
     - 5.18% (36.2 mV)
     - 4.21% (29.5 mV)
   * - sign-off drop, VSS
     - 15.69% (109.8 mV)
     - 5.95% (41.6 mV)
     - 4.06% (28.4 mV)
   * - own solve, VDD / VSS
     - 16.77% / 15.69%
     - 5.21% / 6.01%
     - 4.25% / 4.13%

Grids C and D were judged on the previous routes.

In the layout flow
------------------

Grid C then ran in the layout flow on the current partitions, constraints and scan chains (with the stack cutting moved into the grid stage, and the 11 nm enclosure of the cut-back vias), from the grid stage on at 8 threads:

.. code-block:: text

   CTS setup WNS -61.3 ps at SS, hold WNS 9.2 ps at FF
   GROUTE setup WNS -198.1 ps at SS, hold WNS -16.2 ps at FF

The same flow with the previous grid read -59.9 and -73.9 ps at these stages, so grid C costs about 124 ps of setup at global route there, and the run was stopped during detailed routing.

Grid C was then taken through detailed routing and the repair on the routed database (run T6 of ``runs/top_closure.rst``, the flow of T5 with grid C's settings, from the grid stage at 8 threads).
The route closed with no router violation, but timing on the extracted routes stayed far out, and the repair's rounds were all undone:

.. code-block:: text

   GROUTE setup WNS -198.1 ps at SS, hold WNS -16.2 ps at FF      setup TNS -7,746.7 ps
   Routed: setup slack -213.803, total -16840.050, hold slack -17.179, pins at or over limits 6797
   The rounds end short of the target (setup, hold, limits), since round 14 was undone.

The worst path is again ``south_park_wave[0]`` from ``u_south_regs.park_wave_q[0]``, which the placer puts 272 um north of its port in both grids, and which grid C's global route buffers through 20 small repeaters.
Thousands of other endpoints miss with it, so the cost is the M6 and M7 tracks that the fourfold stacks take, not that one path.
The run was stopped after the routed repair, and the layout keeps the previous grid.

Not checked
-----------

* No detailed route ran on the new grid, so router violations, DRC (M8 and M9 spacing at the partitions' and the die's edges, the V7 enclosure of the cut-back stacks that signoff/pending lists) and timing on extracted routes are unknown.
* The drop figures rest on the previous layout's placement and routes with the new grid laid over them, not on a routed prototype. Sign-off's check on that layout ran with the partitions' powers given in a copy of the configuration.
* Current density and electromigration were not judged.
