First sign-off run
==================

We ran the whole sign-off (``signoff run signoff/paprika_trk.toml -j 6``) on the flow's build of
commit 88adf5e: the synthesized netlist, and the DEF and GDS of the first routed layout
(``2026-12-22-first-route.rst``). The run was not a clean ``make signoff``: it took the
flow's results as they stood. Two configuration faults stopped the first attempt and were
mended before this run: the routed DEF needs the pad cells' and bond pads' LEFs, and the bond
pad needs a Liberty view and a model of its one pin (``signoff/views``).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed
   * - design, size, structure, bench, coverage, mutants, placement, grid, antenna, macros,
       parasitics, corners, clocks, constrained, exceptions, lvs
     - pass
     -
   * - crossings
     - fail
     - no crossing was listed yet (11,047 unlisted); after the list, only ``reset/rst_n`` in
       mode mbist fails (see below)
   * - equiv, rtl
     - fail
     - ``A_CLK`` and ``A_BIST_CLK`` of ``golden_b`` and ``dump_mem`` differ from the RTL
   * - gatesim
     - fail
     - every replay fails on the final netlist from every start; the synthesized netlist passes
   * - power, ir
     - error
     - the workload fails on the final netlist, so no activity
   * - slack
     - fail
     - setup -2.62 ns and recovery -2.39 ns (func and mbist, slow), hold -0.117 ns and
       ``spi_miso`` output -6.47 ns (shift)
   * - electrical
     - fail
     - 393 slew and 184 capacitance misses at the slow corner, worst on SRAM BIST data and
       DOUT pins
   * - sdc
     - fail
     - pad ports' delays are checked against the pin edge, and ours count from the mean arrival
   * - routing
     - fail
     - 44 port nets reach TopMetal2 between pad and bond pad
   * - drc
     - fail
     - 399 NW.b1 well-spacing markers, 30 density and fill markers, and the kit's Pad.fR
       markers of bond pad against pad cell, which the check notes and does not count; the extra
       rules run on one core and had not finished when this record was written

Causes and fixes
----------------

The macro clock fault explains the final netlist's failures. The flow's clock-tree hook moves
each SRAM clock pin onto a tree net that arrives about 0.3 ns before the registers' mean, and
it chose among every ``clkbuf_*`` net of ``clk_core``, including nets behind the channels'
clock gates. ``golden_b`` and ``dump_mem`` landed behind a channel's gate, so they lost their
clock whenever that channel's gate closed::

    fail macros: 4 of 1962 macro inputs differ from the RTL: u_core.u_golden_b.u_sram/A_BIST_CLK,
    u_core.u_golden_b.u_sram/A_CLK, u_core.u_dump_mem.u_sram/A_BIST_CLK, u_core.u_dump_mem.u_sram/A_CLK

``flow/cts_post.tcl`` now walks the tree from the ``clk_core`` pad through buffers and
inverters and taps only those nets (651 of them in the next run). The rerun
(``2026-12-23-ungated-taps.rst``) placed all nine macro clocks 0.08 to 0.58 ns ahead of the
registers' mean.

The crossings draft gave every scheme; the configuration now lists them all with reasons. In
mode mbist the search still reads the MBIST select registers, whose macro pins the mode holds by
case analysis, as stages of a reset synchronizer. We have not found why it does so only in that
mode, and the item stays open.

The worst setup paths run from the wrappers' DOUT registers, through their read enables and
the BIST comparators placed outside the corridors, and from ``state_store`` into the macros'
``A_DIN``. Both need RTL changes: capture DOUT without an enable and register the write data
next to the column.
