Release 1.3, signed off with the SPI inputs timed from the falling edge
=======================================================================

Release 1.3 is the ``make signoff`` of commit a50f28b, run from a clean checkout with eight
threads into an empty build folder, and the sign-off's release run on that build. Both end
``SIGNOFF PASS``. The build folder was seeded only with release 1.2's start database, rebuilt
this session by ``make start`` from fa765d2 and checked by its sha256 (e8b2940e...). This run
replaces the sign-off of d1667ed (``runs/2026-12-25-release-1.3.rst``) as release 1.3: the RTL is
the same, the constraints are not, and so the layout is new.

What changed
------------

- ``spi_mosi`` and ``spi_cs_n`` are timed from the falling edge of ``clk_spi`` (``-clock_fall``,
  max 40 ns, min 0 ns), on which the host launches them in mode 0 (e4582c4). Before, the 40 ns
  counted from the rising edge, which left the chip 60 ns before the capturing edge where it has
  10 ns; the recovery of the shifter's clear carried the same 50 ns. The flow's shift-mode hold
  budget on these inputs still counts from the rising edge, added beside them. The bound from
  ``spi_cs_n`` into its core synchronizer counts from the launching edge, as before.
- The crossing waiver of ``rst_n`` into the ``clk_spi`` flops gives the true reason (``armed``
  holds the shifter in reset at the release, so the five flops that ``rst_n`` releases have their
  reset value at their D inputs), and lists those five apart from the shifter flops that
  ``spi_cs_n`` releases (e4582c4). The mbist constraints' comment on the BIST select now says that
  MBIST runs one group of three at a time.
- The scan link from a ``clk_spi`` flop to the scan input of a ``clk_samp`` flop gets the
  crossing bound (7.5 ns, no hold check) in func and mbist (e672a6e, ``constraints/scan_links.sdc``).
- The sign-off record (``runs/signoff.csv``) was renewed from the checks that give the moved
  figures (a50f28b).
- Between these, the documents (6865eea) and the ``make spi_paths`` report (4290d83); neither is
  an input of the layout.

Synthesis reads the flow's constraints, and with the SPI inputs' 10 ns it gave a different
netlist: 60,357 cells after synthesis by the sign-off's count (60,374 at d1667ed), 11,797
registers as before. The layout is therefore a full layout run of the unchanged flow on release
1.2's floorplan, pad ring and pins. Its figures along the way:

- global route: ``Overflow: 1350 tracks on 1199 gcell edges, 0 edges short of tracks`` (d1667ed:
  1,067); the detailed router ends with 0 violations.
- the flow's hold repair left delay cells on both SPI inputs: seven on the shifter's clear ahead
  of its fanout tree, and ten on ``spi_mosi``.
- the ECO stage on the routed database (``5_4_eco.log``)::

    stage   corner  setup_ns   hold_ns   slew    cap fanout
    before  slow     -1.267     0.163     68     22      1
    before  fast      4.340     0.037      0      3      1
    round1  slow      0.028     0.203      4      0      0
    round2  slow     -0.015     0.252      2      0      0
    round3  slow      0.165     0.251      0      0      0
    round3  fast      4.460     0.100      0      0      0
    result: round 3, score 0 0.0000 0.0000

The first make signoff
----------------------

``make signoff`` of e4582c4 (clean clone, eight threads) built this layout and failed one
sign-off check::

    FAIL  slack        54 of 60 items passed, 335 s
        fail setup/func/slow_1p08V_125C: -0.88266 ns (at least 0), u_core.u_spi.held_wdata[18]$_DFFE_PN0P_/Q to u_core.u_samp_reset_sync.stage_second$_DFF_PN0_/SCD; 1 of 24748 endpoints miss, by 0.8827 ns in all

and the same path at every corner in func and mbist. The chains are stitched by location, and
this layout links ``held_wdata[18]`` (``clk_spi``) to the scan input of the sample reset
synchronizer's second stage (``clk_samp``). No functional path joins these clocks, and outside
shift ``scan_en`` holds the scan input unused, but the constraints of func and mbist had no
exception for the link, so it was timed at the closest edges of the two periods. The flow's
own constraints already cut such links both ways, so the flow never saw it. A report of every
path between the two clocks on the views found this one link and none the other way, so the
bound names only that direction: an exception that matches nothing fails the sign-off. Its
slack, sdc, constrained and exceptions checks then passed on the same build (``--only``, setup
+0.165 ns, hold +0.087 ns). That run was stopped after its slack verdict; its own checks
(``scan_shift``, ``reset_x``, ``final_utilization``, ``clock_report``, ``check_spares``) had
passed.

The record check compares the main figures within 2% of ``runs/signoff.csv``, and the two new
exceptions moved ``exceptions`` from 20 to 22, so ``signoff run --only
size,placement,routing,slack,exceptions --record`` renewed those checks' figures on the same
build (a50f28b). The bench and power figures stay those of the release 1.3 candidate.

