Batik-FRB interface
===================

Batik-FRB sits between the coalescer and micro-TLB on its west edge and the L1 tag stage on its east edge.
Translated requests of running waves pass straight through in a fixed number of cycles.
A request that faults is logged and its wave is parked, and the handler sees the fault in a report ring over AHB-Lite.
Once the handler has resolved the faults of a wave and released it, the logged requests of that wave leave east again in program order, one cache line per transfer.

This note gives what is seen at the ports and registers, fully enough to verify the block from it.
Cycle numbers count ``core_clk`` rising edges, and a signal "in cycle t" is the value sampled at the end of cycle t.

Ports
-----

All core-domain ports are sampled and driven on the rising edge of ``core_clk``, and all fabric-domain ports on the rising edge of ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.05 GHz (952 ps)
   * - ``core_rst_n``
     - in
     - core
     - core reset, active low, synchronous
   * - ``fabric_clk``
     - in
     -
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - fabric
     - fabric reset, active low, synchronous
   * - ``west_valid``
     - in
     - core
     - a request is presented this cycle
   * - ``west_header[127:0]``
     - in
     - core
     - request header (see below)
   * - ``west_lane[3839:0]``
     - in
     - core
     - 32 lane words, lane ``l`` at ``[120*l +: 120]``
   * - ``west_slot_req``
     - out
     - core
     - the west slot two cycles later must be left empty
   * - ``east_valid``
     - out
     - core
     - a request or a replay transfer leaves this cycle
   * - ``east_replay``
     - out
     - core
     - the transfer is a replay
   * - ``east_header[127:0]``
     - out
     - core
     - header, same layout as west
   * - ``east_lane[3839:0]``
     - out
     - core
     - lane words, same layout as west
   * - ``south_park_valid``, ``south_park_wave[5:0]``
     - out
     - core
     - one-cycle pulse: the wave is parked
   * - ``south_release_valid``, ``south_release_wave[5:0]``
     - out
     - core
     - one-cycle pulse: the wave is released
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``irq_fault``
     - out
     - fabric
     - level interrupt: the report ring is not empty
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - shift
     - scan chains 0 to 3 on ``core_clk``, chain 4 on ``fabric_clk``

Header and lane word
--------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - wave
   * - 15:6
     - instruction tag
   * - 23:16
     - destination register
   * - 31:24
     - opcode
   * - 63:32
     - lane mask, bit ``l`` for lane ``l``
   * - 67:64
     - fault kind: 0 none, 1 not present, 2 read permission, 3 write permission, 4 to 14 other kinds of the micro-TLB. A request with a faulted lane must carry 1 to 14.
   * - 99:68
     - fault mask: lanes that failed translation
   * - 127:100
     - reserved, carried unchanged

A lane word holds the virtual address in bits 47:0, the store data in bits 111:48 and the byte enables in bits 119:112.
Pages are 4 KiB (page number ``va[47:12]``) and cache lines 128 bytes (line number ``va[47:7]``).
A request is faulted when its fault mask has a bit set inside its lane mask, and the fault kind then applies to every faulted lane.
A faulted request of kind 0 is reported with kind 0, which reads back like a void report, so a handler skips it and the wave stays parked.
Kind 15 is never sent by the micro-TLB and marks uncorrectable lane words in the ring.

Normal operation
----------------

A request presented in cycle t reaches the capture decision in cycle t+2.
The decision is ``west_valid and (faulted or parked[wave])``.

* A request that is not captured leaves in cycle t+6 (N = 6) with ``east_valid`` = 1, ``east_replay`` = 0, and header and lanes unchanged.
* A captured request is written to a free log entry and appended to its wave's list. A faulted request also marks the entry for reporting. No east transfer carries it in cycle t+6.
* A faulted request of an unparked wave parks the wave, and ``south_park_valid`` pulses with its wave in cycle t+6. Later requests of a parked wave are captured whether they fault or not, and are logged behind the first.

In a cycle with nothing to send, ``east_valid``, ``east_replay``, ``east_header`` and ``east_lane`` are all 0.

Reports
-------

The report engine reads marked entries in empty slots, lowest entry number first.
The lanes of an entry that are faulted and not yet reported are grouped by page, and each distinct page is looked up in a 32-entry de-duplication table under its page and fault kind.
A table entry is a slot, numbered 0 to 31.

