Placement timing at eight channels
==================================

With ``NUM_CHANNELS`` at 8 the synthesized netlist has about 63,500 cells
(10,535 registers) and the floorplan script sizes the core at 1,900 um. We
took the place stage from global placement alone to what a production flow
does there: timing-driven global placement, ``repair_design``, buffer trees
on the resets and ``scan_en``, setup repair and legalization. Every figure
below is the slow corner (1.08 V, 125 C) with ideal clocks, scan flops, clock
gates, 5% derates and 0.22 ns setup uncertainty, from
``build/flow/reports/3_place_paths.txt``.

Channel guides
--------------

The first run at eight channels stopped in global placement::

    [ERROR GPL-0301] Utilization 102.338 % exceeds 100% in region channel_3.

The guides still laid out twelve slots in three columns, so eight channels
got slots of 193 by 348 um. The channel array now takes four rows and as
many columns as the channel count needs, which gives two columns of
294 by 350 um slots at 66% for the cells.

Repair without timing-driven placement
--------------------------------------

Repair at placement on a wire-length placement left -0.83 ns. The worst
paths ran through long wires that the placer had no reason to shorten::

    -0.830  u_core.u_meas.mw_addr[1]$_DFFE_PP0P_/Q  u_core.u_meas.mw_wdata[22]$_DFFE_PP0P_/D
    -0.824  u_core.u_datapath_reset_sync.stage_second$_DFF_PN0_/Q  u_core.u_regs.rsp_rdata[20]$_DFFE_PP0P_/D
    -0.614  u_core.gen_channel[4].u_channel.dump_valid$_DFF_PP0_/Q  u_core.u_gather.dm_wdata[39]$_DFFE_PP0P_/D
    -0.592  u_core.u_datapath_reset_sync.stage_second$_DFF_PN0_/Q  u_core.u_frontend.mag_count[30]$_DFFE_PP0P_/RESET_B

Timing-driven global placement took the run to -0.36 ns, and only the SRAM
read stages were left. The platform's default limits every repair to cells
of the same footprint, and with that freed the rest of the design met too.

SRAM read stage
---------------

The read stage from ``A_DOUT`` into the capture flops has about 1.3 ns left
after the macro's clock-to-output, and with ideal clocks it missed by up to
0.86 ns. The macros' clock pins are joined to the tree 0.3 ns ahead of the
registers, so the flow constraints give that advance as ideal latency on
``A_CLK`` until the tree is built, and remove it afterwards. Placement then
repairs the stage that the tree will give it.

Reset and scan enable trees
---------------------------

``repair_design`` buffered the datapath reset as a chain of 40 slew buffers
across the die, and its recovery check at ``u_frontend.mag_count`` missed by
0.59 ns. ``flow/buffer_trees.tcl`` now removes those buffers before
``repair_design`` and builds a placed tree of fanout eight on every net that
drives more than 64 reset or scan enable pins, 60 nets in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - note
   * - repair at placement
     - -0.830
     - -35.4
     - wire-length global placement
   * - timing-driven placement
     - -0.360
     - -1.1
     - only SRAM read stages fail
   * - same, new RTL and guides
     - -0.368
     - -0.9
     - footprint matching still on
   * - footprints free, SRAM advance
     - +0.206
     - 0
     - 
   * - buffer trees
     - +0.374
     - 0
     - one buffer for each leaf group of eight
   * - buffer trees, fewer levels
     - +0.237
     - 0
     - trees only as deep as the sink count needs
   * - new RTL (10,812 registers), pair gaps blocked
     - -0.150
     - -0.2
     - one SRAM write path into ``u_golden_a``

The floorplan check passes on utilization (52.25% of the core less the
reserved square at the floorplan, 54.7% once placed), the reserved square,
pads, macros, layers and the six chains of 1,802 flops. It fails on the
corridor mouths, where 604 to 647 nets stand against 676 tracks (89% to 96%,
against 75%). Most of the excess are nets that placement repair split or
took out of the corridors, and the global route runs judge it.

Not checked
-----------

Hold is not repaired at placement. The worst paths by endpoint and start
point are written by the place stage, so the RTL's own long paths can be
told from placement's.
