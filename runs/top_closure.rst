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
   * - T5
     - T4 from its hold stage, with the ECO and final stages extracting as sign-off does (commit f98f9ed, section Extraction)
     - flow, on sign-off's extraction: setup +6.7 ps, hold +3.5 ps, hold cells 13.89%, 58,152 cells. Sign-off's whole run with ``--record`` (``runs/signoff_frb_top.txt``): SIGNOFF OPEN, 26 checks pass, setup +19.7 ps and hold +2.4 ps over every mode and corner, DRC clean on the default draw and on ``--seed 2`` and ``--seed 3``; open: IR 16.9% and 15.4%, port skew 57.7 ps, one clock pin at 66.5 ps at TT, one pin over the slew limit at SS (``load_slew25134/A``, 329.2 ps)
   * - T6
     - T5's flow with grid C of ``runs/top_power_grid.rst``, from the grid stage
     - routed with no router violation, but setup -213.8 ps (TNS -16,840 ps) after the routed repair, whose rounds were all undone; stopped
   * - T7
     - study on T5's hold stage: three more slew rounds after the ECO's setup repair, and clock pins held to 60 ps at SS instead of 80
     - the first slew round found 119 drivers over their limits (most of them clock buffers under the 60 ps aim) and its route left 63 router violations; stopped, so the clock pin at 66.5 ps at TT and the slew pin at 329.2 ps stay open
   * - T8
     - study on T5's hold stage: registers' clock pins over 60 ps at SS get a clock buffer halfway along their leaf wire (the tree's own inputs keep the 80 ps aim), and three slew rounds after the setup repair
     - flow: setup +11.2 ps, hold +3.6 ps, no router violation in any round. Read with OpenROAD on T8's final SPEF at SS and TT: ``u_south_regs.release_wave_q[1]`` no longer over (its wire split by ``eco_clock_split81872`` at 126.4, 71.0 um; the worst register clock pin left is 52.5 ps at TT), but ``load_slew25134/A`` at 359.4 ps (SS) and 348.3 ps (TT), fed by a split buffer from the second round after the repair over a 130 um route that detours on M6 and M7, and still over after the third; not taken to sign-off
   * - T9 (release 1.0)
     - T8 with the slew rounds after the setup repair run until no driver changes (commit 238d1c2), built from a fresh clone of commit 0353cb3 by ``make release``
     - flow: setup +11.2 ps, hold +3.6 ps, 58,160 cells, hold cells 13.89%. Sign-off's release run (``runs/release_1_0_frb_top.txt``): SIGNOFF FAIL, 27 checks pass, setup +19.7 ps and hold +2.6 ps over every mode and corner, clock slew met at every register pin, DRC clean on the default draw; failed: IR 16.9% and 15.4%, port skew 57.2 ps, and ``load_slew25134/A`` at 343.5 ps (SS), 329.2 ps (TT) and 322.0 ps (FF). The eight rounds after the repair upsized its drivers five times and split the wire three times, and each split buffer was legalised beside the last one, in the channel between quarters 0 and 1, since the wire's middle lies over quarter 1 (review S23). Own checks: flat hold -0.3 ps at FF on ``east_lane[2387]``, tap spread 39.7 ps, insertion 662.8 ps, the west column 131.2 ps from quarter 3 (the split clock wire, review S24)
   * - T10
     - the RTL of 79639ab (S25, S26) and the replay partition's SRAM clock level at SS (S27), with the column trees built for skew alone (S28), the ECO's sized-up drivers PLACED and far split buffers taken out (S29), and stage ``10_trim`` after the ECO (S30); flow of commit acd9109, DEF md5 a9c75748
     - flow: setup -20.9 ps, hold -0.2 ps, 59,158 cells, hold cells 13.96%, two pins over the slew limit at SS (416.5 and 344.4 ps). Sign-off's whole run with ``--record`` (``runs/signoff_frb_top.txt``, 10 cores): SIGNOFF FAIL, 25 checks pass, setup -20.8 ps at SS in ``func`` on 44 endpoints, hold +1.3 ps, DRC clean on the default draw, LVS, equivalence, gate-level runs, mutants and crossings pass; open: IR 16.7% and 15.4%, port skew 72.4 ps, five pins over the slew limit at SS (worst ``load_slew55220/A`` 431.9 ps). Own checks (``runs/targets_routed.txt``, ``runs/taps_top_routed.txt``, ``runs/flat_routed.txt``): tap spread 36.7 ps, insertion 693.0 ps, the east column 120.5 to 165.6 ps from the quarters beside it and the west column 128.5 ps from quarter 2, flat setup -20.3 ps on 47 endpoints and hold +1.0 ps
   * - T11
     - release 1.0's layout T9, rebuilt from the release's netlist and replay views, with the functional ECO of stage ``10_mend`` to the RTL of 79639ab, timed with the partitions' current views (S31); flow of commit 945f8fa, DEF md5 b48c64ae
     - flow: setup +11.2 ps, hold +4.3 ps, 58,178 cells, hold cells 13.89%. Sign-off's whole run with ``--record`` (``runs/signoff_frb_top.txt``, 10 cores): SIGNOFF OPEN, 26 checks pass, setup +19.7 ps and hold +2.9 ps over every mode and corner, DRC clean on the default draw, LVS, equivalence, the RTL check, gate-level runs (24), mutants and crossings pass; open: IR 16.9% and 15.4%, port skew 57.0 ps, one pin over the slew limit (``load_slew25134/A``, 343.5 ps). Own checks (``runs/checks_t11.txt``): tap spread 39.7 ps, insertion 662.8 ps, the columns to the quarters beside them as on T9 (at most 131.4 ps), flat hold +3.4 ps and flat setup -13.6 ps on ``south_release_valid``
   * - T13
     - T11 with the last step of stage ``10_mend`` (S32): every path through a top port timed with no clock reconvergence credit, and the cells of those under 12 ps of setup at SS moved to their SLVT twins (549 cells, no wire changed); flow of commit 8135dc0, DEF md5 6632520f
     - flow: setup +19.7 ps, hold +4.3 ps, 58,178 cells, hold cells 13.89%, SLVT 8.9% of the cells. Sign-off's whole run with ``--record`` (``runs/signoff_frb_top.txt``, 8 cores): SIGNOFF OPEN, 26 checks pass, setup +19.7 ps and hold +2.9 ps over every mode and corner, DRC clean on the default draw, LVS, equivalence, the RTL check, gate-level runs (24), mutants and crossings pass; open: IR 16.9% and 15.4%, port skew 57.0 ps, one pin over the slew limit (``load_slew25134/A``, 343.5 ps), as on T11; power 421.85 mW against T11's 421.78 mW. Own checks (``runs/checks_t13.txt``): tap spread 39.7 ps, insertion 662.8 ps, the columns to the quarters beside them as on T9 (at most 131.4 ps), flat setup +8.5 ps on the quarters' SRAM write data inputs and flat hold +3.4 ps

The ECO's split buffers land where the legaliser finds room, up to 70 um from the wire's middle where the middle lies over a partition.

T4's whole run with ``--record`` (its verdict lines are in the history of ``runs/signoff_frb_top.txt``, commit 9017c67) ended SIGNOFF OPEN: DRC on the default draw of windows, LVS, equivalence, the RTL check, gate-level runs, mutants and crossings pass, and ir, slack, clocks and electrical stay open as their pending rows say.

Extraction
----------

Sign-off read setup and slew worse than the flow on long wires.
Its extraction runs in OpenROAD on the layout read back from DEF, which makes a long straight wire one resistor with its capacitance at the ends, while the router's own extraction cuts the same wire into a ladder of 50 ohm pieces:

.. code-block:: text

   router:    86 resistors, 3,904 ohm, 61.7 fF    load_slew20762/A  289.7 ps at SS
   sign-off:  21 resistors, 3,916 ohm, 63.8 fF    load_slew20762/A  420.5 ps at SS  (one of them 2,697.9 ohm)

Totals agree, so neither extraction is wrong, but only sign-off's counts.
The same difference put the core reset's path to the east column 20 ps later in sign-off than in the flow (T4: +7.6 ps in the flow, -2.0 ps in sign-off).
With ``extraction_from_def`` the top's ECO and final stages now write DEF, extract it with OpenROAD in a session of their own as sign-off does, and read that SPEF for both corners.
A DEF read back into the router and extracted there still gave the ladder, so the router's extraction can't stand in for this step.
The ECO then runs up to eight slew rounds, a buffer that splits a wire into a partition's pin stands at the pin (halfway put it beyond the far edge of quarter 1, 130 um from the pin), and a setup repair at a 10 ps margin follows, with sizing and buffers but no clock changes.
The hold stage keeps the router's extraction: with sign-off's, its repair put a hold cell on a 70 um wire into ``u_west_column.west_lane_q[910]`` and setup fell to -219.6 ps, so that trial (T5b) was stopped.

Layout T10
----------

The RTL of 79639ab mends two faults of the fabric domain (review S25 and S26), and the replay partition's SRAM clock level now aims at SS (S27), which changes its timing views.
With both, the flow of T9 no longer routed the top: the global route overflowed after the repairs, worst in the west column beside quarter 3.
The cause was one clock tree, which the builder, working against the data paths, made of 912 buffers for 968 registers and 50 mm of wire; built for skew alone it takes 377 buffers and 23.9 mm, and the global route then ends within capacity (S28).
The ECO's first rounds then left 10 M1 shorts where a clock buffer sized up in place overlapped its neighbour, and its rounds after the setup repair stacked twelve split buffers on one link wire to quarters 0 and 1, which ended the ECO at -180.7 ps; both are mended (S29).
The ECO's setup repair stopped at -26.5 ps on east outputs whose hold cells had become idle once the budgets' reference register moved, so a stage after the ECO takes such cells out (S30).

.. code-block:: text

   ECO setup -88.1 ps at SS
   ECO setup -25.9 ps at SS after the repair
   ECO end: setup -16.1 ps at SS, hold -4.0 ps at FF
   TRIM 186 paths under the setup margin of 10 ps
   TRIM 131 hold cells taken out on 131 paths
   TRIM end: setup -20.9 ps at SS, hold -0.2 ps at FF

T10 does not reach T9's timing.
What is left under the margin is mostly the core reset's path from ``core_rst_n`` to ``u_east_column.lane_reset_n_q[0]`` (20 repair buffers across the die) and quarter outputs into the east column, whose registers the trees built for skew alone clock later than T9's (the east column stretch beside quarter 1 spreads from 619.3 to 693.0 ps at SS).
The port budgets' reference register is chosen in each corner on its own (``u_east_column.east_lane_q[303]`` at SS and ``u_west_column.west_lane_q[687]`` at FF in the flat run), which is how hold cells sized against one choice turn idle against another.

Layout T11
----------

T10 laid the whole top out again for a mend of two gates and one register's reset in the fabric domain, and lost T9's closure (review S31).
T11 keeps T9 and changes only that logic, by a functional ECO on T9's routed database.

The base is rebuilt, not copied: stages ``1_floorplan`` to ``10_eco`` lay out the release's netlist (the RTL with ``flow/release/rtl.patch`` taken back, synthesized by the same script) against the partitions' views of the release, the replay partition being laid out once more with its release settings in ``build/release``.
The release's netlist, the replay partition's release layout (DEF md5 7340ff84), the top's placement and global route come out byte for byte as in release 1.0, and the final stage run on the rebuilt ``10_eco`` gives T9's final DEF (md5 8a2a1127).

Stage ``10_mend`` (``flow/eco_mend.tcl``) then takes the layout to the current netlist:

* ``flow/eco_patch.py`` simulates the layout's netlist and the current synthesized netlist on the same 65,536 random values of their registers, ports and partition pins, in chunks whose values lean to 0 or 1, and takes as changed every register input whose function differs (89) or whose logic now reads a source it did not read before and differs by ABC's combinational equivalence check (6 of 14; the other 8 differ in form only): 95 register inputs of ``u_handshake_fabric`` (``held_*``, ``request_q``) and ``u_fabric_regs`` (``release_mask_q``, ``irq_enable_q``, ``core_reset_seen_q``).
* It mends them with 41 new cells, 63 rewired pins and 51 cells taken out, keeping each cell whose function stays and moving whole buffer trees at their roots, and checks the patched netlist again on other values (and by ABC where a new source is read); ``make eco-patch-bad`` shows that check failing on a patch with one rewire left out.
* The stage stands the new cells at their loads, buffers the four new nets of 14 to 32 loads (12 buffers), routes only the nets that changed with every other net held, keeps the patch's wires on M2 to M5, repairs the touched nets for slew and load (16 buffers, 10 cells resized), and times the layout with the partitions' current views.

.. code-block:: text

   PATCH 89 endpoints differ on random values; 14 more read a new source, of which 6 differ by ABC
   PATCH 41 cells added, 63 pins rewired, 51 cells taken out
   MEND routing 349 changed nets with 56100 nets held
   MEND route call 1: 0 router DRC violations
   MEND after the patch: setup -8.5 ps at SS, hold 4.3 ps at FF
   MEND after the slew repair: setup 11.2 ps at SS, hold 4.3 ps at FF
   FINAL setup WNS 11.2 ps at SS, hold WNS 4.3 ps at FF, extracted

Three trials came before it.
The first patch, judged on 4,096 even random values, missed 13 registers whose change shows only in the first cycle of a fabric reset with a write to them, and sign-off's RTL check caught them; hence the leaning values, the check of new sources by ABC, and signals counted equal only where they read the same sources.
The router moved 665 nets of T9 to make way for the patch, and the patch's own wires ran beside the clock trunk's M6 and M7 at the fabric registers: the trunk's north branch read 0.5 fF more, the quarters beside it were clocked 1 ps later (insertion 663.6 ps, tap spread 40.6 ps), and the port budgets' reference register moved, which cost 7.6 ps of setup at the ports in the flow.
With only the changed nets routed and the patch kept below M6, the clock figures are T9's again.

Layout T13
----------

T11 met sign-off's timing, but flat timing missed setup at SS by 13.6 ps on ``south_release_valid``, where T9 had met it by 8.5 ps.
The path runs from ``u_south_regs.release_valid_q``, in the channel between quarters 2 and 3, west along the channel, down the west column and east along the south band to the port: an inverter and six buffers over about 280 um, 270 ps at SS from the register's output.
The port budgets count from the register whose clock arrives nearest the mean, ``u_west_column.west_lane_q[1561]`` at SS on T11 in both the flat run and sign-off, on the trunk's north branch, which shares only the trunk root with the launching register (7.6 ps of credit).
The flow's own session, with both corners loaded, had picked another register, credited a longer common path and read +11.2 ps.
Sign-off read the same path at +64.1 ps against the same register: its timer takes the reference register's late clock arrival as the capture time of a setup check at an output and credits no common path, where the flow and the flat run take the early arrival and credit the shared path (``doc/budgets.rst``, section Across both levels).

Stage ``10_mend`` now ends by timing every path through a top port with no clock reconvergence credit, which stands for the worst register the budgets could count from, and moves each cell of a path under 12 ps of setup at SS to its SLVT twin (review S32).
The SLVT cells have the outline and pins of their LVT and RVT twins, so no wire changes and the route is T11's.
Study T12 had moved 18 cells, on the flow's worst paths with the credit, and left the flat reading unchanged.

.. code-block:: text

   MEND after the slew repair: setup 11.2 ps at SS, hold 4.3 ps at FF
   MEND port round 1: 58 port paths under 12 ps with no credit, 514 cells to SLVT
   MEND port round 2: 4 port paths under 12 ps with no credit, 35 cells to SLVT
   MEND port round 3: 0 port paths under 12 ps with no credit, 0 cells to SLVT
   MEND ports with no credit: 549 cells to SLVT, 0 setup paths left under the margin (worst none under the margin), 41 hold paths under 0 at FF
   MEND end: setup 19.7 ps at SS, hold 4.3 ps at FF, 0 repairs
   FINAL setup WNS 19.7 ps at SS, hold WNS 4.3 ps at FF, extracted

The 549 cells (470 from RVT, 79 from LVT, 62 of them registers) are listed in the stage's ``reports/10_mend_port_cells.rpt``; the top's SLVT share rises from 7.9% to 8.9% of its cells.
Before the swap, with no credit, the flow read ``south_release_valid`` at -22.6 ps and the flat run's reading with its 7.6 ps of credit was -13.6 ps, so the flow's and the flat run's timers agree within 1.4 ps on that path.
Flat timing of T13 meets setup by 8.5 ps, on the quarters' SRAM write data inputs as on T9, and hold by 3.4 ps.
Hold at the ports is not treated: with no credit, 41 port paths read under 0 at FF (worst -5.6 ps on ``east_lane[2387]``), and hold cells would add area against the hold-cell figure; flat timing and sign-off, with the credit of the register they pick, meet them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 23a43a5)
     - T4
     - T5
     - T9 (release 1.0)
     - T10
     - T11
     - T13
   * - setup / hold, sign-off (ps)
     - +6.3 / +3.5
     - -2.0 / +1.8 (whole run)
     - +19.7 ps / +2.4 ps (whole run)
     - +19.7 / +2.6 (release run)
     - -20.8 / +1.3 (whole run)
     - +19.7 / +2.9 (whole run)
     - +19.7 / +2.9 (whole run)
   * - pins over the slew limit at SS, sign-off
     - 3
     - 3
     - 1
     - 1 (343.5 ps; over at TT and FF too)
     - 5 (431.9 ps worst)
     - 1 (343.5 ps; over at TT and FF too)
     - 1 (343.5 ps; over at TT and FF too)
   * - clock pins over 60 ps at TT, sign-off
     - not read
     - 1 (66.6 ps)
     - 1 (66.5 ps)
     - 0
     - 0
     - 0
     - 0
   * - equivalence, RTL check of quarter 0's scan inputs
     - fail
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - hold cells, share of cell area
     - 16.98%
     - 13.90%
     - 13.89%
     - 13.89%
     - 13.96%
     - 13.89%
     - 13.89%
   * - cells of the top
     - 61,066
     - 58,145
     - 58,152
     - 58,160
     - 59,158
     - 58,178
     - 58,178
   * - tap spread at SS / latest flop
     - 55.1 / 663.6 ps
     - 39.8 / 647.0 ps (router's extraction)
     - 41.6 / 663.2 ps (sign-off's extraction)
     - 39.7 / 662.8 ps
     - 36.7 / 693.0 ps
     - 39.7 / 662.8 ps
     - 39.7 / 662.8 ps
   * - flat timing, func SS setup / FF hold
     - -62.7 / -37.4 ps
     - +1.7 / +10.0 ps
     - +5.7 / +1.5 ps
     - +8.5 / -0.3 ps
     - -20.3 / +1.0 ps
     - -13.6 / +3.4 ps
     - +8.5 / +3.4 ps

T5's clock figures are read on the extraction that sign-off uses, which prices the long clock wires slower than the router's, so its latest flop is 16 ps later than T4's on the same trees.

Not checked
-----------

* The DRC group ran on the default draw of windows in each whole run and with two more draws (``--seed 2``, ``--seed 3``) on T5, 1,092 of the die's 1,820 windows in all, if no window repeats between draws (not checked).
* T9 had the DRC group on the default draw only, in the release run; its other draws were not rerun. T11 and T13 too had the default draw only, in their whole runs.
* Study T12, not kept: on T11's ECO, every cell but the register on the worst path to each south output with less than 30 ps of setup at SS in the flow's timing took the SLVT flavour of its own size (18 cells, footprints and wires unchanged). The flow read setup +17.7 ps, but flat timing still read ``south_release_valid`` at -13.6 ps: the flow's worst path to that output starts at another register, since the port budgets' reference register, and with it the common clock path credited to each start, differs between the flow's session and the flat run. A repair that holds against any reference has to time the outputs without that credit.
* T13's first whole run read ``signoff/pending`` as it stood before its rows were renamed from T11 to T13, so the reasons it quoted named T11. ``runs/signoff_frb_top.txt`` is now T13's second whole run (commit 9dc62b6, 8 cores, bench of commit 50437b6, whose run ``ecc`` puts single errors on every lane of quarters 1 to 3): the same checks pass and stay open with the same figures, the gate-level runs (24) pass with the new step, and the mutant check catches 28 of 30 and 17 of 20, leaving the five survivors that ``runs/mutant_survivors.rst`` explains (the first run: 27 of 30, with survivor 25).
* Hold at the ports with no clock reconvergence credit was read in the flow only (41 paths under 0 at FF, worst -5.6 ps); the flat run and sign-off each read it against the one register they pick.
* Sign-off's reading of the port paths was traced on one output at SS (``south_release_valid``, setup) and one at SS (``east_lane[2387]``, hold), not over every port and corner.
* The H-tree and the denser power grid are not in this layout.
* T9 is not better than T5 on every count: it mends the clock slew pin, but the slew pin that the extra rounds were meant to mend got worse, flat hold lost 1.8 ps, and the west column moved 22 ps further from quarter 3. The release takes T9, since only it passes sign-off's clock check; the flow change for the slew pin needs the placement fix of review S23.
* The hold stage still judges on the router's extraction, so its margin (16 ps) covers the difference to sign-off by experience, not by construction.