* On a hit, the entry's wave is recorded as waiting on that slot, and no report is written.
* On a miss, with a free slot and room in the ring, a new slot is allocated for the page and kind, the wave is recorded in it, and a report is written to the ring.
* On a miss with the table or the ring full, the page's lanes stay unreported.

The engine keeps the entry that it has partly reported, with its mask of unreported lanes, and resumes from that mask before it takes another entry.
An entry stays marked until all of its faulted lanes have been recorded.
Pages of one entry, and of different entries, are looked up one at a time, so equal pages meet only in the table.

Each ring report is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - fault report
     - uncorrectable report
   * - 35:0
     - page number
     - bits 31:0 hold the mask of uncorrectable lanes
   * - 39:36
     - fault kind
     - 15
   * - 45:40
     - wave
     - wave
   * - 50:46
     - slot
     - 0
   * - 58:51
     - entry
     - entry
   * - 63:59
     - lowest faulted lane of the page in that entry
     - lowest uncorrectable lane

Release and replay
------------------

Each wave waits on a mask of slots.
A slot is free once no wave waits on it.

* A release by slot s clears slot s in every wave, and the slot is free.
* A release by wave w carries a mask of resolved slots and clears only those slots in wave w. For each slot in the mask that another wave still waits on, the block writes a new report of that slot's page and kind, naming the lowest such wave, so that the handler learns that it still waits.
* A release by slot in the cycle in which a look-up records a wave in the same slot also covers that wave.
* A release by slot of a free slot, and a release by wave with an empty mask, have no effect. A release by wave of a wave that is not parked frees nothing and only re-reports the slots of its mask that other waves wait on.

A report whose slot has been freed since it was written reads back with fault kind 0 (a void report), and its other fields are unchanged.
Uncorrectable reports are never voided. Their slot field is 0, and freeing slot 0 leaves them as written.
This happens to a re-report that a later release by slot overtook, and to any report of a slot that releases emptied before the report was read.
A void report needs no release, because no wave waits on the allocation that it names, and the slot may already hold another page.
A release by slot also drops a re-report of that slot that is not yet written.

A wave whose mask a release has emptied joins the release queue, lowest wave first.
A wave whose faulted lanes were all uncorrectable at the report read holds no slot, and it joins the release queue once its entries are reported.
The replay sequencer then reads the wave's entries in program order, up to the first entry that is still marked or, when the look-up of a later entry has given the wave a slot again, up to that point.
The wave then waits for its next release.

Each read entry is corrected, and its lanes are regrouped by cache line.
The lowest remaining lane leads, and every remaining lane of the same line leaves in the same transfer, so lines leave in order of their lowest lane.
A replay transfer leaves in an east slot that carries no pass-through request, with ``east_valid`` = 1 and ``east_replay`` = 1.
Its header is the logged header with the lane mask set to the transfer's lanes and the fault kind and fault mask set to 0.
The transfer's lanes carry their corrected words, and all other lanes are 0.

Only lanes in the lane mask are corrected and counted.
A lane word with one bit in error is corrected and counted in ``ECC_COUNTS``.
A lane word with two bits in error is left out of every transfer and counted, and one uncorrectable report is written to the ring for the entry.

A wave is released, and ``south_release_valid`` pulses with its wave, once its list is empty, its last line has left and no request of it is between the west pins and its log entry.
A capture of the wave in the cycle of that decision cancels the release, and the wave stays parked.
If the release pulse is in cycle r, every request of that wave presented in cycle r-5 or later passes through, unless it faults.

Slot request
------------

Each cycle in which ``west_slot_req`` is high, the coalescer must leave the west slot L = 2 cycles later empty.
The block raises it around a core reset (see Resets), and whenever its free log entries are six or fewer.
The free count is sampled one cycle ahead of the request, and the empty slot reaches the capture decision five cycles after it, so six decisions can still take an entry.
It also raises it while its waiting work needs more empty slots than it has requested in the last six cycles.
That work is one slot for each grouped transfer waiting to issue, one for each free hold buffer while an entry can be read, and one for a waiting report read (two for a log read at 16 lanes per cycle, which needs the slot after it free of SRAM commands too).
A request is never dropped for want of an entry.
With the log full and no release, ``west_slot_req`` stays high.

