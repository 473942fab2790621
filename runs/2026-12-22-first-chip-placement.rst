First placement of the full chip
================================

``make place`` took the core RTL and the chip top through synthesis,
floorplan, pad ring, macro placement, power grid, scan swap, global placement
and scan stitching in about 45 s on four threads. The same run from a copy of
the work tree with an empty ``build/`` gave the same result. The placed
database is ``build/flow/results/3_3_place_gp.def``, and
``make check_floorplan`` passes on it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 81,414 (13,707 registers), pads and macros included
   * - cell area on the scan netlist, macro area
     - 1,505,956 um2, 642,495 um2
   * - core, die
     - 2053.92 x 2056.32 um, 2782 um
   * - utilization, core less the reserved square
     - 51.98 %
   * - utilization, whole core
     - 50.87 %
   * - global placement overflow
     - 0.0953
   * - scan chains
     - six, 2284 or 2285 flops each
   * - setup WNS, TNS at global placement
     - -326.9 ns, -5,205,292 ns
   * - setup WNS, TNS after ``repair_design``
     - -8.95 ns, -3,754.0 ns

The core is 2054 um square and not about 1620 um, because the RTL gives
1.51 mm2 of cells where the plan estimated 0.70 mm2. The channels alone take
about 1.1 mm2.

Timing at placement
-------------------

Global placement runs without buffering, so its slack is set by nets that
nothing has buffered yet. ``scan_en`` drives 13,703 pins from its pad and
the datapath reset gate 2,084::

    13703   86.88  237.55   16.78   19.78 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
     2084   14.54   44.55   23.58   25.02 ^ _070559_/X (sg13g2_a21o_2)

The flow's ``repair_design`` step on the same database, run by hand after
``make place``, added 12,316 buffers and left -8.95 ns. The worst paths are
the register read mux into ``u_core.u_regs.rsp_rdata``, which spans the
1,448 um host band, and the ``rst_n`` assertion through the reset
synchronizers' clear arcs to every reset pin, against its 7.5 ns bound.
Placement is not timing driven yet and timing repair has not run.

Reserved square
---------------

With placement guides in place, two repair buffers on a BIST data net of
the measurement banks were placed inside the reserved square. The hard
blockage alone had kept it clear before the guides existed. They followed no
guide, because both banks were outside every guide. The banks now belong to
the host guide, all but 53 cells follow a guide, and the square holds no
cell. TopMetal1 and TopMetal2 straps of both rails cross it.

Corridors
---------

We count the signal nets with a pin inside a corridor, macro pins on its
edges included, and one outside it, against the horizontal Metal3 and Metal5
tracks across the mouth. The limit is 75 % of those tracks.

.. list-table::
   :header-rows: 1

   * - corridor
     - names only
     - gates pulled in
     - host band off the column
     - tracks on the cell grid
   * - ``loop_state_a`` / ``loop_state_b``
     - 569 (96 %)
     - 435 (73 %)
     - 433 (73 %)
     - 429 (63 %)
   * - ``golden_a`` / ``golden_b``
     - 578 (98 %)
     - 480 (81 %)
     - 480 (81 %)
     - 435 (64 %)
   * - ``dump_mem`` / ``ref_state``, ``event_log``
     - 890 (150 %)
     - 989 (167 %)
     - 420 (71 %)
     - 414 (61 %)

Synthesis names only registers, so the guides first held just the wrappers'
flops, and the gates between a macro's outputs and those flops were placed
with the state store, which sent every output bit out through the mouth.
Gates whose inputs all come from one corridor now join that corridor, and
scan stitching takes a corridor's flops as one block. The host guide still
reached down over the top pair's corridor, and moving it above the column
took that corridor from 989 nets to 420.

The platform's tracks put the horizontal layers at 0.48 um, off the 0.42 um
grid of the rows, which left 592 tracks across a 142 um mouth.
``flow/tracks.tcl`` puts every signal layer on the cells' grid, which gives
676. The golden corridor then came to 64 %.

Floorplan check on a broken input
---------------------------------

``tests/cases/bad_floorplan_def.py`` turned ``u_core.u_event_log.u_sram`` to
R180 and moved one gate into the reserved square. The check then failed with
exit status 1::

    reserved_cells FAIL 1 instances in the square _068176_
    macros         FAIL 9 macros, R0 or MX only: {{u_core.u_event_log.u_sram R180}}

Not checked
-----------

Clock tree, routing, hold and the power grid's drop were not run. Corridor
demand is a count of nets at global placement, not a routing result. The
RTL changed between these runs, so the columns of the corridor table come
from slightly different netlists.
