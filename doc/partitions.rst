Partition interfaces
====================

The block has one top, ``frb_top``, four copies of the lane quarter, ``frb_quarter`` (``u_quarter0`` to ``u_quarter3``), and one replay partition, ``frb_replay`` (``u_replay``).
Both partitions see ``core_clk`` alone, so every crossing between clocks lives in the top.
Every signal between two partitions leaves a register in one and enters a register in the other, and the top only wires it, apart from the regrouping link, which has one register of its own.
The one-cycle hop between the replay strip and a quarter's inner edge is about 190 um on M7.

Cycle numbers below refer to a west slot presented on the pins in cycle t, as in the interface note.

Reset
-----

The top registers ``core_rst_n`` once and gives that copy to every partition as ``rst_n``, one cycle late, so stage 2 and later stages see the reset at most one cycle late.
A partition may register it again for stage 3 and later, never for its stage 2 registers.
The top's west column takes ``core_rst_n`` from the pin itself.

Lane quarter ports
------------------

Quarter q holds lanes 8q to 8q+7.
The top gives each quarter only its own slices, so the four copies are identical.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - valid in
     - meaning
   * - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     -
     - clock, core reset copy, scan enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - scan chains, outputs 0 in the RTL
   * - ``lane_in[959:0]``
     - in
     - t+1
     - the quarter's lane words from the west column
   * - ``lane_out[959:0]``
     - out
     - t+5
     - the quarter's lane words to the east column
   * - ``cmd_pass``
     - in
     - t+3
     - slot t carries a pass-through request: its lanes go to ``lane_out``
   * - ``cmd_write``, ``cmd_entry[7:0]``
     - in
     - t+3
     - write slot t's encoded lane words at the entry
   * - ``cmd_read``, ``cmd_buffer[1:0]``
     - in
     - t+3
     - replay read of the entry into hold buffer ``cmd_buffer``
   * - ``cmd_report``
     - in
     - t+3
     - report read of the entry
   * - ``cmd_issue``
     - in
     - t+3
     - slot t's east output carries the oldest grouped transfer
   * - ``inject_valid``, ``inject_lane[2:0]``, ``inject_bit_a[6:0]``, ``inject_bit_b[6:0]``, ``inject_double``
     - in
     - t+3
     - with ``cmd_write``: invert the given bits of the given lane's stored word
   * - ``mask_valid``, ``mask_report``, ``mask_buffer[1:0]``, ``mask_lanes[7:0]``
     - in
     - t+5
     - lanes of the entry read in slot t: its lane mask for a replay read, its faulted and unreported lanes for a report read
   * - ``ecc_valid``, ``ecc_single[7:0]``, ``ecc_double[7:0]``
     - out
     - t+6
     - correction result of every lane of the entry read in slot t, replay and report reads alike
   * - ``page_pull``
     - in
     - c
     - hand over the next distinct page of the report read
   * - ``page_valid``, ``page_number[35:0]``, ``page_lanes[7:0]``, ``page_more``
     - out
     - c+2
     - the page, the quarter's lanes on it, and whether another page remains
   * - grouping ports
     - both
     -
     - to the regrouping link in the top, given below

Notes on the quarter:

* The stored word is the 120-bit lane word with 8 check bits of an extended Hamming code in bits 127:120.
* A report read groups the quarter's lanes in ``mask_lanes`` that have no uncorrectable error by the page of their corrected address. Each pull hands over the page of the lowest lane still held, with every held lane of that page, and drops them. A pull with no lane held returns ``page_valid`` = 0.
* A replay read fills the hold buffer with the corrected words. Its lanes in ``mask_lanes`` without an uncorrectable error join the grouping once ``mask_valid`` has arrived.
* On ``cmd_issue`` each quarter puts its part of the oldest grouped transfer on ``lane_out`` in cycle t+5, and 0 on its other lanes.
* With neither ``cmd_pass`` nor ``cmd_issue``, ``lane_out`` is 0.

