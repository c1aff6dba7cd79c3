Top closure runs
================

The top's whole sign-off run on the layout of commit 23a43a5 failed on DRC (V7.M7.EN.1), slew, the equivalence of quarter 0's scan inputs and the record, with IR drop and port skew open (``runs/signoff_frb_top.txt`` before this work).
These runs took the top through the fixes below, each judged on sign-off's own checks.
Every layout run used 8 threads, and every sign-off run 4 cores.

Changes
-------

* Scan chains 0 to 3 enter quarter 0 straight from their ports, as in the RTL, and the top's flops follow the replay partition. The setup of ``scan_in[0:3]`` is false in functional mode (hold kept), and sign-off lists the four inputs as a crossing of scheme ``other`` into quarter 0 in that mode.
* Every stage from global route on reads the constraints again once the tree is propagated and its wires estimated or extracted.
* Hold repair never sizes a buffer down into a hold cell (``-skip_size_down``), and at the top the routed repair keeps the hold cells barred, since it used them as slew buffers on long wires.
* Each cut-back supply via keeps at least 11 nm of metal beyond its own cuts.
* The partitions were routed again with these changes and passed their whole runs (quarter setup +29.1 ps, hold +10.1 ps; replay partition +39.9 ps, +11.0 ps).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
   * - T1
     - trunk, the changes above, hold cells free in the routed repair
     - flow: setup +2.4 ps, hold -1.1 ps, hold cells 12.96% (from 16.98%), 56,636 cells (from 61,066). Sign-off: setup -7.8 ps (``core_rst_n`` to ``u_east_column.lane_reset_n_q[0]``), hold -4.0 ps at 21 west lane inputs, 43 pins over the slew limit at SS (up to 475 ps, at repair buffers that had become hold cells), one clock pin at 65.1 ps at TT, port skew 57.8 ps, IR 16.9% and 15.2%
   * - T2
     - H-tree (``runs/top_clock_htree.rst``)
     - 23 router violations at the west column, stopped
   * - T3
     - T1 from global route, hold cells barred in the routed repair
     - sign-off: setup -4.9 ps (``u_quarter0/grp_holds[1]`` to ``u_regroup.fifo_count_q[1]``), hold -4.6 ps at 34 west lane inputs, 18 pins over the slew limit at SS, all on wires whose driver was a ``BUFx24`` or a partition output
   * - T4
     - T3 with the ECO of commit 94d57c5 (clock pins held to 80 ps at SS, wires split where the driver has no larger size, port hold margin 16 ps)
     - flow: setup +1.3 ps, hold +9.2 ps, hold cells 13.90%, 58,145 cells. Sign-off timing reports: setup -2.0 ps at func SS (``core_rst_n`` to ``u_east_column.lane_reset_n_q[0]``), hold +1.8 ps at FF, 3 pins over the slew limit at SS (worst 420 ps on a 303 um wire from a ``BUFx24`` that the flow's extraction reads under its aim); equivalence and crossings pass

The ECO's split buffers land where the legaliser finds room, up to 70 um from the wire's middle where the middle lies over a partition.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 23a43a5)
     - T4
   * - setup / hold, sign-off (ps)
     - +6.3 / +3.5
     - -2.0 / +1.8 (timing reports of the group run)
   * - pins over the slew limit at SS
     - 3
     - 3
   * - equivalence, RTL check of quarter 0's scan inputs
     - fail
     - pass (equivalence; RTL check in the group run)
   * - hold cells, share of cell area
     - 16.98%
     - 13.90%
   * - cells of the top
     - 61,066
     - 58,145
   * - tap spread at SS / latest flop
     - 55.1 / 663.6 ps
     - 39.8 / 647.0 ps
   * - flat timing, func SS setup / FF hold
     - -62.7 / -37.4 ps
     - +1.7 / +10.0 ps

Not checked
-----------

* No whole sign-off run of the top on T4; its check groups ran separately (``runs/signoff_frb_top.txt``), and the DRC group with one seed only.
* The H-tree and the denser power grid are not in this layout.
