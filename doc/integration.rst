Batik-FRB integration notes
===========================

We place one Batik-FRB per shader core, between the coalescer and micro-TLB on its west edge and the L1 tag stage on its east edge.
The wave scheduler connects to its south edge and the fabric's AHB-Lite interconnect and interrupt controller to its north edge.
The block is a hard macro of 274.320 x 643.680 um with its origin at the lower left corner, and its supply pins are M9 straps across the block.
It is not signed off, and the limitations at the end of this note apply to the hand-off as it stands.

Pins
----

The signal pins lie in the die margin of their edge, on M4 on the west and east edges and on M5 on the north and south edges.
Pins run north to south on the west and east edges and west to east on the north and south edges, and the bits of a bus follow in ascending order in that direction.
The positions are pin centres in the final layout (runs T4, T5, T9, T10, T11 and T13 of ``runs/top_closure.rst`` share the pin plan).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - span (um)
   * - west, beside quarter 0
     - ``west_lane[0:959]`` (lanes 0 to 7)
     - M4
     - y = 638.2 to 510.9
   * - west, beside quarter 1
     - ``west_lane[960:1919]`` (lanes 8 to 15)
     - M4
     - y = 499.9 to 372.6
   * - west, beside the replay partition
     - ``west_valid``, ``west_header[0:63]``, ``core_clk``, ``core_rst_n``, ``west_header[64:127]``, ``west_slot_req``
     - M4
     - y = 367.9 to 275.7 (``core_clk`` at 322.2)
   * - west, beside quarter 2
     - ``west_lane[1920:2879]`` (lanes 16 to 23)
     - M4
     - y = 271.0 to 143.7
   * - west, beside quarter 3
     - ``west_lane[2880:3839]`` (lanes 24 to 31)
     - M4
     - y = 132.7 to 5.4
   * - east, beside each quarter
     - ``east_lane`` in the same slices and heights as ``west_lane``
     - M4
     - as on the west edge
   * - east, beside the replay partition
     - ``east_valid``, ``east_replay``, ``east_header[0:127]``
     - M4
     - y = 367.9 to 275.7
   * - north
     - ``ahb_haddr``, ``ahb_hburst``, ``ahb_hmastlock``, ``ahb_hprot``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``, ``irq_fault``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, ``scan_in[0:4]``
     - M5
     - x = 1.1 to 273.2
   * - south
     - ``south_park_valid``, ``south_park_wave[0:5]``, ``south_release_valid``, ``south_release_wave[0:5]``, ``scan_out[0:4]``
     - M5
     - x = 7.2 to 267.1

The west and east edges carry 3,972 and 3,970 pins, the north edge 123 and the south edge 19.
Lane ``l`` leaves east at the height at which it entered, so no channel outside the block has to reorder bits.
Each quarter's 960 lane pins take 127.3 um, 0.133 um apart on average.

Every input is expected from a driver no weaker than ``BUFx2_ASAP7_75t_R``, and every output drives at most 4 fF, as the constraints assume.
The port timing is given in the budget note (section Top) and in the hand-off SDC.

Clocks
------

``core_clk`` (952 ps) enters at the middle of the replay strip on the west edge, and ``fabric_clk`` (2.5 ns) on the north edge.
The two are asynchronous, and all crossings between them are inside the block.

The port budgets of the top count from one reference register whose clock arrives nearest the mean over the top's own registers.
The chip's clock tree must therefore deliver each clock to its pin earlier than to the neighbours' registers by that mean arrival, since the external delays of the specification assume that both ends are clocked together.
The figures below are from the final summary of the top's layout (stage ``11_final`` of run T13, on the extraction that sign-off uses), as the mean of early and late arrival with the 5% derates, over the top's own registers.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (budget reference)
     - latest register
     - spread
   * - ``core_clk``
     - SS
     - 604.4 ps
     - 649.0 ps
     - 101.5 ps
   * - ``core_clk``
     - FF
     - 419.2 ps
     - 460.2 ps
     - 102.3 ps
   * - ``fabric_clk``
     - SS
     - 318.0 ps
     - 323.1 ps
     - 25.2 ps
   * - ``fabric_clk``
     - FF
     - 221.0 ps
     - 225.6 ps
     - 21.5 ps

