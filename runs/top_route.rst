Top detailed route
==================

The top's first detailed route (runs/route_first.rst) left about 700 router violations on M7, M6 and V6 beside the pair channels.
We took it to a clean route in twelve trials on the frozen RTL (6853118), each judged at global route before any detailed route was started.
All trials ran at 8 threads from the same placement flow, with a trial settings file in place of the top's own.

Cause
-----

The lane wires between the columns and the quarters' pins are 120 to 330 um long.
The flow gave every wire beyond 170 um a repeater, which put 3,861 repeaters into the pair channels, and the global route then went over the adjusted capacity by 147,463 tracks and overflowed after the hold repair (``GRT-0232``).
Without repeaters (E2) the route closed with no violation, but 698 wires missed the 320 ps slew limit by up to 533 ps, and setup fell to -471 ps.

The routed slews of E6 showed where a wire goes wrong.
Among wires of 225 to 250 um, 192 of 558 missed 300 ps where the column end stood within 20 um of the pin's height, against 5 of 180 at 20 to 50 um and none above.
The slow wires carried 118 to 162 V6 and about 60 V5 vias, against 4 to 50 on clean wires of the same span: the router ran them as staircases between M6 and M7.

Fix
---

* A lane wire gets a repeater only beyond 220 um (2,793 repeaters).
* Long lane wires route on M5 to M7 and within 1.2 times their span, so they can't stair-step.
* Repair buffers within 20 um of a fence join it, so the enable and reset trees stand in the columns.
* The scan enable gets one buffer per fence, and the east column's reset copies spread among their registers.
* The route stage opens the lane wires, drive buffers and repeaters to the repair on the routed database, and a new ECO stage (``10_eco``) upsizes the drivers of the few pins still over their slew limit.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - lane repeaters
     - tracks over capacity
     - setup / hold at global route (ps)
     - detailed route
   * - base
     - flow before the trials
     - 3,861
     - 147,463
     - overflow after hold repair
     - not run
   * - E2
     - no lane repeaters, fence joins
     - 0
     - 39,397
     - +0.7 / -5.6
     - 0 violations, 698 slew misses, setup -471
   * - E3
     - base, enable buffer per fence, fence reach 20 um
     - 3,861
     - 141,230
     - overflow
     - not run
   * - E4
     - repeaters beyond 280 um, long lanes on M5-M7
     - 1,016
     - 32,193
     - -10.9 / +4.7
     - not run
   * - E5
     - beyond 250 um, long lanes within 1.2 span
     - 1,409
     - 27,540
     - +11.9 / +6.6
     - not run
   * - E6
     - E5 and reset copies in their fences
     - 1,405
     - 31,056
     - -0.5 / +8.4
     - 0 violations in 6.5 min, 263 slew misses up to 588 ps
   * - E7 to E9
     - west column offsets and reset spreads
     - 1,405
     - not run
     - -94.1 to -7.7 / about +9, hold cells 7.7 to 12.7%
     - not run
   * - E10
     - E6, reset spread, beyond 200 um
     - 3,833
     - 132,352
     - -265.7 / +4.1
     - stopped
   * - E11
     - E6, reset spread, beyond 220 um
     - 2,793
     - 42,528
     - -26.0 / -1.9
     - 0 violations, setup +0.5, hold +10.1, 3 slew misses
   * - E12
     - E11, 190 um for wires level with their pin
     - 3,007
     - 96,258
     - -118.9 / +9.6
     - stopped

E11 became the top's settings (commit fbce443).
Its committed build routed with 0 router violations (about 7 minutes of detailed route and 25 of repair at 8 threads), and after the ECO stage the flow's extraction read setup +2.6 ps at SS, hold +10.1 ps at FF and no slew miss.
It has 59,388 cells, of which 18,651 are hold cells (15.75% of cell area), and 7.3% SLVT.

First whole sign-off run
------------------------

The whole run on that layout (``runs/signoff_frb_top.txt``) failed these checks:

* ``ir``: 14.9% on VDD and 14.1% on VSS against 2%, worst in the west column near Q0.
  Drop experiments on the routed database showed the M8 and M9 mesh (1.6 um straps every 21.6 um) and the M5 straps between M8 straps as the main parts; with ideal M8 and M9 the drop was 6.8%, with ideal M5 7.0%.
* ``drc``: rule M6.W.2, 790 markers in the sampled windows. The M5-to-M8 via stacks under the 1.6 um M8 straps left M6 pads 1.54 um tall, against 640 nm.
* ``slack``: hold at FF missed by 10.1 ps at 494 endpoints, from ``west_lane`` ports to ``u_west_column.west_lane_q``.
  The constraints count the port budgets from the register nearest the mean clock arrival, picked among the corners loaded; sign-off loads one corner a session, and its pick at FF arrives earlier than the two-corner pick of the flow.
