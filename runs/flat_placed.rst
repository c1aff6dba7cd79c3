Flat timing after placement
===========================

The run ``flat_placed`` times ``frb_top`` flat across both levels, with the four copies of ``frb_quarter`` and the one ``frb_replay`` linked under their instance names.
It was made with ``make flat-timing`` (``flow/flat.mk``), at ``FLAT_STAGE = 7_placed``, from these inputs:

.. list-table::
   :header-rows: 1

   * - level
     - placed DEF (first digits of its SHA-256)
     - netlist and parasitics
   * - ``frb_top``
     - ``build/frb_top/pnr/7_placed.def`` (``b5c0620b3985bfa5``)
     - ``build/flat/7_placed/frb_top/``
   * - ``frb_quarter``
     - ``build/frb_quarter/pnr/7_placed.def`` (``248c3073b504d632``)
     - ``build/flat/7_placed/frb_quarter/``
   * - ``frb_replay``
     - ``build/frb_replay/pnr/7_placed.def`` (``4ccb8169ef0c42e5``)
     - ``build/flat/7_placed/frb_replay/``

The constraints are ``constraints/frb_top.sdc`` (func, ``scan_en`` held at 0) and ``constraints/frb_top_shift.sdc`` (shift, ``scan_en`` held at 1).
Each mode and corner is timed in a session of its own, with only that corner's Liberty loaded.

Method
------

* Each level's netlist is written from its own placed DEF, without taps, fillers and decaps, so the names in the netlist and in the parasitics always agree.
* Parasitics are the placement estimate (``estimate_parasitics -placement -spef_file``) made in each level's own session, with the kit's layer values and the level's own SDC.
  The top's estimate ends at the partitions' abstract pins, and each partition's starts at its ports.
* The flat session reads the top's SPEF and then the partition SPEF once for every instance (``read_spef -path u_quarter0`` and so on).
  Mirroring does not change a wire's length, so the MX copies share the R0 copy's file.
  No driver was left partly annotated, so the nets that cross a partition edge are joined at the partition pins.
* Derates are 5% early and late on cells and nets, and 10% on the cell delays of the three SRAMs, whose views are typical only.
* Clocks are ideal, because the tree is not built yet.

The script fails when an input is missing, when the levels disagree on a port, when a DEF or SPEF does not load, when a net that carries a timed path has no parasitics, and when ``check_setup`` is not clean.
It still writes every report before it fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - failing hold endpoints
   * - func
     - SS
     - 44.0 ps
     - 0
     - 40.2 ps
     - 0
     - 0
   * - func
     - FF
     - 169.5 ps
     - 0
     - -10.9 ps
     - -2413.1 ps
     - 325
   * - shift
     - SS
     - 291.4 ps
     - 0
     - 40.2 ps
     - 0
     - 0
   * - shift
     - FF
     - 557.9 ps
     - 0
     - -10.9 ps
     - -2223.0 ps
     - 301

The flat figures agree with each level's own placed timing, since no path between the levels is the worst one.
The worst setup path at SS ends at ``south_park_wave[0]`` in the top (44.0 ps, the top's own figure), and the worst inside the quarters ends at ``g_lane[3].u_lane.stage3_q[127]`` (47.9 ps, the quarter's own figure).
In shift mode the worst setup paths are the crossings that the SDC bounds by 952 ps, such as ``u_core_regs.local_q`` at 291.4 ps.
Every hold miss at FF lies inside a partition, on the SRAM address and data pins, which need 50 ps of hold with ideal clocks:

::

  u_quarter0/g_lane[2].u_lane.u_sram.u_macro/addr_in[2] (fakeram_256x128)   58.00   47.14  -10.86 (VIOLATED)
  hold WNS -10.9 ps, TNS -2413.1 ps, 325 failing endpoints (u_quarter0 68, u_quarter1 68, u_quarter2 68, u_quarter3 68, u_replay 53)

The plan clocks these pins from an earlier tree level and repairs hold after the tree, so these misses are expected at this stage.

Paths between the levels
------------------------

Worst slack in ps of the paths that pass the named partition pins, setup at SS and hold at FF (func):

