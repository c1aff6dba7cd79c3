Mutant survivors
================

Sign-off's mutant check draws its mutants at a fixed seed and lists the ones that no bench run catches.
The whole runs of the quarter and the replay partition on their current layouts left seven survivors, and the top's whole run six more, all inside the partitions.
All three runs used the bench of commit 0887354.
For each survivor the RTL around it was read, and either a bench step was added that makes the change visible at the top's ports, or the reason why no port can show it is given.
The bench sees only the top's ports, so a change that shows at a partition's own pins but never reaches the top's pins counts as invisible here.

Survivors
---------

The number is the one in the check's ``mutants/mutants.csv``, and the draw (all or control) follows it.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - kind
     - new test, or why no port shows it
   * - quarter
     - 18 (all), ``rtl/frb_lane.sv:121``, ``!rst_n`` inverted in the enable of ``g_lane[0].u_lane.u_fill_gate``
     - clock gate enable
     - At 32 lanes per cycle the line summary reads ``fill_line`` only in the cycle after a hold buffer load, when both designs hold the word of that load. Sign-off draws its mutants from the 32-lane build. At 16 lanes the second beat overwrites the first beat's line, and the 16-lane runs fail on it.
   * - quarter
     - 23 (all), ``rtl/frb_q_group.sv:335``, bit 23 of the reset value of ``grp_line``
     - reset value
     - The regrouping link reads ``grp_line`` only while it leads and ``grp_line_valid`` is set. Its own reset, one cycle ahead of the quarter's, clears the lead, and the quarter's first cycle out of reset writes 0 over the value.
   * - quarter
     - 109 (control), ``rtl/frb_quarter.sv:294``, ``mask_pending_q`` loses its reset
     - reset
     - The replay partition sends ``mask_valid`` one cycle ahead of every ``ecc_valid``, and that sets ``mask_pending_q`` again. A core reset reaches the replay partition a cycle before the quarter, so both halves of a pair are dropped together and the reset value is never used.
   * - replay partition
     - 20 (all), bit 0 of the reset value of ``u_wave_lists.head_q`` of wave 23
     - reset value
     - A list head is read only while the wave's ``nonempty`` bit is set, and the append that sets that bit writes the head in the same cycle.
   * - replay partition
     - 26 (all), ``rtl/frb_sequencer.sv:159``, ``unpark_wave[4]`` stuck at 0 in the compare that clears ``drain_q`` of wave 32
     - control
     - New last step of run ``replay``. Wave 48 logs 97 lines in four entries and is released first, then wave 32 with one entry, which waits in the drain set while wave 48's lines issue. The unpark of wave 48 then also clears wave 32's drain bit, wave 32 stays parked, and the run fails.
   * - replay partition
     - 91 (control), ``rtl/frb_sequencer.sv:218``, ``scan_q[2]`` stuck at 1 while the sequencer is active
     - scan order
     - It only changes which parked wave the scan visits next. Every wave that can replay also gets a ready pulse, from its release or from the end of its report pass, and all eleven runs pass with the scan removed altogether. The mutant can therefore only move a replay by a few cycles, and the interface note leaves the order of released waves free.
   * - replay partition
     - 97 (control), ``rtl/frb_dedup_table.sv:91``, ``!rst_n`` stuck at 0 in the enable of ``g_slot[14].u_tag_gate``
     - clock gate enable
     - A slot's tag is loaded at every look-up that can allocate the slot, and it is compared or read for a re-report only while the slot is held, which needs that allocation. The reset load only gives the flops a known value.
   * - top
     - 0 (all), ``rtl/frb_q_group.sv:298``, ``u_quarter3.u_group.summary_lanes[5]`` stuck at 1 in ``summary_lowest``
     - control
     - New step in run ``replay``. Each quarter pair shares one line, and one lane of every quarter is left out of the lane mask with its word on the next line, for each lane from 1 to 7. Quarter 3 then sends the OR of both lines as its summary, its lanes leave apart from quarter 2's, and the run fails on the transfer's lane mask.
   * - top
     - 4 (all), ``rtl/frb_hold_buffers.sv:69``, ``u_replay.u_hold_buffers.busy_q[0]`` stuck at 0 in ``free_buffers``
     - slot request count
     - Buffer 0 is counted free, so the block asks for one more empty slot while the buffer is busy and an entry can be read. Every transfer and report still completes. Run ``replay`` shows it only in its figure (``replay_lines_per_slot`` 0.607 against 0.844), and the specification gives no bound for that workload that the bench could hold the figure to.
   * - top
     - 21 (all), ``rtl/frb_fault_table.sv:286``, ``u_replay.u_fault_table.held_last_q[30]`` inverted
     - stale report record
     - Slot 30 is then taken as freed in every cycle in which it is free, rather than once, so its copy of the ring's write pointer follows the pointer until the slot is allocated again. No report of a slot is written before the slot shows as held, so every report still reads back void exactly when it would.
   * - top
     - 25 (all), ``rtl/frb_lane_decode.sv:27``, ``u_quarter3.g_decode[6].u_decode.syndrome_q[6]`` stuck at 1
     - syndrome register
     - New last step of run ``ecc``. Every lane of quarters 1 to 3 takes single errors at data bits 0 and 116, whose code positions 3 and 124 together set and clear every syndrome bit, and at one check bit; run ``ecc`` had flipped single bits in quarter 0's lanes only. With bit 6 stuck at 1, lane 30's error at data bit 0 turns into a flip of data bit 59 (code position 67), and the replay of that request fails.
   * - top
     - 97 (control), ``rtl/frb_capture.sv:63``, ``u_replay.stage_rst_n_q`` stuck at 1 in the reset of ``release_wave_q``
     - reset
     - The pipe keeps shifting during a core reset, with zeros, since no unpark happens then. The top's south registers take the reset a cycle ahead of the replay partition and leave it a cycle ahead, and by then the pipe holds zeros.
   * - top
     - 103 (control), ``rtl/frb_replay.sv:413``, ``u_replay.prefer_report_q`` stuck at 0 where it holds its value
     - arbitration order
     - A replay read then wins nearly every empty slot that a report read also waits for. Both still complete, run ``replay`` gives the same figure (0.844), and the specification leaves that order free.
   * - top
     - 107 (control), ``rtl/frb_ecc_count.sv:94``, the reset value of ``u_replay.u_ecc_count.entry_q`` stuck at 1
     - reset value
     - The queue's entries are read only while its count is above zero, and each is written by the push that counts it.

