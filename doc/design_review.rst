Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show.
A second review of the plan added cases S1 to S5.
Every row below was fixed in the plan before the RTL was written.
The last column names the bench run, model or flow run that shows the fix, and the README's status table says which of them have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - blocking
     - The SRAM row blocks M1 to M4 over 84 of the quarter's 122 um. The 38 um band left has 791 M4 tracks, against 960 pass-through bits plus replay data and control.
     - The top carries each lane word over its quarter on M6 to the lane's pins on the inner edge, and back. Each lane's logic sits beside its SRAM.
     - quarter and top global route with no overflow
   * - R2
     - blocking
     - Wave 5 faults on page P and its in-flight follower on page Q. With one slot per wave, the release of either page replays a request whose other page is unmapped.
     - Per-lane fault mask in the status, every distinct faulted page reported, a slot mask and barrier per wave, and look-up and slot record in one cycle.
     - pipeline model; bench runs ``pages`` and ``append``
   * - R3
     - serious
     - The lane SRAMs write one cycle after the header SRAM, so a replay read placed at the empty slot's stage 4 meets the write of the request before.
     - One SRAM command per slot down the same stage 3 path, header SRAM in stage 4 and lane SRAMs in stage 5.
     - bench run ``replay`` with empty slots right after captures
   * - R4
     - serious
     - A follower captured in the cycle of the read of entry 7 writes link[7] a cycle later, so the sequencer sees a stale next pointer. Releasing the wave at its last read lets its next request overtake lines still held.
     - The append hands its entry number to the sequencer. The wave is released once its list is empty, its last line issued and no append in flight, and a capture in that cycle cancels it.
     - pipeline model; bench run ``append``
   * - R5
     - serious
     - A link read returns a cycle late for back-to-back empty slots, and two hold buffers cap one-line entries near half a line per slot.
     - Links chased ahead of the slots, four hold buffers, grouping ahead of the slots, and the hand-over wait stated.
     - ``FIGURE replay_lines_per_slot`` in bench run ``replay``
   * - R6
     - serious
     - 63 waves hold 254 entries when a wave with four followers in flight faults. Two followers find no entry.
     - ``west_slot_req`` empties the slot two cycles later and is raised whenever the free entries are no more than the requests that can still arrive.
     - bench run ``full``
   * - R7
     - serious
     - A core reset alone leaves the scheduler's parked waves stranded, the west port takes requests in reset, a release write completes with OKAY and is lost, and a pipelined reset drops the first request after it.
     - The core reset also resets the coalescer and scheduler. The slot request is high in reset, core-side accesses end in ERROR on the reset copy, and stage k is reset at most k - 1 cycles late.
     - bench runs ``core_reset``, ``fabric_reset`` and ``both_resets``
   * - R8
     - serious
     - A register behind a clock gate that is closed in reset keeps its random start, so parked bits from an all-ones start capture everything. A gate with its test pin at 1 is untimed in the flow's timer.
     - Every clock gate is open during its domain's reset. The flow's shift constraints leave ``scan_en`` free and sign-off's modes hold it by case analysis.
     - gate-level runs from random and all-ones starts at sign-off; four-state run; shift timing at sign-off
   * - R9
     - serious
     - At 16 lanes per cycle a quarter's second half reaches the east column a cycle late, and the request leaves after 7 cycles.
     - The pass-through stays eight lanes wide per quarter at every value, and only the log and replay path is halved.
     - bench built and run at 16 lanes
   * - R10
     - serious
     - A replay partition of 245 x 90 um starts at 35% against the 62% asked for.
     - The partition is about 137 x 90 um, centred in its strip, and the flanks hold top logic.
     - floorplan check of start utilisation
   * - R11
     - serious
     - Each quarter's 1,104 SRAM inputs need 50 ps of hold, about five buffers each, which is 7.3% of its cell area.
     - The SRAM clock pins come from an earlier tree level, about 25 ps ahead of their data registers at FF in the quarter. The replay partition's three SRAMs are set 10 ps ahead at SS, so that they stay inside its 60 ps skew window.
     - hold-buffer share after the clock tree and after routing
   * - R12
     - serious
     - Mirroring Q1 and Q3 reverses lane pins on the west and east edges, so the columns would cross all 960 bits of a strip.
     - Resolved by R1: the lane pins are on the inner edge, whose order MX keeps.
     - top global route with no overflow in the columns
   * - R13
     - minor
     - A lane with a double error is counted and issued as good, and inactive lanes, never written, are counted as errors.
     - Only lanes in the lane mask are corrected and counted, and an uncorrectable lane is left out and reported.
     - bench run ``ecc``
   * - R14
     - minor
     - The SRAM views are typical only, so a 5% derate understates their spread.
     - The budgets derate the SRAMs by 10%, so 218 ps of access becomes 240 ps.
     - placed timing at SS through the read paths
   * - S1
     - serious
     - Wave 5 holds slots 0 (read) and 1 (unread). A release of wave 5 clears both, the follower on the second page is replayed unmapped, slot 1 is reused for wave 9, and the old release of slot 1 then frees wave 9.
     - A release by wave carries a mask of resolved slots and clears only those.
     - message model; bench runs ``pages`` and ``dedup``
   * - S2
     - serious
     - A load and a store fault on one page with different kinds. De-duplication by page alone merges them, so the store is replayed without write permission.
     - The table matches on page and fault kind.
     - pipeline model; bench run ``dedup``
   * - S3
     - serious
     - After a core reset alone, a release of a slot read before the reset frees a new, unresolved fault in that slot.
     - The fabric side keeps a sticky CORE_RESET_SEEN flag and answers every release with ERROR until software clears it.
     - message model; bench run ``core_reset``
   * - S4
     - serious
     - Waves 1 and 2 share slot 0 and the report names wave 1. A release of wave 1 leaves wave 2 parked with no report that names it, and later faults on the page merge into the stuck slot.
     - A release by wave that leaves a slot held by other waves re-reports the slot, naming the lowest such wave.
     - message model; bench run ``dedup``
   * - S5
     - serious
     - A 32-page gather with one slot held elsewhere restarts at its first page after each release, reports mapped pages again and may never report its last.
     - The engine keeps the partly reported entry and its unreported lanes, and resumes from them before it takes another entry.
     - pipeline model; bench run ``full``