.. list-table::
   :header-rows: 1

   * - paths
     - Q0
     - Q1
     - Q2
     - Q3
   * - replay partition to quarter (``cmd_*``, ``mask_*``, ``page_pull``), setup
     - 78.9
     - 80.9
     - 63.9
     - 63.1
   * - replay partition to quarter, hold
     - 162.8
     - 146.3
     - 169.1
     - 196.7
   * - quarter to regrouping link (``grp_*`` outputs), setup
     - 78.1
     - 98.3
     - 113.2
     - 100.2
   * - quarter to regrouping link, hold
     - 162.6
     - 158.2
     - 62.4
     - 64.0
   * - regrouping link to quarter (``grp_*`` inputs), setup
     - 280.6
     - 281.4
     - 283.9
     - 283.1
   * - regrouping link to quarter, hold
     - 138.9
     - 138.3
     - 44.1
     - 39.1
   * - quarter to replay partition (``ecc_*``, ``page_*``), setup
     - 309.6
     - 337.2
     - 405.1
     - 413.1
   * - west column to quarter (``lane_in``), hold
     - 31.8
     - 43.2
     - 35.9
     - 35.7

The regrouping broadcast is two registered hops, from the leading quarter to ``u_regroup`` and from there to every quarter, so both legs are listed.
The worst replay-to-quarter path is the slot command into the far southern quarter:

::

  Startpoint: u_replay/cmd_write_q$_SDFF_PP0_
  Endpoint: u_quarter3/g_lane[4].u_lane.stage4_q[50]$_DFFE_PP_
    142.7 ^ u_replay/_35931_/Y (INVx2_ASAP7_75t_SL)
    437.1 ^ rebuffer21012/Y (BUFx6f_ASAP7_75t_SL)
    826.6 v u_quarter3/_48008_/Y (AO32x1_ASAP7_75t_R)
     63.1   slack (MET)

The replay partition uses 143 ps of its 222 ps, and the quarter about 420 ps of its 522 ps with the flop's setup time.
The top's hop takes 294 ps, against 150 ps of wire in the budget.
The path meets only because both partitions are early, so the hop's repeaters are the first thing to look at when these paths tighten after the tree.

Why the run fails
-----------------

Every session exits non-zero, for two reasons that lie in the inputs and not in the timing:

* The top was placed from a netlist that still connects ``grp_load_any`` of each quarter, while the placed quarter has ``grp_load_lanes`` instead.
  Four top nets are left undriven, and the registers behind them are unconstrained:

  ::

    levels disagree, 4 top nets undriven (_09058_ _10183_ _11311_ _12439_) and 0 partition inputs open ()
    u_regroup.load_any_q[0]$_DFF_P_/D

  The top must be synthesized and placed again from the current RTL.

* The scan chains are not stitched yet, so 56,122 scan inputs of the swapped flops are on no net, and ``check_setup`` reports them as unconstrained endpoints in both modes.
  The shift-mode figures above therefore leave out every chain.

Failures on bad inputs
----------------------

Each of these inputs was given to ``flow/flat_timing.tcl`` or ``flow/flat_level.tcl`` on the same data, and each run exited with 1:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - replay netlist named but missing
     - ``missing build/flat/7_placed/frb_replay/missing.v``
   * - replay netlist left out of the list
     - ``frb_top does not link from build/flat/7_placed/frb_top/netlist.v, build/flat/7_placed/frb_quarter/netlist.v``
   * - quarter SPEF cut off at 5 MB
     - ``[ERROR STA-1670] ... syntax error at the end of the file``
   * - replay SPEF given for the quarters
     - ``[ERROR STA-1644] ... net ecc_double[10] leaves u_quarter0 by a port``
   * - replay DEF cut off at 3 MB
     - ``[ERROR ODB-0421] DEF parser returns an error!``
   * - replay DEF of the power-grid stage
     - ``5_pdn.def: 35638 instances are not placed``

Run time
--------

On 4 threads each level's netlist and parasitics took about 2 s and 330 MB, and each timing session 12 to 22 s and 1.1 GB, with 215,176 cells.
The whole target took about a minute.

Not covered
-----------

* The clock tree. With ideal clocks, the hold figures at FF and the replay-to-quarter paths, which launch and capture on different taps, are not yet judged.
  After the tree, the target runs with ``FLAT_CLOCK_TREE = 1``, and the SDC's helper then refers the port delays to the tree.
* Extracted parasitics. The routed path (``FLAT_PARASITICS = extraction`` with a routed ``FLAT_STAGE``) has not run on this design, because no level is routed yet.
  Its extraction and ``write_spef`` commands ran on a small routed block of the kit.
* The scan chains, until they are stitched.
* Coupling. The estimate has ground capacitance only.
* The SRAM timing, which rests on typical-only views, so every path into or out of an SRAM is an estimate.
