CI run through placement
========================

We ran ``.ci/run`` on a fresh clone of commit bf371cb with an empty build folder, as CI runs it.
It took 20 minutes on 15 cores and printed ``15 passed, 1 failed``.
The one failure was the quarter's bench check, whose configuration lacked the models of the replay partition's two SRAMs, which the top's bench needs around the quarter.
The next commit adds them, and the quarter's ``--only lock,design,bench`` then builds the bench.

Placement
---------

Figures are from the flow's placed timing at SS with ideal clocks, 30 ps of setup uncertainty, 5% derates on cells and wires and 10% on the SRAMs, with the scan flops swapped in and the clock gates in place.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - TNS
     - hold WNS
     - cells
     - cell area (um2)
     - utilisation
   * - ``frb_quarter``
     - +29.0 ps
     - 0
     - +29.4 ps
     - 34,095
     - 6,417
     - 56.9%
   * - ``frb_replay``
     - +49.1 ps
     - 0
     - +33.4 ps
     - 37,692
     - 5,882
     - 63.6%
   * - ``frb_top``
     - +65.6 ps
     - 0
     - +40.7 ps
     - 54,804
     - 7,508
     - 87.8% (mostly partitions)

The whole block placed is 4 x 34,095 + 37,692 + 54,804 = 228,876 cells with 35 SRAMs.
Synthesis gave 30,516, 35,315 and 22,779 cells for the quarter, the replay partition and the top.
The early sign-off passed its checks on every level's placed DEF (lock, sdc, constrained, exceptions, taps), with ``SIGNOFF PARTIAL`` as its best verdict.

Flat timing
-----------

``make flat-timing`` on the same build linked the top with the partitions' placed netlists and each level's placement estimate of parasitics.
Setup at SS in func mode had a WNS of +52.8 ps and hold at SS +33.4 ps, with ideal clocks, so the levels agree within a few picoseconds of their own placed figures.
The run still fails, as it must, because 59,299 scan inputs are not yet stitched into chains and are unconstrained endpoints.
FF and shift mode were not reached in that run, since the script stops at the first failing session.

What was not checked
--------------------

* Global and detailed routing, the clock trees, hold repair and the whole sign-off run were not run.
* The top's global route overflows (see the review table, finding S7), which this run does not show, since it stops at placement.