Findings after the RTL was written
----------------------------------

These rows came from building and testing the design, and they are open unless the last column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S6
     - serious
     - A handler that mixes releases by wave and by slot: a release of wave 1 re-reports slot 3 for wave 2, the handler then releases slot 3 by slot, the slot is reused for another page, and the handler later reads the stale re-report and releases slot 3 again, freeing waves of an unmapped page.
     - Fixed. Each slot keeps the ring write pointer of its last free, and a ring read returns a report written before that free with kind 0. The stale re-report reads back void, the handler skips it, and no release made from it reaches the slot's next page. A re-report that is not yet written is still dropped by the release by slot.
     - bench run ``dedup`` (stale re-report step), which fails on the RTL before the fix
   * - S7
     - serious
     - The top's lane wires run up to about 370 um from a column over a quarter to its inner-edge pins. At global route about 42% of the top is over capacity on M6 and M7, and repair places about 11,000 repeaters in the channels and columns.
     - Fixed. Per-strip column fences and drive buffers before placement, a repeater only on lane wires beyond 220 um, long lane wires kept to M5 to M7 within 1.2 times their span, and repair buffers that join the nearby fences give a top that routes with no overflow and no router violation (``runs/top_route.rst``).
     - top global and detailed route, ``10_route`` summary
   * - S8
     - minor
     - One-line entries replay at about 0.44 lines per core cycle at best (with the west port idle, per empty slot too), because a hold buffer is busy for about nine cycles from its read to the issue of its line, against the four cycles that the plan assumed.
     - Open. The rate is stated in the plan. More hold buffers or a shorter read-to-issue path would raise it.
     - ``FIGURE replay_lines_per_slot`` in bench run ``replay``
   * - S9
     - serious
     - The top's trunk takes about 480 ps to its taps and the partitions' own trees 330 to 440 ps, so insertion reaches 665 ps at the top's registers and about 900 ps at the quarters' flops, against 650 ps. Launch and capture on different taps then differ by up to 174 ps, and hold repair at the top puts in 11,020 cells (11.1% of cell area), which fill the channels.
     - Partly fixed. SLVT tree buffers took the partitions' trees to 275 and 236 ps, a trunk of SLVT ``BUFx24`` without its west buffer and relays reaches the taps in about 335 ps, and the trees of the top's own registers are delayed to the partitions' mean flop latency. On the routed top the taps spread over 55.1 ps at SS, the latest register sees 663.6 ps of insertion, and hold cells take 16.98% of the top's cell area, most of them at the west lane inputs and east lane outputs (``runs/targets_routed.txt``).
     - ``8_cts`` summary of each level, the tap report and the target scripts
   * - S10
     - serious
     - Bench run ``core_reset`` fails on the quarter's final netlist from every start, with a ring report that matches no logged request, while it passes on the synthesized netlist and sign-off proves the final netlist equal to the RTL.
     - Fixed in the testbench. The design was right: a release refused while CORE_RESET_SEEN is set leaves the ring's read pointer where it was, so the handler read the same entry again after its recovery, and the handler model dropped its record of that report while the reference model kept the refused release. The handler now keeps a report read after the reset began, and the reference model undoes a refused release. The final netlist differs only in that it draws the random stimulus one word apart, which is why the synthesized netlist passed. The RTL bench showed the same miss with seed 22, and core_reset passes with seeds 1 to 60 after the fix.
     - sign-off ``gatesim`` on the quarter (22 of 22 after the fix)
   * - S11
     - serious
     - The core reset leaves ``u_reset_pipe`` as one register and reaches about 4,000 synchronous resets in the top's columns, up to 640 um apart. On the top's global routes the path runs through about 20 repair buffers and misses setup by 109 ps.
     - Fixed in commit 6853118. The east column takes the core reset into one register for each column stretch (``lane_reset_n_q``, ``header_reset_n_q``), and the layout spreads each copy among its registers.
     - top routed timing (setup met on the routed database)
   * - S12
     - serious
     - Bench runs ``append`` and ``fabric_reset`` fail on the top's final netlist from every start and pass on the synthesized one. The final netlist reads ``scan_in``, which the bench drives from its random stream every cycle, so that netlist runs on other stimulus. With the RTL also reading ``scan_in`` both failures appear on the RTL with seed 1, and ``append`` failed alone on the RTL in 19 of 200 seeds.
     - Fixed in the testbench. The design was right. The bench's page table treated a late not-present report (a new report after its slot was freed, which the specification allows) as a fresh mapping and took back a write permission given since, so a replay after the permission's release looked premature; it now changes only a page that is not yet present. ``append`` aimed each follower from an averaged delay that varied by 30 to 38 cycles; it now fills every free slot, measures the fixed lead from the first slot request after the release write to the pulse once, and plans followers at every offset from -5 to +6, plus one in the cycle of the release decision that must hold the release back.
     - bench runs ``append`` and ``fabric_reset`` over seeds 1 to 200 on the RTL, and sign-off ``gatesim`` on the top
   * - S13
     - minor
     - Bench run ``both_resets`` fails with seed 61: a report names entry 0 for a new request while the reference model still counts it as held by a request whose first replay transfer has not left.
     - Fixed in the testbench. The design was right: an entry is free again once the replay has read it into a hold buffer (plan, Release and replay), and that request's transfer left 114 cycles later, behind older hold buffers. The reference model now holds an entry only while a missing release keeps the wave from reading it. A copy of the RTL whose reports name entry 0 always still fails runs ``pages`` and ``dedup``.
     - bench run ``both_resets`` over seeds 1 to 200

   * - S14
     - serious
     - Three pins of the top read up to 418 ps of slew at SS against 320 ps. Hold repair on the routed database had turned ``load_slew20559``, a ``BUFx16f`` that repair had put on an 82 um wire, into an ``HB1xp67``, which then drove the whole wire. The same happened to 4 and 5 repair buffers in the partitions.
     - Fixed in the flow. Every hold repair runs with ``-skip_size_down``, so it only adds hold cells, and the final summary counts hold cells more than 20 um from a load (``hold_cells_far``). Moving such cells to their loads after repair took the quarter's setup at global route from -4.6 to -168.8 ps, because the weak driver then drove the wire, so the flow does not move them. At the top the routed repair also used hold cells as slew buffers (43 pins over the limit), so there they stay barred, and the ECO splits wires whose driver has no larger size. Three pins stay over the limit on the final layout, on wires that the flow's extraction reads under its aim.
     - final summary of each level; sign-off ``electrical``
   * - S15
     - serious
     - 44 markers of V7.M7.EN.1 at the top's supply stacks beside the replay partition. pdngen gives the M7-to-M8 via no M7 enclosure along the strap and relies on the M6-to-M7 via's M7. Once the stacks are cut back to four rows, the two vias of a 7-row and an 8-row stack keep different rows.
     - Fixed in the flow. Each cut-back via keeps at least 11 nm of each metal beyond its own kept cuts, inside the metal that pdngen drew.
     - sign-off ``drc`` on the top
   * - S16
     - serious
     - The top's equivalence and RTL checks compared quarter 0's scan inputs, because the stitched chains ran through the top's own flops before quarter 0. With the top's flops after the partitions, functional timing missed setup by 74.5 ps from ``scan_in[0]`` into quarter 0, whose timing view times every flop's scan input whatever ``scan_en`` is.
     - Fixed. The chains enter quarter 0 straight from their ports, as in the RTL, and the top's flops follow the replay partition. The setup of ``scan_in[0:3]`` is false in functional mode, with its hold check kept: with ``scan_en`` at 0 no flop takes its scan input, which the quarter's equivalence run with ``scan_en`` held at 0 proves.
     - sign-off ``equiv`` and ``rtl`` on the top
   * - S17
     - minor
     - The stages after the clock tree read the constraints before the tree was propagated and its wires estimated, so the port budgets' reference register was picked by latencies without wires. Only the hold stage read them again on extracted routes.
     - Fixed in the flow. ``read_constraints_on_tree`` reads them again once the tree is propagated and its wires are estimated or extracted, in every stage from global route on.
     - the layout logs of each level
   * - S18
     - minor
     - Flat timing failed on the top's port paths (setup -62.7 ps, hold -37.4 ps) because its port budgets counted from a register of either level, while the top's sign-off counts them from the top's own registers.
     - Fixed in the flat timing script, which takes the reference among the top's own registers by the same rule. On the final layouts flat timing meets setup (+1.7 ps at func SS) and hold (+10.0 ps at FF) in both modes.
     - ``make flat-timing FLAT_FROM=handoff``; ``make bad-flat-timing``
   * - S19
     - serious
     - The top's ECO aimed every pin under 295 ps of slew on the router's extraction, and sign-off still read 420 ps at ``load_slew20762/A`` and setup -2.0 ps on ``core_rst_n``. The router cuts a long straight wire into 50 ohm pieces; sign-off extracts the layout read back from DEF in OpenROAD, which makes the same wire one 2.7 kohm resistor with its capacitance at the ends. Totals agree, delays and slews at the far end do not.
     - Fixed for the top: its ECO and final stages write DEF and extract it with OpenROAD as sign-off does, and repair slew and setup on that. Sign-off then read every setup and hold item met (+19.7 ps, +2.4 ps) and one slew pin (329 ps, S23). The partitions keep the router's extraction and pass their own runs.
     - ``extraction_from_def`` in the top's settings; ``runs/top_closure.rst`` (Extraction)
   * - S20
     - minor
     - The GDS merge moves each mirrored block by its height, because the layout reader placed FS blocks with their origin at the DEF location when it did not find the block's LEF. With an absolute build path it finds the LEF and places them right, and the merge then moves quarters 1 and 3 one height too high.
     - Fixed. The merge deletes each block instance that the reader made and places it again from its DEF component (location and orientation) and its LEF size. On layout T5 it gives the same instances, transforms and shapes with the relative and with an absolute build path.
     - ``make handoff`` (GDS check), ``make handoff-bad``
   * - S21
     - serious
     - A denser top grid (M8 each net every 5.4 um, stacks at every crossing) that read 5.2% of static drop on the old routes was taken through routing: its stacks take about a sixth of the M6 tracks that the lane wires cross the columns on, and setup ended at -213.8 ps after the routed repair.
     - Open. The top's drop stays at 16.9% (pending). Stacks must be placed where the lane wires leave M6 and M7 room, or the lane wires kept off the stack rows.
     - ``runs/top_power_grid.rst``
   * - S22
     - minor
     - With sign-off's extraction in the hold stage too, its repair put a hold cell on a 70 um wire into a west lane register, and setup fell to -219.6 ps.
     - The hold stage keeps the router's extraction and a 16 ps margin, and sign-off read +2.4 ps of hold on the final layout.
     - run T5b in ``runs/top_closure.rst``
   * - S23
     - minor
     - The ECO's setup repair runs after its last slew round, and the cells it sized up loaded ``load_slew25134/A`` to 329.2 ps against 320 ps.
     - Open (pending). The slew rounds now run again after the setup repair, and they show the cause: the buffer stands in the channel between quarter 1 and the replay partition, and its driver in the channel between quarters 0 and 1, 130 um away across quarter 1, on a route that detours on M6 and M7. A split buffer has no site between them, so the legaliser put each one beside the last, and the pin ended at 343.5 ps in the ECO's own reading. The buffer or its driver must move so that the wire no longer crosses a partition, or the wire must go straight on M7.
     - sign-off's electrical check; layout T9 in ``runs/top_closure.rst``
   * - S24
     - minor
     - The tree builder hung ``u_south_regs.release_wave_q[1]`` alone on a leaf buffer 133 um away, and sign-off read 66.5 ps of clock slew at its pin at TT against 60 ps. A larger leaf buffer does not help, since the wire's own resistance sets the slew.
     - Fixed in the ECO. A register clock pin over 60 ps at SS gets a clock buffer halfway along its leaf wire, while the tree's own inputs keep their 80 ps aim, and sign-off's clock slew check passes in the release run. The buffer makes the register 24 ps later (621.8 to 645.9 ps at SS), which puts the west column 131.2 ps from quarter 3 against the 120 ps target (pending row ``column_skew``). Moving the register to a leaf buffer of its own column stretch would mend both.
     - sign-off's clock check; layouts T8 and T9 in ``runs/top_closure.rst``
   * - S25
     - serious
     - A core register write whose data phase met the first cycle of a fabric reset raised its command with that cycle's ``ahb_hwdata``, which a master in reset may drive freely. A RELEASE_SLOT write could free another wave's unresolved slot, whose request then left east as a replay, and a RING_POINTERS write could free reports that were never read.
     - Fixed in the RTL. The slave issues no command and no fabric register write while ``fabric_rst_n`` is low.
     - bench run ``cut_write`` (cases slot, pointers and flags), which fails on the RTL before the fix
   * - S26
     - serious
     - The fabric reset cleared CORE_RESET_SEEN with priority over the set from the synchronised core reset. A fabric reset that began with a minimum core reset and outlasted it by a few cycles hid it, and one that followed a core reset cleared the flag before software read it, so a stale RELEASE_SLOT freed a new, unresolved fault.
     - Fixed in the RTL. The flag has no fabric reset, every core reset sets it, and only a write of 1 clears it once the core domain is out of reset.
     - bench run ``reset_seen`` (both resets together, and a fabric reset after a core reset), which fails on the RTL before the fix
   * - S27
     - minor
     - The target script measured skew within a partition over its flops alone. Over every clock sink, the replay partition's three SRAM clock pins, aimed 25 ps ahead of the registers at FF, widened it to 85.5 ps at SS against 60 ps.
     - Fixed. The script counts each SRAM clock pin, and the replay partition aims its SRAM clock level 10 ps ahead at SS (54.2 ps over every clock sink). The quarter keeps its lead at FF, and its SRAM pins lie inside its flops' window.
     - ``make target-clock-frb_replay`` and ``make bad-clock-flat``
   * - S28
     - serious
     - Built against the data paths, the tree of the west column's stretch beside quarter 3 took 912 buffers for 968 registers, 760 of them with a single load, and 50 mm of wire, and the top's global route overflowed in that corner after the repairs.
     - No longer arises: the top's layout is again release 1.0's (S31), whose trees, built against the data paths, routed. Built for skew alone (``clock_tree_options`` ``-no_timing``, which the flow of commit acd9109 sets), that stretch took 377 buffers and 23.9 mm and the global route ended within capacity, but the east column was clocked later and T10 lost setup. The setting stays at the kit's default, none.
     - ``CTS-0016`` fanout lines of ``8_cts.log``, global route of layout T10 in ``runs/top_closure.rst``
   * - S29
     - minor
     - The ECO's slew rounds size a driver up in place, and a clock buffer is FIRM, so the legaliser left a larger clock buffer overlapping its neighbour and the router reported M1 shorts at both.
     - Fixed in the flow (``eco_sized_firm_placed``, on by default): a driver that the ECO sizes up is PLACED again, so the legaliser moves it clear. The top turns it off, since its layout up to the ECO is release 1.0's (S31), whose ECO left no such short. Split buffers legalised more than ``eco_split_reach`` from their wire's middle are taken out where that setting is given; the top gives none, as in the release.
     - ``10_eco`` of layout T10
   * - S30
     - serious
     - The port budgets count from the register nearest the mean clock arrival, and that register changes as the tree is routed. Hold cells put on the east outputs against the register of the global route (eight BUFx2 in a row, 235 ps at SS) cost setup on the final routes, where hold at FF had 117 ps to spare, and the ECO's setup repair, which removes no hold cell, left -26.5 ps.
     - Open. On T10 a stage after the ECO (``flow/eco_trim.tcl``, run by the flow of commit acd9109) took such hold cells out of paths under the setup margin while each endpoint kept its hold margin at FF. The top's layout is now release 1.0's (S31), which needs no such stage, so it is not built; the hold cells of that layout are as many as in the release (13.88% of the top's cell area). A reference register that does not move between stages would avoid the cells in the first place. Setup at the ports now holds against any register at the mean (S32); hold does not.
     - ``10_trim`` of layout T10
   * - S31
     - serious
     - The mend of S25 and S26, two gates and one register's reset in the fabric domain, was taken through a new layout of the whole top (T10), which lost release 1.0's closure: setup -20.8 ps at SS, port skew 72.4 ps, five slew pins, insertion 693.0 ps and the east column up to 165.6 ps from quarter 1.
     - Fixed. The top's layout is release 1.0's (T9), rebuilt byte for byte from the release's netlist and replay views, with a functional ECO on the routed database (stage ``10_mend``, ``flow/eco_patch.py``): the 95 register inputs whose function changed are mended by 41 new cells, 63 rewired pins and 51 cells taken out, proved equal to the RTL by sign-off's equivalence check. The partitions' current views time it.
     - whole run of layout T13 in ``runs/signoff_frb_top.txt``; ``make eco-patch-bad``
   * - S32
     - serious
     - The top's port budgets count from the register nearest the mean clock arrival, and which register that is turns on a fraction of a picosecond. On T11 the flat run counted from one on the trunk's north branch, which shares only the trunk root with the south registers, and read ``south_release_valid`` at -13.6 ps, while the flow, whose session had picked another register and credited a longer common clock path, read every path at +11.2 ps or more.
     - Fixed in the flow. Stage ``10_mend`` times every path through a top port with no clock reconvergence credit, which stands for the worst register at the mean, and moves each cell of a path under 12 ps of setup at SS to its SLVT twin, with the same outline and pins, so no wire changes (549 cells on T13). Hold at the ports is not treated so, since hold cells would add area: 41 port paths read under 0 at FF with no credit (worst -5.6 ps), and flat timing, with the credit of the register it picks, meets them by 3.4 ps.
     - flat timing of layout T13 in ``runs/flat_routed.txt``

Review of the clock plan
------------------------

The plan's clock tree section (an H-tree from the block centre to every tap, column leaves at an even pitch, local trees delayed to the partitions' latency) was reviewed before it was built into the flow, by a reader who had only the requirements and the plan.
The reader recomputed the branch lengths, the wire RC and the expected tap spread (9.2 ps at SS and 6.1 ps at FF) and found them consistent, and asked for the changes below before the scripts were adopted.
The last column gives what the build did with each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35

   * - id
     - severity
     - finding
     - state
   * - C1
     - serious
     - The quarters' and the replay partition's flops sit 31.9 ps apart in mean latency, and a column leaf beside both strips can serve only one. East column against replay flops can reach 140 ps at the bounds.
     - Open. The fix is one latency target for every partition, with a delay ahead of the replay partition's tap.
   * - C2
     - serious
     - The 650 ps insertion check left out the tap buffer and its wire, and did not say whether the limit is nominal or derated. The east columns are the worst case.
     - Open. The target script measures the latest flop nominally, from the tap arrival and the partitions' views.
   * - C3
     - serious
     - No hold or OCV analysis across taps and no estimate of hold buffers. The port budgets have no common clock path with the registers they face, so at FF the 5% derates alone open about 40 ps at the west lane inputs against their 30 ps budget.
     - Open. Hold cells are measured at every stage, and the run records split them by class.
   * - C4
     - serious
     - The columns' delay chains are cells only and the partitions' trees carry wire, so a match at SS drifts by 20 to 28 ps at FF. TT is not given.
     - Open.
   * - C5
     - minor
     - The folded branches are not balanced by construction: their first split drives one wire and buffer where a column's drives two, and the east flank's last buffer one tap.
     - Open. As built, the folded branches' second segments are 70.0, 89.8 and 54.9 um, and the taps lie within 16.2 ps at SS before trim.
   * - C6
     - minor
     - The folded routes are not specified by layer and length, and M7 splits cannot run along the horizontal channels.
     - Open. The router lengthens the branches by 1 to 10%.
   * - C7
     - minor
     - The port registers' spread leaves almost no margin (45.8 ps against 47.6 ps at SS), and TT and FF are not given.
     - Open. Sign-off's ``clocks`` check measures it at every corner.
   * - C8
     - minor
     - The latency reference points are ambiguous: partition latencies from their pins, column chains from their taps.
     - Fixed in the target scripts, which count a partition's flops as its tap arrival plus the latencies of its timing view.
   * - C9
     - remark
     - A trim cell is not corner-neutral.
     - Noted.
   * - C10
     - minor
     - The SRAM clock level's offset is not stated.
     - Open in the plan. The flow aims each SRAM clock pin ``sram_clock_lead`` ahead of the registers' mean at ``sram_clock_corner`` (quarter 25 ps at FF, replay partition 10 ps at SS).
   * - C11
     - minor
     - The routing rules are thin: no shielding beside the lane buses, no slew target per level.
     - Open.
   * - C12
     - remark
     - The FF arrivals cannot be reproduced from the stated wire and cell figures.
     - Open.
   * - C13
     - remark
     - The middle channel's place is given as 48.6 and as 48.98 um from the centre line.
     - Open.
   * - C14
     - remark
     - The replay partition's pin, the shared last buffer and the middle channel that drives each folded branch are not stated.
     - Open.
   * - C15
     - remark
     - The fabric clock's tree and the clock gates in the columns are not described.
     - Open.