Register map
------------

Registers are 32 bits wide at the offsets below, decoded from ``ahb_haddr[7:2]``.
``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, and every access is a whole register.
Unmapped offsets read 0 and ignore writes.
A register marked core is held in the core domain, and every access to it waits with ``ahb_hreadyout`` low until the core domain answers.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - bits
   * - 0x00
     - ID
     - read
     - fabric
     - 0x4652_4201
   * - 0x04
     - CONTROL
     - read, write
     - fabric
     - bit 0 IRQ_ENABLE, reset 0
   * - 0x08
     - STATUS
     - read
     - core
     - 7:0 ring entries pending, 16:8 free log entries
   * - 0x0C
     - RING_POINTERS
     - read, write
     - core
     - 7:0 read pointer, 15:8 write pointer (read only); bit 7 of each is its wrap bit
   * - 0x10
     - RING_DATA_LO
     - read
     - core
     - bits 31:0 of the report at the read pointer; also loads RING_DATA_HI
   * - 0x14
     - RING_DATA_HI
     - read
     - fabric
     - bits 63:32 of the report of the last RING_DATA_LO read
   * - 0x18
     - RELEASE_SLOT
     - write
     - core
     - 4:0 slot to release
   * - 0x1C
     - RELEASE_MASK
     - read, write
     - fabric
     - resolved slots of the next RELEASE_WAVE
   * - 0x20
     - RELEASE_WAVE
     - write
     - core
     - 5:0 wave to release, with RELEASE_MASK
   * - 0x24
     - INJECT
     - read, write
     - core
     - 4:0 lane, 11:5 bit a, 18:12 bit b, 19 double, 20 armed
   * - 0x28
     - ECC_COUNTS
     - read
     - core
     - 15:0 corrected lanes, 31:16 uncorrectable lanes, both saturating
   * - 0x2C
     - FLAGS
     - read, write 1 to clear
     - fabric
     - bit 0 CORE_RESET_SEEN, 1 after power-up

* A write of RING_POINTERS sets the read pointer and frees the reports before it. A value outside the range from the read pointer to the write pointer is ignored. A read of RING_DATA_LO with the ring empty returns 0.
* INJECT: a write with bit 20 set arms the injection. The next captured request has bit a, and with bit 19 also bit b, of the stored 128-bit word of the given lane inverted, and the injection is then disarmed. With bit a equal to bit b the one bit is inverted, a single error. Bit 20 reads 1 while armed. An injected lane outside the request's lane mask is not counted.
* ``irq_fault`` is high while the ring is not empty and IRQ_ENABLE is 1.
* Reads of write-only registers return 0. Read-only registers ignore writes.

Details of the outputs and reports
----------------------------------

* ``south_park_wave`` and ``south_release_wave`` are 0 when their valid is 0.
* A wave's release pulse comes after the cycle in which its last transfer leaves east.
* A captured request with an empty lane mask, or whose lanes are all uncorrectable, gives no transfer, and its entry simply ends.
* A request carries one fault kind for all its faulted lanes.
* A faulted lane whose stored word is uncorrectable at the report read is not looked up. It counts as reported, and the replay leaves it out with an uncorrectable report.
* ECC_COUNTS counts each lane once, at its replay read. Report reads are not counted.
* A re-report has 0 in its entry and lane fields.
* The lane field of a fault report is the lowest lane of the page in the quarter whose hand-over allocated the slot.
* New fault reports and re-reports are written only while more than four ring places are free, which keeps room for the uncorrectable reports of the four hold buffers.
* Unused register bits read 0. INJECT reads back its lane, bit and double fields as written, and a write with bit 20 clear disarms it. A core reset clears INJECT, the ring pointers and ECC_COUNTS, and RING_DATA_HI reads 0 after a RING_DATA_LO read of an empty ring.
* The fabric side refuses core register accesses while its synchronised copy of the core reset is asserted, which is until one core cycle and one or two fabric cycles after ``core_rst_n`` rises. An access whose address phase ends within one core cycle and two fabric cycles of that rise may end in OKAY or ERROR, and every later one ends as it would without the reset, apart from the refusals while CORE_RESET_SEEN is set. A write of 1 to CORE_RESET_SEEN while that copy is still asserted has no effect.
* ``scan_out`` is not defined in functional mode.

