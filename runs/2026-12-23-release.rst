Release run
===========

This is the ``make signoff`` from a clean checkout of commit c86adcf that the README's table
comes from. The flow is that of commit f062c1c (DOUT registers beside their pins, SRAM-net and
hold repair at global route), with the clock report timing propagated clocks and the sign-off
leaving out the kit's extra DRC rules. The flow ran with eight threads and repeats exactly at
that count: the routed database of this run has the same hash as that of the fourth run (commit
9099661), and both reproduce the global-route database of the second (``5_1_grt``
38f79053b063, ``5_2_route`` 9d56849004ee).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 64,160 cells, 10,992 registers
   * - placement
     - setup WNS +0.51 ns; 1,296 DOUT register cells beside their pins
   * - clock tree
     - setup WNS +0.04 ns, hold +0.10 ns
   * - global route
     - setup WNS -1.33 ns (TNS -13.9 ns), hold +0.07 ns; overflow 4,302 tracks, 64 gcell edges
       short; 1,034 buffers on the SRAM pins' nets
   * - detailed route
     - no violation after the antenna repair; no antenna violation
   * - final
     - 52.10% utilization at the floorplan, 55.74% routed

Sign-off
--------

The sign-off command ran every group in every mode and corner and ended ``SIGNOFF FAIL``: 23 checks
passed, five are open on their pending rows, and ``record`` failed because ``runs/signoff.csv``
did not exist yet. That file was then written from this run's build with ``--record`` on the
checks that give the main figures, and committed, so later runs are held to these figures.
``lock`` read N/A, because a checkout elsewhere has no locked copy beside it to compare; in the
project's own folder the CI function step compares it. These pass: design,
size, structure, bench (12 runs; update 17, dump to rate 20, lost samples 0), coverage,
mutants, placement, antenna, grid, equiv, rtl (54 of 34,946 points rest on 20,000 random
cycles), gatesim (24 of 24), macros, power, ir (0.46% on VDD, 0.37% on VSS at the workload's
power, pads as sources), parasitics, corners, clocks, constrained, exceptions, sdc and lvs (26 of 26). Coverage reached 97.4% of lines and 95.2% of
branches, and the mutants 86.7% (90.0% in control logic); the workload drew 56.3 mW. Open,
each on its pending row:

.. list-table::
   :header-rows: 1

   * - check
     - what fails
   * - slack
     - setup -1.731 ns (func and mbist, slow, 67 endpoints), recovery -1.567 ns (47), shift setup
       -0.926 ns (1) and shift hold -1.323 ns (slow, 1); func and mbist hold pass at every corner
       (+0.079 ns at fast)
   * - electrical
     - 146 slew and 68 capacitance pins over at the slow corner, 18 capacitance pins at the fast
   * - crossings
     - ``reset/rst_n`` in mode mbist
   * - routing
     - ``top_layer``: the 44 signal ports on TopMetal2 at their bond pads
   * - drc
     - 236 items: 202 NW.b1 (399 markers, 396 beside the 256x32 and 256x16 macros of the top
       pair, which have no halo), 21 M2Fil.h, 6 M5Fil.h and single density markers (AFil.g,
       AFil.g2, GFil.g, M1.j, M2.j, M3Fil.h); 941 Pad.fR markers of bond pad against pad cell are
       noted and not counted; the extra rules were left out

::

    fail setup/func/slow_1p08V_125C: -1.7305 ns (at least 0), u_core.u_store.fill_active$_DFFE_PP0P_/Q to u_core.u_golden_b.gen_macro.u_sram/A_DIN[30]; 67 of 23053 endpoints miss, by 14.3 ns in all
    fail recovery/func/slow_1p08V_125C: -1.5665 ns (at least 0), u_core.u_golden_b.reset_release$_DFF_PP0_/Q to u_core.u_golden_b.read_issued$_DFF_PP0_/RESET_B; 47 of 10992 endpoints miss, by 26.13 ns in all

Own checks
----------

Scan shift passed through all six chains of 1,832 flops, the four-state reset check passed in
six runs, and utilization and the floorplan rules passed (52.10%, 50.82% of the whole core,
corridor mouths at 74%, 73% and an open 90%). Drop and current density at 1.25 times passed for
the workload (4.92 mV VDD, 2.62 mV VSS, 49.4 mW) and the three MBIST groups (at most 5.22 mV and
3.01 mV), with the worst current at 0.10 of the 60% limit. The clock report failed:

::

    func   slow  clk_core    10791     2.060     2.631     0.571 1.730-1.973  pass
    func   slow  clk_samp      110     2.130     2.351     0.221         -  pass
    func   slow  clk_spi        91     1.840     2.518     0.678         -  skew over 0.6 ns
    shift  slow  clk_core    10992     1.989     2.723     0.734 1.730-1.973  skew over 0.6 ns
    shift  typ   clk_core    10992     1.269     1.878     0.609 1.137-1.293  skew over 0.6 ns
    shift  fast  clk_core    10992     0.856     1.386     0.530 0.784-0.900  pass

The latest register of each failing row is ``u_core.u_spi.miso_bit``.

What stays open
---------------

Every miss stands in ``signoff/pending`` with its cause. The main ones are setup (-1.73 ns) and
recovery (-1.57 ns) at the slow corner, which the layout with the DOUT registers left to the
placer improved at the cost of a clock tree over its insertion limit
(``2026-12-23-dout-by-placer.rst``), the SRAM pins' slew and capacitance, the skew of the one
falling-edge register, the golden corridor's mouth, the wells beside the top pair's macros and
the density markers. The extra DRC rules were not run in this run. In the fourth run (commit 9099661, the same routed
database) they ran on one core each: decks 1 to 5 ended with no marker, the longest after about
90 minutes, and deck 0 had not ended after two hours, when we stopped it.