* ``clocks``: port skew 66 to 69 ps against 47.6 ps at the west lane registers.
* ``electrical``: 6 pins over the slew limit at SS (up to 418 ps) and 2 partition inputs at TT (321.9 ps against 319.9 ps).
* ``equiv`` and ``rtl``: ``u_quarter0/scan_in[0:3]`` differ, since the stitched chains pass through the top's own flops before the first quarter.
* ``gatesim``: runs ``append`` and ``fabric_reset`` fail on the final netlist from every start.
* ``crossings``, ``structure`` and ``lvs`` failed on that run and pass after commit 2a8549c and the GDS merge fix.

Supply grid
-----------

Drop experiments on the routed database of commit fbce443 rebuilt the M8 and M9 grid in a scratch session and fed it from the same bump points (our own solve with sign-off's instance powers, VDD only):

.. list-table::
   :header-rows: 1

   * - grid above M5
     - worst drop
   * - as built (1.6 um M8 and M9 every 21.6 um)
     - 14.9% (sign-off's run)
   * - stacks cut to 4 rows of cuts
     - 14.6%
   * - 2.0 um straps every 21.6 um, 4 rows
     - 14.3%
   * - 2.0 um M8 every 10.8 um, 4 rows
     - 10.1%
   * - ideal M8 and M9
     - 6.8%
   * - ideal M5
     - 7.0%

M8 every 10.8 um was taken through the flow at once, with two other changes: the scan chains ending their own flops after the partitions (so that quarter 0's scan inputs come straight from the ports), and a first hold stage.
The twice as many stacks took M6 and M7 tracks, the global route went 70,555 tracks over the adjusted capacity on its first pass (42,528 before), setup fell to -128.7 ps and the route overflowed after hold repair (``GRT-0232``).
The reordered chains also missed setup by 74.5 ps from ``scan_in[0]`` to quarter 0, since the port's budget leaves too little for the wire to the quarter.
Both were dropped.
With 2.0 um straps every 21.6 um, evenly spaced, the route closed but for four M8 spacing violations between short VDD and VSS pieces that the grid leaves at the replay partition's edges and the die's, 60 nm apart, which the router can't mend.
Cutting the stacks to 4 rows in the grid stage alone, with the straps as built, moved the placement enough that the detailed route ended its first call with 3,211 violations, mostly shorts on M5 to M7 beside the pair channels, and was stopped.
The stacks are now cut at the end of the flow (stage ``11_final``), after routing, so that place and route see the same grid as before and reproduce the E11 route exactly (setup -26.0 ps and 42,528 tracks at global route).
The final layout, with its stacks cut to four rows and 1,678 more hold cells, reads 16.8% in sign-off.
Its whole sign-off run has no M6.W.2 marker left, but 44 of V7.M7.EN.1 at the 7-row and 8-row stacks beside the replay partition, where the two cut-back vias of one stack keep different middle rows of cuts.

Hold at the west lane inputs
----------------------------

The flow's stages read the top's hold at FF as +10.1 ps, and sign-off read -10.1 ps at 494 endpoints from ``west_lane`` inputs to ``u_west_column.west_lane_q``.
The port budgets count from the register whose clock arrives nearest the mean, and the constraints pick it when they are read.
The flow read them before extraction, so it picked that register by latencies without wires; sign-off reads them after extraction.
Read again on the extracted routes, the flow's figure for those paths at FF is -7.5 ps.

A new stage, ``10_hold``, reads the constraints again after extraction, with both corners loaded, and repairs hold only on the paths from the ports that ``eco_hold_ports`` names (``west_lane*`` at the top, none in the partitions).
It put in 1,678 hold cells.
Two earlier versions repaired in a session of FF alone and broke setup at SS, which that session can't see:

.. list-table::
   :header-rows: 1

   * - hold stage
     - hold cells
     - flow's setup at SS after it
     - sign-off
   * - FF alone, every path, margin 5 ps
     - 598 cells
     - -69.4 ps
     - not run
   * - FF alone, port paths, margin 5 ps
     - 385
     - -1.6 ps
     - hold -5.4 ps at FF (242 endpoints), setup met
   * - FF alone, port paths, margin 15 ps
     - 2,275
     - -27.9 ps
     - not run
   * - both corners, constraints read on the routes, west lane inputs, margin 10 ps
     - 1,678
     - +2.6 ps
     - setup +6.3 ps, hold +3.5 ps

The ECO stage now follows the hold stage, aims under 295 ps of slew (the partitions' inputs are held to 319.9 ps at TT, which no stage times) and frees ``scan_en``, since the flow gave nets on scan paths no slew while sign-off holds them to the limit.
Three pins stay over the limit: a hold cell (HB1xp67) placed 82 um from its load drives the wire, and the ECO has no stronger hold cell to step to.
On the partitions the ECO finds only two drivers over 295 ps (XNOR2x2 in the quarter, which has no larger size), and CI's clean build of commit 1d6f34f gave both partitions the same DEF as before.

Not checked
-----------

The trials' slews and slacks are the flow's own extraction, not sign-off's.
E7 to E9 were judged at global route only.
