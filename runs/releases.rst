Releases
========

Each release is named by the commit whose ``make signoff`` from a clean checkout gave its
verdict. That commit rebuilds it, and its run record holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - release
     - commit
     - verdict
     - run record and change
   * - 1.0
     - d549f95
     - SIGNOFF FAIL
     - ``runs/2026-12-23-release-1.0.rst``. First layout through the whole sign-off, with setup
       and the electrical limits still open
   * - 1.1
     - 857de89
     - SIGNOFF PASS
     - ``runs/2026-12-23-release-1.1.rst``. Timing closed, 60.9 mW
   * - 1.2
     - fa765d2
     - SIGNOFF PASS
     - ``runs/2026-12-24-release-1.2.rst``. Clock gates on the register banks, 41.4 mW. The
       start database of the release 1.3 ECO
   * - 1.3 (candidate)
     - de6a26d
     - SIGNOFF FAIL
     - ``runs/2026-12-24-release-1.3.rst``. The release run on the layout of 54998a3 failed one
       gate-level simulation item (testmode on the final netlist), a fault of the bench
   * - 1.3 (first sign-off)
     - d1667ed
     - SIGNOFF PASS
     - ``runs/2026-12-25-release-1.3.rst``. Command check against upsets in the SRAM command
       path, metal revision field, 620 spare cells; a full layout run on release 1.2's floorplan
       after the layout ECO on its placement did not route, 43.1 mW. The release run on the same
       build passes too. Replaced by the row below
   * - 1.3
     - a50f28b
     - SIGNOFF PASS
     - ``runs/2026-12-25-release-1.3-spi-inputs.rst``. The same RTL with ``spi_mosi`` and
       ``spi_cs_n`` timed from the falling edge of ``clk_spi`` and the scan link between
       ``clk_spi`` and ``clk_samp`` bounded; a new full layout run, 43.8 mW. The release run on
       the same build passes too. Its core ring's rails stood 4 um apart on TopMetal2, against the
       5 um of TM2.bR, which the sign-off's drc check did not report. Replaced by the row below
   * - 1.3
     - 654b560
     - SIGNOFF PASS
     - ``runs/2026-12-26-release-1.3-ring.rst``. The same RTL, constraints and netlist with the
       core ring's rails 5 um apart, held by ``make wide_space``; a new full layout run, 43.8 mW.
       The release run on the same build passes too

Release 1.3 is the signed-off release. Release 1.2 stays buildable from fa765d2 and is the
start database of release 1.3's frozen check.
