Synthesis of the full core: spi_cs_n bound
==========================================

The first synthesis of the core RTL with ``constraints/flow.sdc`` reported
the 7.5 ns clock missed by 33.3 ns. The latest path ran from the ``spi_cs_n``
pad into the first stage of the chip-select synchronizer in the core domain::

    Note: [FLOW-040] 81464 cells, 13695 of them registers, area 2988922.9; the clock of 7.50 ns is missed by 33.30 ns
    Note: [FLOW-046] the latest path runs from spi_cs_n to u_core.u_spi.u_chip_select_sync.stage_first$_DFF_PP0_/D

Cause
-----

``spi_cs_n`` carries the SPI input budget (40 ns after the ``clk_spi`` edge),
and it also enters ``clk_core`` through a two-flop synchronizer. The general
``clk_spi`` to ``clk_core`` crossing bound of one core period then counted the
40 ns input delay as well, which no layout can meet.

Fix
---

We added a bound of 40 ns plus one core period from ``spi_cs_n`` to
``clk_core``, with its reason written above it in
``constraints/interfaces.sdc``. The hold check on that path was already
removed by the ``clk_spi`` to ``clk_core`` crossing exception.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup by the synthesis estimate
     - total negative slack
   * - before
     - -33.30 ns
     - not recorded
   * - after
     - -0.29 ns (estimate), -1.78 ns without wires
     - -600.7 ns

The remaining misses are in the core logic. The worst run from
``u_core.u_regs.ch_fe_sel`` into ``gen_channel[11]`` accumulators (-1.78 ns)
and through the multiplier in ``u_core.u_engine.u_mult_a`` (-1.74 ns).

Not checked
-----------

The netlist was not checked for equivalence in this run. Hold is not
judged before the clock tree.
