Release 1.0
===========

Release 1.0 is commit 0353cb3.
It goes out from the best routed database we have, and it is not signed off: both partitions pass sign-off with the release bars, and the top fails on static IR drop, port skew and one slew pin.

The run was ``make -j3 release SIGNOFF_CORES=6`` on a fresh clone of the commit with an empty build folder and an empty home, as CI runs.
That is ``make signoff`` with ``--release`` in place of ``--record``: every level from its RTL to GDS and views at 8 layout threads, the whole sign-off command on each level, one at a time (quarter, replay partition, then the top), and the project's own checks.
It took 2 hours 27 minutes (12:38 to 15:05).
Sign-off refuses to record figures in a release run, so each level's figures were compared with ``runs/signoff.csv`` as committed (the ``record`` check), and all three passed that comparison.

The logs are ``runs/release_1_0_frb_quarter.txt``, ``runs/release_1_0_frb_replay.txt``, ``runs/release_1_0_frb_top.txt`` and ``runs/release_1_0_checks.txt``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - layout
     - setup / hold (all modes and corners)
     - failed
   * - ``frb_quarter``
     - SIGNOFF PASS, 29 checks pass
     - DEF md5 dc983775, as in its whole run with ``--record``
     - +29.1 / +10.1 ps
     - none
   * - ``frb_replay``
     - SIGNOFF PASS, 29 checks pass
     - DEF md5 7340ff84, as in its whole run with ``--record``
     - +39.9 / +11.0 ps
     - none
   * - ``frb_top``
     - SIGNOFF FAIL, 27 checks pass
     - run T9 of ``runs/top_closure.rst``, DEF md5 8a2a1127
     - +19.7 / +2.6 ps
     - ir, clocks (port skew), electrical (one slew pin)

The top's failures are the rows of ``signoff/pending``; a release run does not let a pending row stand, so they fail rather than stay open.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew25134/A 0.3435 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 16.886 % (at most 2), 118 mV at clkbuf_4_0__f_trunk_tap_west_column_u_quarter0_net_12440
           fail drop/VSS: 15.363 % (at most 2), 108 mV at clkbuf_4_6__f_trunk_tap_west_column_u_quarter0_net_12440
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.0572 ns (at most 0.0476), u_west_column.west_slot_req_q$_SDFF_PP1_/CLK at 0.5475, mean 0.6047
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL frb_top (not signed off): 27 passed; failed: ir, clocks, electrical

Targets against measured figures
--------------------------------

Figures of the top come from this run and the own checks after it, on layout T9.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - state
   * - requests per cycle at 32 lanes
     - 1.0
     - 1.000 at every level
     - met
   * - routed setup and hold, every level
     - not negative
     - quarter +29.1 / +10.1 ps, replay partition +39.9 / +11.0 ps, top +19.7 / +2.6 ps
     - met
   * - DRC, LVS, equivalence, RTL check, gate-level runs, crossings
     - pass
     - pass at every level (DRC on the default draw of windows)
     - met
   * - mutants caught by the design's own bench (all, control)
     - 85%, 70%
     - quarter 93.3%, 95%; replay partition 96.7%, 90%; top 93.3%, 85%
     - met
   * - lines and branches covered by the design's own bench
     - 90% each
     - quarter 100%, 100%; replay partition 99.6%, 97.8%; top 99.8%, 98.8%
     - met
   * - static IR drop
     - 1% partitions, 2% top
     - quarter 0.43%, replay partition 0.39%, top 16.9% (VDD) and 15.4% (VSS)
     - top missed
   * - port skew at the top
     - 47.6 ps
     - 57.2 ps at SS, 59.5 ps at TT, 61.5 ps at FF
     - missed
   * - slew at every pin
     - 320 ps
     - top: ``load_slew25134/A`` at 343.5 ps (SS), 329.2 ps (TT), 322.0 ps (FF)
     - missed
   * - clock slew at register pins
     - 60 ps at TT
     - met at every level (the top's pin at 66.5 ps on layout T5 is mended)
     - met
   * - insertion delay
     - 650 ps
     - quarter 282.9 ps, replay partition 244.5 ps, top 662.8 ps
     - top missed
   * - tap spread at SS
     - 15 ps
     - 39.7 ps
     - missed
   * - hold cells
     - under 7% of cell area
     - quarter 5.10%, replay partition 0.63%, top 13.89%
     - top missed
   * - skew between flops of neighbouring partitions
     - 120 ps
     - flat: 55.5 to 93.9 ps between partitions; from the top's columns 73.4 to 131.6 ps, with misses from the east column to quarters 0, 1 and 3 (127.1, 131.6, 122.3 ps) and from the west column to quarter 3 (131.2 ps)
     - missed
   * - flat timing with each level's SPEF
     - met in func and shift at SS and FF
     - setup +8.5 ps (func SS); hold -0.3 ps at FF on ``east_lane[2387]`` in both modes, every partition's own hold +10.1 ps or more
     - hold missed by 0.3 ps
   * - floorplan check, scan shift, four-state netlist run, stitched-netlist equivalence
     - pass
     - pass
     - met

Pending rows at the release
---------------------------

These rows of ``signoff/pending`` stood at commit 0353cb3, each with its reason in the file:

* ``frb_top:ir``: static drop 16.9% and 15.4% against 2%, in the M8 and M9 mesh, the M5 straps, the stacks and the rails; a denser mesh reads 5.2% but its stacks take the lane wires' M6 tracks.
* ``frb_top:clocks:port_skew/*``: the west column's registers are clocked early and the east column's late, and the column trees spread under each tap.
* ``tap_spread``, ``insertion``, ``hold_cells``, ``column_skew``: the misses of the own target scripts, all of them from the clock trunk and column trees that the H-tree was meant to replace.

The row for the slew pin had been removed at the release commit on the expectation that the ECO's repeated slew rounds would mend it.
They did not (review row S23), and the row is back after the release with the release's figures.
The flat hold miss of 0.3 ps has no row at the release; it has one after it.

Not run or not checked
----------------------

* ``make release`` stops starting new jobs when one of the own checks fails, so ``check-floorplan`` and ``scan-shift`` did not run inside it; both were run afterwards in the same clone and passed (end of ``runs/release_1_0_checks.txt``). The own checks now run with ``-k``.
* The DRC group ran on the default draw of windows (364 of 1,820); T5, whose layout differs from T9 only by the ECO, was also clean on ``--seed 2`` and ``--seed 3``. No other draw was run on T9.
* ``make handoff`` ran in the same clone after the release and passed (exit 0): the merged GDS holds every partition where the DEF places it, the flat netlist links with 266,134 leaf cells and none without a Liberty cell, each SDC reads back with no constraint missing, and each of the flat netlist's three modules is proved equal to its RTL with ``scan_en`` at 0.
* The release's figures are not in ``runs/signoff.csv``. A whole run of the top with ``--record`` on the same layout followed it (``runs/signoff_frb_top.txt``): SIGNOFF OPEN with the same figures (setup +19.7 ps, hold +2.6 ps), and its rows replace T5's. The partitions' rows are those of their whole runs, which the release run matched.
