First make signoff
==================

This was the first ``make signoff`` from a clean checkout (commit 6025cff), after the RTL
changes that the first sign-off run called for: one SRAM wrapper with a local register for the
BIST command, a two-stage BIST compare and a local reset, ``spi_miso`` held low in test mode, and
pad ports timed against the clock's pin edge. The flow ran with eight threads and the sign-off
command with eight more. We stopped the sign-off command during the DRC decks, once the second
run had started, so this run has no DRC verdict.

Flow
----

Synthesis gave 64,160 cells, 10,992 of them registers. Global routing ended with 1,594 tracks
of overflow and no gcell edge short of tracks, against 11,136 tracks on the first routed layout,
since the BIST broadcast no longer runs into every corridor. The detailed router went from
19,514 violations after its first pass to none, and again to none after the antenna repair, so
``flow/route_cleanup.tcl`` found an empty violation report and did nothing. Its one trial, on
the database of the rerun with 15 violations (``2026-12-23-ungated-taps.rst``), cleared them in
one round of three minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - placement
     - +0.47 ns
     -
   * - clock tree
     - +0.03 ns
     - -1.35 ns
   * - global route
     - +0.17 ns
     - -0.30 ns

Sign-off
--------

Compared with the first sign-off run, the worst setup slack went from -2.62 to -0.22 ns and
recovery from -2.39 to -0.06 ns. Equivalence, the RTL comparison, gate simulation, power, drop
and SDC now pass, so their open rows were removed. LVS and the mutants passed.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
   * - func, slow
     - -0.220 ns
     - -0.304 ns
     - -0.059 ns
   * - func, fast
     - +2.755 ns
     - -0.231 ns
     - +3.980 ns
   * - shift, slow
     - -0.439 ns
     - -2.344 ns
     - +13.106 ns
   * - shift, fast
     - +2.195 ns
     - -1.075 ns
     - +20.321 ns

- Hold on the macros' BIST address pins (-0.30 ns): the new local registers sit beside the
  macros, and the hold repair after the tree stopped short because the rows there were packed.
- Hold in shift on the sample inputs (-2.34 ns): in test mode ``clk_core`` reaches the sample
  registers through the test mux, while the flow constraints time those inputs against
  ``clk_samp`` only.
- Setup in shift from ``scan_en`` into ``u_core.u_spi.miso_bit`` (-0.44 ns): the register takes
  the falling edge, so ``scan_en`` has half the shift period.
- Capacitance: 215 pins over at the slow corner, 165 of them SRAM ``A_DOUT`` pins (up to 233.7 fF
  against 64 fF), whose DOUT registers the placer had put up to 700 um away.
- The crossing item in mode mbist stayed, now naming datapath registers such as
  ``u_core.u_engine.busy_channel`` as first stages of a reset synchronizer.

The project's own checks: scan shift and the four-state reset check passed, drop and current
density passed for the workload and the three MBIST groups (at most 5.25 mV and 0.10 of the
60% current limit). The utilization step stopped in the floorplan check, which read wire shapes
through a method that this router's database lacks, and walked scan chains only six cells deep
while hold repair had strung delay cells on the scan inputs. Both were fixed in commit 6499b5a.
The clock report failed on skew:

::

    func   slow  clk_core    10791     1.742     2.139     0.397 1.415-1.819  pass
    func   slow  clk_spi        91     1.414     2.244     0.830         -  skew over 0.6 ns
    shift  slow  clk_core    10992     1.742     2.755     1.013 1.415-1.819  skew over 0.6 ns

The late register in both failing rows is ``u_core.u_spi.miso_bit``, whose clock inverter hangs
on a leaf of the tree.

Fixes that followed
-------------------

Hold repair at global route, in the functional clocking and again with ``test_mode`` at 1, a
lower hold budget for the sample and SPI inputs in the flow constraints, and repair of slew and
capacitance on the SRAM pins' nets at global route (``2026-12-23-dout-beside-pins.rst``).

The clock report of this run read arrivals with ideal clocks, so its figures above are too
early and its spreads too small. The report sets propagated clocks since commit cfd5404.
