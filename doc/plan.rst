Batik-FRB plan
==============

Batik-FRB is the memory fault capture and replay buffer of one shader core.
It sits between the coalescer and micro-TLB on the west and the L1 tag stage on the east, and passes translated requests of running waves straight through in N = 6 cycles.
A request that faults is logged, its wave is parked, and later requests of that wave are logged behind it.
When the fault handler releases the wave, its entries are read back, corrected and reissued east in program order, one cache line per transfer, in slots that the coalescer leaves empty on request.
The block is built in ASAP7 and closed at 1.05 GHz (952 ps) at SS, 0.63 V and 100 C.

This plan is the specification.
The ports, registers and the outcome of every meeting of requests are in the interface note, the partition ports and their cycles in the partition note, the port budgets of each level in the budget note, and the floorplan numbers in the floorplan note.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
     - planned cells
   * - top
     - ``frb_top``
     - 1
     - none
     - 30,000
   * - lane quarter
     - ``frb_quarter``
     - ``u_quarter0`` to ``u_quarter3``
     - 8 x ``fakeram_256x128``
     - 45,000 each
   * - replay partition
     - ``frb_replay``
     - ``u_replay``
     - ``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_128x64``
     - 45,000

The sizing parameter ``LANES_PER_CYCLE`` lives in ``frb_pkg`` and is 32.
It builds at 16 as well, with the define ``FRB_LANES_16``, and then each quarter's log and replay path is four lanes wide and takes two cycles a request while the pass-through stays eight lanes wide.
The first synthesis gave the cell counts in the run record of that synthesis, and 32 comes nearest the planned 255,000 cells.

Pipeline
--------

Stages count from the cycle in which a request is presented on the west pins.
Every stage ends in a register, so a request presented in cycle t leaves east in cycle t+6.

.. list-table::
   :header-rows: 1

   * - stage
     - top
     - quarter (eight lanes)
     - replay partition
   * - 1
     - west boundary registers
     -
     -
   * - 2
     -
     - lane input registers
     - header input register
   * - 3
     -
     - SEC-DED encode
     - capture decision, park update, allocation, SRAM command
   * - 4
     -
     - command received with the encoded words
     - header and link SRAM access
   * - 5
     -
     - lane SRAM access, output merge
     - output header, replay flag, lane mask
   * - 6
     - east boundary registers
     -
     -

The capture decision is ``valid and (faulted or parked[wave])``.
It reads the park state that the previous request may have just set, so the decision and the park update close in one cycle in the replay partition, from its own stage 2 header register.
Each slot carries one SRAM command: a write for a captured request, or a replay read or report read in an empty slot.
The command and the entry number leave the replay partition's stage 3 register and travel one whole cycle over the top to each quarter's stage 4 register, so the lane SRAMs are accessed one stage after the header SRAM, and lane data never waits on the decision.

Capture and log
---------------

* Park state, per-wave head and tail pointers, and a free bitmap of 256 entries with a precomputed next entry are in flops. A linked free list would need a second access to the single-port link SRAM in the same cycle.
* The header SRAM (256 x 128) holds each logged header, and the link SRAM (256 x 32) each entry's next pointer in bits 7:0. Only appends write the link SRAM, at the old tail.
* Each quarter's eight 256 x 128 SRAMs hold one lane word each at the entry number: 120 data bits and 8 check bits of an extended Hamming code. Seven check bits cover 120 data bits (2^7 = 128 >= 120 + 7 + 1), and the eighth is the overall parity that tells a double error from a single one.

Reports
-------

* Every logged entry with faulted lanes is marked in a 256-bit report map. The report engine reads the lowest marked entry in a free slot, or first resumes the entry that it has partly reported, with its mask of unreported lanes.
* Each quarter groups the entry's faulted lanes by page and hands over its distinct pages one per pull. The 32-slot de-duplication table is searched on page and fault kind, so that a second fault of another kind on the same page gets its own slot, report and release.
* A new page gets a slot and a ring report (page, kind, wave, slot, entry, lane) in the 128 x 64 SRAM. With the table or the ring full, the page's lanes stay unreported and the entry stays marked.
* New reports and re-reports need more than four free ring places, so the uncorrectable reports of the four hold buffers always fit.

