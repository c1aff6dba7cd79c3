Top clock H-tree
================

The routed top missed its clock targets.
Its trunk reached the tap buffers' inputs between 273.8 and 332.0 ps at SS, the trees of the boundary-register columns added 250 to 380 ps and spread up to 152 ps under one tap, the latest flop arrived at 696.8 ps, port skew was 66 to 70 ps and hold cells took 16.98% of the cell area.
We replaced the trunk by an H-tree (``flow/clock_htree.tcl`` in place of ``flow/clock_trunk.tcl``), described in the plan's clock tree section, and took the top from its placed database through the clock tree and global route stages.
Every run used 8 threads (6 for some global routes), and no detailed route was started.

Cause
-----

The old trunk reached its taps through different numbers of buffers and lengths of wire, so on the trial global route the taps' inputs lay between 176.8 and 323.0 ps before matching.
Delay cells (27 of them) made up the difference on that route, and the later routes moved the matched nets again.
The north and south halves held different shares of wire and cell delay, so taps matched at SS were 30 ps apart at FF.
Below each column tap one tree of about 960 registers covered a 127 um stretch, and its flops spread by up to 152 ps.

Design
------

* Two root buffers at the port feed the two middle channels by mirrored wires, and eight centre buffers there each drive one branch of 243.4 um.
* Each column half splits twice into four leaves, 80.2 um apart. A column register joins the nearest leaf in its own fence, which leaves the stretches beside quarters 1 and 2 one leaf each (960 registers) and the others two.
* The quarters, the replay partition and the flanks hang on folded branches with the same first branch and buffers.
* Each tap buffer isolates its load, and every leaf's local tree is built to a 30 ps skew limit and delayed to the partitions' mean flop latency.

The placement estimate, which prices the trunk on its routing layers, puts all 23 tap inputs within 16.2 ps at SS and 12.1 ps at FF without a delay cell:

.. code-block:: text

   HTREE tap west_column_u_quarter1_north1        321.2 ps at SS,   249.2 ps at FF at the input
   HTREE tap u_quarter0                           311.9 ps at SS,   243.1 ps at FF at the input
   HTREE tap east_flank                           306.4 ps at SS,   238.4 ps at FF at the input

Trials
------

Figures at the global route stage are the flow's own (``GROUTE`` line and summary), hold cells are every cell named ``hold*``, and "tracks over" is the router's count of tracks above the adjusted capacity (no gcell edge ran out of tracks in any run).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - delay cells in the trunk
     - hold cells after the tree / global route
     - setup / hold WNS at global route (ps)
     - tracks over
   * - H1
     - eight leaves a column half, one root buffer, taps matched on a trial global route
     - 37
     - 8.68% / not counted
     - -45.0 / +1.2
     - 38,125
   * - H2
     - four leaves a half, a root buffer for each half
     - 11
     - 7.36% / 12.41%
     - +23.6 / +3.9
     - 46,737
   * - H3
     - H2 with folded branches at their exact lengths, taps matched on the placement estimate, no trial route
     - 0
     - 9.79% / 16.82%
     - -53.4 / +6.7
     - 40,994
   * - H5
     - H3 with a trial global route after the taps are matched, for the trees' aims
     - 0
     - 7.24% / not counted
     - -100.3 / +7.1
     - 44,303
   * - H7
     - H3 with taps matched on a trial global route, trunk buffers 2 um clear of the halos
     - 30
     - 6.94% / 12.90%
     - -264.8 / +1.8
     - 38,809
   * - H8
     - H7 without the double-width rule on the trunk
     - 21
     - 9.53% / not run
     - clock tree stage -56.1 / -34.2
     - not run
   * - H9
     - H2 again with the committed scripts
     - 11
     - 7.36% / 12.41%
     - +23.6 / +3.9
     - 46,737
   * - H10
     - H9 with the west columns aimed 30 ps early and the east ones 30 ps late
     - 11
     - 6.03% / 12.94%
     - -3.4 / -5.3
     - 44,123
   * - H11
     - H9 with the taps matched again at the end of the clock stage, on a global route made as the global route stage makes it
     - 17
     - 7.36% / 15.30%
     - +12.6 / -0.0
     - 38,167

H9 reproduced H2 exactly (same DEF after the clock tree stage), so the table below is H9.

* Matched on the placement estimate (H3), the trees below the taps were aimed 98 ps later than on a trial route, because that estimate prices the branches slower, and the longer delay chains cost hold cells at the ports.
* With exact fold lengths the quarters' branches had to cross a whole pair channel. On the trial routes of H5 and H7 they arrived 36 to 52 ps after the latest column tap, and H5's final global route put quarters 0 and 1 70 ps after it.
* H7's worst path at global route was a 384 ps wire from ``u_quarter1/page_number[19]`` to ``u_replay/page_number[55]``, which the router had sent around the channel, not a clock path.
* Aimed 30 ps from the partitions (H10), the column trees cut the hold cells after the tree to 6.03%, but the repair on the global routes then put 8,286 cells on the west lane inputs (6,360 in H9), and the port registers spread to 45.4 ps from their mean at FF. The aims stay at 15 ps.
* Matched again on a global route of the repaired placement (H11), the taps lay within 16.8 ps there, but the global route stage's own route spread them by 73.7 ps, so no trial route has yet predicted the final one.
* Without the double-width rule (H8) the column taps lay within 10 ps on the trial route, against 30 ps with it, but the folded branches still missed by 20 to 30 ps and the stage ended with hold at -34.2 ps, so H8 went no further.

Before and after
----------------