Accesses that meet at one resource
----------------------------------

* A release and a look-up of the same slot in one cycle: the release wins and also covers the wave being recorded.
* A release that frees a slot and a later ring read of a report of that slot written before the release: the report reads back void.
* A release by slot and a release by wave in one cycle cannot happen, since the core domain takes one register command at a time.
* A capture of a wave and its release decision in one cycle: the capture wins and the wave stays parked.
* A capture that appends behind the entry being read by the sequencer: the new entry number is passed straight to the sequencer, so the entry is never lost.
* Two waves whose faults meet on one page and kind share one slot and one report, and the release of either by wave re-reports the slot for the other.
* Ring writes: uncorrectable reports, re-reports and new fault reports are written one per cycle. The engine keeps room for the uncorrectable reports of the entries in flight, so no report is lost.
* The order in which released waves are replayed is free. The order of one wave's transfers is fixed.

Resets
------

Both resets are synchronous and active low.
``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, and ``fabric_rst_n`` for at least 4 ``fabric_clk`` cycles.
Both clocks run during either reset.

Core reset alone:

* Every log entry, list, park bit, slot, report and counter is cleared. The ring is empty.
* ``west_slot_req`` is high from the second cycle of the reset through the third cycle after it. The slot requests of the reset's last cycles bind the cycles after it as usual, except that the first cycle after the reset may carry a request.
* ``east_valid``, ``south_park_valid`` and ``south_release_valid`` are 0, and ``east_replay``, ``east_header`` and ``east_lane`` are 0, from the third cycle of the reset on, because the outputs' registers take the reset one register behind the pin: the top's reset register, or, for the east column, one of its copies, one beside each column stretch. A request accepted before the reset may still leave in the first two cycles of the reset. Requests presented during the reset are not accepted.
* A request presented in the first cycle with ``core_rst_n`` high is accepted and leaves in cycle t+6.
* Every core reset sets FLAGS.CORE_RESET_SEEN, and only a write of 1 to FLAGS once the core domain is out of reset clears it. While it is set, every RELEASE_SLOT, RELEASE_WAVE and RING_POINTERS write ends in an ERROR response and has no effect, so a read pointer kept from before the reset can't skip the first report after it.
* An access to a core register that is waiting when the core reset reaches the fabric domain, or that starts during it, ends in an ERROR response. The command may have been carried out just before the reset, whose effect the reset then clears. No command is carried out twice, and none is carried out after the reset that was issued before it.
* ``core_rst_n`` also resets the coalescer and the wave scheduler, so parked waves are discarded on both sides.

Fabric reset alone:

* The AHB-Lite slave, CONTROL, RELEASE_MASK, RING_DATA_HI and ``irq_fault`` are cleared. FLAGS keeps its value.
* Counting from the first cycle in which ``fabric_rst_n`` is low, the AHB-Lite outputs are idle (``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``ahb_hrdata`` 0) from the second such cycle, and no transfer is accepted. ``irq_fault`` may be high in the first two such cycles and is 0 from the third.
* A handler whose release by wave is split over two writes must write RELEASE_MASK again if a fabric reset comes between them, since the reset clears it and RELEASE_WAVE then releases nothing.
* A command whose request has been raised to the core domain is carried out once, and the handshake finishes it after the reset. Every other access whose data phase meets a cycle with ``fabric_rst_n`` low is dropped, fabric register writes included, because ``ahb_hwdata`` need not be valid during a reset. The core domain keeps all its state.
* The first core register access after the reset waits until that handshake has finished.
* An address phase in the first cycle with ``fabric_rst_n`` high is accepted.

Both resets:

* A fabric reset neither clears CORE_RESET_SEEN nor hides a core reset, so after both resets CORE_RESET_SEEN reads 1 whatever their lengths and overlap.

AHB-Lite responses
------------------

A transfer is accepted when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1.
Fabric registers answer with no wait state.
A core register access holds ``ahb_hreadyout`` low until the core domain answers, typically six to ten fabric cycles.
An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high. A refused core register access waits one cycle before its ERROR response.
