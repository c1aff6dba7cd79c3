Batik-FRB port budgets
======================

Every signal between two levels leaves a register on one side and, with a few exceptions noted below, enters a register on the other.
The top only wires it, with repeaters, so each budget splits one core clock cycle between the sending level, the top's wire and the receiving level.
The budgets are set once here and typed into the SDC of each level and into its sign-off configuration, which holds the SDC to them.

All delays count from the clock arrival at one reference register of the level that owns the port, the register whose arrival lies nearest the mean over the level's registers, as sign-off picks it.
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

Derivation
----------

An input budget is what happens outside the level before the pin: the sender's clock to output, the top's wire and repeaters, and the clock allowance.
An output budget is what happens after the pin: the top's wire, the receiver's setup and the clock allowance.
The level keeps the rest of the 922 ps.

.. list-table::
   :header-rows: 1

   * - path
     - sender
     - top's wire
     - receiver
     - clock
     - sum
     - budget
   * - west column to a quarter (``lane_in``)
     - 90
     - 180
     -
     - 30
     - 300
     - 300 in
   * - quarter to east column (``lane_out``)
     -
     - 180
     - 25
     - 30
     - 235
     - 240 out
   * - west column or register block to the replay partition
     - 90
     - 80
     -
     - 30
     - 200
     - 200 in
   * - replay partition to a column or the register block
     -
     - 80
     - 25
     - 30
     - 135
     - 150 out
   * - replay partition to the south registers
     -
     - 220
     - 25
     - 30
     - 275
     - 280 out
   * - reset copy into a partition (``rst_n``)
     - 90
     - 380
     -
     - 30
     - 500
     - 550 in
   * - hop, receiving side
     - 222
     - 150
     -
     - 28
     - 400
     - 400 in
   * - hop, sending side
     -
     - 150
     - 522
     - 28
     - 700
     - 700 out

All figures are in ps.

Hops between the replay partition and the quarters
--------------------------------------------------

The slot command, the mask bus, the correction results, the page pulls and the regrouping link all take one cycle over the top.
The top takes the 150 ps hop and the clock allowance.
The sending level needs only its register and a port buffer, about 130 ps, and we give it 222 ps.
The receiving level keeps 522 ps, because several of these inputs fan out into logic before their first register: ``cmd_pass`` and ``cmd_write`` steer all 960 lane bits of a quarter, and ``cmd_issue`` updates the quarter's part queue count.
The shares add up to 924 ps, so the 2 ps over the cycle come out of the clock allowance, which is 28 ps on a hop.
Every hop output then has an external delay of 700 ps, and every hop input 400 ps.

The same split serves the injection command from the core-side register block, the regrouping link in the top and, in functional mode, the scan connections between partitions.

Lane words and the columns
--------------------------

* ``lane_in`` leaves the west column register and crosses its quarter on M6 to the lane's pins on the inner edge. The quarter keeps 622 ps to its stage 2 register.
* ``lane_out`` crosses the quarter back to the east column register, and its sum is rounded up.
* The replay partition is 146.9 um wide in a strip of 252.7 um, so its flanks are about 53 um wide and its edges lie about 55 um from either column. One segment of about 80 ps reaches a column, and the output budget is rounded up.
* The core-side register block sits in a flank of the replay strip, as far from the partition as the columns, so its commands and answers get the same 200 ps and 150 ps.
* The park and release outputs run over both southern quarters to the south band, about 310 um on M7 in three segments.

Reset copy
----------

The top registers ``core_rst_n`` near its pin on the west edge of the replay strip and sends the copy to every partition through a buffered tree.
The farthest partition pin is about 430 um away, four segments or about 380 ps.
With the register and the clock allowance the input delay of ``rst_n`` comes to 500 ps, and we set 550 ps.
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

How the figures were measured
-----------------------------