Both columns are the top's 8_cts and 9_groute stages from the same placed database, the before column as the build held them when this study began.
Tap figures come from ``scripts/report_taps.tcl`` (placement estimate) and from a copy of it that times the stored global routes instead.
Neighbour skew is the tap report's measure (latest flop of one less earliest of the other, the column leaves of one stretch taken together).
Port registers are those that ``boundary_cells`` finds for every port, and the figure is the largest distance of a register's mean clock arrival from the mean of all of them.

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - before
     - H-tree (H9)
     - target
   * - spread at the tap inputs, placement estimate, SS / FF
     - 86.2 / 42.0 ps
     - 36.9 / 22.5 ps
     - 15 ps at SS
   * - spread at the tap inputs, global routes, SS / FF
     - 26.5 / 45.1 ps
     - 33.3 / 35.6 ps
     - 15 ps at SS
   * - latest flop, placement estimate / global routes
     - 668.5 / 744.5 ps
     - 609.0 / 597.4 ps
     - 650 ps
   * - largest spread in one column stretch (mean arrival)
     - 33.5 ps
     - 41.3 ps
     - 60 ps
   * - worst neighbour skew, placement estimate, SS / FF
     - 197.6 / 130.2 ps
     - 169.0 / 116.2 ps
     - 120 ps
   * - port registers from their mean, SS / TT / FF
     - 38.4 / 31.7 / 28.4 ps
     - 43.7 / 38.7 / 35.8 ps
     - 47.6 ps
   * - hold cells after the tree / after global route
     - 7.94% / 14.33%
     - 7.36% / 12.41%
     - under 7%
   * - setup / hold WNS at global route
     - -26.0 / -1.9 ps
     - +23.6 / +3.9 ps
     -
   * - tracks over the adjusted capacity
     - 42,528
     - 46,737
     -
   * - insertion and skew of the top's registers after the tree, SS
     - 582.8 / 71.6 ps
     - 516.1 / 72.8 ps
     -

Three findings limit what the tree reaches:

* The quarter's timing view puts its flops 151 to 279 ps after its clock pin at SS, so two quarters on one tap already read 128 ps of neighbour skew. Against the replay partition's 77 to 241 ps no tap offset gives less than 146 ps.
* On the global routes the branches came out 246 to 264 um long against 243.4 um, and the two splits of 80.2 um up to 178 um together. The taps were matched within 8.3 ps on the trial route and spread 33.3 ps on the final one. Tightening the routes' length limit to 1.03 times their span, and asking the router to match each level's lengths, still left the branches 246 to 268 um long on a global route of H3.
* Of H9's hold cells, 6,360 pad the west lane inputs and 5,101 the east lane outputs (5,583 and 2,503 before), and 728 the wires from the west columns into the quarters. The east columns' inputs from the quarters fell from 3,253 to 222. The port budgets count from the register nearest the mean arrival, which in H9 is ``u_east_column.east_lane_q[2642]``, and the timer credits no common clock path on these port paths. So at FF, timed on the clock stage's trial route, the late clock of ``u_west_column.west_lane_q[2373]`` (381.9 ps) stands 47 ps after the reference's early one (334.8 ps), against a 30 ps input budget, and 21 ps of that is the detour of the branch to the west column's south half (77.7 ps across it, against 56.6 ps on the east side).

Detailed route
--------------

The H-tree then ran in the layout flow itself, on the partitions of the current layout and the placed top with the new scan chains (the partitions' views and the constraints both differ from the trials above), from the clock tree stage on:

.. code-block:: text

   CTS setup WNS -34.5 ps at SS, hold WNS 9.8 ps at FF          hold cells 7.76% after the tree
   GROUTE setup WNS -59.5 ps at SS, hold WNS -41.7 ps at FF
   ROUTE call 1: 40 router DRC violations
   ROUTE call 3: 23 router DRC violations

All 23 violations lie in one spot, x 0.9 to 11.4 um and y 123 to 128 um: shorts and end-of-line spacing on M6 between the lane drivers' nets at the strip edge, and one M7 short against a leaf tree's net in the west column.
The trees of three column leaves (``west_column_u_quarter3_south0``, ``south1`` and ``u_quarter2_south2``) put about 20 clock buffers of ``BUFx12f`` to ``BUFx24`` size between 129 and 144 um, at the boundary of quarters 2 and 3, where the lane wires of both quarters leave the column.
Three more calls of the router on the failed database went from 75 to 32 violations, so the run was stopped.
The setup miss at global route runs from ``u_quarter2`` to ``u_regroup.fifo_count_q``, and the hold miss is between neighbours of a scan chain in the west column that sit on different leaves.

The layout therefore keeps the trunk (``clock_distribution`` in the top's settings).
The next steps are to keep each leaf's tree inside its own share of the column, so that no two leaves' trees meet at a strip boundary, to give the quarters 1 and 2 stretches two leaves like the others, and to stitch the column chains leaf by leaf.

Not checked
-----------

* No extraction or sign-off run of the H-tree. Port skew and neighbour skew are our own readings of the stages' databases, not sign-off's ``port_skew``, and TT was read from the partitions' typical views on the placement estimate only.
* The tap figures on the global routes come from a copy of the tap script with its estimate changed, kept outside the repository.
* The tap report still pairs each column stretch with its strip by one tap name, so it prints no column neighbours for the leaves. The table takes them from its rows.
* The double-width rule on the trunk was kept, and dropping it was tried only as far as the clock tree stage.
* Moving the replay partition's clock pin was not needed, since its folded branch reaches the tap within 3 ps of the column leaves by construction.
