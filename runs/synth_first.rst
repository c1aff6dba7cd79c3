First synthesis
===============

We synthesized each level on its own as soon as the first lane quarter and replay partition RTL built, at 32 and at 16 lanes per cycle.
The partitions are black boxes at the top, so the top's netlist is the same at both lane counts.
The run decided the lane count and moved the split of the hop budgets between the partitions.

Commands
--------

::

   make synth        # build/LEVEL/synth.v
   make synth-16     # build/lanes16/LEVEL/synth.v, with FRB_LANES_16
   make equiv        # each synthesized netlist against the RTL
   signoff run signoff/LEVEL.toml --early build/LEVEL/synth.v

Cell counts
-----------

Cells are standard cells and macros of the synthesized netlist, before scan, placement and repair.
Area includes the SRAM macros.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells at 32
     - registers at 32
     - area at 32 (um2)
     - cells at 16
     - registers at 16
     - area at 16 (um2)
   * - ``frb_quarter``
     - 4
     - 30,670
     - 9,853
     - 16,260
     - 28,862
     - 9,354
     - 15,927
   * - ``frb_replay``
     - 1
     - 35,641
     - 8,043
     - 7,117
     - 34,754
     - 8,043
     - 7,114
   * - ``frb_top``
     - 1
     - 22,493
     - 8,667
     - 3,392
     - 22,493
     - 8,667
     - 3,392
   * - block
     -
     - 180,814
     -
     -
     - 172,614
     -
     -

Both counts fall short of the planned 255,000 cells, and 32 lanes per cycle comes nearest, so ``LANES_PER_CYCLE`` stays at 32.
Halving the log path saves only 1,800 cells a quarter, because the pass-through stays eight lanes wide and the registers of the lane pipeline dominate.
Every level is far below its sign-off size bar of 1.5 times its planned cells.
SLVT cells are 3% of the quarter, 6% of the replay partition and under 0.2% of the top, well inside the 32% limit.

Worst paths
-----------

Synthesis met 952 ps at every level by its own estimate of the layout, by 5 ps in the quarter, 4 ps in the replay partition and 14 ps or more at the top.
Timed with ideal clocks and wires by fan-out alone, before any buffering of wide nets, the worst paths are:

* Quarter, -62 ps: the page grouping of a report read, from ``u_pages.held_q[0]`` (fan-out 38) through the page compare to ``u_pages.page_more``.
* Replay partition, -130 ps: the de-duplication look-up, from ``u_fault_table.u_engine.page_q[6]`` through the compare against all 32 slots to ``u_fault_table.u_engine.quarters_q[0]``, and on to the ring's write pointer. This is the look-up and slot record in one cycle that the specification asks for, and it is the first candidate for closer work in the layout.
* Top, +33 ps: the regrouping link's queue count, ``u_regroup.fifo_head_q[1]`` to ``u_regroup.fifo_count_q[1]``.

::

   Endpoint u_fault_table.u_engine.quarters_q[0]$_SDFFE_PP0P_/D, slack -130.4024
   Startpoint u_fault_table.u_engine.page_q[6]$_SDFF_PP0_/CLK, rising edge of core_clk
   Endpoint u_pages.page_more$_SDFF_PP0_/D, slack -62.5179
   Startpoint u_pages.held_q[0]$_SDFFE_PP0P_/CLK, rising edge of core_clk

Hop budgets
-----------

The first split gave each side of a hop between the partitions half of what the top's wire leaves, 550 ps of external delay both ways.
The quarter then missed at its inputs, because ``cmd_issue`` updates the part queue count and ``cmd_pass`` and ``cmd_write`` steer all 960 lane bits before the first register, while the replay partition's command outputs needed only about 100 ps from their registers.
We moved the split to 222 ps for the sender and 522 ps for the receiver, so hop outputs now have 700 ps and hop inputs 400 ps (see the budget note).

.. list-table::
   :header-rows: 1

   * - port group, ideal clocks
     - slack at 550 / 550 ps
     - slack at 700 / 400 ps, final netlists
   * - quarter ``cmd_issue`` (in)
     - -65.5 ps
     - +84.2 ps
   * - quarter ``cmd_write`` (in)
     - +31.0 ps
     - +178.1 ps
   * - quarter ``ecc_valid`` (out)
     - +285.3 ps
     - +97.2 ps
   * - replay ``cmd_entry`` (out)
     - +270.5 ps
     - +99.7 ps
   * - replay ``ecc_valid`` (in)
     - +103.9 ps
     - +278.1 ps

Synthesis also counted its estimated clock tree (149 ps in the replay partition) against every port, which sign-off does not, since the port delays count from the registers' mean clock arrival.
That alone made the replay partition miss by 21 ps at ``cmd_entry``.
The synthesis script now gives the estimate no tree depth at the ports, and the miss went away.

Checks
------

* The equivalence checker proved each synthesized netlist equal to its RTL (quarter, replay partition and top).
* The early sign-off run on each synthesized netlist passed lock, sdc, constrained and exceptions at all three levels. At the top it could not yet judge the paths into the partitions, which have no Liberty, nor whether the ring level's exception matches a path.

Not checked, or failed
----------------------

* Hold is not timed at synthesis.
* The SRAM views are typical only, so every path through an SRAM is an estimate.
* The top was synthesized from its RTL before the quarter's grouping ports changed. The top's RTL then named ``grp_load_any``, which the quarter had replaced, and failed to elaborate, so the top's figures must be taken again once both agree.
* Nothing is placed yet, so no figure here includes scan, wire or repair.