The partitions' columns below come from their whole sign-off runs on the final layouts (``runs/signoff_frb_quarter.txt``, ``runs/signoff_frb_replay.txt``), and the top's from the timing reports of its whole sign-off run on layout T5 (``runs/signoff_frb_top.txt``, run T5 of ``runs/top_closure.rst``).
Each figure is the worst slack of a path that starts or ends at a port of the group, setup in ``func`` at SS and hold in ``func`` at FF, which are the worst corners for every group.
They are read from sign-off's endpoint tables, which keep only the worst path of each endpoint.
A port path hidden behind a worse path to the same register does not show, and it has at least that register's slack.
The worst slack of each level lies inside it, at +29.1 ps of setup (at the SRAM write data) and +10.1 ps of hold in the quarter, and at +39.9 ps and +11.0 ps in the replay partition.

Lane quarter
------------

The quarter's reference register is ``g_lane[4].u_lane.lane_out[40]`` at 251.1 ps at SS in sign-off's run.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - from or to
     - max
     - min
     - setup SS
     - hold FF
   * - ``lane_in``
     - in
     - west column
     - 300 ps
     - 40 ps
     - +443.3 ps
     - +18.3 ps
   * - ``lane_out``
     - out
     - east column
     - 240 ps
     - 0
     - +225.6 ps
     - +56.4 ps
   * - ``rst_n``
     - in
     - reset copy
     - 550 ps
     - 20 ps
     - +227.9 ps
     - +14.4 ps
   * - ``cmd_*``, ``mask_*``, ``page_pull``
     - in
     - replay partition
     - 400 ps
     - 20 ps
     - +87.9 ps (``cmd_issue``)
     - +18.1 ps
   * - ``inject_*``
     - in
     - core-side register block
     - 400 ps
     - 20 ps
     - +136.0 ps
     - +28.0 ps
   * - ``grp_step_*``, ``grp_take``, ``grp_lead``, ``grp_buffer``
     - in
     - regrouping link
     - 400 ps
     - 20 ps
     - +351.8 ps
     - +11.6 ps
   * - ``ecc_*``, ``page_valid``, ``page_number``, ``page_lanes``, ``page_more``
     - out
     - replay partition
     - 700 ps
     - 0
     - +30.6 ps (``ecc_double``)
     - +48.6 ps
   * - ``grp_line*``, ``grp_part``, ``grp_holds``, ``grp_room``, ``grp_load_*``
     - out
     - regrouping link
     - 700 ps
     - 0
     - +54.2 ps
     - +48.0 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - next partition (func)
     - 400 ps, 700 ps
     - 20 ps, 0
     - +268.8 ps, +67.6 ps
     - +36.7 ps, +52.9 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - in, out
     - tester (shift)
     - 3000 ps
     - 0
     - +6716.8 ps, +6815.6 ps
     - +16.7 ps, +52.9 ps

Replay partition
----------------

The replay partition's reference register is ``u_fault_table.u_masks.g_row[60].row_q[21]`` at 218.7 ps at SS in sign-off's run.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - from or to
     - max
     - min
     - setup SS
     - hold FF
   * - ``in_valid``, ``in_header``
     - in
     - west column
     - 200 ps
     - 30 ps
     - +303.7 ps
     - +25.5 ps
   * - ``slot_req``
     - out
     - west column
     - 150 ps
     - 0
     - +419.0 ps
     - +129.5 ps
   * - ``out_valid``, ``out_replay``, ``out_header``
     - out
     - east column
     - 150 ps
     - 0
     - +447.0 ps
     - +52.4 ps
   * - ``park_*``, ``release_*``
     - out
     - south registers
     - 280 ps
     - 0
     - +466.4 ps
     - +54.7 ps
   * - ``rst_n``
     - in
     - reset copy
     - 550 ps
     - 20 ps
     - +82.9 ps
     - +36.0 ps
   * - ``cmd_*``, ``mask_*``, ``page_pull``
     - out
     - quarters
     - 700 ps
     - 0
     - +60.4 ps (``cmd_entry``)
     - +50.7 ps
   * - ``ecc_*``, ``page_valid``, ``page_number``, ``page_lanes``, ``page_more``
     - in
     - quarters
     - 400 ps
     - 20 ps
     - +71.4 ps (``ecc_valid``)
     - +21.5 ps
   * - ``xfer_*``
     - in
     - regrouping link
     - 400 ps
     - 20 ps
     - +313.2 ps
     - +22.2 ps
   * - ``reg_valid``, ``reg_op``, ``reg_data``, ``reg_mask``
     - in
     - core-side register block
     - 200 ps
     - 30 ps
     - +530.2 ps
     - +17.0 ps
   * - ``reg_done``, ``reg_rdata``, ``ring_nonempty``
     - out
     - core-side register block, interrupt synchroniser
     - 150 ps
     - 0
     - +557.3 ps
     - +58.0 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - next partition (func)
     - 400 ps, 700 ps
     - 20 ps, 0
     - +239.2 ps, +71.2 ps
     - +44.8 ps, +57.1 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - in, out
     - tester (shift)
     - 3000 ps
     - 0
     - +6687.2 ps, +6819.2 ps
     - +24.8 ps, +57.1 ps