Mutant survivors
----------------

Sign-off's mutant check leaves these mutants uncaught in the release run (release 1.0).
Each was applied by hand to the RTL and run through all eleven bench runs at 32 lanes per cycle (``runs/mutant_survivors.rst``).
None is caught, and the reason below says why no port of the block can show it, or what test would be needed.
The design is not changed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 8 35 57

   * - id
     - survivor
     - why no port shows it
   * - M1
     - quarter 18: ``!rst_n`` inverted in the enable of ``g_lane[0].u_lane.u_fill_gate``
     - At 32 lanes per cycle the line summary reads ``fill_line`` only in the cycle after a hold buffer load, when both designs hold the word of that load. At 16 lanes the 16-lane bench runs fail on it, but the check simulates its 32-lane netlist for every bench.
   * - M2
     - quarter 23: bit 23 of the reset value of ``grp_line``
     - The regrouping link reads ``grp_line`` only while it leads and ``grp_line_valid`` is set; its reset clears the lead a cycle ahead, and the quarter's first cycle out of reset overwrites the value.
   * - M3
     - quarter 109: ``mask_pending_q`` loses its reset
     - The replay partition sends ``mask_valid`` a cycle ahead of every ``ecc_valid``, which sets the register again, and a core reset drops both halves of a pair together.
   * - M4
     - replay partition 20: bit 0 of the reset value of a wave list head
     - A head is read only while the wave's ``nonempty`` bit is set, and the append that sets it writes the head in the same cycle.
   * - M5
     - replay partition 91: ``scan_q[2]`` stuck at 1 in the sequencer
     - It only changes which parked wave the scan visits next; every wave that can replay also gets a ready pulse, so a replay moves by a few cycles, and the interface leaves the order of released waves free.
   * - M6
     - replay partition 97: ``!rst_n`` stuck at 0 in the enable of a slot's tag gate
     - A tag is loaded at every look-up that can allocate its slot and is read only while the slot is held; the reset load only gives the flops a known value.
   * - M7
     - top 4: ``u_replay.u_hold_buffers.busy_q[0]`` stuck at 0 in ``free_buffers``
     - Every transfer and report still completes; only run ``replay``'s figure drops (0.607 against 0.844 lines per slot), and the specification gives no bound for that workload that the bench could hold. A bound or a cycle model of the hold buffers would catch it.
   * - M8
     - top 21: ``u_replay.u_fault_table.held_last_q[30]`` inverted
     - Slot 30's copy of the ring's write pointer then follows the pointer while the slot is free; no report of a slot is written before the slot shows as held, so every report reads back void exactly when it would.
   * - M9
     - top 97: ``u_replay.stage_rst_n_q`` stuck at 1 in the reset of ``release_wave_q``
     - The pipe shifts zeros during a core reset, and the top's south registers leave reset a cycle ahead of the replay partition, by when the pipe holds zeros.
   * - M10
     - top 103: ``u_replay.prefer_report_q`` stuck at 0
     - A replay read then wins nearly every empty slot that a report read also waits for; both complete, run ``replay`` gives the same figure, and the specification leaves that order free.
   * - M11
     - top 107: the reset value of ``u_replay.u_ecc_count.entry_q`` stuck at 1
     - The queue's entries are read only while its count is above zero, and each is written by the push that counts it.
