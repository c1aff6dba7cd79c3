Batik-FRB port budgets
======================

Every signal between two levels leaves a register on one side and, with a few exceptions noted below, enters a register on the other.
The top only wires it, with repeaters, so each budget splits one core clock cycle between the sending level, the top's wire and the receiving level.
The budgets are set once here and typed into the SDC of each level and into its sign-off configuration, which holds the SDC to them.

All delays count from the mean clock arrival at the registers of the level that owns the port, as sign-off measures them.
Figures are for the slow corner (SS, 0.63 V, 100 C) with the 5% late derate.

Cycle and unit delays
---------------------

We start from these figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - usable cycle
     - 922 ps
     - 952 ps less 30 ps of setup uncertainty
   * - flop clock to output
     - 90 ps
     - DFFHQNx2 RVT into 2.5 fF, 84 ps in the SS Liberty, derated
   * - flop setup
     - 25 ps
     - DFFHQNx2 RVT, 22 ps in the SS Liberty, rounded up
   * - repeated segment of 125 um on M6
     - 85 ps
     - BUFx6f into 23 fF (67 ps) and 18 ps of wire at 11.9 ohm and 0.176 fF a micron
   * - wire over a quarter on M6
     - 180 ps
     - two such segments, about 250 um with the drop to the inner edge, derated
   * - hop of about 190 um on M7
     - 150 ps
     - two segments of 95 um and the split to the two quarters of a pair, derated
   * - clock allowance
     - 30 ps
     - spread of tap arrivals (15 ps) and of the port registers about their level's mean

Hops between the replay partition and the quarters
--------------------------------------------------

The slot command, the mask bus, the correction results, the page pulls and the regrouping link all take one cycle over the top.
Of the 922 ps, the top's wire takes 178 ps (the 150 ps hop and the clock allowance).
The sending level needs only its register and a port buffer, about 130 ps, and we give it 222 ps.
The receiving level keeps the remaining 522 ps, because several of these inputs fan out into logic before their first register: ``cmd_pass`` and ``cmd_write`` steer all 960 lane bits of a quarter, and ``cmd_issue`` updates the quarter's part queue count.
So every hop output has an external delay of 178 + 522 = 700 ps, and every hop input 222 + 178 = 400 ps.

The same split serves the injection command from the core-side register block, the regrouping link in the top and, in functional mode, the scan connections between partitions.

Lane words and the columns
--------------------------

* ``lane_in`` leaves the west column register and crosses its quarter on M6 to the lane's pins on the inner edge: 90 + 180 + 30 = 300 ps. The quarter keeps 622 ps to its stage 2 register.
* ``lane_out`` crosses the quarter back to the east column register: 180 + 25 + 30 = 235 ps, which we round to 240 ps.
* The replay partition is 137 um wide in a strip of about 245 um, so its edges lie some 54 um from either column. One segment of about 80 ps reaches a column. Its west inputs get 90 + 80 + 30 = 200 ps, and its outputs to either column 80 + 25 + 30 = 135 ps, rounded to 150 ps.
* The core-side register block sits in the flank of the replay strip, as far from the partition as the columns, so its commands and answers get the same 200 ps and 150 ps.
* The park and release outputs run over both southern quarters to the south band, about 310 um on M7 in three segments: 220 + 25 + 30 = 275 ps, rounded to 280 ps.

Reset copy
----------

The top registers ``core_rst_n`` near its pin on the west edge of the replay strip and sends the copy to every partition through a buffered tree.
The farthest partition pin is about 430 um away, four segments or about 380 ps.
With the register and the clock allowance the input delay of ``rst_n`` is 500 ps, and we set 550 ps.
Each partition keeps 372 ps for its own reset tree to its stage 2 registers.

Minimum delays
--------------

Hold is checked against the shortest outside path.
A lane word always passes two repeaters, so ``lane_in`` has a minimum of 40 ps.
Hop inputs, which may come from a register next to the partition's edge, have 20 ps, and inputs from the columns and the core-side register block 30 ps, as the west pins have.
Every output has a minimum of 0 ps.

Shift mode
----------

In shift mode both clocks run at 10 ns.
The functional ports keep the delays above, and the scan ports take the tester's 3.0 ns, as at the top.
The flow leaves ``scan_en`` free with the same 3.0 ns, so that shift paths get hold repair, and sign-off holds it by case analysis.

