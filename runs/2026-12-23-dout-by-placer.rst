DOUT registers left to the placer
=================================

The third ``make signoff`` (commit 95a30a9) kept the hold repairs and the SRAM-net repair at
global route from ``2026-12-23-dout-beside-pins.rst`` and left the DOUT registers where the
placer puts them. We stopped the sign-off command during the DRC decks.

.. list-table::
   :header-rows: 1

   * - figure
     - DOUT beside pins (f062c1c)
     - DOUT by the placer (95a30a9)
   * - global route overflow
     - 4,302 tracks, 64 edges short
     - 1,887 tracks, 0 edges short
   * - setup, func slow
     - -1.731 ns (67 endpoints)
     - -0.341 ns (29 endpoints)
   * - recovery, func slow
     - -1.567 ns (47 endpoints)
     - -1.257 ns (20 endpoints)
   * - hold, func, every corner
     - passes
     - passes
   * - sign-off clock check
     - passes
     - port skew in shift 1.534 ns against 1.2 (136 registers)
   * - clk_core spread, func slow (own report, propagated)
     - 0.571 ns
     - 1.653 ns
   * - clk_core insertion, slow
     - 2.631 ns
     - 3.560 ns (limit 3.5)
   * - slew and capacitance misses, slow
     - 146 and 68
     - 125 and 150

The late registers all stand in the top corridor (``dump_mem``, ``ref_state``, ``event_log``
wrappers). The tree builder reached them through two more levels than the rest, one of them an
``sg13g2_buf_1`` (``clkbuf_8_5_0``) that added 0.72 ns::

    [WARNING CTS-0912] The tree of clk_core has a skew of 1055.8 ps, and routing may add 59.3 ps. That passes -max_skew.

Trials on this run's placed database changed nothing: ``-max_skew 0.3`` in place of ``4%``, and
taking long-net tree buffers of sizes 1 and 2 to size 4 (11 buffers), both left 1.24 ns of
spread at the tree step. The tree builder reports that the SDC's latency on the SRAM clock pins
hides the tree from its timer (CTS-0922), which we have not followed further.

A clock tree over the insertion limit and a failing clock check weigh more in a hand-off than
the gain in setup, so the flow went back to commit f062c1c's state.
