First placement
===============

We placed each level for the first time, from the first synthesized netlists, to fix the outlines and the pin and macro plans and to see placed timing while the RTL is still cheap to change.
Timing is at SS with ideal clocks, 30 ps of setup uncertainty, 5% derates on cells and wires and 10% on the SRAMs.

Commands
--------

::

   make place-all                      # every level to build/LEVEL/pnr/7_placed.def and its timing report
   make check-floorplan                # the placed designs against the floorplan note
   signoff run signoff/LEVEL.toml --early build/LEVEL/pnr/7_placed.def

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - utilisation
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - ``frb_quarter``
     - 249.696 x 125.280
     - 56.2%
     - +47.9
     - +29.4
     - 32,750
   * - ``frb_replay``
     - 139.536 x 90.720
     - 63.3%
     - +59.3
     - +44.4
     - 37,915
   * - ``frb_top``
     - 264.384 x 641.520
     - 87.3%
     - +44.0
     - +40.7
     - 46,226

The whole flow took about 50 s for the two partitions side by side, 90 s for their abstracts and timing views, and 90 s for the top, on 8 threads each.
The floorplan check passed at every level, and the early sign-off run passed lock, placement, sdc, constrained and exceptions on both partitions.

The closest paths are within 10% of the period but meet:

* Quarter, +48 ps: the SEC-DED encoder, ``g_lane[3].u_lane.stage2_q`` to ``stage3_q[127]``, through two full adders and five XOR levels. The SRAM read into the correction results (``u_sram.u_macro`` to ``ecc_double``) follows at +50 ps.
* Replay partition, +59 ps: the report engine's entry choice, ``u_fault_table.u_engine.g_map[].group_q`` to ``entry_q``, a chain of nine ``OA331`` cells.
* Top, +44 ps: the south outputs, ``u_south_regs.park_wave_q`` to the ``south_park_wave`` pins, 520 ps of output delay against a register in the south band.

Problems found
--------------

* The top's netlist still connected the quarters' ``grp_load_any``, which the quarter no longer has. The floorplan stage now stops on any net that is read but not driven, so this run's top figures rest on a netlist with four inputs of the regrouping link left floating, and the top could not be placed again until its netlist was rebuilt.
* The global router found no overflow in either partition but 37,652 tracks of overflow at the top, near the quarters' inner edges and in the pair channels. Repair had put 12,247 repeaters into the two pair channels and 4,225 into the middle channels, and a third of the boundary registers had drifted out of their columns toward the quarter pins. The next run record takes this up.
* The early sign-off run at the top stopped, because the top's configuration asks for a typical timing view of each partition. The flow now writes SS, TT and FF views, each in a session of its own.

Not checked
-----------

* Clock tree, hold repair, routing, IR drop and the scan chains are not run yet.
* Paths into the partitions at the top rest on the partitions' placed views, which have no clock tree and estimated wires.