The insertion changes by 189 ps between SS and FF on ``core_clk``, so a neighbour whose own insertion scales differently sees the difference as skew at one corner, and the chip's clock uncertainty must cover it.
Flat timing of T13 puts the ``core_clk`` reference register at 604.4 ps at SS (``u_west_column.west_lane_q[1561]``) and 419.2 ps at FF (``u_west_column.west_lane_q[3649]``), since each corner picks its own (``runs/flat_routed.txt``).
The Liberty views of the top carry the minimum and maximum clock tree paths of both clocks, so chip-level timing takes the insertion from them.

Inside the block ``core_clk`` runs from a trunk to 17 taps: one at each partition's clock pin, one for each column stretch and one for each flank of the replay strip.
The tap report of the final layout (``runs/taps_top_routed.txt``, run T13, nominal delays without derates) gives:

.. list-table::
   :header-rows: 1

   * - taps
     - SS
     - FF
   * - quarters' clock pins
     - 329.1 to 335.1 ps
     - 219.5 to 227.6 ps
   * - replay partition's clock pin
     - 322.3 ps
     - 216.2 ps
   * - west column stretches
     - 299.5 to 321.6 ps
     - 215.8 to 238.7 ps
   * - east column stretches
     - 295.4 to 324.7 ps
     - 215.0 to 233.7 ps
   * - flanks of the replay strip
     - 319.5 to 323.5 ps
     - 213.4 to 213.8 ps
   * - spread of all taps
     - 39.7 ps
     - 25.3 ps
   * - flops of both levels, earliest to latest
     - 482.2 to 662.8 ps
     - 311.5 to 468.6 ps

The latest flop sets the block's insertion at 662.8 ps at SS, 12.8 ps over its 650 ps limit (a known miss, below).
The taps themselves are the block's concern, and their spread is a known miss (below).

Hand-off constraints
--------------------

The committed constraints count every port delay from the clock at one register of the level, the register whose arrival lies nearest the mean of the level's registers, and they pick it through a helper of the sign-off command as they are read.
``make handoff`` writes for each level and mode a constraints file that stands alone: the committed file read once on the final layout, with the SS, TT and FF libraries and the level's extracted parasitics loaded and the clocks propagated, and the picked register written into each port delay as ``-clock CLOCK -reference_pin PIN``.
The shift files hold ``scan_en`` at 1, as the shift mode does.
Each file reads in OpenSTA on its level's final netlist with no message and holds the same constraints as the layout session.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - reference register
     - arrival at SS, TT, FF (ps)
     - from the mean (ps)
   * - ``frb_top``
     - ``core_clk``
     - ``u_west_column.west_lane_q[3359]$_DFF_P_``
     - 604.0, 483.8, 421.0
     - 1.2
   * - ``frb_top``
     - ``fabric_clk``
     - ``u_ahb_slave.read_data_q[24]$_DFFE_PP_``
     - 320.0, 256.3, 222.8
     - 2.4
   * - ``frb_quarter``
     - ``core_clk``
     - ``g_lane[4].u_lane.lane_out[52]$_DFF_P_``
     - 250.8, 190.9, 159.8
     - 0.6
   * - ``frb_replay``
     - ``core_clk``
     - ``u_fault_table.u_dedup.g_slot[31].tag_q[18]$_DFF_P_``
     - 219.8, 165.8, 137.1
     - 0.9

The files assume the following:

* Clocks are propagated through the final tree, with each level's parasitics read (a partition's with ``-path`` and its instance name).
* The reference registers keep their names. An ECO or a new synthesis that renames them needs new files.
* One register serves all three corners. Sign-off reads the committed file one corner a session and may pick a neighbouring register at each corner.
* The top's file sets no SRAM derate, so flat timing must add the 10% derate on the partitions' SRAMs.
* Every input is driven by ``BUFx2_ASAP7_75t_R`` and every port is loaded with 4 fF. The chip's own drivers and loads replace them.
* The partitions' files time a partition alone. At the chip, the top's file applies with the flat netlist.