Release and replay
------------------

* Each wave keeps a 32-bit mask of the slots it waits on. A release by slot clears that slot in every wave. A release by wave carries a mask of resolved slots and clears only those in that wave, and re-reports each of them that another wave still holds. A slot is free once no wave holds it.
* A wave that a release leaves with an empty mask joins the release queue, lowest wave first. The sequencer reads its entries in program order up to its barrier, which is the first entry still marked, or any entry once the wave holds a slot again.
* The sequencer chases the links ahead of the slots and reads entries into four hold buffers. A capture that appends behind the entry being read hands its entry number straight to the sequencer. An entry is free again once it has been read.
* Regrouping takes the lowest remaining lane as the leader. The quarter that holds it clears its own lanes of that line and sends the line number through the top, and the other quarters clear theirs a cycle later. All lanes of a line leave in one transfer, and lines leave in order of their lowest lane. Grouping runs ahead of the slots.
* When the leading quarter has no lanes of the entry left, the link hands the lead to the lowest quarter that still holds some. The hand-over waits three cycles, from the old leader's last line in cycle k to the new leader's first line in k+4.
* The replay rate counts replay transfers per east slot without a pass-through request, from a wave's first replay transfer to its last. A hold buffer is busy for about nine core cycles from its read to the issue of its last line, so four buffers hold one-line entries to at most 4/9, about 0.44 lines per core cycle, which with the west port idle is also their rate per slot. Bench run ``replay`` (release 1.0 sign-off run of the replay partition), with one- and two-line entries behind full west traffic, measures 0.844. A 32-line gather takes about 48 cycles.
* Only lanes in the entry's lane mask are corrected and counted. A lane that cannot be corrected is left out of its transfer and reported in the ring, which raises the interrupt.
* A wave is unparked, and ``south_release_*`` pulses, in the park update that sees its list empty, its last line issued and no append of that wave in flight. A capture of the wave in that cycle cancels it.

Slot request
------------

Each cycle of ``west_slot_req`` empties the west slot L = 2 cycles later.
The block raises it for replay and report reads, around a core reset, and whenever the free entries are no more than the requests that can still reach the capture decision before a requested empty slot does, so no request is ever dropped for want of an entry.

Top, crossings and resets
-------------------------

The top holds the west and east boundary-register columns, the south registers, the AHB-Lite slave and its registers in the fabric domain, and a core-side register block.
One four-phase request and acknowledge handshake with held data carries one register command at a time into the core domain and its answer back, and every AHB-Lite access to core-side state waits on it with ``ahb_hreadyout`` low.
An access ends in an ERROR response when the fabric's copy of the core reset is asserted, or asserts before the acknowledge.
Every core reset sets CORE_RESET_SEEN, and the fabric side then refuses releases until software has cleared it, so a release of a fault from before the reset can never free a new one.
A fabric reset leaves CORE_RESET_SEEN as it is, so it cannot hide a core reset that it overlaps or follows.
A fabric reset in mid-handshake can neither repeat nor invent a command, and no command or fabric register write issues while ``fabric_rst_n`` is low.
The interrupt is a level synchronised into the fabric domain.
An error-injection register inverts one or two chosen bits of the next logged lane word, so both correction paths can be tested through the ports.

Both resets are synchronous and active low, since no ASAP7 scan flop has an asynchronous reset.
The top registers ``core_rst_n`` once for the partitions, so stage k is reset no more than k - 1 cycles late, and a request presented in the first cycle after reset still leaves in six cycles.
Every clock gate is held open while its domain's reset is asserted.

The minimum reset lengths follow from what each reset must clear.
The core reset must reach the fabric domain through two synchroniser stages and let the fabric side drop a waiting request, which takes at most three fabric cycles (7.5 ns) and two core cycles more, and must flush the six pipeline stages.
We set it to 16 core cycles (15.2 ns).
The fabric reset clears the AHB-Lite slave and the fabric registers other than FLAGS, and we set it to 4 fabric cycles.

Modes and clocks
----------------

