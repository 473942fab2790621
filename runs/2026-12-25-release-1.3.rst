Release 1.3
===========

This sign-off was replaced as release 1.3 by the ``make signoff`` of a50f28b, with the SPI inputs
timed from the falling edge (``runs/2026-12-25-release-1.3-spi-inputs.rst``).

Release 1.3 is the ``make signoff`` of commit d1667ed, run from a clean checkout with eight
threads into an empty build folder, and the sign-off's release run on that build. Both end
``SIGNOFF PASS``. The build folder was seeded only with release 1.2's start database, which
``make start`` checks by its sha256 (e8b2940e...) against the rebuild of fa765d2.

Release 1.3 carries the command check against upsets in the SRAM command path (the
specification's Error handling section), the metal revision field in ``ID`` (0x50A71308) and 620
spare cells with 181 ties in 29 clusters. It is a full layout run on release 1.2's floorplan,
pad ring and pins, not a layout ECO on release 1.2's placement, which did not route
(``runs/2026-12-24-layout-eco-1.3.rst``).

What changed since the candidate
--------------------------------

The candidate (``runs/2026-12-24-release-1.3.rst``) failed one item of the release run: the
bench's ``testmode`` run on the final netlist, stopped by the SRAM model's enable check in
``u_meas_bank1``. The cause was the clock gate check in shift that release 1.3 added to that run:
it raised ``scan_en`` for four edges, which on the scanned netlist shifts every flop, so the
macro pins took chain contents and the register values could not hold. The run now first
flushes ones and then zeros through all six chains (4,096 edges each) and runs the register
check in shift only where no chain is found (``tb/README.rst``, Scan flush). On the candidate's
flattened final netlist the changed run found the chains and passed from the three random starts
and from all ones; on a scratch RTL copy with ``scan_out`` tied to ``000001`` it failed. The
upset runs (``make upset``, 16 of 16 as expected) and the fill flag upset runs (``make
fill_upset``, 4 of 4) still behave as before with the changed bench files.

No input of the layout flow changed after the candidate's layout commit (a5856d6), so the flow of
d1667ed rebuilt the candidate's layout bit for bit: ``6_final.def`` has the sha256 a1923a8bf1ccf36c... in the
candidate, in the ``make signoff`` of 54998a3 and in this run.

Verdict
-------

``make signoff`` (``build/checks/signoff.log``)::

    PASS  gatesim      24 of 24 items passed, 7426 s
    PASS  mutants      2 of 2 items passed, 7616 s
    PASS  frozen       4 of 4 items passed, 891 s
    PASS  drc          3 of 3 items passed, 5155 s
    PASS  lvs          26 of 26 items passed, 6331 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS paprika_trk: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/paprika_trk.toml --release -j 7 --out build/signoff_release`` on the same
build, started once the layout and the views were written, while the ``make signoff`` run's own
sign-off ran beside it::

    PASS  frozen       4 of 4 items passed, 922 s
    PASS  slack        60 of 60 items passed, 2247 s
    PASS  power        5 of 5 items passed, 5448 s
    PASS  lvs          26 of 26 items passed, 5637 s
    PASS  drc          3 of 3 items passed, 5712 s
    PASS  gatesim      24 of 24 items passed, 8132 s
    PASS  mutants      2 of 2 items passed, 8532 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=18 bench_dump_to_rate_cycles=21 bench_lost_samples=0 synth_cells=60374 ... power_mw=43.107 period_ns=7.5 setup_slack_ns=0.16625 hold_slack_ns=0.086936 ...
    SIGNOFF PASS paprika_trk: 31 passed; not applicable: rebuilt, levels, faults

The mutant check leaves the survivors of the candidate: ``ev_gnt`` stuck at 1 in the event
logger (all mutants), and the gather's length held on an overrun and ``dump_due`` without reset
(control); coverage is 98.0% of lines and 95.7% of branches.

Own checks of the same target, on the routed database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift``
     - passes: six chains of 1,966 and 1,967 flops (11,797, as many as the registers of
       synthesis), marker after as many shifts, no mismatch
   * - ``reset_x``
     - passes, six runs (RTL, synthesized and final netlists, test_mode 0 and 1)
   * - ``final_utilization``
     - passes: corridor mouths at 59, 63 and 66% of their tracks
   * - ``clock_report``
     - passes: clk_core insertion 2.859 ns and skew 0.358 ns at the slow corner (func and
       shift)
   * - ``check_spares``
     - passes: 620 spare cells and 181 ties in 29 clusters, 8 revision pairs
   * - ``ir_em``
     - passes: drop at most 6.66 mV (workload, VDD) against 24 mV; worst current 0.556 of its
       limit (MBIST group 1; workload 0.529)
   * - ``views_check``
     - failed in the target: its rule took the 628 unloaded outputs of the spare cells (620)
       and of the unused revision ties (8), which have no wire, for unannotated drivers, so
       ``make signoff`` exited with an error after the sign-off's PASS. The check was mended to
       count such outputs apart (commit bfdf62e) and, rerun on the same build (``make
       views_check``), passes: 44 port nets and 628 unloaded outputs without wire, setup
       +0.1663 ns and hold +0.3138 ns at the slow corner, equal to the sign-off's. The mended
       check fails on a copy of the slow SPEF with one loaded net taken out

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
   * - hold, worst
     - at least 0
     - +0.079 ns (shift, fast)
     - +0.087 ns (shift, fast)
   * - clock skew, every mode and corner (``clock_report``)
     - at most 0.45 ns
     - 0.344 ns (shift, slow)
     - 0.358 ns (func and shift, slow)
   * - clock insertion delay from the pad, every mode and corner
     - at most 3.0 ns
     - 2.985 ns
     - 2.859 ns (clk_core, slow)
   * - router violations
     - none
     - none
     - none
   * - bench figures (update cycles, dump to rate, lost samples)
     - 24, 32, 0 at most
     - 18, 21, 0
     - 18, 21, 0
   * - coverage, mutants
     - 90% lines and branches; 85% and 70% caught
     - as in its run record
     - 98.0% and 95.7%; 96.7% of all and 90.0% in control caught

The four figures that the release asked of the run record:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow of release 1.2's layout
     - 983 tracks (``make start``, the rebuild of fa765d2); release 1.3 ends global routing
       with 1,067 tracks and the detailed router with none
   * - worst current of the drop and current check
     - release 1.2: 0.480 of its limit at the clock root's feeds; release 1.3: 0.556 (MBIST
       group 1; workload 0.529)
   * - change of the layout (the sign-off's frozen check against release 1.2's final DEF)
     - 21,181 cells added, 19,319 removed, 33,355 resized, 54,525 moved, 89,455 nets rerouted:
       a full layout run, with ports, pins, pin order and outline kept. 60,374 cells after
       synthesis against 59,429 (11,797 registers against 11,543)
   * - spare cells
     - 620 spare cells and 181 ties in 29 clusters (25 logic, 3 mouth, 1 host), and 8 revision
       pairs

What was not run or not met
---------------------------

- The layout ECO on release 1.2's kept placement was not closed (46,039 tracks of global
  overflow; ``runs/2026-12-24-layout-eco-1.3.rst``). Release 1.3 is a full layout run, and
  ``rtl/`` was changed in place rather than carried as a patch. The ``[frozen]`` section keeps
  ports, pins, pin order and outline, not placement and the clock tree.
- Global routing ends with 1,067 tracks of overflow, not none; the detailed router routes it
  without violations.
- The kit's extra DRC rules are left out (``[decks] extra_rules = false``), as in every release
  of over 10,000 cells.
- The mutant check's survivor ``ev_gnt`` stuck at 1 in the event logger stays a survivor of the
  sign-off; ``make fill_upset`` kills it outside the sign-off (``tb/README.rst``).
- The bench's twelve runs take 211 s together in Verilator (sign-off bench note), against the
  40 s that the sign-off names for quick gate simulation and mutant runs.
- No whole ``make signoff`` was run at the commit with the mended views read-back; its pass
  comes from the rerun of that check alone on this build.
- The two runs shared the machine's 15 cores (eight and seven threads), so their check times
  above are not those of a run alone.