Across both levels
------------------

The budgets are only a split, so the final test is flat timing of both levels together, with each level's final netlist and extracted parasitics, clocks propagated and 5% OCV (``runs/flat_routed.txt``: layout T13 and the partitions' layouts of their whole runs).
It meets setup at SS by 8.5 ps, on the quarters' SRAM write data inputs, and hold at FF by 3.4 ps; no top port is among the ten worst setup endpoints of ``core_clk``.
The same run on T4's layout also gave the worst slack of every crossing between the levels, summarised here as the worst over the four quarters; on T13 the replay partition to the quarters reads +89.4 ps and +64.7 ps, and the other rows were not read again.

.. list-table::
   :header-rows: 1

   * - crossing
     - setup SS
     - hold FF
   * - replay partition to quarters
     - +79.6 ps
     - +69.0 ps
   * - quarters to replay partition
     - +151.3 ps
     - +81.8 ps
   * - quarters to regrouping link
     - +62.9 ps
     - +99.4 ps
   * - regrouping link to quarters
     - +243.9 ps
     - +140.8 ps
   * - west column to quarters
     - +114.8 ps
     - +56.1 ps
   * - quarters to east column
     - +93.4 ps
     - +17.8 ps
   * - register block to quarters
     - +74.4 ps
     - +163.9 ps
   * - reset copy to quarters
     - +137.0 ps
     - +257.1 ps
   * - scan chain into quarters 1 to 3
     - +268.2 ps
     - +62.5 ps
   * - west column to replay partition
     - +283.2 ps
     - +75.5 ps
   * - replay partition to columns
     - +159.9 ps
     - +11.6 ps
   * - replay partition to south registers
     - +268.7 ps
     - +23.3 ps
   * - regrouping link to replay partition
     - +227.0 ps
     - +132.7 ps
   * - register block to replay partition
     - +427.1 ps
     - +61.9 ps
   * - reset copy to replay partition
     - +138.9 ps
     - +204.7 ps
   * - scan chain into replay partition
     - +286.9 ps
     - +152.9 ps

Top
---

The top's port delays are the specification's.
The resets take the budget of their edge: ``core_rst_n`` that of the west pins and ``fabric_rst_n`` that of AHB-Lite.
In functional mode chains 0 to 3 take the west budget and chain 4 that of AHB-Lite.
The setup of ``scan_in[0:3]`` is false in functional mode, since those ports drive quarter 0's scan inputs with no register of the top between, and no flop takes them while ``scan_en`` is 0. Their hold check stays.

The top counts its budgets from ``u_west_column.west_lane_q[2807]`` at 590.8 ps (``core_clk``) and ``u_ahb_slave.read_data_q[24]`` at 311.0 ps (``fabric_clk``) at SS in the flow and the flat timing.
Sign-off, on its own extraction, picks ``u_west_column.west_lane_q[2702]`` at 604.4 ps for ``core_clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
     - setup SS
     - hold FF
   * - ``west_lane``
     - core
     - 380 ps
     - 30 ps
     - +84.2 ps
     - +2.4 ps
   * - ``west_valid``, ``west_header``
     - core
     - 380 ps
     - 30 ps
     - +231.3 ps
     - +64.8 ps
   * - ``core_rst_n``
     - core
     - 380 ps
     - 30 ps
     - +25.7 ps
     - +66.2 ps
   * - ``west_slot_req``
     - core
     - 380 ps
     - 0
     - +123.2 ps
     - +119.4 ps
   * - ``east_*``
     - core
     - 430 ps
     - 0
     - +89.1 ps
     - +50.5 ps
   * - ``south_*``
     - core
     - 520 ps
     - 0
     - +65.5 ps
     - +56.4 ps
   * - AHB-Lite inputs, ``fabric_rst_n``
     - fabric
     - 1250 ps
     - 100 ps
     - +300.7 ps
     - +329.8 ps
   * - AHB-Lite outputs, ``irq_fault``
     - fabric
     - 1250 ps
     - 0
     - +208.1 ps
     - +79.2 ps
   * - ``scan_in[0:3]`` (func)
     - core
     - 380 ps
     - 30 ps
     - false path
     - +209.1 ps
   * - ``scan_in[0:3]``, ``scan_in[4]``, ``scan_out`` (shift)
     - both
     - 3000 ps
     - 0
     - +6328.6 ps, +6276.2 ps at worst
     - +22.2 ps, +66.9 ps at worst

