Release 1.3 (candidate)
=======================

This candidate failed one item of its release run. The bench fault behind it was mended, and
release 1.3 was signed off on the same layout by the runs of ``runs/2026-12-25-release-1.3.rst``.

The release 1.3 layout was built by ``make signoff`` from a clean checkout of commit 54998a3, with
eight threads, into an empty build folder, and judged by the sign-off's release run on a
bit-identical build of the same layout. It is not signed off: the release run fails one item of
the gate-level simulation. Commit de6a26d holds the configuration that a next run uses. It carries the command check against upsets in the SRAM command path
(the specification's Error handling section), the metal revision field in ``ID`` (0x50A71308) and
620 spare cells with 181 ties in 29 clusters. It is a full layout run on release 1.2's floorplan,
pad ring and pins, not a layout ECO on release 1.2's placement, which did not route
(``runs/2026-12-24-layout-eco-1.3.rst``).

Verdict
-------

::

    SIGNOFF FAIL paprika_trk (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 793 s
    PASS  slack        60 of 60 items passed, 1703 s
    PASS  power        5 of 5 items passed, 3417 s
    PASS  drc          3 of 3 items passed, 6174 s
    PASS  lvs          26 of 26 items passed, 6528 s
    PASS  mutants      2 of 2 items passed, 9772 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=18 bench_dump_to_rate_cycles=21 bench_lost_samples=0 synth_cells=60374 die_area_um2=6.9432e+06 core_area_um2=3.6385e+06 cell_area_um2=1.4269e+06 wire_length_um=8.7556e+06  ...

The flow of 54998a3 rebuilt the layout of the candidate run (``make signoff`` of a5856d6) bit
for bit: ``6_final.def`` has the sha256 a1923a8bf1ccf36c... in both, and their ``6_final.gds``
files hold the same records apart from the library and structure dates. The commits after
a5856d6 change no input of the layout flow. The candidate's figures were written to
``runs/signoff.csv`` by ``signoff run --record`` (commit 9420182), since the record check holds a
run to that file and release 1.3 moved the power by 4%.

The make signoff run itself did not end with a verdict of its own. Its configuration named the
fill flag upset run as an extra bench with its injector alone, which does not build, so the
coverage and mutant checks would have stopped with an error (``make ci`` at 9420182 showed it).
We stopped that sign-off. With the bench's files added (608f323) the mutant check still could not
build the extra bench, since it builds benches on a flattened copy of the design, where the run's
forces into the hierarchy find nothing, so the entry was taken out again (de6a26d). Every own
check of the make signoff run passed before its sign-off step: scan_shift (six chains of 1,966 and 1,967 flops), reset_x (six runs), final_utilization
(mouths at 59, 63 and 66% of their tracks), clock_report and check_spares.
The drop and current check (``make ir_em``), run on the candidate build with the release run's power table, passes: drop at most 6.66 mV (workload, VDD) against 24 mV, and the worst current 0.556 of its limit (MBIST group 1; workload 0.529), against 0.480 in release 1.2.

``signoff run --release -j 7`` at commit 9420182, on the candidate build whose layout the run
above rebuilt bit for bit, ends as shown above (``build/signoff_release``). Its configuration differs from
de6a26d's only by an extra bench entry, which a release run does not use. The whole sign-off
at de6a26d on the 54998a3 build was started as well and stopped before its end, to give the
release run the cores, so the release run's verdict above is the only one on this layout.

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - aim
     - release 1.2
     - release 1.3
   * - power in the sustained workload (sign-off power check)
     - at most 45 mW
     - 41.4 mW
     - 43.1 mW
   * - setup at the slow corner, func and mbist
     - at least +0.10 ns
     - +0.154 ns
     - +0.166 ns
   * - clock skew, every mode and corner
     - at most 0.45 ns
     - 0.344 ns (shift, slow)
     - 0.358 ns (func and shift, slow)
   * - clock insertion delay from the pad, every mode and corner
     - at most 3.0 ns
     - 2.985 ns
     - 2.859 ns (clk_core, slow)
   * - router violations after the reroute
     - none
     - none
     - none

The four figures that the release asked of the run record:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow of release 1.2's layout
     - 983 tracks (``make start``, the rebuild of fa765d2); release 1.3 ends global routing
       with 1,067 tracks and the detailed router with none
   * - worst current of the drop and current check
     - release 1.2: 0.480 of its limit at the clock root's feeds; release 1.3: 0.556 of its limit at worst (MBIST group 1; workload 0.529), from ``make ir_em`` with the release run's power table
   * - change of the layout
     - 60,374 cells after synthesis against 59,429 (11,797 registers against 11,543); 8.76 m of
       wire against 8.78 m; cell area 1.427 against 1.392 mm2
   * - spare cells
     - 620 spare cells and 181 ties in 29 clusters (25 logic, 3 mouth, 1 host), and 8 revision
       pairs (``make check_spares``)

The layout is not the layout ECO that the release first planned, so there is no count of cells
kept, moved or resized against release 1.2. The ``[frozen]`` check keeps release 1.2's ports,
pins, pin order and outline, and passes (4 of 4).

Corridor mouths and the clock tree
----------------------------------

Two flow faults had kept the first full run from routing, and both were mended before this run
(``runs/2026-12-24-layout-eco-1.3.rst``, Second full run). The spares now go in after the clock
tree, since a register with no clock in the database made the tree builder keep its buffers out
of the placement guides. Buffers, inverters and delay cells whose loads all stand in one
corridor now join it, which took the scan enable and reset trees' leaves off the mouths. The
mouths read 59, 63 and 66% of their tracks on the routed layout, against 62, 67 and 68% in
release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - hold buffers of the tree stage
     - 1,275
     - 1,283
   * - global route, first and final overflow
     - 52,876 and 983
     - 47,500 and 1,067
   * - detailed route
     - 0 violations in 2.5 minutes
     - 0 violations in 3.1 minutes
   * - setup at placement (estimate)
     - +0.483 ns
     - -0.680 ns
   * - sign-off setup, func and mbist, slow corner
     - +0.154 ns
     - +0.166 ns
   * - sign-off hold, worst
     - +0.079 ns (shift, fast)
     - +0.087 ns (shift, fast)

What was not run or not met
---------------------------

- The release run fails ``gatesim`` on one item of 24: ``final/test=testmode`` fails from every
  start (seed1, seed2, seed3, ones) with ``Assertion failed in
  paprika_tb.dut.u_u_core.u_meas_bank1.gen_macro.u_sram.u_check: A_BIST_EN to 1 at 470547.5 ns,
  memory enables 0 1 0 from two edges before``. The same run passes on the RTL (bench check) and
  on the synthesized netlist. The likely cause, not confirmed, is the clock gate check that this
  release added to the run: it raises ``scan_en`` to open every gate, which on the scanned final
  netlist also shifts the chains and scrambles the MBIST and wrapper state. The item stands in
  ``signoff/pending``.

- The layout ECO on release 1.2's kept placement was not closed; its figures stand in the
  layout ECO run record. The requirements ask that an ECO keep the frozen RTL and carry its
  change as a patch. We kept release 1.2 buildable from fa765d2 and changed ``rtl/`` in place.
- Global routing ended with 1,067 tracks of overflow, not none; the detailed router routed it
  without violations.
- The kit's extra DRC rules were left out, as in every release of over 10,000 cells.
- The views read-back (``make views_check``) was not run on this layout, since it reads the
  whole sign-off's report, and the whole sign-off at de6a26d was stopped.
- ``make signoff`` of 54998a3 ended without a verdict of its own (see above).
