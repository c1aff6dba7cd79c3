Clock trees and the top's routes
================================

The first routing pass left the top's global route overflowing after its clock trees (review rows S7 and S9).
This pass rebuilt the partitions' trees, the trunk and the trees of the top's own registers, and took the top through global and detailed routing.
Layout ran at 3 to 8 threads on the shared machine; the figures are the flow's own (placement or global-route estimates before routing, extraction after it) unless a sign-off run is named.

Partitions
----------

The tree builder gave the quarter eleven levels of RVT buffers, 441 ps deep at SS.
Cell choice, not the number of levels, was what moved it: trials on the placed quarter gave 430 ps with RVT ``BUFx4`` to ``BUFx12f``, 333 ps with LVT, 292 ps with SLVT and 275 ps with SLVT ``BUFx12f`` to ``BUFx24``, while larger clusters and other buffer spacings gained nothing.
The trees are now SLVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` (about 500 cells a quarter), and each level's summary gives its registers' mean latency, which the top aims its own trees at.

A routed sign-off check found nine quarter pins over the 0.32 ns slew limit (0.42 ns at SS, a ``BUFx2`` driving four hold-buffer flops of lane 4) that the global-route estimate had missed.
The route stage now ends with a repair on the extracted routes, which mended them.

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - quarter before
     - quarter now
     - replay before
     - replay now
   * - insertion, latest register
     - 441.5 ps (placement)
     - 274.6 ps
     - 334 ps
     - 235.4 ps
   * - mean register latency
     -
     - 250.7 ps
     -
     - 218.8 ps
   * - skew
     - 60.0 ps (placement)
     - 44.9 ps
     - 22.8 ps
     - 27.2 ps
   * - setup / hold (FF) WNS, extracted
     - +37.8 / +5.9 ps (sign-off)
     - +1.7 / +10.2 ps
     - +7.5 / +10.8 ps
     - +23.1 / +10.4 ps
   * - hold cells, share of cell area
     - 1.4% (tree stage)
     - 5.51%
     - 0.5%
     - 0.65%

Most of the quarter's hold cells pad the scan inputs for shift, since the chains are stitched by location and each flop's scan input sits next to the output it reads.

Trunk
-----

The old trunk had six buffer stages from the port to a column tap, and buffer delay was most of its 460 ps.
The west buffer and the relays went, and every trunk buffer is an SLVT ``BUFx24``: the taps' inputs now see 331 to 340 ps at SS on the trial global route.
A first version matched the taps with RVT buffers and delay cells, and a new ``BUFx12f`` in front of a chain slowed the cell before it, so the matching never settled.
The ladder is now SLVT ``BUFx2`` and ``HB1xp67`` to ``HB4xp67``, whose small inputs keep each step alike.
Matched on the trial route, the trunk's nets drifted by up to 60 ps on the later global route, once hold cells and repairs had taken their tracks; they are now routed first and kept within 1.2 times their span.

Matching at SS leaves the taps about 30 ps apart at FF, because the north and south halves hold different shares of wire and cell delay.
That is the main reason for the hold cells at the top's lane ports below.

Trees of the top's own registers
--------------------------------

The tree builder put each column's buffers at the column's two ends, outside the fence, 60 um from their registers, which gave the column trees 50 to 100 ps of skew.
With the fences exclusive while the tree is built, the buffers stand inside the columns and the column trees' skew is 20 to 31 ps.
Setup repair then resized the tree's buffers and moved them, which undid that, so at the top every clock cell is kept from repair and fixed in place.

Each tree of the top's own registers gets a delay chain that brings its registers' mean to the partitions' flops, with the west columns 15 ps early and the east columns 15 ps late for the lane ports' hold budgets (30 ps and 0).
The chains settle within 5 ps of their aims at SS.

Lane wires
----------

The repairs treated the lane wires as long wires and as nets over blocks that need sharper edges.
At the tree stage they put about 9,000 buffers on them, and on the global routes 36,725 more, which filled the pair channels: the global route overflowed at the east end of a pair channel (2,834 nets against 2,118 tracks).
The lane wires now stay whole and are opened only for hold padding.
Kept to M6 and M7 they routed globally without overflow, but the detailed router left 47,025 violations on M6, M7 and V6 at the pin rows.
On M4 to M7 the detailed router came down to 1,777 violations after eleven rounds, nearly all shorts on M7 beside the pair channels.
With 0.3 of M6 and 0.4 of M7 kept free in the global route (commit 6a17d8d), the route stage's three calls left 4,044, 3,010 and 2,571 violations.
Eight more calls from the saved database took it to 776 and two more left 734, so the router had stopped gaining.
What is left lies on M7 (57%), M6 and V6 beside both pair channels, between x = 80 and 240 um.

Top
---

Figures of the run on commit 6a17d8d's flow at 8 threads, on the partitions' current views.

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - first pass
     - this pass
   * - trunk to the taps' inputs (trial route)
     - about 460 ps
     - 331 to 340 ps
   * - insertion, top's registers (placement estimate)
     - 665 ps
     - 618.3 ps
   * - skew over the top's registers, offsets included
     - 174 ps
     - 97.2 ps
   * - hold cells after the trees / after the global-route repairs
     - 11.1% / not reached
     - 7.62% / 13.8%
   * - setup / hold on the global routes
     - not reached
     - -23.2 ps / +5.4 ps
   * - global route overflow
     - 7,949 gcell edges
     - 0 (a CI dry run at 6 threads overflowed after the hold repair)
   * - router violations
     - not started
     - 2,571 after the stage, 734 after ten more calls

The worst setup path on the global routes runs from the core reset register to the east column's lane registers through about 20 repair buffers (S11).
The target scripts on the top's global-route database read 13.8% hold cells, 69 ps of tap spread and 768 ps of insertion at the latest register, both on placement estimates, and the tap report gives 124 to 211 ps between the latest flop of one partition and the earliest of its neighbour.
The taps are matched at SS; at FF the trunk's north and south halves differ by about 30 ps, because they hold different shares of wire and cell delay, and hold repair pays for that at the lane ports.

The replay partition's fast view used by these top runs had no clock and no arcs: the three corner sessions that write the views shared one constraints file, and one rewrote it while another read it.
The top's hold repair and the FF columns of its tap report therefore saw no hold checks at the replay partition's inputs and no clock insertion inside it at FF. Each session now writes its own copy; the top was not run again on fixed views.

Not done
--------

* The top has no clean detailed route, so it has no GDS, hand-off views, whole sign-off run, flat timing with parasitics, IR drop or routed tap report.
* Only the floorplan stage depended on the settings files, so the runs above removed the first stage to be redone by hand after a settings change. Every stage now depends on them.