``core_clk`` has a period of 952 ps and ``fabric_clk`` of 2.5 ns, asynchronous to each other.
The partitions see ``core_clk`` alone, so every crossing lives in the top.
In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1, every flop is a scan flop, every clock gate is enabled through its test pin, and the SRAMs are disabled.
Chains never mix clocks.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - setup budget
     - 922 ps
     - 952 ps less 30 ps of uncertainty, with 5% derates on cells and nets
   * - SRAM access
     - 240 ps
     - 218 ps typical, derated by 10% because the views are typical only
   * - west input to register
     - 542 ps
     - 922 ps less the 380 ps external delay
   * - east register to pin
     - 492 ps
     - 922 ps less 430 ps
   * - south register to pin
     - 402 ps
     - 922 ps less 520 ps
   * - AHB-Lite
     - 1220 ps
     - 2500 ps less 30 ps and the 1250 ps external delay
   * - SRAM power
     - 101.2 mW
     - 33 x 3.0 mW for the 256 x 128 SRAMs, 1.2 mW and 1.0 mW for the link and ring SRAMs
   * - static IR drop
     - 2% top, 1% each partition
     - the 3% per rail shared between the levels, since their drops add

Floorplan, power and clock
--------------------------

Five strips lie between the top's west and east boundary-register columns, north to south Q0 (R0), Q1 (MX), replay, Q2 (R0), Q3 (MX), with channels of at most 12 um.
Each pair of quarters faces one channel with its lane, command, clock and scan pins on the inner edge, and the SRAM row lies along the outer edge.
Because the SRAMs block M1 to M4 over most of a quarter's height, the top carries each lane word over its quarter on M6 to the lane's pins at the inner edge and back to the east column.
The replay partition is about 137 x 90 um in the middle of its strip, and the strip's flanks hold the top's AHB-Lite slave, crossings, core-side register block and root buffers.
Partitions route M1 to M5 with supply pins on M5, the top routes M6 and M7, and M8 and M9 carry power.
The floorplan note gives the outlines, utilisation and pin plan as built.

Clock tree
----------

The core clock enters at the middle of the west edge and is spread by an H-tree whose branches to every tap have the same buffers and layers, and the same lengths wherever the channels allow.
The block centre lies over the replay partition, so the centre level stands in the two middle channels, straight north and south of it.
Two root buffers at the port drive mirrored wires to these channels, about 136 um east on M6 and 48.6 um north or south on M7.
Each middle channel holds four centre buffers, and each of them drives one branch of 243.4 um.

Four of the eight branches end at the middle of a column half.
From there the half splits in two at every level, so that its four leaves stand 80.2 um apart and every leaf lies the same wire length from the centre.
The other four branches serve the partitions and the flanks with the same buffers and the same first branch of 243.4 um, folded back through the channels and columns where their taps lie nearer than a column leaf:

* one branch for each quarter pair, whose last buffer forks to the two quarter taps,
* one for the replay partition and the west flank,
* one for the east flank.

The channels leave no place for the folded branches' second segment at exactly 80.2 um on the side from which they follow the column branches, so it is 70.0 um on the quarters' branches, 89.8 um on the replay partition's and 54.9 um on the east flank's.

.. list-table::
   :header-rows: 1

   * - level
     - cells (SLVT)
     - place
     - wire to the next level
   * - root
     - 2 x ``BUFx24``
     - at the ``core_clk`` port
     - about 136 um on M6 and 48.6 um on M7, one to each middle channel
   * - centre
     - 2 x 4 ``BUFx24``
     - middle channels, on the block's centre line
     - 243.4 um on M6 and M7
   * - first split
     - ``BUFx24``
     - middle of a column half, or the first place of a folded branch
     - 2 x 80.2 um on M7 (one of 54.9 to 89.8 um on a folded branch)
   * - second split
     - ``BUFx24``
     - a quarter of a column half from its middle, or the last buffer of a folded branch
     - 2 x 40.1 um on M7
   * - tap
     - ``BUFx16f``
     - column leaf, flank centre, or just off a partition's clock pin
     - the local tree, or the partition's clock pin