``make signoff`` of a50f28b then rebuilt the layout of e4582c4 bit for bit: ``6_final.def`` has
the sha256 a0b1625f7b4554ebb62bd44417354762113404a0b530a3f75e37aa4fdf6fcc3a in both.

SPI input paths
---------------

The sign-off's effective constraints (``timing/func/slow_1p08V_125C/effective.sdc``)::

    set_input_delay 0.000000 -clock [get_clocks {clk_spi}] -clock_fall -min -add_delay [get_ports {spi_cs_n}]
    set_input_delay 40.000000 -clock [get_clocks {clk_spi}] -clock_fall -max -add_delay [get_ports {spi_cs_n}]
    set_input_delay 0.000000 -clock [get_clocks {clk_spi}] -clock_fall -min -add_delay [get_ports {spi_mosi}]
    set_input_delay 40.000000 -clock [get_clocks {clk_spi}] -clock_fall -max -add_delay [get_ports {spi_mosi}]

``make spi_paths`` reads the views of each corner with propagated clocks and reports the worst
path of each SPI input check in full (``build/checks/spi_paths``). Every one is launched from the
falling edge::

    == spi_mosi setup, slow corner: slack 3.345 ns
    == spi_mosi hold, slow corner: slack 54.702 ns
    == spi_cs_n recovery, slow corner: slack 4.471 ns
    == spi_cs_n removal, slow corner: slack 4.351 ns
    == spi_cs_n to core synchronizer, slow corner: slack 5.875 ns
    == spi_mosi setup, fast corner: slack 6.843 ns
    == spi_mosi hold, fast corner: slack 51.937 ns
    == spi_cs_n recovery, fast corner: slack 7.349 ns
    == spi_cs_n removal, fast corner: slack 1.768 ns
    == spi_cs_n to core synchronizer, fast corner: slack 6.634 ns

The recovery path at the slow corner, from ``slow.log``::

    Startpoint: spi_cs_n (input port clocked by clk_spi)
    Endpoint: u_core.u_spi.shift_data[24]$_DFF_PN0_
              (recovery check against rising-edge clock clk_spi)
      50.000   50.000   clock clk_spi (fall edge)
       0.000   50.000   clock network delay (propagated)
      40.000   90.000 v input external delay
       1.106   91.106 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
       ...
               96.652   data arrival time
     100.000  100.000   clock clk_spi (rise edge)
       ...
              101.123   data required time
               4.471   slack (MET)

and the setup path from ``spi_mosi`` starts in the same way (``clock clk_spi (fall edge)``,
``input external delay`` at 90.000) and ends at ``held_wdata[0]`` against the rising edge at
100 ns with 3.345 ns of slack. The hold and removal paths are launched at the falling edge
too; the removal of ``miso_bit``, a falling-edge flop, is checked against that same edge and has
the least slack, 1.768 ns at the fast corner.

Verdict
-------

``make signoff`` (``build/checks/signoff.log``), excerpt::

    PASS  slack        60 of 60 items passed, 963 s
    PASS  frozen       4 of 4 items passed, 390 s
    PASS  power        5 of 5 items passed, 2491 s
    PASS  lvs          26 of 26 items passed, 2884 s
    PASS  drc          3 of 3 items passed, 3249 s
    PASS  ir           2 of 2 items passed, 3521 s
    PASS  gatesim      24 of 24 items passed, 4768 s
    PASS  mutants      2 of 2 items passed, 4842 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=18 bench_dump_to_rate_cycles=21 bench_lost_samples=0 synth_cells=60357 ... power_mw=43.759 period_ns=7.5 setup_slack_ns=0.16456 hold_slack_ns=0.086529 ... exceptions=22 excepted_endpoints=25626 max_delays_ns=135
    SIGNOFF PASS paprika_trk: 31 passed; not applicable: rebuilt, levels, faults

