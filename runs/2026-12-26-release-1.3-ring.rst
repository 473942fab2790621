Release 1.3, signed off with the core ring's rails 5 um apart
==============================================================

Release 1.3 is the ``make signoff`` of commit 654b560, run from a clean checkout with eight
threads into an empty build folder, and the sign-off's release run on that build. Both end
``SIGNOFF PASS``. The build folder was seeded only with release 1.2's start database, rebuilt
this session by ``make start`` from fa765d2 and checked by its sha256 (e8b2940e...). This run
replaces the sign-off of a50f28b (``runs/2026-12-25-release-1.3-spi-inputs.rst``) as release
1.3: the RTL, the constraints and the netlist are the same, the power grid is not.

Cause
-----

The core ring has a ``VDD`` and a ``VSS`` rail, each 10 um wide, on TopMetal1 at the east and
west edges and on TopMetal2 at the south and north edges. ``flow/pdn.tcl`` set them 4 um apart.
TopMetal2 needs 5 um beside a line over 5 um wide on a parallel run of more than 50 um (TM2.bR),
and the two rails ran 1,942 um side by side at each of those edges. Release 1.2 and the release
1.3 layout of a50f28b were built with the same ring settings. Release 1.2's DEF::

    NEW TopMetal2 10000 + SHAPE RING ( 335320 338880 ) ( 2299400 338880 )
    NEW TopMetal2 10000 + SHAPE RING ( 349320 352880 ) ( 2285400 352880 )

The sign-off's drc check passed on both. The kit's runner with the TopMetal1, TopVia2 and
TopMetal2 tables and its recommended rules (``run_drc.py --table=topmetal1 --table=topvia2
--table=topmetal2 --no_feol --disable_extra_rules --no_density --run_mode=flat``) executed
TM2.bR on release 1.2's GDS and ended ``No DRC violations detected``. Its TM2.bR is a separation
between TopMetal2 and the wide part of TopMetal2, and both rails are in both layers.

Fix
---

- ``flow/pdn.tcl``: ``-spacings {5.0 5.0}`` for the ring (654b560). The inner rails stay 5 um
  off the core, and the outer rails move 1 um outward, still inside the 40 um between the core
  and the pad ring. No grid shape inside the core moves.
- ``make wide_space`` (``flow/wide_space.drc``, KLayout) takes the edges of TopMetal2 lines over
  5 um wide and measures their space to every TopMetal2 edge, with the rule's 50 um run. It runs
  among the own checks of ``make signoff`` and reads the final GDS in about 10 seconds. On
  release 1.2's GDS, which ``make start`` builds, it fails::

      TM2.bR at (1317.36, 345.88), 1942.08 um long, 4.00 um apart
      TM2.bR at (1317.36, 2288.78), 1942.08 um long, 4.00 um apart
      wide lines 174, markers 2
      WIDE SPACE FAIL

  On the new layout it gives ``wide lines 174, markers 0`` and ``WIDE SPACE PASS``.

The bench's ``spi`` run gained a check of ``rst_n`` during a read request (8519c99, with the
simulator script change 8e4771f). It is not an input of the layout. ``tb/README.rst`` (Reset
during a read request) gives the check and the ``make reset_mutant`` run that shows it failing on
a copy of the RTL whose read group flag is left out of reset.

Layout
------

The flow, the netlist (60,357 cells after synthesis) and every stage's setting are unchanged,
and the ring lies outside the rows. The layout is still a new full run, and it is not the same
as a50f28b's inside the core: clock insertion is 2.956 ns against 2.960 ns, skew 0.352 ns against
0.358 ns, and setup +0.164 ns against +0.165 ns. Which stage first diverged was not read.

- global route: ``Overflow: 1350 tracks on 1199 gcell edges, 0 edges short of tracks``, as
  before; the detailed router ends with 0 violations.
- the ECO stage on the routed database (``5_4_eco.log``)::

    stage   corner  setup_ns   hold_ns   slew    cap fanout
    before  slow     -1.267     0.163     68     22      1
    before  fast      4.340     0.037      0      3      1
    round1  slow      0.027     0.202      6      0      0
    round2  slow      0.003     0.250      0      0      0
    round3  slow      0.165     0.251      0      0      0
    round3  fast      4.459     0.100      0      0      0
    result: round 3, score 0 0.0000 0.0000

The same flow run in the working checkout ahead of the commit, and the sign-off on it
(``SIGNOFF PASS``, 31 checks), gave a ``6_final.def`` equal to the clean checkout's::

    6ab782d4154badbaf7a5a61a933a632339f0aead21a99548414dee9fba0d70e9  6_final.def

Verdict
-------

``make signoff`` (``build/checks/signoff.log``), excerpt::

    PASS  bench        17 of 17 items passed, 129 s
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       4 of 4 items passed, 536 s
    PASS  slack        60 of 60 items passed, 876 s
    PASS  power        5 of 5 items passed, 2331 s
    PASS  ir           2 of 2 items passed, 3148 s
    PASS  lvs          26 of 26 items passed, 3417 s
    PASS  drc          3 of 3 items passed, 4094 s
    PASS  gatesim      24 of 24 items passed, 5111 s
    PASS  mutants      2 of 2 items passed, 5276 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=18 bench_dump_to_rate_cycles=21 bench_lost_samples=0 synth_cells=60357 ... power_mw=43.76 period_ns=7.5 setup_slack_ns=0.16432 hold_slack_ns=0.086238 ... exceptions=22 excepted_endpoints=25626 max_delays_ns=135
    SIGNOFF PASS paprika_trk: 31 passed; not applicable: rebuilt, levels, faults