Replay partition ports
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - valid in
     - meaning
   * - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     -
     - clock, core reset copy, scan enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - scan chains, outputs 0 in the RTL
   * - ``in_valid``, ``in_header[127:0]``
     - in
     - t+1
     - from the west column
   * - ``out_valid``, ``out_replay``, ``out_header[127:0]``
     - out
     - t+5
     - to the east column, 0 when not valid
   * - ``slot_req``
     - out
     - c
     - to the west column, which drives ``west_slot_req`` in c+1
   * - ``park_valid``, ``park_wave[5:0]``, ``release_valid``, ``release_wave[5:0]``
     - out
     - d+3
     - for a park or release decided in cycle d; the south registers drive the pins in d+4
   * - ``cmd_*``
     - out
     - t+3
     - the slot command, to every quarter
   * - ``mask_valid``, ``mask_report``, ``mask_buffer[1:0]``, ``mask_lanes[31:0]``
     - out
     - t+5
     - quarter q takes bits 8q+7 to 8q
   * - ``ecc_valid``, ``ecc_single[31:0]``, ``ecc_double[31:0]``
     - in
     - t+6
     - the four quarters' results side by side (``ecc_valid`` from quarter 0)
   * - ``page_pull[3:0]``
     - out
     - c
     - bit q to quarter q
   * - ``page_valid[3:0]``, ``page_number[143:0]``, ``page_lanes[31:0]``, ``page_more[3:0]``
     - in
     - c+2
     - quarter q in slice q
   * - ``xfer_valid``, ``xfer_mask[31:0]``, ``xfer_last``
     - in
     -
     - from the regrouping link: one more transfer is grouped and ready in every quarter (mask not 0), or the oldest entry has ended with no further transfer (mask 0, ``xfer_last`` 1)
   * - ``reg_valid``, ``reg_op[2:0]``, ``reg_data[7:0]``, ``reg_mask[31:0]``
     - in
     -
     - one register command from the core-side register block
   * - ``reg_done``, ``reg_rdata[63:0]``
     - out
     -
     - one pulse for each command, with its read data
   * - ``ring_nonempty``
     - out
     -
     - level, for the interrupt

The register commands are ``frb_pkg::OP_*``.
``OP_STATUS`` returns the STATUS bits, ``OP_ECC_COUNTS`` the ECC_COUNTS bits, ``OP_RING_POINTERS`` the RING_POINTERS bits, ``OP_RING_ADVANCE`` sets the read pointer from ``reg_data[7:0]``, ``OP_RING_READ`` returns the 64-bit report at the read pointer, ``OP_RELEASE_SLOT`` releases slot ``reg_data[4:0]``, and ``OP_RELEASE_WAVE`` releases wave ``reg_data[5:0]`` with the resolved slots ``reg_mask``.

Regrouping link
---------------

``frb_regroup_link`` in the top joins the quarters' grouping ports.
The quarter that holds the lowest remaining lane of the oldest loaded hold buffer leads.
It clears its own lanes of the leader's line at once and sends the line number, which the link registers and broadcasts, and the other quarters clear their lanes of that line a cycle later.
The leader keeps leading while it holds lanes of that buffer.
When it has none left, the link hands the lead to the lowest quarter that still holds some, once the last broadcast has been applied, and that hand-over costs a wait that doc/plan.rst states.
Each quarter keeps its parts of grouped transfers in order, and the link reports each complete transfer to the replay partition on ``xfer_*``.
The replay partition issues a transfer only after it has been reported, one per ``cmd_issue``.
A hold buffer may be read again only after the last transfer of its entry has been issued.

16 lanes per cycle
------------------

With ``LANES_PER_CYCLE`` = 16 the pass-through stays eight lanes wide in each quarter.
The log path is four lanes wide, so a write or a read of an entry takes two cycles in the quarter, lanes 0 to 3 of the quarter in the first and 4 to 7 in the second.
The replay partition then gives an SRAM command only in a slot whose previous slot had none, and the coalescer sends at most one request every two cycles.