Resets
------

Both resets are synchronous and active low.
The block takes each pin directly or through one register, with no synchroniser, so the chip must assert and release ``core_rst_n`` in step with ``core_clk`` and ``fabric_rst_n`` in step with ``fabric_clk``.
They are timed as inputs with the budgets of their edge (380 ps and 1250 ps).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clocks running
     - what it resets
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (15.2 ns), and never less than 3 ``fabric_clk`` cycles plus 3 ``core_clk`` cycles
     - both
     - log, lists, park state, slots, ring, counters, INJECT and the core side of the handshake, and it sets CORE_RESET_SEEN
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - both
     - AHB-Lite slave, CONTROL, RELEASE_MASK, RING_DATA_HI and ``irq_fault``, but not FLAGS. A handshake already started finishes after it.

The core reset must cover its longest consequence, which is in the fabric domain.
It takes one core cycle to the top's reset register (``u_reset_pipe.core_reset_n_q``), up to three fabric cycles (7.5 ns) for the two-stage synchroniser ``u_fabric_regs.u_core_reset_sync`` to see it and for the fabric side to withdraw a waiting command, and two core cycles for the withdrawn request to pass the core side's synchroniser.
That is about 10.4 ns, or 11 core cycles, and the six pipeline stages are flushed within it.
We set 16 cycles to keep 5 in hand.
A fabric clock slower than 400 MHz lengthens the fabric part, hence the second rule.

The fabric reset must outlast its own registered copy (``u_reset_pipe.fabric_reset_n_q``) and the two stages of the synchronisers that cross into the fabric domain, which have no reset, so that they show true levels when it ends.
That is three cycles, and we set four.

Both clocks must run during either reset, because the core reset reaches the fabric domain through a synchroniser and a command already passed to the core domain finishes across a fabric reset.
``core_rst_n`` must also reset the coalescer and the wave scheduler, since a core reset discards every parked wave in the block and the scheduler would otherwise wait for releases that never come.
The block raises ``west_slot_req`` from the second cycle of a core reset through the third cycle after it, and requests presented while ``core_rst_n`` is low are not accepted.
A request in the first cycle with ``core_rst_n`` high is accepted, although a slot request of the reset names that cycle.
An AHB-Lite address phase in the first cycle with ``fabric_rst_n`` high is accepted too.
The interface note (section Resets) gives what each reset does alone and together.

Slot request
------------

The coalescer must leave its west slot empty two cycles after each cycle in which ``west_slot_req`` is high.
The block uses these slots for replay reads and report reads, and holds the request high when its log is close to full, so that it never has to drop a request.
A coalescer that ignores the request can lose a request.

Handler protocol
----------------

The handler reaches the block through the registers of the interface note (section Register map).
A core-side register access holds ``ahb_hreadyout`` low for typically six to ten fabric cycles.

#. On ``irq_fault``, read RING_POINTERS. The reports waiting are those from the read pointer (bits 7:0) up to the write pointer (bits 15:8), counted modulo 256, since bit 7 of each is a wrap bit.
#. Read RING_DATA_LO and then RING_DATA_HI. Together they hold the 64-bit report at the read pointer.
#. Handle the report by its fault kind:

   * Kind 0 is a void report. Its slot was freed after the report was written, so it needs no release.
   * Kind 15 names an entry with uncorrectable lane words, which were left out of the replay. Treat the lanes in its mask as lost, for example by signalling a machine check to the wave.
   * Kinds 1 to 14 are faults. Resolve the page for its kind, for example by mapping it, or by granting write access for kind 3, and then release it.

#. Release by slot or by wave. A write of RELEASE_SLOT frees every wave that waits on that slot. To free only one wave, write its resolved slots to RELEASE_MASK and then the wave to RELEASE_WAVE. If other waves still wait on a slot released this way, the block writes a new report for that slot naming one of them, which is handled like any other.
#. Write the read pointer plus one to RING_POINTERS. This frees the report, and RING_DATA_LO then returns the next one. Repeat from step 2 until the read pointer reaches the write pointer.