The record check passed against ``runs/signoff.csv`` as it stood, so the record was not renewed.
Setup is +0.164 ns in func and mbist at the slow corner and +4.50 ns in shift; hold is +0.086 ns
at worst (shift, fast). The static drop of the sign-off's ir check is 5.47 mV (0.46%). Coverage
is 98.0% of lines and 95.7% of branches, and the mutant check catches 96.7% of all mutants and
90.0% in control, with the survivors of the earlier sign-off. The gate-level runs of the bench
(24 items) include the new check in ``spi`` on the synthesized and the final netlist.

``signoff run signoff/paprika_trk.toml --release -j 6 --out build/signoff_release`` on the
same build, started once the views were written, while the ``make signoff`` run's own sign-off
ran beside it, ends::

    PASS  gatesim      24 of 24 items passed, 6651 s
    PASS  mutants      2 of 2 items passed, 6889 s
    figures: ... power_mw=43.76 period_ns=7.5 setup_slack_ns=0.16432 hold_slack_ns=0.086238 ...
    SIGNOFF PASS paprika_trk: 31 passed; not applicable: rebuilt, levels, faults

``make ci`` on a clean clone of 0b2a38a with an empty ``HOME`` (the release commit and the shared
definition of the bench copy runs in ``upset.mk``, whose targets ``make ci`` does not run) ended
``7 passed, 0 open, 0 failed``.

Own checks of the same target, on the routed database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift``
     - passes: six chains of 1,966 and 1,967 flops (11,797)
   * - ``reset_x``
     - passes, six runs (RTL, synthesized and final netlists, test_mode 0 and 1)
   * - ``final_utilization``
     - passes: 52.38% of the frozen core less the reserved square; corridor mouths at 57, 64
       and 58% of their tracks (dump, golden, loop state)
   * - ``clock_report``
     - passes: clk_core insertion 2.956 ns and skew 0.352 ns at the slow corner (func and
       shift); clk_spi 1.751 ns, clk_samp 2.142 ns; every trunk net on the double rule
   * - ``check_spares``
     - passes: 620 spare cells and 181 ties in 29 clusters, 8 revision pairs
   * - ``wide_space``
     - passes: 174 wide TopMetal2 lines, 0 markers
   * - ``ir_em``
     - passes: drop at most 7.53 mV (workload, VDD) against 24 mV; worst current 0.640 of its
       limit (MBIST group 1; workload 0.625). Its report names the database's commit as 654b560
   * - ``views_check``
     - passes: 44 port nets and 628 unloaded outputs without wire, setup +0.1643 ns and hold
       +0.2509 ns in func at the slow corner, equal to the sign-off's

``make ir_em`` (``build/power/drop_report.txt``), at 1.25 times::

    load           rail  power mW  worst mV  SRAM pins mV  strip grid mV  verdict
    workload       VDD      51.80      7.53          4.45          0.300     PASS
    workload       VSS      51.80      6.75          2.95          0.259     PASS
    mbist_group0   VDD      51.72      6.94          5.53          0.460     PASS
    mbist_group0   VSS      51.72      6.10          3.38          0.411     PASS
    mbist_group1   VDD      47.61      7.48          5.23          0.377     PASS
    mbist_group1   VSS      47.61      6.74          3.76          0.410     PASS
    mbist_group2   VDD      38.02      6.60          4.70          0.288     PASS
    mbist_group2   VSS      38.02      6.17          3.53          0.313     PASS

Against release 1.2's final DEF the sign-off's frozen check counts 21,687 cells added, 19,718
removed, 33,075 resized, 54,130 moved and 90,794 nets rerouted, with ports, pins, pin order and
outline unchanged.

Probe of the other wide line rules
----------------------------------

The kit's deck writes the wide line rules of Metal1 to Metal5 in the same form as TM2.bR. A
KLayout probe in the form of ``flow/wide_space.drc`` ran each of them, beside the deck's own form,
on the ``6_final.gds`` of this layout (deep mode, four threads, 11 minutes). It is not a check of
the project and is not kept in the tree::

    rule    layer    wider than  run over  space
    M1.e    Metal1   0.3 um      1.0 um    0.22 um
    M1.f    Metal1   10.0 um     10.0 um   0.6 um
    Mn.e    Metal2-5 0.39 um     1.0 um    0.24 um
    Mn.f    Metal2-5 10.0 um     10.0 um   0.6 um

Every rule gave 0 markers in both forms (``M1.e: edge-based 0, kit-style 0`` and so on for M1.f
and M2 to M5). TM2.bR gave 0 on this layout and 2 (``edge-based``) against 0 (``kit-style``) on
release 1.2's GDS. The probe has no bad input for Metal1 to Metal5, so it shows only that no
such marker was found.

What was not run or not met
---------------------------

- As before, release 1.3 is a full layout run rather than a layout ECO on release 1.2's kept
  placement, which did not route (``runs/2026-12-24-layout-eco-1.3.rst``).
- Global routing ends with 1,350 tracks of overflow, not none; the detailed router routes it
  without violations.
- The kit's extra DRC rules are left out (``[decks] extra_rules = false``). ``make wide_space``
  holds TM2.bR alone; the wide line rules of Metal1 to Metal5 have only the probe above.
- The mutant check's survivor ``ev_gnt`` stuck at 1 in the event logger stays a survivor of the
  sign-off; ``make fill_upset`` kills it outside the sign-off (``tb/README.rst``). The sign-off
  draws its own mutants and does not draw the read group flag's lost reset, which the bench now
  catches (``make reset_mutant``).
- The bench's twelve runs take 97 s together in Verilator (sign-off bench note of this run; 84 s
  in the run of a50f28b, 73 us of chip time added to ``spi`` since), against the 40 s that the
  sign-off names for quick gate simulation and mutant runs.
- The two sign-off runs shared the machine's 15 cores (eight and six threads), so their check
  times above are not those of a run alone.