Checks by hand
--------------

Each mutant was applied by hand to a copy of the RTL outside the repository, and the bench was built in Verilator and run with seed 1.

.. list-table::
   :header-rows: 1

   * - mutant
     - 32 lanes per cycle
     - 16 lanes per cycle
   * - replay partition 26
     - ``replay`` fails (``wave 32 not released within 3000 cycles``), the other ten runs pass
     - ``replay`` fails the same way
   * - top 0
     - ``replay`` fails (``lane mask 00df0000 expected dfdf0000``), the other ten runs pass
     - ``replay`` fails the same way
   * - quarter 18
     - all eleven runs pass
     - ``workload``, ``append``, ``replay``, ``ecc`` and ``random`` fail
   * - the other ten
     - all eleven runs pass
     - not run

Both new steps pass on the real RTL in all eleven runs at 32 and at 16 lanes per cycle.

Sign-off's mutant check
-----------------------

Then ``signoff run signoff/LEVEL.toml --only mutants -j 3`` ran at each level with the new bench.
The draw is the same as before, since it comes from the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - caught before (all, control)
     - caught now (all, control)
     - survivors now
   * - quarter
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 18, 23 (all), 109 (control)
   * - replay partition
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 20 (all), 91, 97 (control)
   * - top
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 4, 21 (all), 97, 103, 107 (control)

Survivor 26 of the replay partition and survivor 0 of the top are now caught, both by run ``replay``.
``--only bench,coverage`` passes at all three levels with the new bench.

The earlier whole runs of the top on the RTL of commit 79639ab (layouts T10, T11 and T13) left survivor 25 besides the five above.
With the new last step of run ``ecc`` (bench of commit 50437b6), ``signoff run signoff/frb_top.toml --only mutants -j 3`` catches 28 of 30 (all) and 17 of 20 (control), against 27 of 30 and 17 of 20 in the first whole run on T13, and leaves survivors 4, 21 (all), 97, 103 and 107 (control); so does the mutant check of T13's second whole run (commit 9dc62b6, ``runs/signoff_frb_top.txt``).
With the syndrome bit forced to 1 in a copy of the bench, run ``ecc`` fails (``replay of wave 58 ... lane 30``), and the bench of the commit before passes.

Not covered
-----------

* The top's 16-lane runs (``[[extra_bench]]`` with ``FRB_LANES_16``) are simulated by the mutant check against its mutated netlist, which the check builds from the 32-lane RTL. So a mutant that only 16 lanes per cycle can show, such as quarter 18, is never caught there.
* For the same reason ``append`` is not in that list. Built around the 32-lane RTL, as that check builds it, the 16-lane bench failed ``append`` on a planned follower that met a slot the block had asked to keep empty.
* Top 4 would need a bound on ``replay_lines_per_slot`` for run ``replay``, or a model of the hold buffers cycle by cycle. Neither exists.
