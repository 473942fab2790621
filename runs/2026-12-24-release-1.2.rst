Release 1.2
===========

Release 1.2 is the ``make signoff`` from a clean checkout of commit fa765d2, with eight threads,
into an empty build folder. It carries the clock gates on the register banks and the new clock
tree; ``runs/2026-12-24-power-recovery.rst`` follows the trials that led to it.

Verdict
-------

::

    SIGNOFF PASS paprika_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  slack        60 of 60 items passed, 555 s
    PASS  power        5 of 5 items passed, 1121 s
    PASS  lvs          26 of 26 items passed, 2958 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=41.445 ... setup_slack_ns=0.153585 hold_slack_ns=0.078527

The flow rebuilt the layout of the 6c18acb candidate bit for bit (``6_final.def`` sha256
e8b2940e...), whose figures stand in ``runs/signoff.csv``. Every own check passed: scan_shift (six
chains of 1,923 and 1,924 flops), reset_x (six runs), final_utilization (mouths at 62, 67 and 68%
of their tracks), clock_report, ir_em (48.8 mW on the grid, 1.246 times the sign-off's core power,
7.72 mV worst drop, 0.480 of the current limit) and views_check (setup +0.1536 ns and hold
+0.2566 ns, as the sign-off's). The make signoff took 77 minutes on eight threads.
``signoff run --release -j 7`` on the same build (``build/signoff_release``, 42 minutes) also
ends ``SIGNOFF PASS paprika_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with ``release`` true in its report, nothing listed as not run, and the same inputs (``6_final.def``
e8b2940e..., ``6_final.gds`` 21ec8852...) and figures (41.445 mW, setup +0.15358 ns, hold
+0.078527 ns). Its longest checks were lvs (2,497 s), mutants (2,250 s) and drc (1,901 s).

The worst setup path runs inside the loop engine, from ``start_step[1]`` to ``lsb_wdata[21]``
(+0.154 ns). The paths from the store into the wrappers' command registers, which set the worst
slack of release 1.1 and of every trial, now pass with more: the encoder's last stage into each
corridor is buffered where its path was critical. The datapath reset tree reaches its
``RESET_B`` pins at a 0.47 ns slew (1.62 ns in release 1.1), its largest stage drives 473 fF on a
``sg13g2_buf_16``, and recovery passes by 3.38 ns (1.96 ns).

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - aim
     - release 1.1
     - release 1.2
   * - power in the sustained workload (sign-off power check)
     - at most 45 mW
     - 60.9 mW
     - 41.4 mW
   * - setup at the slow corner, func and mbist
     - at least +0.10 ns
     - +0.015 ns
     - +0.154 ns
   * - clock skew, every mode and corner
     - at most 0.45 ns
     - 0.559 ns (shift, slow)
     - 0.344 ns (shift, slow); 0.313 ns in func
   * - clock insertion delay from the pad, every mode and corner
     - at most 3.0 ns
     - 2.933 ns
     - 2.985 ns (clk_core, slow)

All four aims are met, on top of the mission's limits, which the table of the README lists with
the rest of this run's figures.

Power by unit
-------------

The sign-off's power check of this layout against that of release 1.1 rebuilt, which gives the
same 60.9 mW as release 1.1's own run (mW, typical corner, sustained workload):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - flip-flops of the host registers (1,567)
     - 8.80
     - 1.08
   * - flip-flops of the nine wrappers (1,161)
     - 6.44
     - 1.58
   * - flip-flops of the state store (624)
     - 3.38
     - 1.52
   * - flip-flops of the gather (341)
     - 1.78
     - 0.48
   * - flip-flops of the reference loop (230)
     - 1.13
     - 0.07
   * - flip-flops of the channels (5,256) and the engine (1,587), gated before
     - 12.28
     - 12.31
   * - other flip-flops (frontend, meas, events, SPI, MBIST, synchronizers)
     - 3.18
     - 3.19
   * - clock tree buffers
     - 16.10
     - 13.86
   * - clock gates
     - 0.04
     - 0.26
   * - combinational cells
     - 3.08
     - 2.55
   * - SRAM macros
     - 2.36
     - 2.23
   * - pads
     - 2.30
     - 2.30
   * - total
     - 60.90
     - 41.45

The gated banks bought 16.8 mW in their own flip-flops (21.53 to 4.73 mW). The clock tree buffers fell by 2.2 mW:
the leaves behind a closed gate no longer switch, while the new top adds a feed and stages for
each branch. The combinational cells fell with the hold multiplexers that gating removed. The
sign-off's power check counts the flip-flops' clock-pin power twice, since its timer adds the
clock pin's default internal power group on top of the group of the flop's state; on release
1.1's layout the layout tool read 16.4 mW less from the sign-off's own inputs
(``doc/power_integrity.rst``). The figures here are the sign-off's, as the aim asks.

Candidates before this run
--------------------------

Three clean-checkout runs of earlier commits did not end this way, and each taught a fix:

- b80323f: the ECO's new step strengthened every register data pin's driver over 0.5 ns of slew
  (1,649 of them), and each round's reroute left violations (14, 18, 68), so no round could be
  kept. The step now keeps to pins under the repair's aim (9874c69), and its round 1 ended
  clean at +0.154 ns.
- 9874c69: the falling-edge delay stages named a cell and a net alike, which stopped the
  sign-off's netlist reader, and hold repair had put nine delay cells ahead of the first flop of
  scan chain 0, one more than the chain walk of ``make scan_shift`` followed. Both were mended
  (6c18acb, b36079b).
- 6c18acb: the run went through the flow to the same layout as this one; its figures were
  recorded in ``runs/signoff.csv`` (fa765d2), since the record check holds a run to that file.

What was not run or not met
---------------------------

- Global routing ended with 983 tracks of overflow, not none; the detailed router routed it
  without violations. The overflow sits in the north logic band and west of the dump
  corridor's mouth (``runs/2026-12-24-power-recovery.rst``).
- The kit's extra DRC rules were left out, as in every release of over 10,000 cells.
- The worst current of the drop and current check rose to 0.480 of its limit, at a follow-pin
  under the clock tree's root, where the feeds of the top stand side by side.