``irq_fault`` stays high while the ring holds a report and IRQ_ENABLE is 1, so reports written during the loop keep it high and are served by the next pass.

A handler that keeps reports to resolve later must drop its kept reports of a slot once it has released that slot by slot, because the slot may then be given to another page.

After a core reset every RELEASE_SLOT, RELEASE_WAVE and RING_POINTERS write ends in an ERROR response and has no effect, and FLAGS.CORE_RESET_SEEN reads 1.
This holds after power-up too, and a fabric reset does not clear the flag.
The handler must then discard every report that it read before, write 1 to FLAGS and read it back until CORE_RESET_SEEN reads 0, since a write while the core domain is still in reset has no effect, and start again from RING_POINTERS.
The ring is empty after the reset.

After a fabric reset CONTROL is 0, so the handler must set IRQ_ENABLE again.
A fabric reset also clears RELEASE_MASK and RING_DATA_HI, so a release by wave whose two writes it split must write RELEASE_MASK again, and a report whose two reads it split must be read again from RING_DATA_LO.

Scan
----

There are five chains.
Chains 0 to 3 are on ``core_clk``. Each enters quarter 0 straight from its ``scan_in`` port, runs through the four quarters in order and the replay partition, then through the top's core registers to its ``scan_out`` port.
Chain 4 is on ``fabric_clk`` and holds the fabric registers.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 2
     - ``core_clk``
     - 14,898 each
   * - 1
     - ``core_clk``
     - 14,902
   * - 3
     - ``core_clk``
     - 14,904
   * - 4
     - ``fabric_clk``
     - 178

The lengths add up the flow's scan chain reports of the three final layouts.
In shift mode both clocks run at 10 ns (100 MHz), ``scan_en`` is 1, the SRAMs are disabled, and the scan ports take the tester's 3.0 ns.
In functional mode ``scan_en`` must be held at 0, and ``scan_out`` is not defined.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a pitch of 21.6 um for each net, with VDD straps at x = 9.464 + 21.6 i um and VSS straps at x = 6.264 + 21.6 i um (i = 0 to 12), over the height of the core.
The block is built for a chip grid that feeds these straps from a bump array over the block.
The chip's bump map is not known here, so this array is the block's own assumption, and the chip's grid must provide it as the table gives it, with the block's lower left corner at (0, 0).
An array at another pitch or phase needs a new M9 pitch or offset in the top's settings and new feed points in its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - pads
     - 16 um, at x = 29.464 + 43.2 j um (j = 0 to 5) and y = 21.6 + 43.2 k um (k = 0 to 14), 90 in all
   * - nets
     - VDD where j + k is even and VSS where it is odd, so the nets alternate along every row and column (45 pads each)
   * - landing
     - a VDD pad on the M9 strap under the window from 0.8 to 2.4 um east of its centre, a VSS pad on the one under the window from 0.8 to 2.4 um west of it, each over 12 um of the strap's length
   * - feed points
     - three a pad, 6 um apart along the strap, as the next table gives them
   * - drop
     - the block's analysis takes the feed points as ideal, so the drop of the chip's grid up to the pads comes on top of the block's own 3%

The top's sign-off configuration (its ``[power]`` section) feeds the block's analysis at these points on M9, at y = 21.6 + 43.2 k um and 6 um either side:

.. list-table::
   :header-rows: 1

   * - net
     - points
     - x on rows with k even (um)
     - x on rows with k odd (um)
   * - VDD
     - 135
     - 31.064, 117.464, 203.864
     - 74.264, 160.664, 247.064
   * - VSS
     - 135
     - 71.064, 157.464, 243.864
     - 27.864, 114.264, 200.664