The lengths follow from the core, which is 641.52 um tall:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - column half
     - 320.76 um
     - half the core height
   * - leaf pitch and first split
     - 80.19 um
     - four leaves to a half, each half split in two twice
   * - second split
     - 40.10 um
     - half the first
   * - branch
     - 243.4 um
     - 132 um from the centre line to a column, and 111.4 um from a middle channel to the middle of a column half

The trunk nets route on M6 and M7 at twice the width and spacing.
The kit gives M6 11.9 ohm and 0.176 fF per um, and M7 12.5 ohm and 0.147 fF per um, so a branch is about 3.0 kohm and 40 fF, and its wire alone costs about 55 ps by Elmore.

The trunk is matched at the tap buffers' inputs.
The load there is one buffer input, whatever hangs below the tap, so the arrival at a tap input depends on the trunk alone.
We expect the arrivals below, as the clock stage times the placed trunk with the kit's layer RC on its routing layers and the cells' delays at each stage's load and slew.
They are the mean of early and late arrival, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - input of
     - SS (ps)
     - FF (ps)
   * - root buffers
     - 29.2
     - 13.9
   * - centre buffers
     - 116.4 to 116.7
     - 89.0 to 89.5
   * - first split
     - 227.0 to 228.5
     - 183.7 to 185.2
   * - second split
     - 281.4 to 286.9
     - 221.8 to 225.8
   * - column leaf taps
     - 321.0 to 322.6
     - 249.1 to 250.5
   * - quarter taps
     - 311.9 to 313.5
     - 243.1 to 244.5
   * - replay partition and west flank taps
     - 319.6 to 319.8
     - 249.7 to 249.8
   * - east flank tap
     - 306.4
     - 238.4

By construction the tap inputs lie within 16.2 ps at SS and 12.1 ps at FF.
The folded branches are early, because their first buffers drive one branch where a column buffer drives two and their second segments are shorter, and the east flank's last buffer drives one tap.
With the exact 80.2 um segments, which the channels allow only on the far side of the pair channels, the spread was 9.2 ps at SS and 6.1 ps at FF.
Because every branch holds the same cells, a tap matched at SS stays within a few ps at FF.

The router does not keep these lengths.
On the global routes the branches of 243.4 um came out 246 to 264 um long and the splits of 2 x 80.2 um up to 178 um, and a branch folded across a whole pair channel arrived 50 ps late.
The taps are therefore matched on a trial global route, where a tap that lies more than 3 ps from the latest gets SLVT delay cells in front of its buffer, from ``BUFx2`` up to ``HB4xp67``.
The delay cells take up what the trial route adds, and they stay only as good as the final routes follow the trial one.
Holding every branch to its length needs the router's own length rules on the trunk nets, which the flow does not set yet.

A partition's latest flop arrives at its tap plus the late insertion that its timing view gives (279 ps in the quarter), so the tap must arrive before about 371 ps late at SS to keep insertion within 650 ps.
The partitions' clock pins stay where they are, because the folded branch reaches the replay partition's tap through the same buffers and within 3 ps of the column leaves.

Every register of a column joins the nearest leaf inside its own fence, and any other register of the top joins the nearest leaf or flank tap.
Below each such tap a fixed SLVT ``BUFx4`` and a chain of SLVT delay cells bring the mean clock arrival of its registers to the partitions' mean flop latency (250.7 ps in the quarter and 218.8 ps in the replay partition at SS, from their final summaries).
The west column taps are aimed 15 ps early and the east ones 15 ps late, because the west columns capture the lane inputs, whose hold budget is 30 ps, and the east columns launch the lane outputs, whose hold budget is 0.
The tree builder then builds each local tree to a skew limit of 30 ps, with the column fences exclusive, and each partition builds its own tree below its clock pin, with the SRAM clock pins taken from an earlier tree level.

Tap arrivals must lie within 15 ps of each other at SS, and insertion must stay within 650 ps.

Verification
------------

A transaction-level reference model in SystemVerilog predicts the ports, and the self-checking top-level testbench uses it as its scoreboard.
The bench was written from the interface note by another engineer than the RTL's authors.
Two small Murphi models check the messages between the block, the wave scheduler and the handler, and the capture, report and replay pipeline cycle by cycle.
The model note says what they cover and what they leave out.