The worst setup is ``read_channel_offset[1]`` to ``group_word[1][1]`` in the register block
(func and mbist, slow); the worst hold +0.087 ns is in shift at the fast corner
(``epoch_counter[7]`` to a channel's ``carrier_phase[18]``); shift setup is +4.50 ns at the slow
corner. The static drop of the sign-off's ir check is 5.47 mV (0.46%) on VDD. The mutant check
leaves the survivors of the earlier sign-off: ``ev_gnt`` stuck at 1 in the event logger (all
mutants), and the gather's length held on an overrun and ``dump_due`` without reset (control);
coverage is 98.0% of lines and 95.7% of branches. The bench note reads ``the runs took 84 s in
all``.

``signoff run signoff/paprika_trk.toml --release -j 7 --out build/signoff_release`` on the
same build, started once the views were written, while the ``make signoff`` run's own sign-off
ran beside it, ends with the same figures::

    SIGNOFF PASS paprika_trk: 31 passed; not applicable: rebuilt, levels, faults

Own checks of the same target, on the routed database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift``
     - passes: six chains of 1,966 and 1,967 flops (11,797), marker after as many shifts, no
       mismatch
   * - ``reset_x``
     - passes, six runs (RTL, synthesized and final netlists, test_mode 0 and 1)
   * - ``final_utilization``
     - passes: corridor mouths at 57, 64 and 58% of their tracks (dump, golden, loop state)
   * - ``clock_report``
     - passes: clk_core insertion 2.960 ns and skew 0.358 ns at the slow corner (func and
       shift); clk_spi 1.751 ns, clk_samp 2.142 ns; every trunk net on the double rule
   * - ``check_spares``
     - passes: 620 spare cells and 181 ties in 29 clusters, 8 revision pairs
   * - ``ir_em``
     - passes: drop at most 7.52 mV (workload, VDD) against 24 mV; worst current 0.641 of its
       limit (MBIST group 1, a Metal1 follow-pin on VSS; workload 0.626). Its report names the
       database's commit as ``a50f28b-dirty``: ``make layout_picture`` had redrawn
       ``doc/layout.png`` in that checkout while the sign-off ran, and no input of a check changed
   * - ``views_check``
     - passes: 44 port nets and 628 unloaded outputs without wire, setup +0.1646 ns and hold
       +0.2509 ns in func at the slow corner, equal to the sign-off's to 0.1 ps

``make ir_em`` (``build/power/drop_report.txt``), at 1.25 times::

    load           rail  power mW  worst mV  SRAM pins mV  strip grid mV  verdict
    workload       VDD      51.80      7.52          4.44          0.300     PASS
    workload       VSS      51.80      6.75          2.95          0.259     PASS
    mbist_group0   VDD      51.72      6.93          5.52          0.460     PASS
    mbist_group0   VSS      51.72      6.10          3.38          0.411     PASS
    mbist_group1   VDD      47.61      7.47          5.23          0.377     PASS
    mbist_group1   VSS      47.61      6.75          3.76          0.410     PASS
    mbist_group2   VDD      38.02      6.59          4.70          0.288     PASS
    mbist_group2   VSS      38.02      6.18          3.53          0.313     PASS

The views come from this DEF (``source.sha256``)::

   a0b1625f7b4554ebb62bd44417354762113404a0b530a3f75e37aa4fdf6fcc3a  6_final.def

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - aim
     - release 1.3 at d1667ed
     - release 1.3 at a50f28b
   * - power in the sustained workload (sign-off power check)
     - at most 45 mW
     - 43.1 mW
     - 43.8 mW
   * - setup at the slow corner, func and mbist
     - at least +0.10 ns
     - +0.166 ns
     - +0.165 ns
   * - hold, worst
     - at least 0
     - +0.087 ns (shift, fast)
     - +0.087 ns (shift, fast)
   * - clock skew, every mode and corner (``clock_report``)
     - at most 0.45 ns
     - 0.358 ns
     - 0.358 ns (func and shift, slow)
   * - clock insertion delay from the pad, every mode and corner
     - at most 3.0 ns
     - 2.859 ns
     - 2.960 ns (clk_core, slow)
   * - router violations
     - none
     - none
     - none
   * - worst current of the drop and current check
     - below 1.0 of its limit
     - 0.556
     - 0.641
   * - bench figures (update cycles, dump to rate, lost samples)
     - 24, 32, 0 at most
     - 18, 21, 0
     - 18, 21, 0
   * - coverage, mutants
     - 90% lines and branches; 85% and 70% caught
     - 98.0% and 95.7%; 96.7% and 90.0%
     - 98.0% and 95.7%; 96.7% of all and 90.0% in control caught

Against release 1.2's final DEF the sign-off's frozen check counts 21,689 cells added, 19,718
removed, 33,075 resized, 54,130 moved and 90,794 nets rerouted, with ports, pins, pin order and
outline unchanged.

What was not run or not met
---------------------------

- As for the sign-off of d1667ed: release 1.3 is a full layout run rather than a layout ECO on
  release 1.2's kept placement, which did not route (``runs/2026-12-24-layout-eco-1.3.rst``),
  and ``rtl/`` was changed in place. The ``[frozen]`` section keeps ports, pins, pin order and
  outline. The layout ECO scripts stay in the tree, outside the build and CI; they were last run
  at 4e290ca.
- Global routing ends with 1,350 tracks of overflow, not none; the detailed router routes it
  without violations.
- The kit's extra DRC rules are left out (``[decks] extra_rules = false``).
- The mutant check's survivor ``ev_gnt`` stuck at 1 in the event logger stays a survivor of the
  sign-off; ``make fill_upset`` kills it outside the sign-off (``tb/README.rst``).
- The bench's twelve runs take 84 s together in Verilator (sign-off bench note), against the
  40 s that the sign-off names for quick gate simulation and mutant runs.
- The two sign-off runs shared the machine's 15 cores (eight and seven threads), so their check
  times above are not those of a run alone.