The current follows from sign-off's power check on the activity of the bench's workload run, at TT (0.7 V).
It read 421.8 mW for the whole block, of which the four quarters and the replay partition draw 308.9 mW at the powers of their own whole runs (71.2 and 24.06 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - current of the rail
     - 602.6 mA
     - 602.6 mA
   * - a pad, on average
     - 13.4 mA
     - 13.4 mA
   * - a feed point, on average
     - 4.46 mA
     - 4.46 mA

The power figure comes from the power check of the top's first whole sign-off run, on the layout of commit fbce443 (``runs/top_route.rst``, whose record does not quote it).
The same check on the final layout gives the top's own cells 112.8 mW against 113.0 mW there, and the IR checks of the grid study read 423 mW (``runs/top_power_grid.rst``), so the currents above hold within 0.3%.
The pads do not carry equal currents. The west column alone draws 48 mW, and 7.5 mW of it lies in the 21.6 um beside the north pair channel, most of one pad's average current.

Known limitations
-----------------

* The design is not signed off. In the whole run of layout T13 (``runs/signoff_frb_top.txt``) the top meets setup and hold in every mode and corner and stays open on static IR drop, clock port skew and one pin's slew, and the misses below stand in the pending list of the sign-off configuration.
* We count the replay rate as replay transfers per east slot without a pass-through request, from a wave's first replay transfer to its last. One-line entries leave at no more than about 0.44 lines per core cycle, because each of the four hold buffers is busy for about nine cycles from its read to the issue of its line (review row S8, open). With the west port idle that is also their best rate per slot, at least about 2.3 cycles an entry. This bound is from analysis, and no bench run measures one-line entries alone. Bench run ``replay`` reads 0.844 with one- and two-line entries behind full west traffic (release 1.0 sign-off run of the replay partition).
* Static IR drop at the top reads 16.9% (VDD) and 15.4% (VSS) against the top's 2% (layout T13), worst at a clock buffer of the west column near quarter 0. The drop lies in the M8 and M9 mesh, the M5 straps, the stacks and the rails. A denser mesh read 5.2% and 5.9% on the old routes, but taken through routing it lost 214 ps of setup, so it is not in the layout. A denser bump array would lower only the part of the drop in the M8 and M9 mesh.
* The top's port registers spread 57.0 ps (59.3 ps at TT, 61.3 ps at FF) from their mean at SS against 47.6 ps (layout T13). The west column is clocked early and the east column late by design, and the column trees spread under each tap.
* One pin reads over 320 ps of slew, ``load_slew25134/A`` at 343.5 ps at SS (329.2 ps at TT, 322.0 ps at FF); its driver has no larger size and its wire no site for a split near the middle, which lies over quarter 1.
* The taps spread over 39.7 ps at SS against 15 ps, and the latest flop arrives at 662.8 ps against 650 ps (``runs/taps_top_routed.txt``).
* Flat timing of both levels meets setup at SS by 8.5 ps and hold at FF by 3.4 ps (``runs/flat_routed.txt``, layout T13). The top's paths through its ports keep 12 ps of setup at SS with no common clock path credited, whichever register the port budgets count from; hold at the ports holds only with the credit of the register that a run picks. Sign-off's timer reads the port paths more kindly than flat timing (``doc/budgets.rst``, section Across both levels), so the chip's own timing of these ports should follow the stricter reading.
* Hold cells take 13.89% of the top's cell area against 7% (``runs/targets_routed.txt``), mostly at the west lane inputs and east lane outputs.
* Skew between the east column and quarters 0, 1 and 3 reads 127.0, 131.4 and 122.1 ps, and between the west column and quarter 3 131.0 ps, against 120 ps (by the partitions' views, ``runs/targets_routed.txt``).
* Scan chains 0 to 3 enter quarter 0 straight from their ports, with no register of the top between. The tester's timing meets a flop of quarter 0 directly, across the whole of quarter 0 from the north edge to its inner edge, in shift (timing reports of the top's group run on T4: setup +6328.6 ps at SS, hold +179.1 ps at FF). In functional mode their setup is false and only their hold is timed.
* The bump array is an assumption of the block, as the power section says, and the feed points lie on the straps of the present floorplan and must move with them.
* The SRAM views are typical only, so the timing figures of paths through an SRAM are estimates, derated by 10%.