Every crossing between ``core_clk`` and ``fabric_clk`` is bounded by 952 ps, the core clock period, with its hold check removed.

The top's two readings differ at the east and south outputs.
On T4 the flat timing read ``east_lane[1919]`` at +1.7 ps and ``south_release_valid`` at +3.5 ps at SS, against +88.7 ps and +61.5 ps for those groups in sign-off's reports on the same layout, and on T11 it read ``south_release_valid`` at -13.6 ps against sign-off's +64.1 ps, both counting from ``u_west_column.west_lane_q[1561]``.
The cause is the timer, not the budgets.
Read again with OpenROAD's timer on sign-off's own layout, SS parasitics and constraints (T13), a setup check at an output takes the reference register's late clock arrival as its capture time (647.0 ps, with the late derate) and credits no common clock path, and a hold check at an output its early arrival (561.8 ps).
The flat run and the flow take the early arrival in that setup check (561.8 ps) and credit the clock path that the launching register shares with the reference register (7.6 ps, the trunk root alone, for the south outputs).
Sign-off's reading is therefore kinder at the ports by the reference register's spread between early and late arrival, 85 ps at SS, less that credit.
The flow keeps to the stricter reading, and stage ``10_mend`` gives every path through a top port 12 ps of setup at SS with no credit at all, so that it holds whichever register the budgets count from (review S32).
The layout run itself read setup +6.7 ps and hold +3.5 ps on T5, and sign-off's whole run +19.7 ps and +2.4 ps; on T9 the layout run read +11.2 ps and +3.6 ps, and sign-off's release run +19.7 ps and +2.6 ps; on T10 the layout run read -20.9 ps and -0.2 ps, and sign-off's whole run -20.8 ps and +1.3 ps; on T11 the layout run read +11.2 ps and +4.3 ps, and sign-off's whole run +19.7 ps and +2.9 ps; on T13 the layout run reads +19.7 ps and +4.3 ps, and sign-off's whole run +19.7 ps and +2.9 ps.
The west lane inputs and east lane outputs count from one reference register with no common clock path credited, so at FF the 5% derates alone open about 40 ps against their 30 ps and 0 hold budgets, and most of the top's hold cells stand there.

What rests on estimates
-----------------------

The unit delays come from the SS Liberty with estimated wire loads, before any layout.
The SRAM access times behind the quarters' and the replay partition's inner paths come from typical-only views, derated by 10%, so those figures are estimates too.
At the first synthesis the hop groups that were measured met the present split with 84 ps or more to spare, with ideal clocks and before repair (``runs/synth_first.rst``).
The budgets were checked again on the placed partitions by the early sign-off run, and on the final layouts as the tables above give.

Not measured
------------

* The top's share of a budget alone (the wire and repeaters between two partition pins) was not measured on the layout. Only the whole path is timed, by the flat run.
* The unit delays of the derivation were not measured again on the final layouts.
* The flat run's table of crossings between levels was read on T4's layout and, but for its first row, not again on T5, T9, T10, T11 or T13.
* The top's column of port-group slacks is from T5's whole run, and was not read again on T9, T10, T11 or T13. T13 is T9 with a functional ECO in the fabric domain and SLVT cells on its port paths, and its overall slacks are above.