Lane quarter
------------

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - from or to
     - max
     - min
   * - ``lane_in``
     - in
     - west column
     - 300 ps
     - 40 ps
   * - ``lane_out``
     - out
     - east column
     - 240 ps
     - 0
   * - ``rst_n``
     - in
     - reset copy
     - 550 ps
     - 20 ps
   * - ``cmd_*``, ``mask_*``, ``page_pull``
     - in
     - replay partition
     - 400 ps
     - 20 ps
   * - ``inject_*``
     - in
     - core-side register block
     - 400 ps
     - 20 ps
   * - ``grp_step_*``, ``grp_take``, ``grp_lead``, ``grp_buffer``
     - in
     - regrouping link
     - 400 ps
     - 20 ps
   * - ``ecc_*``, ``page_valid``, ``page_number``, ``page_lanes``, ``page_more``
     - out
     - replay partition
     - 700 ps
     - 0
   * - ``grp_line*``, ``grp_part``, ``grp_holds``, ``grp_room``, ``grp_load_*``
     - out
     - regrouping link
     - 700 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - next partition (func)
     - 400 ps, 700 ps
     - 20 ps, 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - in, out
     - tester (shift)
     - 3000 ps
     - 0

Replay partition
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - from or to
     - max
     - min
   * - ``in_valid``, ``in_header``
     - in
     - west column
     - 200 ps
     - 30 ps
   * - ``slot_req``
     - out
     - west column
     - 150 ps
     - 0
   * - ``out_valid``, ``out_replay``, ``out_header``
     - out
     - east column
     - 150 ps
     - 0
   * - ``park_*``, ``release_*``
     - out
     - south registers
     - 280 ps
     - 0
   * - ``rst_n``
     - in
     - reset copy
     - 550 ps
     - 20 ps
   * - ``cmd_*``, ``mask_*``, ``page_pull``
     - out
     - quarters
     - 700 ps
     - 0
   * - ``ecc_*``, ``page_valid``, ``page_number``, ``page_lanes``, ``page_more``
     - in
     - quarters
     - 400 ps
     - 20 ps
   * - ``xfer_*``
     - in
     - regrouping link
     - 400 ps
     - 20 ps
   * - ``reg_valid``, ``reg_op``, ``reg_data``, ``reg_mask``
     - in
     - core-side register block
     - 200 ps
     - 30 ps
   * - ``reg_done``, ``reg_rdata``, ``ring_nonempty``
     - out
     - core-side register block, interrupt synchroniser
     - 150 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - next partition (func)
     - 400 ps, 700 ps
     - 20 ps, 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - in, out
     - tester (shift)
     - 3000 ps
     - 0

Top
---

The top's port delays are the specification's.
The resets take the budget of their edge: ``core_rst_n`` that of the west pins and ``fabric_rst_n`` that of AHB-Lite.
In functional mode chains 0 to 3 take the west budget and chain 4 that of AHB-Lite.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
   * - ``west_valid``, ``west_header``, ``west_lane``, ``core_rst_n``
     - core
     - 380 ps
     - 30 ps
   * - ``west_slot_req``
     - core
     - 380 ps
     - 0
   * - ``east_*``
     - core
     - 430 ps
     - 0
   * - ``south_*``
     - core
     - 520 ps
     - 0
   * - AHB-Lite inputs, ``fabric_rst_n``
     - fabric
     - 1250 ps
     - 100 ps
   * - AHB-Lite outputs, ``irq_fault``
     - fabric
     - 1250 ps
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift)
     - both
     - 3000 ps
     - 0

Every crossing between ``core_clk`` and ``fabric_clk`` is bounded by 952 ps, the core clock period, with its hold check removed.

What rests on estimates
-----------------------

The unit delays come from the SS Liberty with estimated wire loads, before any layout.
The SRAM access times behind the quarters' and the replay partition's inner paths come from typical-only views, derated by 10%, so those figures are estimates too.
At the first synthesis every port group of both partitions met its budget with 80 ps or more to spare, with ideal clocks and before repair.
The budgets are checked again on the placed partitions by the early sign-off run, and flat timing across both levels is the final test of the split.
