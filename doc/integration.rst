Batik-FRB integration notes
===========================

We place one Batik-FRB per shader core, between the coalescer and micro-TLB on its west edge and the L1 tag stage on its east edge.
The wave scheduler connects to its south edge and the fabric's AHB-Lite interconnect and interrupt controller to its north edge.

Pin order
---------

* West: inputs in the coalescer's order, lane 0 at the north end and lane 31 at the south end, the header and ``west_valid`` in the replay strip with ``west_slot_req``, and ``core_clk`` and ``core_rst_n`` at the middle of the replay strip.
* East: the same order as the west, so lane ``l`` leaves at the height it entered.
* North: AHB-Lite, ``irq_fault``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en`` and the scan chain ports.
* South: ``south_park_*`` and ``south_release_*`` to the wave scheduler.

Every input is expected from a driver no weaker than ``BUFx2_ASAP7_75t_R``, and every output drives at most 4 fF.

Clocks and reset domains
------------------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset
     - what it resets
   * - core
     - ``core_clk``, 952 ps
     - ``core_rst_n``, at least 16 cycles
     - log, lists, park state, slots, ring, counters, INJECT, and the core side of the handshake
   * - fabric
     - ``fabric_clk``, 2.5 ns
     - ``fabric_rst_n``, at least 4 cycles
     - AHB-Lite slave, CONTROL, RELEASE_MASK, RING_DATA_HI and FLAGS; a handshake already started finishes after it

Both resets are synchronous and active low, and both clocks must run while either reset is asserted.
``core_rst_n`` must also reset the coalescer and the wave scheduler, because a core reset discards every parked wave in the block and the scheduler would otherwise wait for releases that never come.
The coalescer must not present requests while ``west_slot_req`` is high from the reset.

Slot request
------------

The coalescer must leave its west slot empty two cycles after each cycle in which ``west_slot_req`` is high.
The block uses these slots for replay reads and report reads, and holds the request high when its log is close to full, so it never has to drop a request.
A coalescer that ignores the request can lose a request.

Handler protocol
----------------

1. On ``irq_fault``, read RING_POINTERS. For each report between the read and the write pointer, read RING_DATA_LO and then RING_DATA_HI.
2. Resolve each fault report for its kind, for example by mapping the page, or by granting write access for kind 3.
3. Release it. A release by slot (RELEASE_SLOT) frees every wave that waits on that slot. To free only one wave, write the resolved slots to RELEASE_MASK and the wave to RELEASE_WAVE. If other waves still wait on a slot released this way, the block writes a new report for that slot naming one of them, which is handled like any other.
4. Skip a report of fault kind 0. Its slot was freed after the report was written, so it needs no release. After a release by slot, also drop every report of that slot that was read before the release and is not yet released, because the slot may be given to another page.
5. Write the new read pointer to RING_POINTERS to free the reports read.
6. A report of kind 15 names an entry with uncorrectable lane words, which were left out of the replay. The handler must treat the lanes in its mask as lost, for example by signalling a machine check to the wave.

If a release ends in an ERROR response, the core domain has been reset.
The handler must then discard every report that it read before, clear FLAGS.CORE_RESET_SEEN by writing 1, and start again from the ring, which is empty after the reset.

Scan
----

There are five chains.
Chains 0 to 3 are on ``core_clk`` and run through the top's core registers, the four quarters in order and the replay partition.
Chain 4 is on ``fabric_clk`` and holds the fabric registers.
In shift mode both clocks run at 10 ns, ``scan_en`` is 1 and the SRAMs are disabled.

Power
-----

The block's supply pins are its M9 straps, and the block is built for a chip grid that feeds them from a bump array over the block.
The chip's grid must provide that array as the table gives it, with the block's lower left corner at (0, 0).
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
     - a VDD pad on the M9 strap under the window from 0.8 to 2.4 um east of its centre, a VSS pad on the one under the window from 0.8 to 2.4 um west of it, each over 12 um of the strap's length (the block's analysis feeds each pad at three points, 6 um apart)
   * - current
     - 603 mA on each net at TT on the workload, 13.4 mA a pad on average
   * - drop
     - the block's analysis takes the pads as ideal, so the drop of the chip's grid up to the pads comes on top of the block's own

With this array and the present grid, the clock buffers beside the west column lie up to 117 mV (VDD) and 110 mV (VSS) below the pads, far above the 2% that the top has of the 3% budget, and the grid is being reworked (run record on the power grid).
A denser array would lower only the part in the block's M8 and M9 mesh.
