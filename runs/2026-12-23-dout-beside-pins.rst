DOUT registers beside their pins
================================

The second ``make signoff`` (commit f062c1c) took the fixes from
``2026-12-23-first-make-signoff.rst``:

- after global placement each DOUT register and its enable mux were moved to the corridor row
  beside their macro pin (1,296 cells), as the floorplan plan asks;
- at global route the nets of the SRAM pins alone were repaired for slew and capacitance, then
  hold was repaired in the functional clocking and again with ``test_mode`` held at 1;
- the flow constraints gave the sample and SPI inputs a hold budget of -1.6 ns, to cover
  ``clk_core`` reaching their registers through the test muxes in shift.

What it gained and lost
-----------------------

Hold closed in func at every corner, and shift hold kept one miss. The DOUT capacitance misses
fell from 165 pins to a few at the slow corner (18 pins over at the fast corner, at most
126.8 fF). Setup and recovery got worse:

.. list-table::
   :header-rows: 1

   * - figure
     - first make signoff
     - this run
   * - global route overflow
     - 1,594 tracks, 0 edges short
     - 4,302 tracks, 64 edges short
   * - setup, func slow
     - -0.220 ns (9 endpoints)
     - -1.731 ns (67 endpoints)
   * - recovery, func slow
     - -0.059 ns (38 endpoints)
     - -1.567 ns (47 endpoints)
   * - hold, func fast
     - -0.231 ns
     - +0.079 ns
   * - hold, shift slow
     - -2.344 ns (40 endpoints)
     - -1.323 ns (1 endpoint, ``spi_cs_n`` into its core synchronizer)
   * - setup, shift slow
     - -0.439 ns
     - -0.926 ns (``scan_en`` into ``miso_bit``)
   * - capacitance misses, slow
     - 215 pins
     - 68 pins
   * - slew misses, slow
     - 66 pins
     - 146 pins

The worst setup path runs from ``u_core.u_store.fill_active`` into ``A_DIN[30]`` of
``golden_b``, and the worst recovery path from the wrapper's ``reset_release`` through a string
of ``sg13g2_buf_1`` cells that setup repair had left driving up to 412 fF (1.8 ns each). The
moved DOUT cells crowd the rows beside the macro pins, where the DIN and BIST pins need their
access too, and the wrapper's local reset now spans the whole macro width.

Trials at global route
----------------------

From this run's clock-tree database, a repair of slew and capacitance on every net after setup
repair added 2,004 buffers and read -1.69 ns of setup (TNS -38.7 ns) at global route. From the
first run's clock-tree database, the same flow without the DOUT move and without that repair read
-0.09 ns with hold repaired in both clockings. The next run therefore leaves the DOUT registers
where the placer puts them and keeps the rest.

Own checks
----------

Scan shift, the four-state reset check, utilization (52.10% of the core less the reserved
square, corridor mouths at 74%, 90% and 73%) and drop and current density (at most 5.22 mV,
0.10 of the 60% current limit) passed. The clock report failed on the same register as before,
``u_core.u_spi.miso_bit``:

::

    func   slow  clk_core    10791     1.740     2.176     0.436 1.730-1.973  pass
    func   slow  clk_spi        91     1.246     1.979     0.732         -  skew over 0.6 ns
    shift  slow  clk_core    10992     1.562     2.616     1.055 1.730-1.973  skew over 0.6 ns

These figures came from the clock report with ideal clocks. Read again on this run's layout
with propagated clocks (commit cfd5404), clk_core spreads 0.571 ns in func and 0.734 ns in shift
at the slow corner, clk_spi 0.678 ns, and the latest register arrives at 2.723 ns.
